// Loop arithmetic of one lane, from the sample and ramp position to the updated channel state.
module frd_lane_datapath (
  input  logic        clk,
  input  logic [15:0] sample,            // cycle 0
  input  logic [15:0] ramp,              // cycle 0
  input  logic [63:0] reference_word,    // cycle 3
  input  logic [31:0] state_a,           // cycle 3, {w, phi}
  input  logic [31:0] state_b,           // cycle 10, {c, A}
  input  logic [15:0] gain_p,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_a,
  input  logic [15:0] gain_o,
  output logic [15:0] phase_next,        // cycle 17
  output logic [15:0] integrator_next,   // cycle 17
  output logic [15:0] amplitude_next,    // cycle 17
  output logic [15:0] offset_next        // cycle 17
);

  // SAMPLE AND RAMP DELAY
  // sample_d[k] and ramp_d[k] hold the values of cycle k + 1.
  logic [15:0] sample_d [0:9];
  logic [15:0] ramp_d   [0:2];

  always_ff @(posedge clk) begin
    sample_d[0] <= sample;
    ramp_d[0]   <= ramp;
    for (int k = 1; k < 10; k++) begin
      sample_d[k] <= sample_d[k - 1];
    end
    for (int k = 1; k < 3; k++) begin
      ramp_d[k] <= ramp_d[k - 1];
    end
  end

  // REFERENCE FIELDS
  logic [15:0] flux;
  logic [11:0] phase_h1;
  logic [11:0] phase_h2;
  logic [23:0] magnitudes;
  logic [15:0] phase;
  logic [15:0] integrator;

  assign flux       = reference_word[15:0];
  assign phase_h1   = reference_word[27:16];
  assign phase_h2   = reference_word[51:40];
  assign magnitudes = {reference_word[63:52], reference_word[39:28]};
  assign phase      = state_a[15:0];
  assign integrator = state_a[31:16];

  // CYCLE 3: FRAME PRODUCT HALVES AND ANGLE OFFSETS
  logic [23:0] frame_low_q;
  logic [23:0] frame_high_q;
  logic [15:0] offset_h1_q;
  logic [15:0] offset_h2_q;

  always_ff @(posedge clk) begin
    frame_low_q  <= flux * ramp_d[2][7:0];
    frame_high_q <= flux * ramp_d[2][15:8];
    offset_h1_q  <= phase + {phase_h1, 4'd0};
    offset_h2_q  <= {phase[14:0], 1'b0} + {phase_h2, 4'd0};
  end

  // CYCLE 4: HARMONIC ANGLES
  logic [31:0] frame_product;
  logic [15:0] theta_ramp;
  logic [15:0] angle_h1_q;
  logic [15:0] angle_h2_q;

  assign frame_product = {8'd0, frame_low_q} + {frame_high_q, 8'd0};
  assign theta_ramp    = frame_product[27:12];

  always_ff @(posedge clk) begin
    angle_h1_q <= theta_ramp + offset_h1_q;
    angle_h2_q <= {theta_ramp[14:0], 1'b0} + offset_h2_q;
  end

  // CYCLES 5 TO 7: SINE LOOKUP
  // The sine instances take the angle plus a half turn, so they give the
  // negated sine that the phase gradient needs without a negation.
  logic [15:0] cos_h1;
  logic [15:0] sin_h1_neg;
  logic [15:0] cos_h2;
  logic [15:0] sin_h2_neg;

  frd_sine u_cos_h1 (
    .clk   (clk),
    .angle ({angle_h1_q[15:14] + 2'd1, angle_h1_q[13:0]}),
    .value (cos_h1)
  );

  frd_sine u_sin_h1 (
    .clk   (clk),
    .angle ({~angle_h1_q[15], angle_h1_q[14:0]}),
    .value (sin_h1_neg)
  );

  frd_sine u_cos_h2 (
    .clk   (clk),
    .angle ({angle_h2_q[15:14] + 2'd1, angle_h2_q[13:0]}),
    .value (cos_h2)
  );

  frd_sine u_sin_h2 (
    .clk   (clk),
    .angle ({~angle_h2_q[15], angle_h2_q[14:0]}),
    .value (sin_h2_neg)
  );

  // MAGNITUDE DELAY
  // magnitudes_d[k] holds the magnitudes of cycle k + 4.
  logic [23:0] magnitudes_d [0:4];

  always_ff @(posedge clk) begin
    magnitudes_d[0] <= magnitudes;
    for (int k = 1; k < 5; k++) begin
      magnitudes_d[k] <= magnitudes_d[k - 1];
    end
  end

  // CYCLE 8: MAGNITUDE PARTIAL PRODUCTS
  logic signed [12:0] magnitude_h1;
  logic signed [12:0] magnitude_h2;

  assign magnitude_h1 = {1'b0, magnitudes_d[4][11:0]};
  assign magnitude_h2 = {1'b0, magnitudes_d[4][23:12]};

  logic signed [19:0] shape_h1_high_q;
  logic signed [19:0] shape_h2_high_q;
  logic signed [19:0] slope_h1_high_q;
  logic signed [19:0] slope_h2_high_q;
  logic [19:0]        shape_h1_low_q;
  logic [19:0]        shape_h2_low_q;
  logic [19:0]        slope_h1_low_q;
  logic [19:0]        slope_h2_low_q;

  always_ff @(posedge clk) begin
    shape_h1_high_q <= 20'(magnitude_h1 * $signed(cos_h1[15:8]));
    shape_h2_high_q <= 20'(magnitude_h2 * $signed(cos_h2[15:8]));
    slope_h1_high_q <= 20'(magnitude_h1 * $signed(sin_h1_neg[15:8]));
    slope_h2_high_q <= 20'(magnitude_h2 * $signed(sin_h2_neg[15:8]));
    shape_h1_low_q  <= magnitudes_d[4][11:0] * cos_h1[7:0];
    shape_h2_low_q  <= magnitudes_d[4][23:12] * cos_h2[7:0];
    slope_h1_low_q  <= magnitudes_d[4][11:0] * sin_h1_neg[7:0];
    slope_h2_low_q  <= magnitudes_d[4][23:12] * sin_h2_neg[7:0];
  end

  // CYCLE 9: SHAPE AND GRADIENT SUMS
  // Only the bits above the 12-bit shift are kept.
  logic signed [28:0] shape_sum;
  logic signed [29:0] slope_sum;
  logic signed [16:0] shape_shifted_q;
  logic signed [17:0] slope_shifted_q;

  assign shape_sum = 29'(shape_h1_high_q <<< 8)
                   + 29'($signed({1'b0, shape_h1_low_q}))
                   + 29'(shape_h2_high_q <<< 8)
                   + 29'($signed({1'b0, shape_h2_low_q}));
  assign slope_sum = 30'(slope_h1_high_q <<< 8)
                   + 30'($signed({1'b0, slope_h1_low_q}))
                   + 30'(slope_h2_high_q <<< 9)
                   + 30'($signed({1'b0, slope_h2_low_q, 1'b0}));

  always_ff @(posedge clk) begin
    shape_shifted_q <= shape_sum[28:12];
    slope_shifted_q <= slope_sum[29:12];
  end

  // CYCLE 10: SATURATION AND SAMPLE LESS OFFSET
  logic signed [15:0] shape;
  logic signed [15:0] gradient;
  logic signed [15:0] shape_q;
  logic signed [15:0] gradient_q;
  logic signed [16:0] residual_q;
  logic signed [15:0] amplitude_q;
  logic signed [15:0] offset_q;

  assign shape    = (shape_shifted_q[16] == shape_shifted_q[15]) ? shape_shifted_q[15:0]
                  : (shape_shifted_q[16] ? 16'sh8000 : 16'sh7fff);
  assign gradient = (slope_shifted_q[17:15] == 3'b000 || slope_shifted_q[17:15] == 3'b111) ? slope_shifted_q[15:0]
                  : (slope_shifted_q[17] ? 16'sh8000 : 16'sh7fff);

  always_ff @(posedge clk) begin
    shape_q     <= shape;
    gradient_q  <= gradient;
    residual_q  <= $signed(sample_d[9]) - $signed(state_b[31:16]);
    amplitude_q <= state_b[15:0];
    offset_q    <= state_b[31:16];
  end

  // CYCLE 11: AMPLITUDE PARTIAL PRODUCTS
  logic signed [23:0] model_high_q;
  logic signed [23:0] model_low_q;
  logic signed [15:0] shape_qq;
  logic signed [15:0] gradient_qq;
  logic signed [16:0] residual_qq;
  logic signed [15:0] amplitude_qq;
  logic signed [15:0] offset_qq;

  always_ff @(posedge clk) begin
    model_high_q <= 24'(amplitude_q * $signed(shape_q[15:8]));
    model_low_q  <= 24'(amplitude_q * $signed({1'b0, shape_q[7:0]}));
    shape_qq     <= shape_q;
    gradient_qq  <= gradient_q;
    residual_qq  <= residual_q;
    amplitude_qq <= amplitude_q;
    offset_qq    <= offset_q;
  end

  // CYCLE 12: ERROR
  // Adding 2^15 - 1 below the residual makes the shifted difference subtract
  // the floor of the model, so the product needs no carry-propagate sum of its own.
  logic signed [32:0] error_sum;
  logic signed [17:0] error_wide;
  logic signed [15:0] error;
  logic signed [15:0] error_q;
  logic signed [15:0] shape_3q;
  logic signed [15:0] gradient_3q;
  logic signed [15:0] amplitude_3q;
  logic signed [15:0] offset_3q;

  assign error_sum  = $signed({residual_qq, 15'h7fff})
                    - 33'(model_high_q <<< 8)
                    - 33'(model_low_q);
  assign error_wide = error_sum[32:15];
  assign error      = (error_wide[17:15] == 3'b000 || error_wide[17:15] == 3'b111) ? error_wide[15:0]
                    : (error_wide[17] ? 16'sh8000 : 16'sh7fff);

  always_ff @(posedge clk) begin
    error_q      <= error;
    shape_3q     <= shape_qq;
    gradient_3q  <= gradient_qq;
    amplitude_3q <= amplitude_qq;
    offset_3q    <= offset_qq;
  end

  // CYCLE 13: PROJECTION PARTIAL PRODUCTS
  logic signed [23:0] shape_proj_high_q;
  logic signed [23:0] shape_proj_low_q;
  logic signed [23:0] gradient_proj_high_q;
  logic signed [23:0] gradient_proj_low_q;
  logic signed [15:0] error_qq;
  logic signed [15:0] amplitude_4q;
  logic signed [15:0] offset_4q;

  always_ff @(posedge clk) begin
    shape_proj_high_q    <= 24'(error_q * $signed(shape_3q[15:8]));
    shape_proj_low_q     <= 24'(error_q * $signed({1'b0, shape_3q[7:0]}));
    gradient_proj_high_q <= 24'(error_q * $signed(gradient_3q[15:8]));
    gradient_proj_low_q  <= 24'(error_q * $signed({1'b0, gradient_3q[7:0]}));
    error_qq             <= error_q;
    amplitude_4q         <= amplitude_3q;
    offset_4q            <= offset_3q;
  end

  // CYCLE 14: PROJECTIONS
  logic signed [31:0] shape_proj_sum;
  logic signed [31:0] gradient_proj_sum;
  logic signed [16:0] shape_proj_wide;
  logic signed [16:0] gradient_proj_wide;
  logic signed [15:0] shape_proj_q;
  logic signed [15:0] gradient_proj_q;
  logic signed [15:0] error_3q;
  logic signed [15:0] amplitude_5q;
  logic signed [15:0] offset_5q;

  assign shape_proj_sum     = 32'(shape_proj_high_q <<< 8) + 32'(shape_proj_low_q);
  assign gradient_proj_sum  = 32'(gradient_proj_high_q <<< 8) + 32'(gradient_proj_low_q);
  assign shape_proj_wide    = shape_proj_sum[31:15];
  assign gradient_proj_wide = gradient_proj_sum[31:15];

  always_ff @(posedge clk) begin
    shape_proj_q    <= (shape_proj_wide[16] == shape_proj_wide[15]) ? shape_proj_wide[15:0]
                     : (shape_proj_wide[16] ? 16'sh8000 : 16'sh7fff);
    gradient_proj_q <= (gradient_proj_wide[16] == gradient_proj_wide[15]) ? gradient_proj_wide[15:0]
                     : (gradient_proj_wide[16] ? 16'sh8000 : 16'sh7fff);
    error_3q        <= error_qq;
    amplitude_5q    <= amplitude_4q;
    offset_5q       <= offset_4q;
  end

  // GAIN TERMS
  // A minus term is the inverted shift plus a carry, so both terms and
  // their carries meet in one sum.
  function automatic logic signed [17:0] gain_apply(input logic [15:0] gain, input logic signed [15:0] value);
    logic signed [15:0] shifted_low;
    logic signed [15:0] shifted_high;
    logic [17:0]        term_low;
    logic [17:0]        term_high;
    shifted_low  = value >>> gain[3:0];
    shifted_high = value >>> gain[11:8];
    term_low     = {18{gain[6]}} & ({{2{shifted_low[15]}}, shifted_low} ^ {18{gain[7]}});
    term_high    = {18{gain[14]}} & ({{2{shifted_high[15]}}, shifted_high} ^ {18{gain[15]}});
    return $signed(term_low + term_high + 18'(gain[6] & gain[7]) + 18'(gain[14] & gain[15]));
  endfunction

  // CYCLE 15: GAINS
  logic signed [17:0] gain_p_value;
  logic signed [17:0] gain_i_value;
  logic signed [17:0] gain_a_value;
  logic signed [17:0] gain_o_value;

  assign gain_p_value = gain_apply(gain_p, gradient_proj_q);
  assign gain_i_value = gain_apply(gain_i, gradient_proj_q);
  assign gain_a_value = gain_apply(gain_a, shape_proj_q);
  assign gain_o_value = gain_apply(gain_o, error_3q);

  logic [15:0]        gain_p_q;   // the phase wraps, so only the low bits count
  logic signed [17:0] gain_i_q;
  logic signed [17:0] gain_a_q;
  logic signed [17:0] gain_o_q;
  logic signed [15:0] amplitude_6q;
  logic signed [15:0] offset_6q;

  always_ff @(posedge clk) begin
    gain_p_q     <= gain_p_value[15:0];
    gain_i_q     <= gain_i_value;
    gain_a_q     <= gain_a_value;
    gain_o_q     <= gain_o_value;
    amplitude_6q <= amplitude_5q;
    offset_6q    <= offset_5q;
  end

  // PHASE AND INTEGRATOR DELAY
  // phase_d[k] and integrator_d[k] hold the values of cycle k + 4.
  logic [15:0] phase_d      [0:12];
  logic [15:0] integrator_d [0:12];

  always_ff @(posedge clk) begin
    phase_d[0]      <= phase;
    integrator_d[0] <= integrator;
    for (int k = 1; k < 13; k++) begin
      phase_d[k]      <= phase_d[k - 1];
      integrator_d[k] <= integrator_d[k - 1];
    end
  end

  // CYCLE 16: STATE PLUS GAIN
  logic signed [18:0] integrator_sum_q;
  logic [15:0]        phase_sum_q;
  logic signed [18:0] amplitude_sum_q;
  logic signed [18:0] offset_sum_q;

  always_ff @(posedge clk) begin
    integrator_sum_q <= 19'($signed(integrator_d[12])) + 19'(gain_i_q);
    phase_sum_q      <= phase_d[12] + gain_p_q;
    amplitude_sum_q  <= 19'(amplitude_6q) + 19'(gain_a_q);
    offset_sum_q     <= 19'(offset_6q) + 19'(gain_o_q);
  end

  // CYCLE 17: LIMITS AND PHASE
  assign integrator_next = (integrator_sum_q[18:15] == 4'b0000 || integrator_sum_q[18:15] == 4'b1111) ? integrator_sum_q[15:0]
                         : (integrator_sum_q[18] ? 16'h8000 : 16'h7fff);
  assign phase_next      = phase_sum_q + integrator_next;
  assign amplitude_next  = amplitude_sum_q[18] ? 16'h0000
                         : ((amplitude_sum_q[17:15] != 3'b000) ? 16'h7fff : amplitude_sum_q[15:0]);
  assign offset_next     = (offset_sum_q[18:15] == 4'b0000 || offset_sum_q[18:15] == 4'b1111) ? offset_sum_q[15:0]
                         : (offset_sum_q[18] ? 16'h8000 : 16'h7fff);

endmodule
