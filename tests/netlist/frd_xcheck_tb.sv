// Control outputs of the netlist after reset, from an unknown start, with idle inputs.
`timescale 1ns / 1ps

module frd_xcheck_tb;

  localparam realtime CORE_PERIOD  = 7.6923;
  localparam realtime FR_PERIOD    = 10.0;
  localparam realtime TCK_PERIOD   = 40.0;
  localparam int      CORE_RESET   = 16;    // minimum reset lengths in cycles of each domain
  localparam int      FR_RESET     = 8;
  localparam int      TCK_RESET    = 2;
  localparam int      IDLE_CYCLES  = 1000;  // clk_core cycles watched after the last release
  localparam int      REPORTED     = 20;

  // PORTS
  logic        clk_core    = 1'b0;
  logic        clk_fr      = 1'b0;
  logic        jtag_tck    = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_fr_n    = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic [5:0]  tc_valid;
  logic        fr_valid;
  logic        fr_last;
  logic        axi_aclk;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [1:0]  axi_rresp;
  logic        jtag_tdo;
  logic [15:0] scan_out;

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
    .fr_last        (fr_last),
    .axi_aclk       (axi_aclk),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     ('0),
    .axi_awprot     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     ('0),
    .axi_arprot     ('0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      (axi_rresp),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tdo       (jtag_tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The three clocks start at unrelated phases.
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
  // Each reset is held for its minimum length with its clock running, and
  // released away from its clock's rising edge.
  bit core_held;
  bit fr_held;
  bit tck_held;

  initial begin
    repeat (CORE_RESET) @(posedge clk_core);
    core_held = 1'b1;
    @(negedge clk_core) rst_core_n = 1'b1;
  end

  initial begin
    repeat (FR_RESET) @(posedge clk_fr);
    fr_held = 1'b1;
    @(negedge clk_fr) rst_fr_n = 1'b1;
  end

  initial begin
    repeat (TCK_RESET) @(posedge jtag_tck);
    tck_held = 1'b1;
    @(negedge jtag_tck) jtag_trst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // Every change of a control output is checked once its time step has
  // settled, from the end of the last minimum reset length on.
  logic [34:0] control;
  bit          watching;
  int          errors;

  assign control = {tc_valid, fr_valid, fr_last, axi_aclk, axi_awready, axi_wready,
                    axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
                    jtag_tdo, scan_out};

  task automatic check_control();
    string unknown;
    if (!$isunknown(control)) begin
      return;
    end
    errors++;
    if (errors > REPORTED) begin
      return;
    end
    unknown = "";
    if ($isunknown(tc_valid))    unknown = {unknown, $sformatf(" tc_valid=%b", tc_valid)};
    if ($isunknown(fr_valid))    unknown = {unknown, " fr_valid"};
    if ($isunknown(fr_last))     unknown = {unknown, " fr_last"};
    if ($isunknown(axi_aclk))    unknown = {unknown, " axi_aclk"};
    if ($isunknown(axi_awready)) unknown = {unknown, " axi_awready"};
    if ($isunknown(axi_wready))  unknown = {unknown, " axi_wready"};
    if ($isunknown(axi_bvalid))  unknown = {unknown, " axi_bvalid"};
    if ($isunknown(axi_bresp))   unknown = {unknown, $sformatf(" axi_bresp=%b", axi_bresp)};
    if ($isunknown(axi_arready)) unknown = {unknown, " axi_arready"};
    if ($isunknown(axi_rvalid))  unknown = {unknown, " axi_rvalid"};
    if ($isunknown(axi_rresp))   unknown = {unknown, $sformatf(" axi_rresp=%b", axi_rresp)};
    if ($isunknown(jtag_tdo))    unknown = {unknown, " jtag_tdo"};
    if ($isunknown(scan_out))    unknown = {unknown, $sformatf(" scan_out=%b", scan_out)};
    $error("unknown at %0.3f ns:%s", $realtime, unknown);
  endtask

  always @(control) begin
    if (watching) begin
      fork
        #0.001 check_control();
      join_none
    end
  end

  // RUN
  int aclk_edges;

  always @(posedge axi_aclk) begin
    if (watching) begin
      aclk_edges++;
    end
  end

  initial begin
    wait (core_held && fr_held && tck_held);
    watching = 1'b1;
    $display("watching from %0.3f ns, with every reset at its minimum length", $realtime);
    check_control();
    wait (rst_core_n && rst_fr_n && jtag_trst_n);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    #0.001;
    check_control();
    watching = 1'b0;
    $display("%0d axi_aclk rising edges seen", aclk_edges);
    if (aclk_edges < IDLE_CYCLES / 2 - 4) begin
      errors++;
      $error("axi_aclk did not run after reset");
    end
    if (errors != 0) begin
      $fatal(1, "XCHECK FAIL: %0d errors", errors);
    end
    $display("XCHECK PASS: 13 control ports (35 bits) known for %0d clk_core cycles after reset", IDLE_CYCLES);
    $finish;
  end

endmodule
