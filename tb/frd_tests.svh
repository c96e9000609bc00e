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
        begin
          bit [3:0] captured_ir;
          bit tdo;
          env.tap.reset_by_tms();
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
        end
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

  task automatic check_mbist_status(bit [31:0] expected);
    bit [3:0] captured_ir;
    bit [63:0] captured;
    env.tap.shift_ir(4'b1001, captured_ir);
    env.tap.shift_dr(32, 64'h0, captured);
    expect_equal("MBIST_STATUS after the run", captured[31:0], expected);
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
