# SCAN FLOPS
# Every core and framer register becomes its scan twin now, so that placement
# and timing see the scan mux. The TAP's registers stay plain because they
# drive test control. The scan enables join scan_en here; the chains are
# stitched by location after placement.
set block [ord::get_db_block]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable [$block findNet scan_en]

set swapped 0
set scan_clocks [get_clocks {clk_core clk_reg clk_fr}]
foreach pin [all_registers -clock $scan_clocks -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $name]} {
    continue
  }
  # The scan twin has two more pins, so a new instance takes the old one's
  # name and nets.
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $name]] $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped to scan flops, $plain left plain"
