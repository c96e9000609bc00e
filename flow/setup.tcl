# LIBRARIES AND PATHS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/frd.v"}]
# The layout is built for the 140 MHz grade, the faster of the two that it is
# signed off at; the specification's 130 MHz clocks only lengthen every
# period on the same cells and wires.
set sdc_func constraints/frd_140_func.sdc
set sdc_bist constraints/frd_140_bist.sdc
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $build_dir

set_thread_count 8

# The views are the reference platform's where it has them, since sign-off
# reads those: its technology LEF names the TopVia1 rule differently from the
# kit's, and a DEF made with the kit's does not read there.
proc kit_view {kind file} {
  set view $::platform/$kind/$file
  if {[file exists $view]} {
    return $view
  }
  foreach folder {sg13g2_stdcell sg13g2_sram} {
    set view $::kit/$folder/$kind/$file
    if {[file exists $view]} {
      return $view
    }
  }
  error "no $kind view $file"
}

read_lef [kit_view lef sg13g2_tech.lef]
read_lef [kit_view lef sg13g2_stdcell.lef]
foreach master $macro_masters {
  read_lef [kit_view lef $master.lef]
}
# Setup is closed at the slow corner and hold at both, so every stage times
# the two together.
define_corners slow fast
set corner_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {corner suffix} $corner_views {
  set view [kit_view lib sg13g2_stdcell_$suffix.lib]
  read_liberty -corner $corner $view
  lappend libraries($corner) $view
}
foreach master $macro_masters {
  foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
    set view [kit_view lib ${master}_$suffix.lib]
    read_liberty -corner $corner $view
    lappend libraries($corner) $view
  }
}

# Memory BIST runs the result memories' port B on the core clock, with its
# own hold paths into the macros, so behind the tree its mode is timed and
# repaired beside func at both corners. The func constraints are read under a
# mode of their own first, since the first named mode takes over the default
# one and drops what it held.
# The framer port's budgets count from a register near the mean framer
# clock arrival, which sign-off picks with the bist mode alone loaded. Here,
# with func loaded too, it picks a port B register of a result memory, which
# the bist mode clocks from the core clock, so fr_ready arrived at 0 and hold
# repair padded its paths by up to 1.3 ns, which left their setup at +0.205 ns
# against the aim of +0.32 ns. The func mode times the same paths from a
# register that the framer clock reaches, so their hold is left to it here.
# Sign-off still times them in bist alone: +0.121 ns or more at the fast
# corner in the record run of release 1.2.1.
proc read_bist_mode {} {
  read_sdc -mode bist $::sdc_bist
  set_propagated_clock [all_clocks]
  define_scene bist_slow -mode bist -liberty $::libraries(slow)
  define_scene bist_fast -mode bist -liberty $::libraries(fast)
  set_mode bist
  set_false_path -hold -from [get_ports fr_ready]
  set_scene slow
}

# Open a stage's database, or the netlist for the first stage. Behind the
# clock tree the constraints count port budgets from the tree's arrivals.
proc open_stage {stage} {
  if {$stage eq "netlist"} {
    read_verilog $::netlist
    link_design frd
  } else {
    read_db $::build_dir/$stage.odb
  }
  if {$stage in {cts routed final}} {
    set ::clock_tree_built 1
  }
  read_sdc -mode func $::sdc_func
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
    read_bist_mode
  }
  source $::platform/setRC.tcl
  # Estimates then foretell extraction; with the layer values alone the clock
  # tree read 60% slower than extracted, and hold repaired on that failed
  # once extracted.
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# EXTRACTED WIRES
# The extraction takes each cut's resistance from the technology, where
# sign-off sets these values too.
proc set_cut_resistances {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Sign-off extracts once and times the slow corner at 1.12 times the nominal
# capacitance and the fast one at 0.88. The router's extraction reads 2.9%
# more capacitance than sign-off's over the whole layout of revision 3 (5% on
# the median net, the same resistance), so the slow corner takes 1.07 times
# its wires. At 1.0 the flow read lane 2's theta_q[15] 167 ps better than
# sign-off and missed it; at 1.12 it read the worst end 120 ps worse. The
# fast corner keeps sign-off's factor, where hold agreed within 3 ps.
set slow_wire_factor 1.07

# A copy of the extraction rules with every capacitance scaled, for the
# repair on extracted wires, which extracts on its own.
proc write_scaled_rules {factor path} {
  set source [open $::platform/rcx_patterns.rules r]
  set target [open $path w]
  set section ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal \d+ ([A-Z]+)} $line -> section]} {
      puts $target $line
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {$section in {OVER UNDER DIAGUNDER} && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      lassign $words distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $target $line
  }
  close $source
  close $target
}

proc read_corner_parasitics {} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal $::build_dir/extracted.spef
  write_spef $nominal
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach {corner factor} [list slow $::slow_wire_factor fast 0.88] {
    set scaled $::build_dir/extracted_$corner.spef
    set source [open $nominal r]
    set target [open $scaled w]
    while {[gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit: $line"
        }
        puts $target "*C_UNIT $factor PF"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    foreach scene [list $corner bist_$corner] {
      if {$scene in $scenes} {
        read_spef -corner $scene $scaled
      }
    }
    file delete $scaled
  }
  file delete $nominal
}

# Latches, clock gates, three-state cells and sg13g2_dfrbp_2 stay out of
# repair, as they stay out of synthesis.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2}
