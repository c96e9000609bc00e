interface frd_tap_if (input logic tck_drive);
  timeunit 1ns;
  timeprecision 1ps;

  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  // HOST DRIVE
  logic d_tms;
  logic d_tdi;

  initial begin
    d_tms = 1'b1;
    d_tdi = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  always @(posedge tck_drive) begin
    tms = d_tms;
    tdi = d_tdi;
  end
endinterface
