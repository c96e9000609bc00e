// Static two-input clock multiplexer; the select changes only while the loads are idle.
module frd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,  // 1 picks clk1
  output logic clk
);

  sg13g2_mux2_1 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk)
  );

endmodule
