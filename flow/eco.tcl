# Timing repair on the routed database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl
source flow/route_checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_route.odb

# The corners of the flow plus the typical one, which sign-off also times and
# which the memories' typical views can make the worst for hold at their pins.
# The flow's corner set-up is read with the typical corner added to its list.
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
# Estimates for new wires at the typical corner take the slow corner's layer
# values from flow/rc.tcl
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
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed wires at each corner with its own extraction rules, from
# the parasitics that flow/eco_extract.tcl wrote in a session of its own
foreach corner {slow fast typ} {
  read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}
report_stage $build_dir/5_3_eco_before.rpt eco
proc report_typical {stage} {
  puts "$stage: typ setup WNS [format %.3f [expr {[sta::worst_slack_scene typ max] * 1e9}]] ns, hold WNS [format %.3f [expr {[sta::worst_slack_scene typ min] * 1e9}]] ns"
}
report_typical eco

# Note every instance and its place, so that only new and changed cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}


# Repair by sizing, with a buffer only where the largest size fails
# Every net here keeps its extracted wire. A buffer that repair inserts on a
# routed net starts a new net that the timer sees with no wire at all, and
# after routing such repairs read up to 0.9 ns worse than the timer had
# estimated. A resized cell keeps its place and its nets, so the timer's
# figure for it is the extracted one. The few buffers that split a net are
# timed on placement estimates here and on their extracted wires in the final
# stage.

# Drive strengths of each cell family that repair may use, smallest first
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

# Drivers of the nets whose pins are over their slew or capacitance limit
proc electrical_violator_drivers {} {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -max_count 100000}
  set drivers [dict create]
  set unfixable [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      dict set unfixable $pin_name port
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      dict set unfixable $pin_name port
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict set unfixable $pin_name clock
      continue
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      dict set unfixable $pin_name "no cell driver"
      continue
    }
    dict set drivers [$driver getName] $driver
  }
  return [list $drivers $unfixable]
}

# Size each such driver up one step at a time, until no pin is over its
# limit or no driver can grow
proc upsize_electrical_violators {max_passes} {
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    lassign [electrical_violator_drivers] drivers unfixable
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
    puts "eco: electrical pass $pass, [dict size $drivers] drivers of violating nets, $resized sized up, [llength $at_largest] at their largest, [dict size $unfixable] pins on clock nets, ports or macros"
    if {$resized == 0} {
      break
    }
  }
  foreach name $at_largest {
    puts "eco: $name is at its largest size and its net is still over a limit"
  }
  global eco_at_largest
  set eco_at_largest $at_largest
  dict for {pin why} $unfixable {
    puts "eco: $pin over a limit, not sized ($why)"
  }
}

# Split the net of each driver that is at its largest size and still over a
# limit: a buffer halfway between the driver and the loads over the limit takes
# those loads, so that each half carries half the wire
proc buffer_electrical_violators {drivers} {
  global eco_buffer_cell
  set block [ord::get_db_block]
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -max_count 100000}
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      dict set over $pin_name 1
    }
  }
  set added 0
  foreach name $drivers {
    set inst [$block findInst $name]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      set pin_name [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $over $pin_name]} {
        lappend loads [get_pins $pin_name]
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
    }
    if {[llength $loads] == 0} {
      puts "eco: $name has no load over a limit on its net, not buffered"
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set x [expr {($driver_x + $x / [llength $loads]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {($driver_y + $y / [llength $loads]) / 2.0 / [$block getDbUnitsPerMicron]}]
    # Name the new nets apart from the buffers: a net and a cell of one name
    # make the netlist unreadable to Yosys and Verilator (runs/018)
    insert_buffer -buffer_cell $eco_buffer_cell -net [plain_name [$net getName]] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
    incr added
    puts [format "eco: net of %s split by a buffer at (%.0f %.0f) for %d loads" $name $x $y [llength $loads]]
  }
  puts "eco: $added nets split by buffers"
}

# Setup margin of the sizing, for the change in wires when the resized cells'
# nets are routed again
set eco_setup_margin 0.05
set eco_buffer_cell sky130_fd_sc_hd__buf_8

remove_fillers
upsize_electrical_violators 4
buffer_electrical_violators $eco_at_largest
estimate_parasitics -placement
foreach corner {slow fast typ} {
  read_spef -corner $corner $build_dir/5_3_eco_$corner.spef
}
report_stage $build_dir/5_3_eco_electrical.rpt eco_electrical
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
# Hold repair inserts delay cells next to the endpoints, on short new nets
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage $build_dir/5_3_eco_repaired.rpt eco_repaired
report_typical eco_repaired
report_check_types -max_slew -max_capacitance -violators -max_count 20

# Legalize the new and resized cells around the locked rest
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
# A buffer over a memory can be 340 um from the nearest row
# Release only the cells locked here. The well taps are LOCKED from the
# floorplan on. Released with the rest, 212 of them were moved by up to 22 um
# in later legalization (runs/018), leaving cells 35 um from a tap.
detailed_placement -max_displacement {600 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $changed] new or resized cells"

# Route every net again, globally and then in detail
# With only the nets on changed cells rerouted, the incremental global route
# gave 993 nets new guides while 694 of them kept their old wires, took the
# trunk rule off three clock nets, and the detailed router began from 26,258
# violations and was still at 8,139 after its seventh iteration (runs/017).
# From a fresh global route the first detailed route of the same layout
# converged in 49 minutes.
set changed_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $changed_nets] nets on changed cells, $rerouted nets routed again"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $route_final_congestion_iterations \
  -congestion_report_file $build_dir/5_3_eco_congestion.rpt -verbose

# Repair antennas on the new guides before the detailed route, as the global
# route stage does
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose

# Route in detail, up to the router's own limit as in the route stage
# At 30 iterations the trial on the rule build stopped at 4 shorts (runs/017).
set first_route_end_iteration 64
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
  -droute_end_iter $first_route_end_iteration -verbose 1

# Antennas on the routed nets, then fill
# Repair here with no margin. With the guides' 50% the repair treated 402
# nets where the checker found 93, routed all of them again globally, took
# the trunk rule off two clock nets, and each round became a route of 34 to
# 85 minutes (runs/018).
set routed_antenna_margin 0
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {![check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]} {
    break
  }
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $routed_antenna_margin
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
