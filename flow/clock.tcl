# Clock tree procedures

# Register clock arrivals per clock and corner: count, least, mean, largest, in ns
proc clock_arrivals {} {
  set result {}
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set count [llength $values]
      set least [expr {[tcl::mathfunc::min {*}$values] * 1e9}]
      set largest [expr {[tcl::mathfunc::max {*}$values] * 1e9}]
      set mean [expr {[dict get $means $corner] * 1e9}]
      dict set result $clock $corner [list $count $least $mean $largest]
    }
  }
  return $result
}

# Write the arrivals to the tree report and the log
proc report_clock_balance {report_file title {append ""}} {
  set report [open $report_file [expr {$append eq "-append" ? "a" : "w"}]]
  puts $report "# $title"
  puts $report [format "%-8s %-5s %6s %8s %8s %8s %8s" clock corner sinks least mean largest skew]
  dict for {clock corners} [clock_arrivals] {
    dict for {corner figures} $corners {
      lassign $figures count least mean largest
      set line [format "%-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $least $mean $largest [expr {$largest - $least}]]
      puts $report $line
      puts "tree ($title): $line"
    }
  }
  puts $report ""
  close $report
}

# Delay the reg_clk root until its latest arrival is within the tolerance of
# clk's latest, so that neither clock sets the insertion alone
# A root buffer next to the port drives the tree, and the delay cells sit
# between the port and that buffer, so that no delay cell drives a long wire.
proc balance_register_clock {} {
  global clock_root_buffer clock_balance_tolerance clock_delay_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm reg_clk]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {double(min(max([$pin_box xMin], [$core xMin] + 5 * $dbu), [$core xMax] - 20 * $dbu)) / $dbu}]
  set y [expr {double(min(max([$pin_box yMin], [$core yMin] + 5 * $dbu), [$core yMax] - 20 * $dbu)) / $dbu}]
  insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] \
    -location [list $x $y] -buffer_name reg_clk_root_buffer -net_name reg_clk_root
  estimate_parasitics -placement
  for {set added 0} {$added < $clock_delay_limit} {incr added} {
    # insert_buffer leaves the loads on the old net, so look the port's net up again
    set port_net [$port getNet]
    set arrivals [clock_arrivals]
    set core_latest [lindex [dict get $arrivals clk slow] 3]
    set register_latest [lindex [dict get $arrivals reg_clk slow] 3]
    set gap [expr {$core_latest - $register_latest}]
    puts "tree: clk latest [format %.3f $core_latest] ns, reg_clk latest [format %.3f $register_latest] ns at the slow corner"
    if {$gap < $clock_balance_tolerance} {
      break
    }
    set cell [delay_cell_for $gap]
    insert_buffer -buffer_cell $cell -net [$port_net getName] \
      -location [list $x $y] -buffer_name reg_clk_delay_$added
    estimate_parasitics -placement
  }
  if {$added == $clock_delay_limit} {
    utl::error FLW 50 "reg_clk is still [format %.3f $gap] ns early after $added delay cells."
  }
  puts "tree: $added delay cells at the reg_clk root"
}

# The largest delay cell of the ladder whose light-load delay at the slow
# corner fits into the gap, else the smallest
proc delay_cell_for {gap} {
  global clock_delay_ladder
  foreach {delay cell} $clock_delay_ladder {
    if {$gap >= $delay} {
      return $cell
    }
  }
  return [lindex $clock_delay_ladder end]
}

# Leaf target: the latest slow-corner arrival of clk less the skew goal, so
# that only leaves earlier than that get delay cells; no delay cell may take a
# sink past the latest arrival itself, the ceiling
proc set_leaf_target {} {
  global clock_leaf_target clock_leaf_ceiling clock_skew_goal
  set latest [lindex [dict get [clock_arrivals] clk slow] 3]
  set clock_leaf_target [expr {$latest - $clock_skew_goal}]
  set clock_leaf_ceiling $latest
  puts "tree: leaf target [format %.3f $clock_leaf_target] ns, [format %.3f $latest] ns less the skew goal of $clock_skew_goal ns"
}

# Move cells that the tree builder put outside the rows back inside the core
# It puts buffers next to memory clock pins on the core's edge, beyond the last row.
proc pull_into_core {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "tree: $moved cells moved inside the core"
}

# Drive the unit clock gates and the free clk sinks from one hub
# The tree builder otherwise puts the gates on one tree with the far memory
# clock pins, six levels below the port, and moves each gate to its loads.
# Here a root buffer by the port feeds the gates and a trunk buffer for the
# free sinks at the hub. Each gate drives a trunk buffer of its own, since its
# subtree may start a millimetre away. The builder then makes one tree below
# each trunk. It skips a net that a clock buffer drives, so the trunks are
# plain buffers until swap_trunk_buffers.
proc build_clock_top {} {
  global clock_root_buffer clock_trunk_buffer clock_hub
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set hub_x [expr {[$core xMin] + int([lindex $clock_hub 0] * [$core dx])}]
  set hub_y [expr {[$core yMin] + int([lindex $clock_hub 1] * [$core dy])}]
  set port [$block findBTerm clk]
  set port_net [$port getNet]

  # Sort the port's loads into gates and free sinks
  set gates {}
  set free_pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend free_pins [get_pins [plain_name [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  puts "tree: [llength $gates] unit clock gates, [llength $free_pins] free clk sinks"

  # Put the gates in one row at the hub
  set x $hub_x
  foreach gate $gates {
    $gate setLocation $x $hub_y
    set x [expr {$x + [[$gate getMaster] getWidth] + 30 * $dbu}]
  }

  # Add a trunk buffer after each gate and one for the free sinks
  set trunks {}
  set x $hub_x
  set y [expr {double($hub_y) / $dbu + 5.44}]
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    lappend trunks [insert_buffer -buffer_cell $clock_trunk_buffer -net [$gate_net getName] \
      -location [list [expr {double($x) / $dbu}] $y] -buffer_name [$gate_net getName]_trunk]
    set x [expr {$x + [[$gate getMaster] getWidth] + 30 * $dbu}]
  }
  lappend trunks [insert_buffer -buffer_cell $clock_trunk_buffer -net [$port_net getName] -load_pins $free_pins \
    -location [list [expr {double($x) / $dbu}] $y] -buffer_name clk_free_trunk -net_name clk_free]

  # Buffer the port next to its pin
  set hub_pins {}
  foreach iterm [$port_net getITerms] {
    lappend hub_pins [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set near_port [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu + 5.44}]]
  set root_buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] -load_pins $hub_pins \
    -location $near_port -buffer_name clk_root_buffer -net_name clk_root]
  lappend trunks $root_buffer

  # A repeater halfway to the hub, so that the root buffer's long wire reaches
  # the gates with an edge within the slew limit
  set root_net [[[sta::sta_to_db_inst $root_buffer] findITerm X] getNet]
  set middle [list [expr {([lindex $near_port 0] + double($hub_x) / $dbu) / 2}] \
    [expr {([lindex $near_port 1] + double($hub_y) / $dbu) / 2}]]
  lappend trunks [insert_buffer -buffer_cell $clock_root_buffer -net [$root_net getName] \
    -location $middle -buffer_name clk_hub_repeater -net_name clk_hub]

  # Name the trees below the trunks, and note what hold_clock_top keeps
  global clock_top_cells
  set clock_top_cells $gates
  set roots {}
  foreach trunk $trunks {
    set inst [sta::sta_to_db_inst $trunk]
    lappend clock_top_cells $inst
    if {[[$inst getMaster] getName] eq $clock_trunk_buffer} {
      lappend roots [[[$inst findITerm X] getNet] getName]
    }
  }
  set register_net [[$block findBTerm reg_clk] getNet]
  lappend roots [$register_net getName]

  # Give each clock gate on reg_clk a tree of its own below it
  foreach iterm [$register_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend clock_top_cells $inst
      lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  return $roots
}

# Keep the gates, trunks and root buffer where legalizing put them
proc hold_clock_top {} {
  global clock_top_cells
  foreach inst $clock_top_cells {
    $inst setPlacementStatus FIRM
  }
  puts "tree: [llength $clock_top_cells] cells of the tree's top held in place"
}

# Give the trunks clock buffers once the builder is done
proc swap_trunk_buffers {} {
  global clock_trunk_buffer clock_root_buffer
  set block [ord::get_db_block]
  set clock_master [[ord::get_db] findMaster $clock_root_buffer]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_trunk_buffer && [string match *_trunk* [$inst getName]]} {
      $inst swapMaster $clock_master
      incr swapped
    }
  }
  puts "tree: $swapped trunk buffers made clock buffers"
}

# A buffer of the tree, as against a sink
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [string match *__buf_* $master]}]
}

# Delay every leaf net whose sinks arrive early, up to the target latency
# The memories' clock pins sit one or two levels above the registers of their
# unit, and the register clock tree is shallower than the core clock tree.
proc balance_clock_leaves {} {
  global clock_leaf_target clock_leaf_ceiling clock_balance_tolerance clock_delay_limit
  set block [ord::get_db_block]
  for {set round 1} {$round <= $clock_delay_limit} {incr round} {
    # Mean slow-corner arrival of the sinks on each leaf net
    set leaves {}
    foreach {clock pins} [::clock_arrival::latencies] {
      dict for {pin corners} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] [expr {[dict get $corners slow] * 1e9}]
      }
    }

    # Add one delay cell at the head of each early leaf net
    set added 0
    dict for {name times} $leaves {
      # Raise the mean to the target, but no sink above the ceiling
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set largest [tcl::mathfunc::max {*}$times]
      set gap [expr {min($clock_leaf_target - $mean, $clock_leaf_ceiling - $largest)}]
      if {$gap < $clock_balance_tolerance} {
        continue
      }
      set cell [delay_cell_for $gap]
      set net [$block findNet $name]
      set driver ""
      set sink_pins {}
      set buffered 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[is_clock_buffer $inst]} {
          set buffered 1
        } else {
          lappend sink_pins [get_pins [plain_name [$inst getName]]/[[$iterm getMTerm] getName]]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
      }
      set location [$driver getLocation]
      set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
      if {$buffered} {
        # The net also feeds buffers further down, which must keep their
        # timing: delay only the sinks on it
        insert_buffer -buffer_cell $cell -net $name -load_pins $sink_pins \
          -buffer_name clock_delay -location $location
      } else {
        # Delay the leaf buffer's input, so that the buffer still drives the sinks
        set input [$driver findITerm A]
        insert_buffer -buffer_cell $cell -net [[$input getNet] getName] \
          -load_pins [get_pins [plain_name [$driver getName]]/A] -buffer_name clock_delay \
          -location $location
      }
      incr added
    }
    puts "tree: round $round, $added delay cells on [dict size $leaves] leaf nets"
    if {$added == 0} {
      return
    }
    estimate_parasitics -placement
  }
  utl::warn FLW 53 "Leaf balancing stopped after $clock_delay_limit rounds."
}

# Take the memory clock pins off the tree roots before the builder runs
# With memories on a root net, the builder splits it into a memory tree and a
# register tree, puts one more buffer ahead of the register tree and delays
# the memory tree by a chain of buffers to match. Each memory pin is hung on
# the nearest leaf of its own tree afterwards instead.
proc detach_memory_clocks {roots} {
  global detached_memory_clocks
  set block [ord::get_db_block]
  set detached_memory_clocks {}
  foreach root $roots {
    set net [$block findNet $root]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        lappend detached_memory_clocks [list $iterm $root]
      }
    }
  }
  foreach entry $detached_memory_clocks {
    [lindex $entry 0] disconnect
  }
  puts "tree: [llength $detached_memory_clocks] memory clock pins taken off the roots"
}

# Nets below a root that drive register clock pins, with their drivers
proc tree_leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver ""
    set has_register 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf* $master] || [string match *clkdlybuf* $master] || [string match *__buf_* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set has_register 1
      }
    }
    if {$has_register && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Hang each memory clock pin on the nearest register leaf of its own tree
proc attach_memory_clocks {} {
  global detached_memory_clocks
  foreach entry $detached_memory_clocks {
    lassign $entry iterm root
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best ""
    set best_distance 0
    foreach leaf [tree_leaf_nets $root] {
      lassign $leaf net driver
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 54 "No register leaf below $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    $iterm connect $best
    puts [format "tree: %s/%s on %s, %.0f um from its driver" [plain_name [[$iterm getInst] getName]] \
      [[$iterm getMTerm] getName] [plain_name [$best getName]] [expr {$best_distance / 1000.0}]]
  }
}
