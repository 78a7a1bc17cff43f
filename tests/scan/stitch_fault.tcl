# Scan stitching on faulty databases

source flow/names.tcl

set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]

set clock_net [[$block findBTerm clk] getNet]
set register_clock_net [[$block findBTerm reg_clk] getNet]
set core_flops {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
    lappend core_flops [$iterm getInst]
  }
}
if {[llength $core_flops] < 60} {
  puts "stitch_fault: only [llength $core_flops] scan flops hang on clk in $::env(DB)"
  exit 2
}
set gate [$block findInst u_cg_tx.u_cell]
if {$gate eq "NULL"} {
  puts "stitch_fault: no clock gate u_cg_tx.u_cell in $::env(DB)"
  exit 2
}

# Run the stitch stage on the database as it is now, and expect one error
set failures 0
proc expect_error {case code} {
  set case_dir $::fault_dir/$case
  file mkdir $case_dir
  file delete $case_dir/3_3_stitch.odb
  write_db $case_dir/3_place.odb
  set status [catch {exec env BUILD_DIR=$case_dir NUM_THREADS=1 openroad -no_init -exit flow/stitch.tcl 2>@1} output]
  set found [regexp -line "^\\\[ERROR $code\\\] .*" $output message]
  file delete $case_dir/3_place.odb
  if {$status && $found && ![file exists $case_dir/3_3_stitch.odb]} {
    puts "PASS $case: $message"
  } else {
    puts "FAIL $case: stitching [expr {$status ? "failed" : "passed"}] without $code"
    puts [join [lrange [split $output "\n"] end-10 end] "\n"]
    incr ::failures
  }
}

# Clock gate opened by a functional net instead of scan_en
set enable_pin [$gate findITerm SCE]
set enable_net [$enable_pin getNet]
$enable_pin disconnect
$enable_pin connect [[$gate findITerm GATE] getNet]
expect_error gate_enable FLW-0053
$enable_pin disconnect
$enable_pin connect $enable_net

# Flop clocked from a data input
set flop [lindex $core_flops 0]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm rx_valid] getNet]
expect_error data_clock FLW-0051
$clock_pin disconnect
$clock_pin connect $clock_net

# Flop on the falling edge of clk
set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] fault_clock_inverter]
set inverted_net [odb::dbNet_create $block fault_clock_inverted]
[$inverter findITerm A] connect $clock_net
[$inverter findITerm Y] connect $inverted_net
$clock_pin disconnect
$clock_pin connect $inverted_net
expect_error falling_edge FLW-0054
$clock_pin disconnect
$clock_pin connect $clock_net
odb::dbInst_destroy $inverter
odb::dbNet_destroy $inverted_net

# Fifty core flops moved to reg_clk, which overfills chain 9
set moved [lrange $core_flops 0 49]
foreach flop $moved {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $register_clock_net
}
expect_error over_length FLW-0062
foreach flop $moved {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $clock_net
}

if {$failures > 0} {
  puts "stitch_fault: FAIL, $failures cases were not stopped with their error"
  exit 1
}
puts "stitch_fault: PASS, the stitch stage stopped on every faulty database"
exit 0
