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
read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  read_liberty [kit_view lib ${master}_slow_1p08V_125C.lib]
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
  if {$stage in {cts routed}} {
    set ::clock_tree_built 1
  }
  read_sdc $::sdc_func
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# Latches, clock gates, three-state cells and sg13g2_dfrbp_2 stay out of
# repair, as they stay out of synthesis.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2}
