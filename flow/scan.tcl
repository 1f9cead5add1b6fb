# Scan: flops to SDFHx1, then chains stitched by location after a quick global placement
source flow/kit.tcl

read_kit_libs
read_db $build/3_pdn.odb
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Flop swap
# SDFHx1 has pins that DFFHQNx1 lacks, so odb can't swap the master in place.
# Each flop is rebuilt under its own name with the same connections.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FLOP_CELL)} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_flop $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to [$scan_flop getName]"

# Synthesis buffers go before placement.
remove_buffers

# Quick placement, only to give the chains their order
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# Clock root of a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input ""
    foreach iterm [$driver getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

set groups(clk) {}
set groups(ring_clk) {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_flop} continue
  set root [clock_root $inst]
  if {![info exists groups($root)]} {
    error "[$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  lappend groups($root) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a chain: lanes about 5 um wide along the longer side of the
# chain's region, walked in turn. A tall stripe runs south first from its
# north end, a wide region runs east first from its north lane, and an even
# number of lanes brings the chain back to the side where it began.
proc snake {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set tall [expr {$width < $height}]
  set across [expr {$tall ? 1 : 2}]
  set along [expr {$tall ? 2 : 1}]
  set short [expr {min($width, $height)}]
  set low [tcl::mathfunc::min {*}[expr {$tall ? $xs : $ys}]]
  set lanes [expr {2 * max(1, round($short / (10.0 * $::dbu)))}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members($lane) {}
  }
  foreach flop $flops {
    set lane [expr {min($lanes - 1, ([lindex $flop $across] - $low) * $lanes / $short)}]
    if {!$tall} {
      set lane [expr {$lanes - 1 - $lane}]
    }
    lappend members($lane) $flop
  }
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set forward [expr {$lane % 2 == 0}]
    set direction [expr {$forward != $tall ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index $along $members($lane)]
  }
  return $order
}

# Flops behind one clock gate follow each other, in the order in which the
# snake first meets their gate. Shift paths then mostly stay on one clock
# branch, where the skew is small, and need few hold buffers.
proc by_gate {order} {
  set groups {}
  foreach flop $order {
    dict lappend groups [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  return [concat {*}[dict values $groups]]
}

# Chain assignment: clk flops in stripes of equal count from west to east,
# the ring_clk flops in a chain of their own.
set chains {}
set clk_flops [lsort -integer -index 1 $groups(clk)]
set count [llength $clk_flops]
set chain_count $::env(SCAN_CHAINS_CLK)
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $count / $chain_count}]
  set last [expr {($chain + 1) * $count / $chain_count - 1}]
  lappend chains [by_gate [snake [lrange $clk_flops $first $last]]]
}
lappend chains [by_gate [snake $groups(ring_clk)]]

# Stitching
# The first stage of a synchroniser must feed its second stage alone, so it
# never ends a chain: it trades places with the flop before it.
set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock flops first last"
set chain 0
foreach order $chains {
  set last [lindex $order end 0]
  if {[regexp {\.meta(\[[0-9]+\])?(\$.*)?$} [$last getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  set clock [expr {$chain < $chain_count ? "clk" : "ring_clk"}]
  puts $report "$chain $clock [llength $order] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]"
  incr chain
}
close $report

check_supplies
save_stage 4_scan.odb
