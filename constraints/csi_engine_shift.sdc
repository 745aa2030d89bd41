# the core period, which bounds the crossings in the common constraints
source [file join [file dirname [info script]] csi_engine_period.sdc]
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ctrl -period 10000 [get_ports clk_ctrl]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_ctrl}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctrl}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# every flop takes SI, and the reset synchronizers pass the reset ports through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] csi_engine_common.sdc]

# port budgets, with each reset and scan port on the clock of its own domain
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

set core_inputs [get_ports [concat {rst_core_n est_tvalid est_tdata* est_tlast rpt_tready scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {est_tready rpt_tvalid rpt_tdata* rpt_tlast} $core_scan_out]]
set ctrl_inputs [get_ports [concat {rst_ctrl_n reg_req reg_we reg_addr* reg_wdata*} $ctrl_scan_in]]
set ctrl_outputs [get_ports [concat {reg_ack reg_rdata*} $ctrl_scan_out]]

set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$ctrl_clock -max 2000 $ctrl_inputs
set_input_delay {*}$ctrl_clock -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_clock -max 2000 $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0 $ctrl_outputs
