// Loop arithmetic of one lane, from the sample and ramp position to the updated channel state.
module frd_lane_datapath (
  input  logic        clk,
  input  logic [15:0] sample,            // cycle 0
  input  logic [15:0] ramp,              // cycle 3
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

  // SAMPLE DELAY
  // sample_d[k] holds the sample of cycle k + 1.
  logic [15:0] sample_d [0:9];

  always_ff @(posedge clk) begin
    sample_d[0] <= sample;
    for (int k = 1; k < 10; k++) begin
      sample_d[k] <= sample_d[k - 1];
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

  // CYCLE 3: FRAME ARGUMENT
  // The channel phase enters the product's sum below the 12-bit shift, so
  // the product and theta share one carry chain.
  logic [31:0] frame_sum;
  logic [15:0] theta_q;
  logic [23:0] phase_offsets_q;

  assign frame_sum = 32'(flux * ramp) + {4'd0, phase, 12'd0};

  always_ff @(posedge clk) begin
    theta_q         <= frame_sum[27:12];
    phase_offsets_q <= {phase_h2, phase_h1};
  end

  // CYCLE 4: HARMONIC ANGLES
  logic [15:0] angle_h1_q;
  logic [14:0] angle_h2_q;   // bit 0 of the second angle is always zero

  always_ff @(posedge clk) begin
    angle_h1_q <= theta_q + {phase_offsets_q[11:0], 4'd0};
    angle_h2_q <= theta_q[14:0] + {phase_offsets_q[23:12], 3'd0};
  end

  // CYCLES 5 AND 6: SINE LOOKUP
  // The sine instances take the angle plus a half turn, so they give the
  // negated sine that the phase gradient needs without a negation.
  logic [15:0] angle_h2;
  logic [15:0] cos_h1;
  logic [15:0] sin_h1_neg;
  logic [15:0] cos_h2;
  logic [15:0] sin_h2_neg;

  assign angle_h2 = {angle_h2_q, 1'b0};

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
    .angle ({angle_h2[15:14] + 2'd1, angle_h2[13:0]}),
    .value (cos_h2)
  );

  frd_sine u_sin_h2 (
    .clk   (clk),
    .angle ({~angle_h2[15], angle_h2[14:0]}),
    .value (sin_h2_neg)
  );

  // MAGNITUDE DELAY
  // magnitudes_d[k] holds the magnitudes of cycle k + 4.
  logic [23:0] magnitudes_d [0:3];

  always_ff @(posedge clk) begin
    magnitudes_d[0] <= magnitudes;
    for (int k = 1; k < 4; k++) begin
      magnitudes_d[k] <= magnitudes_d[k - 1];
    end
  end

  // CYCLE 7: SHAPE AND GRADIENT SUMS
  // Each sum of two products is built as one tree, and only the bits above
  // the 12-bit shift are kept.
  logic signed [12:0] magnitude_h1;
  logic signed [12:0] magnitude_h2;
  logic signed [28:0] shape_sum;
  logic signed [29:0] slope_sum;
  logic signed [16:0] shape_shifted_q;
  logic signed [17:0] slope_shifted_q;

  assign magnitude_h1 = {1'b0, magnitudes_d[3][11:0]};
  assign magnitude_h2 = {1'b0, magnitudes_d[3][23:12]};

  assign shape_sum = 29'(magnitude_h1 * $signed(cos_h1))
                   + 29'(magnitude_h2 * $signed(cos_h2));
  assign slope_sum = 30'(magnitude_h1 * $signed(sin_h1_neg))
                   + 30'((magnitude_h2 * $signed(sin_h2_neg)) <<< 1);

  always_ff @(posedge clk) begin
    shape_shifted_q <= shape_sum[28:12];
    slope_shifted_q <= slope_sum[29:12];
  end

  // CYCLE 8: SATURATION
  logic signed [15:0] shape_q;
  logic signed [15:0] gradient_q;

  always_ff @(posedge clk) begin
    shape_q    <= (shape_shifted_q[16] == shape_shifted_q[15]) ? shape_shifted_q[15:0]
                : (shape_shifted_q[16] ? 16'sh8000 : 16'sh7fff);
    gradient_q <= (slope_shifted_q[17:15] == 3'b000 || slope_shifted_q[17:15] == 3'b111) ? slope_shifted_q[15:0]
                : (slope_shifted_q[17] ? 16'sh8000 : 16'sh7fff);
  end

  // SHAPE AND GRADIENT DELAY
  // The values of cycle 9 onwards: index 0 is cycle 10, index 2 cycle 12.
  logic signed [15:0] shape_d    [0:2];
  logic signed [15:0] gradient_d [0:2];

  always_ff @(posedge clk) begin
    shape_d[0]    <= shape_q;
    gradient_d[0] <= gradient_q;
    for (int k = 1; k < 3; k++) begin
      shape_d[k]    <= shape_d[k - 1];
      gradient_d[k] <= gradient_d[k - 1];
    end
  end

  // CYCLE 10: ERROR SUM
  // Adding 2^15 - 1 below the residual makes the shifted difference subtract
  // the floor of the model, so sample, offset and model meet in one sum.
  logic signed [15:0] amplitude;
  logic signed [15:0] offset;
  logic signed [16:0] residual;
  logic signed [32:0] error_sum;
  logic signed [17:0] error_wide_q;
  logic signed [15:0] amplitude_q;
  logic signed [15:0] offset_q;

  assign amplitude = state_b[15:0];
  assign offset    = state_b[31:16];
  assign residual  = $signed(sample_d[9]) - offset;
  assign error_sum = $signed({residual, 15'h7fff})
                   - 33'(amplitude * shape_d[0]);

  always_ff @(posedge clk) begin
    error_wide_q <= error_sum[32:15];
    amplitude_q  <= amplitude;
    offset_q     <= offset;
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

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // CYCLE 11: ERROR AND OFFSET UPDATE
  logic signed [15:0] error;
  logic signed [18:0] offset_sum;
  logic signed [15:0] error_q;
  logic signed [15:0] offset_next_q;
  logic signed [15:0] amplitude_qq;

  assign error      = (error_wide_q[17:15] == 3'b000 || error_wide_q[17:15] == 3'b111) ? error_wide_q[15:0]
                    : (error_wide_q[17] ? 16'sh8000 : 16'sh7fff);
  assign offset_sum = 19'(offset_q) + 19'(gain_apply(gain_o, error));

  always_ff @(posedge clk) begin
    error_q       <= error;
    offset_next_q <= saturate(offset_sum);
    amplitude_qq  <= amplitude_q;
  end

  // CYCLE 12: PROJECTIONS
  logic signed [31:0] shape_projection;
  logic signed [31:0] gradient_projection;
  logic signed [16:0] shape_projection_q;
  logic signed [16:0] gradient_projection_q;
  logic signed [15:0] offset_next_qq;
  logic signed [15:0] amplitude_3q;

  assign shape_projection    = error_q * shape_d[2];
  assign gradient_projection = error_q * gradient_d[2];

  always_ff @(posedge clk) begin
    shape_projection_q    <= shape_projection[31:15];
    gradient_projection_q <= gradient_projection[31:15];
    offset_next_qq        <= offset_next_q;
    amplitude_3q          <= amplitude_qq;
  end

  // PHASE AND INTEGRATOR DELAY
  // phase_d[k] and integrator_d[k] hold the values of cycle k + 4.
  logic [15:0] phase_d      [0:9];
  logic [15:0] integrator_d [0:9];

  always_ff @(posedge clk) begin
    phase_d[0]      <= phase;
    integrator_d[0] <= integrator;
    for (int k = 1; k < 10; k++) begin
      phase_d[k]      <= phase_d[k - 1];
      integrator_d[k] <= integrator_d[k - 1];
    end
  end

  // CYCLE 13: UPDATES
  logic signed [15:0] shape_proj;
  logic signed [15:0] gradient_proj;
  logic signed [18:0] integrator_sum;
  logic signed [18:0] amplitude_sum;
  logic [15:0]        phase_step;
  logic [15:0]        phase_partial_q;
  logic [15:0]        integrator_q;
  logic [15:0]        amplitude_next_q;
  logic [15:0]        offset_next_3q;

  assign shape_proj     = (shape_projection_q[16] == shape_projection_q[15]) ? shape_projection_q[15:0]
                        : (shape_projection_q[16] ? 16'sh8000 : 16'sh7fff);
  assign gradient_proj  = (gradient_projection_q[16] == gradient_projection_q[15]) ? gradient_projection_q[15:0]
                        : (gradient_projection_q[16] ? 16'sh8000 : 16'sh7fff);
  assign integrator_sum = 19'($signed(integrator_d[9])) + 19'(gain_apply(gain_i, gradient_proj));
  assign amplitude_sum  = 19'(amplitude_3q) + 19'(gain_apply(gain_a, shape_proj));
  assign phase_step     = 16'(gain_apply(gain_p, gradient_proj));   // the phase wraps

  always_ff @(posedge clk) begin
    phase_partial_q  <= phase_d[9] + phase_step;
    integrator_q     <= saturate(integrator_sum);
    amplitude_next_q <= amplitude_sum[18] ? 16'h0000
                      : ((amplitude_sum[17:15] != 3'b000) ? 16'h7fff : amplitude_sum[15:0]);
    offset_next_3q   <= offset_next_qq;
  end

  // CYCLE 14: PHASE
  // The updated state is complete here and rides to the write-back stage.
  logic [63:0] state_next_d [0:2];

  always_ff @(posedge clk) begin
    state_next_d[0] <= {offset_next_3q, amplitude_next_q, integrator_q, phase_partial_q + integrator_q};
    for (int k = 1; k < 3; k++) begin
      state_next_d[k] <= state_next_d[k - 1];
    end
  end

  assign phase_next      = state_next_d[2][15:0];
  assign integrator_next = state_next_d[2][31:16];
  assign amplitude_next  = state_next_d[2][47:32];
  assign offset_next     = state_next_d[2][63:48];

endmodule
