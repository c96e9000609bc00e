include = ["signoff/frd_140.limits.toml", "signoff/frd_shared.toml"]
design = "design_140.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "build/synth/frd.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# REVISION 4 TARGETS, AT THE 140 MHZ GRADE
# The core clock at 140 MHz and the register clock at 70 MHz, on the same
# layout as frd. Power is that of the workload run at 140 MHz (release 1.3's
# 153.47 mW scaled to 140 MHz is 165.3 mW).
[[goal]]
figure = "placed_cells"
max = 128000

[[goal]]
figure = "cell_area_um2"
max = 2070000

[[goal]]
figure = "power_mw"
max = 167.5

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# MODES
# Shift runs every clock at 25 MHz in both grades.
[[mode]]
name = "func"
sdc = ["constraints/frd_140_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frd_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/frd_140_bist.sdc"]
