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

# Delay the reg_clk root until its mean arrival is within the tolerance of clk's
proc balance_register_clock {} {
  global clock_delay_cell clock_fine_delay_cell clock_balance_tolerance clock_delay_limit
  set block [ord::get_db_block]
  set port_net [[$block findBTerm reg_clk] getNet]
  for {set added 0} {$added < $clock_delay_limit} {incr added} {
    set arrivals [clock_arrivals]
    set core [lindex [dict get $arrivals clk slow] 2]
    set register [lindex [dict get $arrivals reg_clk slow] 2]
    set gap [expr {$core - $register}]
    puts "tree: clk mean [format %.3f $core] ns, reg_clk mean [format %.3f $register] ns at the slow corner"
    if {$gap < $clock_balance_tolerance} {
      break
    }

    # Put the next delay cell right after the port, ahead of the tree
    set root [lindex [$port_net getITerms] 0]
    set location [[$root getInst] getLocation]
    set cell [expr {$gap > 0.75 ? $clock_delay_cell : $clock_fine_delay_cell}]
    insert_buffer -buffer_cell $cell -net [$port_net getName] \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name reg_clk_delay_$added
    estimate_parasitics -placement
  }
  if {$added == $clock_delay_limit} {
    utl::error FLW 50 "reg_clk is still [format %.3f $gap] ns early after $added delay cells."
  }
  puts "tree: $added delay cells at the reg_clk root"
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
  lappend trunks [insert_buffer -buffer_cell $clock_root_buffer -net [$port_net getName] -load_pins $hub_pins \
    -location $near_port -buffer_name clk_root_buffer -net_name clk_root]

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

# Delay every leaf net whose sinks arrive early, up to the target latency
# The memories' clock pins sit one or two levels above the registers of their
# unit, and the register clock tree is shallower than the core clock tree.
proc balance_clock_leaves {} {
  global clock_leaf_target clock_balance_tolerance clock_delay_cell clock_fine_delay_cell clock_delay_limit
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
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set gap [expr {$clock_leaf_target - $mean}]
      if {$gap < $clock_balance_tolerance} {
        continue
      }
      set cell [expr {$gap > 0.75 ? $clock_delay_cell : $clock_fine_delay_cell}]
      set net [$block findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        continue
      }

      # Delay the leaf buffer's input, so that the buffer still drives the sinks
      set input [$driver findITerm A]
      set location [$driver getLocation]
      insert_buffer -buffer_cell $cell -net [[$input getNet] getName] \
        -load_pins [get_pins [plain_name [$driver getName]]/A] -buffer_name clock_delay \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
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
