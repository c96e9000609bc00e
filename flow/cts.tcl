# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -balance_levels
set_propagated_clock [all_clocks]

# PORT BUDGETS BEHIND THE TREE
# Port delays now count from the mean arrival at each clock's registers, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# REPAIR
# The SRAMs need about 1 ns of hold on their inputs at the slow corner; hold
# is repaired with 0.1 ns in hand.
estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts_wns.rpt
report_tns >> $report_dir/cts_wns.rpt
report_worst_slack -min >> $report_dir/cts_wns.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/cts_hold.rpt
