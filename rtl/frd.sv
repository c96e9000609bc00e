// Top level of the flux-ramp demodulator: lanes, register block, framer, memory BIST and TAP.
module frd #(
  parameter int LANES = 6
) (
  // CLOCKS AND RESETS
  input  logic                clk_core,
  input  logic                clk_fr,
  // Each reset feeds both its synchronizer and the synchronized clear.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                rst_core_n,
  input  logic                rst_fr_n,
  /* verilator lint_on SYNCASYNCNET */

  // CHANNELIZER
  input  logic [LANES-1:0]    ch_valid,
  input  logic [8*LANES-1:0]  ch_channel,
  input  logic [16*LANES-1:0] ch_sample,
  input  logic [LANES-1:0]    ch_frame_start,

  // TONE CORRECTIONS
  output logic [LANES-1:0]    tc_valid,
  output logic [8*LANES-1:0]  tc_channel,
  output logic [16*LANES-1:0] tc_phase,

  // FRAMER PORT
  output logic                fr_valid,
  input  logic                fr_ready,
  output logic [31:0]         fr_data,
  output logic [2:0]          fr_lane,
  output logic [7:0]          fr_channel,
  output logic                fr_last,

  // AXI4-LITE
  output logic                axi_aclk,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          axi_awprot,  // accepted and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          axi_arprot,  // accepted and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // TEST
  input  logic                jtag_tck,
  input  logic                jtag_tms,
  input  logic                jtag_tdi,
  input  logic                jtag_trst_n,
  output logic                jtag_tdo,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,     // stitched after placement
  input  logic [15:0]         scan_in,     // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  // CLOCKS AND RESETS
  logic clk_reg;
  logic core_rst_n;
  logic core_srst_n;
  logic fr_rst_n;
  logic fr_srst_n;
  logic tck_rst_n;

  // CONFIGURATION AND STATUS
  logic [LANES-1:0]    cfg_run;
  logic [16*LANES-1:0] cfg_ramp_step;
  logic [16*LANES-1:0] cfg_gain_p;
  logic [16*LANES-1:0] cfg_gain_i;
  logic [16*LANES-1:0] cfg_gain_a;
  logic [16*LANES-1:0] cfg_gain_o;
  logic [LANES-1:0]    st_paused;
  logic [LANES-1:0]    st_waiting;
  logic [LANES-1:0]    st_banks_idle;
  logic [16*LANES-1:0] cnt_drop;
  logic [16*LANES-1:0] cnt_early;
  logic [16*LANES-1:0] cnt_overrun;
  logic [3*LANES-1:0]  cnt_clear_tgl;

  // LOAD PORT
  logic [LANES-1:0]    ld_tgl;
  logic [1:0]          ld_target;
  logic [7:0]          ld_channel;
  logic                ld_half;
  logic                ld_write;
  logic [31:0]         ld_wdata;
  logic [31:0]         ld_wmask;
  logic [32*LANES-1:0] ld_rdata;
  logic [LANES-1:0]    ld_done_tgl;
  logic                ld_busy;

  // MEMORY BIST
  logic                bist_start_req;
  logic                bist_start_ack;
  logic                bist_busy;
  logic                bist_clk_sel;
  logic                port_b_clk_sel;  // held on clk_fr in test mode
  logic                bist_en;
  logic                bist_start;
  logic                bank_discard;
  logic [LANES-1:0]    bist_done_lane;
  logic [4*LANES-1:0]  bist_fail_lane;
  logic                bist_done;
  logic                bist_failed;
  logic [2:0]          bist_status_code;
  logic [4*LANES-1:0]  bist_fail_map;
  logic                park_req;
  logic                park_ack;
  logic                fr_parked;

  // FRAMER SIDE
  logic [2*LANES-1:0]  bank_req;
  logic [2*LANES-1:0]  bank_ack;
  logic [LANES-1:0]    fr_busy;
  logic [LANES-1:0]    fr_rd_en;
  logic [8:0]          fr_rd_addr;
  logic [32*LANES-1:0] fr_rd_data;

  frd_clkrst u_clkrst (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_fr      (clk_fr),
    .rst_fr_n    (rst_fr_n),
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .clk_reg     (clk_reg),
    .axi_aclk    (axi_aclk),
    .core_rst_n  (core_rst_n),
    .core_srst_n (core_srst_n),
    .fr_rst_n    (fr_rst_n),
    .fr_srst_n   (fr_srst_n),
    .tck_rst_n   (tck_rst_n)
  );

  // In scan test the result memories' port-B registers stay on clk_fr, so
  // that the framer chain shifts on one clock whatever the BIST registers hold.
  assign port_b_clk_sel = bist_clk_sel & ~test_mode;

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    frd_lane u_lane (
      .clk_core       (clk_core),
      .clk_fr         (clk_fr),
      .rst_n          (core_rst_n),
      .srst_n         (core_srst_n),
      .fr_srst_n      (fr_srst_n),
      .test_mode      (test_mode),
      .ch_valid       (ch_valid[k]),
      .ch_channel     (ch_channel[8*k+:8]),
      .ch_sample      (ch_sample[16*k+:16]),
      .ch_frame_start (ch_frame_start[k]),
      .tc_valid       (tc_valid[k]),
      .tc_channel     (tc_channel[8*k+:8]),
      .tc_phase       (tc_phase[16*k+:16]),
      .cfg_run        (cfg_run[k]),
      .cfg_ramp_step  (cfg_ramp_step[16*k+:16]),
      .cfg_gain_p     (cfg_gain_p[16*k+:16]),
      .cfg_gain_i     (cfg_gain_i[16*k+:16]),
      .cfg_gain_a     (cfg_gain_a[16*k+:16]),
      .cfg_gain_o     (cfg_gain_o[16*k+:16]),
      .st_paused      (st_paused[k]),
      .st_waiting     (st_waiting[k]),
      .st_banks_idle  (st_banks_idle[k]),
      .cnt_drop       (cnt_drop[16*k+:16]),
      .cnt_early      (cnt_early[16*k+:16]),
      .cnt_overrun    (cnt_overrun[16*k+:16]),
      .cnt_clear_tgl  (cnt_clear_tgl[3*k+:3]),
      .ld_tgl         (ld_tgl[k]),
      .ld_target      (ld_target),
      .ld_channel     (ld_channel),
      .ld_half        (ld_half),
      .ld_write       (ld_write),
      .ld_wdata       (ld_wdata),
      .ld_wmask       (ld_wmask),
      .ld_rdata       (ld_rdata[32*k+:32]),
      .ld_done_tgl    (ld_done_tgl[k]),
      .bist_clk_sel   (port_b_clk_sel),
      .bist_en        (bist_en),
      .bist_start     (bist_start),
      .bist_done      (bist_done_lane[k]),
      .bist_fail      (bist_fail_lane[4*k+:4]),
      .bank_discard   (bank_discard),
      .bank_req       (bank_req[2*k+:2]),
      .bank_ack       (bank_ack[2*k+:2]),
      .fr_busy        (fr_busy[k]),
      .fr_rd_en       (fr_rd_en[k]),
      .fr_rd_addr     (fr_rd_addr),
      .fr_rd_data     (fr_rd_data[32*k+:32])
    );
  end

  // REGISTER BLOCK
  frd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_reg       (clk_reg),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .cfg_run       (cfg_run),
    .cfg_ramp_step (cfg_ramp_step),
    .cfg_gain_p    (cfg_gain_p),
    .cfg_gain_i    (cfg_gain_i),
    .cfg_gain_a    (cfg_gain_a),
    .cfg_gain_o    (cfg_gain_o),
    .st_paused     (st_paused),
    .st_waiting    (st_waiting),
    .cnt_drop      (cnt_drop),
    .cnt_early     (cnt_early),
    .cnt_overrun   (cnt_overrun),
    .cnt_clear_tgl (cnt_clear_tgl),
    .ld_tgl        (ld_tgl),
    .ld_target     (ld_target),
    .ld_channel    (ld_channel),
    .ld_half       (ld_half),
    .ld_write      (ld_write),
    .ld_wdata      (ld_wdata),
    .ld_wmask      (ld_wmask),
    .ld_rdata      (ld_rdata),
    .ld_done_tgl   (ld_done_tgl),
    .ld_busy       (ld_busy),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_failed   (bist_failed),
    .bist_fail_map (bist_fail_map),
    .fr_parked     (fr_parked)
  );

  // FRAMER
  frd_framer #(
    .LANES (LANES)
  ) u_framer (
    .clk_fr     (clk_fr),
    .rst_n      (fr_rst_n),
    .srst_n     (fr_srst_n),
    .test_mode  (test_mode),
    .bank_req   (bank_req),
    .bank_ack   (bank_ack),
    .fr_busy    (fr_busy),
    .rd_en      (fr_rd_en),
    .rd_addr    (fr_rd_addr),
    .rd_data    (fr_rd_data),
    .park_req   (park_req),
    .park_ack   (park_ack),
    .fr_valid   (fr_valid),
    .fr_ready   (fr_ready),
    .fr_data    (fr_data),
    .fr_lane    (fr_lane),
    .fr_channel (fr_channel),
    .fr_last    (fr_last)
  );

  // MEMORY BIST
  frd_mbist_ctrl #(
    .LANES (LANES)
  ) u_mbist (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .srst_n         (core_srst_n),
    .tap_rst_n      (tck_rst_n),
    .start_req      (bist_start_req),
    .start_ack      (bist_start_ack),
    .st_paused      (st_paused),
    .st_banks_idle  (st_banks_idle),
    .ld_busy        (ld_busy),
    .park_req       (park_req),
    .park_ack       (park_ack),
    .fr_parked      (fr_parked),
    .bist_busy      (bist_busy),
    .bist_clk_sel   (bist_clk_sel),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_done_lane (bist_done_lane),
    .bist_fail_lane (bist_fail_lane),
    .bank_discard   (bank_discard),
    .done           (bist_done),
    .failed         (bist_failed),
    .fail_map       (bist_fail_map),
    .status_code    (bist_status_code)
  );

  // TEST ACCESS PORT
  frd_tap #(
    .LANES (LANES)
  ) u_tap (
    .jtag_tck       (jtag_tck),
    .rst_n          (tck_rst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .bist_start_req (bist_start_req),
    .bist_start_ack (bist_start_ack),
    .bist_status    (bist_status_code),
    .bist_failed    (bist_failed),
    .bist_fail_map  (bist_fail_map)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL holds only their ports.
  assign scan_out = '0;

endmodule
