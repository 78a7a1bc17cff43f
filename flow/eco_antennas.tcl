# Antenna repair and fill on the ECO's routed database

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl
source flow/route_checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_3_eco_routed.odb
# The detailed router takes its clock nets from the constraints: with none
# read, it found pins of 90 clock nets and one other outside their guides
# ("pin not visited") and ended with DRT-0206 on 91 broken nets; with them,
# on the same database, it found none (runs/019)
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The diodes go in here without the global router
# repair_antennas on a routed database loads every net's wires into the
# global router: in the ECO's session its reroute stopped with GRT-0232 on
# that load (runs/019). Here each pin over the rule gets one diode beside its
# cell, its net keeps its guides (with the diode's gcell added where they
# miss it), and only those nets are routed again in detail. The pins over
# the rule break the side-area ratio on met3 (up to about 800 against 400),
# and a diode lifts that limit above 2,600.

# Pins over the antenna rule in a check_antennas report, as a dict of net
# names to lists of instance and pin names
proc antenna_pins {report_file} {
  set file [open $report_file]
  set pins [dict create]
  set net ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst mterm]} {
      set pin [list $inst $mterm]
    } elseif {[string first "(VIOLATED)" $line] >= 0} {
      if {$net eq "" || $pin eq ""} {
        close $file
        utl::error FLW 28 "Antenna report line without its net and pin: $line"
      }
      if {![dict exists $pins $net] || [lsearch -exact [dict get $pins $net] $pin] < 0} {
        dict lappend pins $net $pin
      }
    }
  }
  close $file
  return $pins
}

# A guide on li1 and on met1 over the gcell of each new diode that its net's
# guides miss
proc cover_diode {net diode} {
  global tech
  set block [ord::get_db_block]
  set box [[$diode findITerm DIODE] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    set g [$guide getBox]
    if {($name eq "li1" || $name eq "met1") && [$g xMin] <= $x && $x <= [$g xMax] && [$g yMin] <= $y && $y <= [$g yMax]} {
      return 0
    }
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x0 [lindex $xs 0]
  foreach value $xs {
    if {$value <= $x} {
      set x0 $value
    }
  }
  set y0 [lindex $ys 0]
  foreach value $ys {
    if {$value <= $y} {
      set y0 $value
    }
  }
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set rect [odb::Rect x $x0 $y0 [expr {$x0 + $step_x}] [expr {$y0 + $step_y}]]
  foreach name {li1 met1} {
    set layer [$tech findLayer $name]
    set guide [odb::dbGuide_create $net $layer $layer $rect 0]
    $guide setIsConnectedToTerm 1
  }
  return 1
}

# One diode beside the cell of each pin over the rule, legalized with every
# other cell locked; returns the nets that got diodes
proc insert_diodes {pins round} {
  global antenna_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set diodes {}
  set nets [dict create]
  set count 0
  dict for {net_name net_pins} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 29 "Net $net_name of the antenna report is not in the database."
    }
    foreach pin $net_pins {
      lassign $pin inst_name mterm
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 29 "Instance $inst_name of the antenna report is not in the database."
      }
      incr count
      set diode [odb::dbInst_create $block $master eco_diode_${round}_$count]
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend diodes $diode
      dict set nets $net_name $net
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set covered 0
  foreach diode $diodes {
    incr covered [cover_diode [[$diode findITerm DIODE] getNet] $diode]
  }
  global_connect
  puts "eco: round $round, [llength $diodes] diodes on [dict size $nets] nets, $covered diode gcells added to their nets' guides"
  return $nets
}

set first_route_end_iteration 64
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  set antenna_nets [check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]
  set violations [route_violations $build_dir/5_3_eco_drc.rpt]
  puts "eco: round $round, $antenna_nets nets over the antenna rule, $violations route violations"
  if {$antenna_nets == 0 && $violations == 0} {
    break
  }
  if {$antenna_nets > 0} {
    set nets [insert_diodes [antenna_pins $build_dir/5_3_eco_antennas.rpt] $round]
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
    -droute_end_iter $first_route_end_iteration -verbose 1
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $power_net $ground_net

# Stop on route violations or antenna violations left, after writing the
# database so that they can be read
set violations [route_violations $build_dir/5_3_eco_drc.rpt]
set antenna_left [check_antennas -report_file $build_dir/5_3_eco_antennas.rpt]
if {$violations > 0 || $antenna_left > 0} {
  write_db $build_dir/5_3_eco_failed.odb
  utl::error FLW 27 "ECO route left $violations route violations and $antenna_left nets over the antenna rule"
}
puts "eco: no route or antenna violations left"

write_db $build_dir/5_3_eco.odb
