source flow/common.tcl
read_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps up to M7, and the modem straps on M8 and M9 as the block's supply pins
define_pdn_grid -name block -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH_M5) -offset 1.5
add_pdn_stripe -grid block -layer M6 -width $::env(PDN_STRAP_WIDTH_M6) -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH_M6) -offset 1.5
add_pdn_stripe -grid block -layer M7 -width $::env(PDN_STRAP_WIDTH_M7) -spacing 0.544 -pitch $::env(PDN_STRAP_PITCH_M7) -offset 3.0
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_GRID_PITCH) -offset 5.0
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_GRID_PITCH) -offset 5.0
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# The default V6 array stands 34 nm apart where the deck asks for 45.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid block -layers {M7 M8}
# The default V8 array breaks the layout's wire checks.
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# SRAM grids with M5 straps across their M4 supply pins
# The grid's halo is half the rows' halo, so the core straps still reach the last rail beside a macro.
set halo [expr {$::env(MACRO_HALO) / 2}]
define_pdn_grid -name sram -macro -cells $::env(MACROS) -halo [list $halo $halo $halo $halo] \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width $::env(PDN_STRAP_WIDTH_M6) -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH_M6) -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
