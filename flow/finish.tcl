# Fill, final checks, and the final database, DEF, netlist, GDS and scan chains
source flow/kit.tcl
source flow/rvt.tcl

read_db $build/$::env(FINISH_FROM).odb
set block [ord::get_db_block]
set reports $build/reports

# Fill
# Plain fillers only, of both flavours since the filler goes by the Vt of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires above them.
# The ECO stage brings the RVT library for hold, and its fillers come along.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rvt [expr {[[ord::get_db] findMaster FILLER_ASAP7_75t_R] ne "NULL"}]
if {$rvt} {
  lappend fillers {*}$rvt_fillers
}
filler_placement $fillers
global_connect

# Final checks
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} {
  error "the final database has unrouted nets"
}
if {[check_antennas -report_file $reports/final_antennas.txt]} {
  error "the final database has antenna violations"
}

# Final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v
report_design_area

# GDS: the DEF with the kit's cells as instances, on the platform's layer map
set cell_gds [list $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds]
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
if {$rvt} {
  lappend cell_gds $rvt_gds
  lappend lefs $rvt_lef
}
exec klayout -zz \
  -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lef_files=[join $lefs ,] \
  -rd def_file=$build/final.def \
  -rd gds_files=[join $cell_gds ,] \
  -rd black_boxes=[join $::env(MACRO_NAMES) ,] \
  -rd top=$top \
  -rd out_file=$build/final.gds \
  -r flow/stream.py >@ stdout 2>@ stderr

# Scan chains
# Each chain is traced from its scan_in port through SI pins, across any
# buffers and inverters that repair put in, to its scan_out port.
proc chain_loads {net port_out} {
  set found {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_out} {
          lappend found [list port $port_out $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inverted ^ [string match INV* $master]}]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc json_name {name} {
  return "\"[string map {\\ {} \" {\"}} $name]\""
}

set chains {}
set chain_count [expr {$::env(SCAN_CHAINS_CLK) + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in "scan_in\[$chain\]"
  set port_out "scan_out\[$chain\]"
  set net [[$block findBTerm $port_in] getNet]
  set flops {}
  set seen {}
  while 1 {
    set loads [chain_loads $net $port_out]
    if {[llength $loads] != 1} {
      error "chain $chain: after [llength $flops] flops the scan path reaches [llength $loads] scan inputs or ports"
    }
    # QN makes every step after the first flop invert once more.
    lassign [lindex $loads 0] kind target inverted
    set step_inverts [expr {$inverted ^ ([llength $flops] > 0)}]
    if {$kind eq "port"} {
      set out_inverts $step_inverts
      break
    }
    if {[dict exists $seen $target]} {
      error "chain $chain loops at [$target getName]"
    }
    dict set seen $target 1
    lappend flops "{\"instance\": [json_name [$target getName]], \"inverts\": [expr {$step_inverts ? "true" : "false"}]}"
    set net [[$target findITerm QN] getNet]
  }
  set clock [expr {$chain < $::env(SCAN_CHAINS_CLK) ? "clk" : "ring_clk"}]
  lappend chains "    {\"index\": $chain, \"clock\": \"$clock\", \"scan_in\": \"$port_in\", \"scan_out\": \"$port_out\",\
\"length\": [llength $flops], \"out_inverts\": [expr {$out_inverts ? "true" : "false"}],\n     \"flops\": \[\n      [join $flops ",\n      "]\]}"
  puts "chain $chain ($clock): [llength $flops] flops"
}
set channel [open $build/scan_chains.json w]
puts $channel "{\"design\": \"$top\", \"database\": \"final.odb\", \"chains\": \[\n[join $chains ",\n"]\n\]}"
close $channel
