name,figure,value
frd,bench_channel_msps,780
frd,bench_latency_max_cycles,18
frd,bench_latency_min_cycles,18
frd,cell_area_um2,2.02529e+06
frd,core_area_um2,7.27542e+06
frd,die_area_um2,7.60829e+06
frd,excepted_endpoints,9352
frd,exceptions,24
frd,hold_slack_ns,0.092752
frd,latency_spread_cycles,0
frd,max_delays_ns,57.6923
frd,period_ns,7.6923
frd,power_mw,154.758
frd,setup_slack_ns,0.788497
frd,synth_cells,106189
frd,timed_endpoints,110790
frd,wire_length_um,8.6166e+06
frd_140,bench_latency_max_cycles,18
frd_140,bench_latency_min_cycles,18
frd_140,cell_area_um2,2.02529e+06
frd_140,core_area_um2,7.27542e+06
frd_140,die_area_um2,7.60829e+06
frd_140,excepted_endpoints,9352
frd_140,exceptions,24
frd_140,hold_slack_ns,0.092752
frd_140,latency_spread_cycles,0
frd_140,max_delays_ns,57.1429
frd_140,period_ns,7.1429
frd_140,setup_slack_ns,0.255579
frd_140,synth_cells,106189
frd_140,timed_endpoints,110790
frd_140,wire_length_um,8.59135e+06
