source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
read_stage 3_pdn
dont_use_cells
source $build/floorplan/floorplan.tcl
file mkdir $build/scan

repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H
puts "scan swap: [swap_scan_flops] flops"

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# chains by place
write_scan_flops $build/scan/flops.tsv {clk_core clk_ctrl}
write_scan_ports $build/scan/ports.tsv $::env(SCAN_CHAINS)
exec python3 flow/scan_chains.py $build/scan/flops.tsv $build/scan/ports.tsv $build/scan/chains.tsv >@ stdout 2>@ stderr
stitch_scan_chains $build/scan/chains.tsv

# port buffers, the scan enable tree and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

puts "spares: [add_spares $keepout] cells"
detailed_placement
optimize_mirroring
check_placement -verbose

report_port_tree scan_en
report_design_area
write_stage 4_place
