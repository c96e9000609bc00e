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
