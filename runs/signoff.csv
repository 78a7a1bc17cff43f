name,figure,value
ebla_xmc,bench_cycles,13261
ebla_xmc,bench_cycles_per_sample,16
ebla_xmc,bench_load_end_ns,120920
ebla_xmc,bench_load_start_ns,7031.8
ebla_xmc,cell_area_um2,783654
ebla_xmc,core_area_um2,4.1291e+06
ebla_xmc,die_area_um2,4.24563e+06
ebla_xmc,excepted_endpoints,0
ebla_xmc,exceptions,2
ebla_xmc,hold_slack_ns,0.031017
ebla_xmc,period_ns,12.207
ebla_xmc,power_mw,117.157
ebla_xmc,setup_slack_ns,0.019512
ebla_xmc,synth_cells,75347
ebla_xmc,timed_endpoints,31296
ebla_xmc,wire_length_um,4.86997e+06
ebla_xmc-revb,bench_cycles,13261
ebla_xmc-revb,bench_cycles_per_sample,16
ebla_xmc-revb,bench_load_end_ns,120920
ebla_xmc-revb,bench_load_start_ns,7031.8
ebla_xmc-revb,cell_area_um2,785656
ebla_xmc-revb,core_area_um2,4.1291e+06
ebla_xmc-revb,die_area_um2,4.24563e+06
ebla_xmc-revb,excepted_endpoints,0
ebla_xmc-revb,exceptions,2
ebla_xmc-revb,hold_slack_ns,0.031017
ebla_xmc-revb,period_ns,12.207
ebla_xmc-revb,power_mw,117.213
ebla_xmc-revb,setup_slack_ns,0.019512
ebla_xmc-revb,synth_cells,75347
ebla_xmc-revb,timed_endpoints,31296
ebla_xmc-revb,wire_length_um,4.91539e+06
