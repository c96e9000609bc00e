// MBIST_STATUS captures while a status synchronizer of the TAP resolves one jtag_tck cycle late.
`timescale 1ns / 1ps

module frd_bist_status_tb;

  localparam realtime     CORE_PERIOD   = 8.0;
  localparam realtime     FR_PERIOD     = 10.0;
  localparam realtime     TCK_PERIOD    = 40.0;
  localparam int          CORE_RESET    = 16;
  localparam int          FR_RESET      = 8;
  localparam int          TCK_RESET     = 2;
  localparam int          RUNS          = 3;
  localparam int          FAILING_RUN   = 2;
  localparam logic [23:0] FAULT_MAP     = 24'h000400;  // lane 2 state B
  localparam int          RUN_TIMEOUT   = 3000;        // jtag_tck cycles from Update-DR to done
  localparam int          SCAN_EDGES    = 37;          // rising edges of a 32-bit data scan from Run-Test/Idle
  localparam int          CAPTURE_EDGE  = 3;           // the edge of that scan that leaves Capture-DR
  localparam int          UPDATE_EDGE   = 5;           // the edge of a 1-bit data scan that enters Update-DR
  localparam int          PHASE_EDGES   = 2;           // jtag_tck cycles after which every clock repeats its phase
  localparam logic [3:0]  MBIST_START   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS  = 4'b1001;

  // PORTS
  logic        clk_core    = 1'b0;
  logic        clk_fr      = 1'b0;
  logic        jtag_tck    = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_fr_n    = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  logic        jtag_tdo;

  frd dut (
    .clk_core       (clk_core),
    .clk_fr         (clk_fr),
    .rst_core_n     (rst_core_n),
    .rst_fr_n       (rst_fr_n),
    .ch_valid       ('0),
    .ch_channel     ('0),
    .ch_sample      ('0),
    .ch_frame_start ('0),
    .tc_valid       (),
    .tc_channel     (),
    .tc_phase       (),
    .fr_valid       (),
    .fr_ready       (1'b1),
    .fr_data        (),
    .fr_lane        (),
    .fr_channel     (),
    .fr_last        (),
    .axi_aclk       (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_awprot     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b1),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_arprot     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      (),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // CLOCKS
  // clk_core runs at 125 MHz, so that one jtag_tck cycle is five clk_core and four clk_fr cycles and the register
  // clock repeats every second one. Runs started on Update-DR edges of one parity then repeat to the jtag_tck
  // cycle. No two edges of different clocks meet.
  longint tck_edge = 0;                                // index of the latest jtag_tck rising edge

  initial begin
    #1.0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #3.5;
    forever #(FR_PERIOD / 2) clk_fr = ~clk_fr;
  end

  // The count moves before the edge, so every process woken by the edge reads its index.
  initial begin
    #6.5;
    forever begin
      tck_edge++;
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2);
      jtag_tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // RESETS
  initial begin
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
  end

  initial begin
    repeat (FR_RESET) @(posedge clk_fr);
    @(negedge clk_fr) rst_fr_n = 1'b1;
  end

  initial begin
    repeat (TCK_RESET) @(posedge jtag_tck);
    @(negedge jtag_tck) jtag_trst_n = 1'b1;
  end

  // DONE SYNCHRONIZER SKEW
  // Each change of the first flop reaches the output one jtag_tck cycle late: the output is forced to its old
  // value across the next rising edge and released after it, and a flop keeps a released value until its next
  // edge. The synchronizer of running is left alone.
  bit     skew_on = 1'b0;
  logic   held_done;
  longint meta_edges [$];                              // edges at which the first flop changed

  always @(dut.u_tap.u_done_sync.meta) begin
    if (skew_on) begin
      meta_edges.push_back(tck_edge);
      held_done = dut.u_tap.u_done_sync.q;
      force dut.u_tap.u_done_sync.q = held_done;
      @(posedge jtag_tck);
      @(negedge jtag_tck);
      release dut.u_tap.u_done_sync.q;
    end
  end

  // CHECKS
  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MBIST_STATUS FAIL at %0.1f ns: %s", $realtime, what);
    end
  endfunction

  // TAP HOST
  // TMS and TDI change on the falling edge of TCK and TDO is taken on the rising edge. Each sequence starts and
  // ends in Run-Test/Idle.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tms_step(input logic tms);
    logic tdo;
    tck_cycle(tms, 1'b0, tdo);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic tdo;
    tms_step(1'b1);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index], tdo);
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  // update_edge is the edge that enters Update-DR
  task automatic shift_dr(input int length, input logic [31:0] data, output logic [31:0] captured,
                          output longint update_edge);
    captured = '0;
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data[index], captured[index]);
    end
    tms_step(1'b1);
    update_edge = tck_edge;
    tms_step(1'b0);
  endtask

  // CAPTURE PLACEMENT
  // A run repeats the one before it, so each change of the done synchronizer's first flop in one run predicts an
  // edge in the next. The capture two edges after that change is the one that reads the late output. Before each
  // scan, a target that the following scan would pass is met by idle cycles.
  longint targets [$];
  longint capture_edges [$];
  int     captures_total = 0;

  task automatic capture_status(output logic [31:0] status, output longint capture_edge);
    longint update_edge;
    while (targets.size() > 0 && targets[0] < tck_edge + CAPTURE_EDGE) begin
      void'(targets.pop_front());
    end
    if (targets.size() > 0 && targets[0] < tck_edge + CAPTURE_EDGE + SCAN_EDGES) begin
      repeat (targets[0] - tck_edge - CAPTURE_EDGE) tms_step(1'b0);
      void'(targets.pop_front());
    end
    capture_edge = tck_edge + CAPTURE_EDGE;
    shift_dr(32, '0, status, update_edge);
    capture_edges.push_back(capture_edge);
    captures_total++;
  endtask

  // MBIST_STATUS SEQUENCE
  // Within one run's captures the pairs go from the previous run's done to running and then to this run's done.
  // A capture that shows done shows the fail bits of the run that ended last.
  logic [23:0] expected_map [RUNS + 1];
  longint      run_update [RUNS + 2];
  int          run_first_meta [RUNS + 2];
  bit          any_run_seen = 1'b0;
  int          windows_met = 0;

  function automatic void check_capture(input int run, input logic [31:0] status, input longint capture_edge,
                                        inout bit running_seen, inout bit done_seen);
    string where = (run == 0) ? $sformatf("capture at edge %0d before any run", capture_edge) :
                   $sformatf("run %0d, capture at edge %0d (%0d after Update-DR)", run, capture_edge,
                             capture_edge - run_update[run]);
    int ended;
    if ($isunknown(status)) begin
      fail($sformatf("%s: MBIST_STATUS %b unknown", where, status));
      return;
    end
    if (status[29] && status[30]) begin
      fail($sformatf("%s: MBIST_STATUS %h shows running and done", where, status));
      return;
    end
    if (!status[29] && !status[30]) begin
      if (any_run_seen) begin
        fail($sformatf("%s: MBIST_STATUS %h shows neither running nor done after a run started", where, status));
      end
      return;
    end
    any_run_seen = 1'b1;
    if (status[29]) begin
      if (done_seen) begin
        fail($sformatf("%s: MBIST_STATUS %h shows running again after the run ended", where, status));
      end
      running_seen = 1'b1;
      return;
    end
    ended = running_seen ? run : run - 1;
    if (running_seen) begin
      done_seen = 1'b1;
    end
    if (ended < 1) begin
      fail($sformatf("%s: MBIST_STATUS %h shows done before any run", where, status));
    end else if (status[23:0] !== expected_map[ended] || status[31] !== (expected_map[ended] != '0)) begin
      fail($sformatf("%s: MBIST_STATUS %h shows done with fail bits %06h and failed %b, expected those of run %0d: %06h and %b",
                     where, status, status[23:0], status[31], ended, expected_map[ended], expected_map[ended] != '0));
    end
  endfunction

  // Every change of the first flop that a capture could still reach after the instruction scan must have been
  // met by one, or the late output was never read.
  function automatic void check_windows(input int run, input longint first_capture);
    for (int index = run_first_meta[run]; index < run_first_meta[run + 1]; index++) begin
      longint window = meta_edges[index] + 2;
      bit     met = 1'b0;
      foreach (capture_edges[k]) begin
        met |= capture_edges[k] == window;
      end
      if (met) begin
        windows_met++;
        $display("run %0d: capture at edge %0d read the late done output (%0d after Update-DR)", run, window,
                 window - run_update[run]);
      end else if (window < first_capture) begin
        $display("run %0d: late done output at edge %0d (%0d after Update-DR), before the first capture after the instruction scan",
                 run, window, window - run_update[run]);
      end else if (run > 1) begin
        fail($sformatf("run %0d: no capture at edge %0d, two edges after the done synchronizer changed", run, window));
      end
    end
  endfunction

  // CORE RESET AFTER A RUN
  // After the three runs, each status synchronizer of the TAP is held one jtag_tck cycle late in turn, and
  // rst_core_n falls after a finished run while MBIST_STATUS is captured scan after scan. Each placement of the
  // fall is run twice. The probe pass records the edges at which the held synchronizer's first flop changed, and
  // the aimed pass repeats its run and reset from an Update-DR of the same parity with a capture two edges after
  // each of those changes.
  typedef enum int {SYNC_NONE, SYNC_STARTED, SYNC_CLEARED, SYNC_DONE} sync_t;

  localparam int      PLACEMENTS       = 4;
  localparam int      FALL_OFFSET [PLACEMENTS] = '{3, 2, 4, 1};                // edges from the fall to the next capture
  localparam bit      FALL_ODD [PLACEMENTS]    = '{1'b0, 1'b1, 1'b0, 1'b1};    // fall after an edge of odd distance to Update-DR
  localparam realtime FALL_DELAY [PLACEMENTS]  = '{1.5, 12.5, 31.5, 33.5};     // ns after that edge
  localparam bit      FALL_FAULT [PLACEMENTS]  = '{1'b0, 1'b1, 1'b0, 1'b1};    // run with FAULT_MAP before the reset
  localparam int      DONE_CAPTURES    = 2;            // captures of done before the probe places the fall
  localparam int      NEITHER_CAPTURES = 3;            // captures of neither after the reset that end a pass
  localparam int      RESET_TIMEOUT    = 400;          // jtag_tck cycles past RUN_TIMEOUT for the reset's captures

`ifdef STATUS_TB_RUNNING_SYNC
  `define STATUS_TB_STARTED_SYNC dut.u_tap.u_running_sync
  `define STATUS_TB_NO_CLEARED_SYNC
`else
  `define STATUS_TB_STARTED_SYNC dut.u_tap.u_started_sync
`endif

  function automatic string sync_name(input sync_t sync);
    case (sync)
`ifdef STATUS_TB_RUNNING_SYNC
      SYNC_STARTED: return "running";
`else
      SYNC_STARTED: return "started";
`endif
      SYNC_CLEARED: return "cleared";
      SYNC_DONE:    return "done";
      default:      return "no";
    endcase
  endfunction

  // STATUS SYNCHRONIZER SKEW AT A CORE RESET
  // The same hold as the done synchronizer's above, on the synchronizer that late_sync selects.
  sync_t  late_sync = SYNC_NONE;
  longint late_edges [$];                              // edges at which the held synchronizer's first flop changed
  logic   held_started;
  logic   held_cleared;
  logic   held_reset_done;

  always @(`STATUS_TB_STARTED_SYNC.meta) begin
    if (late_sync == SYNC_STARTED) begin
      late_edges.push_back(tck_edge);
      held_started = `STATUS_TB_STARTED_SYNC.q;
      force `STATUS_TB_STARTED_SYNC.q = held_started;
      @(posedge jtag_tck);
      @(negedge jtag_tck);
      release `STATUS_TB_STARTED_SYNC.q;
    end
  end

`ifndef STATUS_TB_NO_CLEARED_SYNC
  always @(dut.u_tap.u_cleared_sync.meta) begin
    if (late_sync == SYNC_CLEARED) begin
      late_edges.push_back(tck_edge);
      held_cleared = dut.u_tap.u_cleared_sync.q;
      force dut.u_tap.u_cleared_sync.q = held_cleared;
      @(posedge jtag_tck);
      @(negedge jtag_tck);
      release dut.u_tap.u_cleared_sync.q;
    end
  end
`endif

  always @(dut.u_tap.u_done_sync.meta) begin
    if (late_sync == SYNC_DONE) begin
      late_edges.push_back(tck_edge);
      held_reset_done = dut.u_tap.u_done_sync.q;
      force dut.u_tap.u_done_sync.q = held_reset_done;
      @(posedge jtag_tck);
      @(negedge jtag_tck);
      release dut.u_tap.u_done_sync.q;
    end
  end

  // CORE RESET
  // The reset lasts its minimum and is timed from the jtag_tck edge alone, so the TAP host may scan across it.
  bit reset_over = 1'b0;

  task automatic core_reset(input longint fall_edge, input realtime delay);
    while (tck_edge < fall_edge) begin
      @(posedge jtag_tck);
    end
    #(delay);
    rst_core_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
    reset_over = 1'b1;
  endtask

  // CAPTURES AROUND A CORE RESET
  // A capture shows this run's running, then its done with its own fail bits, then neither once the reset is
  // seen. Running after the run ended, or done or running after neither, is a mix of the two sides of a change.
  function automatic void check_reset_capture(input string where, input logic [31:0] status, input bit after_fall,
                                              input logic [23:0] map, inout bit running_seen, inout bit done_seen,
                                              inout bit neither_seen);
    if ($isunknown(status)) begin
      fail($sformatf("%s: MBIST_STATUS %b unknown", where, status));
      return;
    end
    if (status[29] && status[30]) begin
      fail($sformatf("%s: MBIST_STATUS %h shows running and done", where, status));
      return;
    end
    if (status[29]) begin
      if (done_seen && after_fall) begin
        fail($sformatf("%s: MBIST_STATUS %h shows running after the core reset that followed a finished run",
                       where, status));
      end else if (done_seen) begin
        fail($sformatf("%s: MBIST_STATUS %h shows running again after the run ended", where, status));
      end
      running_seen = 1'b1;
      return;
    end
    if (status[30]) begin
      if (neither_seen) begin
        fail($sformatf("%s: MBIST_STATUS %h shows done again after the core reset had shown neither", where, status));
      end else if (!running_seen) begin
        fail($sformatf("%s: MBIST_STATUS %h shows done before the run showed running", where, status));
      end else begin
        done_seen = 1'b1;
        if (status[23:0] !== map || status[31] !== (map != '0)) begin
          fail($sformatf("%s: MBIST_STATUS %h shows done with fail bits %06h and failed %b, expected those of the run that ended: %06h and %b",
                         where, status, status[23:0], status[31], map, map != '0));
        end
      end
      return;
    end
    if (after_fall) begin
      neither_seen = 1'b1;
    end else begin
      fail($sformatf("%s: MBIST_STATUS %h shows neither running nor done before the core reset", where, status));
    end
  endfunction

  int     run_captures_total;
  int     resets_total = 0;
  int     reset_captures = 0;
  int     late_changes [SYNC_DONE + 1];                // changes within reach of a capture
  int     late_read [SYNC_DONE + 1];
  int     late_read_at_reset [SYNC_DONE + 1];
  longint probe_update;
  longint probe_fall;
  longint probe_changes [$];                           // edges after Update-DR

  task automatic reset_pass(input int placement, input bit aimed, output logic [31:0] status);
    logic [31:0] captured;
    logic [23:0] map;
    longint      update;
    longint      fall_edge = -1;
    longint      capture_edge;
    longint      first_capture;
    longint      window;
    bit          running_seen = 1'b0;
    bit          done_seen = 1'b0;
    bit          done_before = 1'b0;
    bit          neither_seen = 1'b0;
    bit          after_fall;
    bit          met;
    int          first_change;
    int          done_count = 0;
    int          neither_count = 0;
    int          captures = 0;
    int          read = 0;
    int          idle;
    string       name = sync_name(late_sync);
    string       pass;

    resets_total++;
    pass = $sformatf("core reset %0d (%s synchronizer late, %s)", resets_total, name, aimed ? "aimed" : "probe");
    map = FALL_FAULT[placement] ? FAULT_MAP : '0;
    if (FALL_FAULT[placement]) begin
      force dut.gen_lane[2].u_lane.u_state_b_ram.u_macro.B_DOUT[13] = 1'b1;
    end

    // run from an even Update-DR
    shift_ir(MBIST_START);
    if ((tck_edge + UPDATE_EDGE) % PHASE_EDGES != 0) begin
      tms_step(1'b0);
    end
    first_change = late_edges.size();
    shift_dr(1, 32'h1, captured, update);
    reset_over = 1'b0;
    if (aimed) begin
      fall_edge = update + probe_fall - probe_update;
      foreach (probe_changes[k]) begin
        targets.push_back(update + probe_changes[k] + 2);
      end
      fork
        core_reset(fall_edge, FALL_DELAY[placement]);
      join_none
    end
    shift_ir(MBIST_STATUS);

    // back to back through the run and the reset
    capture_edges.delete();
    first_capture = tck_edge + CAPTURE_EDGE;
    forever begin
      capture_status(status, capture_edge);
      captures++;
      after_fall = fall_edge >= 0 && capture_edge > fall_edge;
      check_reset_capture(after_fall ?
                          $sformatf("%s, capture at edge %0d (%0d after the fall)", pass, capture_edge,
                                    capture_edge - fall_edge) :
                          $sformatf("%s, capture at edge %0d (%0d after Update-DR)", pass, capture_edge,
                                    capture_edge - update),
                          status, after_fall, map, running_seen, done_seen, neither_seen);
      if (!after_fall && status[30] && done_seen) begin
        done_before = 1'b1;
        done_count++;
      end
      neither_count = (after_fall && status[31:29] == 3'b000) ? neither_count + 1 : 0;

      // The next scan's capture edge sets the fall's edge, so idle cycles give the offset and the parity.
      if (!aimed && fall_edge < 0 && (done_count >= DONE_CAPTURES || tck_edge > update + RUN_TIMEOUT)) begin
        idle = 0;
        while (idle + CAPTURE_EDGE < FALL_OFFSET[placement] ||
               (tck_edge + idle + CAPTURE_EDGE - FALL_OFFSET[placement] - update) % PHASE_EDGES != FALL_ODD[placement]) begin
          idle++;
        end
        fall_edge = tck_edge + idle + CAPTURE_EDGE - FALL_OFFSET[placement];
        fork
          core_reset(fall_edge, FALL_DELAY[placement]);
        join_none
        repeat (idle) tms_step(1'b0);
      end

      if (reset_over && neither_count >= NEITHER_CAPTURES && targets.size() == 0) begin
        break;
      end
      if (tck_edge > update + RUN_TIMEOUT + RESET_TIMEOUT) begin
        fail($sformatf("%s: MBIST_STATUS %h, not neither %0d jtag_tck cycles after Update-DR", pass, status,
                       RUN_TIMEOUT + RESET_TIMEOUT));
        wait (reset_over);
        break;
      end
    end
    targets.delete();
    reset_captures += captures;
    if (!done_before) begin
      fail($sformatf("%s: no capture showed done before rst_core_n fell", pass));
    end
    if (FALL_FAULT[placement]) begin
      release dut.gen_lane[2].u_lane.u_state_b_ram.u_macro.B_DOUT[13];
    end

    // late outputs
    if (!aimed) begin
      probe_changes.delete();
    end
    for (int index = first_change; index < late_edges.size(); index++) begin
      window = late_edges[index] + 2;
      met = 1'b0;
      foreach (capture_edges[k]) begin
        met |= capture_edges[k] == window;
      end
      if (!aimed) begin
        probe_changes.push_back(late_edges[index] - update);
      end
      if (window >= first_capture && window <= capture_edges[$]) begin
        late_changes[late_sync]++;
      end
      if (met) begin
        read++;
        late_read[late_sync]++;
        if (window > fall_edge) begin
          late_read_at_reset[late_sync]++;
          $display("%s: capture at edge %0d read the late %s output (%0d after the fall)", pass, window, name,
                   window - fall_edge);
        end else begin
          $display("%s: capture at edge %0d read the late %s output (%0d after Update-DR)", pass, window, name,
                   window - update);
        end
      end else if (aimed && window >= first_capture && window <= capture_edges[$]) begin
        fail($sformatf("%s: no capture at edge %0d, two edges after the %s synchronizer changed", pass, window, name));
      end
    end
    if (!aimed) begin
      probe_update = update;
      probe_fall = fall_edge;
    end
    $display("%s: Update-DR at edge %0d, rst_core_n fell %0.1f ns after edge %0d, %0d captures, %0d late %s outputs read, last MBIST_STATUS %h",
             pass, update, FALL_DELAY[placement], fall_edge, captures, read, name, status);
  endtask

  function automatic string late_summary();
    string text;
    text = $sformatf("%s %0d (%0d)", sync_name(SYNC_STARTED), late_read[SYNC_STARTED], late_read_at_reset[SYNC_STARTED]);
`ifndef STATUS_TB_NO_CLEARED_SYNC
    text = {text, $sformatf(", cleared %0d (%0d)", late_read[SYNC_CLEARED], late_read_at_reset[SYNC_CLEARED])};
`endif
    text = {text, $sformatf(", done %0d (%0d)", late_read[SYNC_DONE], late_read_at_reset[SYNC_DONE])};
    return text;
  endfunction

  task automatic reset_after_runs();
    sync_t       syncs [$];
    logic [31:0] status;
    int          read_at_reset = 0;

    skew_on = 1'b0;
    syncs.push_back(SYNC_STARTED);
`ifndef STATUS_TB_NO_CLEARED_SYNC
    syncs.push_back(SYNC_CLEARED);
`endif
    syncs.push_back(SYNC_DONE);

    foreach (syncs[s]) begin
      late_sync = syncs[s];
      for (int placement = 0; placement < PLACEMENTS; placement++) begin
        reset_pass(placement, 1'b0, status);
        reset_pass(placement, 1'b1, status);
      end
      late_sync = SYNC_NONE;
      $display("%s synchronizer late: %0d changes within reach of a capture, %0d late outputs read, %0d of them after rst_core_n fell",
               sync_name(syncs[s]), late_changes[syncs[s]], late_read[syncs[s]], late_read_at_reset[syncs[s]]);
      if (late_changes[syncs[s]] != 0 && late_read[syncs[s]] == 0) begin
        fail($sformatf("no capture read the late %s output", sync_name(syncs[s])));
      end
      read_at_reset += late_read_at_reset[syncs[s]];
    end

    if (read_at_reset == 0) begin
      fail("no capture read a late synchronizer output after rst_core_n fell");
    end
    if (status[31:29] != 3'b000) begin
      fail($sformatf("MBIST_STATUS %h at the end, expected neither running nor done", status));
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] captured;
    longint      capture_edge;
    longint      first_capture;
    bit          running_seen;
    bit          done_seen;
    int          extra;
    int          run_captures;

    expected_map[0] = '0;
    for (int run = 1; run <= RUNS; run++) begin
      expected_map[run] = (run == FAILING_RUN) ? FAULT_MAP : '0;
    end

    // Test-Logic-Reset is left two TCK cycles after the reset ends.
    wait (jtag_trst_n && rst_core_n && rst_fr_n);
    tms_step(1'b1);
    tms_step(1'b1);
    tms_step(1'b0);
    skew_on = 1'b1;
    shift_ir(MBIST_STATUS);

    // before any run
    running_seen = 1'b0;
    done_seen = 1'b0;
    repeat (3) begin
      capture_status(status, capture_edge);
      check_capture(0, status, capture_edge, running_seen, done_seen);
    end

    for (int run = 1; run <= RUNS; run++) begin
      // one read data bit of lane 2's state B memory stuck at 1 for this run
      if (run == FAILING_RUN) begin
        force dut.gen_lane[2].u_lane.u_state_b_ram.u_macro.B_DOUT[13] = 1'b1;
      end

      // MBIST_START with its Update-DR on an even jtag_tck edge
      shift_ir(MBIST_START);
      if ((tck_edge + UPDATE_EDGE) % PHASE_EDGES != 0) begin
        tms_step(1'b0);
      end
      run_first_meta[run] = meta_edges.size();
      shift_dr(1, 32'h1, captured, run_update[run]);
      if (run > 1) begin
        for (int index = run_first_meta[run - 1]; index < run_first_meta[run]; index++) begin
          targets.push_back(run_update[run] + meta_edges[index] - run_update[run - 1] + 2);
        end
      end
      shift_ir(MBIST_STATUS);

      // back to back until this run's done has been seen three times
      capture_edges.delete();
      running_seen = 1'b0;
      done_seen = 1'b0;
      extra = 0;
      run_captures = 0;
      first_capture = tck_edge + CAPTURE_EDGE;
      while (extra < 3 && tck_edge < run_update[run] + RUN_TIMEOUT) begin
        capture_status(status, capture_edge);
        run_captures++;
        check_capture(run, status, capture_edge, running_seen, done_seen);
        if (done_seen) begin
          extra++;
        end
      end
      run_first_meta[run + 1] = meta_edges.size();
      targets.delete();
      check_windows(run, first_capture);
      if (!running_seen) begin
        fail($sformatf("run %0d: MBIST_STATUS never showed running", run));
      end
      if (!done_seen) begin
        fail($sformatf("run %0d: MBIST_STATUS not done %0d jtag_tck cycles after Update-DR", run, RUN_TIMEOUT));
      end
      $display("run %0d: Update-DR at edge %0d, %0d captures, last MBIST_STATUS %h", run, run_update[run],
               run_captures, status);
      if (run == FAILING_RUN) begin
        release dut.gen_lane[2].u_lane.u_state_b_ram.u_macro.B_DOUT[13];
      end
    end

    if (windows_met == 0) begin
      fail("no capture read the late done output");
    end
    run_captures_total = captures_total;

    reset_after_runs();
    if (errors != 0) begin
      $fatal(1, "MBIST_STATUS FAIL: %0d errors", errors);
    end
    $display("MBIST_STATUS PASS: %0d captures in %0d runs, %0d late done outputs read, run %0d failed with map %06h; %0d core resets after a finished run, %0d captures, late outputs read (after the fall): %s",
             run_captures_total, RUNS, windows_met, FAILING_RUN, FAULT_MAP, resets_total, reset_captures,
             late_summary());
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "MBIST_STATUS FAIL: still running at 5 ms");
  end

endmodule
