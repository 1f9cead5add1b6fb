# Shared steps of the stages from the clock tree on
source flow/kit.tcl

# The SDC holds scan_en at 0. The flow leaves it free, so that the scan paths
# from QN to SI get hold repair and the scan_en net gets buffered.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# A database with a built tree, timed at SS and FF
proc load_clocked_stage {database} {
  set ::env(CORNERS) "ss ff"
  read_kit_libs
  read_db $::build/$database
  set_dont_use $::env(DONT_USE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Constraints once the tree exists
# Port delays count from the register nearest the mean clock arrival, which
# the SDC finds when it is read. Every stage reads it after the parasitics
# that it times with: read on none, it picked a register 26 ps early at SS
# on the routed wires, and port paths read 28 ps better than at sign-off
# (run route-9).
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}

# Setup and hold slack at each corner, in ps
proc report_corner_slack {file} {
  set channel [open $file w]
  puts $channel "corner setup_wns setup_tns hold_wns hold_tns"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%s %.1f %.1f %.1f %.1f" $corner {*}$figures]
  }
  close $channel
  puts [exec cat $file]
}

# Clock-pin slew at the registers and SRAMs, worst over the loaded corners
proc report_clock_pin_slew {file} {
  set worst 0.0
  set where ""
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  set channel [open $file w]
  puts $channel [format "clock pins %d, worst slew %.1f ps at %s" $count $worst $where]
  close $channel
  puts [exec cat $file]
}

# Arrival (ps) of a clock's rising edge at a pin at one corner, mid-way
# between its early and late arrival
proc clock_arrival {pin corner {clock clk}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Clock pins of the flops that take or drive the data ports. Sign-off holds
# their arrivals within 5% of the period of their mean, at every corner.
proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[regexp {^(in_|ring_in|ring_shift|ring_commit)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    if {[regexp {^(in_|out_|ring_out|err_)} [get_name $port]]} {
      lappend outputs $port
    }
  }
  set flops {}
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
  foreach instance $cells {
    if {[string match *DF* [get_property $instance ref_name]]} {
      dict set flops [get_full_name $instance] 1
    }
  }
  set pins {}
  foreach flop [dict keys $flops] {
    lappend pins [get_pins $flop/CLK]
  }
  return $pins
}

# Insertion delay and skew over the flops of each clock, over the SRAMs, and
# over the port registers, with the port register farthest from their mean
proc report_clock_tree {file} {
  sta::worst_slack_cmd max
  set port_pins [port_register_pins]
  set channel [open $file w]
  foreach clock {clk ring_clk} {
    foreach corner {ss ff} {
      set arrivals {}
      foreach pin $port_pins {
        if {[catch {clock_arrival $pin $corner $clock} arrival]} continue
        lappend arrivals [list $arrival [get_full_name $pin]]
      }
      if {![llength $arrivals]} continue
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
      set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
      puts $channel [format "port registers %s %s: %d, mean %.1f ps, farthest %.1f ps from it at %s" \
        $clock $corner [llength $arrivals] $mean {*}$worst]
    }
  }
  puts $channel "clock corner sinks kind min_ps mean_ps max_ps spread_ps"
  foreach clock {clk ring_clk} {
    foreach corner {ss ff} {
      foreach kind {flop sram} {
        set arrivals {}
        foreach pin [sta::all_registers -clock_pins] {
          set master [get_property [$pin instance] ref_name]
          set macro [expr {$master in $::env(MACRO_NAMES)}]
          if {!$macro && ![string match *DF* $master] || $macro != ($kind eq "sram")} continue
          if {[catch {clock_arrival $pin $corner $clock} arrival]} continue
          lappend arrivals $arrival
        }
        if {![llength $arrivals]} continue
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $channel [format "%s %s %d %s %.1f %.1f %.1f %.1f" $clock $corner [llength $arrivals] $kind \
          $low [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $high [expr {$high - $low}]]
      }
    }
  }
  close $channel
  puts [exec cat $file]
}

# A global route, full or incremental, judged by the router's own final
# congestion table. Overflow on any layer stops the stage. The router writes
# the report of congested gcells only when there are some.
proc global_route_clean {report args} {
  file delete -force $report
  utl::teeStringBegin
  set failed [catch {global_route -congestion_report_file $report -verbose {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "global route failed: $message"
  }
  set overflow ""
  foreach line [split $text "\n"] {
    regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} $line -> horizontal vertical overflow
  }
  if {$overflow eq ""} {
    error "global route printed no congestion table"
  }
  if {$overflow > 0 || [file exists $report]} {
    error "global route leaves an overflow of $overflow (see $report)"
  }
  puts "global route: no overflow"
}

# Parasitics from the routed wires, one set read at both corners. The
# database must be written before this, since extraction drops the router's
# patches.
proc extract_corner_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Setup, then hold, at both corners. Hold repair may also use the kit's
# delay cells (HB*), which the platform bars elsewhere. One of them stands in
# for several buffers on the scan paths. The hold margin is 4 ps over the
# 8 ps uncertainty: with 10 ps, the repair of run cts-2 added about 10,000
# delay cells, nearly all on scan-in pins within a few ps of their limit.
proc repair_both_corners {{setup_margin 0}} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 4
  set_dont_use $delay_cells
}

# Memory of the detailed router, from two placements of this floorplan and
# grid at 4 threads: 23.3 GB at 67,000 instances (the whole route) and 31 GB
# at 110,000 (at 90% of the first iteration, the last reading taken). The
# line through them gives 23.3 GB plus 0.18 GB per 1,000 instances above
# 67,000. The stage stops ahead of the router when the machine has less free,
# since running out would also stop every other job on the machine.
proc check_route_memory {} {
  set instances [llength [[ord::get_db_block] getInsts]]
  set needed [expr {23.3 + 0.18 * ($instances - 67000) / 1000.0}]
  set channel [open /proc/meminfo]
  set text [read $channel]
  close $channel
  if {![regexp {MemAvailable:\s+([0-9]+) kB} $text -> available]} {
    error "no MemAvailable line in /proc/meminfo"
  }
  # This process already holds the database, which the measured figures
  # include, so its own memory counts as available.
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  if {![regexp {VmRSS:\s+([0-9]+) kB} $status -> resident]} {
    error "no VmRSS line in /proc/self/status"
  }
  set available [expr {($available + $resident) / 1048576.0}]
  puts [format "detailed route: %d instances need about %.0f GB, %.0f GB available" $instances $needed $available]
  if {$available < $needed} {
    error [format "detailed route needs about %.0f GB and only %.0f GB are available" $needed $available]
  }
}
