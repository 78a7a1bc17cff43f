# Rev B TX pin move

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
file mkdir $build_dir
read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out before timing is set up
# Fill removed after the estimator has seen the nets leaves it with stale
# ones, and insert_buffer then stops with EST-0104.
remove_fillers
set before [instance_table $block]
set clock_wires [clock_wire_table $block]

# Time rev A's wires with rev B's constraints
# Placement estimates go in first and the extracted wires over them, so that
# a net whose pins move below is estimated again while the others keep their
# extracted wires.
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/6_final_$corner.spef
}

set tx_ports [list tx_valid]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend tx_ports "tx_data\[$bit\]"
}

# Report the worst TX input and stream output paths
proc report_ports {label} {
  global tx_ports
  set inputs [get_ports $tx_ports]
  set outputs [get_ports {out_data[*] out_valid}]
  foreach {check corner kind points} [list \
    "TX input setup" slow max [list -from $inputs] \
    "TX input hold" fast min [list -from $inputs] \
    "output setup" slow max [list -to $outputs] \
    "output hold" fast min [list -to $outputs]] {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $corner {*}$points] 0]
    if {$path eq ""} {
      utl::error FLW 71 "No $check path was found."
    }
    set slack [expr {[$path slack] * 1e9}]
    puts "$label: $check at $corner [format %.3f $slack] ns, at [get_full_name [$path pin]]"
  }
}
report_ports revb_start
report_stage $build_dir/5_revb_start.rpt revb_start

# Find the band between the TX and blocker memories' halos
set tx_macro ""
set blocker_macro ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch [lindex [memory_role [$inst getName]] 0] {
    tx {
      set tx_macro $inst
    }
    blocker {
      set blocker_macro $inst
    }
  }
}
if {$tx_macro eq "" || $blocker_macro eq ""} {
  utl::error FLW 72 "The TX or blocker memory is missing."
}
set band_low [expr {[[$blocker_macro getBBox] yMax] / double($dbu) + $macro_halo}]
set band_high [expr {[[$tx_macro getBBox] yMin] / double($dbu) - $macro_halo}]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set span [expr {([llength $tx_ports] - 1) * $pin_pitch_horizontal}]
puts "revb: band from [format %.2f $band_low] to [format %.2f $band_high] um on the west edge, pins span [format %.2f $span] um"
if {$band_high - $band_low < $span} {
  utl::error FLW 73 "The band between the TX and blocker memories is shorter than the pin span."
}
if {$band_low < $die_height / 2.0} {
  utl::error FLW 74 "The band between the TX and blocker memories reaches into the south half of the west edge."
}

# Stop on any other signal pin on the west edge in the band
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $tx_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin] && [$box yMax] / double($dbu) > $band_low \
        && [$box yMin] / double($dbu) < $band_high} {
        utl::error FLW 75 "Pin [$bterm getName] already stands in the band."
      }
    }
  }
}

# Follow a TX input from its pin through buffers to its register
# Antenna diodes are no loads here. A net with two loads or a load that is
# not a buffer before the register stops the script.
proc is_diode {inst} {
  return [string match "*diode*" [[$inst getMaster] getName]]
}
proc port_chain {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set cells {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 76 "Input $port reaches a net with [llength $loads] loads before its register."
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $cells $inst]
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $outputs] != 1 || ![string match "*buf*" [[$inst getMaster] getName]] \
      && ![string match "*dly*" [[$inst getMaster] getName]]} {
      utl::error FLW 77 "Input $port passes [$inst getName], which is not a buffer, before its register."
    }
    lappend cells $inst
    set net [[lindex $outputs 0] getNet]
  }
}

# Put a height on the nearest track of the horizontal pin layer
set pin_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]]
proc on_track {y} {
  global pin_tracks dbu
  set target [expr {round($y * $dbu)}]
  set best [lindex [$pin_tracks getGridY] 0]
  foreach track [$pin_tracks getGridY] {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Start the incremental routes
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Move the pins, TX valid northmost and the rest from bit 31 down, centred
# in the band
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set first_y [on_track [expr {($band_low + $band_high + $span) / 2.0}]]
set pin_y [dict create]
set y $first_y
foreach port $tx_ports {
  place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $y] \
    -force_to_die_boundary -placed_status
  dict set pin_y $port $y
  set y [expr {$y - $pin_pitch_horizontal}]
}
puts "revb: [llength $tx_ports] pins on $pin_layer_horizontal from y [format %.2f $first_y] um down in [format %.2f $pin_pitch_horizontal] um steps"

# Rebuffer each TX net
# The port buffer moves beside its new pin. Repair buffers that rev A put on
# the north route are taken out, and delay cells that hold repair put at the
# register stay. Repeaters go along the path from the port buffer east along
# the band and north to the register, the first one close to the port
# buffer, which is only a buf_4, and the rest evenly spaced.
# One buf_4 at the middle of each path left 0.55 to 0.67 mm on each side and
# read up to 1.37 ns of slew at ss_100C_1v60 after the route (runs/019).
set repeater_cell sky130_fd_sc_hd__buf_8
set first_repeater_distance 150.0
set repeater_spacing 300.0
set moved {}
set removed_buffers {}
set removed_diodes {}
set long_nets {}
# Hold repair can leave a delay cell between the pin and the port buffer,
# which then moves beside the pin with it.
proc port_buffer_index {cells} {
  global port_buffer
  for {set index 0} {$index < [llength $cells]} {incr index} {
    if {[[[lindex $cells $index] getMaster] getName] eq $port_buffer} {
      return $index
    }
  }
  return -1
}
foreach port $tx_ports {
  lassign [port_chain $port] cells register
  set index [port_buffer_index $cells]
  if {$index < 0} {
    utl::error FLW 78 "Input $port has no $port_buffer port buffer before its register."
  }
  set port_cell [lindex $cells $index]
  set row_y [expr {$core_y0 + floor(([dict get $pin_y $port] - $core_y0) / $row_height) * $row_height}]
  set x [expr {$core_x0 + 1.0}]
  foreach cell [lrange $cells 0 $index] {
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $cell setPlacementStatus PLACED
    lappend moved $cell
    set x [expr {$x + [[$cell getMaster] getWidth] / double($dbu) + 1.0}]
  }

  set next ""
  foreach cell [lrange $cells [expr {$index + 1}] end] {
    if {[string match "*dly*" [[$cell getMaster] getName]]} {
      if {$next eq ""} {
        set next $cell
      }
    } else {
      lappend removed_buffers $cell
    }
  }
  if {$next eq ""} {
    set next $register
  }

  # Collect the diodes on the nets up to the kept cells, whose wires go
  foreach cell $cells {
    if {$cell eq $next} {
      break
    }
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach net_iterm [$net getITerms] {
        if {[is_diode [$net_iterm getInst]]} {
          lappend removed_diodes [$net_iterm getInst]
        }
      }
    }
  }

  lassign [$next getLocation] next_x next_y
  set east [expr {$next_x / double($dbu) - $core_x0}]
  set north [expr {$next_y / double($dbu) - $row_y}]
  set length [expr {abs($east) + abs($north)}]
  set distances {}
  if {$length > $first_repeater_distance + $repeater_spacing} {
    set rest [expr {$length - $first_repeater_distance}]
    set count [expr {int(ceil($rest / $repeater_spacing))}]
    for {set step 0} {$step < $count} {incr step} {
      lappend distances [expr {$first_repeater_distance + $step * $rest / $count}]
    }
  }
  set locations {}
  foreach distance $distances {
    if {$distance <= abs($east)} {
      lappend locations [list [expr {$core_x0 + ($east < 0 ? -$distance : $distance)}] $row_y]
    } else {
      lappend locations [list [expr {$next_x / double($dbu)}] \
        [expr {$row_y + ($north < 0 ? -1 : 1) * ($distance - abs($east))}]]
    }
  }
  if {[llength $locations] > 0} {
    lappend long_nets [list $port $locations]
  }
  puts "revb: $port [plain_name [$register getName]], path [format %.0f $length] um, $index cells ahead of the port buffer and [expr {[llength $cells] - $index - 1}] behind it"
}

# Take out the old repair buffers and the diodes
foreach diode [lsort -unique $removed_diodes] {
  odb::dbInst_destroy $diode
}
# remove_buffers with an empty or unmatched list takes out every buffer, the
# clock tree's too, so the cells are found one by one and passed directly.
set buffer_cells {}
foreach cell $removed_buffers {
  set found [get_cells -quiet [$cell getName]]
  if {[llength $found] != 1} {
    utl::error FLW 79 "Buffer [$cell getName] is not found by name."
  }
  lappend buffer_cells {*}$found
}
if {[llength $buffer_cells] > 0} {
  rsz::remove_buffers_cmd $buffer_cells
}
puts "revb: [llength $removed_buffers] repair buffers and [llength [lsort -unique $removed_diodes]] diodes taken out"

# Put the repeaters on the port buffers' output nets, each on the output net
# of the one before it
set index 0
foreach entry $long_nets {
  lassign $entry port locations
  set cells [lindex [port_chain $port] 0]
  set driver [lindex $cells [port_buffer_index $cells]]
  foreach location $locations {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set repeater [insert_buffer -net [$net getName] -buffer_cell $repeater_cell -location $location \
      -buffer_name revb_tx_repeater_$index -net_name revb_tx_$index]
    set driver [sta::sta_to_db_inst $repeater]
    lappend moved $driver
    incr index
  }
}
puts "revb: $index repeaters on [llength $long_nets] nets"
report_ports revb_buffered

# Size cells on the output paths if rev B's output delay leaves them short
set outputs [get_ports {out_data[*] out_valid}]
set output_path [lindex [find_timing_paths -path_delay max -scenes slow -to $outputs] 0]
if {[$output_path slack] < 0} {
  repair_timing -setup -setup_margin 0.0 -verbose \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  report_ports revb_sized
}

# Legalize the moved, new and resized cells around the locked rest
set changed [dict create]
foreach inst $moved {
  dict set changed [$inst getName] $inst
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The tie cells' padding stands only while the new cells are legalized,
# because rev A's final placement keeps some tie cells nearer their memories
# than it allows and check_placement would then fail on them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_changes revb_placed $before [instance_table $block] $build_dir/5_revb_changes.rpt
report_ports revb_placed

# Reroute every net on a changed cell and the TX pins' own nets
set nets [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach port $tx_ports {
  set net [[$block findBTerm $port] getNet]
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revb: [dict size $nets] nets to reroute"
# As in rev A's ECO: the router's grid holds none of the kept nets, so
# -allow_congestion keeps it from ripping them up, and its congestion rounds
# take the moved nets round the memories (runs/019)
global_route -end_incremental -allow_congestion -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build_dir/5_revb_congestion.rpt

# Hold every clock wire fixed while the router runs
# The router reads kept wires as its own and may rip them up near its
# markers. With the clock wires left routed, the route and antenna rounds
# rewired 219 clock nets that rev B does not change and left 115 of them open
# (runs/020), which moved the clock arrival at untouched registers by up to
# 0.4 ns. The detailed router does not rip up a net whose wire is fixed, but
# the antenna repair's global router takes the wires of the nets that it
# treats as changed whatever their type (two TX clock leaves when this was
# first run). Each router step is therefore followed by a check that writes
# back any clock wire that differs, and the router runs again after it.
set_clock_wire_type $clock_wires FIXED
set revb_route_end_iteration 64
detailed_route -output_drc $build_dir/5_revb_drc.rpt \
  -droute_end_iter $revb_route_end_iteration -verbose 1
set restored [restore_clock_wires "revb: route" $clock_wires]

# Repair antennas on the routed nets with no margin, and route again while
# antennas or route violations are left or a clock wire had to be written
# back, then fill (as rev A's ECO, runs/019)
set routed_antenna_margin 0
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  set antenna_nets [check_antennas -report_file $build_dir/5_revb_antennas.rpt]
  set violations [route_violations $build_dir/5_revb_drc.rpt]
  puts "revb: round $round, $antenna_nets nets over the antenna rule, $violations route violations, $restored clock wires written back"
  if {$antenna_nets == 0 && $violations == 0 && $restored == 0} {
    break
  }
  if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $routed_antenna_margin -allow_congestion
    restore_clock_wires "revb: round $round antenna repair" $clock_wires
  }
  detailed_route -output_drc $build_dir/5_revb_drc.rpt \
    -droute_end_iter $revb_route_end_iteration -verbose 1
  set restored [restore_clock_wires "revb: round $round route" $clock_wires]
}
set_clock_wire_type $clock_wires ROUTED
check_clock_wires revb $clock_wires $block
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net
report_changes revb $before [instance_table $block] $build_dir/5_revb_changes.rpt

# Stop on route or antenna violations left, after writing the database
set violations [route_violations $build_dir/5_revb_drc.rpt]
set antenna_left [check_antennas -report_file $build_dir/5_revb_antennas.rpt]
if {$violations > 0 || $antenna_left > 0 || $restored > 0} {
  write_db $build_dir/5_revb_failed.odb
  utl::error FLW 91 "Rev B's route left $violations route violations and $antenna_left nets over the antenna rule, and wrote back $restored clock wires after its last route"
}
puts "revb: no route or antenna violations left"

write_db $build_dir/5_revb.odb
