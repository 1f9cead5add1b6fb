# Routed ECO round: buffers for what the flavour swaps leave, with only the changed nets routed again
source flow/backend.tcl
source flow/rvt.tcl

set from [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "8_eco"}]
set ::env(CORNERS) "ss ff"
read_kit_libs
read_rvt_libs
read_db $build/$from.odb
read_lef $rvt_lef
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3

# Parasitics of the route stage
# The flavour swaps changed no wire, so its extraction still holds.
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_route.spef
}
read_clocked_constraints
report_corner_slack $reports/eco_route_start_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route_start_electrical.txt

# Pins of every net, and master and place of every cell, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
set placed {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental

# Slew and capacitance
# Buffers go on every net still over a limit, with 10% in hand for the
# difference between this extraction and sign-off's. The clock nets are
# left as they are.
repair_design -slew_margin 10 -cap_margin 10

# Hold
# Delay cells on the endpoints that the swaps could not reach, to 2 ps over
# the limit at both corners.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2
set_dont_use $delay_cells

# Only the new and resized cells are legalised.
foreach inst $placed {
  if {[dict exists $cells_before [$inst getName]] && [lindex [dict get $cells_before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets to route again: those with new or removed pins, and those on a cell
# that was resized or moved. Every other wire stays as routed.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO route: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $rerouted nets to route again"
global_route_clean $reports/eco_route_congestion.rpt -end_incremental
global_connect

# Detailed route of the changed nets
# The router keeps the wires that it finds and repairs markers near the new
# ones. It can stop on DRT-1231, a pin without an access point, on a net
# that the ECO did not touch. That net then loses its wires too and the
# router starts again, at most three times.
check_route_memory
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_route_violations.rpt \
      -droute_end_iter 16 \
      -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins] || $attempt == 3} {
    error "ECO detailed route failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO detailed route: no net on $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO route: [[$iterm getNet] getName] routed again, since $pin had no access point"
  }
}
save_stage 8_2_eco_route.odb

set violations [drt::detailed_route_num_drvs]
puts "ECO route: $violations router markers left"
if {$violations > 0} {
  error "the ECO route leaves $violations router markers"
}
if {![design_is_routed]} {
  error "the ECO route leaves unrouted nets"
}

# Slack on the new extraction
extract_corner_parasitics $build/8_2_eco_route.spef
report_corner_slack $reports/eco_route_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route_electrical.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_route_hold_paths.txt
report_clock_pin_slew $reports/eco_route_clock_slew.txt
