# Rev B pins, port timing and changes

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl
source eco/changes.tcl

set build_dir $::env(BUILD_DIR)
set start_dir $::env(START_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set tx_ports [list tx_valid]
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend tx_ports "tx_data\[$bit\]"
}

# Find the band between the TX and blocker memories' halos
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch [lindex [memory_role [$inst getName]] 0] {
    tx {
      set band_high [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo}]
    }
    blocker {
      set band_low [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo}]
    }
  }
}
if {$band_low eq "" || $band_high eq ""} {
  utl::error FLW 80 "The TX or blocker memory is missing."
}

# Check each TX pin's edge, layer, band and pitch, from the north
set report [open $build_dir/6_revb.rpt w]
set faults {}
set previous ""
foreach port $tx_ports {
  set bpins [[$block findBTerm $port] getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend faults "$port has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge other
  if {[$box xMin] == [$die xMin]} {
    set edge west
  }
  puts "revb_pins: $port $edge $layer y [format %.3f $y] um"
  puts $report "pin $port $edge $layer [format %.3f $y]"
  if {$edge ne "west" || $layer ne $pin_layer_horizontal} {
    lappend faults "$port is on the $edge edge on $layer"
  }
  if {$y < $band_low || $y > $band_high || $y < $die_height / 2.0} {
    lappend faults "$port at y [format %.3f $y] um is outside the band from [format %.2f $band_low] to [format %.2f $band_high] um"
  }
  if {$previous ne "" && abs($previous - $y - $pin_pitch_horizontal) > 0.001} {
    lappend faults "$port is [format %.3f [expr {$previous - $y}]] um from the pin north of it"
  }
  set previous $y
}
if {[llength $faults] > 0} {
  close $report
  utl::error FLW 81 "[llength $faults] TX pins are misplaced:\n[join $faults "\n"]"
}
puts "revb_pins: [llength $tx_ports] TX pins on the west edge on $pin_layer_horizontal at a [format %.2f $pin_pitch_horizontal] um pitch, between [format %.2f $band_low] and [format %.2f $band_high] um"

# Time the extracted layout with rev B's constraints, at the flow's corners
# and the typical one, as rev A's ECO sets them up
set timing_file [open flow/timing.tcl]
set timing_text [read $timing_file]
close $timing_file
if {[string first "define_corners slow fast\n" $timing_text] < 0} {
  close $report
  utl::error FLW 60 "flow/timing.tcl no longer defines the corners slow and fast."
}
eval [string map [list "define_corners slow fast\n" "define_corners slow fast typ\n"] $timing_text]
read_liberty -corner typ $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty -corner typ $views_dir/${master}_$sram_corner.lib
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# Hold the constraints as read to rev B's port budgets on clk
# The sign-off command judges these ports by the locked limits of rev A, so
# this check stands in for its port budget items.
set tx_input_budget 6.1
set output_budget 6.7
set written_sdc $build_dir/6_revb_written.sdc
write_sdc -no_timestamp $written_sdc
set sdc_file [open $written_sdc]
set delays [dict create]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} \
    $line -> direction value clock bound port]} {
    dict lappend delays "$direction $port $bound" [list $clock $value]
  }
}
close $sdc_file
set budget_faults {}
foreach {direction ports budget} [list input $tx_ports $tx_input_budget \
  output [lmap port [get_ports {out_data[*] out_valid}] {get_full_name $port}] $output_budget] {
  foreach port $ports {
    foreach bound {max min} {
      if {![dict exists $delays "$direction $port $bound"]} {
        lappend budget_faults "$port has no $bound $direction delay"
        continue
      }
      foreach entry [dict get $delays "$direction $port $bound"] {
        lassign $entry clock value
        set short [expr {$bound eq "max" ? $value < $budget - 1e-4 : $value > 0.0}]
        if {$clock ne "clk" || $short} {
          lappend budget_faults "$port has a $bound $direction delay of $value ns on $clock"
        }
      }
    }
  }
}
if {[llength $budget_faults] > 0} {
  close $report
  utl::error FLW 83 "[llength $budget_faults] port delays miss rev B's budgets of $tx_input_budget and $output_budget ns:\n[join $budget_faults "\n"]"
}
puts "revb_budgets: TX inputs at least $tx_input_budget ns and outputs at least $output_budget ns on clk, minimum 0 ns"
puts $report "tx_input_budget_ns $tx_input_budget"
puts $report "output_budget_ns $output_budget"

foreach corner {slow fast typ} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

# Report the design's worst slack at each corner
foreach corner {slow typ fast} {
  set setup [format %.3f [expr {[sta::worst_slack_scene $corner max] * 1e9}]]
  set hold [format %.3f [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  puts "revb_timing: $corner setup WNS $setup ns, hold WNS $hold ns"
  puts $report "${corner}_setup_wns_ns $setup"
  puts $report "${corner}_hold_wns_ns $hold"
}

set inputs [get_ports $tx_ports]
set outputs [get_ports {out_data[*] out_valid}]
foreach {label corner kind points} [list \
  tx_input_setup slow max [list -from $inputs] \
  tx_input_hold fast min [list -from $inputs] \
  output_setup slow max [list -to $outputs] \
  output_hold fast min [list -to $outputs]] {
  set path [lindex [find_timing_paths -path_delay $kind -scenes $corner {*}$points] 0]
  if {$path eq ""} {
    close $report
    utl::error FLW 82 "No $label path was found."
  }
  set slack [format %.3f [expr {[$path slack] * 1e9}]]
  puts "revb_ports: $label at $corner $slack ns, at [get_full_name [$path pin]]"
  puts $report "${label}_${corner}_ns $slack"
}
report_checks -path_delay max -scenes slow -from $inputs -fields {cap slew fanout}
report_checks -path_delay min -scenes fast -from $inputs
report_checks -path_delay max -scenes slow -to $outputs
report_check_types -max_slew -max_capacitance -violators -max_count 20

# Count antenna violations on the final wires
set antenna_nets [check_antennas -report_file $build_dir/6_revb_antennas.rpt]
puts "revb_antennas: $antenna_nets nets over the antenna ratio"
puts $report "antenna_nets $antenna_nets"
close $report

# Count the changes against rev A's final database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_dir/6_final.odb
set before [instance_table [[$start_db getChip] getBlock]]
report_changes revb_changes $before [instance_table $block] $build_dir/6_revb_changes.rpt
