# SPARE CELLS
# Groups of spare cells stand on a grid over the core, close enough that no
# point of the core is over 250 um from one, with 2% of the cell area in all.
# They are sized at 1.6% of the placed area, which takes one copy of the
# pattern and a second scan flop. A group that falls on a macro or its halo
# moves to the nearest free spot, and the groups added below for the middles
# of macro stacks add about a fifth, so that the final share, with the ties
# of the spares' inputs, is about 2.02%. The pattern has one nand2 where it
# had two: with both, the final share was 2.07%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set spare_share 0.016
set spare_pitch 250.0
set spare_keepout 21.0

set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $spare_keepout}] [expr {[$box yMin] / double($dbu) - $spare_keepout}] \
      [expr {[$box xMax] / double($dbu) + $spare_keepout}] [expr {[$box yMax] / double($dbu) + $spare_keepout}]]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set group_area [expr {$spare_share * $cell_area / ($columns * $rows)}]

# One copy of the group's pattern holds a scan flop and the common gates.
set pattern {sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_4
  sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_and2_1 sg13g2_nand3_1}
set group {}
set area 0.0
while {$area < $group_area} {
  foreach name $pattern {
    set master [[ord::get_db] findMaster $name]
    lappend group $master
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {$area >= $group_area} {
      break
    }
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The nearest free spot, searched on rings of 6 um steps.
proc free_spot {x y} {
  global core_x0 core_y0 core_x1 core_y1
  for {set ring 0} {$ring < 60} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set px [expr {$x + 6.0 * $dx}]
        set py [expr {$y + 6.0 * $dy}]
        if {$px < $core_x0 + 20 || $px > $core_x1 - 60 || $py < $core_y0 + 10 || $py > $core_y1 - 20} continue
        if {[in_macro $px $py] || [in_macro [expr {$px + 40}] $py]} continue
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "no free spot for spare cells near $x $y"
}

proc add_spare_group {prefix x y} {
  global block dbu group
  set at_x $x
  set at_y $y
  set inputs {}
  set untouched {}
  set number 0
  foreach master $group {
    set inst [odb::dbInst_create $block $master ${prefix}_$number]
    $inst setLocation [expr {round($at_x * $dbu)}] [expr {round($at_y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![string match sg13g2_sdf* [$master getName]]} {
      lappend untouched ${prefix}_$number
    }
    set at_x [expr {$at_x + [$master getWidth] / double($dbu)}]
    if {$at_x > $x + 40.0} {
      set at_x $x
      set at_y [expr {$at_y + 3.78}]
    }
    incr number
    incr ::spare_count
    set ::spare_area [expr {$::spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }

  # Inputs are tied low, eight to a tie cell for the kit's fanout limit.
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${prefix}_tie$tie]
    $tie_cell setLocation [expr {round($x * $dbu)}] [expr {round(($y - 3.78) * $dbu)}]
    $tie_cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_low$tie]
    [$tie_cell findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend untouched ${prefix}_tie$tie
    set_dont_touch [get_nets ${prefix}_low$tie]
    incr tie
  }

  # Spare flops stay free of dont_touch, which would stop the tree builder.
  set_dont_touch [get_cells $untouched]
  lappend ::spare_boxes [list $x $y [expr {$x + 42.0}] [expr {$y + 8.0}]]
}

proc distance_to_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {hypot(max(0.0, $x0 - $x, $x - $x1), max(0.0, $y0 - $y, $y - $y1))}
}

source flow/spare_coverage.tcl

set spare_count 0
set spare_area 0.0
set spare_boxes {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    add_spare_group spare_${column}_${row} {*}[free_spot $x $y]
  }
}

# Groups pushed off the macros can leave the middle of a macro stack too far
# from all of them. While some point is over 235 um from every group, which
# leaves room for legalizing, another group goes to the free spot nearest the
# farthest point, as long as that brings the point closer.
set extra 0
lassign [spare_coverage $spare_boxes $core_x0 $core_y0 $core_x1 $core_y1] bound distance x y
while {$bound > 235.0} {
  lassign [free_spot $x $y] spot_x spot_y
  if {[distance_to_box $x $y [list $spot_x $spot_y [expr {$spot_x + 42.0}] [expr {$spot_y + 8.0}]]] > $distance - 1.0} {
    break
  }
  add_spare_group spare_extra_$extra $spot_x $spot_y
  incr extra
  lassign [spare_coverage $spare_boxes $core_x0 $core_y0 $core_x1 $core_y1] bound distance x y
}

global_connect

puts [format "spares: %d groups on a %d x %d grid and %d more, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells, no point farther than %.1f um" \
  [expr {$columns * $rows}] $columns $rows $extra $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $bound]
