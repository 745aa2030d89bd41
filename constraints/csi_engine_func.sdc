source [file join [file dirname [info script]] csi_engine_period.sdc]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctrl -period 4000 [get_ports clk_ctrl]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable and test mode held low in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] csi_engine_common.sdc]

# reset inputs
# Both resets are asynchronous to every clock and enter through their own two-flop synchronizer, so they
# get the same one-period bound as the crossings and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
# no hold check on the asynchronous reset inputs
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]

# port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

set_input_delay {*}$core_clock -max 360 [get_ports {est_tvalid est_tdata* est_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {est_tvalid est_tdata* est_tlast}]
set_output_delay {*}$core_clock -max 360 [get_ports est_tready]
set_output_delay {*}$core_clock -min 0 [get_ports est_tready]

set_input_delay {*}$core_clock -max 445 [get_ports rpt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports rpt_tready]
set_output_delay {*}$core_clock -max 445 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]

set_input_delay {*}$ctrl_clock -max 1800 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$ctrl_clock -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$ctrl_clock -max 1800 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$ctrl_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports keep the tester's budget of the shift mode
set_input_delay {*}$core_clock -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ctrl_clock -max 2000 [get_ports $ctrl_scan_in]
set_input_delay {*}$ctrl_clock -min 0 [get_ports $ctrl_scan_in]
set_output_delay {*}$ctrl_clock -max 2000 [get_ports $ctrl_scan_out]
set_output_delay {*}$ctrl_clock -min 0 [get_ports $ctrl_scan_out]
# With scan_en held low every flop takes D, so what arrives at the SI pins from scan_in is never stored.
set_false_path -from [get_ports scan_in*]
# The scan outputs follow the chains' last flops, which nothing reads while scan_en is low.
set_false_path -to [get_ports scan_out*]
