// Two-port 256x32 SRAM model with one read data bit stuck, for BIST fault runs.
module frd_sram_stuck_bit #(
  parameter int STUCK_BIT   = 13,
  parameter bit STUCK_VALUE = 1'b1
) (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] a_read;
  wire [31:0] b_read;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .*,
    .A_DOUT (a_read),
    .B_DOUT (b_read)
  );

  // Both ports read the stuck cell column.
  assign A_DOUT = STUCK_VALUE ? a_read | (32'd1 << STUCK_BIT) : a_read & ~(32'd1 << STUCK_BIT);
  assign B_DOUT = STUCK_VALUE ? b_read | (32'd1 << STUCK_BIT) : b_read & ~(32'd1 << STUCK_BIT);

endmodule
