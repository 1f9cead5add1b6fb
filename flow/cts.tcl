# Clock trees of clk and ring_clk, SRAM clock taps, timing repair at both corners
source flow/backend.tcl

set ::env(CORNERS) "ss ff"
load_stage 5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

free_scan_enable

# Clock wires are routed on M5 and above, not at the platform's average.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the net before the tree is built. The tree builder
# would otherwise put the nine macros on a tree of their own, clocked far
# ahead of the flops around them.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "[$inst getName]/clk is not on the clk net"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}

# Register trees
# Both clocks get an H-tree of LVT buffers from their north port. The sinks
# are clustered in groups of at most 20 within 40 um, so that every leaf
# buffer sees a light load, and levels are balanced across the clock gates.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock trimming
# The tree builder leaves whole clock-gate groups far apart at SS, because
# gates with small subtrees end up later than those with deep ones. Each
# group, and each leaf of the free-running tree, whose flops arrive well
# before the latest tenth of all flops gets delay cells on its clock input.
# This narrows the skew that setup paths and port registers see.

# Trim points: every clock gate, and every buffer of the free-running tree
# that drives flops alone, each with the flops below it. A buffer that also
# drives other clock cells is left alone, since a delay there would reach
# the points below it too.
proc trim_points {} {
  set points {}
  set front [list [list [[$::block findBTerm clk] getNet] ""]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net gate
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          dict set points $inst {}
          lappend next [list [[$inst findITerm GCLK] getNet] $inst]
        } elseif {[string match *DF* $master]} {
          set point [expr {$gate ne "" ? $gate : $driver}]
          if {$point ne ""} {
            dict lappend points $point $inst
          }
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [list [[$inst findITerm Y] getNet] $gate]
        }
      }
    }
    set front $next
  }
  foreach point [dict keys $points] {
    if {[string match ICG* [[$point getMaster] getName]]} continue
    foreach iterm [[[$point findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        dict unset points $point
        break
      }
    }
  }
  return $points
}

proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_arrival [sta::find_pin [$flop getName]/CLK] ss]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Delay cell ahead of a clock input pin
proc insert_clock_cell {iterm master name} {
  set net [$iterm getNet]
  $iterm disconnect
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block "${name}_clk"]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $iterm connect $output
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
}

# Delay of each cell at SS on one clock-gate input, measured on this kit
set delay_cells {
  HB4xp67_ASAP7_75t_L 72
  HB3xp67_ASAP7_75t_L 59
  HB2xp67_ASAP7_75t_L 44
  HB1xp67_ASAP7_75t_L 35
  BUFx2_ASAP7_75t_L 22
}
set points [trim_points]
sta::worst_slack_cmd max
set arrivals {}
foreach {point flops} $points {
  foreach flop $flops {
    lappend arrivals [clock_arrival [sta::find_pin [$flop getName]/CLK] ss]
  }
}
set arrivals [lsort -real $arrivals]
set trim_target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
puts [format "clock trim: flops from %.1f to %.1f ps at SS, target %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $trim_target]

# Two rounds: cells chosen from the table, then a correction from the
# arrivals measured after the first
set trimmed 0
for {set round 0} {$round < 2} {incr round} {
  foreach {point flops} $points {
    if {![llength $flops]} continue
    set short [expr {$trim_target - [mean_arrival $flops]}]
    set pin [expr {[string match ICG* [[$point getMaster] getName]] ? "CLK" : "A"}]
    foreach {master delay} $delay_cells {
      while {$short > 11 && $delay <= $short + 8} {
        insert_clock_cell [$point findITerm $pin] $master "clock_trim_$trimmed"
        set short [expr {$short - $delay}]
        incr trimmed
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
puts "clock trim: $trimmed delay cells"

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock taps
# Each SRAM gets its own buffer in its pin channel, fed from the point of the
# register tree where the clock arrives early enough that the SRAM is clocked
# about 55 ps at FF ahead of the flops that launch into it. This covers the
# macro's 50 ps hold time without hold buffers on its inputs.
set sram_lead 55.0
set tap_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
sta::worst_slack_cmd max

# Taps are the nets of the free-running clk tree, found from the port
# through buffers alone, so that no SRAM ends up behind a clock gate.
set taps {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUFx*_ASAP7_75t_L [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set tap_net [$output getNet]
      if {$tap_net eq "NULL"} continue
      lappend taps [list $tap_net $output [clock_arrival [sta::find_pin [$inst getName]/Y] ff]]
      lappend next $tap_net
    }
  }
  set front $next
}
puts "[llength $taps] clk tree nets can feed an SRAM"

# Flops whose output reaches an SRAM input through logic
proc launching_flops {sram} {
  set found {}
  set visited {}
  set front {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
            dict set found $inst 1
          }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# The tap within 80 um of a point that arrives latest but no later than
# wanted, so that the lead is never short
proc pick_tap {x y wanted} {
  set best ""
  foreach tap $::taps {
    lassign $tap net driver arrival
    lassign [pin_location $driver] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > 80 * $::dbu || $arrival > $wanted} continue
    if {$best eq "" || $arrival > [lindex $best 1]} {
      set best [list $net $arrival]
    }
  }
  if {$best eq ""} {
    error "no clk tree net within 80 um of ($x, $y) arrives by $wanted ps"
  }
  return $best
}

# First round: a buffer per SRAM in the channel beside its clock pin, fed
# from a tap picked by the tap's own arrival
set srams {}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  set name [$sram getName]
  set launch_arrivals {}
  foreach flop [launching_flops $sram] {
    lappend launch_arrivals [clock_arrival [sta::find_pin [$flop getName]/CLK] ff]
  }
  if {![llength $launch_arrivals]} {
    error "no launching flops found for $name"
  }
  set launch [expr {[tcl::mathop::+ {*}$launch_arrivals] / [llength $launch_arrivals]}]
  set wanted [expr {$launch - $sram_lead}]

  lassign [pin_location $iterm] x y
  set outline [$sram getBBox]
  set side [expr {$x - [$outline xMin] < [$outline xMax] - $x ? -1 : 1}]
  set buffer [odb::dbInst_create $block $tap_buffer "${name}_clk_tap"]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  regsub -all {[^A-Za-z0-9_.]} $name _ net_name
  set sram_net [odb::dbNet_create $block "${net_name}_clk"]
  $sram_net setSigType CLOCK
  $iterm connect $sram_net
  [$buffer findITerm Y] connect $sram_net
  lassign [pick_tap $x $y $wanted] tap_net tap_arrival
  [$buffer findITerm A] connect $tap_net
  lappend srams [list $name $buffer [llength $launch_arrivals] $launch $wanted]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Second round: the buffer and wire delay just measured moves each tap once
foreach entry $srams {
  lassign $entry name buffer flops launch wanted
  set input [$buffer findITerm A]
  set tap_arrival [clock_arrival [sta::find_pin [$buffer getName]/A] ff]
  set delay [expr {[clock_arrival [sta::find_pin $name/clk] ff] - $tap_arrival}]
  lassign [pin_location $input] x y
  lassign [pick_tap $x $y [expr {$wanted - $delay}]] tap_net
  $input disconnect
  $input connect $tap_net
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set report [open $reports/cts_sram_taps.txt w]
puts $report "sram launching_flops flops_ff_ps sram_ff_ps lead_ff_ps tap_net"
foreach entry $srams {
  lassign $entry name buffer flops launch wanted
  set arrival [clock_arrival [sta::find_pin $name/clk] ff]
  puts $report [format "%s %d %.1f %.1f %.1f %s" $name $flops $launch $arrival [expr {$launch - $arrival}] \
    [[[$buffer findITerm A] getNet] getName]]
}
close $report
puts [exec cat $reports/cts_sram_taps.txt]
detailed_placement

# Clock tree reports before repair
report_cts -out_file $reports/cts_tree.txt
report_clock_tree $reports/cts_clock_tree_built.txt

# Constraints again, now with a built tree, so that port delays count from
# the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair at both corners
repair_design
repair_both_corners
detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage 6_cts.odb

# Reports
estimate_parasitics -placement
report_clock_tree $reports/cts_clock_tree.txt
report_corner_slack $reports/cts_slack.txt
report_clock_pin_slew $reports/cts_clock_slew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.txt
