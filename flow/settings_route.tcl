# Routing settings

# Global routing
# Capacity held back from the router on each layer, most on met1 where the cell
# pins and rails sit. The channel between the two western lane memories is the
# tightest place, with overflow in the horizontal layers at 0.45 and 0.2.
set route_adjustments {met1 0.35 met2 0.30 met3 0.15 met4 0.10}
set route_congestion_iterations 40

# Overflow left to detailed routing, in gcell edges that are a track short
# The router leaves 30 to 45 such edges after its 40 iterations, nearly all in
# the gcell rows that hold the pins of the RX memory and of lane 1's port 1,
# where a gcell keeps 0 to 3 vertical tracks beside the macro and the pin's
# net shares it with one more. A hundred more iterations did not clear them.
set route_overflow_limit 100

# Antennas
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5

set antenna_ratio_margin 30

# Detailed routing
set route_end_iteration 30
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction rules for each corner
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
  slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
  fast $rcx_dir/rules.openrcx.sky130A.min.calibre \
  typ $rcx_dir/rules.openrcx.sky130A.nom.calibre]
set netlist_skip_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
