# Clock insertion delay and skew of each clock on the routed layout, one corner a session so that no
# other corner's delays mix in. Derates are taken out, so that the spread is that of the tree alone.
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(THREADS)

foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
}
foreach macro [regexp -all -inline {\S+} $::env(MACROS)] {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(SDC_PREFIX)_func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
unset_timing_derate

foreach clock {clk_core clk_ctrl} {
    puts "corner $corner clock $clock"
    report_clock_latency -clock $clock -digits 1
}
