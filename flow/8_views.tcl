set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
lassign [split $::env(VIEW) _] mode corner
set_thread_count $::env(THREADS)

# One corner a session, so that no figure of another corner enters the model. With the slow corner loaded
# beside it, the fast model took the slow corner's minimum period.
foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
}
foreach macro [regexp -all -inline {\S+} $::env(MACROS)] {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_route.odb
read_spef $build/6_route.spef

read_sdc $build/view_constraints/[file tail $::env(SDC_PREFIX)]_$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME)_${mode}_$corner $build/views/$::env(VIEW_NAME)_${mode}_$corner.lib
