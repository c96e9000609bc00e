# SCAN CHAINS
# Chains are stitched by location once the cells have their places. Chains 0
# to 14 take the clk_core registers, clk_reg ones included, and chain 15 the
# clk_fr registers. Each clock's registers are ordered along horizontal bands,
# west to east and back, and cut into chains of equal length, so every chain
# covers one compact stretch of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band_height 40.0

set framer_flops {}
foreach inst [all_registers -clock [get_clocks clk_fr] -edge_triggered] {
  dict set framer_flops [$block findInst [get_full_name $inst]] 1
}

set core_flops {}
set fr_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $framer_flops $inst]} {
    lappend fr_flops $inst
  } else {
    lappend core_flops $inst
  }
}

proc band_order {flops} {
  global band_height dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $dbu / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A register whose reset pin a reset drives, rather than a tie cell. Repair
# may have buffered the tie, so the driver is traced back through buffers and
# inverters.
proc reset_cleared {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# A chain ends on a register that a reset clears, so that scan_out is known
# after reset outside scan. The one that adds the least wire moves to the end.
# Neither the first stage of a synchronizer nor a BIST engine register may end
# a chain, since the BIST compare registers load memory data that is unknown
# after reset. Nor may a lane's correction output registers (tc_phase,
# tc_channel): reset clears them, but they load the pipeline's phase and
# channel at every clock, which are unknown after reset from an unknown
# start; three chains of revision 3's first layout ended on tc_phase, and
# the known-outputs check saw scan_out unknown.
proc may_end_chain {inst} {
  set name [$inst getName]
  if {[string match *meta* $name] || [string match *u_bist* $name]
      || [string match */tc_phase* $name] || [string match */tc_channel* $name]} {
    return 0
  }
  reset_cleared $inst
}

proc chain_end_fixed {chain port} {
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [$pin_box xMin]
  set port_y [$pin_box yMin]
  set length [llength $chain]
  set best -1
  set best_cost 0
  for {set index 0} {$index < $length} {incr index} {
    set inst [lindex $chain $index]
    if {![may_end_chain $inst]} {
      continue
    }
    if {$index == $length - 1} {
      return $chain
    }
    lassign [$inst getLocation] x y
    set last [lindex $chain end]
    set cost [expr {[distance $last $inst] + abs($x - $port_x) + abs($y - $port_y)}]
    if {$index > 0} {
      set previous [lindex $chain [expr {$index - 1}]]
      set next [lindex $chain [expr {$index + 1}]]
      incr cost [expr {[distance $previous $next] - [distance $previous $inst] - [distance $inst $next]}]
    }
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best < 0} {
    error "chain of [$port getName] holds no register that a reset clears"
  }
  set inst [lindex $chain $best]
  return [concat [lreplace $chain $best $best] [list $inst]]
}

set ordered [band_order $core_flops]
set count [llength $ordered]
set core_lists {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $count / $core_chains}]
  set last [expr {($index + 1) * $count / $core_chains - 1}]
  lappend core_lists [lrange $ordered $first $last]
}

# BORROWED CHAIN ENDS
# A stretch of datapath registers alone can hold no register that may end a
# chain. Such a chain takes the nearest one along the band order from the
# neighbouring chains, from a chain that keeps another.
proc end_count {chain} {
  set count 0
  foreach inst $chain {
    incr count [may_end_chain $inst]
  }
  return $count
}

for {set index 0} {$index < $core_chains} {incr index} {
  if {[end_count [lindex $core_lists $index]] > 0} {
    continue
  }
  set moved 0
  for {set step 1} {!$moved && $step < $core_chains} {incr step} {
    foreach donor [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$moved || $donor < 0 || $donor >= $core_chains} {
        continue
      }
      set donor_list [lindex $core_lists $donor]
      if {[end_count $donor_list] < 2} {
        continue
      }
      set positions [lsearch -all -exact [lmap inst $donor_list { may_end_chain $inst }] 1]
      set position [expr {$donor > $index ? [lindex $positions 0] : [lindex $positions end]}]
      set inst [lindex $donor_list $position]
      lset core_lists $donor [lreplace $donor_list $position $position]
      lset core_lists $index [concat [lindex $core_lists $index] [list $inst]]
      puts "Scan chain $index takes [$inst getName] from chain $donor to end on"
      set moved 1
    }
  }
}

set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  lappend chains [list $index clk_core [chain_end_fixed [lindex $core_lists $index] $port]]
}
set port [$block findBTerm "scan_out\[$core_chains\]"]
lappend chains [list $core_chains clk_fr [chain_end_fixed [band_order $fr_flops] $port]]

# STITCHING
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first register / last register"]
foreach entry $chains {
  lassign $entry index clock flops
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # scan_out leaves through its port buffer, which the RTL tied low.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      set tie_loads 0
      foreach load [$tie_net getITerms] {
        incr tie_loads [$load isInputSignal]
      }
      if {!$tie_loads} {
        foreach driver [$tie_net getITerms] {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  puts $report [format "%-6d %-9s %7d  %s / %s" $index $clock [llength $flops] \
    [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
}
close $report

# Each scan input gets a buffer at its pin, as every other port has; it is
# kept, since timing repair takes out a buffer that it finds no use for.
foreach entry $chains {
  set index [lindex $entry 0]
  set port [get_ports "scan_in\[$index\]"]
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 4.0}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $port] -location $location \
    -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index]
  set_dont_touch $buffer
}

puts "scan: [llength $core_flops] clk_core and [llength $fr_flops] clk_fr registers in [llength $chains] chains"
