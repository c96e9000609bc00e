typedef int frd_int_list [$];

// IEEE 1149.1 host: TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge.
class frd_tap_driver;
  virtual frd_tap_if vif;
  virtual frd_clock_if clocks;
  realtime update_time;                   // rising edge of the latest Update-DR

  function new(virtual frd_tap_if vif, virtual frd_clock_if clocks);
    this.vif = vif;
    this.clocks = clocks;
  endfunction

  // No cycle, and so no TDO, is taken before jtag_trst_n has acted.
  task automatic clock(bit tms, bit tdi, output bit tdo);
    wait (vif.reset_acted);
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

  // Data scans from Run-Test/Idle, each after the first entered from the Update-DR before it through Select-DR,
  // the last back to Run-Test/Idle. updates holds the rising edge into each Update-DR.
  task automatic shift_dr_chain(int length, bit [63:0] data [$], output bit [63:0] captured [$],
                                output realtime updates [$]);
    bit tdo;
    captured.delete();
    updates.delete();
    move(1);
    foreach (data[k]) begin
      bit [63:0] word = 0;
      move(0);
      move(0);
      for (int i = 0; i < length; i++) begin
        clock(i == length - 1, data[k][i], tdo);
        word[i] = tdo;
      end
      captured.push_back(word);
      move(1);
      update_time = $realtime;
      updates.push_back(update_time);
      move(k < data.size() - 1);
    end
  endtask

  // A scan from Run-Test/Idle that leaves Shift through Exit1 into Pause before each bit listed in breaks
  // (0 leaves Capture straight for Exit1), stays in Pause for pause_cycles, and comes back through Exit2. With
  // end_paused the scan also pauses after its last bit and goes to Update from Exit2.
  task automatic scan_paused(bit ir, int length, bit [63:0] data, frd_int_list breaks, int pause_cycles, bit end_paused,
                             output bit [63:0] captured);
    bit tdo;
    captured = 0;
    move(1);
    if (ir)
      move(1);
    move(0);
    if (listed(breaks, 0)) begin
      move(1);
      pause(pause_cycles);
    end else
      move(0);
    for (int i = 0; i < length; i++) begin
      bit leave = (i == length - 1) || listed(breaks, i + 1);
      clock(leave, data[i], tdo);
      captured[i] = tdo;
      if (leave && i < length - 1)
        pause(pause_cycles);
    end
    if (end_paused) begin
      move(0);
      repeat (pause_cycles)
        move(0);
      move(1);
    end
    move(1);
    update_time = $realtime;
    move(0);
  endtask

  function bit listed(frd_int_list values, int value);
    foreach (values[i])
      if (values[i] == value)
        return 1;
    return 0;
  endfunction

  // from Exit1 through Pause and Exit2 back to Shift
  task automatic pause(int cycles);
    move(0);
    repeat (cycles)
      move(0);
    move(1);
    move(0);
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      move(0);
  endtask

  // From Run-Test/Idle, jtag_tck stays low after the given number of rising edges there, until restart_tck. The
  // first edge after the restart finds TMS low, so the TAP stays in Run-Test/Idle.
  task automatic stop_tck(int edges);
    idle(edges);
    clocks.tck_hold = 1;
  endtask

  function void restart_tck();
    clocks.tck_hold = 0;
  endfunction
endclass
