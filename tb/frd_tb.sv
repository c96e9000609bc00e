`timescale 1ns / 1ps

module frd_tb;
  import frd_tb_pkg::*;

  localparam int LANES = 6;

  realtime core_period = 7.6923;
  string   test_name = "workload";
  longint  watchdog_us = 2000;

  frd_clock_if clocks ();
  frd_lane_if #(.LANES(LANES)) lanes (.core_drive(clocks.core_drive));
  frd_tap_if tap (.tck_drive(clocks.tck_drive), .reset_acted(clocks.tap_reset_acted));
  logic axi_aclk;
  frd_axi_if axi (.aclk(axi_aclk), .core_tick(clocks.core_tick), .core_drive(clocks.core_drive),
                 .rst_core_n(clocks.rst_core_n), .reset_acted(clocks.core_reset_acted));
  frd_stream_if stream (.clk(clocks.clk_fr), .fr_tick(clocks.fr_tick), .fr_drive(clocks.fr_drive),
                       .rst_n(clocks.rst_fr_n), .reset_acted(clocks.fr_reset_acted));
  logic [15:0] scan_out;

  // DESIGN
  frd dut (
    .clk_core(clocks.clk_core),
    .clk_fr(clocks.clk_fr),
    .rst_core_n(clocks.rst_core_n),
    .rst_fr_n(clocks.rst_fr_n),
    .ch_valid(lanes.ch_valid),
    .ch_channel(lanes.ch_channel),
    .ch_sample(lanes.ch_sample),
    .ch_frame_start(lanes.ch_frame_start),
    .tc_valid(lanes.tc_valid),
    .tc_channel(lanes.tc_channel),
    .tc_phase(lanes.tc_phase),
    .fr_valid(stream.valid),
    .fr_ready(stream.ready),
    .fr_data(stream.data),
    .fr_lane(stream.lane),
    .fr_channel(stream.channel),
    .fr_last(stream.last),
    .axi_aclk(axi_aclk),
    .axi_awvalid(axi.awvalid),
    .axi_awready(axi.awready),
    .axi_awaddr(axi.awaddr),
    .axi_awprot(axi.awprot),
    .axi_wvalid(axi.wvalid),
    .axi_wready(axi.wready),
    .axi_wdata(axi.wdata),
    .axi_wstrb(axi.wstrb),
    .axi_bvalid(axi.bvalid),
    .axi_bready(axi.bready),
    .axi_bresp(axi.bresp),
    .axi_arvalid(axi.arvalid),
    .axi_arready(axi.arready),
    .axi_araddr(axi.araddr),
    .axi_arprot(axi.arprot),
    .axi_rvalid(axi.rvalid),
    .axi_rready(axi.rready),
    .axi_rdata(axi.rdata),
    .axi_rresp(axi.rresp),
    .jtag_tck(clocks.jtag_tck),
    .jtag_tms(tap.tms),
    .jtag_tdi(tap.tdi),
    .jtag_trst_n(clocks.jtag_trst_n),
    .jtag_tdo(tap.tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  assign tap.tck = clocks.jtag_tck;
  assign tap.trst_n = clocks.jtag_trst_n;

  // CLOCKS
  // Each sampling tick comes 0.1 ns before its clock's rising edge, when every signal has settled. Each
  // drive tick comes just after the falling edge, and the interfaces move the bench's pins only then. The
  // clocks and resets start low, as the clock interface declares them.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    clocks.core_period = core_period;
    clocks.fr_period = 10.0;
  end

  initial begin
    #1;
    forever begin
      clocks.clk_core = 1;
      clocks.core_tick = 0;
      clocks.core_drive = 0;
      #(core_period / 2.0);
      clocks.clk_core = 0;
      #1.0;
      clocks.core_drive = 1;
      #(core_period / 2.0 - 1.1);
      clocks.core_tick = 1;
      #0.1;
    end
  end

  initial begin
    #3.3;
    forever begin
      clocks.clk_fr = 1;
      clocks.fr_tick = 0;
      clocks.fr_drive = 0;
      #5.0;
      clocks.clk_fr = 0;
      #1.0;
      clocks.fr_drive = 1;
      #3.9;
      clocks.fr_tick = 1;
      #0.1;
    end
  end

  // A held jtag_tck drops whole cycles, so it comes back on its old phase.
  initial begin
    #7.1;
    forever begin
      if (clocks.tck_hold)
        #40.0;
      else begin
        clocks.jtag_tck = 1;
        clocks.tck_drive = 0;
        #20.0;
        clocks.jtag_tck = 0;
        #2.0;
        clocks.tck_drive = 1;
        #18.0;
      end
    end
  end

  // FORWARDED REGISTER CLOCK
  // No rising edge from the third clk_core edge after rst_core_n falls, running again within four edges after
  // it rises, and otherwise rising at every second clk_core edge. The edges of axi_aclk are numbered by
  // clocks.tick_edge, which names the clk_core edge at hand whatever the order of processes at that edge.
  // Nothing is judged before the core reset has acted, since the divider starts from an arbitrary state.
  longint reset_start_edge = 0;            // clocks.core_edge when rst_core_n fell
  longint release_edge = 1000000;
  longint last_aclk_edge = 0;
  bit     aclk_restarted = 1'b0;

  always @(negedge clocks.rst_core_n) begin
    reset_start_edge = clocks.core_edge;
    aclk_restarted = 0;
  end

  always @(posedge clocks.rst_core_n)
    release_edge = clocks.core_edge;

  always @(posedge clocks.core_tick)
    if (clocks.core_reset_acted && clocks.rst_core_n && !aclk_restarted && clocks.core_edge >= release_edge + 4 && clocks.core_edge > 40)
      frd_report::fail($sformatf("axi_aclk not running 4 clk_core cycles after rst_core_n rose (edge %0d)",
                                 clocks.core_edge));

  always @(posedge axi_aclk) begin
    realtime offset;
    longint edge_index;
    offset = $realtime - clocks.tick_edge_time;
    edge_index = clocks.tick_edge;
    if (clocks.core_reset_acted) begin
      if (clocks.clk_core !== 1'b1 || offset > 0.0005 || offset < -0.0005)
        frd_report::fail("axi_aclk rose away from a clk_core edge");
      if (!clocks.rst_core_n && edge_index - reset_start_edge >= 3)
        frd_report::fail($sformatf("axi_aclk rose at clk_core edge %0d after rst_core_n fell (edge %0d)",
                                   edge_index - reset_start_edge, edge_index));
      if (clocks.rst_core_n && aclk_restarted && edge_index != last_aclk_edge + 2)
        frd_report::fail($sformatf("axi_aclk edges %0d clk_core edges apart", edge_index - last_aclk_edge));
    end
    if (clocks.rst_core_n)
      aclk_restarted = 1;
    last_aclk_edge = edge_index;
  end

  // RUN
  frd_env   env;
  frd_tests tests;

  initial begin
    int sine_lines, update_lines;
    if (check_golden_vectors(sine_lines, update_lines) != 0)
      frd_report::fail("the loop arithmetic differs from the golden vectors");
    if (sine_lines == 0 || update_lines == 0)
      frd_report::fail("golden vectors missing");
    env = new(clocks, axi, lanes, stream, tap);
    tests = new(env, clocks);
    env.run();
    tests.power_up(test_name == "reset_min");
    case (test_name)
      "workload": tests.workload();
      "registers": tests.registers();
      "lanes": tests.lanes();
      "ramp": tests.ramp();
      "framer": tests.framer();
      "bist": tests.bist();
      "reset_core": tests.reset_core();
      "reset_fr": tests.reset_fr();
      "reset_min": tests.reset_min();
      "bank_order": tests.bank_order();
      "bist_run_write": tests.bist_run_write();
      "bist_tck_stop": tests.bist_tck_stop();
      default: frd_report::fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  // Each run has a time limit well above its length, and a run with hundreds of mismatches stops early.
  initial begin
    longint limits [string] = '{"workload": 400, "registers": 1000, "lanes": 700, "ramp": 200, "framer": 300,
                                "bist": 2000, "reset_core": 1200, "reset_fr": 700, "reset_min": 300,
                                "bank_order": 500, "bist_run_write": 400, "bist_tck_stop": 700};
    #1;
    if (limits.exists(test_name))
      watchdog_us = limits[test_name];
    fork
      #(watchdog_us * 1000.0);
      wait (frd_report::errors >= 300);
    join_any
    if (frd_report::errors < 300)
      frd_report::fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    else
      $display("stopping after %0d mismatches", frd_report::errors);
    finish_run();
  end

  task automatic finish_run();
    env.framer_monitor.final_check($realtime);
    env.scoreboard.report();
    $display("LANES: %0d samples processed, %0d corrections, %0d overruns, %0d read-modify-write distances checked (%0d at 24)",
             env.model.processed, env.model.corrections, env.model.overruns_seen, env.model.distance_checks,
             env.model.tight_distance_checks);
    $display("FRAMER: %0d words in %0d banks", env.framer_monitor.words, env.framer_monitor.banks_sent);
    if (env.model.corrections > 0) begin
      $display("FIGURE latency_max_cycles %0d", env.model.latency_max);
      $display("FIGURE latency_min_cycles %0d", env.model.latency_min);
    end
    if (frd_report::errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", frd_report::errors);
    end
    $finish;
  endtask
endmodule
