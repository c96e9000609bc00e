# TIE CELLS
# Repair gives every held pin a tie cell of its own, and nearly all held pins
# are unused inputs of the macros in a row along one edge. Neighbouring pins
# of one macro that hold the same value share one tie cell, up to the kit's
# fanout limit of eight, within a span that keeps the tie's wire short. The
# shared nets are kept from later repairs, which would split them again.
set tie_fanout 8
set tie_span 24.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tie_loads {inst} {
  set net [[$inst findITerm [tie_output $inst]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "tie cell [$inst getName] has no output"
}

# Held macro pins by tie master and macro, with the tie that holds each.
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set loads [tie_loads $inst]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  dict lappend held [list $master [$macro getName]] [list $x $y $inst $load]
}

# Runs of up to eight pins along the edge, each run on the tie cell nearest
# its middle.
set removed 0
set shared 0
dict for {key pins} $held {
  set pins [lsort -real -index 0 [lsort -real -index 1 $pins]]
  set runs {}
  set run {}
  foreach pin $pins {
    if {[llength $run] == $tie_fanout
        || ([llength $run] && abs([lindex $pin 0] - [lindex $run 0 0]) + abs([lindex $pin 1] - [lindex $run 0 1]) > $tie_span * $dbu)} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
  }
  if {[llength $run]} {
    lappend runs $run
  }
  foreach run $runs {
    set keep [lindex $run [expr {[llength $run] / 2}]]
    set keep_inst [lindex $keep 2]
    set keep_net [[$keep_inst findITerm [tie_output $keep_inst]] getNet]
    foreach pin $run {
      lassign $pin x y inst load
      if {$inst eq $keep_inst} {
        continue
      }
      set old_net [$load getNet]
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr removed
    }
    $keep_net setDoNotTouch 1
    incr shared
  }
}
puts "ties: $shared tie cells hold the macros' held pins, $removed taken out"
