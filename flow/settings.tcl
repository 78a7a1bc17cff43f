# Flow settings

# Kit
set pdk_dir $::env(PDK_ROOT)/sky130A
set tech_lef $pdk_dir/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_dir/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set cell_lib_dir $pdk_dir/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sram_corner TT_1p8V_25C

# Floorplan
# The die is the outline fixed at RTL freeze, sized for 45% utilization at
# an aspect of 1.6. A later RTL change must fit it, up to max_utilization.
set die_width 2606.36
set die_height 1628.95
set target_utilization 0.45
set die_aspect 1.6
set max_utilization 0.46
set core_margin 10.0
set macro_halo 10.0
set tx_orient MY
set blocker_orient MY
set rx_orient MX
set upper_lane_orient MX
set lower_lane_orient R0
set channel_min 60.0
set row_min_width 14.0
set macro_grid_y 6.9
set macro_top_offset 0.8
set macro_grid_x 0.46
set lane_channel_share 0.45
# The TX column east of the west memories takes this share of the width east
# of the west column, the gaps east of each lane column the rest. With equal
# gaps the TX unit's region filled to 0.44 at global placement and 0.7 to 0.88
# in 50 um bins after repair, where detailed routing could not clear its met1
# shorts.
set tx_column_share 0.45
set lane_south_share 0.30
set mouth_depth 30.0
set mouth_gap_max 250.0
set strip_clearance 8.0
set strip_depth 100.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# Pins
set pin_pitch_vertical 2.76
set pin_pitch_horizontal 2.72
set pin_layer_vertical met2
set pin_layer_horizontal met3
set tx_pin_offset 20.0

# Routing layers
set signal_layers met1-met4
set clock_layers met3-met4
set top_signal_layer met4

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_spacing 1.6
set strap4_pitch 55.2
set strap4_offset 27.6
set strap5_width 3.2
set strap5_spacing 3.4
set strap5_pitch 54.4
set strap5_offset 13.6

# Scan
set scan_max_length 800

# Placement
set place_density 0.30
# Timing-driven placement runs repair_design twice inside the placer, which
# took over 20 minutes at 100,000 cells, so timing is left to the repair stage.
set place_timing_driven 0
set dont_use_cells {*probe* *lpflow* *clkbuf* *clkinv* *clkdlybuf* *ebufn* *einv* *macro_sparecell* *diode* *decap* *tap*}
set port_buffer sky130_fd_sc_hd__buf_4
set slew_margin 20
set cap_margin 20
set tie_padding 1
set tie_separation 5.0
set setup_margin 0.0
set hold_margin 0.03
set max_wns_placed -0.61

# Unit regions for global placement, in um
set region_halo 10.0
set region_lower_side 295.0
set region_reference_width 590.0
set region_reference_depth 376.0
