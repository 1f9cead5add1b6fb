# Read-back of the final netlist and its SPEF in OpenSTA, at the slow corner
source flow/kit.tcl
source flow/rvt.tcl

set views $build/views
set failures 0

proc fail {message} {
  incr ::failures
  puts "error: $message"
}

# The platform's list of suppressed messages needs OpenROAD, so the kit's
# Liberty is read here directly.
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_rvt_libs

# Every instance must link to a Liberty cell. The reader would otherwise make
# a black box of an unknown cell and only warn.
read_verilog $views/$top.v
link_design $top
set known {}
foreach cell [get_lib_cells */*] {
  dict set known [get_name $cell] 1
}
set unknown {}
set instances [get_cells *]
foreach inst $instances {
  set name [get_property $inst ref_name]
  if {![dict exists $known $name]} {
    dict incr unknown $name
  }
}
dict for {name count} $unknown {
  fail "$count instances of $name have no Liberty cell"
}

# The reader reports names it cannot find as warnings, so they are counted
# from its output.
sta::redirect_string_begin
read_spef $views/$top.spef
set text [sta::redirect_string_end]
puts -nonewline $text
set warnings [regexp -all -line {^\s*(Warning|Error|\[WARNING|\[ERROR)} $text]
if {$warnings} {
  fail "read_spef gave $warnings warnings or errors"
}

# Every driver with a load must carry its net's parasitics. The report also
# lists output pins on no net (dummy clock loads, unread SRAM bits), which
# have nothing to annotate, so each listed pin is looked up.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
puts -nonewline $text
set kind ""
set headers 0
set open 0
set dangling 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr headers
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$kind eq ""} {
    fail "cannot read the line '$line' of report_parasitic_annotation"
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "report_parasitic_annotation names $name, which is no pin"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$kind eq "unannotated" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
    incr dangling
    continue
  }
  incr open
  if {$open <= 20} {
    puts "error: $kind driver [get_full_name $pin] on net [expr {$net eq "" ? "none" : [get_full_name $net]}]"
  }
}
if {$headers != 2} {
  fail "cannot read the report of report_parasitic_annotation"
}
if {$open} {
  fail "$open drivers with loads lack parasitics"
}

if {$failures} {
  puts "FAIL views parasitics: $failures problems with $views/$top.v and $views/$top.spef"
  exit 1
}
puts "PASS views parasitics: [llength $instances] instances linked, every driver with a load annotated from $views/$top.spef ($dangling drivers on no net or without load)"
