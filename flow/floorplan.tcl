# Floorplan

source flow/settings.tcl
source flow/names.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set netlist $::env(NETLIST)

# Read the kit views and the netlist
# Nothing is timed here, so the cells need no Liberty.
suppress_message ORD 2011
suppress_message PPL 70
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $views_dir/$master.lef
}
read_verilog $netlist
link_design ebla_xmc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area with each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    incr flops
    set twin_master [$db findMaster $twin]
    if {$twin_master ne "NULL"} {
      incr twins
      set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$flops != $twins} {
  utl::error FLW 1 "[expr {$flops - $twins}] of $flops flops have no scan twin in the library."
}

# Find the memories
set tx_macro ""
set rx_macro ""
set blocker_macro ""
array set lane_macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role [memory_role [$inst getName]]
  switch [lindex $role 0] {
    tx {
      set tx_macro $inst
    }
    rx {
      set rx_macro $inst
    }
    blocker {
      set blocker_macro $inst
    }
    lane {
      set lane_macro([lindex $role 1]) $inst
    }
    default {
      utl::error FLW 2 "Macro [plain_name [$inst getName]] has no place in the floorplan."
    }
  }
}
foreach {role inst} [list "TX delay" $tx_macro "RX delay" $rx_macro "blocker buffer" $blocker_macro] {
  if {$inst eq ""} {
    utl::error FLW 3 "No $role memory in the netlist."
  }
}
set lanes [array size lane_macro]
for {set i 0} {$i < $lanes} {incr i} {
  if {![info exists lane_macro($i)]} {
    utl::error FLW 4 "Lane memories are not numbered 0 to [expr {$lanes - 1}]."
  }
}
puts "floorplan: $lanes lanes"

# Put the top edge of a macro on the routing grid, at or below a limit
proc top_at_or_below {limit} {
  global macro_grid_y macro_top_offset
  return [expr {floor(($limit - $macro_top_offset) / $macro_grid_y) * $macro_grid_y + $macro_top_offset}]
}

proc top_at_or_above {limit} {
  global macro_grid_y macro_top_offset
  return [expr {ceil(($limit - $macro_top_offset) / $macro_grid_y) * $macro_grid_y + $macro_top_offset}]
}

proc snap_x {x} {
  global macro_grid_x
  return [expr {ceil($x / $macro_grid_x - 1e-9) * $macro_grid_x}]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_memory {inst x y orient} {
  global dbu macro_halo
  set halo [expr {round($macro_halo * $dbu)}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "floorplan: [plain_name [$inst getName]] at ([format %.2f $x], [format %.2f $y]) $orient"
}

# Fit the core inside the fixed die
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
puts "floorplan: standard cells with scan twins [format %.0f $cell_area] um2 ($flops flops)"
puts "floorplan: macros [format %.0f $macro_area] um2"

# Bring the core edges to the halos of the RX and TX memories, so that no row
# is left between them and the south and north core edges
lassign [macro_size $tx_macro] tx_width tx_height
lassign [macro_size $rx_macro] rx_width rx_height
set rx_top [top_at_or_above [expr {$margin_y + $macro_halo + $rx_height}]]
set rx_y [expr {$rx_top - $rx_height}]
set core_y0 [expr {floor(($rx_y - $macro_halo) / $row_height + 1e-9) * $row_height}]
set tx_top [top_at_or_below [expr {$die_height - $margin_y - $macro_halo}]]
set tx_y [expr {$tx_top - $tx_height}]
set rows [expr {int(floor(($tx_top + $macro_halo - $core_y0) / $row_height + 1e-9))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set core_x0 $margin_x
set core_x1 [expr {$die_width - $margin_x}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization > $max_utilization} {
  utl::error FLW 41 "Utilization [format %.2f [expr {100.0 * $utilization}]]% of the fixed die is over [format %.0f [expr {100.0 * $max_utilization}]]%."
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.4f [expr {$die_width / $die_height}]]"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ($rows rows), utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# West column, from north to south: TX delay, blocker buffer, RX delay
lassign [macro_size $blocker_macro] blocker_width blocker_height
set west_x [snap_x [expr {$core_x0 + $macro_halo}]]
set west_free [expr {$tx_y - $rx_top - $blocker_height}]
if {$west_free < 2 * $channel_min} {
  utl::error FLW 5 "West column is [format %.1f [expr {-$west_free + 2 * $channel_min}]] um short."
}
set blocker_top [top_at_or_below [expr {$rx_top + $west_free / 2.0 + $blocker_height}]]
set blocker_y [expr {$blocker_top - $blocker_height}]

# TX delay and blocker buffer mirrored so that port 0 faces south and east
place_memory $tx_macro $west_x $tx_y $tx_orient
place_memory $blocker_macro $west_x $blocker_y $blocker_orient
# RX delay flipped so that port 0 faces north
place_memory $rx_macro $west_x $rx_y $rx_orient

# Lane columns east of the TX column, with equal gaps east of each
set west_column_right [expr {$west_x + max($tx_width, $blocker_width, $rx_width)}]
lassign [macro_size $lane_macro(0)] lane_width lane_height
set columns [expr {($lanes + 1) / 2}]
set east_free [expr {$core_x1 - $west_column_right - $columns * $lane_width}]
set tx_column [expr {$tx_column_share * $east_free}]
set column_gap [expr {($east_free - $tx_column) / $columns}]
if {min($column_gap, $tx_column) < $channel_min} {
  utl::error FLW 6 "Lane channels are [format %.1f [expr {min($column_gap, $tx_column)}]] um wide, below $channel_min um."
}

# Lane rows about the central channel
set lane_free [expr {$core_height - 2.0 * $lane_height}]
set central [expr {max($channel_min, $lane_channel_share * $lane_free)}]
set south_band [expr {$lane_south_share * $lane_free}]
set lower_top [top_at_or_above [expr {$core_y0 + $south_band + $lane_height}]]
set upper_top [top_at_or_below [expr {$lower_top + $central + $lane_height}]]
if {$upper_top > $core_y1 - $macro_halo} {
  utl::error FLW 7 "Lane rows do not fit in the core height."
}

# The upper row takes lane 0 of each column, so it holds the odd lane
for {set i 0} {$i < $lanes} {incr i} {
  set column [expr {$i / 2}]
  set x [snap_x [expr {$west_column_right + $tx_column + $column * ($lane_width + $column_gap)}]]
  if {$i % 2 == 0} {
    place_memory $lane_macro($i) $x [expr {$upper_top - $lane_height}] $upper_lane_orient
  } else {
    place_memory $lane_macro($i) $x [expr {$lower_top - $lane_height}] $lower_lane_orient
  }
}

# Keep cells out of a strip of the central channel north of each lower lane
# memory, above the row of its read registers. The channel's east-west nets
# run along this strip to the units south of it, and the place stage's
# repair buffers piled into it (0.37 of its area against 0.05 in the
# channel's middle), which left global routing over capacity there.
set strips 0
for {set i 1} {$i < $lanes} {incr i 2} {
  set box [$lane_macro($i) getBBox]
  set y0 [expr {[$box yMax] / double($dbu) + $macro_halo + $strip_clearance}]
  odb::dbBlockage_create $block [$box xMin] [expr {round($y0 * $dbu)}] \
    [$box xMax] [expr {round(($y0 + $strip_depth) * $dbu)}]
  incr strips
}
puts "floorplan: $strips placement blockages north of the lower lane memories"

# Remove rows under the halos and rows too short for a tap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Soft blockages over the mouths of the channels between memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set mouths 0
proc add_mouth {x0 y0 x1 y1} {
  global dbu block mouths
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  incr mouths
}
foreach first $macros {
  set box1 [$first getBBox]
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set box2 [$second getBBox]
    set ax0 [expr {[$box1 xMin] / double($dbu)}]
    set ax1 [expr {[$box1 xMax] / double($dbu)}]
    set ay0 [expr {[$box1 yMin] / double($dbu)}]
    set ay1 [expr {[$box1 yMax] / double($dbu)}]
    set bx0 [expr {[$box2 xMin] / double($dbu)}]
    set bx1 [expr {[$box2 xMax] / double($dbu)}]
    set by0 [expr {[$box2 yMin] / double($dbu)}]
    set by1 [expr {[$box2 yMax] / double($dbu)}]
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    set gap [expr {$bx0 - $ax1}]
    # Vertical channel: second east of first
    if {$high - $low > 2 * $mouth_depth && $gap > 0 && $gap <= $mouth_gap_max} {
      set x0 [expr {$ax1 + $macro_halo}]
      set x1 [expr {$bx0 - $macro_halo}]
      add_mouth $x0 $low $x1 [expr {$low + $mouth_depth}]
      add_mouth $x0 [expr {$high - $mouth_depth}] $x1 $high
    }
    set left [expr {max($ax0, $bx0)}]
    set right [expr {min($ax1, $bx1)}]
    set gap [expr {$by0 - $ay1}]
    # Horizontal channel: second north of first
    if {$right - $left > 2 * $mouth_depth && $gap > 0 && $gap <= $mouth_gap_max} {
      set y0 [expr {$ay1 + $macro_halo}]
      set y1 [expr {$by0 - $macro_halo}]
      add_mouth $left $y0 [expr {$left + $mouth_depth}] $y1
      add_mouth [expr {$right - $mouth_depth}] $y0 $right $y1
    }
  }
}
puts "floorplan: $mouths soft blockages at channel mouths"

# Pins
set tracks_vertical [$block findTrackGrid [[$db getTech] findLayer $pin_layer_vertical]]
set tracks_horizontal [$block findTrackGrid [[$db getTech] findLayer $pin_layer_horizontal]]

proc on_track {value layer} {
  global tracks_vertical tracks_horizontal dbu
  if {$layer eq "vertical"} {
    set grid [$tracks_vertical getGridX]
  } else {
    set grid [$tracks_horizontal getGridY]
  }
  set target [expr {round($value * $dbu)}]
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Place a row of pins along one edge, from a start point in steps
proc place_pin_row {ports edge start step} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  set position $start
  foreach port $ports {
    switch $edge {
      north {
        set location [list [on_track $position vertical] $die_height]
        set layer $pin_layer_vertical
      }
      south {
        set location [list [on_track $position vertical] 0]
        set layer $pin_layer_vertical
      }
      east {
        set location [list $die_width [on_track $position horizontal]]
        set layer $pin_layer_horizontal
      }
      west {
        set location [list 0 [on_track $position horizontal]]
        set layer $pin_layer_horizontal
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

set all_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend all_ports [$bterm getName]
  }
}
set placed_ports {}

# Match ports by pattern, bus members from the top bit down
proc ports_of {args} {
  global all_ports placed_ports
  set result {}
  foreach pattern $args {
    set matched {}
    foreach port $all_ports {
      set name [plain_name $port]
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
        if {$index eq ""} {
          set index 0
        }
        lappend matched [list $index $port]
      }
    }
    if {[llength $matched] == 0} {
      utl::error FLW 8 "No port matches $pattern."
    }
    foreach item [lsort -integer -decreasing -index 0 $matched] {
      lappend result [lindex $item 1]
    }
  }
  lappend placed_ports {*}$result
  return $result
}

# Received stream and gain on the west edge beside the RX input channel
set west_ports [ports_of rx_valid agc_gain rx_data]
set west_span [expr {([llength $west_ports] - 1) * $pin_pitch_horizontal}]
set west_center [expr {($rx_top + $blocker_y) / 2.0}]
set west_start [expr {min($west_center + $west_span / 2.0, $die_height / 2.0 - $pin_pitch_horizontal)}]
place_pin_row $west_ports west $west_start [expr {-$pin_pitch_horizontal}]

# TX stream on the north edge just east of the TX memory
set north_ports [ports_of tx_valid tx_data]
place_pin_row $north_ports north [expr {$west_x + $tx_width + $tx_pin_offset}] $pin_pitch_vertical

# Output stream on the east edge beside the central channel
set east_ports [ports_of out_valid out_data]
set east_span [expr {([llength $east_ports] - 1) * $pin_pitch_horizontal}]
set east_center [expr {($lower_top + $upper_top - $lane_height) / 2.0}]
place_pin_row $east_ports east [expr {$east_center + $east_span / 2.0}] [expr {-$pin_pitch_horizontal}]

# Clocks, resets, register port and scan in the middle of the south edge
set south_ports [ports_of scan_in scan_en rst_n clk reg_clk reg_rst_n \
  s_axil_awaddr s_axil_awvalid s_axil_awready \
  s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready \
  s_axil_bresp s_axil_bvalid s_axil_bready \
  s_axil_araddr s_axil_arvalid s_axil_arready \
  s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready \
  irq scan_out]
set south_span [expr {([llength $south_ports] - 1) * $pin_pitch_vertical}]
place_pin_row $south_ports south [expr {($die_width - $south_span) / 2.0}] $pin_pitch_vertical

foreach port $all_ports {
  if {[lsearch -exact $placed_ports $port] < 0} {
    utl::error FLW 9 "Port [plain_name $port] has no edge in the floorplan."
  }
}
if {[llength $placed_ports] != [llength [lsort -unique $placed_ports]]} {
  utl::error FLW 10 "A port matches two edge groups."
}
puts "floorplan: [llength $placed_ports] pins placed"

# Well taps
tapcell -tapcell_master $tap_master -distance $tap_distance

# Remove the taps that reach into the hard blockages, which no cell will need
# and which the placement checks would take for cells placed in a blockage
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] \
      && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "floorplan: $removed taps removed under placement blockages"

# Save
write_db $build_dir/2_1_floorplan.odb
set report [open $build_dir/2_1_floorplan.rpt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "core_um [format %.2f $core_x0] [format %.2f $core_y0] [format %.2f $core_x1] [format %.2f $core_y1]"
puts $report "cell_area_scan_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $report "lanes $lanes"
puts $report "tx_column_um [format %.1f $tx_column]"
puts $report "channel_um [format %.1f $column_gap]"
puts $report "pins [llength $placed_ports]"
close $report
