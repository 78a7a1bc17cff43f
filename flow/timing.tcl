# Corners and constraints

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach master $sram_masters {
  read_liberty -corner slow $views_dir/${master}_$sram_corner.lib
  read_liberty -corner fast $views_dir/${master}_$sram_corner.lib
}
source flow/rc.tcl

# Keep clock, probe and low-power cells out of repair
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# Read the SDC and stop on any name that matches nothing
proc read_constraints {sdc_file} {
  tee -quiet -variable sdc_log [list read_sdc $sdc_file]
  set misses {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|no objects matched|matched no objects|no .* matched} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    utl::error FLW 20 "The SDC names [llength $misses] objects that do not exist:\n[join $misses "\n"]"
  }
  puts "constraints: $sdc_file read, every name matched"
}
