# START FROM RELEASE 1.0
source flow/setup.tcl
source flow/summary.tcl
read_db $::env(FLOW_ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
set_propagated_clock [all_clocks]
read_bist_mode
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# SPARE CELLS
source flow/eco_edits.tcl
set dbu [$block getDbUnitsPerMicron]

# The location of an instance's centre in um.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A spare is free while each input is on its group's tie net and its output
# on no net.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The free spare of a master nearest to a point.
proc nearest_spare {master x y} {
  set best {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $master"
  }
  return $best
}

# A new gate is a spare put to work: its inputs leave the tie net for the
# given nets, and its output drives a new net.
proc new_gate {master output inputs} {
  lassign $::anchor_centre x y
  lassign [nearest_spare $master $x $y] inst distance
  $inst setDoNotTouch 0
  dict for {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    touch $tie
    $iterm connect [find_net $net]
    touch [find_net $net]
  }
  set new [odb::dbNet_create $::block $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $new
    }
  }
  touch $new
  puts [format "eco: %s (%s) drives %s, %.0f um from the register block's logic" [$inst getName] $master $output $distance]
  lappend ::spares_used [list [$inst getName] $master $output $distance]
  return $output
}

# HOLD THE OTHER WIRES
# The router makes way by moving wires that are already there. Each other net
# with wire near the change is held while the changed nets are routed: its
# wire is set aside, and its shapes stand in as special wiring, which the
# router never moves. Afterwards the wire goes back.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  lappend ::held [list $net $wire $swire]
}

proc release_held {} {
  foreach entry $::held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    odb::dbWire_attach $wire $net
  }
  set ::held {}
}

# Nets whose wire comes within 20 um of a pin of a changed net.
proc hold_near_change {} {
  set ::held {}
  set margin [expr {20 * $::dbu}]
  set boxes {}
  foreach name $::touched {
    foreach iterm [[find_net $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $::touched [string map {\\ ""} [$net getName]]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    hold_net $net
  }
  puts "eco: [llength $::held] nets held in ([expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}]) to ([expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}])"
}

# PLACE OF THE CHANGE
# The spares are taken near the mean place of the four pins that change;
# each must still be on its net of release 1.0.
set anchors {
  u_regs/_3520_ A_N u_regs/_0169_
  u_regs/_3590_ A2  u_regs/_0088_
  u_regs/_3646_ A1  u_regs/_0298_
  u_regs/_3770_ A2  u_regs/_0429_
}
set anchor {}
foreach {inst_name pin net} $anchors {
  if {[pin_net $inst_name $pin] ne $net} {
    error "eco: $inst_name/$pin is on [pin_net $inst_name $pin], not $net; the start is not release 1.0"
  }
  lappend anchor [centre [find_inst $inst_name]]
}
set anchor_centre [list \
  [expr {[tcl::mathop::+ {*}[lmap point $anchor { lindex $point 0 }]] / [llength $anchor]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $anchor { lindex $point 1 }]] / [llength $anchor]}]]

# TIMING BEFORE
# The changed endpoints and the worst paths of release 1.0, on its extracted
# wires, for comparison with the same reports after the ECO.
set changed_endpoints {}
foreach register {axi_bresp[1] axi_rresp[1] axi_rdata[0] axi_rdata[1]} {
  lappend changed_endpoints [get_pins "u_regs/${register}\$_DFFE_PP0P_/D"]
}
proc report_endpoints {when} {
  report_checks -path_delay max -to $::changed_endpoints -group_path_count 4 -digits 3 -scenes [corner_scenes slow] \
    > $::report_dir/eco_endpoints_setup_$when.rpt
  report_checks -path_delay min -to $::changed_endpoints -group_path_count 4 -digits 3 -scenes [corner_scenes fast] \
    > $::report_dir/eco_endpoints_hold_$when.rpt
  puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %s" [expr {1e9 * [worst_over slow max]}] [expr {1e9 * [worst_over fast min]}] $when]
}
read_corner_parasitics
report_endpoints before

global_route -start_incremental

set spares_used {}
source flow/eco_revision2_patch.tcl

# REROUTE
# Only the touched nets lose their wires; the router then routes them again
# and leaves the others as they are.
foreach name $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source flow/route_layers.tcl
hold_near_change
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
release_held
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]

set plan [open $report_dir/eco_plan.txt w]
puts $plan "nets_touched [llength $touched]"
foreach name [lsort $touched] {
  puts $plan "net $name"
}
foreach spare $spares_used {
  puts $plan [format "spare %s %s %s %.1f" {*}$spare]
}
close $plan

# HAND-OFF FILES
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

source flow/eco_physical.tcl

# CHECKS
drt::check_drc -output_file $report_dir/final_drc.rpt
note_figure router_drc [count_markers $report_dir/final_drc.rpt]
note_figure antenna_violations $antenna_count
note_figure unrouted_nets [unrouted_net_count]

# TIMING ON EXTRACTED WIRES
read_corner_parasitics
report_checks -path_delay max -group_path_count 5 -digits 3 -scenes [corner_scenes slow] > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -scenes [corner_scenes fast] > $report_dir/final_hold.rpt
report_endpoints after
note_timing
write_summary final
