# Timing ECO on the routed database: repair on extracted parasitics, then an incremental route
source flow/backend.tcl

load_clocked_stage 7_route.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Parasitics of the route stage
# Extraction reorders every wire of the session and drops the router's
# patches, and the detailed router then finds pins that its guides no longer
# reach (DRT-0206). The route stage's SPEF is read, so that the wires stay as
# they were routed.
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_route.spef
}
report_corner_slack $reports/eco_start_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_start_electrical.txt

# Clock nets to route again
# On the route stage's wires a few leaf nets of the tree had up to 50 ps of
# wire delay and 151 ps of slew at TT (u_seq.desc[17], run route-4), against
# 10 to 25 ps elsewhere in the tree, which points at detours left by the
# router's first iteration. Every clock net with an input pin above 60 ps at
# SS loses its wires in the step below, so that the ECO's router routes it again.
set clock_nets 0
set slow_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [get_property $pin slew_max] > 60} {
      dict set slow_clock_nets [$net getName] 1
      break
    }
  }
}
if {!$clock_nets} {
  error "no net of type CLOCK in the database"
}
puts "ECO: [dict size $slow_clock_nets] of $clock_nets clock nets have a pin above 60 ps at SS"

# Cells and pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
# The global router must be in incremental mode while the resizer edits a
# routed database. Without it, the first pin swap crashes the router.
global_route -start_incremental
repair_design

# Setup repair leaves out buffer insertion and removal. On a routed database
# these moves rebuild a net from its global route, which this build derives
# from the detailed wires and which can miss a pin (RSZ-0074 stops the stage).
# Hold repair is the same as in repair_both_corners.
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence sizeup,swap,clone,split
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 4
set_dont_use $delay_cells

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

# Wires of changed nets
# The resizer has already removed the wires of every net that it edited,
# including nets of moves that it tried and took back. What is left are nets
# whose pins were moved by the legaliser.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] ne "NULL"} {
    set pins [net_pins $net]
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins || [dict exists $slow_clock_nets $name]}]
    foreach pin $pins {
      if {[dict exists $moved [lindex $pin 0]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    odb::dbWire_destroy [$net getWire]
  }
  incr unrouted
}
puts "ECO: $unrouted nets to route again"

# Global route of the changed nets
# Only nets without wires get new guides. Every other net keeps its wires
# and the guides of the route stage. The incremental route can leave a gcell
# or two over capacity around the new cells. That is left to the detailed
# router.
file delete -force $reports/eco_congestion.rpt
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/eco_congestion.rpt

# Detailed route
# The router keeps the existing wires, routes the nets without wires and
# repairs violations left in the incoming route. It can stop with DRT-1231
# (a pin without access point) on a net that the repair did not touch. The
# wires of those nets are removed and the route runs again, up to four times.
# Iterations 0 to 2 only route nets without wires, but each still visits
# the whole die: on this design 20% of iteration 0 took 11 minutes and
# 41 GB (run eco-1). Iteration 17 rips up and routes the whole die again,
# so the stage ends after iteration 16 and leaves whatever violations remain
# to the routing check.
# The router writes the database after each iteration (drt_iterN.odb in
# eco_snapshots), so that a run that is stopped can still be looked at.
check_route_memory
set root [pwd]
set snapshots [file normalize $build/eco_snapshots]
file delete -force $snapshots
file mkdir $snapshots
set violation_report [file normalize $reports/eco_violations.rpt]
set_debug_level DRT snapshot 1
for {set round 1} {1} {incr round} {
  cd $snapshots
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $violation_report -droute_end_iter 16 -verbose 1} message]
  cd $root
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$round == 4 || ![llength $pins]} {
    error "detailed route failed: $message"
  }
  set removed 0
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    puts "ECO: $pin has no access point, routing [[$iterm getNet] getName] again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
    incr removed
  }
  if {!$removed} {
    error "detailed route failed: $message"
  }
}
set_debug_level DRT snapshot 0
set violations [drt::detailed_route_num_drvs]
set channel [open $reports/eco_summary.txt w]
puts $channel "violations $violations"
close $channel
puts "detailed route: $violations violations left after the ECO"
if {![design_is_routed]} {
  error "detailed route leaves unrouted nets"
}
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
