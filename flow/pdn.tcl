# Power grid: M1/M2 rails, M5/M6 straps, M7 straps, M8/M9 mesh with the block pins on M9
source flow/kit.tcl

read_db $build/2_taps.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH_M5) -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH_M6) -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $::env(STRAP_PITCH_M7) -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $::env(MESH_PITCH) -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $::env(MESH_PITCH) -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing. These cut pitches clear it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins are M4 stripes, reached from the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 3_pdn.odb
