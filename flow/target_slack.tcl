source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set db_file [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build/6_route.odb"}]
set spef_file [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : "$build/6_route.spef"}]
read_db $db_file
# An empty TARGET_SPEF times a placed database: ideal clocks and wires estimated from the placement.
set placed [expr {$spef_file eq ""}]
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(SDC_PREFIX)_$mode.sdc
source $platform/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

# worst slack of the paths that the arguments select, setup at SS and hold at FF and SS
proc worst {label args} {
    foreach {check corner} {max ss min ff min ss} {
        set paths [find_timing_paths {*}$args -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts [format "%s %s %s %s none" $::mode $label [expr {$check eq "max" ? "setup" : "hold"}] $corner]
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack] * 1.0}]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "%s %s %s %s %.1f %s %s" $::mode $label [expr {$check eq "max" ? "setup" : "hold"}] \
            $corner $slack $start $end]
    }
}

# register paths of each clock
foreach clock {clk_core clk_ctrl} {
    worst $clock -from [get_clocks $clock] -to [get_clocks $clock]
}

# port budgets
set groups [list \
    est_in {est_tvalid est_tdata* est_tlast} est_out {est_tready} \
    rpt_in {rpt_tready} rpt_out {rpt_tvalid rpt_tdata* rpt_tlast} \
    reg_in {reg_req reg_we reg_addr* reg_wdata*} reg_out {reg_ack reg_rdata*} \
    scan_in {scan_in*} scan_out {scan_out*}]
foreach {label ports} $groups {
    if {[string match *_in $label]} {
        worst $label -from [get_ports $ports]
    } else {
        worst $label -to [get_ports $ports]
    }
}

# the scan shift paths proper, register to scan input (SI) of the next flop of a chain, apart from the
# crossings; in the functional mode scan_en holds SI out, so these report none
set scan_pins [get_pins -quiet -of_objects [get_cells -quiet *] -filter "lib_pin_name == SI"]
worst scan_si -from [all_registers -clock_pins] -to $scan_pins
# the crossings, under their set_max_delay of one core period
worst crossings -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
worst crossings_back -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
