# Clock tree settings

set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_buffer sky130_fd_sc_hd__buf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Hub of the gates and the free clk sinks, as a fraction of the core, east of
# the channel between the western lane memories, which is the most crowded place
set clock_hub {0.62 0.5}

# Early leaves are delayed to the target latency at the slow corner, which is
# the mean arrival of the free clk tree, the latest of the trees
set clock_leaf_target 3.95
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set clock_fine_delay_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_tolerance 0.12
set clock_delay_limit 8
