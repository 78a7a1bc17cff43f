# Unit placement regions

# Placement group of a register, from its unit's instance name, or an empty
# string for a register that may go anywhere
# The register block's TX model taps go with the TX unit, whose tap select
# reads all 512 of them in every frame.
# The RX delay memory's wrapper sits in the west column with the received
# inputs, apart from the rest of the subtractor at the east end of the channel.
proc register_group {name} {
  set name [plain_name $name]
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> index]} {
    return lane$index
  }
  foreach {pattern group} {
    u_regs.taps* tx
    u_sub.u_mem.* west
    u_blk.* west
    u_tx.* tx
    u_ref.* reference
    u_sub.* subtractor
    u_regs.* registers
    u_frame.* frame
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

# A cell that fans out into the data inputs of one group's registers only
proc is_unit_logic {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE" && ![string match *__df* $name] && ![string match *__sdf* $name] \
    && ![string match *sdlclkp* $name] && ![string match *conb* $name]}]
}

# Sort every register and the logic ahead of it into the placement groups
# Logic is traced back from the registers' data inputs. A cell that reaches
# the registers of two groups, and every cell that reaches none, stays free.
proc sort_into_groups {} {
  set block [ord::get_db_block]
  array set groups_of {}
  set front {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_unit_logic $master] || [string match *sdlclkp* [$master getName]]} {
      continue
    }
    set group [register_group [$inst getName]]
    if {$group ne ""} {
      set groups_of($inst) [list $group]
      lappend front $inst $group
    }
  }

  # Walk back through the logic, one level a pass
  while {[llength $front] > 0} {
    set next {}
    foreach {inst group} $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          if {![is_unit_logic [$cell getMaster]]} {
            continue
          }
          if {![info exists groups_of($cell)]} {
            set groups_of($cell) [list $group]
          } elseif {[lsearch -exact $groups_of($cell) $group] < 0} {
            lappend groups_of($cell) $group
          } else {
            continue
          }
          lappend next $cell $group
        }
      }
    }
    set front $next
  }

  # Keep the cells with exactly one group
  array set group_of {}
  foreach inst [array names groups_of] {
    if {[llength $groups_of($inst)] == 1} {
      set group_of($inst) [lindex $groups_of($inst) 0]
    }
  }
  follow_read_back group_of registers tx

  set members {}
  foreach inst [lsort [array names group_of]] {
    dict lappend members $group_of($inst) $inst
  }
  return $members
}

# Move read-back logic to the group whose registers it reads
# A logic cell of group `from`, or a free one that drives a cell of `from`,
# joins group `to` when its signal inputs come at least half from cells of
# `to`, one level a pass, until none moves. The register block's read data
# register reads the 512 TX model taps through a 16-to-1 selection, partly
# through inverters that the TX envelope's tap select shares. Moved, that
# selection sits in the TX column beside the taps, and its 32 outputs cross
# to the register block instead of the tap bits.
proc follow_read_back {group_array from to} {
  upvar $group_array group_of
  set block [ord::get_db_block]
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_unit_logic [$inst getMaster]]} {
        continue
      }
      if {[info exists group_of($inst)]} {
        if {$group_of($inst) ne $from} {
          continue
        }
      } elseif {![drives_group $inst group_of $from]} {
        continue
      }
      set inputs 0
      set reading 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        incr inputs
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set cell [$driver getInst]
            if {[info exists group_of($cell)] && $group_of($cell) eq $to} {
              incr reading
            }
            break
          }
        }
      }
      if {$inputs > 0 && 2 * $reading >= $inputs} {
        set group_of($inst) $to
        incr moved
        set changed 1
      }
    }
  }
  puts "regions: $moved cells that read $to and feed $from join $to"
}

# Whether a cell drives an input of a member of the group
proc drives_group {inst group_array group} {
  upvar $group_array group_of
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if {[$sink isInputSignal] && [info exists group_of($cell)] && $group_of($cell) eq $group} {
        return 1
      }
    }
  }
  return 0
}

# Box in microns, clipped to the core, as a list in database units
proc region_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box {}
  foreach value [list $x0 $y0 $x1 $y1] low [list [$core xMin] [$core yMin] [$core xMin] [$core yMin]] \
    high [list [$core xMax] [$core yMax] [$core xMax] [$core yMax]] {
    lappend box [expr {min(max(int(round($value * $dbu)), $low), $high)}]
  }
  return $box
}

# Macro box in microns: xmin ymin xmax ymax
proc macro_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Region box of each group, one rectangle clear of the memories
# The placer takes the bounding box of a region with several boxes and sees no
# memory inside it, so each group gets one rectangle. The TX unit fills the
# column east of the west memories from the blocker memory up to the TX pins,
# and the blocker and the RX memory's wrapper the gap between the blocker and
# RX memories, by the received-stream pins. The rest of the register block
# fills the gap east of the blocker memory and south of the TX memory,
# beside the TX column, and the frame controller the band below the first
# lower lane's memory. Each lane of the upper row takes the strip east of its
# memory, along its read address pins, down to the middle of the channel. A
# lane of the lower row takes a strip of its own east of its memory, up to
# the middle of the channel. The subtractor takes the rest of the channel's
# lower half, by the output pins, and the reference former the
# block below it, which all lane strips border. The channel between the
# western lane memories stays free for their read ports.
proc unit_region_boxes {} {
  global region_halo region_lower_side region_reference_width region_reference_depth
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [expr {double([$core xMin]) / $dbu}]
  set south [expr {double([$core yMin]) / $dbu}]
  set east [expr {double([$core xMax]) / $dbu}]
  set north [expr {double([$core yMax]) / $dbu}]
  set halo $region_halo

  # Find the memories
  set upper {}
  set lower {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set role [memory_role [$inst getName]]
    if {[lindex $role 0] eq "lane"} {
      set box [macro_box $inst]
      if {[lindex $box 1] > ($south + $north) / 2} {
        lappend upper [list [lindex $role 1] {*}$box]
      } else {
        lappend lower [list [lindex $role 1] {*}$box]
      }
    } elseif {$role ne ""} {
      set memory($role) [macro_box $inst]
    }
  }
  set upper [lsort -real -index 1 $upper]
  set lower [lsort -real -index 1 $lower]
  lassign $memory(tx) tx_x0 tx_y0 tx_x1 tx_y1
  lassign $memory(blocker) blk_x0 blk_y0 blk_x1 blk_y1
  lassign $memory(rx) rx_x0 rx_y0 rx_x1 rx_y1
  lassign [lindex $lower 0] first_lower lower_x0 lower_y0 lower_x1 lower_y1
  set lane_west [tcl::mathfunc::min {*}[lmap lane [concat $upper $lower] {lindex $lane 1}]]
  set channel_low [tcl::mathfunc::max {*}[lmap lane $lower {lindex $lane 4}]]
  set channel_high [tcl::mathfunc::min {*}[lmap lane $upper {lindex $lane 2}]]
  set channel_middle [expr {($channel_low + $channel_high) / 2}]
  set column_west [expr {max($tx_x1, $rx_x1) + $halo}]
  set column_east [expr {$lane_west - $halo}]

  # West column and the column east of it
  set boxes {}
  dict set boxes tx [region_box $column_west $blk_y0 $column_east $north]
  dict set boxes west [region_box $west [expr {$rx_y1 + $halo}] $column_east [expr {$blk_y0 - $halo}]]

  # The rest of the register block takes the gap between the blocker and TX
  # memories, west of the TX column. The taps and the selection that reads
  # them back sit in the TX column beside the tap select, and the selected
  # word's 32 bits cross the 565 um border between the two boxes. With the
  # selection in the gap, the place stage filled the border to 0.76 to 0.91
  # and detailed routing did not converge along it; with the taps in the gap
  # too, their cells
  # and repair buffers filled it to a density of 0.9 to 1.0, and detailed
  # routing did not converge there; in the south box, east of the RX memory,
  # the 512 tap nets ran north through the west band, which overflowed.
  dict set boxes registers [region_box [expr {$blk_x1 + 2 * $halo}] $blk_y0 $column_west [expr {$tx_y0 - $halo}]]

  # The frame controller takes the band below the first lower lane's memory,
  # between the register block and that lane's strip, by the reset and AXI
  # pins. Its frame start and configuration copy reach every unit, and its
  # window logic talks to the register block and the lanes. Left free, its
  # cells spread from x 600 to 2,200 um, and the frame start's repair tree
  # took the enables of its own registers across the channel and back.
  dict set boxes frame [region_box [expr {$lower_x0 - $halo}] $south $lower_x1 [expr {$lower_y0 - $halo}]]

  # Strips east of the upper lanes
  set count [llength $upper]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $upper $index] lane x0 y0 x1 y1
    if {$index + 1 < $count} {
      set strip_east [expr {[lindex [lindex $upper [expr {$index + 1}]] 1] - $halo}]
    } else {
      set strip_east $east
    }
    dict set boxes lane$lane [region_box [expr {$x1 + $halo}] $channel_middle $strip_east $north]
  }

  # Strips east of the lower lanes, then the subtractor
  set strip_east $lower_x1
  foreach entry $lower {
    lassign $entry lane x0 y0 x1 y1
    set strip_east [expr {$x1 + $halo + $region_lower_side}]
    dict set boxes lane$lane [region_box [expr {$x1 + $halo}] $south $strip_east $channel_middle]
  }
  dict set boxes subtractor [region_box [expr {$strip_east + $halo}] [expr {$channel_low + $halo}] $east $channel_middle]
  dict set boxes reference [region_box [expr {$strip_east + $halo}] [expr {$channel_low - $region_reference_depth}] \
    [expr {$strip_east + $halo + $region_reference_width}] $channel_low]
  return $boxes
}

# Fence each group's cells into its boxes for global placement
proc create_unit_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [sort_into_groups]
  set boxes [unit_region_boxes]
  dict for {group box} $boxes {
    if {![dict exists $members $group]} {
      utl::error FLW 61 "Region of $group has no cells."
    }
    set region [odb::dbRegion_create $block ${group}_region]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      utl::error FLW 60 "Region of $group has an empty box: $box."
    }
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    set placement_group [odb::dbGroup_create $block ${group}_group]
    $region addGroup $placement_group
    set area 0.0
    set count 0
    foreach inst [dict get $members $group] {
      $placement_group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
    puts [format "regions: %-10s %6d cells, %8.0f um2 in a box of %8.0f um2 at (%.0f %.0f) (%.0f %.0f), %.2f" \
      $group $count $area $free [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$area / $free}]]
  }
}

# Drop the regions once global placement is done, so that repair and the tree
# may put their cells anywhere
proc remove_unit_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "regions: removed after global placement"
}

# Put each register that talks to a memory pin alone next to that pin, and
# hold it there
# A register whose net holds only itself and the pin goes just outside the
# macro's halo, level with the pin, so that the memory's read data and
# inputs see a short wire.
proc place_memory_registers {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set register ""
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $macro && [string match *__*df* [[$inst getMaster] getName]]} {
          set register $inst
        }
      }
      if {$register eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set gap [expr {int(($macro_halo + 1.0) * $dbu)}]
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set west [expr {$x - [$box xMin]}]
      set east [expr {[$box xMax] - $x}]
      set south [expr {$y - [$box yMin]}]
      set north [expr {[$box yMax] - $y}]
      set nearest [tcl::mathfunc::min $west $east $south $north]
      if {$nearest == $west} {
        set x [expr {[$box xMin] - $gap - $width}]
      } elseif {$nearest == $east} {
        set x [expr {[$box xMax] + $gap}]
      } elseif {$nearest == $south} {
        set y [expr {[$box yMin] - $gap - $height}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      $register setLocation $x $y
      lappend moved $register
    }
  }
  puts "place: [llength $moved] memory registers moved next to their pins"
  return $moved
}
