# The sign-off port driver into each input pin's capacitance as one lumped load, as a timer sees the models
source flow/kit.tcl
set views $build/views
set corner $::env(CORNER)
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

set channel [open constraints/func.sdc]
set sdc_lines [split [read $channel] "\n"]
close $channel
set drivers [lsearch -all -inline -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {![llength $drivers]} {
  error "constraints/func.sdc has no set_driving_cell"
}
# One driver for each input pin of the block, loaded with its capacitance
set loads {}
set channel [open $views/${top}_${corner}_ports.tsv]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock {
      dict set loads [lindex $fields 2] [lindex $fields 12]
    }
    input {
      dict set loads [lindex $fields 1] [lindex $fields 16]
    }
  }
}
close $channel
if {![dict size $loads]} {
  error "$views/${top}_${corner}_ports.tsv gives no input pins"
}

# Each pin is an input port with the driver of the constraints, loaded by
# a cell that has only the pins' capacitances, as the models give them
set names [dict keys $loads]
set library $views/drivers_$corner.lib
set channel [open $library w]
puts $channel "library (${top}_drivers_$corner) {"
puts $channel "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n  voltage_unit : \"1V\";"
# A slew at a pin is read in its library's thresholds, which must be the
# kit's, as they are in the models.
source flow/model_header.tcl
dict for {attribute value} [kit_lib_header $corner] {
  puts $channel "  $attribute : $value;"
}
puts $channel "  cell (${top}_pins) {"
for {set index 0} {$index < [llength $names]} {incr index} {
  puts $channel "    pin (pin_$index) {\n      direction : input;\n      capacitance : [dict get $loads [lindex $names $index]];\n    }"
}
puts $channel "  }\n}"
close $channel
read_liberty $library

set verilog $views/drivers_$corner.v
set channel [open $verilog w]
set ports {}
set links {}
for {set index 0} {$index < [llength $names]} {incr index} {
  lappend ports pin_$index
  lappend links ".pin_$index\(pin_$index\)"
}
puts $channel "module ${top}_drivers ([join $ports {, }]);"
puts $channel "  input [join $ports {, }];"
puts $channel "  ${top}_pins load ([join $links {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $verilog
link_design ${top}_drivers

# The same drivers and derates as the functional constraints, the derates
# without object lists
foreach command [concat $drivers [lsearch -all -inline -regexp $sdc_lines {^\s*set_timing_derate\s+(-early|-late)\s+[0-9.]+\s+-(cell|net)_delay\s*$}]] {
  eval $command
}
create_clock -name reference -period 1000
set_input_delay -clock reference 0 [all_inputs]
sta::worst_slack_cmd max

set lines {}
for {set index 0} {$index < [llength $names]} {incr index} {
  set pin [get_pins load/pin_$index]
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL"} {
        error "no $side $edge arrival through the driver of [lindex $names $index]"
      }
      lappend values [format %.6f [sta::time_sta_ui [$path arrival]]]
    }
  }
  foreach side {max min} {
    foreach edge {rise fall} {
      lappend values [format %.6f [get_property $pin slew_${side}_$edge]]
    }
  }
  lappend lines [join [concat [lindex $names $index] $values] \t]
}
set channel [open $views/${top}_${corner}_drivers.tsv w]
puts $channel "# pin, then the driver's delay and slew into the pin's capacitance (max rise, max fall, min rise, min fall); ps"
puts $channel [join $lines \n]
close $channel
puts "port drivers: [llength $lines] pins in $views/${top}_${corner}_drivers.tsv"
