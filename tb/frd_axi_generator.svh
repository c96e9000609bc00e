// Random register traffic: mostly the register table, some addresses outside it, random byte strobes.
class frd_axi_generator;
  frd_axi_mailbox out;
  int lanes;

  function new(frd_axi_mailbox out, int lanes);
    this.out = out;
    this.lanes = lanes;
  endfunction

  function bit [11:0] pick_address();
    int pick = $urandom_range(0, 99);
    int lane = $urandom_range(0, lanes - 1);
    bit [11:0] table_regs [8] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024};
    bit [11:0] lane_regs [6] = '{12'h00, 12'h04, 12'h08, 12'h0C, 12'h10, 12'h14};
    if (pick < 45)
      return table_regs[$urandom_range(0, 7)];
    if (pick < 85)
      return 12'h100 + 12'(lane * 32) + lane_regs[$urandom_range(0, 5)];
    // addresses outside the table, word aligned or inside a named register's word
    case ($urandom_range(0, 6))
      0: return 12'h00C;
      1: return 12'h01C;
      2: return 12'h028 + 12'(4 * $urandom_range(0, 53));
      3: return 12'h118 + 12'(32 * $urandom_range(0, lanes - 1)) + 12'(4 * $urandom_range(0, 1));
      4: return 12'h100 + 12'(32 * lanes) + 12'(4 * $urandom_range(0, 100));
      5: begin
        bit [11:0] named = (pick < 92) ? table_regs[$urandom_range(0, 7)]
                                       : 12'h100 + 12'(lane * 32) + lane_regs[$urandom_range(0, 5)];
        return named + 12'($urandom_range(1, 3));
      end
      default: return 12'hFFC;
    endcase
  endfunction

  // A write that leaves the lanes alone: RUN and LOAD_DATA only through directed steps.
  function frd_axi_txn make(bit allow_run);
    frd_axi_txn txn = new();
    txn.addr = pick_address();
    txn.kind = $urandom_range(0, 1) ? AXI_WRITE : AXI_READ;
    txn.data = $urandom();
    txn.strb = 4'($urandom_range(1, 15));
    if (txn.kind == AXI_WRITE && txn.addr == 12'h010 && !allow_run)
      txn.kind = AXI_READ;
    if (txn.kind == AXI_WRITE && txn.addr == 12'h020)
      txn.data = {17'b0, txn.data[14:0]};
    return txn;
  endfunction

  task run(int count, bit allow_run);
    for (int i = 0; i < count; i++) begin
      frd_axi_txn txn = make(allow_run);
      out.put(txn);
      wait (txn.done);
    end
  endtask
endclass
