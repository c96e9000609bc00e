# HOLD BUFFERS BY PATH CLASS AND CLOCK BRANCH
# Each hold buffer chain is traced back to the cell that drives it and on to
# the pins that it feeds, through buffers, inverters and delay cells. The
# clock branch of a register is the chain of tree buffers above its clock
# pin.
source flow/setup.tcl
set layout_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set out_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$layout_dir/reports/hold_buffers.txt"}]
read_db $layout_dir/final.odb
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![string match clkbuf* [$inst getName]]
    && ![string match macro_clock* [$inst getName]] && ![string match *tap_buffer* [$inst getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# The cell or port that drives a hold chain, through buffers.
proc source_of {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [list port [[lindex $bterms 0] getName]]
    }
    set cell [$driver getInst]
    if {![is_buffer $cell]} {
      return [list pin $driver]
    }
    set net [[$cell findITerm A] getNet]
  }
}

# The pins that a hold chain feeds, through buffers.
proc sinks_of {inst} {
  set found {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        set output [$cell findITerm X]
        if {$output eq "NULL"} {
          set output [$cell findITerm Y]
        }
        lappend queue [$output getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Tree buffers above a register's clock pin, leaf first.
proc clock_branch {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set branch {}
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend branch [[lindex [$net getBTerms] 0] getName]
      break
    }
    set cell [$driver getInst]
    lappend branch [$cell getName]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $branch
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# Where two registers' clock branches meet: on one leaf, at a tree buffer
# some levels above the leaves, or not at all below the clock's source.
proc branch_relation {from to} {
  set launch [clock_branch $from]
  set capture [clock_branch $to]
  if {![llength $launch] || ![llength $capture]} {
    return none
  }
  if {[lindex $launch 0] eq [lindex $capture 0]} {
    return "same leaf"
  }
  if {[lindex $launch end] ne [lindex $capture end]} {
    return "other root"
  }
  set shared 0
  foreach a [lreverse $launch] b [lreverse $capture] {
    if {$a ne $b} {
      break
    }
    incr shared
  }
  set depth [expr {min([llength $launch], [llength $capture]) - $shared}]
  return [format "meet %2d levels up" $depth]
}

# CLASSES
set classes {}
set branches {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  # Only the first buffer of a chain is classed; the rest count with it.
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }
  set chain_length 0
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    incr chain_length
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  incr total $chain_length

  lassign [source_of $inst] source_kind source
  set sinks [sinks_of $inst]
  set sink_kinds {}
  set relation ""
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "port"} {
      lappend sink_kinds port
      continue
    }
    set cell [$object getInst]
    set term [[$object getMTerm] getName]
    if {[[$cell getMaster] isBlock]} {
      lappend sink_kinds macro
    } elseif {[is_register $cell] && $term eq "SCD"} {
      lappend sink_kinds scan
    } elseif {[is_register $cell] && $term eq "SCE"} {
      lappend sink_kinds scan_enable
    } elseif {[is_register $cell]} {
      lappend sink_kinds register
    } else {
      lappend sink_kinds logic
    }
    if {$relation eq "" && $source_kind eq "pin" && [is_register [$source getInst]] && [is_register $cell]} {
      set relation [branch_relation [$source getInst] $cell]
    }
  }
  set sink_kinds [lsort -unique $sink_kinds]

  if {$source_kind eq "port" || "port" in $sink_kinds} {
    set class port
  } elseif {$source_kind eq "pin" && [[[$source getInst] getMaster] isBlock]} {
    set class "macro output"
  } elseif {"macro" in $sink_kinds} {
    set class "macro input"
  } elseif {$sink_kinds eq "scan"} {
    set class "scan shift"
  } elseif {[string match *sync* [[$source getInst] getName]] || [string match *meta* [[$source getInst] getName]]} {
    set class crossing
  } else {
    set class functional
  }
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "pin" && ([string match *meta* [[$object getInst] getName]] || [string match *u_sync* [[$object getInst] getName]])} {
      set class crossing
    }
  }
  dict incr classes $class $chain_length
  if {$relation eq ""} {
    set relation "not between registers"
  }
  dict incr branches "$class|$relation" $chain_length
}

set report [open $out_file w]
puts $report "hold buffers $total"
puts $report ""
puts $report [format "%-16s %7s" class buffers]
foreach class [lsort [dict keys $classes]] {
  puts $report [format "%-16s %7d" $class [dict get $classes $class]]
}
puts $report ""
puts $report [format "%-16s %-22s %7s" class "clock branches" buffers]
foreach key [lsort [dict keys $branches]] {
  lassign [split $key |] class relation
  puts $report [format "%-16s %-22s %7d" $class $relation [dict get $branches $key]]
}
close $report
puts "hold buffers: $total, report in $out_file"
