{
 "top": "frd",
 "files": [
  "rtl/frd.sv",
  "rtl/frd_clkrst.sv",
  "rtl/frd_clock_gate.sv",
  "rtl/frd_clock_mux.sv",
  "rtl/frd_framer.sv",
  "rtl/frd_lane.sv",
  "rtl/frd_lane_bist.sv",
  "rtl/frd_lane_datapath.sv",
  "rtl/frd_mbist_ctrl.sv",
  "rtl/frd_regs.sv",
  "rtl/frd_reset_sync.sv",
  "rtl/frd_sine.sv",
  "rtl/frd_sram_1p_256x64.sv",
  "rtl/frd_sram_2p_256x32.sv",
  "rtl/frd_sram_2p_512x32.sv",
  "rtl/frd_sync.sv",
  "rtl/frd_tap.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.6923,
   "target_ns": 7.6923
  },
  {
   "port": "clk_fr",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "jtag_tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fr_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "jtag_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "frd_tb",
  "files": [
   "tb/frd_tb_pkg.sv",
   "tb/frd_clock_if.sv",
   "tb/frd_axi_if.sv",
   "tb/frd_stream_if.sv",
   "tb/frd_lane_if.sv",
   "tb/frd_tap_if.sv",
   "tb/frd_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/sine.hex",
   "tests/cases/lane_update.hex"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=lanes",
   "+test=ramp",
   "+test=framer",
   "+test=bist",
   "+test=reset_core",
   "+test=reset_fr",
   "+test=reset_min",
   "+test=bank_order",
   "+test=bist_run_write",
   "+test=bist_tck_stop"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/frd_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/frd_func.sdc"
  ]
 },
 "goal": {
  "figure": "channel_msps",
  "claimed": 780
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}