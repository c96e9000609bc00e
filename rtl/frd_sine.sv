// Quarter-wave sine table with linear interpolation, three pipeline stages.
module frd_sine (
  input  logic        clk,
  input  logic [15:0] angle,
  output logic [15:0] value   // 1.15, three cycles after angle
);

  localparam logic [14:0] TABLE [0:128] = '{
    15'd0, 15'd402, 15'd804, 15'd1206, 15'd1608, 15'd2009, 15'd2410, 15'd2811,
    15'd3212, 15'd3612, 15'd4011, 15'd4410, 15'd4808, 15'd5205, 15'd5602, 15'd5998,
    15'd6393, 15'd6786, 15'd7179, 15'd7571, 15'd7962, 15'd8351, 15'd8739, 15'd9126,
    15'd9512, 15'd9896, 15'd10278, 15'd10659, 15'd11039, 15'd11417, 15'd11793, 15'd12167,
    15'd12539, 15'd12910, 15'd13279, 15'd13645, 15'd14010, 15'd14372, 15'd14732, 15'd15090,
    15'd15446, 15'd15800, 15'd16151, 15'd16499, 15'd16846, 15'd17189, 15'd17530, 15'd17869,
    15'd18204, 15'd18537, 15'd18868, 15'd19195, 15'd19519, 15'd19841, 15'd20159, 15'd20475,
    15'd20787, 15'd21096, 15'd21403, 15'd21705, 15'd22005, 15'd22301, 15'd22594, 15'd22884,
    15'd23170, 15'd23452, 15'd23731, 15'd24007, 15'd24279, 15'd24547, 15'd24811, 15'd25072,
    15'd25329, 15'd25582, 15'd25832, 15'd26077, 15'd26319, 15'd26556, 15'd26790, 15'd27019,
    15'd27245, 15'd27466, 15'd27683, 15'd27896, 15'd28105, 15'd28310, 15'd28510, 15'd28706,
    15'd28898, 15'd29085, 15'd29268, 15'd29447, 15'd29621, 15'd29791, 15'd29956, 15'd30117,
    15'd30273, 15'd30424, 15'd30571, 15'd30714, 15'd30852, 15'd30985, 15'd31113, 15'd31237,
    15'd31356, 15'd31470, 15'd31580, 15'd31685, 15'd31785, 15'd31880, 15'd31971, 15'd32057,
    15'd32137, 15'd32213, 15'd32285, 15'd32351, 15'd32412, 15'd32469, 15'd32521, 15'd32567,
    15'd32609, 15'd32646, 15'd32678, 15'd32705, 15'd32728, 15'd32745, 15'd32757, 15'd32765,
    15'd32767
  };

  // TABLE STEPS
  logic [8:0] step_rom [0:128];

  for (genvar i = 0; i < 128; i++) begin : gen_step
    assign step_rom[i] = 9'(TABLE[i + 1] - TABLE[i]);
  end

  // The entry after the quarter point repeats it, so its step is zero.
  assign step_rom[128] = 9'd0;

  // QUADRANT FOLD AND LOOKUP
  // The folded angle is at most 16384, so the index never passes 128.
  logic [14:0] folded;
  logic [7:0]  index;
  logic [6:0]  fraction;

  assign folded   = angle[14] ? 15'd16384 - {1'b0, angle[13:0]} : {1'b0, angle[13:0]};
  assign index    = folded[14:7];
  assign fraction = folded[6:0];

  logic [14:0] base_q;
  logic [8:0]  step_q;
  logic [6:0]  fraction_q;
  logic        negate_q;

  always_ff @(posedge clk) begin
    base_q     <= TABLE[index];
    step_q     <= step_rom[index];
    fraction_q <= fraction;
    negate_q   <= angle[15];
  end

  // INTERPOLATION PRODUCT
  logic [15:0] slope;
  logic [14:0] base_qq;
  logic [8:0]  offset_qq;
  logic        negate_qq;

  assign slope = step_q * fraction_q;

  always_ff @(posedge clk) begin
    base_qq   <= base_q;
    offset_qq <= slope[15:7];
    negate_qq <= negate_q;
  end

  // SUM AND SIGN
  logic [14:0] magnitude;

  assign magnitude = base_qq + 15'(offset_qq);

  always_ff @(posedge clk) begin
    value <= negate_qq ? -{1'b0, magnitude} : {1'b0, magnitude};
  end

endmodule
