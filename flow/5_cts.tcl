source flow/common.tcl
read_stage 4_place
dont_use_cells
set block [ord::get_db_block]

# The platform's clock wire value is far above M5's, where the tree is routed.
set_wire_rc -clock -layer M5

# Each SRAM clock pin gets a buffer of its own at the pin, which the tree builder balances like a
# register clock pin. Left as they are, the SRAMs go on a macro tree of their own, far from the flops'
# latency, and hold repair into them explodes.
source flow/scan.tcl
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set clock [$pin getNet]
    $pin disconnect
    set buffer [odb::dbInst_create $block [find_master $::env(SRAM_CLOCK_BUFFER)] sram_clock_buffer_[incr count]]
    set leaf [odb::dbNet_create $block sram_clock_$count]
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    lassign [$pin getAvgXY] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement

clock_tree_synthesis -buf_list [env_list CTS_BUFFERS] -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none \
    {*}[env_list CTS_EXTRA_ARGS]

# port budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner {ss ff} {
    puts [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# buffers at the registers whose outputs the ECO's patch loads, before repair sizes around them
source flow/patch_loads.tcl
if {[add_patch_load_buffers]} {
    estimate_parasitics -placement
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file mkdir $build/reports
write_timing $build/reports/5_cts.timing
write_stage 5_cts
