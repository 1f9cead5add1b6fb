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

# Long clock wires
# The tree builder hangs small, spread-out groups of flops straight on its
# branch nets, with wires of 100 um and more, and their clock pins then see
# up to 170 ps of slew at SS. A buffer every 40 um of clock wire brings every
# clock pin under the 60 ps that signoff allows at TT. At 60 um, 13 pins were
# still up to 63 ps.
repair_clock_nets -max_wire_length 40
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
      if {[llength $flops] && $driver ne ""} {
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
