interface frd_stream_if (input logic clk, input logic fr_tick, input logic fr_drive, input logic rst_n,
                         input bit reset_acted);
  timeunit 1ns;
  timeprecision 1ps;

  logic        valid;
  logic        ready = 1'b1;
  logic [31:0] data;
  logic [2:0]  lane;
  logic [7:0]  channel;
  logic        last;

  // READER DRIVE
  logic        d_ready = 1'b1;

  always @(posedge fr_drive)
    ready = d_ready;

  // SAMPLED COPIES
  logic        s_valid = 1'b0;
  logic        s_ready = 1'b0;
  logic [43:0] s_payload = '0;
  logic        s_reset_hit = 1'b1;         // rst_n was low at some time since the previous sample
  logic        reset_seen = 1'b1;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge fr_tick) begin
    s_valid = valid;
    s_ready = ready;
    s_payload = {data, lane, channel, last};
    s_reset_hit = reset_seen || !rst_n;
    reset_seen = !rst_n;
  end

  // STREAM RULES
  // None of them is judged before the framer reset has acted.
  a_valid_held: assert property (@(posedge clk) disable iff (s_reset_hit || !reset_acted)
      s_valid && !s_ready |=> s_valid)
    else frd_tb_pkg::frd_report::fail("framer dropped fr_valid before fr_ready");
  a_payload_held: assert property (@(posedge clk) disable iff (s_reset_hit || !reset_acted)
      s_valid && !s_ready |=> $stable(s_payload))
    else frd_tb_pkg::frd_report::fail("framer changed its word before fr_ready");
  a_quiet_in_reset: assert property (@(posedge fr_tick) disable iff (!reset_acted)
      !rst_n |-> !valid)
    else frd_tb_pkg::frd_report::fail("fr_valid high while rst_fr_n is low");
endinterface
