// Turns handshakes back into transfers. Each transfer is sent twice: when its address is accepted, in
// handshake order with reads ahead of writes of the same edge, and when its response arrives.
class frd_axi_monitor;
  virtual frd_axi_if vif;
  virtual frd_clock_if clocks;
  frd_axi_mailbox out;
  frd_axi_txn open_write;
  frd_axi_txn open_read;
  longint aclk_count;
  longint read_accept_cycle;
  longint write_accept_cycle;
  int accepted_writes;
  int accepted_reads;
  int bready_low;                          // edges with bvalid high and bready low
  int rready_low;

  function new(virtual frd_axi_if vif, virtual frd_clock_if clocks, frd_axi_mailbox out);
    this.vif = vif;
    this.clocks = clocks;
    this.out = out;
    aclk_count = 0;
    read_accept_cycle = 0;
    write_accept_cycle = 0;
    accepted_writes = 0;
    accepted_reads = 0;
    bready_low = 0;
    rready_low = 0;
  endfunction

  function void drop_open();
    open_write = null;
    open_read = null;
  endfunction

  task run();
    fork
      forever begin
        @(negedge clocks.rst_core_n);
        drop_open();
      end
    join_none
    forever begin
      @(posedge vif.aclk);
      aclk_count++;
      if (!vif.s_in_service)
        continue;

      // responses of transfers accepted earlier
      bready_low += (vif.s_bvalid && !vif.s_bready);
      rready_low += (vif.s_rvalid && !vif.s_rready);
      if (open_read != null && vif.s_rvalid && open_read.latency < 0)
        open_read.latency = int'(aclk_count - read_accept_cycle);
      if (open_read != null && vif.s_rvalid && vif.s_rready) begin
        frd_axi_txn done_read = new();
        done_read.kind = AXI_READ;
        done_read.phase = AXI_COMPLETE;
        done_read.addr = open_read.addr;
        done_read.accept_edge = open_read.accept_edge;
        done_read.rdata = vif.s_rdata;
        done_read.resp = vif.s_rresp;
        done_read.latency = open_read.latency;
        done_read.id = open_read.id;
        out.put(done_read);
        open_read = null;
      end
      if (open_write != null && vif.s_bvalid && vif.s_bready) begin
        frd_axi_txn done_write = new();
        done_write.kind = AXI_WRITE;
        done_write.phase = AXI_COMPLETE;
        done_write.addr = open_write.addr;
        done_write.data = open_write.data;
        done_write.strb = open_write.strb;
        done_write.accept_edge = open_write.accept_edge;
        done_write.resp = vif.s_bresp;
        done_write.id = open_write.id;
        out.put(done_write);
        open_write = null;
      end

      // new transfers, read first
      if (vif.s_arvalid && vif.s_arready) begin
        open_read = new(AXI_READ, vif.s_araddr);
        open_read.phase = AXI_ACCEPT;
        open_read.accept_edge = clocks.tick_edge;
        open_read.latency = -1;
        open_read.id = accepted_reads++;
        read_accept_cycle = aclk_count;
        out.put(open_read);
      end
      if (vif.s_awvalid && vif.s_awready && vif.s_wvalid && vif.s_wready) begin
        open_write = new(AXI_WRITE, vif.s_awaddr, vif.s_wdata, vif.s_wstrb);
        open_write.phase = AXI_ACCEPT;
        open_write.accept_edge = clocks.tick_edge;
        open_write.id = accepted_writes++;
        write_accept_cycle = aclk_count;
        out.put(open_write);
      end
    end
  endtask
endclass
