# Rev B timing repair on its routed database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl
source eco/changes.tcl
source eco/revb_wires.tcl
source flow/route_checks.tcl

set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_revb.odb
set block [ord::get_db_block]

# Take out the fill before timing is set up
remove_fillers
set before [instance_table $block]
set clock_wires [clock_wire_table $block]

# Cells that rev B added or moved, against rev A's final database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_dir/6_final.odb
set rev_a [instance_table [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db
set revb_cells [dict create]
dict for {name entry} $before {
  if {![dict exists $rev_a $name] || [dict get $rev_a $name] ne $entry} {
    dict set revb_cells $name 1
  }
}
puts "revb_repair: [dict size $revb_cells] cells added, moved or resized by rev B"

# Set up the flow's corners and the typical one, as rev A's ECO does
set timing_file [open flow/timing.tcl]
set timing_text [read $timing_file]
close $timing_file
if {[string first "define_corners slow fast\n" $timing_text] < 0} {
  utl::error FLW 60 "flow/timing.tcl no longer defines the corners slow and fast."
}
eval [string map [list "define_corners slow fast\n" "define_corners slow fast typ\n"] $timing_text]
read_liberty -corner typ $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty -corner typ $views_dir/${master}_$sram_corner.lib
}
set rc_file [open flow/rc.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[string match "set_layer_rc -corner slow -layer *" $line]} {
    eval [string map {"-corner slow" "-corner typ"} $line]
  }
}
close $rc_file
set_wire_rc -corner typ -signal -layers {met2 met3}
set_wire_rc -corner typ -clock -layers {met3 met4}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Time the routed wires from the parasitics of eco/revb_extract.tcl
foreach corner {slow fast typ} {
  read_spef -corner $corner $build_dir/5_revb_$corner.spef
}
proc report_typical {stage} {
  puts "$stage: typ setup WNS [format %.3f [expr {[sta::worst_slack_scene typ max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_scene typ min] * 1e9}]] ns"
}
report_stage $build_dir/5_revb_repair_before.rpt revb_repair_before
report_typical revb_repair_before
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Drive strengths of a cell family that repair may use, smallest first
proc family_sizes {master_name} {
  global dont_use_cells
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> n]} {
        continue
      }
      set excluded 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend sizes [list $n $name]
      }
    }
  }
  return [lsort -integer -index 0 -unique $sizes]
}

# Size up one step the drivers of rev B's nets with a pin over its slew or
# capacitance limit, until none is over or no driver can grow
# Rev A's own nets over a limit are left as rev A has them.
proc upsize_revb_drivers {max_passes} {
  global block revb_cells
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -max_count 100000}
    set drivers [dict create]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver ""
      set on_revb 0
      foreach net_iterm [$net getITerms] {
        if {[dict exists $revb_cells [[$net_iterm getInst] getName]]} {
          set on_revb 1
        }
        if {[$net_iterm isOutputSignal]} {
          set driver [$net_iterm getInst]
        }
      }
      if {$on_revb && $driver ne "" && ![[$driver getMaster] isBlock]} {
        dict set drivers [$driver getName] $driver
      }
    }
    set resized 0
    set at_largest {}
    dict for {name inst} $drivers {
      set current [[$inst getMaster] getName]
      set next ""
      set found 0
      foreach entry [family_sizes $current] {
        if {$found} {
          set next [lindex $entry 1]
          break
        }
        if {[lindex $entry 1] eq $current} {
          set found 1
        }
      }
      if {$next eq ""} {
        lappend at_largest $name
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      incr resized
    }
    puts "revb_repair: electrical pass $pass, [dict size $drivers] drivers of rev B's nets over a limit, $resized sized up, [llength $at_largest] at their largest"
    if {$resized == 0} {
      break
    }
  }
}

# Repair by sizing, then hold with delay cells next to the endpoints
# A resized cell keeps its place and its nets, so its figure here is the
# extracted one. Only the few hold cells start nets that are timed on
# placement estimates.
upsize_revb_drivers 4

# Estimates for the new nets of hold repair, with the extracted wires over
# them, read again after the sizing as rev A's ECO does (repair stops with
# EST-0104 otherwise)
estimate_parasitics -placement
foreach corner {slow fast typ} {
  read_spef -corner $corner $build_dir/5_revb_$corner.spef
}

# Start the incremental routes, so that cells added or moved from here on
# have their nets routed again globally
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage $build_dir/5_revb_repair_timed.rpt revb_repair_timed
report_typical revb_repair_timed
report_check_types -max_slew -max_capacitance -violators -max_count 20

# Legalize the new and resized cells around the locked rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $filler_cells} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set held {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}
# Release only the cells locked here, since the well taps are locked from the
# floorplan on
detailed_placement -max_displacement {600 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
puts "revb_repair: [llength $changed] new or resized cells"

# Route again only the nets on new and resized cells
if {[llength $changed] > 0} {
  set nets [dict create]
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
  puts "revb_repair: [dict size $nets] nets to reroute"
  global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $build_dir/5_revb_repair_congestion.rpt

  # Hold every clock wire fixed while the router runs, as rev B's route does
  set_clock_wire_type $clock_wires FIXED
  set repair_route_end_iteration 64
  detailed_route -output_drc $build_dir/5_revb_repair_drc.rpt \
    -droute_end_iter $repair_route_end_iteration -verbose 1
  set restored [restore_clock_wires "revb_repair: route" $clock_wires]

  # Repair antennas with no margin, and route again while antennas or route
  # violations are left or a clock wire had to be written back
  for {set round 1} {$round <= $antenna_iterations} {incr round} {
    set antenna_nets [check_antennas -report_file $build_dir/5_revb_repair_antennas.rpt]
    set violations [route_violations $build_dir/5_revb_repair_drc.rpt]
    puts "revb_repair: round $round, $antenna_nets nets over the antenna rule, $violations route violations, $restored clock wires written back"
    if {$antenna_nets == 0 && $violations == 0 && $restored == 0} {
      break
    }
    if {$antenna_nets > 0} {
      repair_antennas $antenna_diode -iterations 1 -ratio_margin 0 -allow_congestion
      restore_clock_wires "revb_repair: round $round antenna repair" $clock_wires
    }
    detailed_route -output_drc $build_dir/5_revb_repair_drc.rpt \
      -droute_end_iter $repair_route_end_iteration -verbose 1
    set restored [restore_clock_wires "revb_repair: round $round route" $clock_wires]
  }
  set_clock_wire_type $clock_wires ROUTED
  check_clock_wires revb_repair $clock_wires $block
} else {
  puts "revb_repair: nothing to repair, no net rerouted"
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net
report_changes revb_repair $rev_a [instance_table $block] $build_dir/5_revb_repair_changes.rpt

# Stop on route or antenna violations left, after writing the database
if {[llength $changed] > 0} {
  set violations [route_violations $build_dir/5_revb_repair_drc.rpt]
  set antenna_left [check_antennas -report_file $build_dir/5_revb_repair_antennas.rpt]
  if {$violations > 0 || $antenna_left > 0 || $restored > 0} {
    write_db $build_dir/5_revb_repair_failed.odb
    utl::error FLW 98 "Rev B's repair route left $violations route violations and $antenna_left nets over the antenna rule, and wrote back $restored clock wires after its last route"
  }
  puts "revb_repair: no route or antenna violations left"
}

write_db $build_dir/5_revb_repaired.odb
