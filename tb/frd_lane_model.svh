// Reference model of the lanes as seen at the ports: pause and resume, frames, banks, drops, counters,
// STATUS, loop state and results. Samples are stepped one clk_core edge after they are taken, so that the
// register writes accepted at that edge are known first.
// A lane that meets a frame start while a resume is still settling is UNDECIDED until the fate of that frame
// start's sample shows at the tone-correction port.
typedef enum int {LANE_PAUSED, LANE_RESUMING, LANE_WAITING, LANE_RUNNING, LANE_STOPPING, LANE_UNDECIDED} frd_lane_mode;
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
  bit        committed;
  bit [63:0] reference;                  // inputs, kept to redo the update with a corrected ramp
  bit [31:0] old_a;
  bit [31:0] old_b;
  bit [15:0] sample;
  bit [15:0] ramp;
  bit [63:0] gains;
  longint    frame_edge;                 // the lane's latest frame start at or before take_edge
  bit        opens_frame;                // its frame start counts only if the sample is processed
  bit        resume_group;               // taken while a resume waits for the fate of its frame start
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
  localparam int RAMP_LAG = 2;           // a RAMP_STEP write at edge m applies from the sample taken at m - 2
  localparam int HISTORY = 8;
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
  realtime   pending_frame_time [LANES];  // time of a frame start whose count waits for its sample
  bit        resume_decided [LANES];
  bit        resume_taken [LANES];        // the frame start that a resume met was taken
  bit        stop_refused [LANES];        // a sample was refused since the latest pause
  frd_bank_list banks [LANES];           // handed over or about to be, in order, for the framer monitor

  // RAMP STEP WRITES
  // A RAMP_STEP write accepted at edge m applies to the ramp from the sample taken at m - 2 on. Those samples
  // were stepped before the write was seen, so the last edges of each lane are kept and redone with the new step.
  longint    history_edge [LANES][HISTORY];
  bit        history_advanced [LANES][HISTORY];   // the ramp moved at that edge (not in reset)
  bit        history_frame_start [LANES][HISTORY];
  bit [15:0] history_ramp [LANES][HISTORY];       // position of the sample taken at that edge
  frd_expect history_item [LANES][HISTORY];
  longint    last_frame_start [LANES];
  bit [15:0] ramp_old_step [LANES];
  longint    ramp_write_edge [LANES];
  bit [4:0]  ramp_judged [LANES];         // samples taken at m - 3 to m + 1 whose correction was compared
  bit [4:0]  ramp_matched [LANES];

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
  // The paused bit of an edge is settled 20 edges later, once every sample before it is known processed or
  // dropped, and STATUS reads are judged only after that.
  localparam int SETTLED = 20;
  bit        accepted_ring [LANES][RING];
  bit [1:0]  handover_ring [LANES][RING]; // a frame start that ends a frame with a bank: 1 sure, 2 may overrun
  frd_lane_mode mode_ring [LANES][RING];
  bit        settle_ring [LANES][RING];   // the paused bit of that edge can be settled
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
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < HISTORY; k++)
        history_edge[lane][k] = -1;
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
    for (int lane = 0; lane < LANES; lane++) begin
      ramp_write_edge[lane] = -1000;
      ramp_judged[lane] = 0;
      ramp_matched[lane] = 0;
    end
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
      last_frame_start[lane] = -1000;
      for (int k = 0; k < HISTORY; k++)
        history_item[lane][k] = null;
      frame_count[lane] = 0;
      frame_bank[lane] = -1;
      frame_maybe[lane] = 0;
      closing[lane] = null;
      for (int bank = 0; bank < 2; bank++) begin
        bank_busy_until[lane][bank] = edge_index;
        bank_surely_busy_until[lane][bank] = edge_index;
      end
      // a sample in flight may or may not have written its state and result, and an undecided one leaves the
      // paused bit open
      for (int i = 0; i < expects[lane].size(); i++) begin
        frd_expect item = expects[lane].get(i);
        if (item.maybe)
          for (longint e = item.take_edge; e <= item.take_edge + LATENCY + 1; e++)
            settle_ring[lane][e % RING] = 0;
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
      if (mode[lane] == LANE_UNDECIDED)
        frd_report::fail($sformatf("bench: lane %0d paused before the fate of its resume is known", lane));
      mode[lane] = LANE_STOPPING;
      stop_refused[lane] = 0;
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

  // A finished March C- run leaves every word of every memory at its last background, all zeros.
  function void march_pattern();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int ch = 0; ch < 256; ch++) begin
        reference[lane][ch] = 0;
        reference_known[lane][ch] = 2'b11;
        state_a[lane][ch] = 0;
        state_a_known[lane][ch] = 1;
        state_b[lane][ch] = 0;
        state_b_known[lane][ch] = 1;
      end
      for (int word = 0; word < 512; word++) begin
        result[lane][word] = 0;
        result_known[lane][word] = 1;
      end
    end
  endfunction

  // RAMP STEP
  function void ramp_write(int lane, bit [15:0] value, longint edge_index);
    bit [15:0] position;
    ramp_old_step[lane] = ramp_step[lane];
    ramp_step[lane] = value;
    ramp_write_edge[lane] = edge_index;
    ramp_judged[lane] = 0;
    ramp_matched[lane] = 0;
    if (value == ramp_old_step[lane])
      return;

    // redo the edges from m - 2 that were stepped with the old step
    if (history_edge[lane][(edge_index - RAMP_LAG - 1) % HISTORY] != edge_index - RAMP_LAG - 1) begin
      if (stepped_edge >= edge_index - RAMP_LAG)
        frd_report::fail($sformatf("bench: no ramp history of lane %0d for the RAMP_STEP write of edge %0d", lane,
                                   edge_index));
      return;
    end
    position = history_ramp[lane][(edge_index - RAMP_LAG - 1) % HISTORY];
    for (longint e = edge_index - RAMP_LAG; e <= stepped_edge; e++) begin
      int k = e % HISTORY;
      if (history_edge[lane][k] != e)
        continue;
      if (history_advanced[lane][k])
        position = history_frame_start[lane][k] ? 16'h0 : position + value;
      history_ramp[lane][k] = position;
      if (history_item[lane][k] != null)
        ramp_redo(lane, history_item[lane][k], position, e < stepped_edge && frame_starts_after(lane, e));
    end
    ramp[lane] = position;
  endfunction

  function bit frame_starts_after(int lane, longint edge_index);
    for (longint e = edge_index + 1; e <= stepped_edge; e++)
      if (history_edge[lane][e % HISTORY] == e && history_advanced[lane][e % HISTORY] &&
          history_frame_start[lane][e % HISTORY])
        return 1;
    return 0;
  endfunction

  // A sample's update redone with its corrected ramp. When its frame has closed since, the copy of the result
  // word that went to the framer is no longer checked.
  function void ramp_redo(int lane, frd_expect item, bit [15:0] position, bit frame_closed);
    bit [31:0] word;
    item.ramp = position;
    lane_update(item.reference, item.old_a, item.old_b, item.sample, position, item.gains[15:0], item.gains[31:16],
                item.gains[47:32], item.gains[63:48], item.new_a, item.new_b, item.phase, word);
    item.result_word = word | (item.result_word & 32'h0000_8000);
    if (!item.committed)
      return;
    state_a[lane][item.channel] = item.new_a;
    state_b[lane][item.channel] = item.new_b;
    if (item.result_address >= 0) begin
      result[lane][item.result_address] = item.result_word;
      if (frame_closed && banks[lane].size() > 0)
        banks[lane].get(banks[lane].size() - 1).known[item.channel] = 0;
    end
  endfunction

  // The correction of every sample taken from m - 3 to m + 1 around the latest write is recorded, and a
  // mismatch among them is explained by the switch edges that would fit it.
  function void ramp_judge(int lane, frd_expect item, bit [15:0] phase);
    longint offset = item.take_edge - (ramp_write_edge[lane] - RAMP_LAG - 1);
    if (offset < 0 || offset > 4)
      return;
    ramp_judged[lane][offset] = 1;
    ramp_matched[lane][offset] = (phase == item.phase);
  endfunction

  function string ramp_explain(int lane, frd_expect item, bit [15:0] phase);
    longint write_edge = ramp_write_edge[lane];
    string fitting = "";
    if (item.take_edge < write_edge - 6 || item.take_edge > write_edge + 6)
      return "";
    for (longint first = write_edge - 4; first <= write_edge + 4; first++) begin
      bit [15:0] position = item.ramp;
      bit [31:0] a, b, word;
      bit [15:0] correction;
      for (longint e = item.frame_edge + 1; e <= item.take_edge; e++) begin
        bit [15:0] spec_step = (e >= write_edge - RAMP_LAG) ? ramp_step[lane] : ramp_old_step[lane];
        bit [15:0] trial_step = (e >= first) ? ramp_step[lane] : ramp_old_step[lane];
        position = position + trial_step - spec_step;
      end
      lane_update(item.reference, item.old_a, item.old_b, item.sample, position, item.gains[15:0],
                  item.gains[31:16], item.gains[47:32], item.gains[63:48], a, b, correction, word);
      if (correction == phase)
        fitting = {fitting, $sformatf(" %0d", first)};
    end
    if (fitting == "")
      return $sformatf(" (RAMP_STEP written at edge %0d; no first use of the new step from edge %0d to %0d fits)",
                       write_edge, write_edge - 4, write_edge + 4);
    return $sformatf(" (RAMP_STEP written at edge %0d; fits the new step first used at edge%s, specified %0d)",
                     write_edge, fitting, write_edge - RAMP_LAG);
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
  function void start_frame(int lane, longint edge_index, realtime edge_time);
    bit [1:0] number;
    int bank;
    // close the frame that ends here
    if (frame_bank[lane] >= 0) begin
      frd_bank done = new();
      done.lane = lane;
      done.bank = frame_bank[lane];
      done.frame = frame_count[lane];
      done.handover_edge = edge_index + HANDOVER;
      done.handover_time = edge_time + HANDOVER * clocks.core_period;
      done.optional = frame_maybe[lane];
      done.discardable = bist_busy;
      handover_ring[lane][edge_index % RING] = frame_maybe[lane] ? 2'd2 : 2'd1;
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
      if (edge_index < stepped_edge)
        settle_count(lane, COUNT_OVERRUN, edge_index + 1, 1);
      else
        count(lane, COUNT_OVERRUN, edge_index + 1, 1);
      overruns_seen++;
    end else begin
      frame_bank[lane] = bank;
      frame_maybe[lane] = 1;
      if (edge_index < stepped_edge)
        frd_report::fail($sformatf("bench: lane %0d frame start of edge %0d, counted late, may overrun", lane, edge_index));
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

  function void process(int lane, longint edge_index, int channel, bit [15:0] sample, bit maybe, bit opens_frame = 0,
                        bit resume_group = 0);
    frd_expect item = new();
    bit [31:0] new_a, new_b, word;
    bit [15:0] correction;
    bit known = (reference_known[lane][channel] == 2'b11) && state_a_known[lane][channel] &&
                state_b_known[lane][channel];
    lane_update(reference[lane][channel], state_a[lane][channel], state_b[lane][channel], sample, ramp[lane],
                gain_pi[lane][15:0], gain_pi[lane][31:16], gain_ao[lane][15:0], gain_ao[lane][31:16], new_a, new_b,
                correction, word);
    item.take_edge = edge_index;
    item.channel = channel;
    item.phase = correction;
    item.known = known;
    item.maybe = maybe;
    item.opens_frame = opens_frame;
    item.resume_group = resume_group;
    item.new_a = new_a;
    item.new_b = new_b;
    item.new_known = known;
    item.result_address = (frame_bank[lane] >= 0) ? {frame_bank[lane][0], 8'(channel)} : -1;
    item.result_word = word | (32'(frame_count[lane][1]) << 15);
    item.result_known = known && !frame_maybe[lane];
    item.reference = reference[lane][channel];
    item.old_a = state_a[lane][channel];
    item.old_b = state_b[lane][channel];
    item.sample = sample;
    item.ramp = ramp[lane];
    item.gains = {gain_ao[lane], gain_pi[lane]};
    item.frame_edge = last_frame_start[lane];
    history_item[lane][edge_index % HISTORY] = item;
    if (!maybe)
      check_distance(lane, edge_index, channel);
    expects[lane].push_back(item);
    if (!maybe)
      commit(lane, item);
    else
      count(lane, COUNT_DROP, edge_index + 1, 0);
  endfunction

  function void commit(int lane, frd_expect item);
    // a sample decided late writes the bank and tag of the frame as it stands once the decisions before it are in
    if (item.maybe) begin
      item.result_address = (frame_bank[lane] >= 0) ? {frame_bank[lane][0], 8'(item.channel)} : -1;
      item.result_word = (item.result_word & 32'hFFFF_7FFF) | (32'(frame_count[lane][1]) << 15);
      item.result_known = item.new_known && !frame_maybe[lane];
    end
    accepted_ring[lane][item.take_edge % RING] = 1;
    item.committed = 1;
    state_a[lane][item.channel] = item.new_a;
    state_b[lane][item.channel] = item.new_b;
    state_a_known[lane][item.channel] = item.new_known;
    state_b_known[lane][item.channel] = item.new_known;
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
    // pausing: once a sample is refused, no later one is taken
    if (!item.resume_group) begin
      if (!was_processed)
        stop_refused[lane] = 1;
      else if (stop_refused[lane])
        frd_report::fail($sformatf("lane %0d: sample of channel %0d taken at edge %0d was processed after an earlier one was refused by the pause",
                                   lane, item.channel, item.take_edge));
    end

    // resuming: the samples after the frame start share its fate
    if (item.resume_group && !item.opens_frame && resume_decided[lane] && was_processed != resume_taken[lane])
      frd_report::fail($sformatf("lane %0d: sample taken at edge %0d %s, but the frame start of the resume was %s", lane,
                                 item.take_edge, was_processed ? "processed" : "dropped", resume_taken[lane] ? "taken" : "missed"));

    // the frame start counts only when its own sample is taken ("run at 0 wins over a frame start")
    if (item.opens_frame) begin
      if (was_processed)
        start_frame(lane, item.take_edge, pending_frame_time[lane]);
      if (item.resume_group) begin
        resume_decided[lane] = 1;
        resume_taken[lane] = was_processed;
        if (mode[lane] == LANE_UNDECIDED)
          mode[lane] = was_processed ? LANE_RUNNING : LANE_WAITING;
        for (longint e = item.take_edge + 1; e <= stepped_edge; e++) begin
          status_value[e % RING][8 + lane] = !was_processed;
          status_mask[e % RING][8 + lane] = 1;
        end
      end
      frd_report::note($sformatf("lane %0d: frame start of edge %0d in a RUN write's settling window was %s", lane,
                                 item.take_edge, was_processed ? "taken" : "not taken"));
    end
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
      int k = edge_index % HISTORY;

      history_edge[lane][k] = edge_index;
      history_advanced[lane][k] = 0;
      history_frame_start[lane][k] = fs;
      history_ramp[lane][k] = ramp[lane];
      history_item[lane][k] = null;
      accepted_ring[lane][edge_index % RING] = 0;
      handover_ring[lane][edge_index % RING] = 0;
      settle_ring[lane][edge_index % RING] = 0;
      if (reset_low || (edge_index >= reset_edge && (in_reset || edge_index < release_edge)))
        continue;

      // ramp position
      ramp[lane] = fs ? 16'h0 : ramp[lane] + ramp_step[lane];
      history_advanced[lane][k] = 1;
      history_ramp[lane][k] = ramp[lane];
      if (fs)
        last_frame_start[lane] = edge_index;

      // run state
      if (mode[lane] == LANE_RESUMING && edge_index >= settle_edge[lane]) begin
        mode[lane] = LANE_WAITING;
      end
      if (mode[lane] == LANE_STOPPING && edge_index > settle_edge[lane])
        mode[lane] = LANE_PAUSED;
      // A frame start inside a RUN write's settling window counts only if its own sample is processed, which
      // shows 18 edges later. A pause still takes the frame start of its own edge, sample or not.
      if (fs && mode[lane] == LANE_STOPPING && edge_index == stop_edge[lane] && !v) begin
        start_frame(lane, edge_index, clocks.core_edge_time);
      end else if (fs && (mode[lane] == LANE_RESUMING || mode[lane] == LANE_STOPPING || mode[lane] == LANE_UNDECIDED)) begin
        if (!v || mode[lane] == LANE_UNDECIDED || (mode[lane] == LANE_STOPPING && edge_index < stop_edge[lane]))
          frd_report::fail($sformatf("bench: frame start on lane %0d at edge %0d inside a RUN write's settling window, with no sample or a decision open",
                                     lane, edge_index));
        pending_frame_time[lane] = clocks.core_edge_time;
        if (mode[lane] == LANE_RESUMING) begin
          mode[lane] = LANE_UNDECIDED;
          resume_decided[lane] = 0;
        end
      end
      if (fs && mode[lane] == LANE_WAITING) begin
        mode[lane] = LANE_RUNNING;
        waiting_unknown_until[lane] = edge_index;
      end
      if (fs && mode[lane] == LANE_RUNNING)
        start_frame(lane, edge_index, clocks.core_edge_time);

      // the sample
      if (v) begin
        if (edge_index <= release_edge + 4 && release_edge > reset_edge)
          count(lane, COUNT_DROP, edge_index + 1, 0);
        else if (mode[lane] == LANE_STOPPING && edge_index >= stop_edge[lane])
          process(lane, edge_index, ch, x, 1, fs, 0);
        else if (mode[lane] == LANE_UNDECIDED)
          process(lane, edge_index, ch, x, 1, fs, 1);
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
      if (edge_index <= waiting_unknown_until[lane] || mode[lane] == LANE_RESUMING || mode[lane] == LANE_UNDECIDED)
        mask[8 + lane] = 0;
      mode_ring[lane][edge_index % RING] = mode[lane];
      settle_ring[lane][edge_index % RING] = paused_unknown_until[lane] != NEVER &&
                                             (mode[lane] == LANE_PAUSED || mode[lane] == LANE_STOPPING);
    end
    if (reset_low || (edge_index >= reset_edge && (in_reset || edge_index <= release_edge + 6))) begin
      status[5:0] = 6'h3F;
      status[13:8] = 0;
    end
    status[31:16] = bist_bits[31:16];
    mask[31:16] = (bist_mask[31:16] & 16'h0107) | 16'hFEF8;
    status_value[edge_index % RING] = status;
    status_mask[edge_index % RING] = mask;
    settle_paused(edge_index - SETTLED);
  endfunction

  // The lane reports paused from the first cycle with no accepted sample in the 23 before, once its run bit is
  // clear. While the clear may not have reached the lane yet, only a recent sample makes the bit certain. A
  // paused lane hands nothing over, so a frame start that ends a frame with a bank also holds the bit low until
  // its hand-over.
  function void settle_paused(longint edge_index);
    if (edge_index < RETURN_WINDOW + 2 || (edge_index >= reset_edge && (in_reset || edge_index <= release_edge + 6)))
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      bit recent = 0;
      bit unsure = 0;
      int k = edge_index % RING;
      if (!settle_ring[lane][k])
        continue;
      for (longint t = edge_index - RETURN_WINDOW; t < edge_index; t++)
        recent |= accepted_ring[lane][t % RING];
      for (longint t = edge_index - HANDOVER + 1; t < edge_index; t++) begin
        recent |= handover_ring[lane][t % RING] == 2'd1;
        unsure |= handover_ring[lane][t % RING] == 2'd2;
      end
      if (unsure && !recent) begin
        status_mask[k][lane] = 0;
        continue;
      end
      if (mode_ring[lane][k] == LANE_PAUSED || recent) begin
        status_value[k][lane] = !recent;
        status_mask[k][lane] = 1;
      end
    end
  endfunction

  // STATUS at a read accepted at edge: value and checked bits
  function void status_at(longint edge_index, output bit [31:0] value, output bit [31:0] mask);
    value = status_value[(edge_index - 1) % RING];
    mask = status_mask[(edge_index - 1) % RING] & status_mask[(edge_index - 2) % RING] & status_mask[edge_index % RING];
    if (value != status_value[(edge_index - 2) % RING])
      mask &= ~(value ^ status_value[(edge_index - 2) % RING]);
  endfunction
endclass
