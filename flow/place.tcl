# PORT BUFFERS
# Every port that switches gets its own buffer at the pin.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The cells fill under half of the room left between the macro columns, so a
# density of 0.65 keeps the lanes' logic together without crowding the
# channels at the macros' pin edges.
global_placement -timing_driven -routability_driven -density 0.65

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# REPORTS
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.rpt
report_tns >> $report_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# ROUTABILITY
# A first global route gives the overflow and where it lies.
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose

# Reports of the layout tool's own, if the make include names them.
if {[info exists ::env(FLOW_PLACE_REPORT)]} {
  source $::env(FLOW_PLACE_REPORT)
}
