# Standard-cell power of one workload

set netlist $::env(NETLIST)
set spef $::env(SPEF)
set activity $::env(ACTIVITY)
set report_dir $::env(REPORT_DIR)
set views_dir $::env(VIEWS_DIR)
set min_annotated 0.95

# Read the typical corner, which is the power corner
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
puts "power: corner tt_025C_1v80"
read_liberty $cell_lib
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}

# Read the netlist and its parasitics
read_verilog $netlist
link_design ebla_xmc
read_spef $spef
report_parasitic_annotation > $report_dir/parasitics.rpt
puts "power: parasitics from $spef"

# Read the functional mode with the built clock tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set period [get_property [get_clocks clk] period]
puts "power: clk period $period ns"

# Read the activity of the netlist's pins
puts "power: activity from $activity"
read_vcd -scope xmc_power_tb/bench/dut $activity
report_activity_annotation > $report_dir/activity.rpt
set annotated 0
set pins 0
set channel [open $report_dir/activity.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      incr annotated $count
    }
  }
}
close $channel
if {$pins == 0} {
  puts "power: error: no pin counts in $report_dir/activity.rpt"
  exit 1
}
set share [expr {double($annotated) / $pins}]
puts [format "power: %d of %d pins have simulated activity (%.2f%%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $min_annotated} {
  puts [format "power: error: under %.0f%% of the pins have activity" [expr {100.0 * $min_annotated}]]
  exit 1
}

# Add up the standard cells and the memories apart
set scene [sta::cmd_scene]
set cells(internal) 0.0
set cells(switching) 0.0
set cells(leakage) 0.0
set cell_count 0
set memory 0.0
set memory_count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[string match sky130_fd_sc_hd__* $master]} {
    set cells(internal) [expr {$cells(internal) + $internal}]
    set cells(switching) [expr {$cells(switching) + $switching}]
    set cells(leakage) [expr {$cells(leakage) + $leakage}]
    incr cell_count
  } elseif {[string match sky130_sram_* $master]} {
    set memory [expr {$memory + $total}]
    incr memory_count
  } else {
    puts "power: error: [get_full_name $inst] is a $master, neither a standard cell nor a memory"
    exit 1
  }
}
set standard [expr {$cells(internal) + $cells(switching) + $cells(leakage)}]
report_power > $report_dir/power.rpt

# Check the sum against the design total
set design_total [lindex [sta::design_power $scene] 3]
if {abs($standard + $memory - $design_total) > 1e-4 * $design_total} {
  puts "power: error: the instances add up to [expr {$standard + $memory}] W, the design to $design_total W"
  exit 1
}

puts [format "power: %d standard cells: internal %.4f mW, switching %.4f mW, leakage %.6f mW" $cell_count \
  [expr {1e3 * $cells(internal)}] [expr {1e3 * $cells(switching)}] [expr {1e3 * $cells(leakage)}]]
puts [format "power: %d memories %.4f mW (left out), design total %.4f mW" $memory_count [expr {1e3 * $memory}] \
  [expr {1e3 * $design_total}]]
puts [format "RESULT standard_cell_mw %.6f" [expr {1e3 * $standard}]]
