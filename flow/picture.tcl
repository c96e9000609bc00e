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

# A small picture shows the macros and Metal1 to Metal3 alone, the lanes'
# west-to-east buses among them, since the grid on Metal5 and TopMetal1
# would hide them at a few hundred pixels.
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
set options {}
if {$width < 800} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {Metal1 Metal2 Metal3}} {
      lappend options -display_option [list "Layers/[$layer getName]" false]
    }
  }
}
save_image -width $width {*}$options $::env(FLOW_PICTURE)
