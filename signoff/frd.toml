include = "signoff/frd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/frd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"
