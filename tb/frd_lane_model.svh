// Reference model of the lanes as seen at the ports: pause and resume, frames, banks, drops, counters,
// STATUS, loop state and results. Samples are stepped one clk_core edge after they are taken, so that the
// register writes accepted at that edge are known first.
typedef enum int {LANE_PAUSED, LANE_RESUMING, LANE_WAITING, LANE_RUNNING, LANE_STOPPING} frd_lane_mode;
typedef enum int {COUNT_DROP, COUNT_EARLY, COUNT_OVERRUN} frd_counter_kind;

class frd_expect;
  longint    take_edge;
  int        channel;
  bit [15:0] phase;
  bit        known;
  bit        maybe;                      // taken in the window of a pause: the lane may have dropped it
  bit [31:0] new_a;                      // state to commit if a maybe sample turns out processed
  bit [31:0] new_b;
  bit        new_known;
  int        result_address;             // -1 when the frame writes no results
  bit [31:0] result_word;
  bit        result_known;
  bit        ramp_open;                  // taken while a RAMP_STEP write was settling: one outcome per choice
  bit [4:0]  choice_valid;
  bit [15:0] choice_phase [5];
  bit [31:0] choice_a [5];
  bit [31:0] choice_b [5];
endclass

class frd_expect_list;
  frd_expect items [$];

  function void push_back(frd_expect item);
    items.push_back(item);
  endfunction

  function frd_expect pop_front();
    return items.pop_front();
  endfunction

  function frd_expect get(int index);
    return items[index];
  endfunction

  function int size();
    return items.size();
  endfunction

  function void delete();
    items.delete();
  endfunction
endclass

class frd_lane_model;
  localparam int LANES = 6;
  localparam int RING = 4096;
  localparam int LATENCY = 18;
  localparam int HANDOVER = 19;
  localparam int RETURN_WINDOW = 23;
  localparam int RUN_SETTLE = 6;         // clk_core edges for a RUN write to reach the lane
  localparam int RAMP_CHOICES = 5;       // a RAMP_STEP write takes effect within four cycles
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  virtual frd_clock_if clocks;

  // CONFIGURATION
  bit [15:0] ramp_step [LANES];
  bit [31:0] gain_pi [LANES];
  bit [31:0] gain_ao [LANES];

  // MEMORIES
  bit [63:0] reference [LANES][256];
  bit [1:0]  reference_known [LANES][256];
  bit [31:0] state_a [LANES][256];
  bit        state_a_known [LANES][256];
  bit [31:0] state_b [LANES][256];
  bit        state_b_known [LANES][256];
  bit [31:0] result [LANES][512];
  bit        result_known [LANES][512];

  // LANE CONTROL
  frd_lane_mode mode [LANES];
  longint    settle_edge [LANES];         // end of a RESUMING or STOPPING window
  longint    stop_edge [LANES];           // start of the STOPPING window
  longint    paused_unknown_until [LANES];
  longint    waiting_unknown_until [LANES];
  longint    last_accept [LANES];
  longint    channel_accept [LANES][256];
  bit [15:0] ramp [LANES];
  bit [1:0]  frame_count [LANES];
  int        frame_bank [LANES];          // -1 when the frame writes no results
  bit        frame_maybe [LANES];         // overrun undecided
  frd_bank   closing [LANES];             // bank of the frame that ended, handed over 19 edges later
  longint    bank_busy_until [LANES][2];  // NEVER while the framer may hold it
  longint    bank_surely_busy_until [LANES][2];
  frd_expect_list expects [LANES];
  frd_bank_list banks [LANES];           // handed over or about to be, in order, for the framer monitor

  // RAMP STEP WRITES
  // A RAMP_STEP write accepted at edge m to a lane that is not paused takes effect within four cycles: the ramp
  // moves by the old step at edges before m + d and by the new one from there, for one d from 0 to 4. The model
  // keeps the five ramps until the corrections tell them apart or a frame start joins them.
  bit        ramp_open [LANES];
  bit [15:0] ramp_old_step [LANES];
  longint    ramp_write_edge [LANES];
  bit [15:0] ramp_choice [LANES][RAMP_CHOICES];
  bit [4:0]  ramp_fit [LANES];            // choices of d that fit every correction so far
  bit        ramp_unknown [LANES];        // no choice fitted: the ramp is unknown until a frame start
  int        ramp_corrections;            // corrections judged against the choices
  int        ramp_pinned;                 // writes whose effect was pinned to one edge
  int        ramp_failures;               // writes that no choice fitted

  // COUNTERS
  // Events counted at each edge or before, cumulative, as a lower and an upper bound. A sample taken at edge n
  // and dropped is counted at edge n + 1.
  longint    cum_low [LANES][3][RING];
  longint    cum_high [LANES][3][RING];
  longint    last_clear [LANES][3];
  longint    clear_low [LANES][3];        // cumulative bounds at the edge of the last clear
  longint    clear_high [LANES][3];
  longint    stepped_edge;                // latest edge whose samples were stepped
  longint    reset_edge;                  // first edge that the core reset cuts
  longint    release_edge;                // first edge after rst_core_n rises
  bit        in_reset;

  // STATUS
  bit [31:0] status_value [RING];
  bit [31:0] status_mask [RING];          // 1 where the bit is checked
  bit [31:0] bist_bits;
  bit [31:0] bist_mask;                   // 1 where the BIST bits are known
  bit        bist_busy;                   // requested and not yet seen done
  bit [31:0] bist_fail_expected;
  bit        run_known;

  // FIGURES
  longint    processed;
  int        latency_min;
  int        latency_max;
  longint    first_correction_edge;
  longint    last_correction_edge;
  longint    corrections;
  longint    overruns_seen;
  longint    distance_checks;
  longint    tight_distance_checks;

  function new(virtual frd_clock_if clocks);
    this.clocks = clocks;
    stepped_edge = 0;
    latency_min = 1000;
    latency_max = -1;
    corrections = 0;
    bist_busy = 0;
    bist_bits = 0;
    bist_mask = 32'h0107_0000;
    bist_fail_expected = 0;
    run_known = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      expects[lane] = new();
      banks[lane] = new();
      for (int ch = 0; ch < 256; ch++) begin
        reference_known[lane][ch] = 0;
        state_a_known[lane][ch] = 0;
        state_b_known[lane][ch] = 0;
      end
      for (int word = 0; word < 512; word++)
        result_known[lane][word] = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      for (int kind = 0; kind < 3; kind++)
        for (int e = 0; e < RING; e++) begin
          cum_low[lane][kind][e] = 0;
          cum_high[lane][kind][e] = 0;
        end
    for (int e = 0; e < RING; e++) begin
      status_value[e] = 32'h3F;
      status_mask[e] = 0;
    end
    processed = 0;
    ramp_corrections = 0;
    ramp_pinned = 0;
    ramp_failures = 0;
    overruns_seen = 0;
    distance_checks = 0;
    tight_distance_checks = 0;
    release_edge = 0;
    core_reset(0);
  endfunction

  // RESET
  function void core_reset(longint edge_index);
    reset_edge = edge_index;
    in_reset = 1;
    bist_bits = 0;
    bist_mask = 32'h0107_0000;
    bist_busy = 0;
    run_known = 1;
    bist_fail_expected = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      ramp_step[lane] = 0;
      gain_pi[lane] = 0;
      gain_ao[lane] = 0;
      mode[lane] = LANE_PAUSED;
      paused_unknown_until[lane] = edge_index;
      waiting_unknown_until[lane] = edge_index;
      ramp[lane] = 0;
      ramp_open[lane] = 0;
      ramp_fit[lane] = 0;
      ramp_unknown[lane] = 0;
      frame_count[lane] = 0;
      frame_bank[lane] = -1;
      frame_maybe[lane] = 0;
      closing[lane] = null;
      for (int bank = 0; bank < 2; bank++) begin
        bank_busy_until[lane][bank] = edge_index;
        bank_surely_busy_until[lane][bank] = edge_index;
      end
      // a sample in flight may or may not have written its state and result
      for (int i = 0; i < expects[lane].size(); i++) begin
        frd_expect item = expects[lane].get(i);
        state_a_known[lane][item.channel] = 0;
        state_b_known[lane][item.channel] = 0;
        if (item.result_address >= 0)
          result_known[lane][item.result_address] = 0;
      end
      expects[lane].delete();
      for (int ch = 0; ch < 256; ch++)
        channel_accept[lane][ch] = -1000;
      last_accept[lane] = -1000;
      for (int kind = 0; kind < 3; kind++)
        counter_clear(lane, frd_counter_kind'(kind), edge_index);
    end
  endfunction

  function void core_release(longint edge_index);
    in_reset = 0;
    release_edge = edge_index;
  endfunction

  // RUN BITS
  function void run_write(int lane, bit value, longint edge_index, int settle = RUN_SETTLE);
    if (value && (mode[lane] == LANE_PAUSED || mode[lane] == LANE_STOPPING)) begin
      mode[lane] = LANE_RESUMING;
      settle_edge[lane] = edge_index + RUN_SETTLE;
      paused_unknown_until[lane] = edge_index + RUN_SETTLE;
      waiting_unknown_until[lane] = edge_index + RUN_SETTLE;
      // the unfinished frame's bank was discarded at the pause
      if (frame_bank[lane] >= 0) begin
        bank_busy_until[lane][frame_bank[lane]] = edge_index;
        bank_surely_busy_until[lane][frame_bank[lane]] = edge_index;
      end
      frame_bank[lane] = -1;
    end else if (!value && (mode[lane] != LANE_PAUSED && mode[lane] != LANE_STOPPING)) begin
      mode[lane] = LANE_STOPPING;
      stop_edge[lane] = edge_index;
      settle_edge[lane] = edge_index + settle;
      paused_unknown_until[lane] = edge_index + settle + LATENCY + 6;
      waiting_unknown_until[lane] = edge_index + settle;
    end
  endfunction

  function bit running(int lane);
    return mode[lane] != LANE_PAUSED && mode[lane] != LANE_STOPPING;
  endfunction

  // 1 paused for sure, 0 not paused for sure, 2 unknown, at the cycle before the edge
  function int paused_at(int lane, longint edge_index);
    bit [31:0] mask = status_mask[(edge_index - 1) % RING];
    if (!mask[lane])
      return 2;
    return status_value[(edge_index - 1) % RING][lane];
  endfunction

  // BIST
  function void bist_request(longint edge_index);
    bist_busy = 1;
    bist_mask = 0;
    run_known = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      run_write(lane, 0, edge_index, 24);
      paused_unknown_until[lane] = NEVER;
      for (int i = 0; i < banks[lane].size(); i++)
        banks[lane].get(i).discardable = 1;
      if (closing[lane] != null)
        closing[lane].discardable = 1;
    end
  endfunction

  // Leaving BIST restarts every lane's frame count at 0, so the first frame after a resume is frame 1.
  function void bist_finished(longint edge_index, bit [23:0] fails);
    bist_busy = 0;
    run_known = 1;
    bist_bits = {7'b0, 1'b0, 5'b0, |fails, 1'b1, 1'b0, 16'b0};
    bist_mask = 32'h0107_0000;
    bist_fail_expected = {8'b0, fails};
    for (int lane = 0; lane < LANES; lane++) begin
      mode[lane] = LANE_PAUSED;
      paused_unknown_until[lane] = edge_index;
      frame_count[lane] = 0;
      frame_bank[lane] = -1;
      closing[lane] = null;
      banks[lane].delete();
      for (int bank = 0; bank < 2; bank++) begin
        bank_busy_until[lane][bank] = edge_index;
        bank_surely_busy_until[lane][bank] = edge_index;
      end
      for (int ch = 0; ch < 256; ch++) begin
        reference_known[lane][ch] = 0;
        state_a_known[lane][ch] = 0;
        state_b_known[lane][ch] = 0;
      end
      for (int word = 0; word < 512; word++)
        result_known[lane][word] = 0;
    end
  endfunction

  // RAMP STEP
  function void ramp_write(int lane, bit [15:0] value, longint edge_index);
    bit [15:0] old = ramp_step[lane];
    ramp_step[lane] = value;
    if (mode[lane] == LANE_PAUSED || value == old)
      return;
    if (ramp_open[lane]) begin
      frd_report::fail($sformatf("bench: RAMP_STEP of lane %0d written at edge %0d before the write of edge %0d settled",
                                 lane, edge_index, ramp_write_edge[lane]));
      return;
    end
    ramp_open[lane] = 1;
    ramp_old_step[lane] = old;
    ramp_write_edge[lane] = edge_index;
    ramp_fit[lane] = '1;
    for (int d = 0; d < RAMP_CHOICES; d++)
      ramp_choice[lane][d] = ramp[lane];
  endfunction

  // Once every choice moves by the new step, choices that agree can no longer be told apart.
  function void ramp_advance(int lane, longint edge_index, bit frame_start);
    bit same = 1;
    int first = -1;
    string fitting = "";
    for (int d = 0; d < RAMP_CHOICES; d++) begin
      bit [15:0] step_now = (edge_index < ramp_write_edge[lane] + d) ? ramp_old_step[lane] : ramp_step[lane];
      ramp_choice[lane][d] = frame_start ? 16'h0 : ramp_choice[lane][d] + step_now;
      if (ramp_fit[lane][d]) begin
        if (first < 0)
          first = d;
        else if (ramp_choice[lane][d] != ramp_choice[lane][first])
          same = 0;
      end
    end
    ramp[lane] = ramp_choice[lane][first];
    if (same && edge_index >= ramp_write_edge[lane] + RAMP_CHOICES - 1) begin
      ramp_open[lane] = 0;
      if ($countones(ramp_fit[lane]) == 1)
        ramp_pinned++;
      for (int d = 0; d < RAMP_CHOICES; d++)
        if (ramp_fit[lane][d])
          fitting = {fitting, $sformatf(" %0d", ramp_write_edge[lane] + d)};
      frd_report::note($sformatf("lane %0d RAMP_STEP written at edge %0d: the new step is first added at edge%s",
                                 lane, ramp_write_edge[lane], fitting));
    end
  endfunction

  function bit ramp_choices_differ(int lane);
    for (int d = 1; d < RAMP_CHOICES; d++)
      if (ramp_fit[lane][d] && ramp_choice[lane][d] != ramp[lane])
        return 1;
    return 0;
  endfunction

  // the correction of a sample taken while the choices differed
  function void ramp_resolve(int lane, frd_expect item, bit [15:0] phase);
    bit [4:0] fits = 0;
    bit [4:0] left;
    int first = -1;
    bit same = 1;
    for (int d = 0; d < RAMP_CHOICES; d++)
      if (item.choice_valid[d] && item.choice_phase[d] == phase)
        fits[d] = 1;
    state_a_known[lane][item.channel] = 0;
    state_b_known[lane][item.channel] = 0;
    if (!item.known || ramp_unknown[lane])
      return;
    ramp_corrections++;
    left = fits & ramp_fit[lane];
    if (left == 0) begin
      frd_report::fail($sformatf("lane %0d channel %0d taken at edge %0d: tc_phase %h fits no switch to the RAMP_STEP written at edge %0d in edges %0d to %0d (switching there gives %h %h %h %h %h)",
                                 lane, item.channel, item.take_edge, phase, ramp_write_edge[lane], ramp_write_edge[lane],
                                 ramp_write_edge[lane] + RAMP_CHOICES - 1, item.choice_phase[0], item.choice_phase[1],
                                 item.choice_phase[2], item.choice_phase[3], item.choice_phase[4]));
      ramp_failures++;
      ramp_open[lane] = 0;
      ramp_unknown[lane] = 1;
      return;
    end
    ramp_fit[lane] = left;
    for (int d = 0; d < RAMP_CHOICES; d++)
      if (left[d]) begin
        if (first < 0)
          first = d;
        else if (item.choice_a[d] != item.choice_a[first] || item.choice_b[d] != item.choice_b[first])
          same = 0;
      end
    if (same) begin
      state_a[lane][item.channel] = item.choice_a[first];
      state_b[lane][item.channel] = item.choice_b[first];
      state_a_known[lane][item.channel] = 1;
      state_b_known[lane][item.channel] = 1;
    end
  endfunction

  // COUNTERS
  function void count(int lane, frd_counter_kind kind, longint event_edge, bit certain);
    for (longint e = event_edge; e <= event_edge + 2; e++) begin
      if (certain)
        cum_low[lane][kind][e % RING] = cum_low[lane][kind][e % RING] + 1;
      cum_high[lane][kind][e % RING] = cum_high[lane][kind][e % RING] + 1;
    end
  endfunction

  // a maybe event of event_edge turned out certain (add) or absent (remove)
  function void settle_count(int lane, frd_counter_kind kind, longint event_edge, bit happened);
    if (event_edge <= last_clear[lane][kind]) begin
      if (happened)
        clear_low[lane][kind]++;
      else
        clear_high[lane][kind]--;
    end
    for (longint e = event_edge; e <= stepped_edge + 2; e++)
      if (happened)
        cum_low[lane][kind][e % RING] = cum_low[lane][kind][e % RING] + 1;
      else
        cum_high[lane][kind][e % RING] = cum_high[lane][kind][e % RING] - 1;
  endfunction

  // A clear accepted at edge m acts at m + 1, so the counter keeps only what is counted at m + 1 and later.
  // The events counted up to m are known when the clear is accepted. The ring forgets old edges, so the bounds
  // at the clear are kept apart.
  function void counter_clear(int lane, frd_counter_kind kind, longint edge_index);
    last_clear[lane][kind] = edge_index;
    clear_low[lane][kind] = cum_low[lane][kind][edge_index % RING];
    clear_high[lane][kind] = cum_high[lane][kind][edge_index % RING];
  endfunction

  // Bounds of a counter read accepted at edge m: the count just before m, which is what was counted at edges up
  // to m - 1 (samples taken up to m - 2) since the last clear.
  function void counter_at(int lane, frd_counter_kind kind, longint edge_index, output longint low, output longint high);
    low = cum_low[lane][kind][(edge_index - 1) % RING] - clear_high[lane][kind];
    high = cum_high[lane][kind][(edge_index - 1) % RING] - clear_low[lane][kind];
    if (low < 0)
      low = 0;
    if (high > 65535)
      high = 65535;
    if (low > 65535)
      low = 65535;
  endfunction

  function longint counter_exact(int lane, frd_counter_kind kind, longint edge_index);
    longint low, high;
    counter_at(lane, kind, edge_index, low, high);
    return (low == high) ? low : -1;
  endfunction

  // FRAMES AND BANKS
  function void start_frame(int lane, longint edge_index);
    bit [1:0] number;
    int bank;
    // close the frame that ends here
    if (frame_bank[lane] >= 0) begin
      frd_bank done = new();
      done.lane = lane;
      done.bank = frame_bank[lane];
      done.frame = frame_count[lane];
      done.handover_edge = edge_index + HANDOVER;
      done.handover_time = clocks.core_edge_time + HANDOVER * clocks.core_period;
      done.optional = frame_maybe[lane];
      done.discardable = bist_busy;
      for (int ch = 0; ch < 256; ch++) begin
        done.words[ch] = result[lane][{frame_bank[lane][0], 8'(ch)}];
        done.known[ch] = result_known[lane][{frame_bank[lane][0], 8'(ch)}];
      end
      banks[lane].push_back(done);
      bank_busy_until[lane][done.bank] = NEVER;
      bank_surely_busy_until[lane][done.bank] = NEVER;
    end
    frame_count[lane] = frame_count[lane] + 1;
    number = frame_count[lane];
    bank = number[0];
    frame_maybe[lane] = 0;
    if (edge_index >= bank_busy_until[lane][bank]) begin
      frame_bank[lane] = bank;
    end else if (edge_index < bank_surely_busy_until[lane][bank]) begin
      frame_bank[lane] = -1;
      count(lane, COUNT_OVERRUN, edge_index + 1, 1);
      overruns_seen++;
    end else begin
      frame_bank[lane] = bank;
      frame_maybe[lane] = 1;
      count(lane, COUNT_OVERRUN, edge_index + 1, 0);
      frd_report::note($sformatf("lane %0d frame at edge %0d may overrun", lane, edge_index));
    end
  endfunction

  // the framer monitor saw the bank's last word move at this edge
  function void bank_drained(int lane, int bank, longint edge_index);
    bank_surely_busy_until[lane][bank] = edge_index + 1;
    bank_busy_until[lane][bank] = edge_index + 24;
  endfunction

  // SAMPLES
  // Read-modify-write distance. The lane reads state A in cycle 1 and state B in cycle 8 of a sample and
  // writes both back in the cycle whose edge loads the correction register. The macros do not forward a
  // write to a read of the same cycle, so an earlier sample's correction must have been seen by the edge
  // that takes the channel's next sample (write stage at most read stage plus 23).
  function void check_distance(int lane, longint edge_index, int channel);
    longint previous = channel_accept[lane][channel];
    if (previous < 0 || edge_index - previous > 64)
      return;
    distance_checks++;
    if (edge_index - previous == RETURN_WINDOW + 1)
      tight_distance_checks++;
    for (int i = 0; i < expects[lane].size(); i++)
      if (expects[lane].get(i).channel == channel && !expects[lane].get(i).maybe)
        frd_report::fail($sformatf("lane %0d channel %0d: sample of edge %0d has no write-back by edge %0d, when the next sample reads the state",
                                   lane, channel, expects[lane].get(i).take_edge, edge_index));
  endfunction

  function void process(int lane, longint edge_index, int channel, bit [15:0] sample, bit maybe);
    frd_expect item = new();
    bit [31:0] new_a, new_b, word;
    bit [15:0] correction;
    bit known = (reference_known[lane][channel] == 2'b11) && state_a_known[lane][channel] &&
                state_b_known[lane][channel] && !ramp_unknown[lane];
    lane_update(reference[lane][channel], state_a[lane][channel], state_b[lane][channel], sample, ramp[lane],
                gain_pi[lane][15:0], gain_pi[lane][31:16], gain_ao[lane][15:0], gain_ao[lane][31:16], new_a, new_b,
                correction, word);
    item.take_edge = edge_index;
    item.channel = channel;
    item.phase = correction;
    item.known = known;
    item.maybe = maybe;
    item.new_a = new_a;
    item.new_b = new_b;
    item.new_known = known;
    item.result_address = (frame_bank[lane] >= 0) ? {frame_bank[lane][0], 8'(channel)} : -1;
    item.result_word = word | (32'(frame_count[lane][1]) << 15);
    item.result_known = known && !frame_maybe[lane];
    // The state is written back once the correction shows which choice the lane took, and the result word is
    // not checked.
    if (ramp_open[lane] && ramp_choices_differ(lane)) begin
      item.ramp_open = 1;
      for (int d = 0; d < RAMP_CHOICES; d++)
        if (ramp_fit[lane][d]) begin
          item.choice_valid[d] = 1;
          lane_update(reference[lane][channel], state_a[lane][channel], state_b[lane][channel], sample,
                      ramp_choice[lane][d], gain_pi[lane][15:0], gain_pi[lane][31:16], gain_ao[lane][15:0],
                      gain_ao[lane][31:16], item.choice_a[d], item.choice_b[d], item.choice_phase[d], word);
        end
      if (item.result_address >= 0)
        result_known[lane][item.result_address] = 0;
      item.result_address = -1;
    end
    if (!maybe)
      check_distance(lane, edge_index, channel);
    expects[lane].push_back(item);
    if (!maybe)
      commit(lane, item);
    else
      count(lane, COUNT_DROP, edge_index + 1, 0);
  endfunction

  function void commit(int lane, frd_expect item);
    if (!item.ramp_open) begin
      state_a[lane][item.channel] = item.new_a;
      state_b[lane][item.channel] = item.new_b;
      state_a_known[lane][item.channel] = item.new_known;
      state_b_known[lane][item.channel] = item.new_known;
    end
    channel_accept[lane][item.channel] = item.take_edge;
    last_accept[lane] = item.take_edge;
    processed++;
    if (item.result_address >= 0) begin
      result[lane][item.result_address] = item.result_word;
      result_known[lane][item.result_address] = item.result_known;
    end
  endfunction

  // the correction monitor decided a maybe sample
  function void settle(int lane, frd_expect item, bit was_processed);
    if (was_processed)
      commit(lane, item);
    settle_count(lane, COUNT_DROP, item.take_edge + 1, !was_processed);
  endfunction

  // One clk_core edge of inputs on every lane. reset_low: rst_core_n was low at that edge.
  function void step(longint edge_index, bit [LANES-1:0] valid, bit [8*LANES-1:0] channel, bit [16*LANES-1:0] sample,
                     bit [LANES-1:0] frame_start, bit reset_low);
    bit [31:0] status = 0;
    bit [31:0] mask = 32'hFFFF_FFFF;
    for (int kind = 0; kind < 3; kind++)
      for (int lane = 0; lane < LANES; lane++)
        for (longint e = edge_index + 1; e <= edge_index + 3; e++) begin
          cum_low[lane][kind][e % RING] = cum_low[lane][kind][(edge_index) % RING];
          cum_high[lane][kind][e % RING] = cum_high[lane][kind][(edge_index) % RING];
        end
    stepped_edge = edge_index;
    for (int lane = 0; lane < LANES; lane++) begin
      bit fs = frame_start[lane];
      bit v = valid[lane];
      int ch = channel[8*lane +: 8];
      bit [15:0] x = sample[16*lane +: 16];

      if (reset_low || (edge_index >= reset_edge && (in_reset || edge_index < release_edge)))
        continue;

      // ramp position
      if (ramp_open[lane])
        ramp_advance(lane, edge_index, fs);
      else
        ramp[lane] = fs ? 16'h0 : ramp[lane] + ramp_step[lane];
      if (fs && !ramp_open[lane] && edge_index >= ramp_write_edge[lane] + RAMP_CHOICES - 1)
        ramp_unknown[lane] = 0;

      // run state
      if (mode[lane] == LANE_RESUMING && edge_index >= settle_edge[lane]) begin
        mode[lane] = LANE_WAITING;
      end
      if (mode[lane] == LANE_STOPPING && edge_index > settle_edge[lane])
        mode[lane] = LANE_PAUSED;
      if (fs && (mode[lane] == LANE_RESUMING || mode[lane] == LANE_STOPPING))
        frd_report::fail($sformatf("bench: frame start on lane %0d at edge %0d inside a RUN write's settling window",
                                   lane, edge_index));
      if (fs && mode[lane] == LANE_WAITING) begin
        mode[lane] = LANE_RUNNING;
        waiting_unknown_until[lane] = edge_index + 4;
      end
      if (fs && mode[lane] == LANE_RUNNING)
        start_frame(lane, edge_index);

      // the sample
      if (v) begin
        if (edge_index <= release_edge + 4 && release_edge > reset_edge)
          count(lane, COUNT_DROP, edge_index + 1, 0);
        else if (mode[lane] == LANE_STOPPING && edge_index >= stop_edge[lane])
          process(lane, edge_index, ch, x, 1);
        else if (mode[lane] != LANE_RUNNING)
          count(lane, COUNT_DROP, edge_index + 1, 1);
        else if (edge_index - channel_accept[lane][ch] <= RETURN_WINDOW)
          count(lane, COUNT_EARLY, edge_index + 1, 1);
        else
          process(lane, edge_index, ch, x, 0);
      end

      // status bits
      if (mode[lane] == LANE_PAUSED && edge_index > last_accept[lane] + LATENCY)
        status[lane] = 1;
      if (edge_index <= paused_unknown_until[lane] || (mode[lane] == LANE_PAUSED && edge_index <= last_accept[lane] + LATENCY + 4))
        mask[lane] = 0;
      if (mode[lane] == LANE_WAITING)
        status[8 + lane] = 1;
      if (edge_index <= waiting_unknown_until[lane] || mode[lane] == LANE_RESUMING)
        mask[8 + lane] = 0;
    end
    if (reset_low || (edge_index >= reset_edge && (in_reset || edge_index <= release_edge + 6))) begin
      status[5:0] = 6'h3F;
      status[13:8] = 0;
    end
    status[31:16] = bist_bits[31:16];
    mask[31:16] = (bist_mask[31:16] & 16'h0107) | 16'hFEF8;
    status_value[edge_index % RING] = status;
    status_mask[edge_index % RING] = mask;
  endfunction

  // STATUS at a read accepted at edge: value and checked bits
  function void status_at(longint edge_index, output bit [31:0] value, output bit [31:0] mask);
    value = status_value[(edge_index - 1) % RING];
    mask = status_mask[(edge_index - 1) % RING] & status_mask[(edge_index - 2) % RING] & status_mask[edge_index % RING];
    if (value != status_value[(edge_index - 2) % RING])
      mask &= ~(value ^ status_value[(edge_index - 2) % RING]);
  endfunction
endclass
