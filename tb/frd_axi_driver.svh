// Sets the master's drive on the falling edge of axi_aclk; the interface puts it on the pins before the next
// rising edge.
class frd_axi_driver;
  virtual frd_axi_if vif;
  virtual frd_clock_if clocks;
  frd_axi_mailbox in;
  int ready_random;                        // percent of cycles with bready or rready low
  int next_id;

  function new(virtual frd_axi_if vif, virtual frd_clock_if clocks, frd_axi_mailbox in);
    this.vif = vif;
    this.clocks = clocks;
    this.in = in;
    ready_random = 0;
    next_id = 0;
  endfunction

  function void idle();
    vif.d_awvalid = 0;
    vif.d_wvalid = 0;
    vif.d_arvalid = 0;
    vif.d_bready = 0;
    vif.d_rready = 0;
    vif.d_awprot = 3'b000;
    vif.d_arprot = 3'b000;
    vif.d_awaddr = 0;
    vif.d_wdata = 0;
    vif.d_wstrb = 0;
    vif.d_araddr = 0;
  endfunction

  // Waits for the next rising edge of axi_aclk; returns 0 if the core reset cut in.
  task automatic edge_or_reset(output bit alive);
    if (!clocks.rst_core_n) begin
      alive = 0;
      return;
    end
    @(posedge vif.aclk or negedge clocks.rst_core_n);
    alive = clocks.rst_core_n;
  endtask

  task automatic fall();
    @(negedge vif.aclk or negedge clocks.rst_core_n);
  endtask

  task automatic do_write(frd_axi_txn txn);
    bit alive = 1;
    vif.d_awaddr = txn.addr;
    vif.d_awprot = 3'($urandom_range(0, 7));
    vif.d_wdata = txn.data;
    vif.d_wstrb = txn.strb;
    vif.d_awvalid = 1;
    vif.d_wvalid = 1;
    vif.d_bready = ($urandom_range(1, 100) > ready_random);
    do begin
      edge_or_reset(alive);
    end while (alive && !(vif.s_awready && vif.s_wready));
    if (!alive) begin
      txn.aborted = 1;
      return;
    end
    fall();
    vif.d_awvalid = 0;
    vif.d_wvalid = 0;
    vif.d_awaddr = 12'($urandom());
    vif.d_wdata = $urandom();
    forever begin
      vif.d_bready = ($urandom_range(1, 100) > ready_random);
      edge_or_reset(alive);
      if (!alive) begin
        txn.aborted = 1;
        return;
      end
      if (vif.s_bvalid && vif.s_bready) begin
        if (txn.kind == AXI_PAIR)
          txn.write_resp = vif.s_bresp;
        else
          txn.resp = vif.s_bresp;
        break;
      end
      fall();
    end
    fall();
    vif.d_bready = 0;
  endtask

  task automatic do_read(frd_axi_txn txn);
    bit alive = 1;
    vif.d_araddr = txn.addr;
    vif.d_arvalid = 1;
    vif.d_rready = ($urandom_range(1, 100) > ready_random);
    do begin
      edge_or_reset(alive);
    end while (alive && !vif.s_arready);
    if (!alive) begin
      txn.aborted = 1;
      return;
    end
    fall();
    vif.d_arvalid = 0;
    vif.d_araddr = 12'($urandom());
    forever begin
      vif.d_rready = ($urandom_range(1, 100) > ready_random);
      edge_or_reset(alive);
      if (!alive) begin
        txn.aborted = 1;
        return;
      end
      if (vif.s_rvalid && vif.s_rready) begin
        txn.rdata = vif.s_rdata;
        txn.resp = vif.s_rresp;
        break;
      end
      fall();
    end
    fall();
    vif.d_rready = 0;
  endtask

  task run();
    idle();
    forever begin
      frd_axi_txn txn;
      in.get(txn);
      txn.id = next_id++;
      // a preset transfer is offered at once, before the forwarded clock restarts
      if (!txn.preset) begin
        wait (clocks.rst_core_n);
        @(negedge vif.aclk);
      end
      case (txn.kind)
        AXI_WRITE: do_write(txn);
        AXI_READ: do_read(txn);
        default: fork
          do_write(txn);
          do_read(txn);
        join
      endcase
      if (txn.aborted)
        idle();
      txn.done = 1;
    end
  endtask
endclass
