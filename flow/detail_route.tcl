# Detailed routing

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl
source flow/route_checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_1_grt.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with the guides of global routing. The route runs up to the router's
# own limit of 64 iterations: on the register block region's placement it
# still had 599 violations in iteration 13, falling by 15 to 20% an
# iteration, so 30 may stop short.
set first_route_end_iteration 64
detailed_route -output_drc $build_dir/5_2_route_drc.rpt \
  -droute_end_iter $first_route_end_iteration -verbose 1

# Stop on violations left, which the ECO would only carry on
set violations [route_violations $build_dir/5_2_route_drc.rpt]
if {$violations > 0} {
  write_db $build_dir/5_2_route_failed.odb
  utl::error FLW 26 "detailed route left $violations violations, see $build_dir/5_2_route_drc.rpt"
}
puts "route: no violations left"

# The ECO stage routes every signal net again, so the antenna repair and the
# fill are done there and the wires here serve its extraction. A final stage
# run from this database (FINAL_FROM=route) has neither.
write_db $build_dir/5_route.odb
