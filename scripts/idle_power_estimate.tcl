# Placement parasitics for development runs of the idle power ratio

source flow/settings.tcl

# Read the placed database at the typical corner
read_db $::env(ESTIMATE_DB)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
  read_liberty $::env(VIEWS_DIR)/${master}_$sram_corner.lib
}

# Estimate wires from the placement with the technology's layer values
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate: placement parasitics written to $::env(SPEF)"
