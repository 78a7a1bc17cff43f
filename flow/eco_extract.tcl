# Parasitics of a routed database for the ECO stage, in a session of its own
# Extraction leaves wires that the router then refuses (DRT-1010, a wire that
# is not orthogonal), so the ECO session reads these files and never extracts.

source flow/settings.tcl
source flow/settings_route.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
# The route stage's database for the ECO's first pass; the ECO's second pass
# names the database of its first and the prefix of the files
set input $build_dir/5_route.odb
set prefix eco
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  set input $::env(ECO_EXTRACT_DB)
  set prefix $::env(ECO_EXTRACT_PREFIX)
}
read_db $input
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typ} {
  extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
  write_spef $build_dir/5_3_${prefix}_$corner.spef
}
