set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)

# one corner a session, so that each view holds only its own corner's delays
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

# The board drivers of the block's SDC would be counted into every arc of the model, so they are left
# out of a copy of the constraints, and the integrator's own drivers time the ports.
file mkdir $views/sdc
foreach name {csi_engine_func.sdc csi_engine_common.sdc} {
    set in [open constraints/$name]
    set out [open $views/sdc/$name w]
    foreach line [split [read $in] "\n"] {
        if {![string match "set_driving_cell*" $line]} {
            puts $out $line
        }
    }
    close $in
    close $out
}
read_sdc $views/sdc/csi_engine_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name csi_engine_$corner $views/csi_engine_$corner.lib

if {$corner == "SS"} {
    write_abstract_lef $views/csi_engine.lef
    write_verilog $views/csi_engine.v
    write_sdc $views/csi_engine_func.sdc
    file copy -force $build/6_route.spef $views/csi_engine.spef
    file copy -force $build/final/csi_engine.gds $views/csi_engine.gds
}
