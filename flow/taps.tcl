# Well taps and end caps
source flow/kit.tcl

read_db $build/1_floorplan.odb

# The kit's tap rule (25 um here, 30 um allowed). Rows within the halo of an
# SRAM are cut first.
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

save_stage 2_taps.odb
