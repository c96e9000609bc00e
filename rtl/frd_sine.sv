// Quarter-wave sine table with linear interpolation, two pipeline stages.
module frd_sine (
  input  logic        clk,
  input  logic [15:0] angle,
  output logic [15:0] value   // 1.15, two cycles after angle
);

  localparam logic [14:0] TABLE [0:64] = '{
    15'd0, 15'd804, 15'd1608, 15'd2410, 15'd3212, 15'd4011, 15'd4808, 15'd5602,
    15'd6393, 15'd7179, 15'd7962, 15'd8739, 15'd9512, 15'd10278, 15'd11039, 15'd11793,
    15'd12539, 15'd13279, 15'd14010, 15'd14732, 15'd15446, 15'd16151, 15'd16846, 15'd17530,
    15'd18204, 15'd18868, 15'd19519, 15'd20159, 15'd20787, 15'd21403, 15'd22005, 15'd22594,
    15'd23170, 15'd23731, 15'd24279, 15'd24811, 15'd25329, 15'd25832, 15'd26319, 15'd26790,
    15'd27245, 15'd27683, 15'd28105, 15'd28510, 15'd28898, 15'd29268, 15'd29621, 15'd29956,
    15'd30273, 15'd30571, 15'd30852, 15'd31113, 15'd31356, 15'd31580, 15'd31785, 15'd31971,
    15'd32137, 15'd32285, 15'd32412, 15'd32521, 15'd32609, 15'd32678, 15'd32728, 15'd32757,
    15'd32767
  };

  // TABLE STEPS
  // The entry after the quarter point repeats it, so its step is zero.
  logic [9:0] step_rom [0:64];

  for (genvar i = 0; i < 64; i++) begin : gen_step
    assign step_rom[i] = 10'(TABLE[i + 1] - TABLE[i]);
  end

  assign step_rom[64] = 10'd0;

  // QUADRANT FOLD AND LOOKUP
  // The folded angle is at most 16384, so the index never passes 64.
  logic [14:0] folded;
  logic [6:0]  index;
  logic [7:0]  fraction;

  assign folded   = angle[14] ? 15'd16384 - {1'b0, angle[13:0]} : {1'b0, angle[13:0]};
  assign index    = folded[14:8];
  assign fraction = folded[7:0];

  logic [14:0] base_q;
  logic [9:0]  step_q;
  logic [7:0]  fraction_q;
  logic        negate_q;

  always_ff @(posedge clk) begin
    base_q     <= TABLE[(index > 7'd64) ? 7'd64 : index];
    step_q     <= step_rom[(index > 7'd64) ? 7'd64 : index];
    fraction_q <= fraction;
    negate_q   <= angle[15];
  end

  // INTERPOLATION AND SIGN
  // A negative value is formed as the sum of the two inverted terms plus
  // two, so that the sign costs no carry chain of its own.
  logic [17:0] slope;
  logic [15:0] base_term;
  logic [15:0] slope_term;

  assign slope      = step_q * fraction_q;
  assign base_term  = {1'b0, base_q} ^ {16{negate_q}};
  assign slope_term = {6'd0, slope[17:8]} ^ {16{negate_q}};

  always_ff @(posedge clk) begin
    value <= base_term + slope_term + {14'd0, negate_q, 1'b0};
  end

endmodule
