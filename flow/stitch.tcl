# Scan chain stitching

source flow/settings.tcl
source flow/names.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 9
set chain_count [expr {$core_chains + 1}]

# Trace rules
# A buffer passes its input on, an inverter flips it. Clock cells are listed
# too, because the same trace runs again after the clock tree is built.
proc cell_polarity {master} {
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
    return -1
  }
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_} $master]} {
    return 1
  }
  return 0
}

# Input port or cell pin that drives a net through buffers and inverters, as
# {port NAME INVERTED} or {pin ITERM INVERTED}, or empty for an undriven net
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain_name [$bterm getName]] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set polarity [cell_polarity [[$inst getMaster] getName]]
    if {$polarity == 0} {
      return [list pin $driver $inverted]
    }
    if {$polarity < 0} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port that reaches a clock net, through buffers, inverters and clock
# gates, checking on the way that each gate is opened by scan_en
set clock_memo [dict create]
proc clock_domain {net what} {
  set key [$net getId]
  if {[dict exists $::clock_memo $key]} {
    return [dict get $::clock_memo $key]
  }
  set inverted 0
  set current $net
  while 1 {
    set source [net_source $current]
    if {$source eq ""} {
      utl::error FLW 50 "The clock of $what is not driven."
    }
    lassign $source kind driver flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {$driver ni {clk reg_clk}} {
        utl::error FLW 51 "The clock of $what comes from port $driver, not from clk or reg_clk."
      }
      break
    }
    set gate [$driver getInst]
    set gate_name [plain_name [$gate getName]]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
      utl::error FLW 52 "The clock of $what comes from $gate_name ([[$gate getMaster] getName]), which is neither a buffer nor a clock gate."
    }
    set enable [net_source [[$gate findITerm SCE] getNet]]
    if {$enable ne [list port scan_en 0]} {
      utl::error FLW 53 "Clock gate $gate_name does not take its SCE from scan_en."
    }
    set current [[$gate findITerm CLK] getNet]
  }
  if {$inverted} {
    utl::error FLW 54 "$what is clocked on the falling edge of $driver, which the chains do not allow."
  }
  dict set ::clock_memo $key $driver
  return $driver
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find every scan flop and its clock
set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[$data getNet] ne "NULL"} {
    utl::error FLW 55 "$name/SCD is connected already, so this database was stitched before."
  }
  if {[net_source [[$inst findITerm SCE] getNet]] ne [list port scan_en 0]} {
    utl::error FLW 56 "$name does not take its SCE from scan_en."
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 50 "The clock of $name is not driven."
  }
  set clock [clock_domain $clock_net $name]
  lappend flops($clock) [list $inst {*}[center $inst]]
}
puts "stitch: [llength $flops(clk)] scan flops on clk, [llength $flops(reg_clk)] on reg_clk"

# Scan ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_${direction}\[$chain\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 57 "The netlist has no port scan_${direction}\[$chain\]."
    }
    set port($direction,$chain) $bterm
  }
}

# Sites free of cells near the south edge, for the scan input buffers
set buffer_master [$db findMaster $port_buffer]
set buffer_width [$buffer_master getWidth]
set search_reach [expr {round(100 * $dbu)}]
set low_x ""
set high_x ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [port_position $port(in,$chain)] x y
  set low_x [expr {$low_x eq "" ? $x - $search_reach : min($low_x, $x - $search_reach)}]
  set high_x [expr {$high_x eq "" ? $x + $search_reach : max($high_x, $x + $search_reach)}]
}
set core [$block getCoreArea]
set high_y [expr {[$core yMin] + $search_reach}]
set near_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $high_y && [$box xMax] > $low_x && [$box xMin] < $high_x} {
    lappend near_rows $row
  }
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $high_y || [$box xMax] <= $low_x || [$box xMin] >= $high_x} {
    continue
  }
  foreach row $near_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free site to a point, taken at once
proc take_free_site {x y width} {
  set best ""
  foreach row $::near_rows {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set taken [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
    set first [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach left [list [expr {$first + $step * $site_width}] [expr {$first - $step * $site_width}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach span $taken {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $left]
        }
      }
      if {$best ne "" && $step * $site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance row left
  set bottom [[$row getBBox] yMin]
  dict lappend ::occupied $bottom [list $left [expr {$left + $width}]]
  return [list $left $bottom [$row getOrient]]
}

# Buffer each scan input, on a free site next to its pin
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [$port(in,$chain) getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {[cell_polarity [[$buffer getMaster] getName]] <= 0 || [llength [$port_net getITerms]] > 1} {
      utl::error FLW 58 "scan_in\[$chain\] drives [plain_name [$buffer getName]] already."
    }
    set buffered [[$buffer findITerm X] getNet]
  }
  if {$buffer eq ""} {
    lassign [port_position $port(in,$chain)] x y
    set site [take_free_site $x [$core yMin] $buffer_width]
    if {$site eq ""} {
      utl::error FLW 59 "No free site near scan_in\[$chain\] for its buffer."
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    $buffer setOrient [lindex $site 2]
    $buffer setLocation [lindex $site 0] [lindex $site 1]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
  }
  set chain_input($chain) $buffered
  set start($chain) [center $buffer]
}

# Scan output buffers, fed from a tie cell until stitched
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set driver ""
  foreach iterm [[$port(out,$chain) getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [cell_polarity [[$driver getMaster] getName]] <= 0} {
    utl::error FLW 60 "scan_out\[$chain\] has no port buffer."
  }
  set output_pin($chain) [$driver findITerm A]
  set end($chain) [center $driver]
}

# Serpentine through columns of equal count, up the first and down the last.
# The column count balances the vertical runs against the zigzag in each
# column, and is even so that the chain ends at the south edge.
proc serpentine {members} {
  set count [llength $members]
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {max(2, 2 * round(sqrt($count * double($width) / (3.0 * $height)) / 2.0))}]
  set columns [expr {min($columns, max(2, $count - $count % 2))}]
  set members [lsort -integer -index 1 $members]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 2 [lrange $members $first $last]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend order {*}$part
  }
  return $order
}

# Shorten a path by reversing stretches of it (2-opt), with both ends held
proc shorten {path} {
  set count [llength $path]
  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $path $i] - ax ay
      lassign [lindex $path $i+1] - bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        lassign [lindex $path $j] - cx cy
        lassign [lindex $path $j+1] - dx dy
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set path [lreplace $path $i+1 $j {*}[lreverse [lrange $path $i+1 $j]]]
          lassign [lindex $path $i+1] - bx by
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

proc path_length {path} {
  set length 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path $i-1] - ax ay
    lassign [lindex $path $i] - bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  return $length
}

# Split the clk flops into vertical strips of near-equal count, and give the
# strips from west to east to the chains in the order of their pins
set core_flops [lsort -integer -index 1 $flops(clk)]
set total [llength $core_flops]
set by_pin {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend by_pin [list $chain [expr {([lindex $start($chain) 0] + [lindex $end($chain) 0]) / 2}]]
}
set strip 0
foreach entry [lsort -integer -index 1 $by_pin] {
  set chain [lindex $entry 0]
  set members($chain) [lrange $core_flops [expr {$strip * $total / $core_chains}] [expr {($strip + 1) * $total / $core_chains - 1}]]
  set chain_clock($chain) clk
  incr strip
}
set members($core_chains) $flops(reg_clk)
set chain_clock($core_chains) reg_clk

# Order each chain, with its port buffers as fixed ends. Any flop may end a
# chain, because the clocks are synchronous and the RTL has no synchronizer.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength $members($chain)]
  if {$length == 0} {
    utl::error FLW 61 "Chain $chain on $chain_clock($chain) has no flops."
  }
  if {$length > $scan_max_length} {
    utl::error FLW 62 "Chain $chain on $chain_clock($chain) holds $length flops, over the limit of $scan_max_length."
  }
  set path [list [list "" {*}$start($chain)] {*}[serpentine $members($chain)] [list "" {*}$end($chain)]]
  set serpentine_length [path_length $path]
  set path [shorten $path]
  set order($chain) [lmap member [lrange $path 1 end-1] {lindex $member 0}]
  set wire($chain) [path_length $path]
  set serpentine_wire($chain) $serpentine_length
}

# Stitch: scan input, each Q to the next SCD, the last Q to the output buffer
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous $chain_input($chain)
  set position 0
  foreach inst $order($chain) {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $q connect $previous
    }
    incr position
  }

  # Remove the tie that held the output, and its cell if nothing else uses it
  set tie_net [$output_pin($chain) getNet]
  $output_pin($chain) disconnect
  $output_pin($chain) connect $previous
  if {$tie_net ne "NULL"} {
    set tie_driver ""
    set other_loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_driver $iterm
      } else {
        incr other_loads
      }
    }
    if {$tie_driver eq "" || ![string match sky130_fd_sc_hd__conb_* [[[$tie_driver getInst] getMaster] getName]]} {
      utl::error FLW 63 "The scan_out\[$chain\] buffer was not fed from a tie cell."
    }
    if {$other_loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      set tie [$tie_driver getInst]
      $tie_driver disconnect
      odb::dbNet_destroy $tie_net
      set in_use 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          set in_use 1
        }
      }
      if {!$in_use} {
        odb::dbInst_destroy $tie
      }
    }
  }
}

# Chain record
set record [open $build_dir/scan_chains.txt w]
puts $record "# Scan chains, generated by flow/stitch.tcl from 3_place.odb"
puts $record "# chain <index> <clock> <length> <scan input> <scan output>, then one line a flop: <chain> <position from the scan input> <instance>"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $record "chain $chain $chain_clock($chain) [llength $order($chain)] scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach inst $order($chain) {
    puts $record "$chain $position [plain_name [$inst getName]]"
    incr position
  }
}
close $record

# Summary
puts [format "%-6s %-8s %7s %10s %16s" chain clock length "wire (mm)" "serpentine (mm)"]
set wire_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wire_total [expr {$wire_total + $wire($chain)}]
  puts [format "%-6d %-8s %7d %10.2f %16.2f" $chain $chain_clock($chain) [llength $order($chain)] \
    [expr {$wire($chain) / 1000.0 / $dbu}] [expr {$serpentine_wire($chain) / 1000.0 / $dbu}]]
}
puts [format "stitch: %d chains, %.2f mm estimated wire (Manhattan, between cell centers)" $chain_count [expr {$wire_total / 1000.0 / $dbu}]]

global_connect
write_db $build_dir/3_3_stitch.odb
