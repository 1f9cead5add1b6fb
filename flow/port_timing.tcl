# Flat timing of every port of the final layout at one corner, as sign-off times it
set ::env(CORNERS) $corner
read_kit_libs
read_rvt_libs
read_db $build/final.odb
read_spef $views/$top.spef
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc ps {seconds} {
  return [format %.6f [sta::time_sta_ui $seconds]]
}

# Arrival at a port pin for each edge and side, in ps; "-" where none
proc arrivals {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set times {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      lappend times [expr {$path eq "NULL" ? "-" : [ps [$path arrival]]}]
    }
  }
  return $times
}

# Slack for each edge and side; "-" where the port is not timed
proc slacks {port} {
  set values {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      lappend values [expr {abs($slack) > 1e20 ? "-" : [format %.6f $slack]}]
    }
  }
  return $values
}

proc capacitance {port} {
  set net [[[sta::get_port_pin $port] term] net]
  return [format %.6f [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
}

proc slews {port} {
  set values {}
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend values [format %.6f [get_property $port slew_${side}_$edge]]
    }
  }
  return $values
}

# What bounds a port's worst path: the clock of a register check or an
# output delay, a path delay (set_max_delay), or nothing
proc bound {ends clock_property} {
  if {![llength $ends]} {
    return -
  }
  set end [lindex $ends 0]
  if {[$end is_path_delay]} {
    return path_delay
  }
  return [get_name [get_property $end $clock_property]]
}

set lines {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports [get_full_name $source]]
    lappend lines [join [concat clock [get_name $clock] [get_name $port] [get_property $clock period] [arrivals $port] [slews $port] [capacitance $port]] \t]
  }
}
set clock_ports [get_ports -quiet [lmap line $lines { lindex [split $line \t] 2 }]]

# Inputs: the arrival that the constraints give, the slack, the slew of the
# port driver and the pin capacitance. Outputs: the arrival from inside.
foreach port [all_inputs] {
  if {$port in $clock_ports} continue
  set setup [bound [find_timing_paths -from $port -path_delay max] endpoint_clock]
  set hold [bound [find_timing_paths -from $port -path_delay min] endpoint_clock]
  lappend lines [join [concat input [get_name $port] $setup $hold [arrivals $port] [slacks $port] [slews $port] [capacitance $port]] \t]
}
foreach port [all_outputs] {
  set setup [bound [find_timing_paths -to $port -path_delay max] startpoint_clock]
  set hold [bound [find_timing_paths -to $port -path_delay min] startpoint_clock]
  set load [format %.6f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  lappend lines [join [concat output [get_name $port] $setup $hold [arrivals $port] [slacks $port] [slews $port] $load] \t]
}

# The same slacks without clock uncertainty, which the models leave to the
# timer that reads them
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
sta::worst_slack_cmd max
set lines [lmap line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "clock"} {
    lappend fields {*}[slacks [get_ports [lindex $fields 1]]]
  }
  join $fields \t
}]

set channel [open $views/${top}_${corner}_ports.tsv w]
puts $channel "# kind name setup hold arrival(max rise, max fall, min rise, min fall) slack(same order) slew(same order), then the input's pin capacitance or the output's load, then the slack without uncertainty; clock lines: name port period arrival slew capacitance; ps and fF"
puts $channel [join $lines \n]
close $channel
puts "port timing: [llength $lines] lines in $views/${top}_${corner}_ports.tsv"
