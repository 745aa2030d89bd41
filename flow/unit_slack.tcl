# Worst setup slack at SS of the register and macro inputs of each unit, and of the projection lanes' and
# energy stores' inputs, on a placed database (ideal clocks, wires estimated from the placement) or on a
# routed one with its SPEF (UNIT_SPEF). The lines start with 'unit'.
source flow/common.tcl
set spef_file [expr {[info exists ::env(UNIT_SPEF)] ? $::env(UNIT_SPEF) : ""}]
set ::clock_tree_built [expr {$spef_file ne ""}]
read_db $::env(UNIT_DB)
read_sdc $::env(SDC_PREFIX)_func.sdc
mission_mode
source $platform/setRC.tcl
if {$spef_file eq ""} {
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

set classes [list \
    lanes {u_projection.g_lane*} \
    energy_stores {u_energy.g_point*.u_store.u_macro} \
    ingest {u_ingest.*} projection {u_projection.*} pursuit {u_pursuit.*} energy {u_energy.*} \
    coef_store {u_coef_store.*} quantizer {u_quantizer.*} records {u_records.*} regs {u_regs.*} \
    settings_sync {u_settings_sync.*}]
foreach {label pattern} $classes {
    set pins [get_pins -quiet $pattern/* -filter "direction == input"]
    if {[llength $pins] == 0} {
        puts "unit $label no cells"
        exit 1
    }
    set paths [find_timing_paths -to $pins -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "unit $label none"
        continue
    }
    set path [lindex $paths 0]
    puts [format "unit %s %.1f %s %s" $label [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
