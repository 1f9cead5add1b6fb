# Early and late Liberty models of the block at one corner, tabulated from its flat timing
set ::env(CORNERS) $corner
read_kit_libs
read_rvt_libs
read_db $build/final.odb
read_spef $views/$top.spef

# Functional SDC without set_driving_cell, since each grid point sets its own
# slews. Uncertainty stays out of the arcs: the timer that reads the model
# adds its own.
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
if {[llength $lines] != [llength [split $text "\n"]] - 1} {
  error "constraints/func.sdc: expected exactly one set_driving_cell line"
}
set channel [open $views/func_undriven.sdc w]
puts $channel [join $lines "\n"]
close $channel
read_constraints $views/func_undriven.sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Sign-off conditions of each port, from its flat timing, and the sign-off
# driver into each input pin
set drivers {}
set channel [open $views/${top}_${corner}_drivers.tsv]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {[llength $fields] != 9} {
    error "$views/${top}_${corner}_drivers.tsv: cannot read line: $line"
  }
  dict set drivers [lindex $fields 0] [lrange $fields 1 8]
}
close $channel

set clocks {}
set inputs {}
set outputs {}
set channel [open $views/${top}_${corner}_ports.tsv]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock {
      lassign $fields - name port period
      dict set clocks $name [list $port $period {*}[lrange [dict get $drivers $port] 4 5] [lindex $fields 12] [lrange [dict get $drivers $port] 0 3]]
    }
    input {
      lassign $fields - name setup hold
      if {[llength $fields] != 21} {
        error "$views/${top}_${corner}_ports.tsv: cannot read line: $line"
      }
      dict set inputs $name [list $setup $hold {*}[lrange [dict get $drivers $name] 4 5] [lindex $fields 16] \
        [lrange [dict get $drivers $name] 0 3] [lrange $fields 4 7] [lrange $fields 17 20]]
    }
    output {
      lassign $fields - name setup hold
      if {[llength $fields] != 21} {
        error "$views/${top}_${corner}_ports.tsv: cannot read line: $line"
      }
      dict set outputs $name [list $setup $hold [lindex $fields 16] [lrange $fields 4 7]]
    }
    default {
      error "$views/${top}_${corner}_ports.tsv: cannot read line: $line"
    }
  }
}
close $channel
foreach kind {clocks inputs outputs} {
  if {![dict size [set $kind]]} {
    error "$views/${top}_${corner}_ports.tsv has no $kind"
  }
}

# Each axis holds the sign-off point, the slew that the sign-off driver
# gives the lumped pin and the sign-off load, so that a timer there reads a
# tabulated value and not an interpolation.
proc axis {base point} {
  set values [list $point]
  foreach value $base {
    if {abs($value - $point) >= 0.25} {
      lappend values $value
    }
  }
  return [lsort -real $values]
}
proc pick {values index} {
  return [lindex $values [expr {min($index, [llength $values] - 1)}]]
}

set clock_slews {5 20 60}
set data_slews {5 20 60 160}
set loads {1.44 5.76 23.04 92.16}
set clock_points 0
set other_points 0
dict for {name facts} $clocks {
  lassign $facts port period rise fall
  dict set clock_axis $name rise [axis $clock_slews $rise]
  dict set clock_axis $name fall [axis $clock_slews $fall]
  set clock_points [expr {max($clock_points, [llength [dict get $clock_axis $name rise]], [llength [dict get $clock_axis $name fall]])}]
  dict set clock_sinks $name [all_registers -clock $name -clock_pins]
}
dict for {name facts} $inputs {
  lassign $facts setup hold rise fall
  dict set data_axis $name rise [axis $data_slews $rise]
  dict set data_axis $name fall [axis $data_slews $fall]
  set other_points [expr {max($other_points, [llength [dict get $data_axis $name rise]], [llength [dict get $data_axis $name fall]])}]
}
dict for {name facts} $outputs {
  dict set load_axis $name [axis $loads [lindex $facts 2]]
  set other_points [expr {max($other_points, [llength [dict get $load_axis $name]])}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}
proc arrival {port edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin $port] vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    error "no $side $edge arrival at [get_name $port]"
  }
  return [ps [$path arrival]]
}
proc slack {port edge side} {
  set value [get_property $port slack_${side}_$edge]
  if {abs($value) > 1e20} {
    error "no $side $edge slack at [get_name $port]"
  }
  return $value
}

# Grid: every clock slew against every data slew and load, each arc from a
# ramp at the pin. write_timing_model would keep only the latest
# clock-to-output path and drop the derates. A port whose axis is shorter
# than the grid repeats its last point.
set start [clock seconds]
for {set i 0} {$i < $clock_points} {incr i} {
  for {set k 0} {$k < $other_points} {incr k} {
    dict for {name facts} $clocks {
      set port [get_ports [lindex $facts 0]]
      set_input_transition -rise [pick [dict get $clock_axis $name rise] $i] $port
      set_input_transition -fall [pick [dict get $clock_axis $name fall] $i] $port
    }
    dict for {name facts} $inputs {
      set_input_transition -rise [pick [dict get $data_axis $name rise] $k] [get_ports $name]
      set_input_transition -fall [pick [dict get $data_axis $name fall] $k] [get_ports $name]
    }
    dict for {name facts} $outputs {
      set_load [pick [dict get $load_axis $name] $k] [get_ports $name]
    }
    sta::worst_slack_cmd max

    # Clock to output from the launching edge at 0, with the port's slew
    dict for {name facts} $outputs {
      if {[lindex $facts 0] ni [dict keys $clocks]} continue
      set port [get_ports $name]
      foreach side {max min} {
        foreach edge {rise fall} {
          dict set grid_values $name $side $edge delay $i $k [arrival $port $edge $side]
          dict set grid_values $name $side $edge slew $i $k [get_property $port slew_${side}_$edge]
        }
      }
    }

    # Setup is the capture edge less the latest required time, hold the
    # earliest required time, both seen from the clock pin's edge at 0.
    dict for {name facts} $inputs {
      lassign $facts setup hold
      set port [get_ports $name]
      foreach edge {rise fall} {
        if {$setup in [dict keys $clocks]} {
          set period [lindex [dict get $clocks $setup] 1]
          dict set grid_values $name setup $edge $i $k [expr {$period - [arrival $port $edge max] - [slack $port $edge max]}]
        }
        if {$hold in [dict keys $clocks]} {
          dict set grid_values $name hold $edge $i $k [expr {[arrival $port $edge min] - [slack $port $edge min]}]
        }
      }
    }

    # Insertion to the registers of each clock, from the edge at the pin
    if {$k == 0} {
      dict for {name sinks} $clock_sinks {
        foreach side {max min} {
          foreach edge {rise fall} {
            set times {}
            foreach pin $sinks {
              set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
              if {$path ne "NULL"} {
                lappend times [ps [$path arrival]]
              }
            }
            if {![llength $times]} {
              error "clock $name reaches no register on a $edge edge"
            }
            set edge_time [ps [[sta::find_clock $name] time $edge]]
            dict set insertion $name $side $edge $i [expr {[tcl::mathfunc::$side {*}$times] - $edge_time}]
          }
        }
      }
    }
    puts [format "grid point %d of %d done after %d s" [expr {$i * $other_points + $k + 1}] [expr {$clock_points * $other_points}] [expr {[clock seconds] - $start}]]
  }
}

# Calibration at the sign-off point. A timer drives a model pin as one
# lumped load, which the layout's RC net behind the port is not, so each
# table is moved toward pessimism until it gives the flat timing at the
# sign-off driver and load, and never the other way. The driver delays are
# the timer's own into the lumped pins (max rise, max fall, min rise, min
# fall), and the flat figures are arrivals and slacks without uncertainty,
# in the same order.
proc position {values value} {
  return [lsearch -real -exact $values $value]
}
proc shift {values amount} {
  return [dict map {i row} $values { dict map {k value} $row { expr {$value + $amount} } }]
}
set shifts {}
dict for {name facts} $outputs {
  lassign $facts clock - load flat
  if {![dict exists $clocks $clock]} continue
  lassign [dict get $clocks $clock] port period rise fall capacitance delays
  set i [position [dict get $clock_axis $clock rise] $rise]
  set k [position [dict get $load_axis $name] $load]
  foreach side {max min} offset {0 2} clock_delay [list [lindex $delays 0] [lindex $delays 2]] {
    foreach edge {rise fall} index [list $offset [expr {$offset + 1}]] {
      set values [dict get $grid_values $name $side $edge delay]
      set amount [expr {[lindex $flat $index] - $clock_delay - [dict get $values $i $k]}]
      if {($side eq "max" && $amount > 0) || ($side eq "min" && $amount < 0)} {
        dict set grid_values $name $side $edge delay [shift $values $amount]
        dict set shifts $name $side $edge $amount
      }
    }
  }
}
dict for {name facts} $inputs {
  lassign $facts setup hold rise fall capacitance delays flat slacks
  foreach check {setup hold} clock [list $setup $hold] {
    if {![dict exists $clocks $clock]} continue
    lassign [dict get $clocks $clock] port period clock_rise clock_fall - clock_delays
    set i [position [dict get $clock_axis $clock rise] $clock_rise]
    foreach edge {rise fall} data_slew [list $rise $fall] index {0 1} {
      set k [position [dict get $data_axis $name $edge] $data_slew]
      set values [dict get $grid_values $name $check $edge]
      if {$check eq "setup"} {
        set required [expr {[lindex $flat $index] + [lindex $slacks $index]}]
        set needed [expr {$period + [lindex $clock_delays 2] - [lindex $delays $index] - $required}]
      } else {
        set required [expr {[lindex $flat [expr {$index + 2}]] - [lindex $slacks [expr {$index + 2}]]}]
        set needed [expr {$required + [lindex $delays [expr {$index + 2}]] - [lindex $clock_delays 0]}]
      }
      set amount [expr {$needed - [dict get $values $i $k]}]
      if {$amount > 0} {
        dict set grid_values $name $check $edge [shift $values $amount]
        dict set shifts $name $check $edge $amount
      }
    }
  }
}
puts "calibration: tables of [dict size $shifts] ports moved"
set channel [open $views/${top}_${corner}_calibration.tsv w]
puts $channel "# port, check or side, edge, ps added to the whole table at the sign-off point"
dict for {name entry} $shifts {
  dict for {key edges} $entry {
    dict for {edge amount} $edges {
      puts $channel [join [list $name $key $edge [format %.4f $amount]] \t]
    }
  }
}
close $channel

# Each arc at the sign-off point, as a timer reads it there: clock to
# output at the sign-off clock slew and load, setup and hold at the sign-off
# clock and data slews (rise, fall)
set channel [open $views/${top}_${corner}_arcs.tsv w]
puts $channel "# port, arc, then the rise and fall values in ps at the sign-off point"
dict for {name facts} $outputs {
  lassign $facts clock - load
  if {![dict exists $clocks $clock]} continue
  set i [position [dict get $clock_axis $clock rise] [lindex [dict get $clocks $clock] 2]]
  set k [position [dict get $load_axis $name] $load]
  foreach side {max min} arc {late early} {
    set values [lmap edge {rise fall} { format %.3f [dict get $grid_values $name $side $edge delay $i $k] }]
    puts $channel [join [concat $name clock_to_output_$arc $values] \t]
  }
}
dict for {name facts} $inputs {
  lassign $facts setup hold rise fall
  foreach check {setup hold} clock [list $setup $hold] {
    if {![dict exists $clocks $clock]} continue
    set i [position [dict get $clock_axis $clock rise] [lindex [dict get $clocks $clock] 2]]
    set values [lmap edge {rise fall} data_slew [list $rise $fall] {
      format %.3f [dict get $grid_values $name $check $edge $i [position [dict get $data_axis $name $edge] $data_slew]]
    }]
    puts $channel [join [concat $name $check $values] \t]
  }
}
dict for {name sides} $insertion {
  foreach side {max min} {
    set values [lmap edge {rise fall} slew [lrange [dict get $clocks $name] 2 3] {
      format %.3f [dict get $insertion $name $side $edge [position [dict get $clock_axis $name $edge] $slew]]
    }]
    puts $channel [join [concat $name ${side}_clock_tree_path $values] \t]
  }
}
close $channel

# Liberty text
# Values are written to 0.001 ps and moved away from optimism by at least
# 0.001 ps, which covers the six decimals of the port timing files and the
# single-precision arithmetic of a timer that reads them.
proc number {value direction} {
  if {$direction eq "up"} {
    set rounded [expr {ceil(($value + 1e-3) * 1000.0)}]
  } else {
    set rounded [expr {floor(($value - 1e-3) * 1000.0)}]
  }
  return [format %.3f [expr {$rounded / 1000.0}]]
}
proc index_text {values} {
  return "\"[join [lmap value $values { format %.4f $value }] {, }]\""
}
# A table over two axes whose rows and columns come from the grid
proc table_text {group template rows columns values row_limit column_limit direction} {
  set text "        $group ($template) {\n"
  append text "          index_1 ([index_text $rows]);\n"
  if {[llength $columns]} {
    append text "          index_2 ([index_text $columns]);\n"
    set lines {}
    for {set i 0} {$i < $row_limit} {incr i} {
      set row {}
      for {set k 0} {$k < $column_limit} {incr k} {
        lappend row [number [dict get $values $i $k] $direction]
      }
      lappend lines "\"[join $row {, }]\""
    }
    append text "          values ([join $lines ", \\\n                  "]);\n"
  } else {
    set row {}
    for {set i 0} {$i < $row_limit} {incr i} {
      lappend row [number [dict get $values $i] $direction]
    }
    append text "          values (\"[join $row {, }]\");\n"
  }
  append text "        }\n"
  return $text
}

source flow/model_header.tcl
set header [kit_lib_header $corner]

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]

set buses {}
set scalars {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend scalars $name
  }
}

proc pin_text {name} {
  upvar #0 clocks clocks inputs inputs outputs outputs grid_values grid_values insertion insertion
  upvar #0 clock_axis clock_axis data_axis data_axis load_axis load_axis
  upvar #0 clock_points clock_points other_points other_points
  upvar 1 kind kind
  set text "    pin (\"$name\") {\n"
  if {[dict exists $clocks $name]} {
    lassign [dict get $clocks $name] port period rise fall capacitance
    append text "      direction : input;\n      clock : true;\n      capacitance : [format %.4f $capacitance];\n"
    foreach side {min max} {
      append text "      timing () {\n        timing_sense : positive_unate;\n        timing_type : ${side}_clock_tree_path;\n"
      foreach edge {rise fall} {
        set axis [dict get $clock_axis $name $edge]
        append text [table_text cell_$edge clock_insertion $axis {} [dict get $insertion $name $side $edge] [llength $axis] 0 \
          [expr {$side eq "max" ? "up" : "down"}]]
      }
      append text "      }\n"
    }
  } elseif {[dict exists $inputs $name]} {
    lassign [dict get $inputs $name] setup hold rise fall capacitance
    append text "      direction : input;\n      capacitance : [format %.4f $capacitance];\n"
    foreach {check clock} [list setup $setup hold $hold] {
      if {![dict exists $clocks $clock]} continue
      append text "      timing () {\n        related_pin : \"$clock\";\n        timing_type : ${check}_rising;\n"
      set rows [dict get $clock_axis $clock rise]
      foreach edge {rise fall} {
        set columns [dict get $data_axis $name $edge]
        append text [table_text ${edge}_constraint port_constraint $rows $columns [dict get $grid_values $name $check $edge] \
          [llength $rows] [llength $columns] up]
      }
      append text "      }\n"
    }
  } elseif {[dict exists $outputs $name]} {
    set clock [lindex [dict get $outputs $name] 0]
    append text "      direction : output;\n      capacitance : 0.0000;\n"
    if {[dict exists $clocks $clock]} {
      set side [expr {$kind eq "late" ? "max" : "min"}]
      set direction [expr {$kind eq "late" ? "up" : "down"}]
      set rows [dict get $clock_axis $clock rise]
      set columns [dict get $load_axis $name]
      append text "      timing () {\n        related_pin : \"$clock\";\n        timing_type : rising_edge;\n        timing_sense : non_unate;\n"
      foreach edge {rise fall} {
        append text [table_text cell_$edge clock_to_output $rows $columns [dict get $grid_values $name $side $edge delay] \
          [llength $rows] [llength $columns] $direction]
        append text [table_text ${edge}_transition clock_to_output $rows $columns [dict get $grid_values $name $side $edge slew] \
          [llength $rows] [llength $columns] $direction]
      }
      append text "      }\n"
    }
  } else {
    # Supplies and static test pins
    append text "      direction : input;\n      capacitance : 0.0000;\n"
  }
  append text "    }\n"
  return $text
}

foreach kind {late early} {
  set name ${top}_${corner}_$kind
  set text "/* $name: [expr {$kind eq "late" ? "latest" : "earliest"}] arcs of $top at the $corner corner, from flow/timing_model.tcl on its final layout */\n"
  append text "library ($name) {\n"
  append text "  delay_model : table_lookup;\n"
  append text "  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n  voltage_unit : \"1V\";\n"
  append text "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";\n"
  dict for {attribute value} $header {
    append text "  $attribute : $value;\n"
  }
  append text "  lu_table_template (clock_insertion) {\n    variable_1 : input_net_transition;\n    index_1 ([index_text $clock_slews]);\n  }\n"
  append text "  lu_table_template (clock_to_output) {\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
  append text "    index_1 ([index_text $clock_slews]);\n    index_2 ([index_text $loads]);\n  }\n"
  append text "  lu_table_template (port_constraint) {\n    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n"
  append text "    index_1 ([index_text $clock_slews]);\n    index_2 ([index_text $data_slews]);\n  }\n"
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    append text "  type (\"$bus\") {\n    base_type : array;\n    data_type : bit;\n    bit_width : [llength $bits];\n"
    append text "    bit_from : [lindex $bits end];\n    bit_to : [lindex $bits 0];\n    downto : true;\n  }\n"
  }
  append text "  cell (\"$top\") {\n    area : $area;\n    is_macro_cell : true;\n    interface_timing : true;\n    dont_touch : true;\n    dont_use : true;\n"
  foreach scalar [lsort $scalars] {
    append text [pin_text $scalar]
  }
  dict for {bus bits} $buses {
    set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
    append text "    bus (\"$bus\") {\n    bus_type : \"$bus\";\n    direction : $direction;\n"
    foreach bit [lsort -integer -decreasing $bits] {
      append text [pin_text "$bus\[$bit\]"]
    }
    append text "    }\n"
  }
  append text "  }\n}\n"
  set channel [open $views/$name.lib w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote $views/$name.lib"
}
