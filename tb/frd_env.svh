// Builds the agents and checkers, follows the resets, and gives the tests their register and lane steps.
class frd_env;
  localparam int LANES = 6;
  virtual frd_clock_if clocks;
  virtual frd_axi_if axi_vif;
  virtual frd_lane_if lanes_vif;
  virtual frd_stream_if stream_vif;
  virtual frd_tap_if tap_vif;

  frd_axi_mailbox     to_driver;
  frd_axi_mailbox     to_scoreboard;
  frd_axi_generator   generator;
  frd_axi_driver      driver;
  frd_axi_monitor     monitor;
  frd_axi_scoreboard  scoreboard;
  frd_lane_model      model;
  frd_channelizer     channelizer;
  frd_lane_monitor    lane_monitor;
  frd_framer_monitor  framer_monitor;
  frd_framer_reader   reader;
  frd_tap_driver      tap;
  bit [63:0]          reference_seed [LANES][256];

  function new(virtual frd_clock_if clocks, virtual frd_axi_if axi_vif, virtual frd_lane_if lanes_vif,
               virtual frd_stream_if stream_vif, virtual frd_tap_if tap_vif);
    this.clocks = clocks;
    this.axi_vif = axi_vif;
    this.lanes_vif = lanes_vif;
    this.stream_vif = stream_vif;
    this.tap_vif = tap_vif;
    to_driver = new();
    to_scoreboard = new();
    model = new(clocks);
    generator = new(to_driver, LANES);
    driver = new(axi_vif, clocks, to_driver);
    monitor = new(axi_vif, clocks, to_scoreboard);
    scoreboard = new(to_scoreboard, model);
    channelizer = new(lanes_vif, clocks);
    lane_monitor = new(lanes_vif, clocks, model);
    framer_monitor = new(stream_vif, clocks, model);
    reader = new(stream_vif, clocks);
    tap = new(tap_vif, clocks);
  endfunction

  task run();
    fork
      driver.run();
      monitor.run();
      scoreboard.run();
      channelizer.run();
      lane_monitor.run();
      framer_monitor.run();
      reader.run();
      follow_core_reset();
      forever begin
        @(posedge clocks.core_tick);
        scoreboard.judge_status();
      end
    join_none
  endtask

  task follow_core_reset();
    if (clocks.rst_core_n !== 1'b1) begin
      @(posedge clocks.rst_core_n);
      model.core_release(clocks.core_edge + 1);
    end
    forever begin
      @(negedge clocks.rst_core_n);
      model.core_reset(clocks.core_edge);
      scoreboard.reset();
      framer_monitor.core_reset($realtime);
      @(posedge clocks.rst_core_n);
      model.core_release(clocks.core_edge + 1);
    end
  endtask

  // REGISTER STEPS
  task automatic write(bit [11:0] address, bit [31:0] data, output bit [1:0] resp, input bit [3:0] strb = 4'hF);
    frd_axi_txn txn = new(AXI_WRITE, address, data, strb);
    to_driver.put(txn);
    wait (txn.done);
    resp = txn.aborted ? 2'b11 : txn.resp;
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    frd_axi_txn txn = new(AXI_READ, address);
    to_driver.put(txn);
    wait (txn.done);
    data = txn.rdata;
    resp = txn.aborted ? 2'b11 : txn.resp;
  endtask

  task automatic poke(bit [11:0] address, bit [31:0] data);
    bit [1:0] resp;
    write(address, data, resp);
  endtask

  task automatic peek(bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    read(address, data, resp);
  endtask

  // read and write of one address offered in the same cycle
  task automatic meet(bit [11:0] address, bit [31:0] data, bit [3:0] strb = 4'hF);
    frd_axi_txn txn = new(AXI_PAIR, address, data, strb);
    to_driver.put(txn);
    wait (txn.done);
  endtask

  // Transfers offered back to back, each valid held high across the handshake of the one before. Each part
  // must see exactly one address handshake and one response, and the monitor must count no more.
  task automatic chain(frd_axi_txn parts [$]);
    frd_axi_txn txn = new(AXI_CHAIN);
    int reads_before = monitor.accepted_reads;
    int writes_before = monitor.accepted_writes;
    int reads = 0;
    int writes = 0;
    foreach (parts[i]) begin
      txn.parts.push_back(parts[i]);
      if (parts[i].kind == AXI_READ)
        reads++;
      else
        writes++;
    end
    to_driver.put(txn);
    wait (txn.done);
    if (txn.aborted)
      return;
    foreach (parts[i])
      if (parts[i].handshakes != 1 || parts[i].responses != 1)
        frd_report::fail($sformatf("AXI chain part %0d (%s): %0d handshakes and %0d responses", i, parts[i].show(),
                                   parts[i].handshakes, parts[i].responses));
    if (monitor.accepted_reads - reads_before != reads || monitor.accepted_writes - writes_before != writes)
      frd_report::fail($sformatf("AXI chain of %0d reads and %0d writes: %0d reads and %0d writes accepted", reads,
                                 writes, monitor.accepted_reads - reads_before, monitor.accepted_writes - writes_before));
  endtask

  function frd_axi_txn read_part(bit [11:0] address);
    frd_axi_txn txn = new(AXI_READ, address);
    return txn;
  endfunction

  function frd_axi_txn write_part(bit [11:0] address, bit [31:0] data, bit [3:0] strb = 4'hF);
    frd_axi_txn txn = new(AXI_WRITE, address, data, strb);
    return txn;
  endfunction

  // a write and a read of two addresses, each half offered the given number of axi_aclk cycles late
  function frd_axi_txn pair_part(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address, int write_lag,
                                 int read_lag, bit [3:0] strb = 4'hF);
    frd_axi_txn txn = new(AXI_PAIR, write_address, data, strb);
    txn.read_addr = read_address;
    txn.write_lag = write_lag;
    txn.read_lag = read_lag;
    return txn;
  endfunction

  task automatic send(frd_axi_txn txn);
    to_driver.put(txn);
    wait (txn.done);
  endtask

  function bit [31:0] load_address(int lane, int target, int channel, bit half = 0);
    return {17'b0, 3'(lane), 1'b0, 2'(target), half, 8'(channel)};
  endfunction

  function bit [11:0] lane_register(int lane, int offset);
    return 12'h100 + 12'(32 * lane + offset);
  endfunction

  // LANE SET-UP
  function bit [63:0] reference_word(int lane, int channel);
    bit [15:0] f = 16'(9000 + 1700 * lane + 37 * channel);
    bit [11:0] p1 = 12'($urandom());
    bit [11:0] m1 = 12'(2400 + $urandom_range(0, 1600));
    bit [11:0] p2 = 12'($urandom());
    bit [11:0] m2 = 12'(600 + $urandom_range(0, 1200));
    return {m2, p2, m1, p1, f};
  endfunction

  task automatic load_words(int lane, int target, int first, int count, bit [31:0] words [$]);
    poke(12'h020, {17'b0, 3'(lane), 1'b0, 2'(target), 1'b0, 8'(first)});
    foreach (words[i])
      poke(12'h024, words[i]);
  endtask

  // references and loop state of channels first to first+count-1, with LOAD_ADDR stepping on its own
  task automatic load_channels(int lane, int first, int count);
    bit [31:0] words [$];
    for (int ch = first; ch < first + count; ch++) begin
      bit [63:0] word = reference_word(lane, ch);
      words.push_back(word[31:0]);
      words.push_back(word[63:32]);
    end
    load_words(lane, 0, first, count, words);
    words.delete();
    for (int ch = first; ch < first + count; ch++)
      words.push_back({16'(($urandom_range(0, 400)) - 200), 16'($urandom())});
    load_words(lane, 1, first, count, words);
    words.delete();
    for (int ch = first; ch < first + count; ch++)
      words.push_back({16'(($urandom_range(0, 2000)) - 1000), 16'(6000 + $urandom_range(0, 12000))});
    load_words(lane, 2, first, count, words);
  endtask

  // reload the state of channels whose state the model lost (a core reset in flight)
  task automatic reload_lost(int lane, int first, int count);
    for (int ch = first; ch < first + count; ch++)
      if (!model.state_a_known[lane][ch] || !model.state_b_known[lane][ch]) begin
        poke(12'h020, {17'b0, 3'(lane), 1'b0, 2'd1, 1'b0, 8'(ch)});
        poke(12'h024, {16'd0, 16'($urandom())});
        poke(12'h020, {17'b0, 3'(lane), 1'b0, 2'd2, 1'b0, 8'(ch)});
        poke(12'h024, {16'd0, 16'(9000)});
      end
  endtask

  // GAINS
  // Each gain of each lane takes one of seven term pairs, turned by lane and gain, so that every gain meets
  // plus and minus second terms, ignored bits 5:4 and both off codes. Shifts are counted from the gain's usual one.
  function bit [7:0] gain_term_code(bit [1:0] sign, bit [1:0] ignored, int shift);
    return {sign, ignored, 4'(shift > 15 ? 15 : shift)};
  endfunction

  function bit [15:0] gain_word(int lane, int gain);
    int shift = (gain == 0) ? 2 : (gain == 1) ? 6 : (gain == 2) ? 4 : 5;
    case ((lane + gain) % 7)
      0: return {gain_term_code(2'b01, 2'b00, shift + 5), gain_term_code(2'b01, 2'b00, shift)};
      1: return {gain_term_code(2'b11, 2'b00, shift + 3), gain_term_code(2'b01, 2'b00, shift)};
      2: return {gain_term_code(2'b01, 2'b00, shift), gain_term_code(2'b11, 2'b00, shift + 4)};
      3: return {gain_term_code(2'b11, 2'b10, shift + 9), gain_term_code(2'b11, 2'b01, shift + 7)};
      4: return {gain_term_code(2'b01, 2'b01, shift + 6), gain_term_code(2'b01, 2'b11, shift)};
      5: return {gain_term_code(2'b10, 2'b00, shift), gain_term_code(2'b01, 2'b00, shift + 1)};
      default: return {gain_term_code(2'b11, 2'b11, shift + 2), gain_term_code(2'b00, 2'b01, shift)};
    endcase
  endfunction

  task automatic set_gains(int lane, int frame_length);
    poke(lane_register(lane, 12'h00), 32'($rtoi(65536.0 / frame_length + 0.5)));
    poke(lane_register(lane, 12'h04), {gain_word(lane, 1), gain_word(lane, 0)});
    poke(lane_register(lane, 12'h08), {gain_word(lane, 3), gain_word(lane, 2)});
  endtask

  // WAITS
  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clocks.clk_core);
  endtask

  task automatic until_edge(longint edge_index);
    while (clocks.tick_edge < edge_index)
      @(posedge clocks.clk_core);
  endtask

  // the first frame start of a lane at or after edge
  function longint next_frame_start(int lane, longint edge_index);
    longint start = channelizer.next_frame[lane];
    while (start < edge_index)
      start += channelizer.frame_length[lane];
    return start;
  endfunction

  // a RUN write must not settle across a frame start, so it waits for a quiet stretch of the frame
  task automatic run_write_clear_of_frames(bit [5:0] value, bit [5:0] lanes);
    forever begin
      bit clear = 1;
      longint edge_index = clocks.core_edge;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && channelizer.frame_length[lane] > 0 && next_frame_start(lane, edge_index) < edge_index + 40)
          clear = 0;
      if (clear)
        break;
      core_cycles(8);
    end
    poke(12'h010, {26'b0, value});
  endtask

  task automatic wait_paused(bit [5:0] lanes);
    bit [31:0] status;
    repeat (200) begin
      peek(12'h014, status);
      if ((status[5:0] & lanes) == lanes)
        return;
    end
    frd_report::fail($sformatf("lanes %b never report paused", lanes));
  endtask
endclass
