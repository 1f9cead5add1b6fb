# Antenna repair and detailed route on the globally routed database
source flow/backend.tcl

load_clocked_stage 7_1_grt.odb
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds
# nothing. Should it find any, diodes are added before detailed routing.
if {[check_antennas -report_file $reports/grt_antennas.txt]} {
  repair_antennas -iterations 5
  check_placement -verbose
  global_connect
}

# Detailed route
# On this design each of the first iterations takes over an hour, and the
# router keeps nothing until it ends. The stage runs iteration 0 only (the
# bound counts from 0), saves the database with whatever violations remain,
# and leaves the later iterations to the ECO stage, whose router repairs the
# violations in the saved wires. Unrouted nets still stop the stage.
check_route_memory
detailed_route \
  -output_drc $reports/drt_violations.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter 0 \
  -verbose 1
save_stage 7_route.odb

set violations [drt::detailed_route_num_drvs]
set channel [open $reports/drt_summary.txt w]
puts $channel "violations $violations"
close $channel
puts "detailed route: $violations violations left for the ECO stage"
if {![design_is_routed]} {
  error "detailed route leaves unrouted nets"
}
if {[check_antennas -report_file $reports/drt_antennas.txt]} {
  error "antenna violations after detailed route"
}

# Slack on extracted parasitics
extract_corner_parasitics $build/7_route.spef
report_corner_slack $reports/drt_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/drt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/drt_hold_paths.txt
