# Timing repair on the routed database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_route.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires at each corner with its own extraction rules
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
  write_spef $build_dir/5_3_eco_$corner.spef
  read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}
report_stage $build_dir/5_3_eco_before.rpt eco

# Note every instance and its place, so that only new and changed cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair, with the fill out of the way
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the new and resized cells around the locked rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] new or resized cells"

# Reroute every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1

# Antennas on the rerouted nets, then fill
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {![check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]} {
    break
  }
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net

write_db $build_dir/5_3_eco.odb
