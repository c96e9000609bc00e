interface frd_tap_if (input logic tck_drive, input bit reset_acted);
  timeunit 1ns;
  timeprecision 1ps;

  logic tck;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n;

  // HOST DRIVE
  logic d_tms = 1'b1;
  logic d_tdi = 1'b0;

  always @(posedge tck_drive) begin
    tms = d_tms;
    tdi = d_tdi;
  end
endinterface
