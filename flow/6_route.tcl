source flow/common.tcl
read_stage 5_cts 1
dont_use_cells
file mkdir $build/reports

# signals up to M7, with M8 and M9 left to the modem grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
# global routing stops the stage if overflow remains, before any detailed routing
global_route -congestion_report_file $build/reports/6_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "setup slack on global routes: %.1f ps" $worst]
if {$worst < -$::env(ROUTE_SETUP_GATE)} {
    error "setup misses by [format %.0f [expr {-$worst}]] ps on global routes, so detailed routing is not started"
}

check_antennas
detailed_route -output_drc $build/reports/6_route.drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

filler_placement [env_list FILL_CELLS]
global_connect
check_placement -verbose
check_antennas
write_stage 6_route

# the flow's own timing and drop, on extracted wires
# read back, so that both corners time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef

# Hold on the extracted wires: under EXTRACTED_HOLD_MARGIN (ps), hold buffers are added on the routed layout
# with the extracted parasitics, routed incrementally, and the wires extracted again.
set hold_margin [env_list EXTRACTED_HOLD_MARGIN]
if {$hold_margin ne ""} {
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "hold on extracted wires: %.1f ps against a margin of %s ps" $worst $hold_margin]
    if {$worst < $hold_margin} {
        remove_fillers
        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $build/reports/6_route_hold.drc -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
        filler_placement [env_list FILL_CELLS]
        global_connect
        check_placement -verbose
        check_antennas
        write_stage 6_route
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/6_route.spef
        read_spef $build/6_route.spef
        puts [format "hold on extracted wires after the hold buffers: %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
}
mission_mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing $build/reports/6_route.timing

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -error_file $build/reports/6_drop_$net.rpt
}
