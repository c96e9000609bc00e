# Revision 2's patch on release 1.0's synthesized netlist, as the gate-level
# reference of the ECO layout: the same edits, with new instances in place of
# the spare cells.
source flow/setup.tcl
read_verilog $netlist
link_design frd
source flow/eco_edits.tcl

proc new_gate {master output inputs} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${output}_gate]
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect [find_net $net]
  }
  set new [odb::dbNet_create $::block $output]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $new
    }
  }
  puts "eco: ${output}_gate ($master) drives $output"
  return $output
}

source flow/eco_revision2_patch.tcl
write_verilog $::env(FLOW_ECO_NETLIST)
