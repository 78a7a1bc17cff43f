# Clock trees

source flow/settings.tcl
source flow/settings_tree.tcl
source flow/names.tcl
source flow/checks.tcl
source flow/clock.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/$::env(CTS_INPUT)
source flow/timing.tcl
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding

# Free the clock cells for this stage only
foreach pattern {*clkbuf* *clkinv*} {
  unset_dont_use [get_lib_cells */$pattern]
}
foreach {delay cell} $clock_delay_ladder {
  unset_dont_use [get_lib_cells */$cell]
}

# Gates, trunks and root buffer at the hub
set roots [build_clock_top]
detach_memory_clocks $roots
detailed_placement
hold_clock_top

# Build a tree below each trunk and below the reg_clk port
# Dummy loads are left out because the builder finds no layout for them here
# (CTS-0118).
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [join $roots " "] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
swap_trunk_buffers
attach_memory_clocks
pull_into_core

# Time against the built trees from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_balance $build_dir/4_1_cts_tree.rpt "tree as built"

# Delay the register clock to the core clock's latest arrival
# Both clocks leave one source, and the register block exchanges data with the
# core every cycle.
set_leaf_target
balance_register_clock
estimate_parasitics -placement

# Delay the early leaves, memories first among them
balance_clock_leaves
estimate_parasitics -placement
report_clock_balance $build_dir/4_1_cts_tree.rpt "after balancing" -append
foreach pattern {*clkbuf* *clkinv*} {
  set_dont_use [get_lib_cells */$pattern]
}
foreach {delay cell} $clock_delay_ladder {
  set_dont_use [get_lib_cells */$cell]
}

# Legalize, keeping the database for a look on failure
if {[catch {detailed_placement} message]} {
  write_db $build_dir/4_1_cts_failed.odb
  utl::error FLW 51 "Legalizing the tree failed: $message"
}
check_placement -verbose
estimate_parasitics -placement
report_clock_balance $build_dir/4_1_cts_tree.rpt "after legalizing" -append

write_db $build_dir/4_1_cts.odb
