typedef enum int {AXI_READ, AXI_WRITE, AXI_PAIR, AXI_CHAIN} frd_axi_kind;
typedef enum int {AXI_ACCEPT, AXI_COMPLETE} frd_axi_phase;

class frd_axi_txn;
  frd_axi_kind  kind;
  frd_axi_phase phase;
  bit [11:0]    addr;
  bit [31:0]    data;
  bit [3:0]     strb;
  bit [31:0]    rdata;
  bit [1:0]     resp;
  bit [1:0]     write_resp;              // the write's response in a pair
  bit [11:0]    read_addr;               // the read's address in a pair
  int           write_lag;               // axi_aclk cycles each half of a pair is offered late
  int           read_lag;
  longint       write_edge;              // clk_core edge of the write's handshake in a pair
  bit           aborted;                 // cut off by a core reset
  bit           preset;                  // offered before axi_aclk restarts
  bit           done;
  longint       accept_edge;             // clk_core edge of the address handshake
  int           latency;                 // axi_aclk cycles from address to response
  int           id;
  frd_axi_txn   parts [$];               // a chain: each part offered right after the handshake of the one before
  int           handshakes;              // address handshakes a chain part saw
  int           responses;

  function new(frd_axi_kind kind = AXI_READ, bit [11:0] addr = 0, bit [31:0] data = 0, bit [3:0] strb = 4'hF);
    this.kind = kind;
    this.addr = addr;
    this.data = data;
    this.strb = strb;
    this.read_addr = addr;
  endfunction

  function string show();
    return $sformatf("%s 0x%03h data %h strb %b rdata %h resp %0d edge %0d", kind == AXI_WRITE ? "WR" : "RD", addr,
                     data, strb, rdata, resp, accept_edge);
  endfunction
endclass

typedef mailbox #(frd_axi_txn) frd_axi_mailbox;
