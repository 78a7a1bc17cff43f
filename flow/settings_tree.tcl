# Clock tree settings

set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_buffer sky130_fd_sc_hd__buf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Hub of the gates and the free clk sinks, as a fraction of the core, east of
# the channel between the western lane memories, which is the most crowded place
set clock_hub {0.62 0.5}

# Early leaves are delayed to a target latency at the slow corner: the latest
# clk arrival of the built trees less this skew goal
set clock_skew_goal 0.45

# Delay cells, largest first, each with its delay in ns at the slow corner
# under a light load (the Liberty tables at 0.03 ns input slew and 1.6 fF)
set clock_delay_ladder {
  0.83 sky130_fd_sc_hd__clkdlybuf4s50_2
  0.44 sky130_fd_sc_hd__clkdlybuf4s25_2
  0.29 sky130_fd_sc_hd__clkdlybuf4s18_2
  0.14 sky130_fd_sc_hd__clkbuf_2
}
set clock_balance_tolerance 0.12
set clock_delay_limit 8
