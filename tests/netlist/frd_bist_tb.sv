// TAP instructions and memory BIST of all 24 macros on the netlist.
`timescale 1ns / 1ps

module frd_bist_tb;

  localparam realtime    CORE_PERIOD   = 7.6923;
  localparam realtime    FR_PERIOD     = 10.0;
  localparam realtime    TCK_PERIOD    = 40.0;
  localparam int         CORE_RESET    = 16;
  localparam int         FR_RESET      = 8;
  localparam int         TCK_RESET     = 2;
  localparam int         BIST_TIMEOUT  = 30000;         // clk_core cycles from the start
  localparam logic [3:0] IDCODE        = 4'b0001;
  localparam logic [3:0] MBIST_START   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS  = 4'b1001;
  localparam logic [3:0] BYPASS        = 4'b1111;
  localparam logic [3:0] UNUSED_CODE   = 4'b0110;
  localparam logic [31:0] IDCODE_VALUE = 32'h1FD0_0001;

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
  logic [5:0]  tc_valid;
  logic        fr_valid;

  frd dut (
    .clk_core       (clk_core),
    .clk_fr         (clk_fr),
    .rst_core_n     (rst_core_n),
    .rst_fr_n       (rst_fr_n),
    .ch_valid       ('0),
    .ch_channel     ('0),
    .ch_sample      ('0),
    .ch_frame_start ('0),
    .tc_valid       (tc_valid),
    .tc_channel     (),
    .tc_phase       (),
    .fr_valid       (fr_valid),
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
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(FR_PERIOD / 2) clk_fr = ~clk_fr;
  end

  initial begin
    #6.1;
    forever #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;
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

  // TAP HOST
  // TMS and TDI change on the falling edge of TCK and TDO is taken on the
  // rising edge. Each sequence starts and ends in Run-Test/Idle.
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

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    tms_step(1'b1);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    for (int index = 0; index < 4; index++) begin
      tck_cycle(index == 3, code[index], captured[index]);
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tck_cycle(index == length - 1, data[index], captured[index]);
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  // CHECKS
  int errors;

  task automatic expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $error("%s: 0x%0h, expected 0x%0h", what, seen, wanted);
    end else begin
      $display("%s: 0x%0h", what, seen);
    end
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    expect_value($sformatf("instruction capture before %b", code), captured, 4'b0001);
  endtask

  // No correction or result word may leave while BIST runs.
  bit bist_window;

  always @(tc_valid or fr_valid) begin
    if (bist_window && (tc_valid !== '0 || fr_valid !== 1'b0)) begin
      errors++;
      $error("tc_valid %b and fr_valid %b during BIST", tc_valid, fr_valid);
    end
  end

  // SEQUENCE
  logic [23:0] expected_fail;
  logic [63:0] captured;
  logic [31:0] status;
  logic [63:0] pattern;
  bit          running_seen;
  longint      core_cycles;
  longint      start_cycle;

  always @(posedge clk_core) begin
    core_cycles++;
  end

  initial begin
    if (!$value$plusargs("expected_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end
    $display("expected BIST_FAIL map 0x%06h", expected_fail);

    // Test-Logic-Reset is left two TCK cycles after the reset ends.
    wait (jtag_trst_n && rst_core_n && rst_fr_n);
    tms_step(1'b1);
    tms_step(1'b1);
    tms_step(1'b0);
    repeat (40) @(posedge clk_core);

    // IDCODE, selected by the reset and then loaded
    shift_dr(32, 64'hA5A5_5A5A, captured);
    expect_value("IDCODE after reset", captured[31:0], IDCODE_VALUE);
    load_instruction(IDCODE);
    shift_dr(32, '0, captured);
    expect_value("IDCODE loaded", captured[31:0], IDCODE_VALUE);

    // BYPASS, by its code and by an unused one: one bit of delay, capturing 0
    pattern = 64'hC3A5_0F96_E71B_4D28;
    load_instruction(BYPASS);
    shift_dr(64, pattern, captured);
    expect_value("BYPASS", captured, {pattern[62:0], 1'b0});
    load_instruction(UNUSED_CODE);
    shift_dr(64, ~pattern, captured);
    expect_value("unused code as BYPASS", captured, {~pattern[62:0], 1'b0});

    // MBIST_START, with the status read until done
    load_instruction(MBIST_STATUS);
    shift_dr(32, '0, captured);
    expect_value("MBIST_STATUS before the start", captured[31:0], 32'h0);
    load_instruction(MBIST_START);
    bist_window = 1'b1;
    shift_dr(1, 64'h1, captured);
    start_cycle = core_cycles;
    load_instruction(MBIST_STATUS);
    status = '0;
    while (!status[30]) begin
      if (core_cycles - start_cycle > BIST_TIMEOUT) begin
        $fatal(1, "BIST FAIL: not done %0d clk_core cycles after the start", BIST_TIMEOUT);
      end
      repeat (20) @(posedge jtag_tck);
      shift_dr(32, '0, captured);
      status = captured[31:0];
      if ($isunknown(status)) begin
        $fatal(1, "BIST FAIL: MBIST_STATUS unknown (%b)", status);
      end
      running_seen |= status[29];
    end
    bist_window = 1'b0;
    $display("BIST done about %0d clk_core cycles after Update-DR", core_cycles - start_cycle);
    if (!running_seen) begin
      errors++;
      $error("MBIST_STATUS never showed running");
    end
    expect_value("MBIST_STATUS fail map", status[23:0], expected_fail);
    expect_value("MBIST_STATUS failed, done, running", status[31:29], {expected_fail != '0, 2'b10});

    // The result stays readable.
    shift_dr(32, '0, captured);
    expect_value("MBIST_STATUS read again", captured[31:0], status);

    if (errors != 0) begin
      $fatal(1, "BIST FAIL: %0d errors", errors);
    end
    $display("BIST PASS: IDCODE, BYPASS, and BIST fail map 0x%06h as expected", status[23:0]);
    $finish;
  end

endmodule
