source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
read_db $build/6_route.odb
read_sdc $::env(SDC_PREFIX)_$mode.sdc
source $platform/setRC.tcl
read_spef $build/6_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_timing $build/reports/timing_$mode.txt
