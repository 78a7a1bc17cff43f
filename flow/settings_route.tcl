# Routing settings

# Global routing
# Capacity held back from the router on each layer, most on met1 and met2 where
# the cell pins and rails sit. At 0.35, 0.30, 0.15 and 0.10 the router left
# overflow at the memory pin rows and the channel north of lane 1's memory,
# and sent a frame clock net 5 mm round them; at these it converges.
set route_adjustments {met1 0.25 met2 0.25 met3 0.05 met4 0.05}

set route_congestion_iterations 40

# Rounds of the fresh route after repair, which must end with no overflow
# With the trunk rule on every clock net above the leaves, 40 rounds left 18
# gcell edges over at the RX and lane 1 memory pin rows, and 150 cleared them.
set route_final_congestion_iterations 150

# Overflow left to detailed routing, in gcell edges that are a track short
set route_overflow_limit 0

# Antennas
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5

# With a margin of 30% on the guides, 85 nets were over the rule again after
# detailed routing (runs/017), and their 225 diodes cost two more routes
set antenna_ratio_margin 50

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
