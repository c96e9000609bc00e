# SUPPLY NETS
# The macros' array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, straps on Metal5 and TopMetal1, and the block's supply pins
# on TopMetal1. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -spacing 4.0 -pitch 90.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Each Metal5 strap is centred between two rails (rails every 3.78 um from the
# core's edge), so the rails' via stacks up to TopMetal1 pass beside it. A
# strap over a rail would get vias along its whole length, which close every
# vertical track under it.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 1.58 -pitch 75.6 -offset 1.89
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# Metal5 straps at a fine pitch cross every Metal4 supply pin of each macro,
# both the periphery's VDD! at the pin edge and VDDARRAY! over the array, and
# join the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -spacing 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
