# Bad input for the spare figures after an ECO: every spare cell within
# 400 um of the register block drives a net of its own, as if ECOs had used
# them all, so the farthest point from a free spare must exceed 250 um.
read_db $::env(FAULT_DB)
set report_dir $::env(FAULT_OUT)
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {1930.0 * $dbu}]
set centre_y [expr {1420.0 * $dbu}]
set taken 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(?:extra_)?\d+(?:_\d+)?_\d+$} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {hypot($x - $centre_x, $y - $centre_y) > 400.0 * $dbu} {
    continue
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block fault_[$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  incr taken
}
puts "fault: $taken spares taken"
source flow/eco_physical.tcl
