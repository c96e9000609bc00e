// Framer that drains the lanes' result banks in round-robin order onto the stream port.
module frd_framer #(
  parameter int LANES = 6
) (
  input  logic                clk_fr,
  input  logic                rst_n,
  input  logic                srst_n,
  input  logic                test_mode,
  input  logic [2*LANES-1:0]  bank_req,
  output logic [2*LANES-1:0]  bank_ack,
  output logic [LANES-1:0]    fr_busy,
  output logic [LANES-1:0]    rd_en,
  output logic [8:0]          rd_addr,
  input  logic [32*LANES-1:0] rd_data,
  input  logic                park_req,
  output logic                park_ack,
  output logic                fr_valid,
  input  logic                fr_ready,
  output logic [31:0]         fr_data,
  output logic [2:0]          fr_lane,
  output logic [7:0]          fr_channel,
  output logic                fr_last
);

  // Four reads in flight plus the word on the port keep one word a cycle going.
  localparam int DEPTH = 5;

  logic [2*LANES-1:0] req_sync;
  logic               park_sync;
  logic [2*LANES-1:0] outstanding;
  logic [2*LANES-1:0] pending;
  logic [LANES-1:0]   lane_waiting;
  logic [LANES-1:0]   first_bank;   // bank handed over first while both wait
  logic [7:0]         waiting_any;  // lane_waiting, padded to eight lanes
  logic [15:0]        pending_any;  // pending, padded to eight lanes
  logic [7:0]         first_any;    // first_bank, padded to eight lanes
  logic [15:0]        req_any;      // req_sync, padded to eight lanes
  logic [2:0]         last_lane;
  logic [2:0]         next_lane;
  logic               next_bank;

  logic               draining;
  logic               stopping;     // drain abandoned, waiting for its reads to land
  logic [2:0]         drain_lane;
  logic               drain_bank;
  logic [8:0]         issue_channel;
  logic [3:1]         in_flight;
  logic [3:0]         occupancy;

  logic [31:0]        buffer [DEPTH];   // the entries' registers, in gen_entry
  logic [31:0]        drain_data;
  logic [31:0]        head_data;
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [2:0]         count;
  logic [7:0]         out_channel;
  logic [2:0]         out_lane;

  logic               pop;
  logic               abandon;
  logic               finish;
  logic               capture;
  logic               settling;
  logic               stop_done;
  logic               issue;
  logic               start;

  // SYNCHRONIZERS
  for (genvar i = 0; i < 2 * LANES; i++) begin : gen_req_sync
    frd_sync u_sync (
      .clk   (clk_fr),
      .rst_n (rst_n),
      .d     (bank_req[i]),
      .q     (req_sync[i])
    );
  end

  frd_sync u_park_sync (
    .clk   (clk_fr),
    .rst_n (rst_n),
    .d     (park_req),
    .q     (park_sync)
  );

  // WAITING BANKS
  always_comb begin
    for (int i = 0; i < 2 * LANES; i++) begin
      outstanding[i] = req_sync[i] & !bank_ack[i];
      pending[i]     = outstanding[i] & !(draining && drain_lane == 3'(i / 2) && drain_bank == i[0]);
    end
    for (int k = 0; k < LANES; k++) begin
      lane_waiting[k] = pending[2*k] | pending[2*k+1];
    end
  end

  // ROUND-ROBIN CHOICE
  // Lane-indexed reads take copies padded to eight lanes, so that a lane
  // number past the last lane reads 0 rather than an undefined value.
  assign waiting_any = 8'(lane_waiting);
  assign pending_any = 16'(pending);
  assign first_any   = 8'(first_bank);
  assign req_any     = 16'(req_sync);

  always_comb begin
    logic       found;
    logic [3:0] candidate;
    found     = 1'b0;
    next_lane = last_lane;
    for (int offset = 1; offset <= LANES; offset++) begin
      candidate = {1'b0, last_lane} + 4'(offset);
      if (candidate >= 4'(LANES)) begin
        candidate = candidate - 4'(LANES);
      end
      if (!found && waiting_any[candidate[2:0]]) begin
        found     = 1'b1;
        next_lane = candidate[2:0];
      end
    end
    if (pending_any[2*next_lane] && pending_any[2*next_lane+1]) begin
      next_bank = first_any[next_lane];
    end else begin
      next_bank = pending_any[2*next_lane+1];
    end
  end

  // DRAIN CONTROL
  assign pop       = fr_valid & fr_ready;
  assign abandon   = draining & !stopping & (park_sync | !req_any[2*drain_lane+{2'b0, drain_bank}]);
  assign finish    = draining & !stopping & !abandon & pop & fr_last;
  assign capture   = in_flight[3] & draining & !stopping & !abandon;
  assign settling  = (|rd_en) | in_flight[1] | in_flight[2];
  assign stop_done = (abandon | stopping) & !settling;
  assign occupancy = 4'(|rd_en) + 4'(in_flight[1]) + 4'(in_flight[2]) + 4'(in_flight[3]) + 4'(count);
  assign issue     = draining & !stopping & !abandon & !issue_channel[8] & (occupancy - 4'(pop) < 4'(DEPTH));

  // A new drain starts only into an empty buffer, so the buffer never holds two drains.
  assign start = (!draining | finish) & (count == 3'd0 || (count == 3'd1 && pop)) & !park_sync & (|lane_waiting);

  always_ff @(posedge clk_fr or negedge rst_n) begin
    if (!rst_n) begin
      draining      <= 1'b0;
      stopping      <= 1'b0;
      drain_lane    <= 3'd0;
      drain_bank    <= 1'b0;
      issue_channel <= 9'd0;
      last_lane     <= 3'(LANES - 1);
      fr_busy       <= '0;
    end else begin
      if (start) begin
        draining      <= 1'b1;
        drain_lane    <= next_lane;
        drain_bank    <= next_bank;
        issue_channel <= 9'd1;
        last_lane     <= next_lane;
        fr_busy       <= LANES'(1) << next_lane;
      end else if (finish || stop_done) begin
        draining <= 1'b0;
        stopping <= 1'b0;
        fr_busy  <= '0;
      end else if (abandon) begin
        stopping <= 1'b1;
      end
      if (issue) begin
        issue_channel <= issue_channel + 9'd1;
      end
    end
  end

  // BANK ORDER AND ACKNOWLEDGES
  always_ff @(posedge clk_fr or negedge rst_n) begin
    if (!rst_n) begin
      bank_ack   <= '0;
      first_bank <= '0;
    end else begin
      for (int i = 0; i < 2 * LANES; i++) begin
        bank_ack[i] <= req_sync[i] & (bank_ack[i] | (finish && drain_lane == 3'(i / 2) && drain_bank == i[0]));
      end
      for (int k = 0; k < LANES; k++) begin
        // Cleared while neither bank waits, so two requests seen together take bank 0 first.
        if (!(outstanding[2*k] && outstanding[2*k+1])) begin
          first_bank[k] <= outstanding[2*k+1];
        end
      end
    end
  end

  // MEMORY READ PINS
  always_ff @(posedge clk_fr) begin
    if (!srst_n) begin
      rd_en   <= '0;
      rd_addr <= 9'd0;
    end else if (start) begin
      rd_en   <= LANES'(1) << next_lane;
      rd_addr <= {next_bank, 8'd0};
    end else if (issue) begin
      rd_en   <= LANES'(1) << drain_lane;
      rd_addr <= {drain_bank, issue_channel[7:0]};
    end else begin
      rd_en   <= '0;
    end
  end

  always_ff @(posedge clk_fr or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[2:1], |rd_en};
    end
  end

  // PARK
  always_ff @(posedge clk_fr or negedge rst_n) begin
    if (!rst_n) begin
      park_ack <= 1'b0;
    end else begin
      park_ack <= park_sync & !draining;
    end
  end

  // OUTPUT BUFFER
  always_comb begin
    logic [3:0] sum;
    sum  = {1'b0, head} + {1'b0, count};
    tail = (sum >= 4'(DEPTH)) ? 3'(sum - 4'(DEPTH)) : sum[2:0];
  end

  always_comb begin
    drain_data = '0;
    for (int k = 0; k < LANES; k++) begin
      if (drain_lane == 3'(k)) begin
        drain_data = rd_data[32*k+:32];
      end
    end
  end

  // BUFFER CLOCK GATES
  // An entry is clocked only in the cycle that captures into it.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] entry_q;

    frd_clock_gate u_gate (
      .clk         (clk_fr),
      .enable      (capture && tail == 3'(i)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= drain_data;
    end

    assign buffer[i] = entry_q;
  end

  // An abandoned drain keeps only the word on the port, as the stream protocol requires.
  always_ff @(posedge clk_fr or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      head  <= 3'd0;
    end else begin
      if (abandon) begin
        count <= (count != 3'd0 && !pop) ? 3'd1 : 3'd0;
      end else begin
        count <= count + 3'(capture) - 3'(pop);
      end
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_fr or negedge rst_n) begin
    if (!rst_n) begin
      out_channel <= 8'd0;
      out_lane    <= 3'd0;
    end else if (start) begin
      out_channel <= 8'd0;
      out_lane    <= next_lane;
    end else if (pop) begin
      out_channel <= out_channel + 8'd1;
    end
  end

  // STREAM PORT
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == 3'(i)) begin
        head_data = buffer[i];
      end
    end
  end

  assign fr_valid   = count != 3'd0;
  assign fr_data    = head_data;
  assign fr_lane    = out_lane;
  assign fr_channel = out_channel;
  assign fr_last    = out_channel == 8'd255;

endmodule
