# Timing ECO on the routed database: threshold-voltage swaps that leave every wire as routed
source flow/backend.tcl
source flow/rvt.tcl

# The route stage's database, as load_clocked_stage reads it, with the RVT
# Liberty read ahead of it for the hold swaps below. Read after the
# database, the RVT cells were timed too fast at both corners.
set ::env(CORNERS) "ss ff"
read_kit_libs
read_rvt_libs
read_db $build/7_route.odb
read_lef $rvt_lef
set_dont_use $::env(DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Parasitics of the route stage, then the constraints
# The swaps below change no wire, so the route stage's extraction stays valid
# and is read as it is.
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_route.spef
}
read_clocked_constraints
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
# Setup is repaired to 5 ps and hold (below) to 3 ps above zero. With the
# constraints read after the parasitics, the slack here equalled sign-off's
# at SS setup and FF hold (run eco-6), so the margins are for the swaps'
# own rounding only.
# The clock tree is left alone: without dont_touch the swap also took 14
# clock buffers to SLVT, root and leaves, and the skew that followed cost
# 14 ps of setup and 4 ps of FF hold in a trial on the clock stage's database.
set clock_cells {}
set clock_cells_by_name {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [get_cells [[$iterm getInst] getName]]
      dict set clock_cells_by_name [[$iterm getInst] getName] 1
    }
  }
}
set_dont_touch $clock_cells

# A master swap on a routed database crashes the global router's callback
# unless the router is in incremental mode. The incremental route is never
# ended, so no net is routed again.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
unset_dont_touch $clock_cells

# Slew
# A pin over its slew limit gets the driver of its net in SLVT, which drives
# harder from the same layout. Registers are swapped too, since half of the
# slew pins of run signoff-7 were scan inputs and flop outputs on long
# wires; the hold repair below runs after these swaps. Clock gates and clock
# cells keep their flavour.
set slew_swapped 0
for {set round 1} {$round <= 2} {incr round} {
  set report $reports/eco_slew_round$round.txt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "NULL"} {
      error "slew report names $name, which is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set instance [get_cells -quiet -of_objects $driver]
      if {![llength $instance]} continue
      set master [get_property $instance ref_name]
      if {[regexp {^ICG} $master] || [dict exists $clock_cells_by_name [get_full_name $instance]]} continue
      if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        dict set drivers [get_full_name $instance] [list $instance ${base}_ASAP7_75t_SL]
      }
    }
  }
  foreach {name entry} $drivers {
    lassign $entry instance master
    replace_cell $instance [lindex [get_lib_cells $master] 0]
  }
  incr slew_swapped [dict size $drivers]
  puts "ECO: slew round $round, [dict size $drivers] drivers to SLVT"
  if {![dict size $drivers]} break
}

# Hold
# Short paths get slower cells: an LVT or SLVT cell on such a path becomes
# the RVT flavour of the same layout, if it keeps at least 40 ps of setup
# slack at SS. Each round takes one cell, the one nearest the endpoint, from
# each path still short of the target at either corner, and the paths are
# timed again. Route-6 missed hold at SS too (-20.1 ps), on flops whose
# routed clock leaf arrives about 100 ps late.
set hold_target 3.0
set hold_setup_keep 40.0
set hold_swapped 0
for {set round 1} {$round <= 6} {incr round} {
  # The pins of every path are read before any slack is asked for, and the
  # swaps wait until every path has been read. A slack query or a swap can
  # update the timing graph under the paths, and OpenSTA then crashes.
  sta::worst_slack_cmd max
  set path_pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend path_pins [lreverse $pins]
  }
  set picks {}
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      set instance [get_cells -quiet -of_objects $pin]
      if {![llength $instance]} continue
      set master [get_property $instance ref_name]
      # The walk goes back from the endpoint and ends at the launching
      # register, so that no cell of its clock path is slowed.
      if {[regexp {^(DF|SDF|ICG)} $master] || [dict exists $clock_cells_by_name [get_full_name $instance]]} break
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
      # The RVT XOR, XNOR and half adder have other arcs at FF than at SS.
      if {[regexp {^(XOR|XNOR|HA)} $base]} continue
      if {[get_property $pin slack_max] < $hold_setup_keep} continue
      dict set picks [get_full_name $instance] [list $instance ${base}_ASAP7_75t_R]
      break
    }
  }
  foreach {name pick} $picks {
    lassign $pick instance master
    replace_cell $instance [lindex [get_lib_cells $master] 0]
  }
  incr hold_swapped [dict size $picks]
  puts "ECO: hold round $round, [llength $path_pins] paths under $hold_target ps, [dict size $picks] cells to RVT"
  if {![dict size $picks]} break
}

# Hold at the launching register
# Some short paths have no data cell left to slow, such as a scan path from
# QN straight to the SI pin of the next register. Their launching register
# goes to RVT, whose clock-to-output at FF is about 7 ps longer (SDFHx1,
# light load), where every output of the register keeps the setup margin
# above. The five FF endpoints that the swaps left in run eco-6 (-4.7 ps
# worst) were of this kind or had only XOR cells or setup-critical cells.
sta::worst_slack_cmd max
set registers {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target] {
  set launch [get_cells -quiet -of_objects [get_property [lindex [get_property $path_end points] 0] pin]]
  if {![llength $launch]} continue
  if {![regexp {^((DF|SDF).*)_ASAP7_75t_(L|SL)$} [get_property $launch ref_name] -> base prefix flavour]} continue
  dict set registers [get_full_name $launch] [list $launch ${base}_ASAP7_75t_R]
}
set register_picks {}
foreach {name entry} $registers {
  lassign $entry instance master
  set setup [expr {1.0e9}]
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  if {$setup >= $hold_setup_keep} {
    lappend register_picks $instance $master
  }
}
foreach {instance master} $register_picks {
  replace_cell $instance [lindex [get_lib_cells $master] 0]
}
set register_swapped [expr {[llength $register_picks] / 2}]
incr hold_swapped $register_swapped
puts "ECO: [dict size $registers] launching registers under $hold_target ps, $register_swapped to RVT"

# Hold at the clock
# Where the data path has no cell left to slow, the capture flop's leaf is
# clocked earlier, or else the launching flop's leaf later. The LVT clock
# cells that serve only that leaf (its buffer and the trim cells and
# repeaters ahead of it) go to SLVT or to RVT, which keeps their layout.
# Every flop on the leaf moves with it, so a leaf is kept only where the
# shortfall below the hold target shrinks over the whole design and setup
# stays above its margin. In run eco-3 the 33 FF endpoints left were the
# sequencer's descriptor registers, behind a 100 ps chain of LVT trim cells.
# Leaves with clock cells below them are left alone. A leaf with a port
# register may swap only its own buffer, and is kept only if no port
# register moves by more than 3 ps at SS, so that port-register skew stays
# close to the routed one. The one FF endpoint left in run eco-7 was a port
# register fed from in_hdr through cells of the setup-critical in_ready
# path, which the flow read 0.8 ps better than sign-off, since a session
# with both corners loaded takes one reference register for both.
set port_registers {}
foreach pin [port_register_pins] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

proc leaf_chain {flop} {
  set net [[[$::block findInst $flop] findITerm CLK] getNet]
  set ports {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set sink [$term getInst]
    set name [string map {\\ ""} [$sink getName]]
    if {[dict exists $::port_registers $name]} {
      lappend ports [$sink getName]/CLK
    }
    if {![regexp {^(DF|SDF)} [[$sink getMaster] getName]] && ![string match clkload* $name]} {
      return {}
    }
  }
  set chain {}
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB).*_ASAP7_75t_(L|SL|R)$} [[$driver getMaster] getName] -> base flavour]} break
    if {$flavour eq "L"} {
      lappend chain $driver
    }
    set net [[$driver findITerm A] getNet]
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
  }
  if {[llength $ports]} {
    set chain [lrange $chain 0 0]
  }
  return [list $chain $ports]
}

# Worst hold slack, the hold shortfall below the target summed over the
# endpoints, and the worst setup slack
proc hold_figures {} {
  sta::worst_slack_cmd max
  set shortfall 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $::hold_target] {
    set shortfall [expr {$shortfall + $::hold_target - [get_property $path_end slack]}]
  }
  return [list [worst_slack -min] [expr {-$shortfall}] [worst_slack -max]]
}

proc port_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

set clock_swapped 0
set leaves_tried {}
for {set round 1} {$round <= 4} {incr round} {
  sta::worst_slack_cmd max
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_target] {
    set capture [get_cells -of_objects [get_property $path_end endpoint]]
    set launch [get_cells -quiet -of_objects [get_property [lindex [get_property $path_end points] 0] pin]]
    foreach {instance flavour} [list $capture SL $launch R] {
      if {[llength $instance] && [regexp {^(DF|SDF)} [get_property $instance ref_name]]} {
        lappend candidates [list [get_full_name $instance] $flavour]
      }
    }
  }
  set leaves {}
  foreach candidate $candidates {
    lassign $candidate flop flavour
    lassign [leaf_chain [string map {[ \\[ ] \\]} $flop]] chain ports
    if {![llength $chain]} continue
    set key "[[lindex $chain end] getName] $flavour"
    if {[dict exists $leaves_tried $key] || [dict exists $leaves $key]} continue
    dict set leaves $key [list $chain $ports]
  }
  if {![dict size $leaves]} break
  set kept 0
  foreach {key entry} $leaves {
    lassign $entry chain ports
    dict set leaves_tried $key 1
    set flavour [lindex $key 1]
    lassign [hold_figures] hold_before tns_before setup_before
    set arrivals_before [port_arrivals $ports]
    set swapped {}
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavour" other]} continue
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex [get_lib_cells $other] 0]
      lappend swapped [list $cell $master]
    }
    lassign [hold_figures] hold_after tns_after setup_after
    set port_move 0.0
    foreach before $arrivals_before after [port_arrivals $ports] {
      set port_move [expr {max($port_move, abs($after - $before))}]
    }
    if {$tns_after > $tns_before && $hold_after >= $hold_before && $setup_after >= min($setup_before, 5.0) && $port_move <= 3.0} {
      incr clock_swapped [llength $swapped]
      incr kept
      puts [format "ECO: leaf %s, %d clock cells to %s, hold %.1f to %.1f ps, shortfall %.1f to %.1f ps" \
        [lindex $key 0] [llength $swapped] $flavour $hold_before $hold_after $tns_before $tns_after]
    } else {
      foreach entry $swapped {
        lassign $entry cell master
        replace_cell $cell [lindex [get_lib_cells $master] 0]
      }
    }
  }
  puts "ECO: clock round $round, [dict size $leaves] leaves tried, $kept kept"
  if {!$kept} break
}
puts "ECO: $clock_swapped clock cells swapped for hold"

# The swaps
# The resizer removes the wires of every net on a cell that it swaps, which
# left the first ECO database of route-6 with unrouted nets. This session
# only chooses the swaps. It writes them out, and eco_apply.tcl makes them
# on the route stage's database with plain database calls, which keep every
# wire.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "ECO added $name"
  }
  set before_master [lindex [dict get $cells_before $name] 0]
  if {[[$inst getMaster] getName] ne $before_master} {
    lappend swaps [list $name $before_master [[$inst getMaster] getName]]
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "ECO removed cells"
}
set channel [open $build/eco_swaps.txt w]
foreach swap $swaps {
  puts $channel $swap
}
close $channel
puts "ECO: [llength $swaps] cells of another flavour, $hold_swapped of them to RVT for hold and $slew_swapped to SLVT for slew"
report_corner_slack $reports/eco_chosen_slack.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
exec openroad -no_init -no_splash -exit -threads 8 -log $build/logs/eco_apply.log flow/eco_apply.tcl >@ stdout 2>@ stderr
