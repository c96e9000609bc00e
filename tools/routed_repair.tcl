# laypnr's repair on extracted wires: each round repairs, routes and extracts
# again, and a round that loses slack is undone. Hold keeps 0.10 ns in hand,
# because sign-off reads less hold slack at the fast corner than this
# repair: up to 15 ps on the trees of revision 3, and 28 ps on the shallower
# tree of revision 4, where 0.08 left +0.053 ns at sign-off (trial t4).
# Setup aims at +0.14 ns at 140 MHz, over the grade's +0.10 ns at sign-off:
# the first trial at 140 MHz stopped its func paths at that aim, and
# sign-off read them at +0.275 ns. At 130 MHz the same layout has 0.53 ns
# more. Load and slew limits are kept with 10% in hand, as at global route:
# aimed at zero, a layout of revision 3 ended at +0.046 ns here and
# -0.169 ns at sign-off, on a net from the register block to lane 5 that
# sign-off read at 314.6 fF against its driver's 300 fF. The same margin at
# global route cost 1,300 more repair cells.
# Its setup repair swaps no pins, as every repair of the flow: with the pin
# swaps of its rounds kept, the equivalence proof of one final netlist left
# 650 compare points of the lanes' datapaths undecided in 900 s.
# Its hold repair pads only the ends under the margin (-hold_missed_only):
# keeping slack in hand at the others, one round added 917 hold buffers
# where the routed layout had ends down to +0.069 ns, and another 888 for
# five ends.
# It extracts with rules whose capacitance is the slow corner's factor over
# nominal, so that setup is repaired as sign-off reads it: on the nominal
# rules the release 1.2 layout stopped at +0.307 ns here and read +0.247 ns
# at sign-off. Hold at the fast corner is padded after it on that corner's
# own wires.
# Rounds are made for any gain (-all_gains): on a layout with the synthesis
# buffers taken out, the third round was undone for too little gain at
# +0.205 ns, short of the aim.
set slow_rules $build_dir/rcx_slow.rules
write_scaled_rules $slow_wire_factor $slow_rules
repair_routed_timing -setup_margin 0.14 -hold_margin 0.10 -repair_args {-skip_pin_swap} \
  -hold_args {-hold_missed_only} -all_gains \
  -design_args {-cap_margin 10 -slew_margin 10} -extract_args [list -ext_model_file $slow_rules]

# HOLD ON THE ROUTED LAYOUT
# A round that its own legalization cannot finish (DPL-0002, a gap that it
# could not fill) is undone whole, and its hold padding with it: on revision
# 3's first layout that left three BIST address pins of one result memory at
# +0.010 ns at the fast corner. Those ends alone are padded here on the
# extracted wires of both corners (-hold_missed_only: no slack is kept in
# hand at ends that meet the margin; without it the same step added 916
# buffers for six ends), and the router wires the changed nets again. The
# fill cells make way for the new buffers and are placed again; the decap
# cells stay.
set routed_hold_margin 0.10
read_corner_parasitics
set routed_hold_worst [expr {[worst_over fast min] * 1e9}]
puts [format "routed hold: worst fast-corner hold slack %.3f ns, margin %.3f ns" $routed_hold_worst $routed_hold_margin]
if {$routed_hold_worst < $routed_hold_margin} {
  global_route -start_incremental
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
  detailed_placement
  filler_placement $fill_cells
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  read_corner_parasitics
  puts [format "routed hold: worst fast-corner hold slack %.3f ns after padding" [expr {[worst_over fast min] * 1e9}]]
}
