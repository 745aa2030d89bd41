set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# slow corner, three flavors, SRAMs last
foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Every flop must have a scan twin of the same drive, so DFFHQNx1 to x3 are the only registers.
set_dont_use $::env(DONT_USE_CELLS)

read_rtl -top $::env(TOP) -parameter CANDIDATES=$::env(CANDIDATES) {*}$::env(RTL_FILES)

# register names and values as in the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SDC_FILE)] $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/csi_engine.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_estimate > $out/estimate.rpt
