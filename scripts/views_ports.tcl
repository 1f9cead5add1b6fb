# Port slack through the block's Liberty against the sign-off's own, in OpenSTA
source flow/kit.tcl

set views $build/views
set corner $::env(CORNER)
set facts $::env(SIGNOFF_TIMING)/sta.tsv

# Sign-off's slack: outputs are endpoints themselves, an input counts by the
# worst endpoint whose worst path starts at it. Times are in ns there.
set latency {}
set signoff {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {
      dict set latency [lindex $fields 1] [expr {[lindex $fields 3] * 1000.0}]
    }
    slack {
      lassign $fields - side role is_port slack endpoint startpoint
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set port [expr {$is_port ? $endpoint : $startpoint}]
      if {!$is_port && [string first / $startpoint] >= 0} continue
      set key [list $port $check]
      set slack [expr {$slack * 1000.0}]
      if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} {
        dict set signoff $key $slack
      }
    }
  }
}
close $channel
if {![dict exists $latency clk]} {
  error "$facts gives no reference latency for clk"
}

# The sign-off's budgets count from its reference register's clock arrival,
# which the timer derates: late for setup, early for hold. Both are given in
# ps, since sta.tsv keeps only their mean.
set late $::env(REFERENCE_LATE)
set early $::env(REFERENCE_EARLY)
if {abs(($late + $early) / 2.0 - [dict get $latency clk]) > 1.0} {
  error "late $late and early $early ps do not centre on the sign-off's mean arrival [dict get $latency clk] ps"
}

foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_liberty $views/${top}_$corner.lib
read_verilog $views/readback_top.v
link_design ${top}_pair

# The functional budgets, moved from the reference register inside the block
# to its clock pin. Derates stay out, because the model was written with the
# functional derates loaded.
create_clock -name clk -period 909 [get_ports {u0_clk u1_clk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {u0_scan_en u0_test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {u0_*}]
set_load 10 [get_ports u0_* -filter "direction == output"]

set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend clk_scan_in u0_scan_in\[$bit\]
  lappend clk_scan_out u0_scan_out\[$bit\]
}
set west_inputs [get_ports {u0_in_valid u0_in_hdr u0_in_data[*]}]
set other_inputs [get_ports [concat u0_out_ready $clk_scan_in]]
set west_outputs [get_ports u0_in_ready]
set other_outputs [get_ports [concat {u0_out_valid u0_out_last u0_out_data[*] u0_out_tu_* u0_err_proto} $clk_scan_out]]

set_input_delay -clock clk -max [expr {$late + 400}] $west_inputs
set_input_delay -clock clk -max [expr {$late + 450}] $other_inputs
set_input_delay -clock clk -min $early [concat $west_inputs $other_inputs]
set_output_delay -clock clk -max [expr {400 - $late}] $west_outputs
set_output_delay -clock clk -max [expr {450 - $late}] $other_outputs
set_output_delay -clock clk -min [expr {-$early}] [concat $west_outputs $other_outputs]

# Liberty slack at the block's input pins and at the top's output ports
set rows {}
foreach port [concat $west_inputs $other_inputs $west_outputs $other_outputs] {
  set name [string range [get_name $port] 3 end]
  set object [expr {[get_property $port direction] eq "input" ? [get_pins u0/$name] : $port}]
  foreach {check property} {setup slack_max hold slack_min} {
    set model [get_property $object $property]
    set key [list $name $check]
    if {![dict exists $signoff $key] || ![string is double -strict $model] || abs($model) > 1e20} {
      puts "not compared: $name $check (sign-off [expr {[dict exists $signoff $key] ? "has it" : "has none"}], model $model)"
      continue
    }
    set reference [dict get $signoff $key]
    lappend rows [list $name [get_property $port direction] $check $reference $model [expr {$model - $reference}]]
  }
}

puts "reference arrival late $late ps, early $early ps"
puts "port\tdirection\tcheck\tsignoff_ps\tliberty_ps\tdifference_ps"
foreach row [lsort -real -decreasing -index 6 [lmap row $rows { linsert $row end [expr {abs([lindex $row 5])}] }]] {
  lassign $row name direction check reference model difference
  puts [join [list $name $direction $check [format %.1f $reference] [format %.1f $model] [format %+.1f $difference]] \t]
}
foreach direction {input output} {
  foreach check {setup hold} {
    set differences [lmap row $rows {
      if {[lindex $row 1] ne $direction || [lindex $row 2] ne $check} continue
      lindex $row 5
    }]
    if {[llength $differences]} {
      puts "summary $direction $check: [llength $differences] ports, difference [format %.1f [tcl::mathfunc::min {*}$differences]] to [format %.1f [tcl::mathfunc::max {*}$differences]] ps"
    }
  }
}
