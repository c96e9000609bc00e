# EARLY CLOCK PINS
# The macros' clock pins and the forwarded axi_aclk leave the clock nets
# before the tree is built, and are hung on taps of the finished tree, so
# that the macros take their clock ahead of the registers that drive them
# and axi_aclk leaves at the mean arrival of the register block. The lead is
# 1.1 ns at the slow corner, not 0.8: the tree shrinks to under half at the
# fast corner, where the macros still ask 0.35 to 0.45 ns of input hold, and
# 0.8 left about a third more hold buffers in a trial (1,076 against 874 on
# the tree of revision 4). Taps over 400 um from their pins get a second
# buffer beside the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_lead 1.1
set far_tap_um 400
set tap_buffer_delay 0.12

set early_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set groups {}
  foreach term {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net iterms} $groups {
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend early_groups [list [$inst getName] $net $iterms]
  }
}

set axi_port_net [[$block findBTerm axi_aclk] getNet]
foreach iterm [$axi_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set axi_buffer [$iterm getInst]
  }
}
# The port buffer is kept from repair; it is moved onto its tap here and
# kept again below.
$axi_buffer setDoNotTouch 0
set axi_input [$axi_buffer findITerm A]
set axi_source_net [[$axi_input getNet] getName]
$axi_input disconnect

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most. Skew is bounded, since port budgets count from the mean
# arrival and sign-off holds port registers within 300 ps of it.
# No root buffer is named: a buf_16 behind the register clock gate, whose
# cell has one size only, slowed clk_reg by 1 ns against clk_core.
# The leaf buffers are buf_2: a cluster of at most eight registers needs no
# more, and with buf_2 the tree took 5,454 um2 less area and 1.2 mW less power
# at sign-off in a trial of revision 3.
# buf_16 in the list and clusters up to 120 um across make the core tree
# shallower and the same from one placement to the next. Built on two
# placements (revision 4's first trial and release 1.3's), the mean register
# arrival at the slow corner fell from 2.77 and 2.85 ns to 1.96 and 1.96 ns,
# with 3,222 and 3,327 tree cells against 4,827 and 4,384.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 120 -max_skew 0.15 \
  -sink_clustering_buffer sg13g2_buf_2

# Port budgets now count from the mean arrival at each clock's registers, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc -mode func $sdc_func
set_propagated_clock [all_clocks]
read_bist_mode
estimate_parasitics -placement

# TAPS
# Arrival of a rising edge at a pin, late, at the slow corner.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

# Nets of the tree below a net, through buffers and delay cells alone, so
# that no tap sits behind a clock gate.
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend found $out
          lappend queue $out
        }
      }
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Nets that can take one more load, with the place and arrival of their
# driver.
proc tap_candidates {root clock} {
  set candidates {}
  foreach net [tree_nets $root] {
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set arrival [rise_arrival [sta_pin $driver] $clock]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    lappend candidates [list $net $x $y $arrival]
  }
  return $candidates
}

# Taps ranked by a rough model of the time from the tap to the pins: a
# buffer, and a wire that costs 0.1 ns a millimetre plus its RC, 0.18 ns
# for a square millimetre.
proc ranked_taps {candidates x y target count} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net cx cy arrival
    # Taps taken by earlier groups count too: a net keeps eight loads at most.
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [expr {hypot($cx - $x, $cy - $y) / double($::dbu)}]
    set expected [expr {$arrival + $::tap_buffer_delay + 0.1e-3 * $distance + 0.18e-6 * $distance * $distance}]
    lappend ranked [list [expr {abs($expected - $target)}] $candidate $distance]
  }
  if {![llength $ranked]} {
    error "no clock net with room for a tap near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
  }
  lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]
}

# Hang the pins on a new buffer that stands at a tap. The best few taps by
# the model are each tried, timed, and the one nearest the target is kept.
proc hang_early {iterms candidates target pin clock name} {
  lassign [pins_centre $iterms] x y
  set ranked [ranked_taps $candidates $x $y $target 5]
  lassign [lindex $ranked 0 1] net cx cy
  foreach iterm $iterms {
    $iterm connect $net
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
    -location [list [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]] \
    -buffer_name ${name}_buffer -net_name $name]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  set best {}
  foreach entry $ranked {
    lassign $entry -> candidate distance
    lassign $candidate net cx cy arrival
    $input disconnect
    $input connect $net
    $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
    estimate_parasitics -placement
    set at [rise_arrival $pin $clock]
    if {$best eq "" || abs($at - $target) < abs([lindex $best 4] - $target)} {
      set best [list $net $cx $cy $arrival $at $distance]
    }
  }
  lassign $best net cx cy arrival at distance
  $input disconnect
  $input connect $net
  $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
  # A far tap drives its wire from a second buffer beside the pins, since
  # the macros' hold time grows with their clock's slew: 0.71 ns for a
  # 512x32 address pin at 0.53 ns of slew, from a tap 2 mm away.
  if {$distance > $::far_tap_um} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name ${name}_repeater -net_name ${name}_pins
    estimate_parasitics -placement
    set at [rise_arrival $pin $clock]
  }
  list $arrival $distance $at
}

proc pins_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

proc mean_register_arrival {nets clock} {
  set sum 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set arrival [rise_arrival [sta_pin $iterm] $clock]
        if {$arrival ne ""} {
          set sum [expr {$sum + $arrival}]
          incr count
        }
      }
    }
  }
  expr {$count ? $sum / $count : ""}
}

# PORT B READ LEAD
# In BIST each result memory's port B runs on the core clock, and the 512x32
# read takes 7.0 ns of the 7.14 ns period at the slow corner. Its clock can
# be hung no earlier than the port B multiplexer's output, which also clocks
# the registers that take the read data, so its lead over them was only the
# depth of their own tree, 0.20 ns, and the read met by +0.032 ns in the
# first trial at 140 MHz. A delay cell between the multiplexer and that tree
# gives the memory about 0.3 ns more. Those registers launch the port B
# address and the framer's read data with over 2.5 ns of setup slack, and
# the later launch only adds to their hold.
set port_b_delays {}
foreach inst [$block getInsts] {
  if {![string match {*/u_port_b_mux/u_mux} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set mux_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  lassign [[$inst findITerm X] getAvgXY] ok x y
  set name port_b_delay_[llength $port_b_delays]
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_clock]
  set_dont_touch $delay
  lappend port_b_delays $delay
}
if {[llength $port_b_delays] != 6} {
  error "port B read lead: [llength $port_b_delays] multiplexers found, not 6"
}
detailed_placement

set tap_report [open $report_dir/clock_taps.txt w]
puts $tap_report [format "%-44s %-9s %7s %7s %7s %7s %7s" pins clock mean target tap wire_um pin]
set candidates_of {}
set index 0
foreach group $early_groups {
  lassign $group name source iterms
  set clock [expr {[string match *u_result_ram* $name] && $source ne "clk_core" ? "clk_fr" : "clk_core"}]
  if {![dict exists $candidates_of $source]} {
    set root [$block findNet $source]
    set mean [expr {$clock eq "clk_core" ? [mean_clock_arrival clk_core slow] : [mean_register_arrival [tree_nets $root] $clock]}]
    dict set candidates_of $source [list $mean [tap_candidates $root $clock]]
  }
  lassign [dict get $candidates_of $source] mean candidates
  set target [expr {$mean - $macro_lead}]
  # Port B hangs on the multiplexer's output, ahead of its delay cell.
  if {$clock eq "clk_fr"} {
    set candidates [lsearch -all -inline -exact -index 0 $candidates [$block findNet $source]]
  }
  lassign [hang_early $iterms $candidates $target [sta_pin [lindex $iterms 0]] $clock macro_clock_$index] arrival distance at
  puts $tap_report [format "%-44s %-9s %7.3f %7.3f %7.3f %7.0f %7.3f" [string map {\\ {}} $name] $clock \
    $mean $target $arrival $distance $at]
  incr index
}

# The forwarded clock leaves at the register block's mean arrival.
set root [$block findNet $axi_source_net]
set mean [mean_clock_arrival clk_reg slow]
$axi_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
lassign [hang_early [list $axi_input] [tap_candidates $root clk_reg] $mean [get_ports axi_aclk] axi_aclk axi_aclk_tap] arrival distance at
$axi_buffer setDoNotTouch 1
puts $tap_report [format "%-44s %-9s %7.3f %7.3f %7.3f %7.0f %7.3f" axi_aclk clk_reg $mean $mean $arrival $distance $at]
close $tap_report

source flow/scan_order.tcl

# REPAIR
# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need at
# sign-off.
repair_clock_nets
repair_design -case_ports
repair_timing -setup -skip_pin_swap
tee -variable hold_text {repair_timing -hold -hold_margin 0.1}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts_wns.rpt
report_tns >> $report_dir/cts_wns.rpt
report_worst_slack -min >> $report_dir/cts_wns.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/cts_hold.rpt

set clock_report [open $report_dir/clocks.txt w]
foreach clock {clk_core clk_reg clk_fr jtag_tck} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {[string match RM_* [get_property [$pin instance] ref_name]]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner $pin]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $clock_report [format "%-9s %-5s registers %6d  insertion mean %.3f min %.3f max %.3f  spread %.3f ns" \
      $clock $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
  }
}
set hold_buffers 0
regexp {Inserted (\d+) hold buffers} $hold_text -> hold_buffers
puts $clock_report "hold buffers $hold_buffers"
close $clock_report
note_timing
note_figure hold_buffers $hold_buffers
write_summary cts
