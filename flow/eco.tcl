# ECO ROUND
# Edits come from the script named by FLOW_ECO_EDITS; only the nets that they
# touch are routed again.
remove_fillers
global_route -start_incremental
source $::env(FLOW_ECO_EDITS)
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
