# Floorplan: outline, SRAM macros, pin channels and ports
source flow/kit.tcl

read_kit_lefs
read_kit_libs
read_verilog $build/synth.v
link_design $top
set_dont_use $::env(DONT_USE)
read_constraints constraints/func.sdc
check_constraints

# ABC's fanout buffers
# About 9,500 buffers go before the outline is sized from the cell area, so
# that the start at 52% counts only the logic. Placement buffers what it needs.
# The die came out 2% smaller, and placed slack did not suffer (WNS -1.6 ps).
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline from the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# The aspect ratio is the die's, so the core is solved with its margins.
set core_target [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set linear [expr {2 * $margin * ($ratio - 1)}]
set core_height [expr {(sqrt($linear * $linear + 4 * $ratio * $core_target) - $linear) / (2 * $ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "synthesized area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $cell_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The x ranges below are set out on a 254 um core and scale with the real one.
set scale [expr {$core_width / 254.0}]
proc scaled_x {x} {
  return [expr {$::margin + $x * $::scale}]
}
proc on_site {x} {
  return [expr {$::margin + round(($x - $::margin) / $::site_width) * $::site_width}]
}
proc on_row {y} {
  return [expr {$::margin + ceil(($y - $::margin) / $::row_height - 1e-6) * $::row_height}]
}

# SRAM macros by name: a coefficient buffer carries its index, a survivor
# bank its mode and parity (two indices, or one two-digit number).
set coef_buffers {}
set survivor_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {$master eq "fakeram_256x128" && [string match *u_coef_buf* $name] && [llength $numbers] == 1} {
    lappend coef_buffers [list [lindex $numbers 0] $name]
  } elseif {$master eq "fakeram_256x64" && [string match *u_surv_bank* $name]} {
    if {[llength $numbers] == 1 && [string length $numbers] == 2} {
      set numbers [split $numbers ""]
    }
    if {[llength $numbers] != 2} {
      error "survivor bank $name names no mode and parity"
    }
    lappend survivor_banks [list {*}$numbers $name]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
set modes [lsort -unique [lmap entry $survivor_banks {lindex $entry 0}]]
set parities [lsort -unique [lmap entry $survivor_banks {lindex $entry 1}]]
if {[llength $coef_buffers] != 3 || [llength $survivor_banks] != 6 || [llength $modes] != 3 || $parities ne {0 1}} {
  error "expected coefficient buffers 0 to 2 and survivor banks of three modes by parity 0 and 1, found $coef_buffers $survivor_banks"
}
set channel $::env(PIN_CHANNEL)
set blockages {}

# An SRAM sits on the placement grid with its pins on M4 tracks (pitch 0.048,
# offset 0.012). Where both can't hold, it moves up by rows until they do.
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  set y [on_row $y]
  for {set rows 0} {$rows < 8} {incr rows} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2 - round(0.012 * $::dbu)}]
    if {$centre % round(0.048 * $::dbu) == 0} {
      return $y
    }
    set y [expr {$y + $::row_height}]
  }
  error "no on-track place for $name near $x $y"
}

set sram_width [expr {[[[$block findInst [lindex $coef_buffers 0 1]] getMaster] getWidth] / double($dbu)}]
set pitch [expr {$sram_width + $channel}]

# Coefficient buffers, x 14 to 88, mirrored so that their pins face east
set span [expr {(88 - 14) * $scale}]
set x0 [expr {[scaled_x 14] + max(0.0, ($span - 3 * $pitch) / 2)}]
set column 0
foreach entry [lsort -integer -index 0 $coef_buffers] {
  set name [lindex $entry 1]
  set x [on_site [expr {$x0 + $column * $pitch}]]
  set y [place_sram $name $x $margin MY]
  set top_edge [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu)}]
  lappend blockages [list [expr {$x + $sram_width}] $y [expr {$x + $pitch}] $top_edge]
  incr column
}

# Survivor banks, x 146 to 220, one column of two per mode, pins facing west
set span [expr {(220 - 146) * $scale}]
set x0 [expr {[scaled_x 146] + max(0.0, ($span - 3 * $pitch) / 2)}]
foreach entry [lsort -integer -index 1 $survivor_banks] {
  lassign $entry mode parity name
  set x [on_site [expr {$x0 + [lsearch $modes $mode] * $pitch + $channel}]]
  set y [place_sram $name $x [expr {$parity ? $column_top($mode) : $margin}] R0]
  set column_top($mode) [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu)}]
  lappend blockages [list [expr {$x - $channel}] $y $x $column_top($mode)]
}

# Pin channels take only the SRAM hold buffers, so the placer sees them as soft blockages.
foreach box $blockages {
  create_blockage -region $box -soft
}

# Macro legality
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
    error "macro $name is off the placement grid"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# Ports
# West and east pins go on M4, north pins on M5, each centred on a track.
proc place_port {name layer x y} {
  if {$layer eq "M4"} {
    set track [expr {round(($y - 0.012) / 0.048)}]
    set y [expr {0.012 + $track * 0.048}]
    set size {0.192 0.024}
  } else {
    set track [expr {round(($x - 0.012) / 0.048)}]
    set x [expr {0.012 + $track * 0.048}]
    set size {0.024 0.192}
  }
  set edge [expr {$layer eq "M5" ? "north" : $x > 0 ? "east" : "west"}]
  if {[info exists ::port_at($edge,$track)]} {
    error "ports $name and $::port_at($edge,$track) share a track"
  }
  set ::port_at($edge,$track) $name
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc bits {bus width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# West edge, south to north in bit order
set west [concat in_valid in_ready in_hdr [bits in_data 128]]
set step [expr {($core_height - 2.0) / [llength $west]}]
set y [expr {$margin + 1.0 + $step / 2}]
foreach name $west {
  place_port $name M4 0 $y
  set y [expr {$y + $step}]
}

# East edge, south to north
set east [concat out_valid out_ready out_last [bits out_data 192] [bits out_tu_mode 2] [bits out_tu_dist 43] \
  [bits out_tu_rate 21] [bits out_tu_cost1 44] [bits out_tu_cost2 44] [bits out_tu_cost3 44]]
set step [expr {($core_height - 2.0) / [llength $east]}]
set y [expr {$margin + 1.0 + $step / 2}]
foreach name $east {
  place_port $name M4 $die_width $y
  set y [expr {$y + $step}]
}

# North edge: the ring above the rate-table strip, clk at the middle, and
# each scan chain's ports above the stripe of flops that the chain covers.
set x [scaled_x 30]
foreach name {ring_clk ring_rst_n ring_in ring_shift ring_commit ring_out scan_in[16] scan_out[16]} {
  place_port $name M5 $x $die_height
  set x [expr {$x + 1.0}]
}
set middle [expr {$die_width / 2}]
place_port clk M5 $middle $die_height
place_port rst_n M5 [expr {$middle - 2.0}] $die_height
place_port test_mode M5 [expr {$middle + 2.0}] $die_height
place_port scan_en M5 [expr {$middle + 3.0}] $die_height
place_port err_proto M5 [expr {$middle + 4.0}] $die_height
set stripe [expr {$core_width / $::env(SCAN_CHAINS_CLK)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS_CLK)} {incr chain} {
  set x [expr {$margin + ($chain + 0.5) * $stripe}]
  place_port "scan_in\[$chain\]" M5 [expr {$x - 0.5}] $die_height
  place_port "scan_out\[$chain\]" M5 [expr {$x + 0.5}] $die_height
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

report_design_area
save_stage 1_floorplan.odb
