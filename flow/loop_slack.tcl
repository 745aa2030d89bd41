source flow/common.tcl
set ::clock_tree_built 1
set db_file [expr {[info exists ::env(LOOP_DB)] ? $::env(LOOP_DB) : "$build/6_route.odb"}]
set spef_file [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : "$build/6_route.spef"}]
read_db $db_file
# An empty LOOP_SPEF times a placed database: ideal clocks and wires estimated from the placement.
set placed [expr {$spef_file eq ""}]
set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(SDC_PREFIX)_func.sdc
source $platform/setRC.tcl
if {$placed} {
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}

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

proc d_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"] {
                if {[get_property $pin lib_pin_name] in {D}} { lappend pins $pin }
            }
        }
    }
    return $pins
}

proc worst_slack {pins} {
    set worst 1e9
    set where ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

foreach {stage patterns} $stages {
    set pins [d_pins $patterns]
    if {[llength $pins] == 0} {
        puts "stage $stage no endpoints"
        exit 1
    }
    lassign [worst_slack $pins] worst where
    puts [format "stage %s endpoints %d worst_setup_ps %.1f at %s" $stage [llength $pins] $worst $where]
}

# registers of the coefficient budget, and the eligibility flops behind its mask gates; only the ECO
# revision has the first two
set budget_stages [list \
    P4_budget_left [list "u_pursuit.budget_left*"] \
    P5_budget_flags [list "$point.port_budget_short*" "$point.basis_budget_short*"] \
    P6_eligibility [list "$point.portable*" "$point.basisable*"]]
foreach {stage patterns} $budget_stages {
    set pins [d_pins $patterns]
    if {[llength $pins] == 0} {
        puts "stage $stage endpoints 0 on this layout"
        continue
    }
    lassign [worst_slack $pins] worst where
    puts [format "stage %s endpoints %d worst_setup_ps %.1f at %s" $stage [llength $pins] $worst $where]
}

# the macro inputs that P3 drives
set pins [get_pins -quiet -of_objects [get_cells u_energy.g_point*.u_store.u_macro] -filter "direction == input && is_clock == 0"]
set worst 1e9
foreach p $pins {
    set slack [get_property $p slack_max]
    if {$slack < $worst} { set worst $slack }
}
puts [format "stage P3_store endpoints %d worst_setup_ps %.1f" [llength $pins] $worst]
