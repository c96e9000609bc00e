# SYNTHESIS
# gatesyn runs tools/synth.tcl with the top and the output folder as words.
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's Tcl; each stage script is run to the end and exits.
LAYOUT = laypnr -exit

# PICTURES
# laypnr draws no pictures, so OpenROAD renders the DEF off screen.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# HOOKS
# laypnr's own reports, sourced at the end of the placement step.
export FLOW_PLACE_REPORT = tools/place_report.tcl
export FLOW_ROUTED_REPAIR = tools/routed_repair.tcl
