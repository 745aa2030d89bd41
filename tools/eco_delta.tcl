set platform $::env(PLATFORM_DIR)
set out $::env(DELTA_NETLIST)
set_thread_count 1

# the ECO's own logic, mapped for area on the slow corner's RVT cells; the layout sizes it where timing needs
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_$release
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_dont_use $::env(DONT_USE_CELLS)

read_rtl -top csi_budget_delta $::env(DELTA_RTL)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

synthesize -effort high -goal area
write_netlist $out
report_cell_usage -flat
