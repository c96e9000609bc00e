// Memory BIST sequencer that quiets the lanes and the framer around a March C- run.
module frd_mbist_ctrl #(
  parameter int LANES = 6
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               srst_n,
  input  logic               tap_rst_n,
  input  logic               start_req,
  output logic               start_ack,
  input  logic [LANES-1:0]   st_paused,
  input  logic [LANES-1:0]   st_banks_idle,
  input  logic               ld_busy,
  output logic               park_req,
  input  logic               park_ack,
  output logic               fr_parked,
  output logic               bist_busy,
  output logic               bist_clk_sel,
  output logic               bist_en,
  output logic               bist_start,
  input  logic [LANES-1:0]   bist_done_lane,
  input  logic [4*LANES-1:0] bist_fail_lane,
  output logic               bank_discard,
  output logic               done,
  output logic               failed,
  output logic [4*LANES-1:0] fail_map,
  output logic [2:0]         status_code
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD_WAIT,
    PAUSE_WAIT,
    PARK_WAIT,
    CLOCK_WAIT,
    ENABLE_WAIT,
    TEST_WAIT,
    FINISH_WAIT,
    DISABLE_WAIT,
    DISCARD_WAIT,
    RELEASE_WAIT
  } state_t;

  state_t     state;
  logic [1:0] delay;
  logic       start_sync;
  logic       start_seen;
  logic       core_live;
  logic       start_new;
  logic       take;
  logic       record;
  logic       finish;
  logic       started;
  logic       tap_live;
  logic       code_started;
  logic       code_done;
  logic       bist_clk_sel_q;
  logic       bist_en_q;
  logic       clock_on;
  logic       clock_off;
  logic       enable_on;
  logic       enable_off;

  // START REQUEST
  // The request's synchronizer and its seen copy, which is the acknowledge,
  // are outside the core reset, so a request that a run took stays taken
  // through a core reset while the TAP still holds it. During a reset the
  // copy can fall with the request but not rise, so the TAP sees the last
  // handshake end and a request raised during the reset is taken once it
  // ends. A request that comes while a run goes on is acknowledged and
  // ignored.
  frd_sync u_start_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (start_req),
    .q     (start_sync)
  );

  assign core_live = rst_n & srst_n;
  assign start_new = start_sync & !start_seen & core_live;

  always_ff @(posedge clk_core) begin
    if (core_live || !start_sync) begin
      start_seen <= start_sync;
    end
  end

  assign start_ack = start_seen;

  frd_sync u_park_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (park_ack),
    .q     (fr_parked)
  );

  // SEQUENCE
  // Every wait of two cycles counts two whole cycles between one change and the next.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      delay        <= 2'd0;
      bist_busy    <= 1'b0;
      park_req     <= 1'b0;
      bist_start   <= 1'b0;
      bank_discard <= 1'b0;
    end else begin
      bist_start   <= 1'b0;
      bank_discard <= 1'b0;
      if (delay != 2'd0) begin
        delay <= delay - 2'd1;
      end
      case (state)
        IDLE: begin
          if (start_new) begin
            state     <= LOAD_WAIT;
            delay     <= 2'd3;
            bist_busy <= 1'b1;
          end
        end
        LOAD_WAIT: begin
          // The delay covers the register block clearing RUN and the lanes showing it.
          if (delay == 2'd0 && !ld_busy) begin
            state <= PAUSE_WAIT;
          end
        end
        PAUSE_WAIT: begin
          if (&st_paused) begin
            state    <= PARK_WAIT;
            park_req <= 1'b1;
          end
        end
        PARK_WAIT: begin
          if (fr_parked) begin
            state <= CLOCK_WAIT;
            delay <= 2'd2;
          end
        end
        CLOCK_WAIT: begin
          if (delay == 2'd0) begin
            state <= ENABLE_WAIT;
            delay <= 2'd2;
          end
        end
        ENABLE_WAIT: begin
          if (delay == 2'd0) begin
            state      <= TEST_WAIT;
            delay      <= 2'd3;
            bist_start <= 1'b1;
          end
        end
        TEST_WAIT: begin
          // The delay skips the done bits of the previous run until the engines clear them.
          if (delay == 2'd0 && (&bist_done_lane)) begin
            state <= FINISH_WAIT;
            delay <= 2'd2;
          end
        end
        FINISH_WAIT: begin
          if (delay == 2'd0) begin
            state <= DISABLE_WAIT;
            delay <= 2'd2;
          end
        end
        DISABLE_WAIT: begin
          if (delay == 2'd0) begin
            state        <= DISCARD_WAIT;
            delay        <= 2'd3;
            bank_discard <= 1'b1;
          end
        end
        DISCARD_WAIT: begin
          if (delay == 2'd0 && (&st_banks_idle)) begin
            state    <= RELEASE_WAIT;
            park_req <= 1'b0;
          end
        end
        RELEASE_WAIT: begin
          if (!fr_parked) begin
            state     <= IDLE;
            bist_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // Started and done change on the machine's own edges and clear on the
  // synchronized core reset, so they change only on clock edges. The fail
  // bits keep the last result through a core reset, since they are read only
  // under done.
  assign take   = state == IDLE && start_new;
  assign record = state == TEST_WAIT && delay == 2'd0 && (&bist_done_lane);
  assign finish = state == RELEASE_WAIT && !fr_parked;

  always_ff @(posedge clk_core) begin
    if (!srst_n) begin
      started <= 1'b0;
      done    <= 1'b0;
    end else if (take) begin
      started <= 1'b1;
      done    <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (record) begin
      fail_map <= bist_fail_lane;
    end
    if (finish) begin
      failed <= |fail_map;
    end
  end

  // STATUS TO THE TAP
  // Three levels, of which one moves at each change of started and done: bit
  // 0 when started changes alone, bit 1 when done changes alone, and bit 2
  // when both change, which a core reset after a finished run does. The TAP
  // reads started as bit 0 ^ bit 2 and done as bit 1 ^ bit 2, so a capture
  // sees each change whole or not at all. The levels follow the core one
  // cycle late and start from zero while the TAP is in reset.
  frd_sync u_tap_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (tap_rst_n),
    .q     (tap_live)
  );

  assign code_started = status_code[0] ^ status_code[2];
  assign code_done    = status_code[1] ^ status_code[2];

  always_ff @(posedge clk_core) begin
    if (!tap_live) begin
      status_code <= '0;
    end else if (code_started != started && code_done != done) begin
      status_code[2] <= !status_code[2];
    end else if (code_started != started) begin
      status_code[0] <= !status_code[0];
    end else if (code_done != done) begin
      status_code[1] <= !status_code[1];
    end
  end

  // MACRO CONTROLS
  assign clock_on   = state == PARK_WAIT && fr_parked;
  assign enable_on  = state == CLOCK_WAIT && delay == 2'd0;
  assign enable_off = state == FINISH_WAIT && delay == 2'd0;
  assign clock_off  = state == DISABLE_WAIT && delay == 2'd0;

  // These drive macro pins, so they are cleared only on a clock edge.
  always_ff @(posedge clk_core) begin
    if (!srst_n) begin
      bist_clk_sel_q <= 1'b0;
      bist_en_q      <= 1'b0;
    end else begin
      if (clock_on) begin
        bist_clk_sel_q <= 1'b1;
      end else if (clock_off) begin
        bist_clk_sel_q <= 1'b0;
      end
      if (enable_on) begin
        bist_en_q <= 1'b1;
      end else if (enable_off) begin
        bist_en_q <= 1'b0;
      end
    end
  end

  assign bist_clk_sel = bist_clk_sel_q;
  assign bist_en      = bist_en_q;

endmodule
