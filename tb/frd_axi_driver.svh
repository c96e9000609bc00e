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
    if (txn.kind == AXI_PAIR)
      txn.write_edge = clocks.tick_edge;
    else
      txn.accept_edge = clocks.tick_edge;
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
    vif.d_araddr = (txn.kind == AXI_PAIR) ? txn.read_addr : txn.addr;
    vif.d_arvalid = 1;
    vif.d_rready = ($urandom_range(1, 100) > ready_random);
    do begin
      edge_or_reset(alive);
    end while (alive && !vif.s_arready);
    if (!alive) begin
      txn.aborted = 1;
      return;
    end
    txn.accept_edge = clocks.tick_edge;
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

  // Parts go in order, one offered at a time. The next part's valid and address are set on the falling edge right
  // after the handshake, so a valid held high meets a fresh address at once. Responses are taken as they come.
  task automatic do_chain(frd_axi_txn txn);
    bit alive = 1;
    int next = 0;
    frd_axi_txn open_reads [$];
    frd_axi_txn open_writes [$];
    forever begin
      frd_axi_txn part = (next < txn.parts.size()) ? txn.parts[next] : null;
      vif.d_arvalid = part != null && part.kind == AXI_READ;
      vif.d_awvalid = part != null && part.kind == AXI_WRITE;
      vif.d_wvalid = part != null && part.kind == AXI_WRITE;
      if (part != null && part.kind == AXI_READ)
        vif.d_araddr = part.addr;
      if (part != null && part.kind == AXI_WRITE) begin
        vif.d_awaddr = part.addr;
        vif.d_awprot = 3'($urandom_range(0, 7));
        vif.d_wdata = part.data;
        vif.d_wstrb = part.strb;
      end
      vif.d_rready = ($urandom_range(1, 100) > ready_random);
      vif.d_bready = ($urandom_range(1, 100) > ready_random);
      if (part == null && open_reads.size() == 0 && open_writes.size() == 0)
        break;
      edge_or_reset(alive);
      if (!alive) begin
        foreach (txn.parts[i])
          txn.parts[i].aborted = 1;
        txn.aborted = 1;
        return;
      end
      if (vif.s_rvalid && vif.s_rready) begin
        if (open_reads.size() == 0)
          frd_report::fail("AXI read response in a chain with no read open");
        else begin
          frd_axi_txn done_read = open_reads.pop_front();
          done_read.rdata = vif.s_rdata;
          done_read.resp = vif.s_rresp;
          done_read.responses++;
        end
      end
      if (vif.s_bvalid && vif.s_bready) begin
        if (open_writes.size() == 0)
          frd_report::fail("AXI write response in a chain with no write open");
        else begin
          frd_axi_txn done_write = open_writes.pop_front();
          done_write.resp = vif.s_bresp;
          done_write.responses++;
        end
      end
      if (part != null && part.kind == AXI_READ && vif.s_arvalid && vif.s_arready) begin
        part.handshakes++;
        part.accept_edge = clocks.tick_edge;
        open_reads.push_back(part);
        next++;
      end
      if (part != null && part.kind == AXI_WRITE && vif.s_awvalid && vif.s_awready && vif.s_wvalid && vif.s_wready) begin
        part.handshakes++;
        part.accept_edge = clocks.tick_edge;
        open_writes.push_back(part);
        next++;
      end
      fall();
    end
    vif.d_rready = 0;
    vif.d_bready = 0;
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
        AXI_CHAIN: do_chain(txn);
        default: fork
          begin
            repeat (txn.write_lag)
              fall();
            do_write(txn);
          end
          begin
            repeat (txn.read_lag)
              fall();
            do_read(txn);
          end
        join
      endcase
      if (txn.aborted)
        idle();
      txn.done = 1;
    end
  endtask
endclass
