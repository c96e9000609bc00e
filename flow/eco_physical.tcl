# PHYSICAL FIGURES AFTER AN ECO
# As at the final stage of release 1.0, except that a spare whose output
# drives a net has been used and no longer counts: neither in the spare area
# nor in the boxes that the farthest point is measured to. Tie cells of a
# group count while the group has a free cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}

proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set cell_count 0
set cell_area 0.0
set macro_area 0.0
set decap_area 0.0
set spare_points {}
set tie_area {}
set spares_taken 0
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
    if {![regexp {^(spare_(?:extra_)?\d+(?:_\d+)?)_(tie)?} [$inst getName] -> group tie]} {
      continue
    }
    if {$tie ne ""} {
      if {![dict exists $tie_area $group]} {
        dict set tie_area $group 0.0
      }
      dict set tie_area $group [expr {[dict get $tie_area $group] + $area}]
    } elseif {[spare_used $inst]} {
      incr spares_taken
    } else {
      lassign [$inst getLocation] x y
      dict lappend spare_points $group [list $x $y $area]
    }
  }
}

set spare_area 0.0
set boxes {}
dict for {group points} $spare_points {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  foreach point $points {
    set spare_area [expr {$spare_area + [lindex $point 2]}]
  }
  if {[dict exists $tie_area $group]} {
    set spare_area [expr {$spare_area + [dict get $tie_area $group]}]
  }
  lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] \
    [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 4.0}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 3.78}]]
}

# The point of the core farthest from a free spare, on a 20 um grid.
set core [$block getCoreArea]
set farthest 0.0
for {set x [expr {[$core xMin] / double($dbu)}]} {$x <= [$core xMax] / double($dbu)} {set x [expr {$x + 20.0}]} {
  for {set y [expr {[$core yMin] / double($dbu)}]} {$y <= [$core yMax] / double($dbu)} {set y [expr {$y + 20.0}]} {
    set nearest 1e9
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set nearest [expr {min($nearest, hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1)))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set physical [open $report_dir/physical.txt w]
puts $physical [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ncore_area_um2 %.0f\nutilization_pct %.1f" \
  $cell_count $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $physical [format "decap_area_um2 %.0f\ndecap_pct %.2f" $decap_area [expr {100.0 * $decap_area / $cell_area}]]
puts $physical [format "spares_used %d\nspare_groups %d\nspare_area_um2 %.0f\nspare_pct %.2f\nspare_farthest_um %.0f" \
  $spares_taken [llength $boxes] $spare_area [expr {100.0 * $spare_area / $cell_area}] $farthest]
close $physical
puts [format "physical: decap %.2f%%, %d spares used, free spares %.2f%% of %.0f um2 of cells, farthest point %.0f um from a free spare" \
  [expr {100.0 * $decap_area / $cell_area}] $spares_taken [expr {100.0 * $spare_area / $cell_area}] $cell_area $farthest]
