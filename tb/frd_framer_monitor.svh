// Watches the framer stream: bank content, channel order, fr_last, round-robin order between lanes, gaps,
// and what each reset and memory BIST may do to a drain.
class frd_framer_monitor;
  localparam int LANES = 6;
  virtual frd_stream_if vif;
  virtual frd_clock_if clocks;
  frd_lane_model model;
  frd_bank   current;
  int        last_served;                 // -1 after a framer reset
  longint    words;
  longint    banks_sent;
  bit        ready_always;                // fr_ready held high: no gap inside a bank
  bit        quiet;                       // memory BIST: no word may be offered
  int        gap;                         // idle edges since the last word
  int        edges_since_release;
  bit        was_in_reset;
  longint    quiet_words;

  function new(virtual frd_stream_if vif, virtual frd_clock_if clocks, frd_lane_model model);
    this.vif = vif;
    this.clocks = clocks;
    this.model = model;
    current = null;
    last_served = -1;
    words = 0;
    banks_sent = 0;
    ready_always = 0;
    quiet = 0;
    gap = 0;
    edges_since_release = 100;
    was_in_reset = 1;
  endfunction

  // a core reset: every request falls, the drain ends after the word on the port
  // A bank abandoned by an earlier reset keeps its own limit, so that it is dropped before a later drain.
  function void core_reset(realtime now);
    realtime limit = now + 4 * clocks.fr_period;
    if (current != null && current.abandon_after == 0)
      current.abandon_after = limit;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < model.banks[lane].size(); i++)
        if (model.banks[lane].get(i).abandon_after == 0)
          model.banks[lane].get(i).abandon_after = limit;
  endfunction

  // memory BIST ended: banks not drained are gone
  function void bist_done();
    current = null;
  endfunction

  function bit waiting(int lane, realtime cutoff);
    for (int i = 0; i < model.banks[lane].size(); i++)
      if (!model.banks[lane].get(i).optional && !model.banks[lane].get(i).discardable &&
          model.banks[lane].get(i).abandon_after == 0 && model.banks[lane].get(i).handover_time < cutoff)
        return 1;
    return 0;
  endfunction

  function void drop_abandoned(realtime now);
    for (int lane = 0; lane < LANES; lane++)
      while (model.banks[lane].size() > 0 && model.banks[lane].get(0).abandon_after != 0 &&
             model.banks[lane].get(0).abandon_after < now - 2 * clocks.fr_period)
        void'(model.banks[lane].pop_front());
    if (current != null && current.abandon_after != 0 && current.abandon_after < now - 2 * clocks.fr_period) begin
      if (model.banks[current.lane].size() > 0 && model.banks[current.lane].get(0) == current)
        void'(model.banks[current.lane].pop_front());
      current = null;
    end
  endfunction

  function bit data_fits(frd_bank bank, bit [31:0] data);
    return !bank.known[0] || bank.words[0] == data;
  endfunction

  function void start_bank(int lane, int channel, bit [31:0] data, realtime now);
    frd_bank head;
    // banks of a frame that overran never come
    while (model.banks[lane].size() > 1 && model.banks[lane].get(0).optional &&
           model.banks[lane].get(0).handover_time < now - 400 * clocks.fr_period)
      void'(model.banks[lane].pop_front());
    if (model.banks[lane].size() == 0) begin
      frd_report::fail($sformatf("framer sends lane %0d channel %0d with no bank of that lane handed over", lane, channel));
      return;
    end
    head = model.banks[lane].get(0);
    // Two banks of one lane handed over within a clk_fr cycle can be seen together, and bank 0 then goes first.
    if (model.banks[lane].size() > 1 && head.bank == 1 && model.banks[lane].get(1).bank == 0 &&
        model.banks[lane].get(1).handover_time - head.handover_time < clocks.fr_period + clocks.core_period &&
        now >= model.banks[lane].get(1).handover_time + 1.5 * clocks.fr_period &&
        data_fits(model.banks[lane].get(1), data) && !data_fits(head, data)) begin
      model.banks[lane].swap_first();
      head = model.banks[lane].get(0);
      frd_report::note($sformatf("framer sends lane %0d's banks 0 and 1, handed over together, bank 0 first", lane));
    end
    if (now < head.handover_time + 1.5 * clocks.fr_period)
      frd_report::fail($sformatf("framer starts lane %0d's bank before its hand-over at %0t plus the synchronizer",
                                 lane, head.handover_time));
    if (channel != 0)
      frd_report::fail($sformatf("framer starts lane %0d's bank at channel %0d", lane, channel));
    // round robin after the lane served last
    if (last_served >= 0)
      for (int k = (last_served + 1) % LANES; k != lane; k = (k + 1) % LANES)
        if (waiting(k, now - 8 * clocks.fr_period))
          frd_report::fail($sformatf("framer serves lane %0d after lane %0d while lane %0d was waiting", lane,
                                     last_served, k));
    current = head;
    current.sent = 0;
  endfunction

  function void word(bit [31:0] data, int lane, int channel, bit last, realtime now);
    words++;
    if (quiet)
      quiet_words++;
    drop_abandoned(now);
    if (current != null && current.lane != lane) begin
      if (current.abandon_after == 0 && !current.discardable)
        frd_report::fail($sformatf("framer switches to lane %0d inside lane %0d's bank at channel %0d", lane,
                                   current.lane, current.sent));
      if (model.banks[current.lane].size() > 0 && model.banks[current.lane].get(0) == current &&
          (current.abandon_after != 0 || current.discardable))
        void'(model.banks[current.lane].pop_front());
      current = null;
    end
    if (current == null)
      start_bank(lane, channel, data, now);
    if (current == null)
      return;
    if (channel != current.sent) begin
      frd_report::fail($sformatf("framer lane %0d sends channel %0d, expected %0d", lane, channel, current.sent));
      current.sent = channel;
    end
    if (last != (channel == 255))
      frd_report::fail($sformatf("framer lane %0d channel %0d with fr_last %0b", lane, channel, last));
    if (current.known[channel] && data != current.words[channel])
      frd_report::fail($sformatf("framer lane %0d channel %0d word %h, expected %h (frame %0d, bank %0d)", lane,
                                 channel, data, current.words[channel], current.frame, current.bank));
    current.sent++;
    if (channel == 255) begin
      model.bank_drained(lane, current.bank, clocks.core_edge);
      if (model.banks[lane].size() > 0 && model.banks[lane].get(0) == current)
        void'(model.banks[lane].pop_front());
      banks_sent++;
      last_served = lane;
      current = null;
    end
  endfunction

  task run();
    forever begin
      realtime now;
      @(posedge clocks.fr_tick);
      now = $realtime;
      if (vif.rst_n !== 1'b1 || !clocks.fr_reset_acted) begin
        // the unfinished drain is lost and its bank is drained again from channel 0
        if (current != null)
          current.sent = 0;
        current = null;
        last_served = -1;
        was_in_reset = 1;
        edges_since_release = 0;
        continue;
      end
      edges_since_release++;
      if (edges_since_release <= 3 && vif.valid)
        frd_report::fail($sformatf("fr_valid at clk_fr edge %0d after rst_fr_n rose, before the third", edges_since_release));
      if (quiet && vif.valid && vif.ready)
        frd_report::fail($sformatf("framer word lane %0d channel %0d sent during memory BIST", vif.lane, vif.channel));
      if (vif.valid && vif.ready) begin
        word(vif.data, vif.lane, vif.channel, vif.last, now);
        gap = 0;
      end else begin
        gap++;
        if (ready_always && current != null && current.abandon_after == 0 && !current.discardable && gap > 0 &&
            current.sent > 0)
          frd_report::fail($sformatf("framer gap inside lane %0d's bank after channel %0d with fr_ready high",
                                     current.lane, current.sent - 1));
        if (ready_always && current == null && gap > 4) begin
          for (int lane = 0; lane < LANES; lane++)
            if (waiting(lane, now - (gap + 6) * clocks.fr_period)) begin
              frd_report::fail($sformatf("framer idle for %0d cycles with lane %0d's bank waiting", gap, lane));
              gap = -1000000;
            end
        end
      end
    end
  endtask

  // banks handed over long ago and never sent
  function void final_check(realtime now);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < model.banks[lane].size(); i++)
        if (!model.banks[lane].get(i).optional && !model.banks[lane].get(i).discardable &&
            model.banks[lane].get(i).abandon_after == 0 &&
            model.banks[lane].get(i).handover_time < now - 2000 * clocks.fr_period)
          frd_report::fail($sformatf("lane %0d's bank of frame %0d, handed over at %0t, was never sent", lane,
                                     model.banks[lane].get(i).frame, model.banks[lane].get(i).handover_time));
  endfunction
endclass

// Reader of the framer stream, set on the falling edge of clk_fr.
class frd_framer_reader;
  virtual frd_stream_if vif;
  virtual frd_clock_if clocks;
  int ready_percent;
  bit stalled;

  function new(virtual frd_stream_if vif, virtual frd_clock_if clocks);
    this.vif = vif;
    this.clocks = clocks;
    ready_percent = 100;
    stalled = 0;
  endfunction

  task run();
    vif.d_ready = 1;
    forever begin
      @(negedge clocks.clk_fr);
      vif.d_ready = !stalled && ($urandom_range(1, 100) <= ready_percent);
    end
  endtask
endclass
