# Read-back of the abstract LEF and the early and late Liberty models in a top with two copies of the block
source flow/kit.tcl

set views $build/views
set corners {ss ff}
set failures 0

proc fail {message} {
  incr ::failures
  puts "error: $message"
}

# Kit, SRAM and block abstracts
read_kit_lefs
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL views abstract: $views/$top.lef has no macro $top"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}

# Kit, SRAM and block Liberty at each corner, the late model for setup and
# the early one for hold
set ::env(CORNERS) $corners
read_kit_libs
set models {}
foreach corner $corners {
  foreach {kind side} {late -max early -min} {
    read_liberty -corner $corner $side $views/${top}_${corner}_$kind.lib
    lappend models ${top}_${corner}_$kind
  }
}

# Pins of each model against the abstract, both ways. Power pins are
# matched by name only, since the models give them no pg_pin.
foreach model $models {
  set cell [get_lib_cells -quiet $model/$top]
  if {$cell eq ""} {
    fail "$views/$model.lib has no cell $top"
    continue
  }
  set lib_pins {}
  foreach pin [get_lib_pins $model/$top/*] {
    if {[$pin has_members]} continue
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name type} $lef_pins {
    lassign $type direction use
    if {![dict exists $lib_pins $name]} {
      fail "LEF pin $name has no pin in $model"
    } elseif {$use eq "SIGNAL" && [string tolower $direction] ne [dict get $lib_pins $name]} {
      fail "pin $name is [string tolower $direction] in the LEF but [dict get $lib_pins $name] in $model"
    }
  }
  dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
      fail "$model pin $name has no LEF pin"
    }
  }
}

# Top with two copies, each port of each copy on a top port of its own
# and the supplies shared. Buses keep their ranges from the abstract.
set buses {}
set scalars {}
foreach name [dict keys $lef_pins] {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend scalars $name
  }
}
set supplies {}
set ports {}
set declarations {}
set connections {}
foreach copy {0 1} {
  set links {}
  foreach name $scalars {
    lassign [dict get $lef_pins $name] direction use
    if {$use in {POWER GROUND}} {
      if {$copy == 0} {
        lappend supplies $name
        lappend ports $name
        lappend declarations "  inout $name;"
      }
      lappend links ".$name\($name\)"
      continue
    }
    lappend ports u${copy}_$name
    lappend declarations "  [string tolower $direction] u${copy}_$name;"
    lappend links ".$name\(u${copy}_$name\)"
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    set first [lindex $bits 0]
    set last [lindex $bits end]
    if {$copy == 0 && [llength $bits] != $last - $first + 1} {
      fail "LEF bus $bus has gaps between bits $first and $last"
    }
    set direction [lindex [dict get $lef_pins "$bus\[$first\]"] 0]
    lappend ports u${copy}_$bus
    lappend declarations "  [string tolower $direction] \[$last:$first\] u${copy}_$bus;"
    lappend links ".$bus\(u${copy}_$bus\)"
  }
  lappend connections "  $top u$copy (\n    [join $links ",\n    "]\n  );"
}
set verilog $views/readback_top.v
set channel [open $verilog w]
puts $channel "module ${top}_pair ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel [join $connections "\n"]
puts $channel "endmodule"
close $channel

read_verilog $verilog
link_design ${top}_pair

# Both copies resolve to the block, with every pin on a net
set expected [dict size $lef_pins]
foreach copy {u0 u1} {
  set inst [[ord::get_db_block] findInst $copy]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $top} {
    fail "$copy is not linked to the $top abstract"
    continue
  }
  if {[get_lib_cells -quiet -of_objects [get_cells $copy]] eq ""} {
    fail "$copy has no Liberty cell"
  }
  set loose {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      lappend loose [[$iterm getMTerm] getName]
    }
  }
  if {[llength $loose]} {
    fail "$copy has [llength $loose] unconnected pins: [lrange $loose 0 19]"
  }
  set pins [get_pins $copy/*]
  if {[llength $pins] != $expected} {
    fail "$copy has [llength $pins] timing pins, the abstract $expected"
  }
  foreach pin $pins {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      fail "[get_full_name $pin] is on no net"
    }
  }
}

# Timing through the models, each port on its own clock at zero delay
create_clock -name clk -period 909 [get_ports {u0_clk u1_clk}]
create_clock -name ring_clk -period 10000 [get_ports {u0_ring_clk u1_ring_clk}]
set_clock_groups -asynchronous -group clk -group ring_clk
set ring_ports [get_ports {u*_ring_* u*_scan_in[16] u*_scan_out[16]}]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] in $supplies} continue
  set clock [expr {$port in $ring_ports ? "ring_clk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0 $port
  } else {
    set_output_delay -clock $clock 0 $port
  }
}
foreach corner $corners {
  set paths [find_timing_paths -corner $corner -path_delay min_max -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path is timed through the $corner models"
    continue
  }
  report_checks -corner $corner -path_delay min_max -format end
}

if {$failures} {
  puts "FAIL views abstract: $failures problems with $views/$top.lef and the Liberty models"
  exit 1
}
puts "PASS views abstract: $expected pins agree between the LEF and the models [join $models {, }], two copies link"
