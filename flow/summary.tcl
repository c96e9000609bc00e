# STAGE FIGURES
# Each stage ends with reports/STAGE.summary, one 'name value' a line, which
# the flow check reads. Slacks are in ns at the func constraints: setup at the
# slow corner, hold at the fast one and, as a second line, at the slow one.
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

proc note_timing {} {
  note_figure setup_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene [scene_named slow] max]}]]
  note_figure setup_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd [scene_named slow] max]}]]
  note_figure hold_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene [scene_named fast] min]}]]
  note_figure hold_slow_wns_ns [format %.3f [expr {1e9 * [sta::worst_slack_scene [scene_named slow] min]}]]
  tee -variable text -quiet {check_setup -unconstrained_endpoints}
  set count 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
  note_figure unconstrained_endpoints $count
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
