set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc env_list {name} {
    if {![info exists ::env($name)]} { return {} }
    return [regexp -all -inline {\S+} $::env($name)]
}

# slow corner for setup, fast for hold
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    foreach macro [env_list MACROS] {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

proc read_physical_libraries {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [env_list MACROS] {
        read_lef $platform/lef/$macro.lef
    }
}

# flow constraints
# The flow times the functional mode with scan_en and scan_mode left free, so that repair also sees the
# shift paths through SI. The scan inputs lose their mission-mode false path and get the tester's
# ten-cycle window instead, as in the shift mode, so that hold into the first flop of each chain is repaired.
proc read_constraints {} {
    read_sdc $::env(SDC_PREFIX)_func.sdc
    unset_case_analysis [get_ports {scan_en scan_mode}]
    unset_path_exceptions -from [get_ports scan_in*]
    # In the shift mode the reset ports are timed inputs, so their hold into the synchronizers is repaired too.
    unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ctrl_n}]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
    set_input_delay {*}[at_mean_arrival clk_ctrl] -min 0 [get_ports rst_ctrl_n]
    set_multicycle_path -setup 11 -from [get_ports scan_in*]
    set_multicycle_path -hold 10 -from [get_ports scan_in*]
    source $::platform/setRC.tcl
}

# functional mode proper, for reports
proc mission_mode {} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

proc read_stage {name {tree_built 0}} {
    global build
    set ::clock_tree_built $tree_built
    read_db $build/$name.odb
    read_constraints
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

proc dont_use_cells {} {
    set_dont_use [env_list DONT_USE_CELLS]
    unset_dont_use [env_list DONT_USE_EXCEPT]
}

# worst and total slack of each path group, setup at the slow corner and hold at the fast one
proc write_timing {path} {
    set out [open $path w]
    foreach group {clk_core clk_ctrl {path delay}} name {clk_core clk_ctrl crossings} {
        foreach {check corner delay} {setup ss max hold ff min} {
            sta::with_output_to_variable text {
                report_checks -path_delay $delay -corner $corner -path_group [list $group] -format end \
                    -group_path_count 1000000 -endpoint_path_count 1 -digits 1
            }
            set worst ""
            set total 0.0
            set failing 0
            foreach line [split $text \n] {
                if {![regexp {^\S+\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} { set worst nan }
            puts $out "${check}_wns_${name}_ps $worst"
            puts $out "${check}_tns_${name}_ps [format %.1f $total]"
            puts $out "${check}_failing_${name} $failing"
        }
    }
    close $out
}
