# Shared by the 130 MHz configuration (frd) and the 140 MHz grade (frd_140):
# macros, scan, structure, crossings and the supply taps, which follow the
# one layout that both sign off.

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_arprot", "axi_awprot"]
reason = "the AXI4-Lite protection bits are accepted and ignored, as the interface states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_lane.bank_req", "u_framer.bank_ack", "u_framer.fr_busy", "u_framer.park_ack", "u_mbist.status_code", "u_mbist.park_req", "u_mbist.start_seen", "u_tap.bist_start_req", "u_clkrst.u_tck_reset_sync.held"]
reason = "bank hand-over, framer busy, framer park, the BIST start request and its acknowledge, the three BIST status levels, and the TAP reset into the core for the status levels' clear, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkrst.u_core_reset_sync.held", "u_clkrst.u_core_reset_sync.meta", "u_clkrst.u_core_clear_sync.meta"]
reason = "core reset: asserted at once, released through the core reset synchronizer, and synchronized for the synchronous clears"

[[crossing]]
scheme = "reset"
from = ["rst_fr_n"]
to = ["u_clkrst.u_fr_reset_sync.held", "u_clkrst.u_fr_reset_sync.meta", "u_clkrst.u_fr_clear_sync.meta"]
reason = "framer reset: asserted at once, released through the framer reset synchronizer, and synchronized for the synchronous clears"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_clkrst.u_tck_reset_sync.held", "u_clkrst.u_tck_reset_sync.meta"]
reason = "TAP reset, released through its synchronizer on jtag_tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map", "u_mbist.failed"]
to = ["u_tap.dr_shift"]
reason = "the TAP captures the BIST fail bits only while the done that it reads from the synchronized status levels is high, and they change only while done is low; a core reset leaves them"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["gen_lane[*].u_lane.u_bist.result_read", "gen_lane[*].u_lane.u_bist.result_address"]
to = ["gen_lane[*].u_lane.u_result_ram.u_macro.B_BIST_MEN", "gen_lane[*].u_lane.u_result_ram.u_macro.B_BIST_REN", "gen_lane[*].u_lane.u_result_ram.u_macro.B_BIST_ADDR"]
reason = "the result memory ignores its port-B BIST pins while BIST_EN is 0, which holds throughout functional use"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["gen_lane[*].u_lane.fr_rd_data"]
to = ["gen_lane[*].u_lane.u_bist.mismatch_q"]
reason = "the BIST compare registers load only while BIST runs, when the port-B registers are on clk_core; in functional use their clock is gated off"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["gen_lane[*].u_lane.fr_rd_data"]
to = ["u_framer.gen_entry[*].entry_q"]
reason = "the framer is parked through BIST and takes no read data while the port-B registers run on clk_core"

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_framer.rd_en", "u_framer.rd_addr", "u_clkrst.u_fr_clear_sync.q"]
to = ["gen_lane[*].u_lane.result_read_enable_q", "gen_lane[*].u_lane.result_read_address_q"]
reason = "the parked framer issues no read during BIST, and the memory ignores its functional port-B pins while BIST_EN is 1"

# POWER
# Five TopMetal2 taps a rail near the die's horizontal centre line, 630 um
# apart, each landing on a TopMetal1 strap; each VSS tap stands one strap
# pitch east of its VDD tap. The points sit on nodes of the drop solver's
# strap segments (VDD 4.6 um below the centre line), since a point between
# two nodes feeds nothing.
[power]
sources.VDD = [["TopMetal1", 342.24, 1205.02], ["TopMetal1", 972.24, 1205.02], ["TopMetal1", 1602.24, 1205.02], ["TopMetal1", 2232.24, 1205.02], ["TopMetal1", 2862.24, 1205.02]]
sources.VSS = [["TopMetal1", 420.24, 1205.02], ["TopMetal1", 1050.24, 1209.6], ["TopMetal1", 1680.24, 1204.61], ["TopMetal1", 2310.24, 1209.6], ["TopMetal1", 2940.24, 1204.61]]
