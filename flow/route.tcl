# Shift-mode reset delays, antenna repair and detailed route on the globally routed database
source flow/backend.tcl

load_clocked_stage 7_1_grt.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3

# Reset pins in shift mode
# With test_mode high the reset synchronisers are bypassed, and rst_n and
# ring_rst_n are timed on their clocks from 0 ps at the pin. The flow times
# the functional mode only, where these pins have no hold check, so their
# first stages missed hold in shift by 49 ps at SS and 40 ps at FF (run
# route-4). Two HB4 cells (about 50 ps each at SS, 29 ps at FF) go ahead of
# each first stage. The functional bound of 909 ps on these pins leaves room.
# insert_buffer crashes without -buffer_name.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
global_route -start_incremental
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
set reset_delays 0
foreach pin {{u_rst_sync.meta$_DFF_P_/D} {u_ring_rst_sync.meta$_DFF_P_/D}} {
  foreach step {1 2} {
    incr reset_delays
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name reset_delay_$reset_delays -net_name reset_delay_net_$reset_delays
  }
}
set_dont_use $delay_cells

# Only the new cells are legalised
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route_clean $reports/route_congestion_resets.rpt -end_incremental
global_connect

# Antennas
# The kit's technology LEF has no antenna rules, so this normally finds
# nothing. Should it find any, diodes are added before detailed routing.
if {[check_antennas -report_file $reports/grt_antennas.txt]} {
  repair_antennas -iterations 5
  check_placement -verbose
  global_connect
}

# Detailed route
# Iterations 0 to 2 each rip up and route the whole die, and the repair
# iterations from 3 on work only where markers are. At 14 threads iteration
# 0 took 29 minutes and left 48,886 markers, and iteration 1 took 45 minutes
# and left 6,653 (run route-6, which ended there). The stage ends after
# iteration 16, before iteration 17 rips up the whole die again. The router
# writes the database after each iteration into drt_snapshots, so that a run
# cut short can still be read. Paths are made absolute before the router
# runs there.
check_route_memory
set root [pwd]
set snapshots [file normalize $build/drt_snapshots]
set violation_report [file normalize $reports/drt_violations.rpt]
file delete -force $snapshots
file mkdir $snapshots
set_debug_level DRT snapshot 1
cd $snapshots
detailed_route \
  -output_drc $violation_report \
  -drc_report_iter_step 1 \
  -droute_end_iter 16 \
  -verbose 1
cd $root
set_debug_level DRT snapshot 0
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
read_clocked_constraints
report_corner_slack $reports/drt_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/drt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/drt_hold_paths.txt
report_clock_tree $reports/drt_clock_tree.txt
report_clock_pin_slew $reports/drt_clock_slew.txt
