// Register clock, its forwarded copy and the reset synchronizers of every domain.
module frd_clkrst (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_fr,
  input  logic rst_fr_n,
  input  logic jtag_tck,
  input  logic jtag_trst_n,
  input  logic test_mode,
  output logic clk_reg,
  output logic axi_aclk,
  output logic core_rst_n,
  output logic core_srst_n,
  output logic fr_rst_n,
  output logic fr_srst_n,
  output logic tck_rst_n
);

  logic core_clear_n;
  logic fr_clear_n;
  logic reg_phase;
  logic reg_enable;

  // CORE RESETS
  frd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  frd_sync u_core_clear_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_clear_n)
  );

  assign core_srst_n = test_mode ? rst_core_n : core_clear_n;

  // REGISTER CLOCK
  // The phase register has no asynchronous reset, so a reset edge can never cut a clk_reg pulse short.
  always_ff @(posedge clk_core) begin
    if (!core_srst_n) begin
      reg_phase <= 1'b0;
    end else begin
      reg_phase <= !reg_phase;
    end
  end

  // Masking with the cleared reset stops the clock one cycle before the phase register is cleared.
  assign reg_enable = reg_phase & core_srst_n;

  frd_clock_gate u_reg_gate (
    .clk         (clk_core),
    .enable      (reg_enable),
    .test_enable (test_mode),
    .gclk        (clk_reg)
  );

  assign axi_aclk = clk_reg;

  // FRAMER RESETS
  frd_reset_sync u_fr_reset_sync (
    .clk       (clk_fr),
    .rst_in_n  (rst_fr_n),
    .test_mode (test_mode),
    .rst_out_n (fr_rst_n)
  );

  frd_sync u_fr_clear_sync (
    .clk   (clk_fr),
    .rst_n (1'b1),
    .d     (rst_fr_n),
    .q     (fr_clear_n)
  );

  assign fr_srst_n = test_mode ? rst_fr_n : fr_clear_n;

  // TAP RESET
  frd_reset_sync u_tck_reset_sync (
    .clk       (jtag_tck),
    .rst_in_n  (jtag_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tck_rst_n)
  );

endmodule
