# Utilization

set db_file build/ebla_xmc/3_1_global_place.odb
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set db_file $::env(DB)
}

# Read the database
puts "utilization: reading $db_file"
if {![file exists $db_file]} {
  puts "utilization: FAIL, $db_file not found"
  exit 2
}
if {[catch {read_db $db_file} message]} {
  puts "utilization: FAIL, $db_file can't be read: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL, $db_file holds no design"
  exit 2
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0.0} {
  puts "utilization: FAIL, $db_file has no core area"
  exit 2
}

# Sum the areas by kind
# Taps, fill and decap cells carry no function, so they are left out of the
# standard-cell area. Their LEF class is CORE WELLTAP or CORE SPACER, and the
# name test catches decap cells that the kit lists as plain CORE.
set kinds {cells macros physical}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set other_classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} $class]
            || [regexp {decap|__fill_|__tap} [$master getName]]} {
    set kind physical
  } else {
    set kind cells
    if {$class ni {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} {
      lappend other_classes "[$master getName] ($class)"
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
if {$count(cells) == 0} {
  puts "utilization: FAIL, $db_file has no standard cells"
  exit 2
}

# Report and judge
# The target is stated to the whole percent, so it holds within half a point.
set target 45.0
set tolerance 0.5
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set target $::env(UTILIZATION_TARGET)
}
set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
puts [format "utilization: standard cells %d instances, %.1f um2" $count(cells) $area(cells)]
puts [format "utilization: macros %d instances, %.1f um2" $count(macros) $area(macros)]
puts [format "utilization: taps, fill and decap %d instances, %.1f um2, left out" $count(physical) $area(physical)]
foreach name [lsort -unique $other_classes] {
  puts "utilization: note, $name counted as a standard cell"
}
puts [format "utilization: core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s %.2f%% against %.1f%% +/- %.1f points" $verdict $utilization $target $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
