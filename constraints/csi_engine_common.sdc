# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# clock domain crossings
# Every signal from clk_core to clk_ctrl passes a two-flop synchronizer or is a transfer register that the
# synchronized request qualifies, so only its latency matters. It is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
# The same holds from clk_ctrl to clk_core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
# Hold between the two asynchronous clocks has no meaning, as the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
# The same holds from clk_ctrl to clk_core.
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# scan ports by chain
# Chain 31 holds the clk_ctrl flops and chains 0 to 30 the clk_core flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set ctrl_scan_in {scan_in[31]}
set ctrl_scan_out {scan_out[31]}
