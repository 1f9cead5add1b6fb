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

# Clock cells and where they stand, for the legalisation report
proc clock_cell_places {} {
  set places {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set places [$inst getName] [$inst getLocation]
      }
    }
  }
  return $places
}

proc report_clock_cell_moves {before file} {
  set channel [open $file w]
  puts $channel "cell master from_x from_y to_x to_y moved_um"
  set moves {}
  foreach {name place} $before {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
    if {$moved > 2.0} {
      lappend moves [list $name [[$inst getMaster] getName] [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] $moved]
    }
  }
  foreach move [lsort -real -decreasing -index 6 $moves] {
    puts $channel [format "%s %s %.1f %.1f %.1f %.1f %.1f" {*}$move]
  }
  close $channel
  puts "clock cells moved over 2 um by legalisation: [llength $moves]"
}

# Keep-out boxes
# Each SRAM and the pin channel beside it form one box that no tree cell
# should stand in. The tree builder moves the H-tree points that fall on a
# macro to the macro's edge, which is often its pin channel, and the
# descriptor registers' leaf buffers stood there, east of the first
# coefficient buffer, up to 38 um from their flops west of it. Their leaf
# wires ran round the macro on M3 (runs route-7, signoff-9).
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each SRAM joins the channel that touches it.
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $keepouts {
    set joined 0
    for {set index 0} {$index < [llength $result]} {incr index} {
      lassign [lindex $result $index] x0 y0 x1 y1
      lassign $box a0 b0 a1 b1
      if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
        lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set keepouts $result
}

puts "clock tree: [llength $keepouts] macro keep-out boxes"
foreach box $keepouts {
  puts [format "  keep-out %.1f %.1f %.1f %.1f" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

proc keepout_at {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc box_hits_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return $box
    }
  }
  return ""
}

# Recursive cut of a leaf's flops into groups of at most 20 um half
# perimeter that no keep-out box lies between. A group across a macro is
# cut at the macro's centre, any other along its longer side.
set leaf_reach [expr {20 * $dbu}]
proc flop_groups {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set box [box_hits_keepout $x0 $y0 $x1 $y1]
  if {[llength $flops] < 2 || ($box eq "" && $x1 - $x0 + $y1 - $y0 <= $::leaf_reach)} {
    return [list $flops]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set cut ""
  if {$box ne ""} {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a0 && $x1 > $a1} {
      set axis 0
      set cut [expr {($a0 + $a1) / 2}]
    } elseif {$y0 < $b0 && $y1 > $b1} {
      set axis 1
      set cut [expr {($b0 + $b1) / 2}]
    }
  }
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] $axis]}]]
  if {$cut eq ""} {
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
  } else {
    set low {}
    set high {}
    foreach entry $sorted {
      if {[lindex $entry 1] < $cut} {lappend low $entry} else {lappend high $entry}
    }
    if {![llength $low] || ![llength $high]} {
      set half [expr {[llength $sorted] / 2}]
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
    }
  }
  return [concat [flop_groups [lmap entry $low {lindex $entry 0}]] [flop_groups [lmap entry $high {lindex $entry 0}]]]
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + double($inst_x) / [llength $insts]}]
    set y [expr {$y + double($inst_y) / [llength $insts]}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# Leaf buffers by flop group
# Every leaf net of a tree buffer is cut into compact groups of flops. The
# largest group keeps the buffer, moved to its centre with the dummy loads
# that balance it, and each other group gets a copy of the buffer at its
# own centre, on the same input net. The long wires are then the ones into
# the leaf buffers, which are clock nets above the leaves and get the clock
# layers, M4 to M7, in the global route.
set leaf_nets 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops {}
  set dummies {}
  set other 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match *DF* $master]} {
      lappend flops $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      set other 1
    }
  }
  if {$driver eq "" || $other || ![llength $flops]} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} [flop_groups $flops]]
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation {*}[centre_of [lindex $groups 0]]
  }
  incr leaf_nets
  foreach group [lrange $groups 1 end] {
    set name "clock_leaf_group_$leaf_copies"
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set leaf [odb::dbNet_create $block "${name}_clk"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $leaf
    foreach flop $group {
      set iterm [$flop findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf
    }
    $copy setLocation {*}[centre_of $group]
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
}
puts "clock tree: $leaf_nets leaf nets, $leaf_copies leaf buffers added for flop groups"

# Tree cells out of the keep-out boxes
# A clock cell inside a box goes to the box edge that is nearest to the
# centre of its input driver and its loads, so that it stays on the path
# of its wires. The later legalisation then only has to step it onto a row.
proc clear_keepouts {} {
  set moved 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *_clk_tap [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set box [keepout_at $x $y]
      if {$box eq ""} continue
      set ends {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend ends [$load getInst]
        }
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal]} {
            lappend ends [$source getInst]
          }
        }
      }
      lassign [centre_of $ends] centre_x centre_y
      lassign $box x0 y0 x1 y1
      set width [$master getWidth]
      set height [$master getHeight]
      set best ""
      foreach place [list [list [expr {$x0 - $width - 500}] $y] [list [expr {$x1 + 500}] $y] \
                          [list $x [expr {$y1 + 500}]] [list $x [expr {$y0 - $height - 500}]]] {
        lassign $place place_x place_y
        set core [$::block getCoreArea]
        if {$place_x < [$core xMin] || $place_x + $width > [$core xMax] || $place_y < [$core yMin] || $place_y + $height > [$core yMax]} continue
        set cost [expr {abs($place_x - $x) + abs($place_y - $y) + abs($place_x - $centre_x) + abs($place_y - $centre_y)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $place $cost]
        }
      }
      if {$best eq ""} {
        error "no place out of the keep-out box for [$inst getName]"
      }
      $inst setLocation {*}[lindex $best 0]
      incr moved
    }
  }
  puts "clock tree: $moved clock cells moved out of the SRAM keep-out boxes"
}
clear_keepouts

# Long clock wires
# The tree builder hangs small, spread-out groups of flops straight on its
# branch nets, with wires of 100 um and more, and their clock pins then see
# up to 170 ps of slew at SS. A buffer every 40 um of clock wire brings every
# clock pin under the 60 ps that signoff allows at TT. At 60 um, 13 pins were
# still up to 63 ps.
repair_clock_nets -max_wire_length 40
clear_keepouts

# The moved leaf buffers and the repeaters just added stand where the wire
# needed them, some inside the SRAM pin channels, which have no free sites.
# They are legalised before the trim cells below go in beside them. Left
# to the last legalisation, a trim cell and the repeater that it feeds were
# put on opposite sides of a channel, 19 um apart (run route-8).
set clock_places [clock_cell_places]
detailed_placement
report_clock_cell_moves $clock_places $reports/cts_clock_moves_tree.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock trimming
# The tree builder leaves the flops of the clock gates far apart at SS:
# gates with small subtrees end up later than those with deep ones, and a
# gate whose flops are spread wide has leaves far apart too. Every leaf
# whose flops arrive well before the latest 0.5% of all flops gets delay
# cells on its clock input. This narrows the skew that setup paths and port
# registers see. Aimed at the latest tenth instead, the trim left a spread of
# 100 ps at SS, nearly all of it in the late tail, and the worst routed setup
# paths had 57 to 83 ps of skew against them (runs cts-3, route-4). At 0.5%
# the spread was 68 ps, for 1,466 more delay cells (run cts-4).

# Leaves: every net of the clk tree that drives flops, with its driver, the
# flops, and whether the net drives flops alone. A delay on the driver of a
# mixed net would reach the clock cells below it too, so its flops get a
# leaf buffer of their own first.
proc trim_points {} {
  set points {}
  set front [list [[$::block findBTerm clk] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set flops {}
      set driver ""
      set pure 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {![$iterm isInputSignal]} {
          continue
        } elseif {[string match *DF* $master]} {
          lappend flops $inst
        } else {
          # The tree builder's dummy loads drive nothing and do not count.
          set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set pure 0
            lappend next [$output getNet]
          }
        }
      }
      # The stall registers launch the one-cycle paths to every clock-gate
      # enable, whose gates sit high in the tree and are clocked about
      # 290 ps before the flops. A trim there cost those paths 40 ps of
      # setup (27 ps short at SS in trial cts-7), so the stall leaves keep
      # their own arrival, which is within the port-register skew bar.
      set stall [lsearch -glob [lmap flop $flops {$flop getName}] u_stall.*]
      if {[llength $flops] && $driver ne "" && $stall < 0} {
        dict set points $net [list $driver $pure $flops]
      }
    }
    set front $next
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
# Leaf buffer for the flops of a mixed net, at their centre
proc split_leaf {net flops name} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set leaf [odb::dbNet_create $::block "${name}_clk"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  set x 0
  set y 0
  foreach flop $flops {
    set iterm [$flop findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $flops]}]
    set y [expr {$y + $flop_y / [llength $flops]}]
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set points [trim_points]
sta::worst_slack_cmd max
set arrivals {}
foreach {net entry} $points {
  foreach flop [lindex $entry 2] {
    lappend arrivals [clock_arrival [sta::find_pin [$flop getName]/CLK] ss]
  }
}
set arrivals [lsort -real $arrivals]
set trim_target [lindex $arrivals [expr {int(0.995 * [llength $arrivals])}]]
puts [format "clock trim: flops from %.1f to %.1f ps at SS, target %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $trim_target]

# Two rounds: cells chosen from the table, then a correction from the
# arrivals measured after the first
set trimmed 0
for {set round 0} {$round < 2} {incr round} {
  foreach {net entry} $points {
    lassign $entry point pure flops
    set short [expr {$trim_target - [mean_arrival $flops]}]
    if {$short <= 11 || !$pure && $short < 22} continue
    if {!$pure} {
      set point [split_leaf $net $flops "clock_leaf_$trimmed"]
      dict set points $net [list $point 1 $flops]
      set short [expr {$short - 18}]
      incr trimmed
    }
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
puts "clock trim: $trimmed delay cells and leaf buffers"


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
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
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
# wanted, so that the lead is never short. Where every tap in reach is
# later, the earliest one is taken and hold repair covers the rest.
proc pick_tap {x y wanted} {
  set best ""
  set earliest ""
  foreach tap $::taps {
    lassign $tap net driver arrival
    lassign [pin_location $driver] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > 80 * $::dbu} continue
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $net $arrival]
    }
    if {$arrival <= $wanted && ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $net $arrival]
    }
  }
  if {$earliest eq ""} {
    error "no net of the clk tree within 80 um of ($x, $y)"
  }
  return [expr {$best eq "" ? $earliest : $best}]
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
clear_keepouts
set clock_places [clock_cell_places]
detailed_placement
report_clock_cell_moves $clock_places $reports/cts_clock_moves_taps.txt

# Clock tree reports before repair
report_cts -out_file $reports/cts_tree.txt
report_clock_tree $reports/cts_clock_tree_built.txt

# Constraints again, now with a built tree, so that port delays count from
# the mean clock arrival at the registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_clocked_constraints

# Timing repair at both corners
repair_design
repair_both_corners
set clock_places [clock_cell_places]
detailed_placement
report_clock_cell_moves $clock_places $reports/cts_clock_moves_repair.txt
check_placement -verbose

# Clock cells in the keep-out boxes, SRAM clock taps aside
set inside {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match *_clk_tap [$inst getName]]} continue
    if {[keepout_at {*}[$inst getLocation]] ne ""} {
      lappend inside [$inst getName]
    }
  }
}
puts "clock tree: [llength $inside] clock cells in the SRAM keep-out boxes [lrange $inside 0 19]"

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
