interface frd_clock_if;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core;
  logic clk_fr;
  logic jtag_tck;
  logic rst_core_n;
  logic rst_fr_n;
  logic jtag_trst_n;
  logic core_tick;                         // pulses just before each clk_core rising edge
  logic fr_tick;                           // pulses just before each clk_fr rising edge
  logic core_drive;                        // pulses 1 ns after each clk_core falling edge
  logic fr_drive;                          // pulses 1 ns after each clk_fr falling edge
  logic tck_drive;                         // pulses 2 ns after each jtag_tck falling edge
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
