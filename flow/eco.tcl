# Timing ECO on the routed database: repair on extracted parasitics, then routing again
source flow/backend.tcl

load_clocked_stage 7_route.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

extract_corner_parasitics $build/8_eco_start.spef
report_corner_slack $reports/eco_start_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_start_electrical.txt

# Cells before the repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
repair_design
repair_both_corners

# Only new and resized cells are legalised. Every other cell is locked, so
# that the placement that was timed stays as it was.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] cells new or resized"

# Routing again
# Both incremental ways crashed the detailed router of this build: an
# incremental global route left it without guides for the untouched nets,
# and fresh guides over the old wires gave a million markers and a crash.
# Every signal wire is removed, and the design is routed again from fresh
# guides. That costs a full detailed route.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route_clean $reports/eco_congestion.rpt

# Detailed route
check_route_memory
detailed_route \
  -output_drc $reports/eco_violations.rpt \
  -verbose 1
check_routing
if {[check_antennas -report_file $reports/eco_antennas.txt]} {
  error "antenna violations after the ECO route"
}
global_connect
check_supplies
save_stage 8_eco.odb

# Slack after the ECO
extract_corner_parasitics $build/8_eco.spef
report_corner_slack $reports/eco_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold_paths.txt
