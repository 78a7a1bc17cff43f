# Detailed routing

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_1_grt.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with the guides of global routing. The first route runs up to the
# router's own limit of 64 iterations: on the register block region's
# placement it still had 599 violations in iteration 13, falling by 15 to 20%
# an iteration, so 30 may stop short. Later rounds route only small changes.
set first_route_end_iteration 64
detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
  -droute_end_iter $first_route_end_iteration -verbose 1
write_db $build_dir/5_2_route_drt.odb

# Repair antennas that the wires break, and route the diodes in
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {![check_antennas -report_file $build_dir/5_2_route_antennas.rpt]} {
    break
  }
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  write_db $build_dir/5_2_route_antenna_$round.odb
}

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net

write_db $build_dir/5_route.odb
