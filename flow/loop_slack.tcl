source flow/common.tcl
set ::clock_tree_built 1
set db_file [expr {[info exists ::env(LOOP_DB)] ? $::env(LOOP_DB) : "$build/6_route.odb"}]
set spef_file [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : "$build/6_route.spef"}]
read_db $db_file
read_sdc constraints/csi_engine_func.sdc
source $platform/setRC.tcl
read_spef $spef_file

# endpoints of each pursuit stage
set point u_pursuit.g_point*.u_point
set stages [list \
    P1 [list "$point.group_value*" "$point.group_place*"] \
    P2 [list "$point.cand_value*" "$point.cand_word*"] \
    P3 [list "$point.won*" "u_pursuit.pick_gain*"] \
    P4 [list "$point.energy\\\[*" "$point.replace*"] \
    P5 [list "$point.port_pick*" "$point.basis_pick*"] \
    P6 [list "$point.port_gain*" "$point.basis_gain*" "$point.portable*" "$point.basisable*" \
        "$point.port_count*" "$point.basis_count*" "$point.selected_*" "$point.member*" "u_pursuit.score*"]]

foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        foreach cell $cells {
            set pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
            foreach p $pin {
                if {[get_property $p lib_pin_name] in {D}} { lappend pins $p }
            }
        }
    }
    if {[llength $pins] == 0} {
        puts "stage $stage no endpoints"
        exit 1
    }
    set worst 1e9
    foreach p $pins {
        set slack [get_property $p slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    puts [format "stage %s endpoints %d worst_setup_ps %.1f" $stage [llength $pins] $worst]
}

# the macro inputs that P3 drives
set pins [get_pins -quiet -of_objects [get_cells u_energy.g_point*.u_store.u_macro] -filter "direction == input && is_clock == 0"]
set worst 1e9
foreach p $pins {
    set slack [get_property $p slack_max]
    if {$slack < $worst} { set worst $slack }
}
puts [format "stage P3_store endpoints %d worst_setup_ps %.1f" [llength $pins] $worst]
