// The runs. Each one leaves its checks to the monitors and scoreboards and adds the checks of its own case.
class frd_tests;
  localparam int LANES = 6;
  frd_env env;
  virtual frd_clock_if clocks;
  longint measure_from_edge;
  longint measure_corrections;

  function new(frd_env env, virtual frd_clock_if clocks);
    this.env = env;
    this.clocks = clocks;
    measure_from_edge = 0;
  endfunction

  function void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      frd_report::fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  // RESETS
  // A pulse is posted to the clock interface, which drives the reset pins. It starts at a random point of the
  // clk_core cycle after the request, plus any delay given, and each reset is held for its own length.
  task automatic request_resets(bit [2:0] select, realtime delay, realtime core_length, realtime fr_length,
                                realtime tap_length);
    if (select[2])
      env.tap_vif.d_tms = 1;
    clocks.reset_select = select;
    clocks.reset_delay = delay;
    clocks.reset_length[0] = core_length;
    clocks.reset_length[1] = fr_length;
    clocks.reset_length[2] = tap_length;
    clocks.reset_request = clocks.reset_request + 1;
  endtask

  task automatic wait_resets();
    while (clocks.reset_served != clocks.reset_request)
      @(posedge clocks.core_tick);
  endtask

  function realtime random_phase(realtime period);
    return $urandom_range(1, 999) * period / 1000.0;
  endfunction

  task automatic pulse_core_reset(int cycles, bit access_after = 1);
    request_resets(3'b001, random_phase(clocks.core_period), cycles * clocks.core_period, 0, 0);
    wait_resets();
    if (access_after)
      first_access_after_core_reset();
  endtask

  // an access offered before axi_aclk restarts, so that it is up at the first rising edge
  task automatic first_access_after_core_reset();
    frd_axi_txn write = new(AXI_WRITE, 12'h008, $urandom());
    frd_axi_txn read = new(AXI_READ, 12'h008);
    write.preset = 1;
    env.to_driver.put(write);
    wait (write.done);
    env.to_driver.put(read);
    wait (read.done);
    if (write.aborted || read.aborted || write.resp != 0 || read.resp != 0 || read.rdata != write.data)
      frd_report::fail($sformatf("first access after the core reset: wrote %h, read %h", write.data, read.rdata));
  endtask

  task automatic pulse_fr_reset(int cycles, realtime delay = 0);
    request_resets(3'b010, delay + random_phase(clocks.fr_period), 0, cycles * clocks.fr_period, 0);
    wait_resets();
  endtask

  task automatic pulse_tap_reset(int cycles);
    request_resets(3'b100, random_phase(40.0), 0, 0, cycles * 40.0);
    wait_resets();
  endtask

  // the first TAP access after jtag_trst_n: TMS high two cycles, then IDCODE from Test-Logic-Reset
  task automatic first_tap_access();
    bit [63:0] captured;
    env.tap.move(1);
    env.tap.move(1);
    env.tap.move(0);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("IDCODE right after jtag_trst_n", captured[31:0], 32'h1FD0_0001);
  endtask

  // The resets are low from time 0, so the first pulse only releases them.
  task automatic power_up(bit minimum);
    request_resets(3'b111, random_phase(clocks.core_period),
                   (minimum ? 16 : 24) * clocks.core_period + $urandom_range(0, 1000) * 0.001,
                   (minimum ? 8 : 12) * clocks.fr_period + $urandom_range(0, 1000) * 0.001,
                   (minimum ? 2 : 3) * 40.0 + $urandom_range(0, 1000) * 0.001);
    wait_resets();
    first_access_after_core_reset();
  endtask

  // TRAFFIC
  // lanes cycle through channels 0 to length-1 with frames of frame_length from edge first
  task automatic configure(bit [5:0] lanes, int channels, int frame_length);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        env.set_gains(lane, frame_length);
        env.load_channels(lane, 0, channels);
      end
  endtask

  task automatic start_traffic(bit [5:0] lanes, int channels, int frame_length, int lead = 60);
    longint first = clocks.core_edge + lead;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        env.channelizer.cycle(lane, channels, 0);
        env.channelizer.frames(lane, frame_length, first);
      end
  endtask

  task automatic stop_traffic(bit [5:0] lanes);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        env.channelizer.mode[lane] = CHANNELS_OFF;
  endtask

  // no samples on the lane from edge for count edges
  function void quiet_samples(int lane, longint edge_index, int count);
    for (longint e = edge_index; e < edge_index + count; e++)
      env.channelizer.force_sample(lane, e, 0, 0, 0);
  endfunction

  task automatic check_counters(int lane, int drops, int earlies, int overruns);
    bit [31:0] value;
    env.peek(env.lane_register(lane, 12'h0C), value);
    if (drops >= 0)
      expect_equal($sformatf("lane %0d DROP_COUNT", lane), value, drops);
    env.peek(env.lane_register(lane, 12'h10), value);
    if (earlies >= 0)
      expect_equal($sformatf("lane %0d EARLY_COUNT", lane), value, earlies);
    env.peek(env.lane_register(lane, 12'h14), value);
    if (overruns >= 0)
      expect_equal($sformatf("lane %0d OVERRUN_COUNT", lane), value, overruns);
  endtask

  // WORKLOAD
  // Every lane takes a sample in every cycle at the shortest frame that never overruns, the framer drains
  // with fr_ready high, and the loops keep slewing.
  task automatic workload();
    int frame_length = 2100;
    longint first;
    longint start_edge, end_edge;
    longint corrections_before;
    env.framer_monitor.ready_always = 1;
    for (int lane = 0; lane < LANES; lane++)
      env.channelizer.drift[lane] = 0.00013 * (lane + 1);
    for (int lane = 0; lane < LANES; lane++) begin
      env.set_gains(lane, frame_length);
      env.load_channels(lane, 0, (lane < 3) ? 24 : 40);
    end
    first = clocks.core_edge + 200;
    for (int lane = 0; lane < LANES; lane++) begin
      env.channelizer.cycle(lane, (lane < 3) ? 24 : 40, 0);
      env.channelizer.frames(lane, frame_length, first);
    end
    env.poke(12'h010, 32'h3F);
    env.until_edge(first + 2 * frame_length);
    start_edge = clocks.core_edge;
    corrections_before = env.model.corrections;
    env.until_edge(first + 5 * frame_length + 60);
    end_edge = clocks.core_edge;
    $display("FIGURE channel_msps %0.1f",
             real'(env.model.corrections - corrections_before) / (real'(end_edge - start_edge) * clocks.core_period) * 1000.0);
    stop_traffic(6'h3F);
    env.core_cycles(2 * frame_length);
    for (int lane = 0; lane < LANES; lane++)
      check_counters(lane, -1, 0, 0);
    if (env.framer_monitor.banks_sent < 6 * 4)
      frd_report::fail($sformatf("workload: %0d banks sent, expected at least 24", env.framer_monitor.banks_sent));
    if (env.model.overruns_seen != 0)
      frd_report::fail("workload: a frame of 2,100 cycles overran");
  endtask

  // REGISTERS
  task automatic registers();
    bit [31:0] value;
    bit [1:0] resp;

    // reset values
    env.peek(12'h000, value);
    env.peek(12'h004, value);
    env.peek(12'h014, value);
    env.peek(12'h018, value);
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 24; offset += 4)
        env.peek(env.lane_register(lane, offset), value);

    // random traffic, lanes paused, with bready and rready sometimes low
    env.driver.ready_random = 30;
    env.generator.run(700, 0);
    env.driver.ready_random = 0;

    // byte strobes on every writable register
    for (int strb = 1; strb < 16; strb++) begin
      env.write(12'h008, $urandom(), resp, 4'(strb));
      env.peek(12'h008, value);
      env.write(env.lane_register(strb % LANES, 12'h04), $urandom(), resp, 4'(strb));
      env.peek(env.lane_register(strb % LANES, 12'h04), value);
      env.write(12'h020, $urandom() & 32'h77FF, resp, 4'(strb));
      env.peek(12'h020, value);
    end

    // LOAD_ADDR stepping across halves, channels and the wrap at 255, with strobes on LOAD_DATA
    for (int lane = 0; lane < LANES; lane++) begin
      env.poke(12'h020, {17'b0, 3'(lane), 1'b0, 2'd0, 1'b0, 8'd254});
      repeat (6)
        env.write(12'h024, $urandom(), resp, 4'($urandom_range(1, 15)));
      env.poke(12'h020, {17'b0, 3'(lane), 1'b0, 2'd0, 1'b0, 8'd254});
      repeat (6)
        env.peek(12'h024, value);
      for (int target = 1; target < 3; target++) begin
        env.poke(12'h020, {17'b0, 3'(lane), 1'b1, 2'(target), 1'b0, 8'd255});
        repeat (3)
          env.poke(12'h024, $urandom());
        env.poke(12'h020, {17'b0, 3'(lane), 1'b1, 2'(target), 1'b0, 8'd255});
        repeat (3)
          env.peek(12'h024, value);
        env.peek(12'h020, value);
      end
    end

    // a loop-state step moves the channel, and a half bit written with the address reads 0 after it
    for (int target = 1; target < 3; target++) begin
      env.poke(12'h020, {17'b0, 3'd2, 1'b0, 2'(target), 1'b1, 8'd17});
      env.peek(12'h020, value);
      env.poke(12'h024, $urandom());
      env.peek(12'h024, value);
      env.peek(12'h020, value);
    end

    // loads outside range: lane 6 and 7, target 3
    env.poke(12'h020, {17'b0, 3'd6, 1'b0, 2'd0, 1'b0, 8'd3});
    env.write(12'h024, 32'h1234_5678, resp);
    env.peek(12'h024, value);
    env.peek(12'h020, value);
    env.poke(12'h020, {17'b0, 3'd7, 1'b0, 2'd1, 1'b0, 8'd3});
    env.write(12'h024, 32'h1234_5678, resp);
    env.poke(12'h020, {17'b0, 3'd1, 1'b0, 2'd3, 1'b0, 8'd3});
    env.write(12'h024, 32'h1234_5678, resp);
    env.peek(12'h024, value);
    env.peek(12'h020, value);

    // read and write of one register in the same cycle
    for (int i = 0; i < 6; i++) begin
      env.meet(12'h008, $urandom());
      env.meet(env.lane_register(i, 12'h08), $urandom());
      env.meet(12'h020, $urandom() & 32'h77FF);
      env.meet(12'h010, 0);
      env.meet(12'h0F0, $urandom());
    end
    if (env.scoreboard.meetings < 20)
      frd_report::fail($sformatf("only %0d read-write meetings on one address happened", env.scoreboard.meetings));

    register_strobes();
    load_read_after_write();
    back_to_back();
    counters();
    load_refusal_first_cycle();
    unnamed_offsets();
  endtask

  // Each single byte and every mixed strobe on every writable register, over a word written whole before, so
  // that a byte kept and a byte written differ.
  task automatic register_strobes();
    bit [3:0] strobes [14] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'h6, 4'h9, 4'hA, 4'hC, 4'h7, 4'hB, 4'hD, 4'hE};
    bit [11:0] addresses [$];
    bit [31:0] value;
    bit [1:0] resp;
    addresses.push_back(12'h008);
    addresses.push_back(12'h020);
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 12; offset += 4)
        addresses.push_back(env.lane_register(lane, offset));
    foreach (addresses[i])
      foreach (strobes[k]) begin
        env.poke(addresses[i], $urandom());
        env.write(addresses[i], $urandom(), resp, strobes[k]);
        expect_equal($sformatf("response of a write to 0x%03h with strobes %b", addresses[i], strobes[k]), resp, 0);
        env.peek(addresses[i], value);
      end

    // RUN with the lanes idle and no frame start, so they only wait
    foreach (strobes[k]) begin
      env.poke(12'h010, 32'($urandom_range(0, 63)));
      env.write(12'h010, $urandom(), resp, strobes[k]);
      env.peek(12'h010, value);
    end
    env.poke(12'h010, 0);
    env.wait_paused(6'h3F);
  endtask

  // A LOAD_DATA read right after a write of another word: the write steps LOAD_ADDR, and the read, offered at
  // the write's handshake, must return the word at the new address, never the data just written.
  task automatic load_read_after_write();
    int first [LANES][3];
    for (int lane = 0; lane < LANES; lane++)
      for (int target = 0; target < 3; target++) begin
        int words = (target == 0) ? 8 : 4;
        frd_axi_txn parts [$];
        first[lane][target] = $urandom_range(0, 251);
        env.poke(12'h020, env.load_address(lane, target, first[lane][target]));
        repeat (words)
          env.poke(12'h024, $urandom());
        env.poke(12'h020, env.load_address(lane, target, first[lane][target]));
        for (int i = 0; i < words / 2; i++) begin
          parts.push_back(env.write_part(12'h024, $urandom(), (i % 2) ? 4'($urandom_range(1, 14)) : 4'hF));
          parts.push_back(env.read_part(12'h024));
        end
        env.chain(parts);
        parts.delete();

        // the same with each read a transfer of its own, then a word of another lane and target
        env.poke(12'h020, env.load_address(lane, target, first[lane][target]));
        for (int i = 0; i < words / 2; i++) begin
          bit [1:0] resp;
          bit [31:0] value;
          env.write(12'h024, $urandom(), resp);
          env.read(12'h024, value, resp);
        end
        if (lane > 0) begin
          int other = (target + 1) % 3;
          env.poke(12'h020, env.load_address(lane - 1, other, first[lane - 1][other] + 1));
          parts.push_back(env.read_part(12'h024));
          parts.push_back(env.write_part(12'h024, $urandom()));
          parts.push_back(env.write_part(12'h020, env.load_address(lane, target, first[lane][target])));
          parts.push_back(env.read_part(12'h024));
          parts.push_back(env.read_part(12'h020));
          env.chain(parts);
        end
      end

    // a LOAD_DATA read and write offered together: the read goes first, the write lands at the stepped address
    for (int lane = 0; lane < LANES; lane += 2) begin
      env.poke(12'h020, env.load_address(lane, lane % 3, first[lane][lane % 3]));
      env.meet(12'h024, $urandom());
      env.meet(12'h024, $urandom(), 4'b0110);
      env.poke(12'h020, env.load_address(lane, lane % 3, first[lane][lane % 3]));
      repeat (4) begin
        bit [31:0] value;
        env.peek(12'h024, value);
      end
    end
  endtask

  // Reads and writes with valid held high across each handshake and the next address offered at once.
  task automatic back_to_back();
    frd_axi_txn parts [$];
    bit [11:0] registers [$];
    bit [11:0] writable [$];
    registers = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h020, 12'h0F0};
    writable = '{12'h008, 12'h020};
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 24; offset += 4) begin
        registers.push_back(env.lane_register(lane, offset));
        if (offset < 12)
          writable.push_back(env.lane_register(lane, offset));
      end
    for (int round = 0; round < 4; round++) begin
      env.driver.ready_random = (round % 2) ? 30 : 0;

      // reads alone, then writes alone
      foreach (registers[i])
        parts.push_back(env.read_part(registers[(i + 7 * round) % registers.size()]));
      env.chain(parts);
      parts.delete();
      foreach (writable[i])
        parts.push_back(env.write_part(writable[i], $urandom(), (round < 2) ? 4'hF : 4'($urandom_range(1, 15))));
      parts.push_back(env.write_part(12'h004, $urandom()));
      parts.push_back(env.write_part(12'h0FC, $urandom()));
      env.chain(parts);
      parts.delete();

      // each write followed at once by a read of the same register
      foreach (writable[i]) begin
        parts.push_back(env.write_part(writable[i], $urandom(), 4'($urandom_range(1, 15))));
        parts.push_back(env.read_part(writable[i]));
      end
      env.chain(parts);
      parts.delete();

      // LOAD_DATA reads and writes of one lane and target, stepping LOAD_ADDR
      env.poke(12'h020, env.load_address(round, round % 3, 100 + round));
      repeat (6)
        parts.push_back(env.write_part(12'h024, $urandom()));
      env.chain(parts);
      parts.delete();
      env.poke(12'h020, env.load_address(round, round % 3, 100 + round));
      repeat (6)
        parts.push_back(env.read_part(12'h024));
      parts.push_back(env.read_part(12'h020));
      env.chain(parts);
      parts.delete();
    end
    env.driver.ready_random = 0;
  endtask

  // Counter reads and clears swept across the edge of a drop, so one lands in the very cycle of it.
  task automatic counters();
    bit [31:0] value;
    bit [1:0] resp;
    for (int lane = 0; lane < LANES; lane++)
      env.poke(env.lane_register(lane, 12'h0C), 0);

    // drops on consecutive cycles, counted at the core rate
    for (longint e = clocks.core_edge + 20; e < clocks.core_edge + 20 + 150; e++)
      for (int lane = 0; lane < LANES; lane++)
        env.channelizer.force_sample(lane, e, lane, 16'(e));
    env.core_cycles(200);
    for (int lane = 0; lane < LANES; lane++) begin
      env.peek(env.lane_register(lane, 12'h0C), value);
      expect_equal($sformatf("lane %0d drops on 150 consecutive cycles", lane), value, 150);
    end

    // a drop every third cycle while reads and clears go on
    for (longint e = clocks.core_edge + 4; e < clocks.core_edge + 1200; e += 3)
      env.channelizer.force_sample(1, e, 5, 16'(e));
    repeat (60) begin
      env.peek(env.lane_register(1, 12'h0C), value);
      env.core_cycles($urandom_range(0, 3));
      env.write(env.lane_register(1, 12'h0C), $urandom(), resp, 4'($urandom_range(1, 15)));
      env.core_cycles($urandom_range(0, 3));
    end
    env.core_cycles(1300);
    env.scoreboard.count_clear_races();
    if (env.scoreboard.counter_race_reads == 0)
      frd_report::fail("no counter read fell in the cycle of an increment");
    if (env.scoreboard.counter_race_clears == 0)
      frd_report::fail("no counter clear fell in the cycle of an increment");
  endtask

  // REFUSED LOADS
  // A LOAD_DATA access in the first cycle that can see the write that refuses it. A read offered one axi_aclk
  // cycle after a write of RUN or LOAD_ADDR is accepted two clk_core edges after that write, and a write
  // chained behind it is accepted as early as the port takes a second write.
  task automatic check_pair(string what, frd_axi_txn txn, bit [1:0] write_resp, bit [1:0] read_resp);
    if (txn.aborted || txn.accept_edge != txn.write_edge + 2) begin
      frd_report::fail($sformatf("bench: %s: write accepted at edge %0d and read at edge %0d", what, txn.write_edge,
                                 txn.accept_edge));
      return;
    end
    expect_equal($sformatf("%s: write response", what), txn.write_resp, write_resp);
    expect_equal($sformatf("%s: read response", what), txn.resp, read_resp);
  endtask

  task automatic load_refusal_first_cycle();
    int outside_lane [3] = '{6, 7, 1};
    int outside_target [3] = '{0, 1, 3};
    bit [31:0] value;
    bit [1:0] resp;

    // the lane resumed by RUN no longer reports paused
    for (int lane = 0; lane < LANES; lane++) begin
      frd_axi_txn txn;
      frd_axi_txn parts [$];
      bit [31:0] address = env.load_address(lane, lane % 3, $urandom_range(0, 255));
      env.poke(12'h020, address);
      env.poke(12'h024, $urandom());
      env.poke(12'h020, address);
      txn = env.pair_part(12'h010, 32'(1 << lane), 12'h024, 0, 1);
      env.send(txn);
      check_pair($sformatf("lane %0d resumed, then LOAD_DATA read", lane), txn, 0, 2);
      env.peek(12'h020, value);
      env.poke(12'h010, 0);
      env.wait_paused(6'h3F);

      parts.push_back(env.write_part(12'h010, 32'(1 << lane)));
      parts.push_back(env.write_part(12'h024, $urandom()));
      env.chain(parts);
      expect_equal($sformatf("lane %0d resumed, then LOAD_DATA write %0d edges later: response", lane,
                             parts[1].accept_edge - parts[0].accept_edge), parts[1].resp, 2);
      env.poke(12'h010, 0);
      env.wait_paused(6'h3F);
      env.peek(12'h020, value);
      env.read(12'h024, value, resp);
      expect_equal($sformatf("lane %0d paused again, LOAD_DATA read response", lane), resp, 0);
    end

    // LOAD_ADDR moved out of range and back
    foreach (outside_lane[i]) begin
      frd_axi_txn txn;
      frd_axi_txn parts [$];
      bit [31:0] in_range = env.load_address(2, 1, $urandom_range(0, 255));
      bit [31:0] out_of_range = env.load_address(outside_lane[i], outside_target[i], $urandom_range(0, 255));
      env.poke(12'h020, in_range);
      txn = env.pair_part(12'h020, out_of_range, 12'h024, 0, 1);
      env.send(txn);
      check_pair($sformatf("LOAD_ADDR to lane %0d target %0d, then LOAD_DATA read", outside_lane[i], outside_target[i]),
                 txn, 0, 2);
      txn = env.pair_part(12'h020, in_range, 12'h024, 0, 1);
      env.send(txn);
      check_pair("LOAD_ADDR back in range, then LOAD_DATA read", txn, 0, 0);

      parts.push_back(env.write_part(12'h020, out_of_range));
      parts.push_back(env.write_part(12'h024, $urandom()));
      parts.push_back(env.read_part(12'h020));
      env.chain(parts);
      expect_equal($sformatf("LOAD_ADDR to lane %0d target %0d, then LOAD_DATA write: response", outside_lane[i],
                             outside_target[i]), parts[1].resp, 2);
    end
  endtask

  // UNNAMED OFFSETS
  // Every offset of the 4 KB window that the register table does not name is written with random data and
  // strobes and read at once after, and each access must answer OKAY and each read return 0. The offsets are
  // every unnamed word, every byte offset inside a named register's word that is not its first, and in the first
  // sweep one more byte offset inside each unnamed word. Every other group of the sweep runs with bready and
  // rready low in a random 30% of cycles. The first sweep runs with every lane paused and LOAD_ADDR on a paused
  // lane, the second with every lane running and RUN at 0x3F. After each sweep every named register is read
  // back against the scoreboard's model, and the first, a middle and the last word of each lane's reference and
  // loop-state memories through LOAD_DATA. The result memories, which LOAD_DATA does not reach, are checked only
  // through the framer port while the lanes run.
  function bit named_offset(bit [11:0] address);
    bit [11:0] globals [8] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024};
    if (address[1:0] != 0)
      return 0;
    foreach (globals[i])
      if (address == globals[i])
        return 1;
    return address >= 12'h100 && address < 12'h100 + 12'(32 * LANES) && address[4:0] <= 5'h14;
  endfunction

  task automatic sweep_offsets(string name, bit [11:0] offsets [$]);
    int refused = 0;
    int nonzero = 0;
    int bready_low = env.monitor.bready_low;
    int rready_low = env.monitor.rready_low;
    for (int first = 0; first < offsets.size(); first += 32) begin
      frd_axi_txn parts [$];
      env.driver.ready_random = ((first / 32) % 2) ? 30 : 0;
      for (int i = first; i < first + 32 && i < offsets.size(); i++) begin
        parts.push_back(env.write_part(offsets[i], $urandom(), 4'($urandom_range(0, 15))));
        parts.push_back(env.read_part(offsets[i]));
      end
      env.chain(parts);
      foreach (parts[i]) begin
        refused += (parts[i].resp != 0);
        nonzero += (parts[i].kind == AXI_READ && parts[i].rdata != 0);
      end
    end
    env.driver.ready_random = 0;
    if (refused != 0 || nonzero != 0)
      frd_report::fail($sformatf("%s sweep of unnamed offsets: %0d of %0d accesses refused, %0d reads not 0", name, refused,
                                 2 * offsets.size(), nonzero));
    if (env.monitor.bready_low == bready_low || env.monitor.rready_low == rready_low)
      frd_report::fail($sformatf("bench: %s sweep held no response with bready or rready low", name));
    frd_report::note($sformatf("%s sweep of unnamed offsets: %0d offsets, %0d edges with bready low, %0d with rready low",
                               name, offsets.size(), env.monitor.bready_low - bready_low, env.monitor.rready_low - rready_low));
  endtask

  // each named register, then the first, middle and last word of each memory that LOAD_DATA reaches
  task automatic read_back(string name, int middle [LANES]);
    int channels [3];
    bit [31:0] value;
    for (int address = 0; address < 12'h100 + 32 * LANES; address += 4)
      if (named_offset(12'(address)) && address != 12'h024)
        env.peek(12'(address), value);
    for (int lane = 0; lane < LANES; lane++) begin
      channels = '{0, middle[lane], 255};
      for (int target = 0; target < 3; target++)
        foreach (channels[i]) begin
          env.poke(12'h020, env.load_address(lane, target, channels[i]));
          repeat ((target == 0) ? 2 : 1) begin
            bit [31:0] expected, mask;
            bit [1:0] resp;
            int half = env.scoreboard.load_address[8];
            env.scoreboard.load_read_value(expected, mask);
            if (mask != 32'hFFFF_FFFF)
              frd_report::fail($sformatf("bench: lane %0d target %0d channel %0d half %0d not known before the read-back",
                                         lane, target, channels[i], half));
            env.read(12'h024, value, resp);
            if (resp != 0 || value != expected)
              frd_report::fail($sformatf("lane %0d target %0d channel %0d half %0d after the %s sweep: word %h response %0d, expected %h response 0",
                                         lane, target, channels[i], half, name, value, resp, expected));
          end
        end
    end
  endtask

  task automatic unnamed_offsets();
    int frame_length = 2100;
    longint first;
    int middle [LANES];
    bit [11:0] offsets [$];
    bit [11:0] first_offsets [$];
    bit [31:0] value;

    // fresh values in the writable registers and in the words read back
    env.poke(12'h008, $urandom());
    for (int lane = 0; lane < LANES; lane++) begin
      int channels [3];
      for (int offset = 0; offset < 12; offset += 4)
        env.poke(env.lane_register(lane, offset), $urandom());
      middle[lane] = $urandom_range(100, 155);
      channels = '{0, middle[lane], 255};
      for (int target = 0; target < 3; target++)
        foreach (channels[i]) begin
          env.poke(12'h020, env.load_address(lane, target, channels[i]));
          repeat ((target == 0) ? 2 : 1)
            env.poke(12'h024, $urandom());
        end
    end

    // LOAD_ADDR is left on a paused lane, so that a stray load would move it
    env.poke(12'h020, env.load_address(LANES - 1, 1, middle[LANES - 1]));

    for (int address = 0; address < 4096; address++)
      if (!named_offset(12'(address)) && (address % 4 == 0 || named_offset(12'(address & ~3))))
        offsets.push_back(12'(address));
    expect_equal("unnamed word offsets and byte offsets in named words", offsets.size(),
                 1024 - 8 - 6 * LANES + 3 * (8 + 6 * LANES));
    first_offsets = offsets;
    foreach (offsets[i])
      if (offsets[i][1:0] == 0)
        first_offsets.push_back(offsets[i] + 12'($urandom_range(1, 3)));
    first_offsets.shuffle();
    sweep_offsets("first", first_offsets);
    read_back("first", middle);

    // second sweep with every lane running, frame starts staggered as in the six-lane run
    configure(6'h3F, 24, frame_length);
    first = clocks.core_edge + 200;
    for (int lane = 0; lane < LANES; lane++) begin
      env.channelizer.cycle(lane, 24, 0);
      env.channelizer.frames(lane, frame_length, first + 351 * lane);
    end
    env.run_write_clear_of_frames(6'h3F, 6'h3F);
    env.core_cycles(frame_length + 400);
    offsets.shuffle();
    sweep_offsets("second", offsets);
    env.peek(12'h010, value);
    expect_equal("RUN after the second sweep", value, 32'h3F);
    env.peek(12'h014, value);
    expect_equal("STATUS lanes paused or waiting after the second sweep", value & 32'h3F3F, 0);
    env.run_write_clear_of_frames(6'h00, 6'h3F);
    env.wait_paused(6'h3F);
    stop_traffic(6'h3F);
    env.core_cycles(frame_length);
    read_back("second", middle);
  endtask

  // LANES
  // Pause and loads against a running lane, resume in mid-frame, early returns.
  task automatic lanes();
    int frame_length = 900;
    bit [31:0] value;
    bit [1:0] resp;
    configure(6'h03, 24, frame_length);
    start_traffic(6'h03, 24, frame_length);
    env.run_write_clear_of_frames(6'h03, 6'h03);
    env.core_cycles(3 * frame_length);

    // loads into a running lane answer SLVERR and change nothing
    env.poke(12'h020, {17'b0, 3'd0, 1'b0, 2'd1, 1'b0, 8'd3});
    env.write(12'h024, 32'hDEAD_BEEF, resp);
    expect_equal("load to a running lane", resp, 2);
    env.read(12'h024, value, resp);
    expect_equal("load read of a running lane", resp, 2);
    env.peek(12'h020, value);
    env.poke(12'h020, {17'b0, 3'd1, 1'b1, 2'd0, 1'b0, 8'd7});
    env.write(12'h024, 32'hDEAD_BEEF, resp);
    expect_equal("reference load to a running lane", resp, 2);

    // early returns: channel 30 again and again on lane 1 (1 accepted in every 24)
    for (longint e = clocks.core_edge + 10; e < clocks.core_edge + 10 + 96; e++)
      env.channelizer.force_sample(1, e, 30, 16'(e * 77));
    env.core_cycles(140);

    // pause lane 0 in mid-frame, load it, then resume it in mid-frame
    env.run_write_clear_of_frames(6'h02, 6'h01);
    env.wait_paused(6'h01);
    env.poke(12'h020, {17'b0, 3'd0, 1'b0, 2'd0, 1'b0, 8'd0});
    for (int ch = 0; ch < 24; ch++) begin
      bit [63:0] word = env.reference_word(0, ch);
      env.poke(12'h024, word[31:0]);
      env.poke(12'h024, word[63:32]);
    end
    env.poke(12'h020, {17'b0, 3'd0, 1'b0, 2'd2, 1'b0, 8'd0});
    repeat (24)
      env.peek(12'h024, value);
    env.core_cycles(frame_length / 3);
    env.run_write_clear_of_frames(6'h03, 6'h01);
    env.core_cycles(3 * frame_length);
    check_counters(0, -1, 0, 0);
    check_counters(1, -1, -1, 0);
    if (env.model.counter_exact(1, COUNT_EARLY, clocks.core_edge) < 90)
      frd_report::fail("lane 1 early returns were not all counted");

    // pause both, lanes then report paused and the framer gets nothing more of the unfinished frames
    env.run_write_clear_of_frames(6'h00, 6'h03);
    env.wait_paused(6'h03);
    env.core_cycles(2 * frame_length);
    all_lanes();
    pause_on_frame_start();
  endtask

  // SIX LANES
  // Every lane runs, with its frame starts 351 cycles after the lane below, so that the framer drains each bank
  // long before the lane needs it again. Each lane in turn gets frames shorter than the bank hand-over, then is
  // paused and resumed within a few cycles of a frame start.
  task automatic all_lanes();
    int frame_length = 2100;
    int short_starts [LANES][2] = '{'{1, 0}, '{7, 0}, '{18, 0}, '{3, 11}, '{19, 0}, '{5, 17}};
    int overruns [LANES];
    longint first;
    configure(6'h3F, 24, frame_length);
    first = clocks.core_edge + 200;
    for (int lane = 0; lane < LANES; lane++) begin
      env.channelizer.cycle(lane, 24, 0);
      env.channelizer.frames(lane, frame_length, first + 351 * lane);
      for (int offset = 12'h0C; offset <= 12'h14; offset += 4)
        env.poke(env.lane_register(lane, offset), 0);
    end
    env.run_write_clear_of_frames(6'h3F, 6'h3F);
    env.core_cycles(frame_length + 400);

    // Frames of 19 cycles or fewer: the frame after the short one finds its bank still owned by the frame
    // before, whose hand-over is still to come, so it overruns, and so does a second short frame after it.
    // A second short frame overruns on the other bank, so the lanes with one short frame get two in the second round.
    for (int lane = 0; lane < LANES; lane++)
      overruns[lane] = 0;
    for (int round = 0; round < 2; round++)
      for (int lane = 0; lane < LANES; lane++) begin
        longint start = env.next_frame_start(lane, clocks.core_edge + 60);
        if (round == 1 && short_starts[lane][1] > 0)
          continue;
        for (int i = 0; i < 2; i++) begin
          int length = (round == 0) ? short_starts[lane][i] : short_starts[lane][0] + 1 + 8 * i;
          if (length > 0) begin
            env.channelizer.extra_starts[lane].put(start + length);
            overruns[lane]++;
          end
        end
        env.until_edge(start + frame_length - 200);
      end
    env.core_cycles(frame_length);
    for (int lane = 0; lane < LANES; lane++) begin
      check_counters(lane, -1, 0, overruns[lane]);
      if (env.model.banks[lane].size() != 0 && env.model.banks[lane].get(0).handover_edge < clocks.core_edge - 1500)
        frd_report::fail($sformatf("lane %0d: bank of frame %0d, handed over at edge %0d, not sent by edge %0d", lane,
                                   env.model.banks[lane].get(0).frame, env.model.banks[lane].get(0).handover_edge,
                                   clocks.core_edge));
    end

    // pause and resume with a frame start 0 to 6 edges after the RUN write
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        run_near_frame(lane, 0, (lane + 3 * round) % 7, round);
      for (int lane = 0; lane < LANES; lane++)
        run_near_frame(lane, 1, (lane + 2 + 3 * round) % 7);
    end
    env.core_cycles(frame_length);
    for (int lane = 0; lane < LANES; lane++)
      check_counters(lane, env.model.counter_exact(lane, COUNT_DROP, clocks.core_edge), 0, overruns[lane]);
    env.run_write_clear_of_frames(6'h00, 6'h3F);
    env.wait_paused(6'h3F);
    env.core_cycles(frame_length);
  endtask

  // PAUSE ON A FRAME START
  // Every lane is paused by a RUN write accepted at the very edge m of a frame start, with no sample in the 30
  // edges before. The lanes still take that frame start, so the frame it ends is handed over at m + 19, and as a
  // paused lane hands nothing over, STATUS must show them running up to that edge and paused from the next one.
  // Reads are accepted on axi_aclk edges only, so one round reads at m + 20 and the other at m + 18.
  function bit clear_of_frames(longint edge_index, int margin);
    for (int lane = 0; lane < LANES; lane++)
      if (env.next_frame_start(lane, edge_index - margin) <= edge_index + margin)
        return 0;
    return 1;
  endfunction

  task automatic pause_on_frame_start();
    int frame_length = 2100;
    int handover = frd_lane_model::HANDOVER;
    bit before_seen = 0;
    bit after_seen = 0;
    for (int round = 0; round < 2; round++) begin
      longint pause_edge;
      frd_axi_txn parts [$];
      env.run_write_clear_of_frames(6'h3F, 6'h3F);
      env.core_cycles(frame_length + 100);

      @(posedge env.axi_vif.aclk);
      pause_edge = clocks.tick_edge + 60;
      while (!clear_of_frames(pause_edge, 40))
        pause_edge += 2;
      for (int lane = 0; lane < LANES; lane++) begin
        quiet_samples(lane, pause_edge - 30, 32);
        env.channelizer.extra_starts[lane].put(pause_edge);
      end

      // An idle driver offered a transfer at an axi_aclk edge raises valid at the next falling edge, and the
      // port accepts it two axi_aclk edges later.
      parts.push_back(env.write_part(12'h010, 0));
      parts.push_back(env.read_part(12'h014));
      if (round == 0) begin
        parts.push_back(env.write_part(12'h008, $urandom()));
        parts.push_back(env.read_part(12'h014));
        parts.push_back(env.write_part(12'h008, $urandom()));
        parts.push_back(env.read_part(12'h014));
      end else begin
        parts.push_back(env.read_part(12'h014));
        parts.push_back(env.write_part(12'h008, $urandom()));
        parts.push_back(env.read_part(12'h014));
      end
      parts.push_back(env.read_part(12'h014));
      env.until_edge(pause_edge - 4);
      env.chain(parts);
      if (parts[0].accept_edge != pause_edge)
        frd_report::fail($sformatf("bench: RUN write accepted at edge %0d, not at the frame start of edge %0d",
                                   parts[0].accept_edge, pause_edge));
      foreach (parts[i])
        if (parts[i].kind == AXI_READ) begin
          longint offset = parts[i].accept_edge - pause_edge;
          bit [5:0] expected = (offset > handover) ? 6'h3F : 6'h00;
          if (offset == handover - 1)
            before_seen = 1;
          if (offset == handover + 1)
            after_seen = 1;
          if (parts[i].rdata[5:0] != expected)
            frd_report::fail($sformatf("STATUS read %0d edges after a pause on a frame start: paused %b, expected %b",
                                       offset, parts[i].rdata[5:0], expected));
        end
      env.wait_paused(6'h3F);
      env.core_cycles(frame_length);
    end
    if (!before_seen || !after_seen)
      frd_report::fail($sformatf("bench: no STATUS read at edge %0d or %0d after a pause on a frame start",
                                 handover - 1, handover + 1));
  endtask

  // A RUN write accepted about offset edges before a frame start of the lane, followed by STATUS reads back to
  // back through the settling of the lane. With gap, the lane has no sample from a few edges before the write
  // up to the frame start, so that its last sample and the write fall apart.
  task automatic run_near_frame(int lane, bit value, int offset, bit gap = 0);
    longint start = env.next_frame_start(lane, clocks.core_edge + 30);
    bit [5:0] bits = env.scoreboard.run_bits;
    frd_axi_txn parts [$];
    bits[lane] = value;
    if (gap)
      quiet_samples(lane, start - offset - 6 - lane % 2, offset + 6 + lane % 2);
    env.until_edge(start - offset - 4);
    env.poke(12'h010, {26'b0, bits});
    frd_report::note($sformatf("lane %0d %s at edge %0d, frame start at edge %0d", lane, value ? "resumed" : "paused",
                               env.scoreboard.last_write_edge, start));
    env.core_cycles(lane % 4);
    repeat (14)
      parts.push_back(env.read_part(12'h014));
    env.chain(parts);
    if (!value)
      env.wait_paused(6'(1 << lane));
  endtask

  // RAMP STEP
  // The ramp step of a running lane is raised and then restored. Each write lands well clear of a frame start,
  // and the corrections of the samples taken from two edges before the write on must use the new step, those
  // before must not. The lane is paused and its lost loop states reloaded before the second write.
  task automatic ramp();
    int frame_length = 900;
    int lane = 0;
    bit [15:0] usual = 16'($rtoi(65536.0 / frame_length + 0.5));
    bit [15:0] steps [2] = '{usual + 16'd3001, usual};
    configure(6'h01, 24, frame_length);
    start_traffic(6'h01, 24, frame_length);
    env.run_write_clear_of_frames(6'h01, 6'h01);
    env.core_cycles(2 * frame_length);
    foreach (steps[i]) begin
      longint write_edge;
      while (env.next_frame_start(lane, clocks.core_edge) < clocks.core_edge + 150)
        env.core_cycles(8);
      env.poke(env.lane_register(lane, 12'h00), steps[i]);
      write_edge = env.model.ramp_write_edge[lane];
      env.core_cycles(60);

      // samples taken at m - 3 to m + 1
      for (int offset = 0; offset < 5; offset++) begin
        longint take_edge = write_edge - env.model.RAMP_LAG - 1 + offset;
        if (!env.model.ramp_judged[lane][offset])
          frd_report::fail($sformatf("lane %0d: no correction of a sample taken at edge %0d judged the RAMP_STEP write of edge %0d",
                                     lane, take_edge, write_edge));
        else if (!env.model.ramp_matched[lane][offset])
          frd_report::fail($sformatf("lane %0d: sample taken at edge %0d does not use the %s step of the RAMP_STEP write of edge %0d",
                                     lane, take_edge, (offset == 0) ? "old" : "new", write_edge));
      end
      env.run_write_clear_of_frames(6'h00, 6'h01);
      env.wait_paused(6'h01);
      env.reload_lost(lane, 0, 24);
      env.run_write_clear_of_frames(6'h01, 6'h01);
      env.core_cycles(2 * frame_length);
    end
    env.run_write_clear_of_frames(6'h00, 6'h01);
    env.wait_paused(6'h01);
  endtask

  // FRAMER
  // The reader stalls until frames overrun, then drains; a random fr_ready follows.
  task automatic framer();
    int frame_length = 700;
    longint overruns;
    configure(6'h07, 24, frame_length);
    start_traffic(6'h07, 24, frame_length);
    env.run_write_clear_of_frames(6'h07, 6'h07);
    env.core_cycles(2 * frame_length);
    env.reader.ready_percent = 60;
    env.core_cycles(3 * frame_length);
    env.reader.stalled = 1;
    env.core_cycles(4 * frame_length);
    env.reader.stalled = 0;
    env.reader.ready_percent = 100;
    env.core_cycles(6 * frame_length);
    overruns = env.model.overruns_seen;
    if (overruns == 0)
      frd_report::fail("the stalled framer caused no overrun");
    for (int lane = 0; lane < 3; lane++)
      check_counters(lane, -1, 0, -1);
    env.run_write_clear_of_frames(6'h00, 6'h07);
    env.wait_paused(6'h07);
    env.core_cycles(2 * frame_length);
  endtask

  // BANK ORDER
  // One lane at a time, with fr_ready high and every frame start placed here. Each round ends a bank 0 frame
  // with two frame starts one edge apart, so bank 0 is handed over at t + 19 and bank 1, holding a frame of one
  // sample, at t + 20. The frame started at t + 1 overruns on bank 0, and the next one overruns on bank 1, which
  // is still being drained, so bank 1 is the last bank drained before each bank 0 frame. The two requests reach
  // the framer in the same clk_fr cycle only at some phases of clk_fr, so the rounds place t at phases spread
  // over the clk_fr period. The second lane is paused and resumed inside that second overrun frame of every
  // round after its first.
  localparam int ORDER_ROUNDS = 10;
  localparam int ORDER_SPACING = 830;     // least clk_core edges between the double frame starts of two rounds
  localparam int ORDER_OVERRUN = 440;     // from a double frame start to the frame that overruns on bank 1
  localparam int ORDER_BANK0 = 500;       // from a double frame start to the next bank 0 frame
  realtime core_time_base;
  longint  core_edge_base;
  realtime core_period_seen;
  realtime fr_time_base;
  longint  fr_edge_base;
  realtime fr_period_seen;
  frd_bank_pair order_pairs [$];
  int      order_pairs_done;
  int      order_banks_seen [LANES];
  bit      order_watching;

  // Both periods are measured from the first call on, because the clock loops round each half period to the
  // time step.
  task automatic mark_clocks(bit measure);
    @(posedge clocks.core_tick);
    if (measure)
      core_period_seen = (clocks.tick_edge_time - core_time_base) / (clocks.tick_edge - core_edge_base);
    else begin
      core_edge_base = clocks.tick_edge;
      core_time_base = clocks.tick_edge_time;
    end
    @(posedge clocks.fr_tick);
    if (measure)
      fr_period_seen = ($realtime + 0.1 - fr_time_base) / (clocks.fr_edge + 1 - fr_edge_base);
    else begin
      fr_edge_base = clocks.fr_edge + 1;
      fr_time_base = $realtime + 0.1;
    end
  endtask

  // time from the latest clk_fr rising edge to a clk_core edge
  function realtime fr_phase(longint edge_index);
    realtime at = core_time_base + (edge_index - core_edge_base) * core_period_seen;
    real cycles = (at - fr_time_base) / fr_period_seen;
    return (cycles - $floor(cycles)) * fr_period_seen;
  endfunction

  // the edge from earliest on whose bank 0 hand-over lies nearest a phase
  function longint order_double_start(longint earliest, realtime target);
    longint best = earliest;
    realtime best_distance = 1.0e9;
    for (longint e = earliest; e < earliest + 14; e++) begin
      realtime distance = fr_phase(e + frd_lane_model::HANDOVER) - target;
      if (distance < 0)
        distance = -distance;
      if (distance > fr_period_seen / 2)
        distance = fr_period_seen - distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = e;
      end
    end
    return best;
  endfunction

  function void order_bank_arrived(frd_bank_pair pair, bit second);
    if (second && !pair.first_seen)
      frd_report::fail($sformatf("framer sends lane %0d's bank 1 (frame %0d, handed over at edge %0d) before its bank 0 (frame %0d, handed over at edge %0d, %0.3f ns after a clk_fr edge), expected bank 0 first",
                                 pair.first.lane, pair.second.frame, pair.second.handover_edge, pair.first.frame,
                                 pair.first.handover_edge, pair.phase));
    if (second)
      pair.second_seen = 1;
    else
      pair.first_seen = 1;
    if (pair.first_seen && pair.second_seen) begin
      void'(order_pairs.pop_front());
      order_pairs_done++;
    end
  endfunction

  // Each bank on the stream is told by the first channel whose words in the two banks are known and differ.
  task automatic watch_bank_order();
    int identity [LANES];                 // -1 not yet told, 0 bank 0, 1 bank 1, 2 neither
    for (int lane = 0; lane < LANES; lane++)
      identity[lane] = 2;
    while (order_watching) begin
      int lane, channel;
      bit [31:0] data;
      @(posedge clocks.fr_tick);
      if (env.stream_vif.rst_n !== 1'b1 || env.stream_vif.valid !== 1'b1 || env.stream_vif.ready !== 1'b1)
        continue;
      lane = env.stream_vif.lane;
      channel = env.stream_vif.channel;
      data = env.stream_vif.data;
      if (lane >= LANES)
        continue;
      if (channel == 0)
        identity[lane] = -1;
      if (identity[lane] < 0 && order_pairs.size() > 0 && order_pairs[0].first.lane == lane) begin
        frd_bank_pair pair = order_pairs[0];
        if (pair.first.known[channel] && pair.second.known[channel] &&
            pair.first.words[channel] != pair.second.words[channel]) begin
          identity[lane] = (data == pair.first.words[channel]) ? 0 : (data == pair.second.words[channel]) ? 1 : 2;
          if (identity[lane] < 2)
            order_bank_arrived(pair, identity[lane] == 1);
        end
      end
      if (env.stream_vif.last === 1'b1)
        order_banks_seen[lane]++;
    end
  endtask

  task automatic bank_order_series(int lane, bit pause_each);
    bit [5:0] lane_bit = 6'(1 << lane);
    int handover = frd_lane_model::HANDOVER;
    int rounds = pause_each ? ORDER_ROUNDS + 1 : ORDER_ROUNDS;
    int banks_before = order_banks_seen[lane];
    int pairs_before = order_pairs_done;
    longint first, double_start, earliest;
    env.set_gains(lane, ORDER_SPACING);
    env.load_channels(lane, 0, 24);
    mark_clocks(1);
    env.channelizer.cycle(lane, 24, 0);
    env.poke(12'h010, {26'b0, lane_bit});

    // a bank 1 frame handed over alone, then the first bank 0 frame
    first = clocks.core_edge + 40;
    env.channelizer.extra_starts[lane].put(first);
    env.channelizer.extra_starts[lane].put(first + 60);
    earliest = first + 60 + ORDER_BANK0;
    double_start = 0;

    for (int round = 0; round < rounds; round++) begin
      int sweep = (pause_each && round > 0) ? round - 1 : round;
      realtime target = (sweep + 0.5) * fr_period_seen / ORDER_ROUNDS;
      frd_bank_pair pair;
      int size;
      int distinct = 0;

      // overrun on bank 1, pause and resume, bank 0 frame
      if (round > 0) begin
        longint overrun_start = double_start + ORDER_OVERRUN;
        longint bank0_start = double_start + ORDER_BANK0;
        env.channelizer.extra_starts[lane].put(overrun_start);
        if (pause_each) begin
          env.until_edge(overrun_start + 45);
          env.poke(12'h010, 0);
          env.wait_paused(lane_bit);
          env.poke(12'h010, {26'b0, lane_bit});
          if (bank0_start < env.scoreboard.last_write_edge + 40)
            bank0_start = env.scoreboard.last_write_edge + 40;
        end
        env.channelizer.extra_starts[lane].put(bank0_start);
        earliest = double_start + ORDER_SPACING;
        if (earliest < bank0_start + 40)
          earliest = bank0_start + 40;
      end

      // the double frame start, then the two banks it hands over
      double_start = order_double_start(earliest, target);
      env.channelizer.extra_starts[lane].put(double_start);
      env.channelizer.extra_starts[lane].put(double_start + 1);
      env.until_edge(double_start + 3);
      size = env.model.banks[lane].size();
      if (size < 2) begin
        frd_report::fail($sformatf("bench: lane %0d handed over no two banks after the frame starts of edges %0d and %0d",
                                   lane, double_start, double_start + 1));
        continue;
      end
      pair = new();
      pair.first = env.model.banks[lane].get(size - 2);
      pair.second = env.model.banks[lane].get(size - 1);
      pair.phase = fr_phase(double_start + handover);
      if (pair.first.bank != 0 || pair.second.bank != 1 || pair.first.optional || pair.second.optional ||
          pair.first.handover_edge != double_start + handover || pair.second.handover_edge != double_start + handover + 1) begin
        frd_report::fail($sformatf("bench: lane %0d frame starts of edges %0d and %0d did not end a bank 0 and a bank 1 frame",
                                   lane, double_start, double_start + 1));
        continue;
      end
      for (int ch = 0; ch < 256; ch++)
        distinct += pair.first.known[ch] && pair.second.known[ch] && pair.first.words[ch] != pair.second.words[ch];
      if (distinct == 0) begin
        frd_report::fail($sformatf("bench: lane %0d banks of frames %0d and %0d hold no known word that differs", lane,
                                   pair.first.frame, pair.second.frame));
        continue;
      end
      order_pairs.push_back(pair);
      frd_report::note($sformatf("lane %0d frames %0d and %0d handed over at edges %0d and %0d, %0.3f ns after a clk_fr edge",
                                 lane, pair.first.frame, pair.second.frame, double_start + handover,
                                 double_start + handover + 1, pair.phase));
    end

    // pause in the last overrun frame
    env.until_edge(double_start + ORDER_SPACING);
    env.poke(12'h010, 0);
    env.wait_paused(lane_bit);
    stop_traffic(lane_bit);
    env.core_cycles(100);
    check_counters(lane, env.model.counter_exact(lane, COUNT_DROP, clocks.core_edge), 0, 2 * rounds - 1);
    expect_equal($sformatf("lane %0d banks sent", lane), order_banks_seen[lane] - banks_before, 1 + 2 * rounds);
    expect_equal($sformatf("lane %0d double frame starts with both banks sent", lane),
                 order_pairs_done - pairs_before, rounds);
  endtask

  task automatic bank_order();
    env.framer_monitor.ready_always = 1;
    mark_clocks(0);
    order_pairs_done = 0;
    for (int lane = 0; lane < LANES; lane++)
      order_banks_seen[lane] = 0;
    order_watching = 1;
    fork
      watch_bank_order();
    join_none
    bank_order_series(1, 0);
    bank_order_series(4, 1);
    order_watching = 0;
  endtask

  // MEMORY BIST
  task automatic tap_basics();
    bit [3:0] bypass_codes [4] = '{4'b1111, 4'b0101, 4'b0000, 4'b1110};
    bit [3:0] captured_ir;
    bit [63:0] captured;
    env.tap.reset_by_tms();
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("IDCODE selected after reset", captured[31:0], 32'h1FD0_0001);
    env.tap.shift_ir(4'b0001, captured_ir);
    expect_equal("instruction register capture", captured_ir, 4'b0001);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("IDCODE", captured[31:0], 32'h1FD0_0001);
    foreach (bypass_codes[i]) begin
      bit [3:0] code = bypass_codes[i];
      bit [15:0] pattern = 16'($urandom());
      env.tap.shift_ir(code, captured_ir);
      expect_equal("instruction register capture", captured_ir, 4'b0001);
      env.tap.shift_dr(17, {47'b0, 1'b1, pattern}, captured);
      expect_equal($sformatf("BYPASS path of code %b", code), captured[16:0], {pattern, 1'b0});
    end
    env.tap.shift_ir(4'b1001, captured_ir);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("MBIST_STATUS before any run", captured[31:29], 0);
    tap_paused_scans();
  endtask

  function automatic frd_int_list breaks(int first = -1, int second = -1, int third = -1, int fourth = -1);
    frd_int_list list;
    int values [4] = '{first, second, third, fourth};
    foreach (values[i])
      if (values[i] >= 0)
        list.push_back(values[i]);
    return list;
  endfunction

  // Scans through Pause-IR, Exit2-IR, Pause-DR and Exit2-DR: the instruction is loaded and the data register
  // shifts on as if the scan had not stopped.
  task automatic tap_paused_scans();
    bit [3:0] codes [5] = '{4'b1111, 4'b0001, 4'b1001, 4'b0110, 4'b0001};
    int ir_breaks [5][4] = '{'{2, -1, -1, -1}, '{0, -1, -1, -1}, '{1, 3, -1, -1}, '{0, 1, 2, 3}, '{-1, -1, -1, -1}};
    bit [63:0] captured;
    foreach (codes[i]) begin
      bit [15:0] pattern = 16'($urandom());
      env.tap.scan_paused(1, 4, {60'b0, codes[i]}, breaks(ir_breaks[i][0], ir_breaks[i][1], ir_breaks[i][2], ir_breaks[i][3]), i,
                         i % 2 == 0, captured);
      expect_equal($sformatf("instruction register capture through Pause-IR (scan %0d)", i), captured[3:0], 4'b0001);
      case (codes[i])
        4'b0001: begin
          env.tap.scan_paused(0, 32, 64'h0, breaks(0, 5, 16, 31), 2 + i, i == 1, captured);
          expect_equal("IDCODE shifted through Pause-DR", captured[31:0], 32'h1FD0_0001);
          env.tap.shift_dr(32, 64'h0, captured);
          expect_equal("IDCODE after a paused instruction scan", captured[31:0], 32'h1FD0_0001);
        end
        4'b1001: begin
          env.tap.scan_paused(0, 32, 64'h0, breaks(1, 29), 1, 1, captured);
          expect_equal("MBIST_STATUS through Pause-DR before any run", captured[31:29], 0);
        end
        default: begin
          env.tap.scan_paused(0, 17, {47'b0, 1'b1, pattern}, breaks(1, 8, 16), 3, i == 0, captured);
          expect_equal($sformatf("BYPASS path of code %b through Pause-DR", codes[i]), captured[16:0], {pattern, 1'b0});
          env.tap.scan_paused(0, 1, 64'h1, breaks(0), 0, 1, captured);
          expect_equal($sformatf("BYPASS capture of code %b", codes[i]), captured[0], 0);
        end
      endcase
    end
  endtask

  // MBIST_START through the TAP from Test-Logic-Reset; returns the core edge just after its Update-DR
  task automatic tap_start_bist(output longint edge_index, input bit paused = 0);
    bit [3:0] captured_ir;
    bit [63:0] captured;
    env.tap.reset_by_tms();
    if (paused) begin
      env.tap.scan_paused(1, 4, 64'h8, breaks(1, 3), 2, 1, captured);
      env.tap.scan_paused(0, 1, 64'h1, breaks(0), 1, 1, captured);
    end else begin
      env.tap.shift_ir(4'b1000, captured_ir);
      env.tap.shift_dr(1, 64'h1, captured);
    end
    edge_index = clocks.core_edge;
  endtask

  function void bist_requested(longint edge_index);
    env.model.bist_request(edge_index);
    env.scoreboard.run_bits = 0;
  endfunction

  // The loop ends on its condition, not on a break: a break after a wait lost the flag in the simulator.
  task automatic wait_bist_done(longint request_edge, output bit done);
    bit [31:0] status;
    bit seen = 0;
    while (!seen && clocks.core_edge < request_edge + 12000) begin
      env.peek(12'h014, status);
      seen = status[17];
      if (!seen)
        env.core_cycles(40);
    end
    done = seen;
    if (!seen)
      frd_report::fail("memory BIST never reported done");
  endtask

  task automatic bist();
    int frame_length = 700;
    longint request_edge, second_edge, done_edge;
    bit [31:0] value;
    bit [1:0] resp;
    bit [3:0] captured_ir;
    bit [63:0] captured;
    bit done;

    tap_basics();

    configure(6'h07, 24, frame_length);
    start_traffic(6'h07, 24, frame_length);
    env.run_write_clear_of_frames(6'h07, 6'h07);
    env.core_cycles(2 * frame_length);

    // start in mid-drain
    wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 60);
    tap_start_bist(request_edge, 1);
    bist_requested(request_edge);
    env.until_edge(request_edge + 80);
    env.lane_monitor.tc_quiet = 1;
    env.framer_monitor.quiet = 1;

    // refused while BIST runs
    value = 0;
    for (int i = 0; i < 200 && !value[16]; i++)
      env.peek(12'h014, value);
    if (!value[16])
      frd_report::fail("STATUS never showed BIST requested");
    env.peek(12'h010, value);
    expect_equal("RUN during BIST", value, 0);
    env.poke(12'h020, {17'b0, 3'd0, 1'b0, 2'd1, 1'b0, 8'd0});
    env.write(12'h024, 32'h5555_AAAA, resp);
    expect_equal("load during BIST", resp, 2);
    env.read(12'h024, value, resp);
    expect_equal("load read during BIST", resp, 2);
    env.peek(12'h020, value);
    env.write(12'h010, 32'h1, resp);
    expect_equal("resume during BIST", resp, 2);
    env.peek(12'h010, value);

    // a second start is ignored, and the TAP reset leaves the run going
    tap_start_bist(second_edge);
    env.core_cycles(200);
    pulse_tap_reset(2);
    first_tap_access();

    wait_bist_done(request_edge, done);
    done_edge = clocks.core_edge;
    env.model.bist_finished(done_edge, 0);
    env.model.march_pattern();
    env.scoreboard.run_bits = 0;
    env.framer_monitor.bist_done();
    if (done_edge - request_edge > 8000)
      frd_report::fail($sformatf("memory BIST took %0d clk_core cycles", done_edge - request_edge));
    $display("NOTE memory BIST done %0d clk_core cycles after the request", done_edge - request_edge);
    env.peek(12'h014, value);
    env.peek(12'h018, value);
    env.peek(12'h010, value);
    env.tap.shift_ir(4'b1001, captured_ir);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("MBIST_STATUS after the run", captured[31:0], 32'h4000_0000);

    // the banks not drained are gone, the lanes stay paused, and nothing comes out
    env.core_cycles(2 * frame_length);
    env.lane_monitor.tc_quiet = 0;
    env.framer_monitor.quiet = 0;

    // every memory holds the last March background, also the words loaded before
    for (int lane = 0; lane < LANES; lane++)
      for (int target = 0; target < 3; target++)
        expect_march_pattern(lane, target, 5);

    // loads and resumes work again
    for (int lane = 0; lane < 3; lane++)
      env.load_channels(lane, 0, 24);
    for (int lane = 0; lane < 3; lane++)
      env.set_gains(lane, frame_length);
    env.run_write_clear_of_frames(6'h07, 6'h07);
    env.core_cycles(4 * frame_length);
    if (env.framer_monitor.banks_sent == 0)
      frd_report::fail("no bank sent after memory BIST");
    env.run_write_clear_of_frames(6'h00, 6'h07);
    env.wait_paused(6'h07);
    bist_meets_load();
    bist_first_refusal();
  endtask

  // a memory word after BIST, both halves of a reference
  task automatic expect_march_pattern(int lane, int target, int channel);
    bit [31:0] value;
    bit [1:0] resp;
    env.poke(12'h020, env.load_address(lane, target, channel));
    repeat ((target == 0) ? 2 : 1) begin
      env.read(12'h024, value, resp);
      if (resp != 0 || value != 0)
        frd_report::fail($sformatf("lane %0d target %0d channel %0d after memory BIST: word %h, response %0d, expected 0",
                                   lane, target, channel, value, resp));
    end
  endtask

  // MBIST_START against a LOAD_DATA access, swept over the cycles around the Update-DR of the start. An access
  // accepted before Update-DR must answer OKAY and take effect. One accepted well after the request has crossed
  // must answer SLVERR and change nothing. Between the two either is right, as long as the response and the
  // effect agree, and BIST must pass every time.
  bit bist_scan_shifting;

  task automatic bist_meets_load();
    int loaded_lane [12];
    int loaded_target [12];
    int loaded_channel [12];
    for (int i = 0; i < 12; i++) begin
      bit write = (i % 2 == 0);
      int delay = 3 + (i * 5) / 4;
      int lane = i % LANES;
      int target = i % 3;
      int channel = $urandom_range(0, 255);
      longint request_edge;
      realtime update_time;
      bit [31:0] value;
      bit [1:0] resp;
      bit done;

      env.poke(12'h020, env.load_address(lane, target, channel));
      env.poke(12'h024, $urandom());
      env.poke(12'h020, env.load_address(lane, target, channel));
      loaded_lane[i] = lane;
      loaded_target[i] = target;
      loaded_channel[i] = channel;
      env.scoreboard.bist_race_from = clocks.core_edge;
      env.scoreboard.bist_race_until = clocks.core_edge + 400;
      bist_scan_shifting = 0;
      fork
        tap_start_bist_marked(update_time, request_edge);
        begin
          wait (bist_scan_shifting);
          env.core_cycles(delay);
          if (write)
            env.write(12'h024, $urandom(), resp, 4'($urandom_range(1, 15)));
          else
            env.read(12'h024, value, resp);
        end
      join
      bist_requested(request_edge);
      env.scoreboard.bist_race_until = clocks.core_edge;
      frd_report::note($sformatf("LOAD_DATA %s accepted %0.1f clk_core cycles after the MBIST_START Update-DR: %s",
                                 write ? "write" : "read", (env.scoreboard.load_accept_time - update_time) / clocks.core_period,
                                 resp == 0 ? "OKAY" : "SLVERR"));
      if (env.scoreboard.load_accept_time <= update_time && resp != 0)
        frd_report::fail("LOAD_DATA accepted before the MBIST_START Update-DR answered SLVERR");
      if (env.scoreboard.load_accept_time > update_time + 40.0 + 12 * clocks.core_period && resp == 0)
        frd_report::fail("LOAD_DATA accepted 12 cycles after the MBIST_START request crossed answered OKAY");
      env.peek(12'h020, value);
      wait_bist_done(request_edge, done);
      env.model.bist_finished(clocks.core_edge, 0);
      env.model.march_pattern();
      env.scoreboard.run_bits = 0;
      env.scoreboard.bist_race_from = -1;
      env.scoreboard.bist_race_until = -1;
      env.framer_monitor.bist_done();
      env.peek(12'h014, value);
      env.peek(12'h018, value);
      check_mbist_status(32'h4000_0000);
    end

    // each word loaded before a run was overwritten by it
    for (int i = 0; i < 12; i++)
      expect_march_pattern(loaded_lane[i], loaded_target[i], loaded_channel[i]);
  endtask

  // MBIST_START with bist_scan_shifting raised two jtag_tck cycles ahead of its Update-DR, after idle_cycles in
  // Run-Test/Idle
  task automatic tap_start_bist_marked(output realtime update_time, output longint request_edge,
                                       input int idle_cycles = 0);
    bit [3:0] captured_ir;
    bit tdo;
    env.tap.reset_by_tms();
    env.tap.idle(idle_cycles);
    env.tap.shift_ir(4'b1000, captured_ir);
    env.tap.move(1);
    env.tap.move(0);
    env.tap.move(0);
    bist_scan_shifting = 1;
    env.tap.clock(1, 1, tdo);
    env.tap.move(1);
    update_time = $realtime;
    env.tap.move(0);
    request_edge = clocks.core_edge;
  endtask

  // FIRST REFUSAL
  // The first cycle in which BIST refuses a LOAD_DATA write, a RUN write that sets a bit and a LOAD_DATA read.
  // Each try starts a run with a witness accepted at edge m - 2 and the access at m: a STATUS read beside each
  // write, and a RUN write that resumes lane 5 beside the read. A try lands when the witness saw no BIST and
  // the access was refused.
  // Without wire delays the register block first sees BIST at the first axi_aclk edge after Update-DR plus a
  // fixed delay, whatever the phase of the clocks. The delay starts out bounded by the interface's 12 clk_core
  // cycles and one jtag_tck cycle, and every try narrows the bounds. Where 0 to 4 idle jtag_tck cycles before the
  // scan can place the Update-DR so that the whole range lies between m - 2 and m, the try starts there and must
  // land. Until then m - 1 is put nearest the middle of the range, which at least halves it on a miss. An
  // Update-DR cycle with a jtag_tck edge at the time of a clk_core edge is skipped, since the simulator orders
  // such edges.
  localparam int START_TO_UPDATE = 21;     // jtag_tck cycles from the start of tap_start_bist_marked to Update-DR

  realtime edge_base;                      // time of clk_core edge edge_base_index, an axi_aclk edge
  longint edge_base_index;
  realtime edge_period;

  function realtime edge_time(longint edge_index);
    return edge_base + (edge_index - edge_base_index) * edge_period;
  endfunction

  // the axi_aclk edge nearest to a time
  function longint nearest_aclk_edge(realtime at);
    longint edge_index = edge_base_index + 2 * longint'($floor((at - edge_base) / (2 * edge_period) + 0.5));
    return edge_index;
  endfunction

  function bit at_core_edge(realtime at);
    real cycles = (at - edge_base) / edge_period;
    real apart = (cycles - $floor(cycles + 0.5)) * edge_period;
    return apart < 0.0005 && apart > -0.0005;
  endfunction

  task automatic bist_first_refusal();
    string names [3] = '{"LOAD_DATA write", "RUN write", "LOAD_DATA read"};
    realtime delay_low, delay_high;       // BIST shows at the first axi_aclk edge after Update-DR plus a delay in [low, high)
    bit consistent = 1;

    @(posedge env.axi_vif.aclk);
    edge_base_index = clocks.tick_edge;
    edge_base = clocks.tick_edge_time;
    @(posedge env.axi_vif.aclk);
    edge_period = (clocks.tick_edge_time - edge_base) / (clocks.tick_edge - edge_base_index);
    delay_low = -2 * edge_period;
    delay_high = 40.0 + 12 * edge_period;

    for (int kind = 0; kind < 3 && consistent; kind++) begin
      bit landed = 0;
      for (int attempt = 0; attempt < 8 && !landed && consistent; attempt++) begin
        frd_axi_txn txn;
        longint request_edge, target;
        realtime start_time, planned_update, update_time, witness_time;
        realtime best_error = 1.0e9;
        realtime error;
        string outcome;
        string sure = " (sure to land)";
        int idle = -1;
        bit certain = 0;
        bit witness_busy, refused, done;
        bit [31:0] value;

        env.poke(12'h020, env.load_address(3, kind, $urandom_range(0, 255)));
        case (kind)
          0: txn = env.pair_part(12'h024, $urandom(), 12'h014, 1, 0, 4'($urandom_range(1, 15)));
          1: txn = env.pair_part(12'h010, 32'h20, 12'h014, 1, 0);
          default: txn = env.pair_part(12'h010, 32'h20, 12'h024, 0, 1);
        endcase

        // Update-DR and edge m: a sure landing if one fits, else m - 1 nearest the middle of the bounds
        @(posedge env.tap_vif.tck);
        start_time = $realtime;
        for (int k = 0; k < 5; k++) begin
          realtime update = start_time + (START_TO_UPDATE + k) * 40.0;
          longint edge_index;
          if (at_core_edge(update) || at_core_edge(update + 20.0) || at_core_edge(update + 40.0))
            continue;
          edge_index = nearest_aclk_edge(update + delay_high);
          if (edge_time(edge_index) < update + delay_high + 0.001)
            edge_index += 2;
          if (edge_time(edge_index - 2) <= update + delay_low - 0.001) begin
            idle = k;
            target = edge_index;
            certain = 1;
            break;
          end
          edge_index = nearest_aclk_edge(update + (delay_low + delay_high) / 2 + edge_period);
          error = edge_time(edge_index - 1) - update - (delay_low + delay_high) / 2;
          if (error < 0)
            error = -error;
          if (error < best_error) begin
            best_error = error;
            idle = k;
            target = edge_index;
          end
        end
        planned_update = start_time + (START_TO_UPDATE + idle) * 40.0;
        witness_time = edge_time(target - 2);

        env.scoreboard.bist_race_from = clocks.core_edge;
        env.scoreboard.bist_race_until = clocks.core_edge + 400;
        bist_scan_shifting = 0;
        fork
          tap_start_bist_marked(update_time, request_edge, idle);
          begin
            // An idle driver given the pair at edge m - 6 has its halves accepted at m - 2 and m. BIST may show
            // in STATUS from here on, so the model stops judging those bits.
            while (clocks.tick_edge < target - 6)
              @(posedge env.axi_vif.aclk);
            bist_requested(clocks.tick_edge);
            env.send(txn);
          end
        join

        // a RUN write that went through resumed lane 5 in the model, and BIST pauses it again
        bist_requested(request_edge);
        env.scoreboard.bist_race_until = clocks.core_edge;
        witness_busy = (kind < 2) ? txn.rdata[16] : txn.write_resp == 2;
        refused = (kind < 2) ? txn.write_resp == 2 : txn.resp == 2;
        if (update_time > planned_update + 0.001 || update_time < planned_update - 0.001) begin
          frd_report::fail($sformatf("bench: Update-DR at %0.3f ns, planned at %0.3f ns", update_time, planned_update));
          consistent = 0;
        end else if (kind < 2 && (txn.accept_edge != target - 2 || txn.write_edge != target) ||
            kind == 2 && (txn.write_edge != target - 2 || txn.accept_edge != target))
          frd_report::fail($sformatf("bench: %s try accepted at edges %0d and %0d, not %0d and %0d", names[kind],
                                     txn.write_edge, txn.accept_edge, target - 2, target));
        else if (witness_busy && !refused)
          frd_report::fail($sformatf("%s accepted at edge %0d, after BIST was seen at edge %0d", names[kind], target,
                                     target - 2));
        else if (!witness_busy && witness_time > update_time + 40.0 + 12 * edge_period)
          frd_report::fail($sformatf("BIST not seen %0.1f clk_core cycles after the MBIST_START Update-DR",
                                     (witness_time - update_time) / edge_period));
        else begin
          // narrow the delay to what this try saw
          if (witness_busy && delay_high > witness_time - update_time)
            delay_high = witness_time - update_time;
          if (!witness_busy && delay_low < witness_time - update_time)
            delay_low = witness_time - update_time;
          if (refused && delay_high > edge_time(target) - update_time)
            delay_high = edge_time(target) - update_time;
          if (!refused && delay_low < edge_time(target) - update_time)
            delay_low = edge_time(target) - update_time;
          landed = !witness_busy && refused;
          outcome = landed ? "refused at the first edge of BIST" : witness_busy ? "BIST seen before" : "accepted";
          frd_report::note($sformatf("%s try %0d%s at edge %0d, %0.1f clk_core cycles after the MBIST_START Update-DR: %s, delay now %0.3f to %0.3f ns",
                                     names[kind], attempt + 1, certain ? sure : "", target,
                                     (edge_time(target) - update_time) / edge_period, outcome, delay_low, delay_high));
          if (certain && !landed || delay_low >= delay_high) begin
            frd_report::fail($sformatf("%s try %0d: the tries disagree on the first edge of BIST after Update-DR",
                                       names[kind], attempt + 1));
            consistent = 0;
          end
        end

        wait_bist_done(request_edge, done);
        env.model.bist_finished(clocks.core_edge, 0);
        env.model.march_pattern();
        env.scoreboard.run_bits = 0;
        env.scoreboard.bist_race_from = -1;
        env.scoreboard.bist_race_until = -1;
        env.framer_monitor.bist_done();
        env.peek(12'h014, value);
        check_mbist_status(32'h4000_0000);
      end
      if (!landed)
        frd_report::fail($sformatf("no try met the first cycle in which BIST refuses a %s", names[kind]));
    end
  endtask

  // RUN WRITES AGAINST A BIST START
  // Every lane runs with RUN at 0x3F when MBIST_START is shifted in. RUN writes with byte 0 unselected go back to
  // back from a few cycles before its Update-DR, so that one of them meets the axi_aclk edge where the request
  // first shows in the register block. None of them sets a bit, so each must answer OKAY. Each BIST run moves the
  // writes on by one axi_aclk cycle, until every axi_aclk edge from 4 clk_core edges before the first one after
  // Update-DR to 20 after it has taken a write, which is past the interface's bound for the request. While BIST
  // is on, a write that sets a bit in byte 0 must answer SLVERR and change nothing, and one with byte 0 at 0
  // must answer OKAY.
  localparam int RUN_CHAIN = 8;

  task automatic bist_run_write();
    int offsets [int];                    // edges after the first axi_aclk edge after Update-DR that took a write
    int runs = 1;
    int spacing = 0;
    bit [3:0] set_strobes [3] = '{4'hF, 4'h1, 4'h3};
    bit [31:0] set_data [3] = '{32'h0000_003F, 32'h0000_0001, 32'h0000_0120};

    @(posedge env.axi_vif.aclk);
    edge_base_index = clocks.tick_edge;
    edge_base = clocks.tick_edge_time;
    @(posedge env.axi_vif.aclk);
    edge_period = (clocks.tick_edge_time - edge_base) / (clocks.tick_edge - edge_base_index);

    for (int run = 0; run < runs; run++) begin
      frd_axi_txn parts [$];
      longint request_edge, first_edge, first_accept;
      realtime start_time, planned_update, update_time;
      int idle = 0;
      bit [31:0] value;
      bit [1:0] resp;
      bit done;

      // every lane running, past its frame start
      env.write(12'h010, 32'h3F, resp);
      expect_equal("response of RUN 0x3F with no BIST", resp, 0);
      for (int lane = 0; lane < LANES; lane++)
        env.channelizer.extra_starts[lane].put(clocks.core_edge + 30);
      env.until_edge(clocks.core_edge + 60);
      env.peek(12'h014, value);
      expect_equal("STATUS paused and waiting bits before BIST", value & 32'h3F3F, 0);
      env.peek(12'h010, value);
      expect_equal("RUN before BIST", value, 32'h3F);

      // Update-DR away from every clk_core edge, and the first write 6 to 2 edges before the first axi_aclk edge
      // after it
      @(posedge env.tap_vif.tck);
      start_time = $realtime;
      for (int k = 4; k >= 0; k--) begin
        realtime update = start_time + (START_TO_UPDATE + k) * 40.0;
        if (!at_core_edge(update) && !at_core_edge(update + 20.0) && !at_core_edge(update + 40.0))
          idle = k;
      end
      planned_update = start_time + (START_TO_UPDATE + idle) * 40.0;
      first_edge = nearest_aclk_edge(planned_update);
      if (edge_time(first_edge) < planned_update)
        first_edge += 2;
      first_accept = first_edge - 6 + 2 * run;
      repeat (RUN_CHAIN)
        parts.push_back(env.write_part(12'h010, $urandom(), 4'b1110));

      // An idle driver given the chain at an axi_aclk edge has its first write accepted 4 clk_core edges later.
      // The model pauses the lanes from there on, which is safe because they take no sample.
      fork
        tap_start_bist_marked(update_time, request_edge, idle);
        begin
          while (clocks.tick_edge < first_accept - 4)
            @(posedge env.axi_vif.aclk);
          bist_requested(clocks.tick_edge);
          env.chain(parts);
        end
      join
      if (update_time > planned_update + 0.001 || update_time < planned_update - 0.001)
        frd_report::fail($sformatf("bench: Update-DR at %0.3f ns, planned at %0.3f ns", update_time, planned_update));
      if (parts[0].accept_edge != first_accept)
        frd_report::fail($sformatf("bench: first RUN write accepted at edge %0d, planned at %0d", parts[0].accept_edge,
                                   first_accept));
      foreach (parts[i]) begin
        int offset = int'(parts[i].accept_edge - first_edge);
        offsets[offset] = 1;
        if (parts[i].resp != 0)
          frd_report::fail($sformatf("RUN write of %h with strobes 1110 accepted at edge %0d, %0d clk_core edges from the first axi_aclk edge after the MBIST_START Update-DR: response %0d, expected OKAY (0)",
                                     parts[i].data, parts[i].accept_edge, offset, parts[i].resp));
      end
      frd_report::note($sformatf("BIST run %0d: RUN writes accepted from %0d to %0d clk_core edges after the first axi_aclk edge after Update-DR",
                                 run + 1, parts[0].accept_edge - first_edge, parts[RUN_CHAIN - 1].accept_edge - first_edge));
      if (run == 0) begin
        spacing = int'(parts[1].accept_edge - parts[0].accept_edge);
        runs = (spacing + 1) / 2;
        frd_report::note($sformatf("RUN writes chained %0d clk_core edges apart, %0d BIST runs", spacing, runs));
      end

      // refused and accepted RUN writes while BIST is requested
      env.peek(12'h014, value);
      expect_equal("STATUS BIST requested after the RUN writes", value[16], 1);
      env.write(12'h010, set_data[run % 3], resp, set_strobes[run % 3]);
      expect_equal($sformatf("response of RUN %h with strobes %b during BIST", set_data[run % 3], set_strobes[run % 3]),
                   resp, 2);
      env.peek(12'h010, value);
      expect_equal("RUN after a refused write during BIST", value, 0);
      env.write(12'h010, {24'($urandom()), 8'h00}, resp, 4'hF);
      expect_equal("response of a RUN write with byte 0 at 0 during BIST", resp, 0);
      env.wait_paused(6'h3F);
      env.lane_monitor.tc_quiet = 1;
      env.framer_monitor.quiet = 1;

      // again once the engines run
      env.until_edge(request_edge + 1500);
      env.write(12'h010, 32'(1 << (run % LANES)), resp, 4'h1);
      expect_equal("response of a RUN write that resumes one lane during BIST", resp, 2);
      env.write(12'h010, $urandom() & 32'hFFFF_FF00, resp, 4'($urandom_range(1, 15)));
      expect_equal("response of a RUN write with byte 0 at 0 while the engines run", resp, 0);
      env.peek(12'h010, value);
      expect_equal("RUN while the engines run", value, 0);

      wait_bist_done(request_edge, done);
      env.model.bist_finished(clocks.core_edge, 0);
      env.model.march_pattern();
      env.scoreboard.run_bits = 0;
      env.framer_monitor.bist_done();
      env.lane_monitor.tc_quiet = 0;
      env.framer_monitor.quiet = 0;
      env.peek(12'h010, value);
      expect_equal("RUN after BIST", value, 0);
      env.peek(12'h014, value);
      expect_equal("STATUS paused bits after BIST", value[5:0], 6'h3F);
      check_mbist_status(32'h4000_0000);
    end

    for (int offset = -4; offset <= 20; offset += 2)
      if (!offsets.exists(offset))
        frd_report::fail($sformatf("bench: no RUN write accepted %0d clk_core edges from the first axi_aclk edge after Update-DR",
                                   offset));
  endtask

  task automatic check_mbist_status(bit [31:0] expected);
    bit [3:0] captured_ir;
    bit [63:0] captured;
    env.tap.shift_ir(4'b1001, captured_ir);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("MBIST_STATUS after the run", captured[31:0], expected);
  endtask

  // TCK STOPPED IN RUN-TEST/IDLE
  // The host stops jtag_tck in Run-Test/Idle after each MBIST_START Update-DR and lets it run again only after the
  // run has ended. The stop comes at the edge from Update-DR or one edge later, and the core shows BIST running
  // between the two, so the TAP may see nothing of the run or only its first cycle. TCK comes back with a data
  // scan alone, with an instruction scan first, and after an MBIST_STATUS scan and a second stop.
  task automatic bist_tck_stop();
    string restarts [4] = '{"first start", "data scan alone", "instruction scan", "data scan after a stop in Run-Test/Idle"};
    int stop_edges [4] = '{0, 1, 0, 1};
    string stops [2] = '{"TCK stopped on entering Run-Test/Idle", "TCK stopped one edge later"};
    bit [3:0] captured_ir;
    bit [63:0] captured;

    env.tap.reset_by_tms();
    foreach (restarts[run]) begin
      string name = $sformatf("run %0d (%s, %s)", run + 1, restarts[run], stops[stop_edges[run]]);
      longint request_edge;
      bit [31:0] value;
      bit started;

      // restart and MBIST_START
      env.tap.restart_tck();
      if (run == 3) begin
        check_mbist_status(32'h4000_0000);
        env.tap.shift_ir(4'b1000, captured_ir);
        env.tap.stop_tck(0);
        env.core_cycles(50);
        env.tap.restart_tck();
      end else if (run != 1)
        env.tap.shift_ir(4'b1000, captured_ir);
      env.tap.shift_dr(1, 64'h1, captured);
      request_edge = clocks.core_edge;
      bist_requested(request_edge);
      env.tap.stop_tck(stop_edges[run]);

      expect_bist_start(name, env.tap.update_time, value, started);
      if (started) begin
        while (value[16] && clocks.core_edge < request_edge + 12000) begin
          env.core_cycles(40);
          env.peek(12'h014, value);
        end
        if (value[16])
          frd_report::fail($sformatf("%s: memory BIST not done 12000 clk_core cycles after the request", name));
        else begin
          $display("NOTE %s: memory BIST done %0d clk_core cycles after the request", name, clocks.core_edge - request_edge);
          expect_equal($sformatf("%s: STATUS after the run", name), value, 32'h0002_003F);
          env.model.bist_finished(clocks.core_edge, 0);
          env.model.march_pattern();
          env.scoreboard.run_bits = 0;
          env.framer_monitor.bist_done();
          env.peek(12'h018, value);
          expect_equal($sformatf("%s: BIST_FAIL after the run", name), value, 0);
        end
      end
    end

    env.tap.restart_tck();
    check_mbist_status(32'h4000_0000);

    tck_stop_second_start();
    tck_stop_core_reset();
    tck_stop_start_in_reset();
    tck_stop_start_in_later_reset();
  endtask

  // SECOND START DURING A RUN
  // From the Update-DR of MBIST_START the TAP goes straight on to a second data scan with a 1, and leaves its
  // Update-DR five jtag_tck edges after the first. The run is running by then, so the second start must be
  // ignored, both with jtag_tck stopped in Run-Test/Idle until the run has ended and with jtag_tck running on.
  task automatic tck_stop_second_start();
    string names [2] = '{"two starts 5 jtag_tck edges apart, TCK stopped after the second",
                         "two starts 5 jtag_tck edges apart, TCK running"};
    bit [3:0] captured_ir;

    foreach (names[variant]) begin
      bit [63:0] data [$] = '{64'h1, 64'h1};
      bit [63:0] captured [$];
      realtime updates [$];
      longint request_edge;
      bit [31:0] value;
      bit [31:0] word;
      bit started;

      env.tap.shift_ir(4'b1000, captured_ir);
      request_edge = clocks.core_edge;
      bist_requested(request_edge);
      env.tap.shift_dr_chain(1, data, captured, updates);
      if (variant == 0)
        env.tap.stop_tck(0);
      expect_bist_start(names[variant], updates[0], value, started);
      if (!started)
        return;
      finish_bist(names[variant], request_edge);

      // no second run, also once TCK runs again
      load_witness(names[variant], 0, 7, word);
      env.tap.restart_tck();
      fork
        begin
          env.tap.idle(8);
          expect_mbist_capture($sformatf("%s: MBIST_STATUS after the run", names[variant]), 32'h4000_0000);
        end
        expect_no_bist(names[variant], 2000);
      join
      check_witness(names[variant], 0, 7, word);
    end
  endtask

  // CORE RESET IN A RUN WITH TCK STOPPED
  // jtag_tck stops at the edge from Update-DR, so the TAP still holds its request when rst_core_n cuts the run
  // short. No run may follow until the next MBIST_START, neither while jtag_tck stands still nor once it runs
  // again. The next start must then run as usual.
  task automatic tck_stop_core_reset();
    string name = "core reset in a run, TCK stopped";
    string next_name = "first start after a core reset in a run";
    int delay = $urandom_range(100, 4000);
    int length = $urandom_range(16, 24);
    bit [3:0] captured_ir;
    bit [63:0] captured;
    longint request_edge;
    bit [31:0] value;
    bit [31:0] word;
    bit started;

    env.tap.shift_ir(4'b1000, captured_ir);
    env.tap.shift_dr(1, 64'h1, captured);
    request_edge = clocks.core_edge;
    bist_requested(request_edge);
    env.tap.stop_tck(0);
    expect_bist_start(name, env.tap.update_time, value, started);
    if (!started)
      return;

    // The reset ends the run, so the model forgets what the run had written.
    frd_report::note($sformatf("%s: rst_core_n low for %0d clk_core cycles, %0d cycles after STATUS showed the run",
                               name, length, delay));
    env.core_cycles(delay);
    pulse_core_reset(length);
    forget_memories(0);
    load_witness(name, 1, 9, word);
    expect_no_bist($sformatf("%s, TCK still stopped", name), 8000);

    env.tap.restart_tck();
    fork
      begin
        env.tap.idle(8);
        expect_mbist_capture($sformatf("%s: MBIST_STATUS once TCK runs again", name), 32'h0000_0000);
      end
      expect_no_bist($sformatf("%s, TCK running again", name), 2000);
    join
    check_witness(name, 1, 9, word);

    // the next start runs
    env.tap.shift_ir(4'b1000, captured_ir);
    env.tap.shift_dr(1, 64'h1, captured);
    request_edge = clocks.core_edge;
    bist_requested(request_edge);
    expect_bist_start(next_name, env.tap.update_time, value, started);
    if (!started)
      return;
    finish_bist(next_name, request_edge);
    expect_mbist_capture($sformatf("%s: MBIST_STATUS after the run", next_name), 32'h4000_0000);
  endtask

  // START DURING A CORE RESET
  // The Update-DR of MBIST_START comes while rst_core_n is low, and jtag_tck stops at the edge from it. The run
  // starts once the core leaves reset and runs exactly once, also after jtag_tck runs again. The reset is long
  // enough to hold the whole data scan.
  task automatic tck_stop_start_in_reset();
    string name = "start during a core reset, TCK stopped";
    bit [3:0] captured_ir;
    bit [63:0] captured;
    realtime release_time;
    longint request_edge;
    bit [31:0] value;
    bit [31:0] word;
    bit started;
    bit update_in_reset;

    env.tap.shift_ir(4'b1000, captured_ir);
    fork
      pulse_core_reset(48);
      begin
        @(negedge clocks.rst_core_n);
        env.tap.shift_dr(1, 64'h1, captured);
        env.tap.stop_tck(0);
        update_in_reset = !clocks.rst_core_n;
        request_edge = clocks.core_edge;
        bist_requested(request_edge);
        if (update_in_reset)
          @(posedge clocks.rst_core_n);
        release_time = $realtime;
      end
    join
    if (!update_in_reset)
      frd_report::fail($sformatf("bench: %s: rst_core_n rose before the edge from Update-DR", name));
    expect_bist_after_reset(name, release_time, value, started);
    if (!started)
      return;
    finish_bist(name, request_edge);

    load_witness(name, 2, 11, word);
    env.tap.restart_tck();
    fork
      begin
        env.tap.idle(8);
        expect_mbist_capture($sformatf("%s: MBIST_STATUS after the run", name), 32'h4000_0000);
      end
      expect_no_bist($sformatf("%s, after the run", name), 2000);
    join
    check_witness(name, 2, 11, word);
  endtask

  // START DURING A CORE RESET AFTER A STOP
  // jtag_tck stops one edge after the edge from Update-DR, so the TAP still holds the request of the run when
  // rst_core_n goes low. The first reset comes during that run and the second after the run that follows it. A
  // few clk_core cycles into each reset, jtag_tck runs just long enough for the TAP to end the old handshake and
  // take a new MBIST_START, then stops again in the same way. Each new start must run once the core leaves reset
  // with jtag_tck stopped, and exactly once.
  task automatic tck_stop_start_in_later_reset();
    string names [2] = '{"start in a core reset during a run, TCK stopped",
                         "start in a core reset after a run, TCK stopped"};
    bit [3:0] captured_ir;
    bit [63:0] captured;
    longint request_edge;
    bit [31:0] value;
    bit [31:0] word;
    bit started;

    // first run
    env.tap.shift_ir(4'b1000, captured_ir);
    env.tap.shift_dr(1, 64'h1, captured);
    request_edge = clocks.core_edge;
    bist_requested(request_edge);
    env.tap.stop_tck(1);
    expect_bist_start(names[0], env.tap.update_time, value, started);
    if (!started)
      return;

    foreach (names[variant]) begin
      int delay = variant == 0 ? $urandom_range(100, 4000) : $urandom_range(0, 400);
      int length = $urandom_range(300, 500);
      int restart_delay = $urandom_range(2, 10);
      int idle_cycles = $urandom_range(0, 12);
      realtime first_edge_time;
      realtime release_time;
      int update_edge;
      bit update_in_reset;

      frd_report::note($sformatf("%s: rst_core_n low for %0d clk_core cycles, %0d cycles after STATUS showed the run %s, TCK restarted %0d cycles into the reset, %0d idle jtag_tck cycles before the data scan",
                                 names[variant], length, delay, variant == 0 ? "start" : "end", restart_delay,
                                 idle_cycles));
      env.core_cycles(delay);
      if (variant == 0) begin
        env.peek(12'h014, value);
        if (!value[16]) begin
          frd_report::fail($sformatf("bench: %s: the run ended before the core reset", names[variant]));
          return;
        end
      end

      // restart, MBIST_START and stop inside the reset
      fork
        pulse_core_reset(length);
        begin
          @(negedge clocks.rst_core_n);
          env.core_cycles(restart_delay);
          if (variant == 0)
            forget_memories(0);
          env.tap.restart_tck();
          @(posedge clocks.jtag_tck);
          first_edge_time = $realtime;
          env.tap.idle(idle_cycles);
          env.tap.shift_dr(1, 64'h1, captured);
          env.tap.stop_tck(1);
          update_in_reset = !clocks.rst_core_n;
          update_edge = $rtoi((env.tap.update_time - first_edge_time) / 40.0 + 0.5) + 1;
          request_edge = clocks.core_edge;
          bist_requested(request_edge);
          if (update_in_reset)
            @(posedge clocks.rst_core_n);
          release_time = $realtime;
        end
      join
      if (!update_in_reset)
        frd_report::fail($sformatf("bench: %s: rst_core_n rose before the stop after Update-DR", names[variant]));
      if (update_edge < 5)
        frd_report::fail($sformatf("bench: %s: Update-DR at jtag_tck edge %0d after the restart, expected 5 or later",
                                   names[variant], update_edge));

      // the new start runs to its end with TCK stopped
      expect_bist_after_reset(names[variant], release_time, value, started);
      if (!started)
        return;
      finish_bist(names[variant], request_edge);
    end

    // no further run once TCK runs again
    load_witness(names[1], 3, 13, word);
    env.tap.restart_tck();
    fork
      begin
        env.tap.idle(8);
        expect_mbist_capture($sformatf("%s: MBIST_STATUS after the run", names[1]), 32'h4000_0000);
      end
      expect_no_bist($sformatf("%s, after the run", names[1]), 2000);
    join
    check_witness(names[1], 3, 13, word);
  endtask

  function void expect_word(string what, bit [31:0] seen, bit [31:0] expected);
    if (seen != expected)
      frd_report::fail($sformatf("%s: %h, expected %h", what, seen, expected));
  endfunction

  task automatic expect_mbist_capture(string what, bit [31:0] expected);
    bit [3:0] captured_ir;
    bit [63:0] captured;
    env.tap.shift_ir(4'b1001, captured_ir);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_word(what, captured[31:0], expected);
  endtask

  // The end of a run: STATUS and BIST_FAIL are checked, and the model takes the March pattern.
  task automatic finish_bist(string name, longint request_edge);
    bit [31:0] value;
    env.peek(12'h014, value);
    while (value[16] && clocks.core_edge < request_edge + 12000) begin
      env.core_cycles(40);
      env.peek(12'h014, value);
    end
    if (value[16]) begin
      frd_report::fail($sformatf("%s: memory BIST not done 12000 clk_core cycles after the request", name));
      return;
    end
    frd_report::note($sformatf("%s: memory BIST done %0d clk_core cycles after the request", name,
                               clocks.core_edge - request_edge));
    expect_word($sformatf("%s: STATUS after the run", name), value, 32'h0002_003F);
    env.model.bist_finished(clocks.core_edge, 0);
    env.model.march_pattern();
    env.scoreboard.run_bits = 0;
    env.framer_monitor.bist_done();
    env.peek(12'h018, value);
    expect_word($sformatf("%s: BIST_FAIL after the run", name), value, 0);
  endtask

  // STATUS is read every 40 clk_core cycles over the given span and must never show BIST requested. A run that
  // starts anyway is reported, waited out and taken into the model, so that the later steps start from a
  // finished run.
  task automatic expect_no_bist(string name, int cycles);
    longint first_edge = clocks.core_edge;
    bit [31:0] value;
    bit seen = 0;
    while (!seen && clocks.core_edge < first_edge + cycles) begin
      env.peek(12'h014, value);
      seen = value[16];
      if (!seen)
        env.core_cycles(40);
    end
    if (seen) begin
      longint edge_index = clocks.core_edge;
      frd_report::fail($sformatf("%s: STATUS %h %0d clk_core cycles into a stretch with no MBIST_START, expected bit 16 (BIST requested) low for %0d cycles",
                                 name, value, edge_index - first_edge, cycles));
      bist_requested(edge_index);
      finish_bist($sformatf("%s, run with no MBIST_START", name), edge_index);
    end
  endtask

  // A start asked for in a core reset must show within the bound of a start, counted from the release.
  task automatic expect_bist_after_reset(string name, realtime release_time, output bit [31:0] value, output bit started);
    realtime deadline = release_time + 40.0 + 12 * clocks.core_period;
    realtime accept_time = 0;
    started = 0;
    while (!started && accept_time <= deadline) begin
      frd_axi_txn txn = new(AXI_READ, 12'h014);
      env.send(txn);
      accept_time = clocks.tick_edge_time - (clocks.tick_edge - txn.accept_edge) * clocks.core_period;
      value = txn.rdata;
      started = value[16];
    end
    if (!started)
      frd_report::fail($sformatf("%s: STATUS %h at a read %0.1f clk_core cycles after rst_core_n rose, expected bit 16 (BIST requested) within 12 clk_core cycles and one jtag_tck cycle",
                                 name, value, (accept_time - release_time) / clocks.core_period));
    else
      frd_report::note($sformatf("%s: BIST requested at a read %0.1f clk_core cycles after rst_core_n rose", name,
                                 (accept_time - release_time) / clocks.core_period));
  endtask

  // A loop-state word is loaded while no BIST runs and read back later, to show that no run has cleared it.
  task automatic load_witness(string name, int lane, int channel, output bit [31:0] word);
    bit [1:0] resp;
    word = $urandom() | 32'h1;
    env.poke(12'h020, env.load_address(lane, 1, channel));
    env.write(12'h024, word, resp);
    expect_equal($sformatf("%s: response of a load with no BIST", name), resp, 0);
  endtask

  task automatic check_witness(string name, int lane, int channel, bit [31:0] word);
    bit [31:0] value;
    bit [1:0] resp;
    env.poke(12'h020, env.load_address(lane, 1, channel));
    env.read(12'h024, value, resp);
    if (resp != 0 || value != word)
      frd_report::fail($sformatf("%s: lane %0d state A channel %0d read back as %h with response %0d, expected %h with OKAY (0)",
                                 name, lane, channel, value, resp, word));
  endtask

  // STATUS is read until it shows BIST requested, which must hold for every read accepted later than 12 clk_core
  // cycles and one jtag_tck cycle after Update-DR.
  task automatic expect_bist_start(string name, realtime update_time, output bit [31:0] value, output bit started);
    realtime deadline = update_time + 40.0 + 12 * clocks.core_period;
    realtime accept_time = 0;
    started = 0;
    while (!started && accept_time <= deadline) begin
      frd_axi_txn txn = new(AXI_READ, 12'h014);
      env.send(txn);
      accept_time = clocks.tick_edge_time - (clocks.tick_edge - txn.accept_edge) * clocks.core_period;
      value = txn.rdata;
      started = value[16];
    end
    if (!started)
      frd_report::fail($sformatf("%s: STATUS %h at a read %0.1f clk_core cycles after the MBIST_START Update-DR, expected bit 16 (BIST requested) within 12 clk_core cycles and one jtag_tck cycle",
                                 name, value, (accept_time - update_time) / clocks.core_period));
    else
      frd_report::note($sformatf("%s: BIST requested at a read %0.1f clk_core cycles after the MBIST_START Update-DR",
                                 name, (accept_time - update_time) / clocks.core_period));
  endtask

  // RESETS
  task automatic recover(bit [5:0] lanes, int channels, int frame_length);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        env.reload_lost(lane, 0, channels);
        env.set_gains(lane, frame_length);
      end
    env.run_write_clear_of_frames(lanes, lanes);
  endtask

  task automatic reset_core();
    int frame_length = 900;
    bit [31:0] value;
    configure(6'h03, 24, frame_length);
    start_traffic(6'h03, 24, frame_length);
    env.run_write_clear_of_frames(6'h03, 6'h03);
    env.core_cycles(2 * frame_length);

    // alone, in mid-traffic and mid-drain
    wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 100);
    pulse_core_reset(16 + $urandom_range(0, 8));
    env.peek(12'h010, value);
    env.peek(12'h014, value);
    env.peek(env.lane_register(0, 12'h04), value);
    env.peek(env.lane_register(1, 12'h0C), value);
    recover(6'h03, 24, frame_length);
    env.core_cycles(2 * frame_length);

    // in each cycle of the bank hand-over, samples kept out of the pipeline
    for (int i = 0; i < 8; i++) begin
      longint start = env.next_frame_start(0, clocks.core_edge + 120);
      quiet_samples(0, start - 2, 32);
      quiet_samples(1, start - 2, 32);
      env.until_edge(start + 19 + i);
      pulse_core_reset(16);
      recover(6'h03, 24, frame_length);
      env.core_cycles(frame_length);
    end

    // in each cycle of the acknowledge after a drain
    for (int i = 0; i < 6; i++) begin
      longint sent = env.framer_monitor.banks_sent;
      wait (env.framer_monitor.banks_sent != sent);
      env.core_cycles(i);
      pulse_core_reset(16);
      recover(6'h03, 24, frame_length);
      env.core_cycles(frame_length);
    end

    // in each cycle of the BIST start crossing and of the framer park
    for (int i = 0; i < 12; i++) begin
      longint request_edge;
      bit [31:0] status;
      wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 30);
      tap_start_bist(request_edge);
      bist_requested(request_edge);
      env.until_edge(request_edge + ((i < 6) ? i - 1 : 6 + 4 * (i - 6)));
      pulse_core_reset(16);
      // A start cut by the reset may be lost or may run once the reset ends.
      env.model.bist_mask = 0;
      env.core_cycles(60);
      env.peek(12'h014, status);
      if (status[16]) begin
        // a core reset during a run ends it
        frd_report::note($sformatf("BIST started after a core reset in step %0d of its request", i));
        pulse_core_reset(16);
        env.core_cycles(60);
        env.peek(12'h014, status);
        expect_equal("BIST running after a core reset in its run", status[16], 0);
      end else
        expect_equal("framer parked after a core reset", status[24], 0);
      forget_memories(0);
      for (int lane = 0; lane < 2; lane++)
        env.load_channels(lane, 0, 24);
      recover(6'h03, 24, frame_length);
      env.core_cycles(frame_length + 200);
    end

    // a later core reset must not start BIST on its own
    pulse_core_reset(16);
    env.core_cycles(400);
    env.peek(12'h014, value);
    expect_equal("BIST after a plain core reset", value[16], 0);
    recover(6'h03, 24, frame_length);
    env.core_cycles(2 * frame_length);
    env.run_write_clear_of_frames(6'h00, 6'h03);
    env.wait_paused(6'h03);
  endtask

  function void forget_memories(bit ran);
    env.model.bist_finished(clocks.core_edge, 0);
    if (!ran)
      env.model.bist_bits = 0;
    env.model.bist_fail_expected = 0;
    env.framer_monitor.bist_done();
  endfunction

  task automatic reset_fr();
    int frame_length = 900;
    longint request_edge;
    bit done;
    configure(6'h07, 24, frame_length);
    start_traffic(6'h07, 24, frame_length);
    env.run_write_clear_of_frames(6'h07, 6'h07);
    env.core_cycles(2 * frame_length);

    // alone, in mid-drain
    wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 100);
    pulse_fr_reset(8 + $urandom_range(0, 4));
    env.core_cycles(frame_length);

    // in each cycle of the bank hand-over
    for (int i = 0; i < 8; i++) begin
      longint start = env.next_frame_start(0, clocks.core_edge + 40);
      env.until_edge(start + 19);
      pulse_fr_reset(8, i * clocks.fr_period);
      env.core_cycles(frame_length);
    end

    // in each cycle of the acknowledge after a drain
    for (int i = 0; i < 6; i++) begin
      longint sent = env.framer_monitor.banks_sent;
      wait (env.framer_monitor.banks_sent != sent);
      pulse_fr_reset(8, i * clocks.fr_period);
      env.core_cycles(frame_length);
    end

    // across the framer park of memory BIST
    for (int i = 0; i < 3; i++) begin
      wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 30);
      tap_start_bist(request_edge);
      bist_requested(request_edge);
      env.until_edge(request_edge + 8 + 10 * i);
      pulse_fr_reset(8);
      wait_bist_done(request_edge, done);
      env.model.bist_finished(clocks.core_edge, 0);
      env.scoreboard.run_bits = 0;
      env.framer_monitor.bist_done();
      for (int lane = 0; lane < 3; lane++)
        env.load_channels(lane, 0, 24);
      recover(6'h07, 24, frame_length);
      env.core_cycles(2 * frame_length);
    end
    env.run_write_clear_of_frames(6'h00, 6'h07);
    env.wait_paused(6'h07);
  endtask

  // Resets at their minimum lengths, from the random start state that the run's plusargs give.
  task automatic reset_min();
    int frame_length = 900;
    first_tap_access();
    configure(6'h03, 24, frame_length);
    start_traffic(6'h03, 24, frame_length);
    env.run_write_clear_of_frames(6'h03, 6'h03);
    env.core_cycles(2 * frame_length);

    // each alone
    pulse_core_reset(16);
    recover(6'h03, 24, frame_length);
    env.core_cycles(frame_length);
    wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 10);
    pulse_fr_reset(8);
    env.core_cycles(frame_length);
    pulse_tap_reset(2);
    first_tap_access();
    env.core_cycles(frame_length);

    // together, from mid-traffic
    wait (env.framer_monitor.current != null && env.framer_monitor.current.sent > 10);
    request_resets(3'b111, random_phase(clocks.core_period), 16 * clocks.core_period, 8 * clocks.fr_period, 2 * 40.0);
    fork
      begin
        @(posedge clocks.rst_core_n);
        first_access_after_core_reset();
      end
      begin
        @(negedge clocks.jtag_trst_n);
        @(posedge clocks.jtag_trst_n);
        first_tap_access();
      end
    join
    wait_resets();
    recover(6'h03, 24, frame_length);
    env.core_cycles(3 * frame_length);
    env.run_write_clear_of_frames(6'h00, 6'h03);
    env.wait_paused(6'h03);
  endtask
endclass
