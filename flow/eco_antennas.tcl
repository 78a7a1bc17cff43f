# Antenna repair and fill on the ECO's routed database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl
source flow/route_checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_3_eco_routed.odb

# The router's settings as in the ECO, and its incremental state started as
# there; no net has changed, so this routes nothing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_iterations 0
set first_route_end_iteration 64

# Antennas on the routed nets and route violations left, then fill
# Repair here with no margin. With the guides' 50% the repair treated 402
# nets where the checker found 93, routed all of them again globally, took
# the trunk rule off two clock nets, and each round became a route of 34 to
# 85 minutes (runs/018). The repair routes its nets again globally with
# -allow_congestion, as the ECO's incremental route: without it the router
# stopped with GRT-0232 (runs/019). A route that ends at its limit with
# violations left is run again, since each call starts the router's schedule
# anew: a first trial of the ECO's route ended its 64 iterations with 6
# (runs/019).
set routed_antenna_margin 0
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  set antenna_nets [check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]
  set violations [route_violations $build_dir/5_3_eco_drc.rpt]
  puts "eco: round $round, $antenna_nets nets over the antenna rule, $violations route violations"
  if {$antenna_nets == 0 && $violations == 0} {
    break
  }
  if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $routed_antenna_margin -allow_congestion
  }
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
    -droute_end_iter $first_route_end_iteration -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net

# Stop on route violations or antenna violations left, after writing the
# database so that they can be read
set violations [route_violations $build_dir/5_3_eco_drc.rpt]
set antenna_left [check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]
if {$violations > 0 || $antenna_left > 0} {
  write_db $build_dir/5_3_eco_failed.odb
  utl::error FLW 27 "ECO route left $violations route violations and $antenna_left nets over the antenna rule"
}
puts "eco: no route or antenna violations left"

write_db $build_dir/5_3_eco.odb
