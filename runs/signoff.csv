name,figure,value
frd,bench_channel_msps,780
frd,bench_latency_max_cycles,18
frd,bench_latency_min_cycles,18
frd,cell_area_um2,2.08858e+06
frd,core_area_um2,7.27542e+06
frd,die_area_um2,7.60829e+06
frd,excepted_endpoints,9346
frd,exceptions,24
frd,hold_slack_ns,0.084575
frd,latency_spread_cycles,0
frd,max_delays_ns,57.6923
frd,period_ns,7.6923
frd,power_mw,161.533
frd,setup_slack_ns,0.455191
frd,synth_cells,108734
frd,timed_endpoints,110685
frd,wire_length_um,8.38392e+06
frd_eco1,bench_channel_msps,780
frd_eco1,bench_latency_max_cycles,18
frd_eco1,bench_latency_min_cycles,18
frd_eco1,cell_area_um2,2.08858e+06
frd_eco1,core_area_um2,7.27542e+06
frd_eco1,die_area_um2,7.60829e+06
frd_eco1,excepted_endpoints,9346
frd_eco1,exceptions,24
frd_eco1,hold_slack_ns,0.084575
frd_eco1,latency_spread_cycles,0
frd_eco1,max_delays_ns,57.6923
frd_eco1,period_ns,7.6923
frd_eco1,power_mw,161.534
frd_eco1,setup_slack_ns,0.455191
frd_eco1,synth_cells,108738
frd_eco1,timed_endpoints,110685
frd_eco1,wire_length_um,8.385e+06
