# Floorplan check on a faulty database

source flow/names.tcl

set fault_dir $::env(FAULT_DIR)
set fault_db $fault_dir/floorplan_fault.odb
file mkdir $fault_dir
read_db $::env(DB)
set block [ord::get_db_block]

# Move lane 0 by half a site, off the macro grid
set moved ""
foreach inst [$block getInsts] {
  if {[memory_role [$inst getName]] eq {lane 0}} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "floorplan_fault: no lane 0 memory in $::env(DB)"
  exit 2
}
set box [$moved getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + 230}] [$box yMin]
$moved setPlacementStatus FIRM
puts "floorplan_fault: moved [plain_name [$moved getName]] by 0.23 um"

# Put rx_valid in the north half of the west edge
set die [$block getDieArea]
set y [expr {0.75 * [$die yMax] / 1000.0}]
place_pin -pin_name rx_valid -layer met3 -location [list 0 $y] -force_to_die_boundary -placed_status
puts "floorplan_fault: moved rx_valid to the west edge at y = $y um"
write_db $fault_db

# The check must fail, and on exactly these items
set status [catch {exec env DB=$fault_db CHAINS=0 openroad -no_init -exit scripts/check_floorplan.tcl 2>@stderr} output]
set code 0
if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS"} {
  set code [lindex $::errorCode 2]
}
puts $output
set expected {
  {^FAIL macro g_lane\[0\]\S* on grid}
  {^FAIL halo keep-out}
  {^FAIL pin edges: .*rx_valid}
  {^FAIL rev B reserve: 1 pins}
}
set missing {}
foreach pattern $expected {
  if {![regexp -line $pattern $output]} {
    lappend missing $pattern
  }
}
if {$code != 1 || [llength $missing] > 0} {
  puts "floorplan_fault: FAIL, check exit $code, missing: $missing"
  exit 1
}
puts "floorplan_fault: PASS, the check failed on the moved memory and the moved pin"
exit 0
