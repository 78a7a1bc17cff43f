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

# Pins over the antenna rule, from a report of check_antennas, each with its
# worst ratio over the rule's limit and the layer of that ratio. A pin is
# kept by its instance and pin names, since sizing swaps masters before the
# diodes go in.
proc antenna_pins {report_file} {
  set file [open $report_file]
  set text [read $file]
  close $file
  set pins [dict create]
  set net_name ""
  set pin_name ""
  set layer_name ""
  set ratio ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      set pin_name ""
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      if {$pin_name eq "" || $ratio eq "" || $required <= 0} {
        utl::error FLW 95 "$report_file: a violation of net $net_name names no pin or ratio."
      }
      set slash [string last / $pin_name]
      set key [list [string range $pin_name 0 [expr {$slash - 1}]] [string range $pin_name [expr {$slash + 1}] end]]
      set over [expr {$ratio / $required}]
      if {![dict exists $pins $key] || [lindex [dict get $pins $key] 0] < $over} {
        dict set pins $key [list $over $layer_name]
      }
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer_name]} {
      set ratio ""
    }
  }
  return $pins
}

# Put diodes next to each pin over the antenna rule, connected to its net and
# placed at the pin for the legalizer to move to a free site. One diode lifts
# a side-area limit of 400 to about 2,770 (the rule's table with the diode's
# 0.43 um2), so a pin up to four times over gets one, and one more for each
# further four.
set eco_diode_count 0
proc insert_antenna_diodes {pins} {
  global antenna_diode eco_diode_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set diodes {}
  dict for {key entry} $pins {
    lassign $key inst_name mterm_name
    set over [lindex $entry 0]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 96 "Antenna pin $inst_name/$mterm_name is not in the design."
    }
    set iterm [$inst findITerm $mterm_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 97 "Antenna pin $inst_name/$mterm_name has no net."
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [expr {max(1, int(ceil($over / 4.0)))}]
    for {set i 0} {$i < $count} {incr i} {
      incr eco_diode_count
      set diode [odb::dbInst_create $block $master eco_antenna_$eco_diode_count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $diode
    }
  }
  return $diodes
}

# The route stage's wires, which every unchanged net keeps, are checked here,
# and their diodes go in with the ECO's other cells, so that the first route
# places them. Repaired after a clean route instead (runs/023), the 97 nets
# then taken out and routed again on new global routes, with diodes at and
# beside the crowded spot west of lane 1's memory, left 22 violations there.
set route_antenna_nets [check_antennas -report_file $build_dir/5_3_eco_route_antennas.rpt]
set route_antenna_pins [antenna_pins $build_dir/5_3_eco_route_antennas.rpt]
puts "eco: $route_antenna_nets nets of the route stage over the antenna rule, [dict size $route_antenna_pins] pins"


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

# Memory boxes with their halos, in um
set macro_keepouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lappend macro_keepouts [list [expr {[$box xMin] / double($units) - $macro_halo}] \
      [expr {[$box yMin] / double($units) - $macro_halo}] [expr {[$box xMax] / double($units) + $macro_halo}] \
      [expr {[$box yMax] / double($units) + $macro_halo}]]
  }
}

proc inside_keepout {x y} {
  global macro_keepouts
  foreach box $macro_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Pick a split point on the line from the driver to the loads, nearest its
# middle and outside every memory and halo
# The plain midpoint put split buffers over lane 1's memory, and the
# legalizer moved them up to 340 um to the nearest row, which left their
# input nets at 0.54 pF (runs/018, runs/019).
proc split_point {driver_x driver_y load_x load_y} {
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
    set x [expr {$driver_x + $fraction * ($load_x - $driver_x)}]
    set y [expr {$driver_y + $fraction * ($load_y - $driver_y)}]
    if {[inside_keepout $x $y] eq ""} {
      return [list $x $y]
    }
  }
  # Otherwise step out of the memory at its nearest edge
  set x [expr {($driver_x + $load_x) / 2.0}]
  set y [expr {($driver_y + $load_y) / 2.0}]
  lassign [inside_keepout $x $y] x0 y0 x1 y1
  set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  return [list $x $y]
}

# Move a point to the centre of the nearest guide box of the net outside every
# memory and halo, so that a buffer put there lies on the net's own route
proc guide_point {net x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_distance 1e12
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set guide_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set guide_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[inside_keepout $guide_x $guide_y] ne ""} {
      continue
    }
    set distance [expr {abs($guide_x - $x) + abs($guide_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $guide_x $guide_y]
    }
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return $best
}

# Indices of the guide boxes under a pin, or else the nearest box
# A resized cell's pins can lie outside the gcells that its net's guides
# cover: 23 of 90 nets found no path when only the boxes under the pin's
# centre counted (runs/020).
proc guide_boxes_at {boxes iterm} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set found {}
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend found $index
    }
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {[llength $found] == 0 && $nearest >= 0} {
    lappend found $nearest
  }
  return $found
}

# Pick split points along the net's guides from its driver to its farthest
# load over the limit, one every split spacing, each at the centre of the
# guide box on that path nearest its place and outside every memory and halo
# The guide boxes are joined where they overlap or touch, with the distance
# between their centres as the edge length. The nearest guide box to the
# straight line's midpoint outside the memories put 55 of the 90 split
# buffers of runs/020 in the last tenth of the distance at one end of their
# net, since those nets run round lane 1's memory or over it on met4 for 2 to
# 4 mm, and a buffer at one end leaves the long wire on one side (1.12 ns of
# slew behind eco_split12180).
proc route_split_points {net driver_iterm load_iterms spacing} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return ""
  }

  # Join boxes that overlap or touch
  for {set i 0} {$i < $count} {incr i} {
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 acx acy
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1 bcx bcy
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set length [expr {abs($acx - $bcx) + abs($acy - $bcy)}]
        lappend neighbours($i) [list $j $length]
        lappend neighbours($j) [list $i $length]
      }
    }
  }

  # Shortest distances along the guides from the driver
  set sources [guide_boxes_at $boxes $driver_iterm]
  if {[llength $sources] == 0} {
    return ""
  }
  for {set i 0} {$i < $count} {incr i} {
    set distance($i) 1e18
    set previous($i) -1
  }
  set open {}
  foreach source $sources {
    set distance($source) 0.0
    lappend open $source
  }
  while {[llength $open] > 0} {
    set best_index 0
    set best_node [lindex $open 0]
    set index 0
    foreach node $open {
      if {$distance($node) < $distance($best_node)} {
        set best_node $node
        set best_index $index
      }
      incr index
    }
    set open [lreplace $open $best_index $best_index]
    foreach edge $neighbours($best_node) {
      lassign $edge next length
      set through [expr {$distance($best_node) + $length}]
      if {$through < $distance($next)} {
        if {$distance($next) >= 1e18} {
          lappend open $next
        }
        set distance($next) $through
        set previous($next) $best_node
      }
    }
  }

  # Path to the farthest load
  set far -1
  foreach iterm $load_iterms {
    foreach node [guide_boxes_at $boxes $iterm] {
      if {$distance($node) < 1e18 && ($far < 0 || $distance($node) > $distance($far))} {
        set far $node
      }
    }
  }
  if {$far < 0} {
    return ""
  }
  set path {}
  for {set node $far} {$node >= 0} {set node $previous($node)} {
    lappend path $node
  }

  # Points along the path, from box centre to box centre, at each split place
  # or the nearest place to it outside the memories
  set path [lreverse $path]
  set length [expr {$distance($far) / $units}]
  set segments [expr {max(2, int(ceil($length / $spacing)))}]
  set step [expr {$length / $segments}]
  set points {}
  for {set k 1} {$k < $segments} {incr k} {
    set found ""
    for {set offset 0.0} {$offset < $step / 2.0} {set offset [expr {$offset + 5.0}]} {
      foreach place [list [expr {$k * $step + $offset}] [expr {$k * $step - $offset}]] {
        set point [path_point $path distance $boxes [expr {$place * $units}]]
        if {$point eq ""} {
          continue
        }
        lassign $point x y
        set x [expr {$x / $units}]
        set y [expr {$y / $units}]
        if {[inside_keepout $x $y] eq ""} {
          set found [list $x $y $place]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      lappend points $found
    }
  }

  # Place of each load along the guides
  set load_places {}
  foreach iterm $load_iterms {
    set place 0.0
    foreach node [guide_boxes_at $boxes $iterm] {
      if {$distance($node) < 1e18} {
        set place [expr {max($place, $distance($node) / $units)}]
      }
    }
    lappend load_places [list $iterm $place]
  }
  return [list $length $points $load_places]
}

# Point at a distance along a path of guide boxes, between box centres
proc path_point {path distance_name boxes place} {
  upvar 1 $distance_name distance
  for {set i 1} {$i < [llength $path]} {incr i} {
    set from [lindex $path [expr {$i - 1}]]
    set to [lindex $path $i]
    if {$place < $distance($from) || $place > $distance($to)} {
      continue
    }
    lassign [lindex $boxes $from] x0 y0 x1 y1 from_x from_y
    lassign [lindex $boxes $to] x0 y0 x1 y1 to_x to_y
    set along [expr {$place - $distance($from)}]
    set dx [expr {$to_x - $from_x}]
    set dy [expr {$to_y - $from_y}]
    if {$along <= abs($dx)} {
      return [list [expr {$from_x + ($dx < 0 ? -$along : $along)}] $from_y]
    }
    set along [expr {$along - abs($dx)}]
    return [list $to_x [expr {$from_y + ($dy < 0 ? -$along : $along)}]]
  }
  return ""
}

# Split the net of each driver that is at its largest size and still over a
# limit: a buffer halfway between the driver and the loads over the limit takes
# those loads, so that each half carries half the wire
proc buffer_electrical_violators {drivers} {
  global eco_buffer_cell eco_split_spacing
  set block [ord::get_db_block]
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -max_count 100000}
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      dict set over $pin_name 1
    }
  }
  set added 0
  set split_nets 0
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
    set load_iterms {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      set pin_name [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [dict exists $over $pin_name]} {
        lappend loads [get_pins $pin_name]
        lappend load_iterms $iterm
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
    set units [$block getDbUnitsPerMicron]
    lassign [split_point [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}] \
      [expr {$x / [llength $loads] / double($units)}] [expr {$y / [llength $loads] / double($units)}]] x y
    set points {}
    set load_places {}
    set on_route [route_split_points $net $output $load_iterms $eco_split_spacing]
    if {$on_route ne ""} {
      lassign $on_route route_length points load_places
    }
    if {[llength $points] == 0} {
      lassign [guide_point $net $x $y] x y
      set points [list [list $x $y 0]]
      puts "eco: split point of $name from the straight line, no path along its guides"
    } else {
      puts [format "eco: net of %s split at %d points along its %.0f um of guides" $name [llength $points] $route_length]
    }

    # Put the buffers in from the loads back to the driver, each taking the
    # one after it and the loads over the limit that lie beyond it along the
    # guides, so that no buffer drives more than one spacing of the route
    # With every such load on the last buffer, eco_split12414 drove 0.549 pF
    # at 1.114 ns of slew back along the route (runs/020).
    # Name the new nets apart from the buffers: a net and a cell of one name
    # make the netlist unreadable to Yosys and Verilator (runs/018)
    set net_name [plain_name [$net getName]]
    if {[llength $load_places] == 0} {
      foreach pin $loads {
        lappend load_places [list [sta::sta_to_db_pin $pin] 1e18]
      }
    }
    set taken {}
    set next_input ""
    foreach point [lreverse $points] {
      lassign $point x y place
      set load_pins {}
      if {$next_input ne ""} {
        lappend load_pins $next_input
      }
      foreach entry $load_places {
        lassign $entry iterm load_place
        set pin_name [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {$load_place >= $place && [lsearch -exact $taken $pin_name] < 0} {
          lappend load_pins [get_pins $pin_name]
          lappend taken $pin_name
        }
      }
      if {[llength $load_pins] == 0} {
        continue
      }
      set buffer [insert_buffer -buffer_cell $eco_buffer_cell -net $net_name -load_pins $load_pins \
        -location [list $x $y] -buffer_name eco_split -net_name eco_split_net]
      set next_input [get_pins [get_full_name $buffer]/A]
      incr added
      puts [format "eco: net of %s split by %s at (%.0f %.0f), %.0f um along its guides, for %d loads" \
        $name [get_full_name $buffer] $x $y $place [llength $load_pins]]
    }
    incr split_nets
  }
  puts "eco: $split_nets nets split by $added buffers"
}

# Point at a distance straight out from a pin across the nearest edge of its
# memory
proc pin_front {inst x y distance} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($units)}]
  set y0 [expr {[$box yMin] / double($units)}]
  set x1 [expr {[$box xMax] / double($units)}]
  set y1 [expr {[$box yMax] / double($units)}]
  set edges [list [list [expr {$x - $x0}] [expr {$x0 - $distance}] $y] \
    [list [expr {$x1 - $x}] [expr {$x1 + $distance}] $y] \
    [list [expr {$y - $y0}] $x [expr {$y0 - $distance}]] \
    [list [expr {$y1 - $y}] $x [expr {$y1 + $distance}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap x y
  return [list $x $y]
}

# Put a buffer at each memory output whose net is over a limit, taking every
# load, so that the memory drives only the short net to it
# A memory output can not be sized. On the route stage's wires of runs/018
# lane 1's dout1[29] drove 80 fF against its limit of 27.56 fF: its first
# load, a repair buffer of the global route stage, stood 80 um from the pin
# behind the held memory registers, and its route ran further round them.
# The buffer goes just outside the halo straight out from the pin. At the
# nearest guide box outside the halo it stood 76 um away, at the far end of
# the old route's loop, and the pin still drove 0.08 pF (runs/021).
proc buffer_macro_outputs {pins} {
  global eco_buffer_cell macro_halo macro_output_nets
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
    lassign [pin_front [$driver getInst] $x $y [expr {$macro_halo + 2.0}]] x y
    insert_buffer -buffer_cell $eco_buffer_cell -net [plain_name [$net getName]] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_pin -net_name eco_pin_net
    lappend macro_output_nets $net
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
# Rev B's buf_8 repeaters at most 300 um apart read at most 0.323 ns of slew
# at ss_100C_1v60 on their routed wires (runs/020)
set eco_split_spacing 300.0

remove_fillers

set diode_pins [dict create]
foreach key [dict keys $route_antenna_pins] {
  dict set diode_pins $key 1
}

# Two passes. The first repairs on the route stage's extracted wires, with
# placement estimates for its new nets, and routes; the second repairs on the
# extraction of that route and routes its changes. After the first pass alone
# the final stage read setup -0.344 ns at ss_100C_1v60 and hold -0.025 ns at
# ff_n40C_1v95 (runs/023), where the repair had estimated +0.055 and +0.030.
# The second pass extracts in a session of its own on the written database,
# since extraction leaves wires that the router refuses (see
# flow/eco_extract.tcl), and routes in this one.
set eco_passes 2
for {set eco_pass 1} {$eco_pass <= $eco_passes} {incr eco_pass} {
set tag [expr {$eco_pass == 1 ? "eco" : "eco_pass$eco_pass"}]
if {$eco_pass > 1} {
  write_db $build_dir/5_3_eco_pass[expr {$eco_pass - 1}].odb
  exec env ECO_EXTRACT_DB=$build_dir/5_3_eco_pass[expr {$eco_pass - 1}].odb ECO_EXTRACT_PREFIX=${tag} \
    openroad -no_init -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast typ} {
    read_spef -corner $corner $build_dir/5_3_${tag}_$corner.spef
  }
  report_stage $build_dir/5_3_${tag}_before.rpt $tag
  report_typical $tag
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

upsize_electrical_violators 4
buffer_electrical_violators $eco_at_largest
set macro_output_nets {}
if {$eco_pass == 1} {
  buffer_macro_outputs $eco_unfixable
}
estimate_parasitics -placement
foreach corner {slow fast typ} {
  read_spef -corner $corner $build_dir/5_3_${tag}_$corner.spef
}
report_stage $build_dir/5_3_${tag}_electrical.rpt ${tag}_electrical
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
# Hold repair inserts delay cells next to the endpoints, on short new nets
repair_timing -hold -hold_margin $hold_margin -verbose
report_stage $build_dir/5_3_${tag}_repaired.rpt ${tag}_repaired
report_typical ${tag}_repaired
report_check_types -max_slew -max_capacitance -violators -max_count 20

if {$eco_pass == 1} {
  set route_diodes [insert_antenna_diodes $route_antenna_pins]
  puts "eco: [llength $route_diodes] diodes for the route stage's antenna pins"
}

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

# Keep the route stage's guides, give the new nets their parent net's guides
# and join each changed pin to its net's guides, then route the nets of the
# changed cells again in detail beside the route stage's other wires
# A global route of the changed nets detoured them round lane 1's memory,
# where the route stage's guides leave no capacity: 182 nets on the split
# and pin buffers got 204 mm of guides for 44 mm of half-perimeter, up to
# 4.6 mm for one of 114 um, with 40 congestion rounds or none, and 157 mm
# with the layer adjustments taken off (runs/020). A fresh global route of
# every net detoured unchanged ones too, a 400 um net over 3 mm (runs/018).
# Without the global router the detailed route starts from the route stage's
# guides, as the route stage did, and the repair above keeps the wires that
# it was timed on.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  utl::error FLW 93 "The routed database holds no gcell grid."
}
set gcell_size [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set tech [[ord::get_db] getTech]
set guide_layers {}
foreach name {li1 met1 met2 met3 met4} {
  lappend guide_layers [$tech findLayer $name]
}

# Copy the guides of the net on a new buffer's input to the net on its
# output, which runs along the same route; a chain of new buffers takes a
# pass for each buffer
set copied 0
for {set copy_pass 1} {$copy_pass <= 100} {incr copy_pass} {
  set progress 0
  foreach inst $changed {
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output_net $net
      } elseif {[$iterm isInputSignal]} {
        set input_net $net
      }
    }
    if {$output_net eq "" || $input_net eq ""} {
      continue
    }
    if {[llength [$output_net getGuides]] > 0 || [llength [$input_net getGuides]] == 0} {
      continue
    }
    foreach guide [$input_net getGuides] {
      odb::dbGuide_create $output_net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }
    incr copied
    incr progress
  }
  if {$progress == 0} {
    break
  }
}

# Give each memory output net one rectangle of gcells from the pin to its
# buffer, since its old guides run the old route's loop; its buffer's output
# net took those guides above
foreach net $macro_output_nets {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set x0 ""
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$x0 eq ""} {
      lassign [list $pin_x $pin_y $pin_x $pin_y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $pin_x)}]
    set y0 [expr {min($y0, $pin_y)}]
    set x1 [expr {max($x1, $pin_x)}]
    set y1 [expr {max($y1, $pin_y)}]
  }
  set rect [odb::new_Rect [expr {($x0 / $gcell_size) * $gcell_size}] [expr {($y0 / $gcell_size) * $gcell_size}] \
    [expr {($x1 / $gcell_size + 1) * $gcell_size}] [expr {($y1 / $gcell_size + 1) * $gcell_size}]]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  puts [format "eco: %s guided straight from the pin over %.1f by %.1f um" [plain_name [$net getName]] \
    [expr {([$rect xMax] - [$rect xMin]) / double([$block getDbUnitsPerMicron])}] \
    [expr {([$rect yMax] - [$rect yMin]) / double([$block getDbUnitsPerMicron])}]]
}

# Join each pin of a changed cell to the nearest guide box of its net by a
# rectangle of gcells on every routing layer
proc join_to_guides {iterm} {
  global gcell_size guide_layers
  set net [$iterm getNet]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    utl::error FLW 92 "Net [$net getName] of the changed cell [[$iterm getInst] getName] has no guides to join."
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best_distance -1
  foreach guide $guides {
    set box [$guide getBox]
    set near_x [expr {min(max($pin_x, [$box xMin]), [$box xMax])}]
    set near_y [expr {min(max($pin_y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($near_x - $pin_x) + abs($near_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set target_x $near_x
      set target_y $near_y
    }
  }
  set x0 [expr {(min($pin_x, $target_x) / $gcell_size) * $gcell_size}]
  set y0 [expr {(min($pin_y, $target_y) / $gcell_size) * $gcell_size}]
  set x1 [expr {(max($pin_x, $target_x) / $gcell_size + 1) * $gcell_size}]
  set y1 [expr {(max($pin_y, $target_y) / $gcell_size + 1) * $gcell_size}]
  set rect [odb::new_Rect $x0 $y0 $x1 $y1]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

# Move a net's guides on the layer of its antenna violation and below to the
# two layers above it, except for one gcell at each pin, so that the route
# again climbs at the pin. A pin that still breaks the rule with a diode has a
# long wire on that layer, and a diode that the router joins through a higher
# layer does not count for it: after the first route of runs/023, three
# rounds put a diode at the same six pins, each over the rule on met1 alone.
# A cut layer, or the top guide layer, leaves nothing to lift to.
proc can_lift {layer_name} {
  global guide_layers
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
    [$layer getRoutingLevel] < [[lindex $guide_layers end] getRoutingLevel]}]
}
proc lift_guides {net layer_name} {
  global gcell_size guide_layers
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer $layer_name] getRoutingLevel]
  set upper {}
  foreach layer $guide_layers {
    if {[$layer getRoutingLevel] > $level && [llength $upper] < 2} {
      lappend upper $layer
    }
  }
  if {[llength $upper] == 0} {
    return 0
  }
  set lifted 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] > $level} {
      continue
    }
    set box [$guide getBox]
    foreach above $upper {
      odb::dbGuide_create $net $above $above $box 0
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {$pin_x < [$box xMin] || $pin_x > [$box xMax] || $pin_y < [$box yMin] || $pin_y > [$box yMax]} {
        continue
      }
      set x0 [expr {($pin_x / $gcell_size) * $gcell_size}]
      set y0 [expr {($pin_y / $gcell_size) * $gcell_size}]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 [expr {$x0 + $gcell_size}] [expr {$y0 + $gcell_size}]] 0
    }
    odb::dbGuide_destroy $guide
    incr lifted
  }
  return $lifted
}

set joined 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    join_to_guides $iterm
    incr joined
  }
}
puts "eco: guides copied to $copied new nets, $joined pins of changed cells joined to their nets' guides"

# Take out the wires of the nets on changed cells, and keep every other wire
# of the route stage. With every signal wire taken out and routed again, the
# first route left 16 violations after 24 iterations in one spot west of lane
# 1's memory (runs/022), where no cell had changed and the route stage had
# ended clean, and every round that routed their nets again made the spot
# worse; runs/021 had two met1 shorts left from its 50th iteration on. An
# earlier ECO that also kept the unchanged wires (runs/019) routed the changed
# nets globally first, which detoured them; here they keep the guides above.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $macro_output_nets {
  dict set touched [$net getName] $net
}
# Every net with a non-default rule is routed again too. Kept from the route
# stage, the router reworked the wires of 143 of the 202 clock nets with the
# trunk rule round its changes and left 113 of them open at a pin (sign-off
# routing and parasitics, runs/023); routed afresh in the ECO's own session,
# as the full routes of runs/018 did, they passed.
if {$eco_pass == 1} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: pass $eco_pass, $rerouted nets on changed cells routed again in detail, every other net keeps its wire"
if {$eco_pass == 1} {
  write_db $build_dir/5_3_eco_preroute.odb
}
check_placement -verbose

# Route in detail. The router's late iterations clear the last few
# violations slowly: after 24 iterations (70 minutes) 14 were left, and from
# there each eighth iteration took 15 to 26 minutes on two met1 shorts that it
# still had at iteration 50 (runs/021). The route therefore stops at 24, and
# the rounds below route the nets of any violation left again.
set first_route_end_iteration 24
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
  -droute_end_iter $first_route_end_iteration -verbose 1
write_db $build_dir/5_3_eco_routed.odb

# Repair the antennas left after the route, and route again, in rounds
# Each round puts diodes at the pins over the rule, legalizes them with every
# other cell locked, joins the diodes to their nets' guides, lifts the guides
# of the nets whose pins had a diode already, takes out the wires of all those
# nets and routes for at most 16 iterations, on the wires of the last route.
# A round with no antenna left routes again only.
# The repair is the ECO's own, not repair_antennas, which takes out the wires
# of every net that it treats and routes them again globally: after a clean
# first route, its 110 diodes and the new global routes of 97 nets left 22
# violations in the crowded spot west of lane 1's memory, and it took the
# rule off four clock nets (GRT-0273, runs/023). Taking out the wires of the
# nets named in violations and routing them again made that spot worse in
# every round (runs/022).
# The rounds stay in this session. Run in a session of its own on the
# written database, the router stopped with DRT-0206 (pins not reached) on
# nets that it had not touched (runs/022, runs/023), as the antenna stage of
# runs/019 had on 91 nets.
set finish_rounds 6
set finish_end_iteration 16
set antenna_nets -1
set violations -1
for {set round 1} {$round <= $finish_rounds} {incr round} {
  set antenna_nets [check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]
  set violations [route_violations $build_dir/5_3_eco_drc.rpt]
  puts "eco: pass $eco_pass round $round, $antenna_nets nets over the antenna rule, $violations route violations"
  if {$antenna_nets == 0 && $violations == 0} {
    break
  }
  if {$antenna_nets > 0} {
    # A pin that had a diode in an earlier round gets its net's guides lifted
    # instead, where a layer above the violation's is left
    set fresh [dict create]
    set repeated [dict create]
    dict for {key entry} [antenna_pins $build_dir/5_3_eco_antennas.rpt] {
      if {[dict exists $diode_pins $key] && [can_lift [lindex $entry 1]]} {
        dict set repeated $key $entry
      } else {
        dict set fresh $key $entry
        dict set diode_pins $key 1
      }
    }
    set diodes [insert_antenna_diodes $fresh]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {100 20}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach diode $diodes {
      set iterm [$diode findITerm DIODE]
      join_to_guides $iterm
      set net [$iterm getNet]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    set lifted_nets 0
    dict for {key entry} $repeated {
      lassign $key inst_name mterm_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\\" ""} $inst_name]]
      }
      set net [[$inst findITerm $mterm_name] getNet]
      set lifted [lift_guides $net [lindex $entry 1]]
      puts "eco: round $round, $inst_name/$mterm_name over the rule on [lindex $entry 1] again, $lifted guides of [$net getName] lifted"
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
        incr lifted_nets
      }
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: round $round, [llength $diodes] diodes, guides of $lifted_nets nets lifted, [llength $nets] nets routed again"
  }
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
    -droute_end_iter $finish_end_iteration -verbose 1
}
}

# Fill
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
