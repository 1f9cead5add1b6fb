# Synthesis of rdoq for ASAP7 (yosys -c)
yosys -import
package require json

set build $::env(BUILD)
file mkdir $build/reports

set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# Kit views
set map_libs {}
foreach lib $::env(LIBS_SS) {
  if {[string match "*_$::env(SYNTH_VT)_SS_*" [file tail $lib]]} {
    lappend map_libs $lib
  }
}
set flop_lib [lsearch -inline $map_libs *_SEQ_*]
foreach lib [concat $map_libs $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# Elaboration
set include_args {}
foreach folder [dict get $design inc] {
  lappend include_args -I $folder
}
# No unpacked array is a memory here: the SRAMs are macros, and the delay
# lines sit behind separate clock gates, which memory mapping refuses.
read_slang --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy --no-implicit-memories {*}$include_args {*}[dict get $design files]
# Power-up values are dropped, since no flop of the kit has one.
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# No adder uses the kit's FAx1 and HAxp5 chains, which are too slow for 909 ps
# at SS. Yosys's Brent-Kung carry tree serves most units. With it everywhere,
# placement missed by up to 176 ps (TNS -97 ns), and the units listed here,
# whose paths failed, take the Kogge-Stone tree instead. Against Kogge-Stone
# throughout, that saves about 2,300 cells, and placed WNS stays within a few
# picoseconds of it.
synth -top $top -booth -run :fine
set kogge_stone_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
foreach unit {rdoq_branch rdoq_acs rdoq_dequant rdoq_decide rdoq_backtrace rdoq_rate_table rdoq_seq} {
  select -assert-any $unit\$*
  techmap -map +/techmap.v -map $kogge_stone_map $unit\$*
}
synth -top $top -noabc -run fine:
opt -purge

# Flops
# Every flop becomes DFFHQNx1, the cell that the scan swap replaces with SDFHx1.
yosys rename -wire {t:$_*DFF*}
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt

# Logic mapping
set constraints $build/reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER)"
puts $channel "set_load $::env(ABC_LOAD)"
close $channel
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE) {
  lappend dont_use_args -dont_use $cell
}
setundef -zero
abc -D $::env(SYNTH_DELAY_TARGET) -constr $constraints {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Cells per unit, while the hierarchy is still there
set stat_args {}
foreach lib [concat $map_libs $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args -top $top
tee -q -o $build/reports/synth_stat.json stat -json {*}$stat_args -top $top
set channel [open $build/reports/synth_stat.json]
set text [read $channel]
close $channel
set modules [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules]

proc tally {name} {
  set cells 0
  set flops 0
  dict for {type count} [dict get $::modules "\\$name" num_cells_by_type] {
    if {[dict exists $::modules "\\$type"]} {
      lassign [tally $type] below_cells below_flops
      incr cells [expr {$count * $below_cells}]
      incr flops [expr {$count * $below_flops}]
    } else {
      incr cells $count
      if {[string match DFF* $type]} {
        incr flops $count
      }
    }
  }
  return [list $cells $flops]
}

set units {}
foreach name [dict keys $modules] {
  set name [string range $name 1 end]
  set unit [lindex [split $name \$] 0]
  lassign [tally $name] cells flops
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0}
  }
  lassign [dict get $units $unit] count total total_flops
  dict set units $unit [list [incr count] [incr total $cells] [incr total_flops $flops]]
}
set channel [open $build/reports/synth_units.txt w]
puts $channel [format "%-20s %9s %11s %9s %9s" unit instances "cells each" cells flops]
foreach {unit entry} [lsort -stride 2 -index {1 1} -integer -decreasing $units] {
  lassign $entry count cells flops
  puts $channel [format "%-20s %9d %11d %9d %9d" $unit $count [expr {$cells / $count}] $cells $flops]
}
close $channel

# Flat netlist
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -q -o $build/reports/synth_flat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
