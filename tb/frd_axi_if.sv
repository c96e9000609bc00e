interface frd_axi_if (input logic aclk, input logic core_tick, input logic core_drive, input logic rst_core_n,
                      input bit reset_acted);
  timeunit 1ns;
  timeprecision 1ps;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic [2:0]  awprot = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic [2:0]  arprot = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // MASTER DRIVE
  // The driver class writes these, and the block below puts them on the pins between clk_core edges. A
  // write through a virtual interface straight onto a pin can leave the design's decode stale.
  logic        d_awvalid = 1'b0;
  logic        d_wvalid = 1'b0;
  logic        d_bready = 1'b0;
  logic        d_arvalid = 1'b0;
  logic        d_rready = 1'b0;
  logic [11:0] d_awaddr = '0;
  logic [11:0] d_araddr = '0;
  logic [2:0]  d_awprot = '0;
  logic [2:0]  d_arprot = '0;
  logic [31:0] d_wdata = '0;
  logic [3:0]  d_wstrb = '0;

  always @(posedge core_drive) begin
    awvalid = d_awvalid;
    awaddr = d_awaddr;
    awprot = d_awprot;
    wvalid = d_wvalid;
    wdata = d_wdata;
    wstrb = d_wstrb;
    bready = d_bready;
    arvalid = d_arvalid;
    araddr = d_araddr;
    arprot = d_arprot;
    rready = d_rready;
  end

  // SAMPLED COPIES
  // Every pin is copied just before each clk_core edge. The copies stay still through the edge, so checks
  // clocked by the forwarded clock see the values that the edge takes, whatever the delta order inside dut.
  // The copies start at zero and the service window stays shut until the core reset has acted, because the
  // first forwarded edge can come before any sampling tick.
  logic        s_awvalid = 1'b0;
  logic        s_awready = 1'b0;
  logic        s_wvalid = 1'b0;
  logic        s_wready = 1'b0;
  logic        s_bvalid = 1'b0;
  logic        s_bready = 1'b0;
  logic        s_arvalid = 1'b0;
  logic        s_arready = 1'b0;
  logic        s_rvalid = 1'b0;
  logic        s_rready = 1'b0;
  logic [11:0] s_awaddr = '0;
  logic [11:0] s_araddr = '0;
  logic [31:0] s_wdata = '0;
  logic [31:0] s_rdata = '0;
  logic [3:0]  s_wstrb = '0;
  logic [1:0]  s_bresp = '0;
  logic [1:0]  s_rresp = '0;
  logic        s_rst_core_n = 1'b0;
  logic        s_in_service = 1'b0;
  logic        in_service = 1'b0;          // low in reset and up to the first forwarded edge after it
  int          writes_open = 0;
  int          reads_open = 0;

  always @(posedge core_tick) begin
    s_awvalid = awvalid;
    s_awready = awready;
    s_awaddr = awaddr;
    s_wvalid = wvalid;
    s_wready = wready;
    s_wdata = wdata;
    s_wstrb = wstrb;
    s_bvalid = bvalid;
    s_bready = bready;
    s_bresp = bresp;
    s_arvalid = arvalid;
    s_arready = arready;
    s_araddr = araddr;
    s_rvalid = rvalid;
    s_rready = rready;
    s_rdata = rdata;
    s_rresp = rresp;
    s_rst_core_n = rst_core_n;
    s_in_service = in_service && reset_acted;
  end

  // SERVICE WINDOW
  always @(posedge aclk or negedge rst_core_n)
    if (!rst_core_n)
      in_service <= 1'b0;
    else
      in_service <= 1'b1;

  // OPEN TRANSFERS
  always @(posedge aclk or negedge rst_core_n)
    if (!rst_core_n) begin
      writes_open <= 0;
      reads_open <= 0;
    end else begin
      writes_open <= writes_open + ((s_awvalid && s_awready) ? 1 : 0) - ((s_bvalid && s_bready) ? 1 : 0);
      reads_open <= reads_open + ((s_arvalid && s_arready) ? 1 : 0) - ((s_rvalid && s_rready) ? 1 : 0);
    end

  // MASTER RULES
  a_awvalid_held: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_awvalid && !s_awready |=> s_awvalid && $stable(s_awaddr))
    else frd_tb_pkg::frd_report::fail("AXI awvalid dropped or awaddr changed before awready");
  a_wvalid_held: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_wvalid && !s_wready |=> s_wvalid && $stable(s_wdata) && $stable(s_wstrb))
    else frd_tb_pkg::frd_report::fail("AXI wvalid dropped or wdata changed before wready");
  a_arvalid_held: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_arvalid && !s_arready |=> s_arvalid && $stable(s_araddr))
    else frd_tb_pkg::frd_report::fail("AXI arvalid dropped or araddr changed before arready");

  // SLAVE RULES
  a_bvalid_held: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_bvalid && !s_bready |=> s_bvalid && $stable(s_bresp))
    else frd_tb_pkg::frd_report::fail("AXI bvalid dropped or bresp changed before bready");
  a_rvalid_held: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_rvalid && !s_rready |=> s_rvalid && $stable(s_rdata) && $stable(s_rresp))
    else frd_tb_pkg::frd_report::fail("AXI rvalid dropped or rdata changed before rready");
  a_write_ready_pair: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_awready == s_wready)
    else frd_tb_pkg::frd_report::fail("AXI awready and wready differ");
  a_write_ready_valid: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_awready |-> s_awvalid && s_wvalid)
    else frd_tb_pkg::frd_report::fail("AXI write ready without both valids");
  a_write_ready_pulse: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_awready |=> !s_awready)
    else frd_tb_pkg::frd_report::fail("AXI awready high for more than one cycle");
  a_bvalid_after_write: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_bvalid |-> writes_open > 0)
    else frd_tb_pkg::frd_report::fail("AXI bvalid with no write accepted");
  a_rvalid_after_read: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_rvalid |-> reads_open > 0)
    else frd_tb_pkg::frd_report::fail("AXI rvalid with no read accepted");
  a_one_write: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_awready |-> writes_open == 0 || (s_bvalid && s_bready))
    else frd_tb_pkg::frd_report::fail("AXI second write accepted while one is open");
  a_one_read: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_arready && s_arvalid |-> reads_open == 0 || (s_rvalid && s_rready))
    else frd_tb_pkg::frd_report::fail("AXI second read accepted while one is open");
  a_write_response_code: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_bvalid |-> s_bresp == 2'b00 || s_bresp == 2'b10)
    else frd_tb_pkg::frd_report::fail("AXI write response other than OKAY or SLVERR");
  a_read_response_code: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_rvalid |-> s_rresp == 2'b00 || s_rresp == 2'b10)
    else frd_tb_pkg::frd_report::fail("AXI read response other than OKAY or SLVERR");
  a_slverr_read_zero: assert property (@(posedge aclk) disable iff (!s_in_service)
      s_rvalid && s_rresp == 2'b10 |-> s_rdata == 32'h0)
    else frd_tb_pkg::frd_report::fail("AXI SLVERR read with nonzero data");

  // RESET RULES
  // The first forwarded edge after reset is checked too, since in_service is still low before it.
  a_quiet_first_edge: assert property (@(posedge aclk) disable iff (!reset_acted)
      !s_in_service |-> !(s_awready || s_wready || s_arready || s_bvalid || s_rvalid))
    else frd_tb_pkg::frd_report::fail("AXI ready or response at the first axi_aclk edge after reset");
  a_quiet_in_reset: assert property (@(posedge core_tick) disable iff (!reset_acted)
      !rst_core_n |-> !(awready || wready || arready || bvalid || rvalid))
    else frd_tb_pkg::frd_report::fail("AXI ready or response while rst_core_n is low");
endinterface
