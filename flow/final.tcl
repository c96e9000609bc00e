# HAND-OFF FILES
# The database and its views are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc
set stage_written 1

# PHYSICAL FIGURES
# Cell area counts every standard cell but decap and fill, spares included,
# as sign-off counts it; utilization adds the macros over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set decap_area 0.0
set spare_area 0.0
set spare_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_decap* $name]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {![string match sg13g2_fill* $name]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(spare_(?:extra_)?\d+(?:_\d+)?)_} [$inst getName] -> group]} {
      set spare_area [expr {$spare_area + $area}]
      lassign [$inst getLocation] x y
      dict lappend spare_points $group [list $x $y]
    }
  }
}

# Coverage of the core by the spare groups
set boxes {}
dict for {group points} $spare_points {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 4.0}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 3.78}]]
}
source flow/spare_coverage.tcl
set core [$block getCoreArea]
lassign [spare_coverage $boxes [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] farthest found
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set physical [open $report_dir/physical.txt w]
puts $physical [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization_pct %.1f" \
  $cell_count $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $physical [format "decap_area_um2 %.0f\ndecap_pct %.2f" $decap_area [expr {100.0 * $decap_area / $cell_area}]]
puts $physical [format "spare_groups %d\nspare_area_um2 %.0f\nspare_pct %.2f\nspare_farthest_um %.1f\nspare_farthest_found_um %.1f" \
  [llength $boxes] $spare_area [expr {100.0 * $spare_area / $cell_area}] $farthest $found]
close $physical
puts [format "physical: decap %.2f%% and spares %.2f%% of %.0f um2 of cells, no point of the core farther than %.1f um from a spare group (%.1f um reached)" \
  [expr {100.0 * $decap_area / $cell_area}] [expr {100.0 * $spare_area / $cell_area}] $cell_area $farthest $found]

# CHECKS
drt::check_drc -output_file $report_dir/final_drc.rpt
note_figure router_drc [count_markers $report_dir/final_drc.rpt]
note_figure antenna_violations [check_antennas -report_file $report_dir/final_antenna.rpt]
note_figure unrouted_nets [unrouted_net_count]

# TIMING ON EXTRACTED WIRES
read_corner_parasitics
report_checks -path_delay max -group_path_count 5 -digits 3 -scenes [corner_scenes slow] > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -scenes [corner_scenes fast] > $report_dir/final_hold.rpt
note_timing
write_summary final
