# Global route with timing repair, antenna repair and detailed route
source flow/backend.tcl

load_clocked_stage 6_cts.odb
set reports $build/reports

# Layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
pin_access
global_route_clean $reports/grt_congestion.rpt -congestion_iterations 100

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route_clean $reports/grt_congestion_design.rpt -end_incremental

estimate_parasitics -global_routing
repair_both_corners
global_route -start_incremental
detailed_placement
global_route_clean $reports/grt_congestion_timing.rpt -end_incremental

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_paths.txt
save_stage 7_1_grt.odb

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds
# nothing. Should it find any, diodes are added before detailed routing.
if {[check_antennas -report_file $reports/grt_antennas.txt]} {
  repair_antennas -iterations 5
  check_placement -verbose
  global_connect
}

# Detailed route
check_route_memory
detailed_route \
  -output_drc $reports/drt_violations.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
check_routing

if {[check_antennas -report_file $reports/drt_antennas.txt]} {
  error "antenna violations after detailed route"
}
save_stage 7_route.odb

# Slack on extracted parasitics
extract_corner_parasitics $build/7_route.spef
report_corner_slack $reports/drt_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/drt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/drt_hold_paths.txt
