# Timing ECO on the routed database: threshold-voltage swaps that leave every wire as routed
source flow/backend.tcl

load_clocked_stage 7_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Parasitics of the route stage
# The swaps below change no wire, so the route stage's extraction stays valid
# and is read as it is.
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_route.spef
}
report_corner_slack $reports/eco_start_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_start_electrical.txt

# Cells before the swaps
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Setup
# Only LVT to SLVT swaps are allowed. An ASAP7 cell's flavours share one
# layout apart from the threshold implant layer, so a swapped cell keeps its
# place, pins and wires. The incremental router of run eco-1 stopped on
# DRT-1231 in every round and spent half an hour per round, so buffering and
# sizing, which need new wires, are left out here.
# The clock tree is left alone: without dont_touch the swap also took 14
# clock buffers to SLVT, root and leaves, and the skew that followed cost
# 14 ps of setup and 4 ps of FF hold in a trial on the clock stage's database.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $clock_cells
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
unset_dont_touch $clock_cells

# Every cell must still be where it was, and a swapped cell must have the
# outline and pins of the cell that it replaced.
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins]]
}
set swapped 0
set database [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "ECO added $name"
  }
  lassign [dict get $cells_before $name] before_master x y orient
  set master [$inst getMaster]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "ECO moved $name"
  }
  if {[$master getName] ne $before_master} {
    if {[footprint $master] ne [footprint [$database findMaster $before_master]]} {
      error "ECO swapped $name from $before_master to [$master getName], which has another footprint"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "ECO removed cells"
}
puts "ECO: $swapped cells swapped to SLVT"

global_connect
check_supplies
save_stage 8_eco.odb

# Slack after the ECO, on the same wires
report_corner_slack $reports/eco_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold_paths.txt
