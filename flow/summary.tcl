# STAGE FIGURES
# Each stage ends with reports/STAGE.summary, one 'name value' a line, which
# the flow check reads. Slacks are in ns, over the func and BIST modes: setup
# at the slow corner, hold at the fast one and, as a second line, at the slow
# one.
set report_dir $build_dir/reports
file mkdir $report_dir
set ::stage_figures {}

proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no scene $name"
}

proc note_figure {name value} {
  dict set ::stage_figures $name $value
}

# Behind the tree the BIST mode's scenes count too.
proc corner_scenes {corner} {
  set names [lmap scene [sta::scenes] { $scene name }]
  lmap name [list $corner bist_$corner] { if {$name in $names} { set name } else continue }
}

proc worst_over {corner side} {
  tcl::mathfunc::min {*}[lmap name [corner_scenes $corner] { sta::worst_slack_scene [scene_named $name] $side }]
}

proc note_timing {} {
  note_figure setup_wns_ns [format %.3f [expr {1e9 * [worst_over slow max]}]]
  note_figure setup_tns_ns [format %.3f [expr {1e9 * [tcl::mathfunc::min {*}[lmap name [corner_scenes slow] {
    sta::total_negative_slack_scene_cmd [scene_named $name] max }]]}]]
  note_figure hold_wns_ns [format %.3f [expr {1e9 * [worst_over fast min]}]]
  note_figure hold_slow_wns_ns [format %.3f [expr {1e9 * [worst_over slow min]}]]
  note_figure unconstrained_endpoints [llength [unconstrained_endpoints]]
}

# check_setup also lists data pins that only a set_max_delay from an unclocked
# port constrains (the reset-clear synchronizers), and the forwarded clock's
# port. An endpoint counts here when no path to it is constrained, and a port
# that a clock is defined on is left out, since it carries no data.
proc unconstrained_endpoints {} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set names {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq "" || ![string match "  *" $line]} {
      set listing [expr {$listing && [string match "  *" $line]}]
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      if {$name in $clock_ports} {
        continue
      }
      set pins [get_ports $name]
    }
    tee -variable path -quiet [list report_checks -to $pins -unconstrained -format end]
    if {![regexp {\s-?\d+\.\d+\s+\S+\s*$} [string trim $path]] || [regexp {unconstrained|No paths} $path]} {
      lappend names $name
    }
  }
  if {$names ne {}} {
    puts "unconstrained endpoints: [join $names {, }]"
  }
  return $names
}

# Overflow is taken from the router's final congestion table (global_route
# -verbose): the third figure of its Total line.
proc routed_overflow {text} {
  set overflow -1
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "no congestion table in the global route's output"
  }
  return $overflow
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

proc unrouted_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

proc write_summary {stage} {
  set handle [open $::report_dir/$stage.summary w]
  dict for {name value} $::stage_figures {
    puts $handle "$name $value"
  }
  close $handle
  puts "summary $stage: $::stage_figures"
}
