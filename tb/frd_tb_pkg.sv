package frd_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  `include "frd_tb_report.svh"
  `include "frd_tb_math.svh"
  `include "frd_axi_txn.svh"
  `include "frd_axi_generator.svh"
  `include "frd_axi_driver.svh"
  `include "frd_axi_monitor.svh"
  `include "frd_bank.svh"
  `include "frd_lane_model.svh"
  `include "frd_axi_scoreboard.svh"
  `include "frd_channelizer.svh"
  `include "frd_lane_monitor.svh"
  `include "frd_framer_monitor.svh"
  `include "frd_tap_driver.svh"
  `include "frd_env.svh"
  `include "frd_tests.svh"
endpackage
