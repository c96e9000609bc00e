--- a/tb/frd_axi_driver.svh
+++ b/tb/frd_axi_driver.svh
@@ -59,6 +59,10 @@
       txn.aborted = 1;
       return;
     end
+    if (txn.kind == AXI_PAIR)
+      txn.write_edge = clocks.tick_edge;
+    else
+      txn.accept_edge = clocks.tick_edge;
     fall();
     vif.d_awvalid = 0;
     vif.d_wvalid = 0;
@@ -86,7 +90,7 @@
 
   task automatic do_read(frd_axi_txn txn);
     bit alive = 1;
-    vif.d_araddr = txn.addr;
+    vif.d_araddr = (txn.kind == AXI_PAIR) ? txn.read_addr : txn.addr;
     vif.d_arvalid = 1;
     vif.d_rready = ($urandom_range(1, 100) > ready_random);
     do begin
@@ -96,6 +100,7 @@
       txn.aborted = 1;
       return;
     end
+    txn.accept_edge = clocks.tick_edge;
     fall();
     vif.d_arvalid = 0;
     vif.d_araddr = 12'($urandom());
@@ -201,8 +206,16 @@
         AXI_READ: do_read(txn);
         AXI_CHAIN: do_chain(txn);
         default: fork
-          do_write(txn);
-          do_read(txn);
+          begin
+            repeat (txn.write_lag)
+              fall();
+            do_write(txn);
+          end
+          begin
+            repeat (txn.read_lag)
+              fall();
+            do_read(txn);
+          end
         join
       endcase
       if (txn.aborted)
--- a/tb/frd_axi_scoreboard.svh
+++ b/tb/frd_axi_scoreboard.svh
@@ -35,6 +35,7 @@
   frd_axi_expect open_read;
   int checked;
   int slverr_count;
+  int unnamed_count;                      // transfers to offsets that the register table does not name
   int meetings;                           // a read and a write of one register accepted at one edge
   int counter_race_reads;                 // counter reads accepted in the edge of an increment
   int counter_race_clears;
@@ -51,7 +52,8 @@
   realtime load_accept_time;              // the latest LOAD_DATA access
   bit [1:0] load_resp;
 
-  // The same cross as a covergroup, for simulators that collect functional coverage.
+  // The same cross as a covergroup, for simulators that collect functional coverage. Only LOAD_DATA accesses and
+  // RUN writes are ever refused, so the other SLVERR bins, those of unnamed offsets included, are no goals.
   frd_reg    cover_register;
   bit        cover_write;
   bit        cover_error;
@@ -59,7 +61,16 @@
     coverpoint_register: coverpoint cover_register;
     coverpoint_direction: coverpoint cover_write;
     coverpoint_response: coverpoint cover_error;
-    register_direction_response: cross coverpoint_register, coverpoint_direction, coverpoint_response;
+    register_direction_response: cross coverpoint_register, coverpoint_direction, coverpoint_response {
+      ignore_bins never_refused = binsof(coverpoint_response) intersect {1} &&
+                                  binsof(coverpoint_register) intersect {REG_ID, REG_CONFIG, REG_SCRATCH, REG_STATUS,
+                                                                         REG_BIST_FAIL, REG_LOAD_ADDR, REG_RAMP_STEP,
+                                                                         REG_GAIN_PI, REG_GAIN_AO, REG_DROP, REG_EARLY,
+                                                                         REG_OVERRUN, REG_NONE};
+      ignore_bins run_read_refused = binsof(coverpoint_register) intersect {REG_RUN} &&
+                                     binsof(coverpoint_direction) intersect {0} &&
+                                     binsof(coverpoint_response) intersect {1};
+    }
   endgroup
 
   function new(frd_axi_mailbox in, frd_lane_model model);
@@ -69,6 +80,7 @@
     reset();
     checked = 0;
     slverr_count = 0;
+    unnamed_count = 0;
     meetings = 0;
     counter_race_reads = 0;
     counter_race_clears = 0;
@@ -255,13 +267,12 @@
     item.okay_allowed = 1;
     item.error_allowed = 0;
     case (item.target)
-      REG_NONE: begin
-        item.okay_allowed = 0;
-        item.error_allowed = 1;
-      end
       REG_RUN: begin
         bit [5:0] sets = txn.data[5:0] & byte_mask(txn.strb);
-        if (model.bist_busy && sets != 0) begin
+        if (sets != 0 && txn.accept_edge >= bist_race_from && txn.accept_edge <= bist_race_until) begin
+          item.error_allowed = 1;
+          item.late_effect = 1;
+        end else if (model.bist_busy && sets != 0) begin
           item.okay_allowed = 0;
           item.error_allowed = 1;
         end
@@ -293,7 +304,7 @@
     item.okay_allowed = 1;
     item.mask = 32'hFFFF_FFFF;
     case (item.target)
-      REG_ID: item.value = 32'h4652_4401;
+      REG_ID: item.value = 32'h4652_4402;
       REG_CONFIG: item.value = 32'h0000_FF06;
       REG_SCRATCH: item.value = scratch;
       REG_RUN: begin
@@ -333,11 +344,7 @@
             model.cum_high[lane][kind][(txn.accept_edge - 1) % model.RING])
           counter_race_reads++;
       end
-      default: begin
-        item.okay_allowed = 0;
-        item.error_allowed = 1;
-        item.value = 0;
-      end
+      default: item.value = 0;
     endcase
     return item;
   endfunction
@@ -356,8 +363,13 @@
   endfunction
 
   // CHECKS
+  function bit bin_goal(int target, bit write, bit error);
+    return !error || target == REG_LOAD_DATA || (target == REG_RUN && write);
+  endfunction
+
   function void record(frd_reg target, bit write, bit error);
     hits[target][write][error]++;
+    unnamed_count += (target == REG_NONE);
     cover_register = target;
     cover_write = write;
     cover_error = error;
@@ -476,13 +488,14 @@
     judge_status(1);
     for (int r = 0; r < 15; r++)
       for (int w = 0; w < 2; w++)
-        for (int e = 0; e < 2; e++) begin
-          bin_count++;
-          if (hits[r][w][e] > 0)
-            reached++;
-        end
-    $display("AXI: %0d transfers checked, %0d SLVERR, %0d read-write meetings, register x direction x response %0d of %0d bins",
-             checked, slverr_count, meetings, reached, bin_count);
+        for (int e = 0; e < 2; e++)
+          if (bin_goal(r, w, e)) begin
+            bin_count++;
+            if (hits[r][w][e] > 0)
+              reached++;
+          end
+    $display("AXI: %0d transfers checked, %0d SLVERR, %0d to unnamed offsets, %0d read-write meetings, register x direction x response %0d of %0d bins",
+             checked, slverr_count, unnamed_count, meetings, reached, bin_count);
     $display("AXI: %0d counter reads and %0d counter clears in the cycle of an increment", counter_race_reads,
              counter_race_clears);
   endfunction
--- a/tb/frd_axi_txn.svh
+++ b/tb/frd_axi_txn.svh
@@ -10,6 +10,10 @@
   bit [31:0]    rdata;
   bit [1:0]     resp;
   bit [1:0]     write_resp;              // the write's response in a pair
+  bit [11:0]    read_addr;               // the read's address in a pair
+  int           write_lag;               // axi_aclk cycles each half of a pair is offered late
+  int           read_lag;
+  longint       write_edge;              // clk_core edge of the write's handshake in a pair
   bit           aborted;                 // cut off by a core reset
   bit           preset;                  // offered before axi_aclk restarts
   bit           done;
@@ -25,6 +29,7 @@
     this.addr = addr;
     this.data = data;
     this.strb = strb;
+    this.read_addr = addr;
   endfunction
 
   function string show();
--- a/tb/frd_env.svh
+++ b/tb/frd_env.svh
@@ -145,6 +145,21 @@
     return txn;
   endfunction
 
+  // a write and a read of two addresses, each half offered the given number of axi_aclk cycles late
+  function frd_axi_txn pair_part(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address, int write_lag,
+                                 int read_lag, bit [3:0] strb = 4'hF);
+    frd_axi_txn txn = new(AXI_PAIR, write_address, data, strb);
+    txn.read_addr = read_address;
+    txn.write_lag = write_lag;
+    txn.read_lag = read_lag;
+    return txn;
+  endfunction
+
+  task automatic send(frd_axi_txn txn);
+    to_driver.put(txn);
+    wait (txn.done);
+  endtask
+
   function bit [31:0] load_address(int lane, int target, int channel, bit half = 0);
     return {17'b0, 3'(lane), 1'b0, 2'(target), half, 8'(channel)};
   endfunction
--- a/tb/frd_tb.sv
+++ b/tb/frd_tb.sv
@@ -202,8 +202,8 @@
   // WATCHDOG
   // Each run has a time limit well above its length, and a run with hundreds of mismatches stops early.
   initial begin
-    longint limits [string] = '{"workload": 400, "registers": 300, "lanes": 700, "ramp": 200, "framer": 300,
-                                "bist": 1500, "reset_core": 1200, "reset_fr": 700, "reset_min": 300};
+    longint limits [string] = '{"workload": 400, "registers": 1000, "lanes": 700, "ramp": 200, "framer": 300,
+                                "bist": 2000, "reset_core": 1200, "reset_fr": 700, "reset_min": 300};
     #1;
     if (limits.exists(test_name))
       watchdog_us = limits[test_name];
--- a/tb/frd_tests.svh
+++ b/tb/frd_tests.svh
@@ -257,6 +257,8 @@
     load_read_after_write();
     back_to_back();
     counters();
+    load_refusal_first_cycle();
+    unnamed_offsets();
   endtask
 
   // Each single byte and every mixed strobe on every writable register, over a word written whole before, so
@@ -428,6 +430,216 @@
       frd_report::fail("no counter clear fell in the cycle of an increment");
   endtask
 
+  // REFUSED LOADS
+  // A LOAD_DATA access in the first cycle that can see the write that refuses it. A read offered one axi_aclk
+  // cycle after a write of RUN or LOAD_ADDR is accepted two clk_core edges after that write, and a write
+  // chained behind it is accepted as early as the port takes a second write.
+  task automatic check_pair(string what, frd_axi_txn txn, bit [1:0] write_resp, bit [1:0] read_resp);
+    if (txn.aborted || txn.accept_edge != txn.write_edge + 2) begin
+      frd_report::fail($sformatf("bench: %s: write accepted at edge %0d and read at edge %0d", what, txn.write_edge,
+                                 txn.accept_edge));
+      return;
+    end
+    expect_equal($sformatf("%s: write response", what), txn.write_resp, write_resp);
+    expect_equal($sformatf("%s: read response", what), txn.resp, read_resp);
+  endtask
+
+  task automatic load_refusal_first_cycle();
+    int outside_lane [3] = '{6, 7, 1};
+    int outside_target [3] = '{0, 1, 3};
+    bit [31:0] value;
+    bit [1:0] resp;
+
+    // the lane resumed by RUN no longer reports paused
+    for (int lane = 0; lane < LANES; lane++) begin
+      frd_axi_txn txn;
+      frd_axi_txn parts [$];
+      bit [31:0] address = env.load_address(lane, lane % 3, $urandom_range(0, 255));
+      env.poke(12'h020, address);
+      env.poke(12'h024, $urandom());
+      env.poke(12'h020, address);
+      txn = env.pair_part(12'h010, 32'(1 << lane), 12'h024, 0, 1);
+      env.send(txn);
+      check_pair($sformatf("lane %0d resumed, then LOAD_DATA read", lane), txn, 0, 2);
+      env.peek(12'h020, value);
+      env.poke(12'h010, 0);
+      env.wait_paused(6'h3F);
+
+      parts.push_back(env.write_part(12'h010, 32'(1 << lane)));
+      parts.push_back(env.write_part(12'h024, $urandom()));
+      env.chain(parts);
+      expect_equal($sformatf("lane %0d resumed, then LOAD_DATA write %0d edges later: response", lane,
+                             parts[1].accept_edge - parts[0].accept_edge), parts[1].resp, 2);
+      env.poke(12'h010, 0);
+      env.wait_paused(6'h3F);
+      env.peek(12'h020, value);
+      env.read(12'h024, value, resp);
+      expect_equal($sformatf("lane %0d paused again, LOAD_DATA read response", lane), resp, 0);
+    end
+
+    // LOAD_ADDR moved out of range and back
+    foreach (outside_lane[i]) begin
+      frd_axi_txn txn;
+      frd_axi_txn parts [$];
+      bit [31:0] in_range = env.load_address(2, 1, $urandom_range(0, 255));
+      bit [31:0] out_of_range = env.load_address(outside_lane[i], outside_target[i], $urandom_range(0, 255));
+      env.poke(12'h020, in_range);
+      txn = env.pair_part(12'h020, out_of_range, 12'h024, 0, 1);
+      env.send(txn);
+      check_pair($sformatf("LOAD_ADDR to lane %0d target %0d, then LOAD_DATA read", outside_lane[i], outside_target[i]),
+                 txn, 0, 2);
+      txn = env.pair_part(12'h020, in_range, 12'h024, 0, 1);
+      env.send(txn);
+      check_pair("LOAD_ADDR back in range, then LOAD_DATA read", txn, 0, 0);
+
+      parts.push_back(env.write_part(12'h020, out_of_range));
+      parts.push_back(env.write_part(12'h024, $urandom()));
+      parts.push_back(env.read_part(12'h020));
+      env.chain(parts);
+      expect_equal($sformatf("LOAD_ADDR to lane %0d target %0d, then LOAD_DATA write: response", outside_lane[i],
+                             outside_target[i]), parts[1].resp, 2);
+    end
+  endtask
+
+  // UNNAMED OFFSETS
+  // Every offset of the 4 KB window that the register table does not name is written with random data and
+  // strobes and read at once after, and each access must answer OKAY and each read return 0. The offsets are
+  // every unnamed word, every byte offset inside a named register's word that is not its first, and in the first
+  // sweep one more byte offset inside each unnamed word. Every other group of the sweep runs with bready and
+  // rready low in a random 30% of cycles. The first sweep runs with every lane paused and LOAD_ADDR on a paused
+  // lane, the second with every lane running and RUN at 0x3F. After each sweep every named register is read
+  // back against the scoreboard's model, and the first, a middle and the last word of each lane's reference and
+  // loop-state memories through LOAD_DATA. The result memories, which LOAD_DATA does not reach, are checked only
+  // through the framer port while the lanes run.
+  function bit named_offset(bit [11:0] address);
+    bit [11:0] globals [8] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024};
+    if (address[1:0] != 0)
+      return 0;
+    foreach (globals[i])
+      if (address == globals[i])
+        return 1;
+    return address >= 12'h100 && address < 12'h100 + 12'(32 * LANES) && address[4:0] <= 5'h14;
+  endfunction
+
+  task automatic sweep_offsets(string name, bit [11:0] offsets [$]);
+    int refused = 0;
+    int nonzero = 0;
+    int bready_low = env.monitor.bready_low;
+    int rready_low = env.monitor.rready_low;
+    for (int first = 0; first < offsets.size(); first += 32) begin
+      frd_axi_txn parts [$];
+      env.driver.ready_random = ((first / 32) % 2) ? 30 : 0;
+      for (int i = first; i < first + 32 && i < offsets.size(); i++) begin
+        parts.push_back(env.write_part(offsets[i], $urandom(), 4'($urandom_range(0, 15))));
+        parts.push_back(env.read_part(offsets[i]));
+      end
+      env.chain(parts);
+      foreach (parts[i]) begin
+        refused += (parts[i].resp != 0);
+        nonzero += (parts[i].kind == AXI_READ && parts[i].rdata != 0);
+      end
+    end
+    env.driver.ready_random = 0;
+    if (refused != 0 || nonzero != 0)
+      frd_report::fail($sformatf("%s sweep of unnamed offsets: %0d of %0d accesses refused, %0d reads not 0", name, refused,
+                                 2 * offsets.size(), nonzero));
+    if (env.monitor.bready_low == bready_low || env.monitor.rready_low == rready_low)
+      frd_report::fail($sformatf("bench: %s sweep held no response with bready or rready low", name));
+    frd_report::note($sformatf("%s sweep of unnamed offsets: %0d offsets, %0d edges with bready low, %0d with rready low",
+                               name, offsets.size(), env.monitor.bready_low - bready_low, env.monitor.rready_low - rready_low));
+  endtask
+
+  // each named register, then the first, middle and last word of each memory that LOAD_DATA reaches
+  task automatic read_back(string name, int middle [LANES]);
+    int channels [3];
+    bit [31:0] value;
+    for (int address = 0; address < 12'h100 + 32 * LANES; address += 4)
+      if (named_offset(12'(address)) && address != 12'h024)
+        env.peek(12'(address), value);
+    for (int lane = 0; lane < LANES; lane++) begin
+      channels = '{0, middle[lane], 255};
+      for (int target = 0; target < 3; target++)
+        foreach (channels[i]) begin
+          env.poke(12'h020, env.load_address(lane, target, channels[i]));
+          repeat ((target == 0) ? 2 : 1) begin
+            bit [31:0] expected, mask;
+            bit [1:0] resp;
+            int half = env.scoreboard.load_address[8];
+            env.scoreboard.load_read_value(expected, mask);
+            if (mask != 32'hFFFF_FFFF)
+              frd_report::fail($sformatf("bench: lane %0d target %0d channel %0d half %0d not known before the read-back",
+                                         lane, target, channels[i], half));
+            env.read(12'h024, value, resp);
+            if (resp != 0 || value != expected)
+              frd_report::fail($sformatf("lane %0d target %0d channel %0d half %0d after the %s sweep: word %h response %0d, expected %h response 0",
+                                         lane, target, channels[i], half, name, value, resp, expected));
+          end
+        end
+    end
+  endtask
+
+  task automatic unnamed_offsets();
+    int frame_length = 2100;
+    longint first;
+    int middle [LANES];
+    bit [11:0] offsets [$];
+    bit [11:0] first_offsets [$];
+    bit [31:0] value;
+
+    // fresh values in the writable registers and in the words read back
+    env.poke(12'h008, $urandom());
+    for (int lane = 0; lane < LANES; lane++) begin
+      int channels [3];
+      for (int offset = 0; offset < 12; offset += 4)
+        env.poke(env.lane_register(lane, offset), $urandom());
+      middle[lane] = $urandom_range(100, 155);
+      channels = '{0, middle[lane], 255};
+      for (int target = 0; target < 3; target++)
+        foreach (channels[i]) begin
+          env.poke(12'h020, env.load_address(lane, target, channels[i]));
+          repeat ((target == 0) ? 2 : 1)
+            env.poke(12'h024, $urandom());
+        end
+    end
+
+    // LOAD_ADDR is left on a paused lane, so that a stray load would move it
+    env.poke(12'h020, env.load_address(LANES - 1, 1, middle[LANES - 1]));
+
+    for (int address = 0; address < 4096; address++)
+      if (!named_offset(12'(address)) && (address % 4 == 0 || named_offset(12'(address & ~3))))
+        offsets.push_back(12'(address));
+    expect_equal("unnamed word offsets and byte offsets in named words", offsets.size(),
+                 1024 - 8 - 6 * LANES + 3 * (8 + 6 * LANES));
+    first_offsets = offsets;
+    foreach (offsets[i])
+      if (offsets[i][1:0] == 0)
+        first_offsets.push_back(offsets[i] + 12'($urandom_range(1, 3)));
+    first_offsets.shuffle();
+    sweep_offsets("first", first_offsets);
+    read_back("first", middle);
+
+    // second sweep with every lane running, frame starts staggered as in the six-lane run
+    configure(6'h3F, 24, frame_length);
+    first = clocks.core_edge + 200;
+    for (int lane = 0; lane < LANES; lane++) begin
+      env.channelizer.cycle(lane, 24, 0);
+      env.channelizer.frames(lane, frame_length, first + 351 * lane);
+    end
+    env.run_write_clear_of_frames(6'h3F, 6'h3F);
+    env.core_cycles(frame_length + 400);
+    offsets.shuffle();
+    sweep_offsets("second", offsets);
+    env.peek(12'h010, value);
+    expect_equal("RUN after the second sweep", value, 32'h3F);
+    env.peek(12'h014, value);
+    expect_equal("STATUS lanes paused or waiting after the second sweep", value & 32'h3F3F, 0);
+    env.run_write_clear_of_frames(6'h00, 6'h3F);
+    env.wait_paused(6'h3F);
+    stop_traffic(6'h3F);
+    env.core_cycles(frame_length);
+    read_back("second", middle);
+  endtask
+
   // LANES
   // Pause and loads against a running lane, resume in mid-frame, early returns.
   task automatic lanes();
@@ -895,6 +1107,7 @@
     env.run_write_clear_of_frames(6'h00, 6'h07);
     env.wait_paused(6'h07);
     bist_meets_load();
+    bist_first_refusal();
   endtask
 
   // a memory word after BIST, both halves of a reference
@@ -942,21 +1155,7 @@
       env.scoreboard.bist_race_until = clocks.core_edge + 400;
       bist_scan_shifting = 0;
       fork
-        begin
-          bit [3:0] captured_ir;
-          bit tdo;
-          env.tap.reset_by_tms();
-          env.tap.shift_ir(4'b1000, captured_ir);
-          env.tap.move(1);
-          env.tap.move(0);
-          env.tap.move(0);
-          bist_scan_shifting = 1;
-          env.tap.clock(1, 1, tdo);
-          env.tap.move(1);
-          update_time = $realtime;
-          env.tap.move(0);
-          request_edge = clocks.core_edge;
-        end
+        tap_start_bist_marked(update_time, request_edge);
         begin
           wait (bist_scan_shifting);
           env.core_cycles(delay);
@@ -993,6 +1192,195 @@
       expect_march_pattern(loaded_lane[i], loaded_target[i], loaded_channel[i]);
   endtask
 
+  // MBIST_START with bist_scan_shifting raised two jtag_tck cycles ahead of its Update-DR, after idle_cycles in
+  // Run-Test/Idle
+  task automatic tap_start_bist_marked(output realtime update_time, output longint request_edge,
+                                       input int idle_cycles = 0);
+    bit [3:0] captured_ir;
+    bit tdo;
+    env.tap.reset_by_tms();
+    env.tap.idle(idle_cycles);
+    env.tap.shift_ir(4'b1000, captured_ir);
+    env.tap.move(1);
+    env.tap.move(0);
+    env.tap.move(0);
+    bist_scan_shifting = 1;
+    env.tap.clock(1, 1, tdo);
+    env.tap.move(1);
+    update_time = $realtime;
+    env.tap.move(0);
+    request_edge = clocks.core_edge;
+  endtask
+
+  // FIRST REFUSAL
+  // The first cycle in which BIST refuses a LOAD_DATA write, a RUN write that sets a bit and a LOAD_DATA read.
+  // Each try starts a run with a witness accepted at edge m - 2 and the access at m: a STATUS read beside each
+  // write, and a RUN write that resumes lane 5 beside the read. A try lands when the witness saw no BIST and
+  // the access was refused.
+  // Without wire delays the register block first sees BIST at the first axi_aclk edge after Update-DR plus a
+  // fixed delay, whatever the phase of the clocks. The delay starts out bounded by the interface's 12 clk_core
+  // cycles and one jtag_tck cycle, and every try narrows the bounds. Where 0 to 4 idle jtag_tck cycles before the
+  // scan can place the Update-DR so that the whole range lies between m - 2 and m, the try starts there and must
+  // land. Until then m - 1 is put nearest the middle of the range, which at least halves it on a miss. An
+  // Update-DR cycle with a jtag_tck edge at the time of a clk_core edge is skipped, since the simulator orders
+  // such edges.
+  localparam int START_TO_UPDATE = 21;     // jtag_tck cycles from the start of tap_start_bist_marked to Update-DR
+
+  realtime edge_base;                      // time of clk_core edge edge_base_index, an axi_aclk edge
+  longint edge_base_index;
+  realtime edge_period;
+
+  function realtime edge_time(longint edge_index);
+    return edge_base + (edge_index - edge_base_index) * edge_period;
+  endfunction
+
+  // the axi_aclk edge nearest to a time
+  function longint nearest_aclk_edge(realtime at);
+    longint edge_index = edge_base_index + 2 * longint'($floor((at - edge_base) / (2 * edge_period) + 0.5));
+    return edge_index;
+  endfunction
+
+  function bit at_core_edge(realtime at);
+    real cycles = (at - edge_base) / edge_period;
+    real apart = (cycles - $floor(cycles + 0.5)) * edge_period;
+    return apart < 0.0005 && apart > -0.0005;
+  endfunction
+
+  task automatic bist_first_refusal();
+    string names [3] = '{"LOAD_DATA write", "RUN write", "LOAD_DATA read"};
+    realtime delay_low, delay_high;       // BIST shows at the first axi_aclk edge after Update-DR plus a delay in [low, high)
+    bit consistent = 1;
+
+    @(posedge env.axi_vif.aclk);
+    edge_base_index = clocks.tick_edge;
+    edge_base = clocks.tick_edge_time;
+    @(posedge env.axi_vif.aclk);
+    edge_period = (clocks.tick_edge_time - edge_base) / (clocks.tick_edge - edge_base_index);
+    delay_low = -2 * edge_period;
+    delay_high = 40.0 + 12 * edge_period;
+
+    for (int kind = 0; kind < 3 && consistent; kind++) begin
+      bit landed = 0;
+      for (int attempt = 0; attempt < 8 && !landed && consistent; attempt++) begin
+        frd_axi_txn txn;
+        longint request_edge, target;
+        realtime start_time, planned_update, update_time, witness_time;
+        realtime best_error = 1.0e9;
+        realtime error;
+        string outcome;
+        string sure = " (sure to land)";
+        int idle = -1;
+        bit certain = 0;
+        bit witness_busy, refused, done;
+        bit [31:0] value;
+
+        env.poke(12'h020, env.load_address(3, kind, $urandom_range(0, 255)));
+        case (kind)
+          0: txn = env.pair_part(12'h024, $urandom(), 12'h014, 1, 0, 4'($urandom_range(1, 15)));
+          1: txn = env.pair_part(12'h010, 32'h20, 12'h014, 1, 0);
+          default: txn = env.pair_part(12'h010, 32'h20, 12'h024, 0, 1);
+        endcase
+
+        // Update-DR and edge m: a sure landing if one fits, else m - 1 nearest the middle of the bounds
+        @(posedge env.tap_vif.tck);
+        start_time = $realtime;
+        for (int k = 0; k < 5; k++) begin
+          realtime update = start_time + (START_TO_UPDATE + k) * 40.0;
+          longint edge_index;
+          if (at_core_edge(update) || at_core_edge(update + 20.0) || at_core_edge(update + 40.0))
+            continue;
+          edge_index = nearest_aclk_edge(update + delay_high);
+          if (edge_time(edge_index) < update + delay_high + 0.001)
+            edge_index += 2;
+          if (edge_time(edge_index - 2) <= update + delay_low - 0.001) begin
+            idle = k;
+            target = edge_index;
+            certain = 1;
+            break;
+          end
+          edge_index = nearest_aclk_edge(update + (delay_low + delay_high) / 2 + edge_period);
+          error = edge_time(edge_index - 1) - update - (delay_low + delay_high) / 2;
+          if (error < 0)
+            error = -error;
+          if (error < best_error) begin
+            best_error = error;
+            idle = k;
+            target = edge_index;
+          end
+        end
+        planned_update = start_time + (START_TO_UPDATE + idle) * 40.0;
+        witness_time = edge_time(target - 2);
+
+        env.scoreboard.bist_race_from = clocks.core_edge;
+        env.scoreboard.bist_race_until = clocks.core_edge + 400;
+        bist_scan_shifting = 0;
+        fork
+          tap_start_bist_marked(update_time, request_edge, idle);
+          begin
+            // An idle driver given the pair at edge m - 6 has its halves accepted at m - 2 and m. BIST may show
+            // in STATUS from here on, so the model stops judging those bits.
+            while (clocks.tick_edge < target - 6)
+              @(posedge env.axi_vif.aclk);
+            bist_requested(clocks.tick_edge);
+            env.send(txn);
+          end
+        join
+
+        // a RUN write that went through resumed lane 5 in the model, and BIST pauses it again
+        bist_requested(request_edge);
+        env.scoreboard.bist_race_until = clocks.core_edge;
+        witness_busy = (kind < 2) ? txn.rdata[16] : txn.write_resp == 2;
+        refused = (kind < 2) ? txn.write_resp == 2 : txn.resp == 2;
+        if (update_time > planned_update + 0.001 || update_time < planned_update - 0.001) begin
+          frd_report::fail($sformatf("bench: Update-DR at %0.3f ns, planned at %0.3f ns", update_time, planned_update));
+          consistent = 0;
+        end else if (kind < 2 && (txn.accept_edge != target - 2 || txn.write_edge != target) ||
+            kind == 2 && (txn.write_edge != target - 2 || txn.accept_edge != target))
+          frd_report::fail($sformatf("bench: %s try accepted at edges %0d and %0d, not %0d and %0d", names[kind],
+                                     txn.write_edge, txn.accept_edge, target - 2, target));
+        else if (witness_busy && !refused)
+          frd_report::fail($sformatf("%s accepted at edge %0d, after BIST was seen at edge %0d", names[kind], target,
+                                     target - 2));
+        else if (!witness_busy && witness_time > update_time + 40.0 + 12 * edge_period)
+          frd_report::fail($sformatf("BIST not seen %0.1f clk_core cycles after the MBIST_START Update-DR",
+                                     (witness_time - update_time) / edge_period));
+        else begin
+          // narrow the delay to what this try saw
+          if (witness_busy && delay_high > witness_time - update_time)
+            delay_high = witness_time - update_time;
+          if (!witness_busy && delay_low < witness_time - update_time)
+            delay_low = witness_time - update_time;
+          if (refused && delay_high > edge_time(target) - update_time)
+            delay_high = edge_time(target) - update_time;
+          if (!refused && delay_low < edge_time(target) - update_time)
+            delay_low = edge_time(target) - update_time;
+          landed = !witness_busy && refused;
+          outcome = landed ? "refused at the first edge of BIST" : witness_busy ? "BIST seen before" : "accepted";
+          frd_report::note($sformatf("%s try %0d%s at edge %0d, %0.1f clk_core cycles after the MBIST_START Update-DR: %s, delay now %0.3f to %0.3f ns",
+                                     names[kind], attempt + 1, certain ? sure : "", target,
+                                     (edge_time(target) - update_time) / edge_period, outcome, delay_low, delay_high));
+          if (certain && !landed || delay_low >= delay_high) begin
+            frd_report::fail($sformatf("%s try %0d: the tries disagree on the first edge of BIST after Update-DR",
+                                       names[kind], attempt + 1));
+            consistent = 0;
+          end
+        end
+
+        wait_bist_done(request_edge, done);
+        env.model.bist_finished(clocks.core_edge, 0);
+        env.model.march_pattern();
+        env.scoreboard.run_bits = 0;
+        env.scoreboard.bist_race_from = -1;
+        env.scoreboard.bist_race_until = -1;
+        env.framer_monitor.bist_done();
+        env.peek(12'h014, value);
+        check_mbist_status(32'h4000_0000);
+      end
+      if (!landed)
+        frd_report::fail($sformatf("no try met the first cycle in which BIST refuses a %s", names[kind]));
+    end
+  endtask
+
   task automatic check_mbist_status(bit [31:0] expected);
     bit [3:0] captured_ir;
     bit [63:0] captured;
