kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# The kit's density deck is not run here. TopMetal2 belongs to the chip, and
# the deck's global TopMetal2 minimum (25%) can only be met by the chip's own
# TopMetal2. The density of the layers the block draws is measured by the
# project's own check on the filled GDS.

# CLOCKS
# The 140 MHz grade: the core clock at 140 MHz, the register clock divided
# from it by two, the framer clock, the test clock and the scan clock as in
# the 130 MHz part. Port budgets are the same times as there.
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.1429
uncertainty_ns = [0.05, 0.2142]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "bist"]
period_ns = 14.2857
uncertainty_ns = [0.05, 0.4285]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func", "bist"]
period_ns = 14.2857
uncertainty_ns = [0.05, 0.4285]

[[timing.clock]]
name = ["clk_fr"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["ch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["tc_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["fr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
# The outline is fixed at RTL freeze: 3,144.96 x 2,419.20 um, 1.3 times as
# wide as tall, 62% used at the floorplan.
[[goal]]
figure = "die_area_um2"
min = 7605000
max = 7611000

# 1,536 channels at up to 546 kS/s each: six lanes at 140 MHz give 840.
[[goal]]
figure = "bench_channel_msps"
min = 839

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0
