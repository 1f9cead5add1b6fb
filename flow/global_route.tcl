# Global route with electrical and timing repair
source flow/backend.tcl

load_clocked_stage 6_cts.odb
set reports $build/reports

# Layers
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Every pin via lands on M2, and the first router iteration of run route-3
# left 61% of its markers there, so the global route keeps half of M2 free.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3

# Global route
pin_access
global_route_clean $reports/grt_congestion.rpt -congestion_iterations 100

# Repair on global-route parasitics
# Slew is repaired to 20% under the limit. Routed, the worst of the nets that
# this repair had left under the limit came out 13% over it (0.363 ns at SS,
# 22 pins, run signoff-6).
estimate_parasitics -global_routing
read_clocked_constraints
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route_clean $reports/grt_congestion_design.rpt -end_incremental

# Setup is repaired with 10 ps in hand. In run route-4 the repair met every
# endpoint, and the legalisation and incremental route after it then lost
# 17 ps, and detailed routing 4 more.
estimate_parasitics -global_routing
repair_both_corners 10
global_route -start_incremental
detailed_placement
global_route_clean $reports/grt_congestion_timing.rpt -end_incremental

# A second round on the new global route takes what the first one's
# legalisation and rerouting cost (FF hold was left at -7.4 ps in route-4).
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack_round1.txt
repair_both_corners
global_route -start_incremental
detailed_placement
global_route_clean $reports/grt_congestion_timing2.rpt -end_incremental

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/grt_paths.txt
save_stage 7_1_grt.odb
