# Parasitics of rev B's route for its repair, in a session of its own
# Extraction leaves wires that the router then refuses (DRT-1010, a wire that
# is not orthogonal), so the repair session reads these files and never
# extracts.

source flow/settings.tcl
source flow/settings_route.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
read_db $build_dir/5_revb.odb
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typ} {
  extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
  write_spef $build_dir/5_revb_$corner.spef
}
