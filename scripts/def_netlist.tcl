# Write the netlist of a layout DEF, for gate-level simulation.
# Usage: openroad -no_init -exit scripts/def_netlist.tcl, with NETLIST_DEF and NETLIST_OUT set
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The layout reads the reference platform's views first, so this does too.
proc kit_view {file} {
  foreach view [list $::platform/lef/$file $::kit/sg13g2_stdcell/lef/$file $::kit/sg13g2_sram/lef/$file] {
    if {[file exists $view]} {
      return $view
    }
  }
  error "no LEF view $file"
}

read_lef [kit_view sg13g2_tech.lef]
read_lef [kit_view sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef [kit_view $master.lef]
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
