# Scan flop replacement

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
read_db $build_dir/2_2_pdn.odb
source flow/timing.tcl

# Swap every flop for its scan twin, chains stay one clock each
set_dft_config -max_length $scan_max_length -clock_mixing no_mix
report_dft_config
scan_replace

# Drive every scan enable from the scan_en port now, the data pins at stitching
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 30 "The netlist has no scan_en port."
}
set enable_net [$enable_port getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || ![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $enable_net
  }
  incr scan_flops
}
puts "scan: $scan_flops scan flops enabled from scan_en"
global_connect

write_db $build_dir/2_3_scan.odb
