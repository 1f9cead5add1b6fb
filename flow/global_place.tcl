# Global placement, timing driven, with port buffers and tie cells
source flow/kit.tcl

load_stage 4_scan.odb
check_constraints

# Port buffers
buffer_ports

# Tie cells
# Synthesis leaves one tie cell per constant in a unit, and repair_design
# can't buffer a constant net. Each load gets its own tie cell instead.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# Pin channels
# Hard copies of the soft channel blockages keep every cell out of the
# channels until legalisation. The placement stage removes them again, so the
# channels stay open to the SRAM hold buffers of later stages.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The scan stage left a rough placement. It is the starting point here.
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
global_connect
check_supplies
save_stage 5_1_global.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/reports/global_summary.txt
report_tns -digits 1 >> $build/reports/global_summary.txt
report_design_area >> $build/reports/global_summary.txt
