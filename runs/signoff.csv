name,figure,value
l2corr,bench_engine_load_pct,70.44
l2corr,bench_swap_cycles,2
l2corr,cell_area_um2,1.84784e+06
l2corr,core_area_um2,6.90148e+06
l2corr,die_area_um2,7.02464e+06
l2corr,excepted_endpoints,59150
l2corr,exceptions,16
l2corr,hold_slack_ns,0.051047
l2corr,max_delays_ns,112.156
l2corr,period_ns,8.695
l2corr,power_mw,153.37
l2corr,setup_slack_ns,0.342476
l2corr,synth_cells,162133
l2corr,timed_endpoints,85523
l2corr,wire_length_um,6.38335e+06
