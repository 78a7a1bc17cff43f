# Hand-off views for one corner

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/6_final.odb

# Load one corner only, so that the view holds that corner's delays
set cell_lib [dict get [dict create slow $slow_lib fast $fast_lib] $corner]
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $views_dir/${master}_$sram_corner.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $build_dir/6_final_$corner.spef

# Timing view, and the abstract and netlist once
write_timing_model -library_name ebla_xmc_$corner -cell_name ebla_xmc $handoff_dir/ebla_xmc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/ebla_xmc.lef
  file copy -force $build_dir/6_final.v $handoff_dir/ebla_xmc.v
  foreach spef [glob $build_dir/6_final_*.spef] {
    file copy -force $spef $handoff_dir/[string map {6_final ebla_xmc} [file tail $spef]]
  }
  foreach sdc {constraints/func.sdc constraints/shift.sdc} {
    file copy -force $sdc $handoff_dir/ebla_xmc_[file tail $sdc]
  }
  file copy -force $build_dir/6_final.gds $handoff_dir/ebla_xmc.gds
}
puts "handoff: $corner views written to $handoff_dir"
