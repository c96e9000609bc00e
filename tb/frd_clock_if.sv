interface frd_clock_if;
  timeunit 1ns;
  timeprecision 1ps;

  // Pins and ticks take their values before any process runs at time 0, so the design never sees an unknown
  // or random input, and no tick makes a false edge when the simulation starts from random values.
  logic clk_core = 1'b0;
  logic clk_fr = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fr_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic core_tick = 1'b0;                  // pulses just before each clk_core rising edge
  logic fr_tick = 1'b0;                    // pulses just before each clk_fr rising edge
  logic core_drive = 1'b0;                 // pulses 1 ns after each clk_core falling edge
  logic fr_drive = 1'b0;                   // pulses 1 ns after each clk_fr falling edge
  logic tck_drive = 1'b0;                  // pulses 2 ns after each jtag_tck falling edge
  bit tck_hold = 1'b0;                     // jtag_tck stays low from its next cycle while set
  longint core_edge;                       // index of the latest clk_core rising edge
  longint tick_edge;                       // index of the clk_core rising edge that the latest core_tick precedes
  realtime tick_edge_time;                 // time of that edge
  longint fr_edge;
  realtime core_edge_time;
  realtime core_period;
  realtime fr_period;

  // EDGE COUNTS
  initial begin
    core_edge = 0;
    fr_edge = 0;
    core_edge_time = 0;
    tick_edge = 0;
    tick_edge_time = 0;
  end

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    core_edge_time = $realtime;
  end

  // A process woken by a clk_core edge, or by a clock gated from it, may run before core_edge has moved.
  // tick_edge is set 0.1 ns ahead of the edge, so it names that edge whatever the order of processes.
  always @(posedge core_tick) begin
    tick_edge = core_edge + 1;
    tick_edge_time = $realtime + 0.1;
  end

  always @(posedge clk_fr)
    fr_edge = fr_edge + 1;

  // RESETS ACTED
  // The design starts from whatever state the simulation gives it, so no output is judged before its reset
  // has been low at a rising edge of its own clock. Each flag rises at the next drive tick, well clear of
  // every sampling tick and clock edge, and then stays high for the rest of the run.
  bit core_reset_low_at_edge = 1'b0;
  bit fr_reset_low_at_edge = 1'b0;
  bit tap_reset_low_at_edge = 1'b0;
  bit core_reset_acted = 1'b0;             // AXI4-Lite port, forwarded clock and lanes
  bit fr_reset_acted = 1'b0;               // framer port
  bit tap_reset_acted = 1'b0;              // test access port

  always @(posedge clk_core)
    if (rst_core_n === 1'b0)
      core_reset_low_at_edge = 1'b1;

  always @(posedge clk_fr)
    if (rst_fr_n === 1'b0)
      fr_reset_low_at_edge = 1'b1;

  always @(posedge jtag_tck)
    if (jtag_trst_n === 1'b0)
      tap_reset_low_at_edge = 1'b1;

  always @(posedge core_drive)
    if (core_reset_low_at_edge)
      core_reset_acted = 1'b1;

  always @(posedge fr_drive)
    if (fr_reset_low_at_edge)
      fr_reset_acted = 1'b1;

  always @(posedge tck_drive)
    if (tap_reset_low_at_edge)
      tap_reset_acted = 1'b1;

  // RESET PULSES
  // Class code only posts a request here. The pins are driven by this block, because the simulator does not
  // always wake the design's logic on a write made through a virtual interface.
  int      reset_request = 0;
  int      reset_served = 0;
  bit [2:0] reset_select;                  // bit 0 rst_core_n, bit 1 rst_fr_n, bit 2 jtag_trst_n
  realtime reset_delay;                    // from the clk_core edge after the request to the assertion
  realtime reset_length [3];

  always @(posedge core_tick)
    if (reset_request != reset_served) begin
      #(0.1 + reset_delay);
      if (reset_select[0])
        rst_core_n = 1'b0;
      if (reset_select[1])
        rst_fr_n = 1'b0;
      if (reset_select[2])
        jtag_trst_n = 1'b0;
      fork
        if (reset_select[0]) begin
          #(reset_length[0]);
          rst_core_n = 1'b1;
        end
        if (reset_select[1]) begin
          #(reset_length[1]);
          rst_fr_n = 1'b1;
        end
        if (reset_select[2]) begin
          #(reset_length[2]);
          jtag_trst_n = 1'b1;
        end
      join
      reset_served = reset_request;
    end
endinterface
