interface frd_lane_if #(parameter int LANES = 6) (input logic core_drive);
  timeunit 1ns;
  timeprecision 1ps;

  logic [LANES-1:0]    ch_valid = '0;
  logic [8*LANES-1:0]  ch_channel = '0;
  logic [16*LANES-1:0] ch_sample = '0;
  logic [LANES-1:0]    ch_frame_start = '0;
  logic [LANES-1:0]    tc_valid;
  logic [8*LANES-1:0]  tc_channel;
  logic [16*LANES-1:0] tc_phase;

  // CHANNELIZER DRIVE
  // Written by the channelizer class at the clk_core falling edge and put on the pins by this block.
  logic [LANES-1:0]    d_ch_valid = '0;
  logic [8*LANES-1:0]  d_ch_channel = '0;
  logic [16*LANES-1:0] d_ch_sample = '0;
  logic [LANES-1:0]    d_ch_frame_start = '0;

  always @(posedge core_drive) begin
    ch_valid = d_ch_valid;
    ch_channel = d_ch_channel;
    ch_sample = d_ch_sample;
    ch_frame_start = d_ch_frame_start;
  end
endinterface
