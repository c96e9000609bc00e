// IEEE 1149.1 test access port with the identification and memory BIST registers.
module frd_tap #(
  parameter int LANES = 6
) (
  input  logic               jtag_tck,
  input  logic               rst_n,
  input  logic               jtag_tms,
  input  logic               jtag_tdi,
  output logic               jtag_tdo,
  output logic               bist_start_req,
  input  logic               bist_start_ack,
  input  logic [2:0]         bist_status,
  input  logic               bist_failed,
  input  logic [4*LANES-1:0] bist_fail_map
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_START  = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1FD0_0001;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] status;
  logic        long_dr;
  logic        started_sync;
  logic        done_sync;
  logic        cleared_sync;
  logic        started_seen;
  logic        done_seen;
  logic        running_seen;
  logic        ack_sync;
  logic        start_update;
  logic        start_taken;
  logic        start_wanted;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift    <= IDCODE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {jtag_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // STATUS CAPTURE
  // One of the three levels moves at each change of the core's status, so
  // every capture reads the state before a change or the state after it.
  frd_sync u_started_sync (
    .clk   (jtag_tck),
    .rst_n (rst_n),
    .d     (bist_status[0]),
    .q     (started_sync)
  );

  frd_sync u_done_sync (
    .clk   (jtag_tck),
    .rst_n (rst_n),
    .d     (bist_status[1]),
    .q     (done_sync)
  );

  frd_sync u_cleared_sync (
    .clk   (jtag_tck),
    .rst_n (rst_n),
    .d     (bist_status[2]),
    .q     (cleared_sync)
  );

  assign started_seen = started_sync ^ cleared_sync;
  assign done_seen    = done_sync ^ cleared_sync;
  assign running_seen = started_seen & !done_seen;

  // The fail bits are stable while done is high, so they are read only then.
  always_comb begin
    status                = '0;
    status[4*LANES-1:0]   = done_seen ? bist_fail_map : '0;
    status[29]            = running_seen;
    status[30]            = done_seen;
    status[31]            = done_seen & bist_failed;
  end

  // DATA REGISTERS
  assign long_dr = instruction == IDCODE || instruction == MBIST_STATUS;

  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= IDCODE_VALUE;
        MBIST_STATUS: dr_shift <= status;
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (long_dr) begin
        dr_shift <= {jtag_tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= jtag_tdi;
      end
    end
  end

  // BIST START
  // Four-phase handshake: the request is held until the core's acknowledge is
  // seen, and a new one is raised only after the acknowledge has fallen, so it
  // needs no jtag_tck edge while the run goes on. An Update-DR is ignored
  // while a request is up, or while the acknowledge is up and the status
  // shows running. One that comes while the acknowledge of a run that has
  // ended is still up is kept until it can be raised. Any other is raised at
  // once, and the core ignores it if a run is going on.
  frd_sync u_ack_sync (
    .clk   (jtag_tck),
    .rst_n (rst_n),
    .d     (bist_start_ack),
    .q     (ack_sync)
  );

  assign start_update = state == UPDATE_DR && instruction == MBIST_START && dr_shift[0];
  assign start_taken  = start_update && !bist_start_req && !(ack_sync && running_seen);

  always_ff @(posedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_req <= 1'b0;
      start_wanted   <= 1'b0;
    end else begin
      if (bist_start_req) begin
        bist_start_req <= !ack_sync;
      end else begin
        bist_start_req <= (start_taken || start_wanted) && !ack_sync;
      end
      start_wanted <= (start_taken || start_wanted) && ack_sync;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge jtag_tck or negedge rst_n) begin
    if (!rst_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      jtag_tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
    end
  end

endmodule
