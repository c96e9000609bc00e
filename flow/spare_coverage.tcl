# SPARE COVERAGE
# The point of the core farthest from every spare group, each group taken as
# the box that its cells fill. The core is cut into cells, edges included, and
# a cell is split while the distance at its centre plus its half diagonal
# could pass the largest distance found by more than 0.5 um. The bound is
# never below the true distance and at most 0.5 um above it. Returns the
# bound, the largest distance found and the point where it was found.
proc box_distance {x y boxes} {
  set nearest 1e9
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set nearest [expr {min($nearest, hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1)))}]
  }
  return $nearest
}

proc spare_coverage {boxes core_x0 core_y0 core_x1 core_y1} {
  set cells {}
  for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + 40.0}]} {
    for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + 40.0}]} {
      lappend cells [list $x $y [expr {min($x + 40.0, $core_x1)}] [expr {min($y + 40.0, $core_y1)}]]
    }
  }
  set found {0.0 0.0 0.0}
  set bound 0.0
  while {[llength $cells]} {
    set split {}
    foreach cell $cells {
      lassign $cell x0 y0 x1 y1
      set xm [expr {($x0 + $x1) / 2.0}]
      set ym [expr {($y0 + $y1) / 2.0}]
      set distance [box_distance $xm $ym $boxes]
      if {$distance > [lindex $found 0]} {
        set found [list $distance $xm $ym]
      }
      set reach [expr {$distance + hypot($x1 - $x0, $y1 - $y0) / 2.0}]
      if {$reach <= [lindex $found 0] + 0.5} {
        set bound [expr {max($bound, $reach)}]
      } else {
        lappend split [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]
      }
    }
    set cells $split
  }
  return [list $bound {*}$found]
}
