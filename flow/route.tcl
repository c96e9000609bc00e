# GLOBAL ROUTE
source flow/route_layers.tcl
tee -variable route_text [list global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt]
note_figure overflow [routed_overflow $route_text]

# CONSTANT LEAVES
# The constant trees are kept from repair, and a buf_1 leaf whose sinks lie
# far apart breaks the slew limit on a net that never switches: a group 1.6 mm
# around read 2.58 ns at the slow corner against 2.507. Leaves whose pins now
# span more than 400 um around take a buf_4, and legalizing follows below.
set wide_leaf [[ord::get_db] findMaster sg13g2_buf_4]
set wide_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match control_tree_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set tied 0
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$span > 400} {
    $inst setDoNotTouch 0
    $inst swapMaster $wide_leaf
    $inst setDoNotTouch 1
    incr wide_leaves
  }
}
puts "constant leaves over 400 um: $wide_leaves take a buf_4"

# Sign-off read a 1.9 mm net at 601 fF against the 577 fF that the flow
# extracted, over the 600 fF limit of its driver, so slew and load limits are
# kept with 10% in hand.
estimate_parasitics -global_routing
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DECAP
# Decap cells go in before detailed routing, where they stay clean of the
# Metal1 spacing rules; each is weighed by its area, so the target is 4.5% of
# the cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
analyze_power_grid -net VDD
set decap_weights {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  lappend decap_weights $name [master_area [[ord::get_db] findMaster $name]]
}
insert_decap -target_cap [expr {0.045 * $cell_area}] -cells $decap_weights
global_connect

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas sg13g2_antennanp
  detailed_placement
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
}

# FILL CELLS
# Plain fill cells only after routing: decap cells placed now can break the
# Metal1 spacing rules. They go in ahead of the repair on extracted wires,
# whose rounds refill each gap that they open with the filler kinds already
# placed: with the decap cells alone, which cannot fill a gap of 1, 2, 5 or
# 10 sites, four layouts of revision 3 had their only round undone on such a
# gap (DPL-0002), one of them at -0.073 ns, which the round took to +0.339 ns
# once the fill cells stood.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# REPAIR ON EXTRACTED WIRES
# The layout tool's own repair on extracted wires stands in its make include.
set_cut_resistances
source $::env(FLOW_ROUTED_REPAIR)

# LOAD LIMITS ON THE ROUTED LAYOUT
# The hold padding at the end of the repair on extracted wires routes nets
# again with no look at their loads: on revision 7's first layout sign-off
# read two register outputs over their driver's 300 fF limit (364.7 and
# 312.1 fF on wires of 0.35 and 0.31 pF). Each driver whose load at the slow
# corner, with 10% more wire capacitance, is over its limit takes the next
# drive strength of its cell, and the router wires the nets around it again.
# Cells that synthesis and repair leave alone are not sized here either.
set limit_avoided {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2}
proc load_limit_pins {factor} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal $::build_dir/extracted.spef
  set scaled $::build_dir/extracted_limits.spef
  write_spef $nominal
  set source [open $nominal r]
  set target [open $scaled w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "unexpected capacitance unit: $line"
      }
      puts $target "*C_UNIT $factor PF"
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach scene {slow bist_slow} {
    if {$scene in $scenes} {
      read_spef -corner $scene $scaled
    }
  }
  file delete $nominal $scaled
  tee -variable limit_text {report_check_types -max_capacitance -violators}
  set pins {}
  foreach line [split $limit_text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

set limit_factor [expr {$slow_wire_factor * 1.1}]
set limit_block [ord::get_db_block]
set limit_sized 0
foreach pin [load_limit_pins $limit_factor] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    puts "load limit: $pin is left as it is"
    continue
  }
  set master [[$inst getMaster] getName]
  set stronger ""
  if {[regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    foreach size {2 4 8 16} {
      set name $stem$size
      set avoided 0
      foreach pattern $limit_avoided {
        set avoided [expr {$avoided || [string match $pattern $name]}]
      }
      if {$size > $drive && !$avoided && [[ord::get_db] findMaster $name] ne "NULL"} {
        set stronger $name
        break
      }
    }
  }
  if {$stronger eq ""} {
    puts "load limit: $pin ($master) has no stronger cell"
    continue
  }
  puts "load limit: [$inst getName] $master to $stronger"
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  incr limit_sized
}
puts "load limit: $limit_sized drivers sized up"
if {$limit_sized > 0} {
  global_route -start_incremental
  set fillers {}
  foreach inst [$limit_block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  detailed_placement
  filler_placement $fill_cells
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  puts "load limit: [llength [load_limit_pins $limit_factor]] drivers over their limit after sizing"
  read_corner_parasitics
  puts [format "load limit: worst fast-corner hold slack %.3f ns, slow-corner setup slack %.3f ns" \
    [expr {[worst_over fast min] * 1e9}] [expr {[worst_over slow max] * 1e9}]]
}
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
# The database is written before extraction, which drops the router's
# patches.
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
set stage_written 1
drt::check_drc -output_file $report_dir/route_drc.rpt
read_corner_parasitics
report_worst_slack -max > $report_dir/route_wns.rpt
report_tns >> $report_dir/route_wns.rpt
report_worst_slack -min >> $report_dir/route_wns.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 -scenes [corner_scenes slow] > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -scenes [corner_scenes fast] > $report_dir/route_hold.rpt
note_timing
note_figure router_drc [count_markers $report_dir/route_drc.rpt]
note_figure antenna_violations $antenna_count
note_figure unrouted_nets [unrouted_net_count]
write_summary routed
