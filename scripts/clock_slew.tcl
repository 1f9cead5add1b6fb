# Clock tree slew against the SDC's clock-path limit (openroad)
source flow/kit.tcl

set database [expr {[info exists ::env(SLEW_DB)] ? $::env(SLEW_DB) : "$build/final.odb"}]
set mode [expr {[info exists ::env(SLEW_MODE)] ? $::env(SLEW_MODE) : "func"}]
set corner [expr {[info exists ::env(SLEW_CORNER)] ? $::env(SLEW_CORNER) : "ss"}]
set sdc [expr {[info exists ::env(SLEW_SDC)] ? $::env(SLEW_SDC) : "constraints/$mode.sdc"}]
set report_file [expr {[info exists ::env(SLEW_REPORT)] ? $::env(SLEW_REPORT) : "build/scripts/clock_slew_${mode}_$corner.txt"}]
set where "$mode, $corner"

proc stop {verdict reason} {
  puts "$verdict clock_slew ($::where): $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach path [list $database $sdc] {
  if {![file exists $path]} {
    stop FAIL "missing $path"
  }
}

set ::env(CORNERS) $corner
read_kit_libs
read_db $database
set block [ord::get_db_block]

# Limits as the SDC sets them: {clock {rise ps fall ps}}
set ::clock_limits {}
rename ::set_max_transition ::set_max_transition_sdc
proc ::set_max_transition {args} {
  set value ""
  set clock_path 0
  set edges {rise fall}
  foreach word [lrange $args 0 end-1] {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path {}
      -rise { set edges rise }
      -fall { set edges fall }
      default {
        if {![string is double -strict $word] || $value ne ""} {
          error "set_max_transition: unread argument $word"
        }
        set value $word
      }
    }
  }
  if {$clock_path} {
    if {$value eq ""} {
      error "set_max_transition -clock_path without a value"
    }
    foreach clock [lindex $args end] {
      set name [get_name $clock]
      foreach edge $edges {
        if {![dict exists $::clock_limits $name $edge] || $value < [dict get $::clock_limits $name $edge]} {
          dict set ::clock_limits $name $edge $value
        }
      }
    }
  }
  uplevel 1 [list ::set_max_transition_sdc {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc
rename ::set_max_transition {}
rename ::set_max_transition_sdc ::set_max_transition
if {![dict size $::clock_limits]} {
  stop PASS "$sdc sets no set_max_transition -clock_path, so there is no limit to hold"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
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
  set spef [file rootname $report_file].spef
  write_spef $spef
  read_spef $spef
} else {
  puts "note: $database has no routing, so parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Clock tree pins, found forward from each clock's source port: every load on
# a clock net, and the outputs of cells that pass the clock on. The port
# itself is left out, since its slew is the driver's that the SDC assumes.
proc pin_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc tree_pins {clock} {
  set found {}
  set queue [$clock sources]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [pin_net $driver]
    if {$net eq "NULL"} continue
    foreach load [sta::net_load_pins $net] {
      set name [get_full_name $load]
      if {[dict exists $found $name] || [$load is_top_level_port]} continue
      dict set found $name $load
      set pins [[$load instance] pin_iterator]
      while {[$pins has_next]} {
        set output [$pins next]
        if {[sta::pin_direction $output] eq "output" && [sta::is_clock $output]
            && ![dict exists $found [get_full_name $output]]} {
          dict set found [get_full_name $output] $output
          lappend queue $output
        }
      }
      $pins finish
    }
  }
  return $found
}

set channel [open $report_file w]
puts $channel "clock pin slew_rise_ps slew_fall_ps limit_ps"
set checked 0
set over 0
set worst ""
dict for {name limits} $::clock_limits {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL" || $clock eq ""} {
    stop FAIL "no clock $name"
  }
  dict for {pin_name pin} [tree_pins $clock] {
    set slew(rise) [get_property $pin slew_max_rise]
    set slew(fall) [get_property $pin slew_max_fall]
    foreach edge {rise fall} {
      if {![string is double -strict $slew($edge)]} {
        stop FAIL "no slew at $pin_name"
      }
    }
    incr checked
    set pin_over 0
    dict for {edge limit} $limits {
      set margin [expr {$limit - $slew($edge)}]
      if {$worst eq "" || $margin < [lindex $worst 0]} {
        set worst [list $margin $pin_name $edge $slew($edge) $limit]
      }
      if {$margin < 0} {
        set pin_over 1
      }
    }
    puts $channel [format "%s %s %.1f %.1f %s" $name $pin_name $slew(rise) $slew(fall) [dict values $limits]]
    if {$pin_over} {
      incr over
      if {$over <= 10} {
        puts [format "over: %s %s rise %.1f fall %.1f, limit %s ps" $name $pin_name $slew(rise) $slew(fall) [dict values $limits]]
      }
    }
  }
}
close $channel

if {$checked == 0} {
  stop FAIL "no clock tree pin found"
}
lassign $worst margin pin_name edge value limit
set summary [format "%d clock tree pins, worst %s %.1f ps at %s against %s ps" $checked $edge $value $pin_name $limit]
if {$over} {
  stop FAIL "$over of $summary"
}
stop PASS $summary
