# CONTROL TREES
# Nets of more than 64 sinks after placement are scan enable, the resets and
# the constants on the reset pins of registers that the RTL does not reset.
# Repair would buffer them net by net, and give tied pins tie cells of their
# own, so each gets a planned tree here instead. Nets just over the kit's
# fanout limit of eight are data, left to repair, which weighs their timing. Its
# sinks are cut into groups of at most eight that lie close together, a
# buffer at the middle of each group drives it, and the buffers are grouped
# again, level by level, up to one root buffer beside the net's driver. A
# constant gets one level of buffers, each eight of them held by a tie cell
# of their own at their middle. Constant trees are kept from later repairs,
# which would give each pin a tie cell again; the others stay open to repair
# for slew and crosstalk.
set tree_fanout 8
set tree_min_sinks 64
set tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

set block [ord::get_db_block]

# Groups of at most eight by halving the longer side of the groups' box.
proc split_groups {items groups} {
  if {$groups == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
  set left_groups [expr {$groups / 2}]
  set left_count [expr {int(round(double([llength $items]) * $left_groups / $groups))}]
  concat [split_groups [lrange $items 0 [expr {$left_count - 1}]] $left_groups] \
    [split_groups [lrange $items $left_count end] [expr {$groups - $left_groups}]]
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc middle {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# One cell of the tree: a new instance at the middle of its group, driving
# the group on a net of its own.
proc tree_cell {master group output} {
  global block tree_cells_added
  set name "control_tree_$tree_cells_added"
  incr tree_cells_added
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach item $group {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  lassign [middle $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $output] connect $net
  if {$::constant} {
    lappend ::tree_kept $inst $net
  }
  return [list $inst $x $y]
}

proc tie_output_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "tie cell [$inst getName] has no output"
}

set tree_cells_added 0
set macro_ties 0
set tree_kept {}
set trees {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [clock_net $net]} {
    continue
  }
  set sinks {}
  set driver ""
  foreach bterm [$net getBTerms] {
    set driver $bterm
    if {[$bterm getIoType] ne "INPUT"} {
      set driver "output"
    }
  }
  if {$driver eq "output"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[llength $sinks] > $tree_min_sinks && $driver ne ""} {
    lappend trees [list $net $driver $sinks]
  }
}

foreach tree $trees {
  lassign $tree net driver sinks
  set net_name [$net getName]
  set constant 0
  if {![string match *BTerm* $driver]} {
    set tie_master [$driver getMaster]
    set constant [string match sg13g2_tie* [$tie_master getName]]
  }
  if {$constant} {
    # Held macro pins, such as the SRAMs' delay selects, get a tie cell of
    # their own beside the pin, since a leaf buffer of the tree can stand far
    # from the macro's edge and break its pins' slew limit; flow/ties.tcl
    # later shares these ties between neighbouring pins.
    set output [tie_output_name $driver]
    set kept {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set tie [odb::dbInst_create $block $tie_master "macro_tie_$macro_ties"]
        set tie_net [odb::dbNet_create $block "macro_tie_${macro_ties}_net"]
        incr macro_ties
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm $output] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
      } else {
        lappend kept $sink
      }
    }
    set sinks $kept
  }
  set level 0
  while {[llength $sinks] > 1 && !($constant && $level == 1)} {
    set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
    set groups [expr {([llength $sinks] + $tree_fanout - 1) / $tree_fanout}]
    set next {}
    foreach group [split_groups $sinks $groups] {
      lassign [tree_cell $master $group X] inst x y
      lappend next [list [$inst findITerm A] $x $y]
    }
    set sinks $next
    incr level
  }
  if {$constant} {
    # Each eight leaf buffers take a tie cell of their own.
    set groups [expr {([llength $sinks] + $tree_fanout - 1) / $tree_fanout}]
    foreach group [split_groups $sinks $groups] {
      tree_cell $tie_master $group $output
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts [format "trees: %s, %d sinks, one level and %d tie cells" $net_name [llength [lindex $tree 2]] $groups]
  } else {
    # The root stands beside the driver.
    set root [[lindex $sinks 0 0] getInst]
    if {[string match *BTerm* $driver]} {
      lassign [$driver getFirstPinLocation] found x y
    } else {
      lassign [$driver getLocation] x y
    }
    $root setLocation $x $y
    [lindex $sinks 0 0] connect $net
    puts [format "trees: %s, %d sinks, %d levels" $net_name [llength [lindex $tree 2]] $level]
  }
}
foreach object $tree_kept {
  $object setDoNotTouch 1
}
puts "trees: [llength $trees] nets over the fanout limit, $tree_cells_added cells added, $macro_ties held macro pins on ties of their own"
