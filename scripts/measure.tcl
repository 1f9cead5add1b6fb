# Layout figures that sign-off does not report (openroad)
source flow/kit.tcl
source flow/rvt.tcl

set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$build/final.odb"}]
set start_database [expr {[info exists ::env(MEASURE_START_DB)] ? $::env(MEASURE_START_DB) : "$build/1_floorplan.odb"}]
set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
set json_file [expr {[info exists ::env(MEASURE_JSON)] ? $::env(MEASURE_JSON) : "build/scripts/measure.json"}]
set slvt_limit_pct 35.0
set failures {}
set figures {}

proc figure {name value} {
  lappend ::figures $name $value
  puts "FIGURE $name $value"
}

proc finish {} {
  file mkdir [file dirname $::json_file]
  set channel [open $::json_file w]
  set entries [lmap {name value} $::figures {format "  \"%s\": %s" $name $value}]
  puts $channel "\{\n[join $entries ",\n"]\n\}"
  close $channel
  if {[llength $::failures]} {
    puts "FAIL measure: [join $::failures {; }]"
    exit 1
  }
  puts "PASS measure: figures in $::json_file"
  exit 0
}

proc stop {reason} {
  lappend ::failures $reason
  finish
}

foreach path [list $database $start_database $sdc] {
  if {![file exists $path]} {
    stop "missing $path"
  }
}

# Cell area without fill and decap, over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_database
figure utilization_start_pct [format %.1f [utilization [[$start_db getChip] getBlock]]]

set ::env(CORNERS) "ss ff"
read_kit_libs
read_rvt_libs
read_db $database
set block [ord::get_db_block]
figure utilization_final_pct [format %.1f [utilization $block]]

# Vt mix over logic cells, without taps and fill
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  stop "no standard cells in $database"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
figure logic_cells $cells
figure slvt_cells $slvt
figure slvt_cells_pct [format %.2f $slvt_pct]
if {$slvt_pct > $slvt_limit_pct} {
  lappend failures [format "SLVT is %.2f%% of cells, above %.0f%%" $slvt_pct $slvt_limit_pct]
}

# Timing with the tree propagated
# The SDC is read after the parasitics: its port budgets follow the mean
# clock arrival of a reference register, which is taken when the SDC is
# read, so that it must see the same wires as the sign-off command does.
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $json_file].spef
  write_spef $spef
  read_spef $spef
} else {
  puts "note: $database has no routing, so parasitics are estimated from placement"
  estimate_parasitics -placement
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock tree
# Before the tree is built, a clock net or a gated branch still has every
# register of its group as a load, so latency figures would mean nothing.
# They are left out and the run fails.
proc widest_clock_net {net} {
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr widest
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      set widest [expr {max($widest, [widest_clock_net [$output getNet]])}]
    }
  }
  return $widest
}

set clocks {}
foreach clock {clk ring_clk} {
  set widest [widest_clock_net [[$block findBTerm $clock] getNet]]
  figure clock_widest_net_loads_$clock $widest
  if {$widest > 100} {
    lappend failures "$clock has no clock tree in $database (a net of its network has $widest loads)"
  } else {
    lappend clocks $clock
  }
}

# Insertion delay and skew at the registers, a corner at a time
foreach clock $clocks {
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set report [sta::redirect_string_end]
    set section [lindex [regexp -inline {rise -> rise\n(.*?)(?:\n\n|$)} $report] 1]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $section -> earliest latest skew]} {
      stop "unparsed clock latency report of $clock at $corner:\n$report"
    }
    figure clock_insertion_max_ps_${clock}_$corner $latest
    figure clock_insertion_min_ps_${clock}_$corner $earliest
    figure clock_skew_ps_${clock}_$corner $skew
  }
}

# Stall copies: loads through buffers, and the worst slack through each
proc loads_through_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      incr count [loads_through_buffers [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

set stall_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} base
  if {[regexp {(?:^|\.)u_stall\.stall} $base] && [$inst findITerm CLK] ne "NULL"} {
    set label [string trim [regsub -all {\W+} [string map {u_stall. {}} $base] _] _]
    lappend stall_flops [list $label $inst]
  }
}

set copies 0
set stall_worst ""
set stall_loads 0
foreach entry [lsort -index 0 $stall_flops] {
  lassign $entry label inst
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    stop "stall flop [$inst getName] drives nothing"
  }
  incr copies
  set net [$output getNet]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  set loads [loads_through_buffers $net]
  incr stall_loads $loads
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6 || ![string is double -strict $hold] || abs($hold) > 1e6} {
    stop "no timed path through [$inst getName] (setup $slack, hold $hold)"
  }
  figure stall_fanout_$label $fanout
  figure stall_loads_$label $loads
  figure stall_setup_slack_ps_$label [format %.1f $slack]
  figure stall_hold_slack_ps_$label [format %.1f $hold]
  if {$stall_worst eq "" || $slack < $stall_worst} {
    set stall_worst $slack
  }
}
if {$copies == 0} {
  stop "no stall flops (u_stall.stall*) in $database"
}
figure stall_copies $copies
figure stall_loads $stall_loads
figure stall_setup_slack_ps [format %.1f $stall_worst]

finish
