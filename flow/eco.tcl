# Timing repair on the routed database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl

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


# Clock nets whose loads see an edge over the slew limit after routing
# The tree's buffers are already the largest clock buffer, so a copy of the
# driving buffer beside it, on the same input, takes half of the loads. That
# keeps the number of stages, so the arrivals move little.
proc split_slow_clock_nets {} {
  global split_nets
  set block [ord::get_db_block]
  tee -quiet -variable slew_report {report_check_types -max_slew -violators -max_count 100000}
  set nets {}
  foreach line [split $slew_report "\n"] {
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
    if {$net eq "NULL"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set split_nets {}
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $driver_master] || ([string match *clkbuf* $driver_master] && [llength $loads] < 2)} {
      puts "eco: clock net $name over the slew limit is left as it is"
    }
    if {![string match *clkbuf* $driver_master] || [llength $loads] < 2} {
      continue
    }

    # Halve the loads across the longer side of their box, and move the half
    # whose middle is farther from the driver
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order {}
    foreach iterm $loads {
      lappend order [list $iterm [lindex [[$iterm getInst] getLocation] $axis]]
    }
    set order [lsort -integer -index 1 $order]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    set driver_position [lindex [$driver getLocation] $axis]
    set low_middle [lindex [lindex $low [expr {[llength $low] / 2}]] 1]
    set high_middle [lindex [lindex $high [expr {[llength $high] / 2}]] 1]
    set moved [expr {abs($low_middle - $driver_position) > abs($high_middle - $driver_position) ? $low : $high}]

    # The copy stands beside the driver, so that both halves see the same
    # input wire and arrive together; a copy at the moved loads was up to
    # 1.1 ns earlier than the half left behind
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    lassign [$driver getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "${name}_split"]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $new_net
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend split_nets $net
    puts "eco: clock net $name split, [llength $moved] of [llength $loads] loads on a copy of [$driver getName]"
  }
}

# Repair, with the fill out of the way
remove_fillers
global_route -start_incremental
split_slow_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage $build_dir/5_3_eco_repaired.rpt eco_repaired
report_typical eco_repaired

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
foreach net $split_nets {
  dict set nets [$net getName] $net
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
