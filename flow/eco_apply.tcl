# The ECO's flavour swaps, made on the routed database with plain database calls that keep every wire
source flow/backend.tcl
source flow/rvt.tcl

set ::env(CORNERS) "ss ff"
read_kit_libs
read_rvt_libs
read_db $build/7_route.odb
read_lef $rvt_lef
set block [ord::get_db_block]
set database [ord::get_db]
set reports $build/reports

# Nets with wires before the swaps
proc routed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set routed_before [routed_nets]

# A swapped cell must have the outline and pins of the cell that it replaces.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}

set channel [open $build/eco_swaps.txt]
set swaps [split [string trim [read $channel]] "\n"]
close $channel
foreach swap $swaps {
  lassign $swap name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "$name is [[$inst getMaster] getName], not $before"
  }
  set master [$database findMaster $after]
  if {$master eq "NULL" || [footprint $master] ne [footprint [$inst getMaster]]} {
    error "$after is missing or has another footprint than $before"
  }
  if {![$inst swapMaster $master]} {
    error "swapMaster failed on $name"
  }
}
if {[routed_nets] ne $routed_before || ![design_is_routed]} {
  error "the swaps left nets without their wires"
}
puts "ECO: [llength $swaps] cells swapped, every wire kept"

global_connect
check_supplies
save_stage 8_eco.odb

# Slack after the ECO, on the route stage's extraction
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_route.spef
}
read_clocked_constraints
report_corner_slack $reports/eco_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold_paths.txt
