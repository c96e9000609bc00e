// IEEE 1149.1 host: TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge.
class frd_tap_driver;
  virtual frd_tap_if vif;
  realtime update_time;                   // rising edge of the latest Update-DR

  function new(virtual frd_tap_if vif);
    this.vif = vif;
  endfunction

  task automatic clock(bit tms, bit tdi, output bit tdo);
    @(negedge vif.tck);
    vif.d_tms = tms;
    vif.d_tdi = tdi;
    @(posedge vif.tck);
    tdo = vif.tdo;
  endtask

  task automatic move(bit tms);
    bit tdo;
    clock(tms, 0, tdo);
  endtask

  // five cycles of TMS high reach Test-Logic-Reset from anywhere, then Run-Test/Idle
  task reset_by_tms();
    repeat (5)
      move(1);
    move(0);
  endtask

  // from Run-Test/Idle, back to Run-Test/Idle
  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit tdo;
    move(1);
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    move(1);
    move(0);
  endtask

  task automatic shift_dr(int length, bit [63:0] data, output bit [63:0] captured);
    bit tdo;
    captured = 0;
    move(1);
    move(0);
    move(0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    move(1);
    update_time = $realtime;
    move(0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      move(0);
  endtask
endclass
