# Usage: gatesyn tools/synth.tcl TOP OUT_DIR
lassign $argv top out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $out_dir

# SETTINGS
set_thread_count 8
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups so that cells can be counted by unit; logic is still
# optimised across their borders.
set_keep_hierarchy -all -across

# LIBRARIES
# The reference platform's views come first where it has them, as the layout
# and sign-off read those.
proc kit_view {kind file} {
  global kit platform
  foreach view [list $platform/$kind/$file $kit/sg13g2_stdcell/$kind/$file $kit/sg13g2_sram/$kind/$file] {
    if {[file exists $view]} {
      return $view
    }
  }
  error "no $kind view $file"
}

read_liberty [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [kit_view lib ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [kit_view lef sg13g2_tech.lef]
read_lef -library [kit_view lef sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef -library [kit_view lef $macro.lef]
}

# DONT USE
# Scan flops are swapped in after the floorplan.
set_dont_use {sg13g2_sdf*}
# The design has no latches of its own, and clock gates come only where the
# RTL instantiates them.
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1}
# No net is three-state or held by a keeper.
set_dont_use {sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}
# Delay cells are left to hold repair in the layout.
set_dont_use {sg13g2_dlygate*}
# Kept out as in the kit's reference platform.
set_dont_use {sg13g2_dfrbp_2}

# DESIGN
read_rtl -top $top {*}[lsort [glob rtl/*.sv]]

# The inner stages guide the equivalence check and leave the netlist as it is.
set stages $out_dir/${top}_stages
file delete -force $stages
if {$top eq "frd"} {
  read_sdc -read_dir constraints -read_dir /opt/signoff constraints/frd_140_func.sdc
  synthesize -effort high -stages $stages
} else {
  # A unit alone has none of the top's clock names: build it at the 140 MHz grade's core period.
  synthesize -period 7.1429 -stages $stages
}

# RESULTS
report_results
report_cell_usage
report_checks -path_count 5
write_netlist -flat -paths $out_dir/$top.v
