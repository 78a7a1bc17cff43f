# Final database, netlist and parasitics

source flow/settings.tcl
source flow/settings_route.tcl
source flow/names.tcl
source flow/checks.tcl

set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/$::env(FINAL_INPUT)

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
# Leave physical cells out of the netlist, found by their LEF since taps have
# no Liberty view
set skip {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $netlist_skip_cells {
      if {[string match $pattern [$master getName]]} {
        lappend skip [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $skip] $build_dir/6_final.v

# Extract each corner with its own rules
define_process_corner -ext_model_index 0 X
dict for {corner rules} $rcx_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/6_final_$corner.spef
}

# Time the extracted layout
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_stage $build_dir/6_final.rpt final
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# Layout picture, without the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/6_final.png
