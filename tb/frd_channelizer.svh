// Channelizer stand-in: one sample per lane and clk_core edge at most, set on the falling edge.
typedef enum int {CHANNELS_OFF, CHANNELS_CYCLE, CHANNELS_RANDOM} frd_channel_mode;

class frd_forced_sample;
  bit        valid;
  int        channel;
  bit [15:0] sample;
endclass

// Forced samples of one lane by edge. The map is an object of its own for the same Verilator reason as
// the lists of the lane model.
class frd_forced_map;
  frd_forced_sample samples [longint];

  function void put(longint edge_index, frd_forced_sample item);
    samples[edge_index] = item;
  endfunction

  function frd_forced_sample take(longint edge_index);
    frd_forced_sample item = null;
    if (samples.exists(edge_index)) begin
      item = samples[edge_index];
      samples.delete(edge_index);
    end
    return item;
  endfunction
endclass

class frd_edge_set;
  bit edges [longint];

  function void put(longint edge_index);
    edges[edge_index] = 1;
  endfunction

  function bit take(longint edge_index);
    if (!edges.exists(edge_index))
      return 0;
    edges.delete(edge_index);
    return 1;
  endfunction
endclass

class frd_channelizer;
  localparam int LANES = 6;
  virtual frd_lane_if lanes_vif;
  virtual frd_clock_if clocks;
  frd_channel_mode mode [LANES];
  int        cycle_length [LANES];        // channels 0 to length-1 in turn
  int        channel_base [LANES];
  int        next_index [LANES];
  int        valid_percent [LANES];
  longint    frame_length [LANES];        // 0: no frame starts
  longint    next_frame [LANES];
  frd_forced_map forced [LANES];
  frd_edge_set extra_starts [LANES];      // frame starts besides the periodic ones
  real       drift [LANES];

  function new(virtual frd_lane_if lanes_vif, virtual frd_clock_if clocks);
    this.lanes_vif = lanes_vif;
    this.clocks = clocks;
    for (int lane = 0; lane < LANES; lane++) begin
      mode[lane] = CHANNELS_OFF;
      cycle_length[lane] = 32;
      channel_base[lane] = 0;
      next_index[lane] = 0;
      valid_percent[lane] = 100;
      frame_length[lane] = 0;
      next_frame[lane] = 0;
      drift[lane] = 0.0;
      forced[lane] = new();
      extra_starts[lane] = new();
    end
  endfunction

  // frames of length cycles, the first at edge first
  function void frames(int lane, longint length, longint first);
    frame_length[lane] = length;
    next_frame[lane] = first;
  endfunction

  function void cycle(int lane, int length, int base = 0, int percent = 100);
    mode[lane] = CHANNELS_CYCLE;
    cycle_length[lane] = length;
    channel_base[lane] = base;
    valid_percent[lane] = percent;
  endfunction

  function void force_sample(int lane, longint edge_index, int channel, bit [15:0] sample, bit valid = 1);
    frd_forced_sample item = new();
    item.valid = valid;
    item.channel = channel;
    item.sample = sample;
    forced[lane].put(edge_index, item);
  endfunction

  // A SQUID-like response with a flux that keeps drifting, so the loops keep slewing.
  function bit [15:0] signal(int lane, int channel, longint edge_index);
    real flux = drift[lane] * real'(edge_index) + 0.37 * real'(channel) + 0.9 * real'(edge_index % 2100) / 2100.0;
    real value = 1500.0 * real'(lane) + 11000.0 * $sin(6.2831853 * flux) + 3500.0 * $sin(12.5663706 * flux + 0.6)
                 + real'($urandom_range(0, 800)) - 400.0;
    return 16'($rtoi(value));
  endfunction

  task run();
    lanes_vif.d_ch_valid = 0;
    lanes_vif.d_ch_channel = 0;
    lanes_vif.d_ch_sample = 0;
    lanes_vif.d_ch_frame_start = 0;
    forever begin
      longint edge_index;
      frd_forced_sample item;
      @(negedge clocks.clk_core);
      edge_index = clocks.core_edge + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        bit valid = 0;
        int channel = $urandom_range(0, 255);
        bit [15:0] sample = 16'($urandom());
        bit start = 0;
        if (frame_length[lane] > 0) begin
          while (next_frame[lane] < edge_index)
            next_frame[lane] += frame_length[lane];
          if (next_frame[lane] == edge_index) begin
            start = 1;
            next_frame[lane] += frame_length[lane];
          end
        end
        if (extra_starts[lane].take(edge_index))
          start = 1;
        item = forced[lane].take(edge_index);
        if (item != null) begin
          valid = item.valid;
          channel = item.channel;
          sample = item.sample;
        end else if (mode[lane] == CHANNELS_CYCLE && $urandom_range(1, 100) <= valid_percent[lane]) begin
          valid = 1;
          channel = channel_base[lane] + next_index[lane];
          next_index[lane] = (next_index[lane] + 1) % cycle_length[lane];
          sample = signal(lane, channel, edge_index);
        end
        lanes_vif.d_ch_valid[lane] = valid;
        lanes_vif.d_ch_channel[8*lane +: 8] = 8'(channel);
        lanes_vif.d_ch_sample[16*lane +: 16] = sample;
        lanes_vif.d_ch_frame_start[lane] = start;
      end
    end
  endtask
endclass
