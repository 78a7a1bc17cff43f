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
# The delay cells sit between the port and the root buffer next to it, so
# that no delay cell drives a long wire.
proc balance_register_clock {} {
  global clock_balance_tolerance clock_delay_limit clock_root_buffers clock_path_delay_limit
  set block [ord::get_db_block]
  set port [$block findBTerm reg_clk]
  set location [in_microns [$clock_root_buffers(reg_clk) getLocation]]
  for {set added 0} {$added < $clock_delay_limit} {incr added} {
    # insert_buffer leaves the loads on the old net, so look the port's net up again
    set port_net [$port getNet]
    set arrivals [clock_arrivals]
    set core_latest [lindex [dict get $arrivals clk slow] 3]
    set register_latest [lindex [dict get $arrivals reg_clk slow] 3]
    set gap [expr {$core_latest - $register_latest}]
    puts "tree: clk latest [format %.3f $core_latest] ns, reg_clk latest [format %.3f $register_latest] ns at the slow corner"
    set cell [delay_cell_for $gap]
    set most 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] reg_clk] {
      set most [expr {max($most, [delay_cells_above [[sta::sta_to_db_pin $pin] getNet]])}]
    }
    if {$gap < $clock_balance_tolerance || $cell eq "" || $most >= $clock_path_delay_limit} {
      break
    }
    insert_buffer -buffer_cell $cell -net [$port_net getName] -location $location -buffer_name reg_clk_delay_$added
    estimate_parasitics -placement
  }
  if {$added == $clock_delay_limit} {
    utl::error FLW 50 "reg_clk is still [format %.3f $gap] ns early after $added delay cells."
  }
  puts "tree: $added delay cells at the reg_clk root"
}

# Delay cells of the ladder on the path from the clock pin down to a net
proc delay_cells_above {net} {
  global clock_delay_ladder
  set ladder [dict values $clock_delay_ladder]
  set count 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[lsearch -exact $ladder [[$driver getMaster] getName]] >= 0} {
      incr count
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $count
}

# The largest delay cell of the ladder whose delay fits into the gap, else an
# empty string, so that no delay cell makes a sink the latest
proc delay_cell_for {gap} {
  global clock_delay_ladder
  foreach {delay cell} $clock_delay_ladder {
    if {$gap >= $delay} {
      return $cell
    }
  }
  return ""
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

# Centre of the given instances, in database units
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Location in microns for insert_buffer
proc in_microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}

# STA pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Sort the ungated sinks of a clock net into clusters by placement group
# A group with fewer than clock_cluster_least sinks joins the nearest cluster.
proc free_sink_clusters {net} {
  global clock_cluster_least
  set clusters {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set group [register_group [$inst getName]]
    if {$group eq ""} {
      set group control
    }
    dict lappend clusters $group $iterm
  }
  foreach group [dict keys $clusters] {
    set iterms [dict get $clusters $group]
    if {[llength $iterms] >= $clock_cluster_least || [dict size $clusters] == 1} {
      continue
    }
    lassign [centre_of [lmap iterm $iterms {$iterm getInst}]] x y
    set nearest ""
    foreach other [dict keys $clusters] {
      set other_iterms [dict get $clusters $other]
      if {$other eq $group || [llength $other_iterms] < $clock_cluster_least} {
        continue
      }
      lassign [centre_of [lmap iterm $other_iterms {$iterm getInst}]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest ne ""} {
      dict lappend clusters $nearest {*}$iterms
      dict unset clusters $group
    }
  }
  return $clusters
}

# Give a clock net's gates and free sink clusters a head each, in the middle
# of its own sinks
# A gate moves to the centre of the registers that it drives. Each cluster of
# free sinks gets a clock buffer at its centre, which stands at the level of
# the gates, so that gated and free sinks see the same number of stages.
proc place_clock_heads {clock} {
  global clock_stand_in
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set heads {}

  # Move each gate among its registers
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach sink [$gated_net getITerms] {
      if {![$sink isOutputSignal]} {
        lappend sinks [$sink getInst]
      }
    }
    lassign [centre_of $sinks] x y
    $gate setLocation $x $y
    lappend heads $gate [$gated_net getName]
    puts [format "tree: gate %s to (%.0f %.0f) among its %d sinks" [plain_name [$gate getName]] \
      {*}[in_microns [list $x $y]] [llength $sinks]]
  }

  # Put a small buffer at the centre of each free cluster in place of a gate,
  # so that free and gated sinks see the same cells below the branch
  dict for {group iterms} [free_sink_clusters $net] {
    set centre [centre_of [lmap iterm $iterms {$iterm getInst}]]
    set name ${clock}_free_$group
    set buffer [insert_buffer -buffer_cell $clock_stand_in -net [$net getName] \
      -load_pins [lmap iterm $iterms {sta_pin $iterm}] -location [in_microns $centre] \
      -buffer_name ${name}_stand_in -net_name $name]
    set inst [sta::sta_to_db_inst $buffer]
    lappend heads $inst [[[$inst findITerm X] getNet] getName]
    puts [format "tree: free %s sinks of %s under a head at (%.0f %.0f)" [llength $iterms] $group {*}[in_microns $centre]]
  }
  return $heads
}

# Drive every head of a clock by a branch buffer at the hub, and the branches
# by a root buffer at the clock pin
# The hub is the middle of the heads' bounding box, so that the longest branch
# is as short as it can be. Each branch buffer drives one wire to its head, and
# the root buffer drives the trunk to the hub.
proc build_clock_top {clock heads} {
  global clock_root_buffer clock_branch_buffer clock_top_cells clock_root_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm $clock]
  set net [$port getNet]

  # Find the hub
  set xs {}
  set ys {}
  foreach {head root} $heads {
    lassign [$head getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set hub [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  puts [format "tree: %s hub at (%.0f %.0f)" $clock {*}[in_microns $hub]]

  # Add a branch buffer for each head
  foreach {head root} $heads {
    set input [$head findITerm [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set name ${clock}_branch_[plain_name [$head getName]]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [insert_buffer -buffer_cell $clock_branch_buffer -net [$net getName] \
      -load_pins [list [sta_pin $input]] -location [in_microns $hub] -buffer_name ${name}_buffer -net_name $name]
    lappend clock_top_cells [sta::sta_to_db_inst $buffer] $head
  }

  # Buffer the port next to its pin, inside the core
  set net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {double(min(max([$pin_box xMin], [$core xMin] + 5 * $dbu), [$core xMax] - 20 * $dbu)) / $dbu}]
  set y [expr {double(min(max([$pin_box yMin], [$core yMin] + 5 * $dbu), [$core yMax] - 20 * $dbu)) / $dbu}]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [sta_pin $iterm]
  }
  set root_buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -load_pins $loads \
    -location [list $x $y] -buffer_name ${clock}_root_buffer -net_name ${clock}_trunk]
  set root_inst [sta::sta_to_db_inst $root_buffer]
  lappend clock_top_cells $root_inst
  set clock_root_buffers($clock) $root_inst
  puts "tree: [expr {[llength $heads] / 2}] $clock branches from the hub, root buffer at the $clock pin"
}

# Keep the distribution's cells where legalizing put them
proc hold_clock_top {} {
  global clock_top_cells
  foreach inst $clock_top_cells {
    $inst setPlacementStatus FIRM
  }
  puts "tree: [llength $clock_top_cells] cells of the distribution held in place"
}

# Split located items {x y payload} into the given number of groups of about
# equal size, cutting along the longer side each time
proc split_by_place {items groups} {
  if {$groups <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first / $groups))}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_by_place [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Cut located items {x y payload} into groups of at most max_count items whose
# bounding box has a half perimeter of at most max_span (database units)
# A group over the count is cut at its median along the longer side. A group
# only over the span is cut at the widest gap along that side, so that a few
# outlying sinks get a buffer of their own rather than stretch a whole group.
proc cluster_by_place {items max_count max_span} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $width + $height <= $max_span} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  if {[llength $items] > $max_count} {
    set cut [expr {[llength $sorted] / 2}]
  } else {
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [cluster_by_place [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_span] \
    [cluster_by_place [lrange $sorted $cut end] $max_count $max_span]]
}

# Centre of located items
proc centre_of_items {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A unit gate, or the small buffer that stands in for one ahead of free sinks
proc is_head {inst} {
  global clock_stand_in
  set master [[$inst getMaster] getName]
  return [expr {[string match *sdlclkp* $master] || $master eq $clock_stand_in}]
}

# Build the local tree below a head: leaf buffers over clusters of nearby
# sinks, middle buffers over nearby leaves, and drivers next to the gate or
# its stand-in, one over each cluster of middles
# Every sink then sits three stages below its head's input. Leaves and middles
# are cut by count and span, so that sinks placed away from the rest of their
# unit (the memory registers at the memory pins) get buffers of their own. The
# drivers stand at the gate, so that the gate itself drives no long wire.
proc build_local_tree {net_name} {
  global clock_stand_in clock_leaf_size clock_leaf_span clock_middle_fanout clock_middle_span
  global clock_driver_fanout clock_driver_span
  global clock_leaf_buffer clock_middle_buffer clock_gate_driver
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set gate ""
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[is_head [$iterm getInst]]} {
        set gate [$iterm getInst]
      }
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }

  # Cluster the sinks into leaves, the leaves into middles, and the middles
  # below a gate into driver groups
  set leaves [cluster_by_place $items $clock_leaf_size [expr {$clock_leaf_span * $dbu}]]
  set leaf_items {}
  set index 0
  foreach leaf $leaves {
    lappend leaf_items [list {*}[centre_of_items $leaf] $index]
    incr index
  }
  set middles [cluster_by_place $leaf_items $clock_middle_fanout [expr {$clock_middle_span * $dbu}]]
  set middle_items {}
  set index 0
  foreach middle $middles {
    lappend middle_items [list {*}[centre_of_items $middle] $index]
    incr index
  }
  if {$gate ne ""} {
    set drivers [cluster_by_place $middle_items $clock_driver_fanout [expr {$clock_driver_span * $dbu}]]
  } else {
    set drivers [list $middle_items]
  }

  # Sink pins below each middle
  set sinks_of_middle {}
  foreach middle $middles {
    set pins {}
    foreach leaf_item $middle {
      foreach item [lindex $leaves [lindex $leaf_item 2]] {
        lappend pins [sta_pin [lindex $item 2]]
      }
    }
    lappend sinks_of_middle $pins
  }

  # Insert the drivers, then the middles below each, then the leaves
  set driver_index 0
  foreach driver $drivers {
    set feed $net_name
    if {$gate ne ""} {
      set pins {}
      foreach middle_item $driver {
        lappend pins {*}[lindex $sinks_of_middle [lindex $middle_item 2]]
      }
      set buffer [insert_buffer -buffer_cell $clock_gate_driver -net $net_name -load_pins $pins \
        -location [in_microns [$gate getLocation]] -buffer_name ${net_name}_driver \
        -net_name ${net_name}_d$driver_index]
      set feed [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
    }
    foreach middle_item $driver {
      set middle_index [lindex $middle_item 2]
      set middle [lindex $middles $middle_index]
      set middle_buffer [insert_buffer -buffer_cell $clock_middle_buffer -net $feed \
        -load_pins [lindex $sinks_of_middle $middle_index] -location [in_microns [centre_of_items $middle]] \
        -buffer_name ${net_name}_middle -net_name ${net_name}_m$middle_index]
      set middle_net [[[[sta::sta_to_db_inst $middle_buffer] findITerm X] getNet] getName]
      set leaf_index 0
      foreach leaf_item $middle {
        set leaf [lindex $leaves [lindex $leaf_item 2]]
        insert_buffer -buffer_cell $clock_leaf_buffer -net $middle_net \
          -load_pins [lmap item $leaf {sta_pin [lindex $item 2]}] \
          -location [in_microns [centre_of_items $leaf]] -buffer_name ${net_name}_leaf \
          -net_name ${net_name}_m${middle_index}_l$leaf_index
        incr leaf_index
      }
    }
    incr driver_index
  }
  puts [format "tree: %s, %d sinks on %d leaves below %d middle buffers and %d drivers" $net_name \
    [llength $items] [llength $leaves] [llength $middles] [expr {$gate ne "" ? [llength $drivers] : 0}]]
}

# Clock nets above the leaf level: nets of the clock network, traced from the
# clock ports through buffers, delay cells and gates, whose loads are all such
# cells
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  array set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *sdlclkp* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[is_clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
      } else {
        set leaf 1
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Route every clock net above the leaves on met3 and met4 with double width
# and spacing
# The router keeps only nets with a non-default rule inside the clock layers.
# Driver and middle nets with the default rule took up to 760 um of met1 and
# met2 each at the memory pin rows (runs/016), where one such stage read
# 1.207 ns once extracted.
proc apply_trunk_rule {} {
  global clock_trunk_rule
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $clock_trunk_rule]
  set count 0
  foreach net [clock_trunk_nets] {
    $net setSigType CLOCK
    $net setNonDefaultRule $rule
    incr count
  }
  puts "tree: rule $clock_trunk_rule on $count clock nets above the leaves"
}

# Branch of the clk distribution that a net lies below, or an empty string
proc branch_of_net {net} {
  global branch_of
  set name [$net getName]
  if {[info exists branch_of($name)]} {
    return $branch_of($name)
  }
  set branch ""
  if {[regexp {^(reg_)?clk_branch_} $name]} {
    set branch $name
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach input {A CLK} {
          set input_term [$inst findITerm $input]
          if {$input_term ne "NULL" && [$input_term getNet] ne "NULL"} {
            set branch [branch_of_net [$input_term getNet]]
            break
          }
        }
      }
    }
  }
  set branch_of($name) $branch
  return $branch
}

# Delay each early branch at its head, up to the latest branch of either
# clock, so that reg_clk's branches meet clk's latest branch too
# A delay cell goes at the head's input, next to the head, so that no delay
# cell drives a branch wire. The latest branch gets none.
proc balance_clock_branches {} {
  global branch_of clock_balance_tolerance clock_delay_limit clock_path_delay_limit
  set block [ord::get_db_block]
  for {set round 1} {$round <= $clock_delay_limit} {incr round} {
    array unset branch_of

    # Latest slow-corner arrival below each branch, over both clocks
    set latest_of {}
    dict for {clock pins} [::clock_arrival::latencies] {
      dict for {pin corners} $pins {
        set branch [branch_of_net [[sta::sta_to_db_pin $pin] getNet]]
        if {$branch eq ""} {
          continue
        }
        set time [expr {[dict get $corners slow] * 1e9}]
        if {![dict exists $latest_of $branch] || $time > [dict get $latest_of $branch]} {
          dict set latest_of $branch $time
        }
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $latest_of]]

    # Delay each early branch at its head, up to two delay cells on its path
    set added 0
    dict for {branch time} $latest_of {
      set gap [expr {$latest - $time}]
      set cell [delay_cell_for $gap]
      if {$gap < $clock_balance_tolerance || $cell eq ""} {
        continue
      }
      set net [$block findNet $branch]
      if {[delay_cells_above $net] >= $clock_path_delay_limit} {
        puts [format "tree: %s %.3f ns early, already %d delay cells above it" $branch $gap $clock_path_delay_limit]
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set head_input $iterm
        }
      }
      set location [in_microns [[$head_input getInst] getLocation]]
      insert_buffer -buffer_cell $cell -net $branch -load_pins [list [sta_pin $head_input]] \
        -buffer_name clock_branch_delay -location $location
      incr added
      puts [format "tree: %s %.3f ns early, %s at its head" $branch $gap $cell]
    }
    puts "tree: branch round $round, $added delay cells on [dict size $latest_of] branches"
    if {$added == 0} {
      return
    }
    estimate_parasitics -placement
  }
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
  global clock_leaf_target clock_leaf_ceiling clock_balance_tolerance clock_delay_limit clock_delay_fanout
  global clock_path_delay_limit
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
      set cell [delay_cell_for $gap]
      if {$gap < $clock_balance_tolerance || $cell eq ""} {
        continue
      }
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
      if {[delay_cells_above $net] >= $clock_path_delay_limit} {
        continue
      }
      set location [$driver getLocation]
      set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
      if {$buffered && [llength $sink_pins] > $clock_delay_fanout} {
        puts "tree: [llength $sink_pins] sinks on $name beside buffers, too many for a delay cell"
        continue
      }
      if {$buffered} {
        # The net also feeds buffers further down, which must keep their
        # timing: delay only the sinks on it, from their middle
        set sinks [lmap pin $sink_pins {[sta::sta_to_db_pin $pin] getInst}]
        insert_buffer -buffer_cell $cell -net $name -load_pins $sink_pins \
          -buffer_name clock_delay -location [in_microns [centre_of $sinks]]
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

# Nets of a local tree that feed its middle buffers, each with its driver:
# the head's own net, or the nets behind the gate drivers where the head is a
# gate
proc middle_level_nets {root} {
  set net [[ord::get_db_block] findNet $root]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[is_head $driver]} {
    return [lmap inst $loads {list [[$inst findITerm X] getNet] $inst}]
  }
  return [list [list $net $driver]]
}

# Hang each memory clock pin on the nearest register leaf of its own tree
# A pin further than clock_memory_reach from every leaf buffer gets a middle
# and a leaf buffer of its own next to it, on the net that feeds its tree's
# middle buffers, so that it keeps the registers' depth without a long leaf
# wire.
proc attach_memory_clocks {} {
  global detached_memory_clocks clock_memory_reach clock_middle_buffer clock_leaf_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
    set name [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {$best_distance <= $clock_memory_reach * $dbu} {
      $iterm connect $best
      puts [format "tree: %s on %s, %.0f um from its driver" $name [plain_name [$best getName]] \
        [expr {$best_distance / double($dbu)}]]
      continue
    }

    # Give the pin a middle buffer next to the least loaded driver of its tree
    # and a leaf buffer beside the pin, just outside the halo, so that the long
    # wire hangs on the pin's own middle rather than on the driver's net
    set feed ""
    foreach entry [middle_level_nets $root] {
      lassign $entry net driver
      set load_count [llength [$net getITerms]]
      if {$feed eq "" || $load_count < $feed_count} {
        lassign $entry feed feed_driver
        set feed_count $load_count
      }
    }
    $iterm connect $feed
    set core [[ord::get_db_block] getCoreArea]
    set reach [expr {15 * $dbu}]
    set sides [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
      [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    set x $pin_x
    set y $pin_y
    switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
      0 { set x [expr {[$box xMin] - $reach - 10 * $dbu}] }
      1 { set x [expr {[$box xMax] + $reach}] }
      2 { set y [expr {[$box yMin] - $reach}] }
      3 { set y [expr {[$box yMax] + $reach}] }
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 20 * $dbu)}]
    set location [in_microns [list $x $y]]
    set middle [insert_buffer -buffer_cell $clock_middle_buffer -net [$feed getName] \
      -load_pins [list [sta_pin $iterm]] -location [in_microns [$feed_driver getLocation]] \
      -buffer_name memory_clock_middle \
      -net_name memory_clock_middle]
    insert_buffer -buffer_cell $clock_leaf_buffer -net [[[sta::sta_to_db_inst $middle] findITerm X] getNet] \
      -load_pins [list [sta_pin $iterm]] -location $location -buffer_name memory_clock_leaf \
      -net_name memory_clock_leaf
    puts [format "tree: %s %.0f um from the nearest leaf, own buffers at (%.0f %.0f) on %s" $name \
      [expr {$best_distance / double($dbu)}] {*}$location [plain_name [$feed getName]]]
  }
}
