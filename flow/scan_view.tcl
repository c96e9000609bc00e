# LIBRARIES AND PATHS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set shift_constraints constraints/frd_shift.sdc
file mkdir $view_dir

proc liberty_view {file} {
  foreach view [list $::platform/lib/$file $::kit/sg13g2_stdcell/lib/$file $::kit/sg13g2_sram/lib/$file] {
    if {[file exists $view]} {
      return $view
    }
  }
  error "no Liberty view $file"
}

# ROUTED BLOCK
read_db $layout_dir/final.odb
set block [ord::get_db_block]

read_liberty [liberty_view sg13g2_stdcell_slow_1p08V_125C.lib]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
    read_liberty [liberty_view [$master getName]_slow_1p08V_125C.lib]
  }
}

# SHIFT CLOCKS
# Each register takes the clocks that reach its clock pin in the shift mode,
# in which test_mode holds the clock gates open and the result memories'
# port-B registers stay on clk_fr. all_registers alone would also count the
# clock that the case analysis shuts off at the port-B clock mux.
read_sdc $shift_constraints
set clock_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  dict set clock_of $inst [lmap clock [get_property $pin clocks] { get_name $clock }]
}
set shift_period [get_property [get_clocks clk_core] period]

proc display_name {name} {
  string map {\\ ""} $name
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source of a scan pin: the register, port or tie cell that drives it,
# through the buffers, delay cells and inverters that repair put on the way.
# Returns {kind object cells inversions}.
proc scan_source {net} {
  set cells 0
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "net [display_name [$net getName]] has no driver"
      }
      return [list port [lindex $ports 0] $cells $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [list tie $inst $cells $inversions]
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      return [list inst $inst $cells $inversions]
    }
    incr cells
    incr inversions [string match sg13g2_inv* $master]
    set net [[$inst findITerm A] getNet]
  }
  error "undriven scan path"
}

# SCAN PATH
# Every scan register is entered under the source of its SCD pin, so each
# chain is read from its scan_in port onwards.
set next_of {}
set path_cells {}
set spare_registers {}
set plain_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL"} {
    lappend plain_registers [display_name [$inst getName]]
    continue
  }
  lassign [scan_source [$scan_pin getNet]] kind source cells inversions
  if {$kind eq "tie"} {
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      error "register [display_name [$inst getName]] is in no chain but drives logic"
    }
    lappend spare_registers $inst
    continue
  }
  if {$inversions % 2} {
    error "scan path into [display_name [$inst getName]] inverts"
  }
  set key [expr {$kind eq "port" ? "port [$source getName]" : [$source getName]}]
  if {[dict exists $next_of $key]} {
    error "[display_name $key] feeds the scan pins of two registers"
  }
  dict set next_of $key $inst
  dict set path_cells $inst $cells
}

# CHAINS
set scan_enable [$block findBTerm scan_en]
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set key "port scan_in\[$index\]"
  set registers {}
  set cells 0
  while {[dict exists $next_of $key]} {
    set inst [dict get $next_of $key]
    if {[llength $registers] > [dict size $next_of]} {
      error "chain $index runs in a loop"
    }
    lappend registers $inst
    incr cells [dict get $path_cells $inst]
    set key [$inst getName]
  }
  if {![llength $registers]} {
    error "scan_in\[$index\] reaches no register"
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "chain $index has no scan_out port"
  }
  lassign [scan_source [$port getNet]] kind last out_cells inversions
  if {$kind ne "inst" || $last ne [lindex $registers end] || $inversions % 2} {
    error "chain $index from scan_in\[$index\] does not end at scan_out\[$index\]"
  }
  incr cells $out_cells

  set clocks {}
  foreach inst $registers {
    if {![dict exists $clock_of $inst] || [llength [dict get $clock_of $inst]] != 1} {
      error "register [display_name [$inst getName]] of chain $index has no single shift clock"
    }
    lassign [scan_source [[$inst findITerm SCE] getNet]] kind source
    if {$kind ne "port" || $source ne $scan_enable} {
      error "register [display_name [$inst getName]] of chain $index is not enabled by scan_en"
    }
    dict incr clocks [dict get $clock_of $inst]
  }
  if {[dict size $clocks] != 1} {
    error "chain $index mixes the clocks [dict keys $clocks]"
  }
  lappend chains [list $index [dict keys $clocks] $registers $cells]
}

# PIN SETTINGS
# Shift takes the case analysis of the shift constraints. Capture differs
# only in scan_en. The resets are held inactive, and the TAP, which is
# outside the chains, is held in reset.
set settings {}
set source [open $shift_constraints r]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]} $line -> value port]} {
    dict set settings $port [list $value [expr {$port eq "scan_en" ? 1 - $value : $value}]]
  }
}
close $source
if {![dict exists $settings test_mode] || ![dict exists $settings scan_en]} {
  error "$shift_constraints does not hold both test_mode and scan_en by case analysis"
}
dict set settings rst_core_n {1 1}
dict set settings rst_fr_n {1 1}
dict set settings jtag_trst_n {0 0}

# DESCRIPTION
set description [open $view_dir/frd_scan.txt w]
puts $description "# Scan chains of frd, traced in the final layout database by flow/scan_view.tcl"
puts $description "# from each scan_in port through the SCD pins to scan_out. Position 1 of a"
puts $description "# chain is the register next to scan_in. Buffers counts the buffers, delay cells"
puts $description "# and inverters on the scan path of the chain."
puts $description ""
puts $description "PIN SETTINGS"
puts $description [format "%-12s %5s %7s" port shift capture]
dict for {port values} $settings {
  puts $description [format "%-12s %5s %7s" $port {*}$values]
}
puts $description ""
puts $description "CHAINS (shift period [format %.1f $shift_period] ns)"
puts $description [format "%-5s %-13s %-14s %-8s %6s %7s  %s" chain scan_in scan_out clock length buffers "first register / last register"]
foreach chain $chains {
  lassign $chain index clock registers cells
  puts $description [format "%-5d %-13s %-14s %-8s %6d %7d  %s / %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
    $clock [llength $registers] $cells [display_name [[lindex $registers 0] getName]] \
    [display_name [[lindex $registers end] getName]]]
}
puts $description ""
puts $description "OUTSIDE THE CHAINS"
puts $description "spare registers: [llength $spare_registers] (scan data input tied, output unused)"
puts $description "registers without scan: [llength $plain_registers]"
foreach name [lsort -dictionary $plain_registers] {
  puts $description "  $name"
}
foreach chain $chains {
  lassign $chain index clock registers
  puts $description ""
  puts $description "CHAIN $index"
  set position 0
  foreach inst $registers {
    puts $description [format "%5d  %s" [incr position] [display_name [$inst getName]]]
  }
}
close $description

puts "scan view: [llength $chains] chains, [dict size $next_of] registers"
