# Global routing and repair

source flow/settings.tcl
source flow/settings_route.tcl
source flow/settings_tree.tcl
source flow/names.tcl
source flow/checks.tcl
source flow/clock.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/4_cts.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Remove congestion reports of an earlier run
foreach stale [glob -nocomplain $build_dir/5_1_grt_congestion*.rpt] {
  file delete $stale
}

# Run a global route and return the overflow of its final congestion table
# The congestion report file is a snapshot from the start of the extra
# iterations, written late or not at all, so the router's own table is read
# from its log instead. An incremental route prints no table, only GRT-0115
# where congestion is left, and returns -1 then.
proc route_with_overflow {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  return [overflow_in_log $log [expr {[lsearch -exact $args -end_incremental] >= 0}]]
}

proc overflow_in_log {log incremental} {
  set overflow ""
  set table [string last "Final congestion report" $log]
  if {$table >= 0} {
    foreach line [split [string range $log $table end] "\n"] {
      if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
        set overflow $total
        break
      }
    }
  }
  if {$overflow ne ""} {
    return $overflow
  }
  if {[string first "GRT-0115" $log] >= 0} {
    return -1
  }
  if {$incremental} {
    return 0
  }
  utl::error FLW 24 "The global route printed no final congestion table."
}

# Count the clock nets that keep the trunk rule
set wide_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_trunk_rule} {
    incr wide_nets
  }
}
puts "grt: $clock_trunk_rule on $wide_nets clock nets"

# Route, and stop on more overflow than detailed routing can take up
pin_access
set overflow [route_with_overflow -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion.rpt -verbose]
puts "grt: first route, overflow $overflow"
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt_before_repair.rpt grt

# Legalize with the held registers released, over a wider window than the
# legalizer's own, since repair on routed wires puts some buffers over a memory,
# up to 340 um from the nearest row (DPL-0036 with the default window)
proc legalize_wide {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
      $inst setPlacementStatus PLACED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {600 300}
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
}

# Repair on the routed estimates
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
global_route -start_incremental
legalize_wide
set overflow [route_with_overflow -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion_design.rpt]
puts "grt: route after design repair, [expr {$overflow < 0 ? "congestion left" : "no congestion"}]"
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
legalize_wide
set overflow [route_with_overflow -end_incremental -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion_timing.rpt]
puts "grt: route after timing repair, [expr {$overflow < 0 ? "congestion left" : "no congestion"}]"

# Route the repaired netlist again from scratch
# The incremental routes after repair leave the clock's driver nets on
# detours: on the same database a fresh route read 3.426 ns latest and
# 0.705 ns skew on clk at the slow corner, against 3.799 ns and 1.073 ns.
pin_access
set overflow [route_with_overflow -congestion_iterations $route_final_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/5_1_grt_congestion_final.rpt -verbose]
if {$overflow < 0 || $overflow > $route_overflow_limit} {
  utl::error FLW 23 "Global routing left an overflow of $overflow, over the limit of $route_overflow_limit."
}
puts "grt: final route, overflow $overflow, limit $route_overflow_limit"

# Repair antennas on the guides, macro inputs included
# The memory views that the flow reads give their inputs a gate area, so that
# these nets count. Diodes go in here, ahead of detailed routing: put in after
# it, 1,829 of them undid much of a clean route, whose next detailed route
# started again from 37,594 violations. Here three rounds put in 1,518 diodes
# in under a minute and left no violation on the guides.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $build_dir/5_1_grt_antennas.rpt

global_connect
check_supplies $power_net $ground_net
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt.rpt grt
report_clock_balance $build_dir/5_1_grt_clock.rpt "global route"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb

# Layout picture with the routing congestion
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $build_dir/5_1_grt.png
