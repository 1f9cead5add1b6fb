# Placement: electrical and timing repair, legalisation
source flow/kit.tcl

load_stage 5_1_global.odb
check_constraints
set reports $build/reports
estimate_parasitics -placement

# Electrical repair
# The functional constraints hold scan_en at 0, and the repair leaves constant
# nets alone. scan_en switches in shift mode and reaches every scan flop, so
# its case analysis is lifted while the repair buffers it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Fanout bound
# The timing-driven global placement buffers high-fanout nets with up to 111
# loads a buffer and packs each net's loads tightly. In run signoff-10 one
# such net, a BUFx10 driving 106 loads of the backtrace's beat data within
# 8 by 14 um, routed with up to 3.0 kohm from the driver to a load and broke
# the slew limit at every corner, although its estimate at global route lay
# under the repair margin. A second repair with a bound of 64 loads a driver
# splits the nets of more loads (69 nets, 103 buffers in run route-10). It
# runs with scan_en constant again: the bound in the first repair, with
# scan_en free, had not ended after 30 minutes. The bound is the flow's own:
# the sign-off constraints set none, and clock nets are left to the clock
# stage. Later timing repair has no bound and may take some of these
# buffers out again: after the clock stage of route-10, 11 nets had 65 to
# 89 loads, none of them over a limit at the end.
set_max_fanout 64 [current_design]
repair_design

# Timing repair, LVT first and SLVT where a path needs it
repair_timing -setup -repair_tns 100 -max_passes 4
report_design_area

# Legalisation
# Capture flops of the lower survivor banks are drawn into the pin channels
# between the bank columns, and the nearest legal rows lie above the columns,
# up to 90 um away. The displacement limit allows for that.
global_connect
detailed_placement -max_displacement {40 100}

# The hard channel copies of global placement go, and the soft ones stay.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
optimize_mirroring
check_placement -verbose
check_supplies
save_stage 5_place.odb

# Reports at the slow corner, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -from [get_cells *u_acs*] -to [get_cells *u_acs*] -group_path_count 5 -digits 1 > $reports/place_acs_paths.txt
report_worst_slack -max -digits 1 > $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
