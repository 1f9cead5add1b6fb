# Port slack through the Liberty models against the flat timing of the final layout, at one corner
source flow/kit.tcl

set views $build/views
set corner $::env(CORNER)
set late [expr {[info exists ::env(LATE_LIB)] ? $::env(LATE_LIB) : "$views/${top}_${corner}_late.lib"}]
set early [expr {[info exists ::env(EARLY_LIB)] ? $::env(EARLY_LIB) : "$views/${top}_${corner}_early.lib"}]
set facts $views/${top}_${corner}_ports.tsv
set failures 0

proc fail {message} {
  incr ::failures
  puts "error: $message"
}

# The resets are asynchronous at the pin. The block bounds each with
# set_max_delay -ignore_clock_latency to its synchroniser, which no Liberty
# arc can carry, so the models give them no arc.
set unbounded {
  rst_n "asynchronous; set_max_delay -ignore_clock_latency to its synchroniser, which no Liberty arc carries"
  ring_rst_n "asynchronous; set_max_delay -ignore_clock_latency to its synchroniser, which no Liberty arc carries"
}

# Flat timing, in ps: arrival, slack and slew in the order max rise, max
# fall, min rise, min fall
set clocks {}
set ports {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {$kind eq "clock" && [llength $fields] == 13} {
    dict set clocks [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 3] [lrange $fields 4 7] [lrange $fields 8 11]]
  } elseif {$kind in {input output} && [llength $fields] == 21} {
    dict set ports [lindex $fields 1] [list $kind {*}[lrange $fields 2 3] [lrange $fields 4 7] [lrange $fields 8 11] [lrange $fields 12 15] [lindex $fields 16]]
  } else {
    fail "$facts: cannot read line: $line"
  }
}
close $channel
if {![dict size $clocks] || ![dict size $ports]} {
  puts "FAIL views models $corner: $facts gives no clocks or no ports"
  exit 1
}

# Model top: the first copy of the read-back top, with the latest arcs for
# setup and the earliest for hold, and the kit's cells for the port drivers
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
if {$late eq $early} {
  read_liberty $late
} else {
  read_liberty -max $late
  read_liberty -min $early
}
read_verilog $views/readback_top.v
link_design ${top}_pair

# The logic outside is clocked by an ideal copy of each clock
dict for {name facts} $clocks {
  lassign $facts port period
  create_clock -name $name -period $period [get_ports u0_$port]
  create_clock -name ${name}_outside -period $period
  set_propagated_clock [get_clocks $name]
}

# The same uncertainty, port drivers and derates as the functional
# constraints. The models carry the block's own derates in their arcs, so
# the model cell itself is not derated again, as the integration notes ask
# of a chip-level run.
set channel [open constraints/func.sdc]
set sdc_lines [split [read $channel] "\n"]
close $channel
foreach pattern {
  {^\s*set_clock_uncertainty\s}
  {^\s*set_driving_cell\s}
  {^\s*set_timing_derate\s+(-early|-late)\s+[0-9.]+\s+-(cell|net)_delay\s*$}
} {
  set commands [lsearch -all -inline -regexp $sdc_lines $pattern]
  if {![llength $commands]} {
    fail "constraints/func.sdc has no line that matches $pattern"
  }
  foreach command $commands {
    eval $command
  }
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$top]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$top]

# Pins that some arc of either model ends at
set arc_pins {}
foreach cell [get_lib_cells */$top] {
  foreach arc_set [$cell timing_arc_sets] {
    dict set arc_pins [[$arc_set to] name] 1
  }
}

# Inputs arrive at the port as in the flat timing, so their slack at the top
# is the model's. Outputs carry the flat load, and their model slack is the
# flat required time less the arrival through the model.
set edges {-max -rise -max -fall -min -rise -min -fall}
set_case_analysis 0 [get_ports {u0_scan_en u0_test_mode}]
dict for {name facts} $ports {
  lassign $facts kind setup hold arrivals slacks slews load
  set port [get_ports u0_$name]
  if {$kind eq "output"} {
    set_load $load $port
    continue
  }
  set clock [expr {[dict exists $clocks $setup] ? $setup : $hold}]
  if {![dict exists $clocks $clock]} continue
  foreach {side edge} $edges arrival $arrivals {
    set_input_delay -clock ${clock}_outside $side $edge -add_delay $arrival $port
  }
}
dict for {name facts} $ports {
  lassign $facts kind setup hold
  if {$kind eq "output"} {
    set clock [expr {[dict exists $clocks $setup] ? $setup : $hold}]
    if {[dict exists $clocks $clock]} {
      set_output_delay -clock ${clock}_outside 0 [get_ports u0_$name]
    }
  }
}
sta::worst_slack_cmd max

proc model_arrival {port edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin $port] vertices] 0] $edge $side]
  return [expr {$path eq "NULL" ? "-" : [sta::time_sta_ui [$path arrival]]}]
}

# Compare each port, check and edge; the worst edge stands for the port
set rows {}
set missing {}
set misses {}
dict for {name facts} $ports {
  lassign $facts kind setup hold arrivals slacks
  set port [get_ports u0_$name]
  if {[lsort -unique $slacks] eq "-"} {
    if {[dict exists $arc_pins $name]} {
      fail "$name: not timed in the flat layout, but the models give it an arc"
    }
    continue
  }
  foreach check {setup hold} side {max min} offset {0 2} {
    set worst {}
    foreach edge {rise fall} index [list $offset [expr {$offset + 1}]] {
      set flat [lindex $slacks $index]
      if {$kind eq "input"} {
        set value [get_property $port slack_${side}_$edge]
        set model [expr {abs($value) > 1e20 ? "-" : $value}]
      } else {
        set arrival [model_arrival $port $edge $side]
        if {$arrival eq "-" || $flat eq "-"} {
          set model $arrival
        } elseif {$side eq "max"} {
          set model [expr {[lindex $arrivals $index] + $flat - $arrival}]
        } else {
          set model [expr {$arrival - [lindex $arrivals $index] + $flat}]
        }
      }
      if {$flat eq "-" && $model eq "-"} continue
      if {$flat eq "-" || $model eq "-"} {
        lappend missing [list $name $check $edge $flat $model]
        continue
      }
      set difference [expr {$model - $flat}]
      if {![llength $worst] || $difference > [lindex $worst 5]} {
        set worst [list $name $kind $check $flat $model $difference $edge]
      }
    }
    if {[llength $worst]} {
      lappend rows $worst
    }
  }
}

foreach entry $missing {
  lassign $entry name check edge flat model
  if {[dict exists $unbounded $name] && $model eq "-"} {
    dict set misses $name $check $flat
    continue
  }
  fail "$name $check ($edge): [expr {$flat eq "-" ? "not timed in the flat layout" : "flat slack $flat ps"}], [expr {$model eq "-" ? "no arc in the model" : "model slack $model ps"}]"
}
dict for {name reason} $unbounded {
  if {![dict exists $misses $name]} {
    fail "$name is listed as not bounded, but the flat layout gives it no slack that the model lacks"
  }
}

puts "port\tdirection\tcheck\tedge\tflat_ps\tmodel_ps\tdifference_ps"
foreach row [lsort -real -decreasing -index 5 $rows] {
  lassign $row name kind check flat model difference edge
  puts [join [list $name $kind $check $edge [format %.3f $flat] [format %.3f $model] [format %+.4f $difference]] \t]
  if {$difference > 0.0} {
    fail "$name $check ($edge): the model shows [format %.4f $difference] ps more slack than the layout ([format %.3f $model] against [format %.3f $flat])"
  }
}
foreach kind {input output} {
  foreach check {setup hold} {
    set differences [lmap row $rows {
      if {[lindex $row 1] ne $kind || [lindex $row 2] ne $check} continue
      lindex $row 5
    }]
    if {[llength $differences]} {
      puts [format "summary %s %s: %d ports, model less flat %.3f to %.3f ps" $kind $check [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
  }
}
dict for {name checks} $misses {
  dict for {check flat} $checks {
    puts "MISS $name $check: flat slack $flat ps, no arc in the model ([dict get $unbounded $name])"
  }
}

if {$failures} {
  puts "FAIL views models $corner: $failures problems in [file tail $late] and [file tail $early]"
  exit 1
}
puts "PASS views models $corner: [llength $rows] port checks, none with more slack in the models than in the layout; not bounded: [join [dict keys $misses] {, }]"
