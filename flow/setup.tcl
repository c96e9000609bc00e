# LIBRARIES AND PATHS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/frd.v"}]
set sdc_func constraints/frd_func.sdc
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
proc read_bist_mode {} {
  read_sdc -mode bist constraints/frd_bist.sdc
  set_propagated_clock [all_clocks]
  define_scene bist_slow -mode bist -liberty $::libraries(slow)
  define_scene bist_fast -mode bist -liberty $::libraries(fast)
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
# capacitance and the fast one at 0.88. The router's extraction reads about
# 4% more capacitance than sign-off's on the same rules, and its nominal
# wires put the slow corner within 7 ps of sign-off's setup slack, where 1.12
# made it 125 ps worse. So the slow corner takes the wires as extracted, and
# the fast corner sign-off's factor.
proc read_corner_parasitics {} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal $::build_dir/extracted.spef
  write_spef $nominal
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach {corner factor} {slow 1 fast 0.88} {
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
