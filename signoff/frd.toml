include = ["signoff/frd.limits.toml", "signoff/frd_shared.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "build/synth/frd.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# REVISION 4 TARGETS, AT THE SPECIFICATION'S 130 MHZ
# The one layout of release 2.0 is signed off here at the specification's
# clocks and in frd_140 at the 140 MHz grade's. Against release 1.3's
# figures: 124,667 placed cells, 2,025,246 um2 of cells, 153.47 mW, +0.388 ns
# setup and +0.089 ns hold. The tie cells' bound of 1,000 is held by the
# layout figures (scripts/placed_cells.py), since sign-off counts no tie
# cells.
[[goal]]
figure = "placed_cells"
max = 128000

[[goal]]
figure = "cell_area_um2"
max = 2070000

[[goal]]
figure = "power_mw"
max = 156.7

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frd_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/frd_bist.sdc"]
