# Repair and detailed placement

source flow/settings.tcl
source flow/names.tcl
source flow/checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/3_1_global_place.odb
source flow/timing.tcl
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
estimate_parasitics -placement

# Buffer the ports, then fix slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect
detailed_placement

# Setup at the slow corner, hold at the fast corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
optimize_mirroring

check_placement -verbose
check_supplies $power_net $ground_net
estimate_parasitics -placement
report_stage $build_dir/3_place.rpt place
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/3_place.odb

# Layout picture
save_image -width 1600 $build_dir/3_place.png
