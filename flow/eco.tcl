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
  global eco_at_largest eco_unfixable
  set eco_at_largest $at_largest
  set eco_unfixable $unfixable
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

# Put a buffer at each memory output whose net is over a limit, taking every
# load, so that the memory drives only the short net to it
# A memory output can not be sized. On the route stage's wires of runs/018
# lane 1's dout1[29] drove 80 fF against its limit of 27.56 fF: its first
# load, a repair buffer of the global route stage, stood 80 um from the pin
# behind the held memory registers, and its route ran further round them.
proc buffer_macro_outputs {pins} {
  global eco_buffer_cell
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  dict for {pin_name why} $pins {
    if {$why ne "no cell driver"} {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal] && [[$net_iterm getInst] isBlock]} {
        dict set nets [$net getName] [list $net $net_iterm]
      }
    }
  }
  set added 0
  dict for {name entry} $nets {
    lassign $entry net driver
    set loads {}
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isInputSignal]} {
        lappend loads [get_pins [plain_name [[$net_iterm getInst] getName]]/[[$net_iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell $eco_buffer_cell -net [plain_name [$net getName]] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_pin -net_name eco_pin_net
    incr added
    puts [format "eco: memory output %s/%s buffered at its pin (%.0f %.0f) for %d loads" \
      [plain_name [[$driver getInst] getName]] [[$driver getMTerm] getName] $x $y [llength $loads]]
  }
  puts "eco: $added memory outputs buffered at their pins"
}

# Setup margin of the sizing, for the change in wires when the resized cells'
# nets are routed again
set eco_setup_margin 0.05
set eco_buffer_cell sky130_fd_sc_hd__buf_8

# A signature of each net's guides, to find the nets that the incremental
# global route gives new guides
proc guide_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set total 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr total [expr {[$box xMin] + 3 * [$box yMin] + 7 * [$box xMax] + 11 * [$box yMax] \
        + 13 * [[$guide getLayer] getRoutingLevel]}]
    }
    dict set signatures [$net getName] [list [llength [$net getGuides]] $total]
  }
  return $signatures
}

# The global router starts from the route stage's guides, with the capacity
# that the global route stage gave it, and notes every net whose pins change
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set guides_before [guide_signatures]
global_route -start_incremental

upsize_electrical_violators 4
buffer_electrical_violators $eco_at_largest
buffer_macro_outputs $eco_unfixable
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
set held {}
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend held $inst
  }
}
# A buffer over a memory can be 340 um from the nearest row
detailed_placement -max_displacement {600 300}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $changed] new or resized cells"

# Route again only the nets whose pins changed or moved
# Every other net keeps its wire and its guides, the wires that the repair
# above was timed on. Routing every net again from a fresh global route
# (runs/018) detoured nets that the repair had timed on their extracted
# wires: 429 pins over the slew limit at the slow corner afterwards, where
# the repair's timer had seen none, one repair buffer's input net with
# 0.54 pF for a 400 um distance. From a database read in a fresh session the
# incremental global route starts from an empty grid and reroutes only the
# nets whose cells moved or were connected anew: on the route stage's
# database of runs/018, 5 buffers put in and 20 cells resized in place gave
# 10 rerouted nets, those of the buffers, and new guides on no other net
# (runs/019). A resized cell that keeps its place keeps its nets' guides, and
# its nets are routed again in detail within them. -allow_congestion keeps
# the router from ripping up other nets for congestion. The grid holds none
# of the other nets (a demand of 113 for the whole die in the probe), so the
# congestion that it reports (GRT-0115) lies where changed nets cross the
# memories, and the congestion rounds are there to take them round: with no
# rounds the first run here ended its detailed route's 64 iterations with 6
# shorts, all of one split net running on met1 inside lane 1's memory
# (runs/019). No clock net is changed here, so the rounds take no trunk
# rule off (GRT-0273).
set changed_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations -verbose \
  -congestion_report_file $build_dir/5_3_eco_congestion.rpt

# A net that got new guides without a change of its own loses its wire too,
# since a kept wire outside its guides is a violation to the detailed router
set guides_after [guide_signatures]
set new_guides 0
set also_rerouted {}
dict for {name signature} $guides_after {
  if {[dict exists $guides_before $name] && [dict get $guides_before $name] eq $signature} {
    continue
  }
  incr new_guides
  if {[dict exists $changed_nets $name]} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend also_rerouted $name
  }
}
puts "eco: [dict size $changed_nets] nets on changed cells routed again, $new_guides nets with new guides, [llength $also_rerouted] more nets routed again for their new guides"
foreach name [lrange $also_rerouted 0 19] {
  puts "eco: $name routed again for its new guides"
}
check_placement -verbose

# Route in detail, up to the router's own limit
set first_route_end_iteration 64
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
  -droute_end_iter $first_route_end_iteration -verbose 1

# The routed database, which flow/eco_antennas.tcl takes in a stage of its
# own, so that a fault in the antenna rounds does not cost this route again
write_db $build_dir/5_3_eco_routed.odb
