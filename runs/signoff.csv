name,figure,value
frd,bench_channel_msps,780
frd,bench_latency_max_cycles,18
frd,bench_latency_min_cycles,18
frd,cell_area_um2,2.0144e+06
frd,core_area_um2,7.27542e+06
frd,die_area_um2,7.60829e+06
frd,excepted_endpoints,9354
frd,exceptions,24
frd,hold_slack_ns,0.086003
frd,latency_spread_cycles,0
frd,max_delays_ns,57.6923
frd,period_ns,7.6923
frd,power_mw,158.995
frd,setup_slack_ns,0.377852
frd,synth_cells,105898
frd,timed_endpoints,110685
frd,wire_length_um,8.43721e+06
