// LOOP ARITHMETIC

int sine_table [66];
bit sine_table_built = 0;

function automatic longint sat16(longint value);
  if (value > 32767)
    return 32767;
  if (value < -32768)
    return -32768;
  return value;
endfunction

function automatic longint signed16(longint value);
  longint low = value & 64'hFFFF;
  return (low >= 32768) ? low - 65536 : low;
endfunction

function automatic void build_sine_table();
  for (int i = 0; i <= 64; i++)
    sine_table[i] = $rtoi($floor(32767.0 * $sin(3.14159265358979323846 / 2.0 * i / 64.0) + 0.5));
  sine_table[65] = sine_table[64];
  sine_table_built = 1;
endfunction

function automatic longint quarter_wave(longint u);
  longint index = u >> 8;
  longint fraction = u & 255;
  longint step = sine_table[index + 1] - sine_table[index];
  return sine_table[index] + ((step * fraction) >>> 8);
endfunction

function automatic longint sin16(longint angle);
  longint v = angle & 16'h3FFF;
  if (!sine_table_built)
    build_sine_table();
  case ((angle >> 14) & 3)
    0: return quarter_wave(v);
    1: return quarter_wave(16384 - v);
    2: return -quarter_wave(v);
    default: return -quarter_wave(16384 - v);
  endcase
endfunction

function automatic longint cos16(longint angle);
  return sin16((angle + 16384) & 16'hFFFF);
endfunction

function automatic longint gain_term(bit [7:0] term, longint value);
  longint shifted = value >>> term[3:0];
  case (term[7:6])
    2'b01: return shifted;
    2'b11: return -shifted;
    default: return 0;
  endcase
endfunction

function automatic longint apply_gain(bit [15:0] gain, longint value);
  return gain_term(gain[7:0], value) + gain_term(gain[15:8], value);
endfunction

// One sample through the loop equations: new state words, the correction and the result word with tag 0.
function automatic void lane_update(input bit [63:0] reference, input bit [31:0] state_a, input bit [31:0] state_b,
                                    input bit [15:0] sample, input bit [15:0] ramp, input bit [15:0] gain_p,
                                    input bit [15:0] gain_i, input bit [15:0] gain_a, input bit [15:0] gain_o,
                                    output bit [31:0] new_a, output bit [31:0] new_b, output bit [15:0] correction,
                                    output bit [31:0] result);
  longint f = reference[15:0];
  longint p1 = reference[27:16];
  longint m1 = reference[39:28];
  longint p2 = reference[51:40];
  longint m2 = reference[63:52];
  longint phi = state_a[15:0];
  longint w = signed16(state_a[31:16]);
  longint amplitude = signed16(state_b[15:0]);
  longint offset = signed16(state_b[31:16]);
  longint x = signed16(sample);
  longint r = ramp;
  longint theta, a1, a2, s1, c1, s2, c2, g, d, model, e, pq, pp;
  longint w_next, phi_next, amplitude_next, offset_next;

  // frame argument and harmonic angles
  theta = ((((f * r) & 64'hFFFF_FFFF) >> 12) + phi) & 16'hFFFF;
  a1 = (theta + (p1 << 4)) & 16'hFFFF;
  a2 = ((theta << 1) + (p2 << 4)) & 16'hFFFF;
  s1 = sin16(a1);
  c1 = cos16(a1);
  s2 = sin16(a2);
  c2 = cos16(a2);

  // model, error and projections
  g = sat16((m1 * c1 + m2 * c2) >>> 12);
  d = sat16((-(m1 * s1) - 2 * m2 * s2) >>> 12);
  model = (amplitude * g) >>> 15;
  e = sat16(x - offset - model);
  pq = sat16((e * g) >>> 15);
  pp = sat16((e * d) >>> 15);

  // updates
  w_next = sat16(w + apply_gain(gain_i, pp));
  phi_next = (phi + apply_gain(gain_p, pp) + w_next) & 16'hFFFF;
  amplitude_next = amplitude + apply_gain(gain_a, pq);
  if (amplitude_next < 0)
    amplitude_next = 0;
  if (amplitude_next > 32767)
    amplitude_next = 32767;
  offset_next = sat16(offset + apply_gain(gain_o, e));

  new_a = {w_next[15:0], phi_next[15:0]};
  new_b = {offset_next[15:0], amplitude_next[15:0]};
  correction = phi_next[15:0];
  result = {phi_next[15:0], 1'b0, amplitude_next[14:0]};
endfunction

// GOLDEN VECTORS
// Returns the number of mismatches against the model's vectors in tests/cases.
function automatic int check_golden_vectors(output int sine_lines, output int update_lines);
  bit [47:0] sine_vectors [0:1023];
  bit [335:0] update_vectors [0:1023];
  int errors = 0;
  for (int i = 0; i < 1024; i++) begin
    sine_vectors[i] = '1;
    update_vectors[i] = '1;
  end
  $readmemh("tests/cases/sine.hex", sine_vectors);
  $readmemh("tests/cases/lane_update.hex", update_vectors);
  sine_lines = 0;
  update_lines = 0;
  for (int i = 0; i < 1024; i++) begin
    bit [47:0] line = sine_vectors[i];
    longint s, c;
    if (line == '1)
      continue;
    sine_lines++;
    s = sin16(line[47:32]);
    c = cos16(line[47:32]);
    if (s[15:0] != line[31:16] || c[15:0] != line[15:0]) begin
      errors++;
      if (errors <= 5)
        $display("MISMATCH sine vector %0d: angle %h gives sin %h cos %h, vector has %h %h", i, line[47:32],
                 s[15:0], c[15:0], line[31:16], line[15:0]);
    end
  end
  for (int i = 0; i < 1024; i++) begin
    bit [335:0] line = update_vectors[i];
    bit [31:0] new_a, new_b, result;
    bit [15:0] correction;
    if (line == '1)
      continue;
    update_lines++;
    lane_update(line[335:272], line[271:240], line[239:208], line[207:192], line[191:176], line[175:160],
                line[159:144], line[143:128], line[127:112], new_a, new_b, correction, result);
    if ({new_a, new_b, correction, result} != line[111:0]) begin
      errors++;
      if (errors <= 5)
        $display("MISMATCH update vector %0d: model gives %h %h %h %h, vector has %h %h %h %h", i, new_a, new_b,
                 correction, result, line[111:80], line[79:48], line[47:32], line[31:0]);
    end
  end
  return errors;
endfunction
