set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)

# All three corners are loaded, so that the reference register of each port budget is the one nearest the
# mean clock arrival at every corner.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {L R SL} {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
        }
    }
    foreach macro [regexp -all -inline {\S+} $::env(MACROS)] {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $build/6_route.odb
read_spef $build/6_route.spef

set ::clock_tree_built 1
read_sdc $build/view_constraints/[file tail $::env(SDC_PREFIX)]_$mode.sdc
write_sdc $build/views/$::env(VIEW_NAME)_$mode.sdc
