# Power grid

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/2_1_floorplan.odb

# Join every supply pin, the memories' too
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Rails and met4 straps of the block, met5 straps standing for the chip grid
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -spacing $strap4_spacing \
  -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -spacing $strap5_spacing \
  -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Memory rings on met4 join the met5 straps that cross them
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# Check both nets before placement
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_2_pdn.odb
