# GLOBAL ROUTE
# Metal2 is kept lighter, since cell pins crowd it and the detailed router
# slows most there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -global_routing
report_worst_slack -max > $report_dir/route_wns.rpt
report_tns >> $report_dir/route_wns.rpt
report_worst_slack -min >> $report_dir/route_wns.rpt
