# LAYOUT PICTURE
# Usage: openroad -exit flow/picture.tcl, with FLOW_DEF and FLOW_PICTURE set.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set view $platform/lef/$master.lef
  read_lef [expr {[file exists $view] ? $view : "$kit/sg13g2_sram/lef/$master.lef"}]
}
read_def $::env(FLOW_DEF)

set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(FLOW_PICTURE)
