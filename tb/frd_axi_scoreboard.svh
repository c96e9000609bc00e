// Register model of the AXI4-Lite port, checked against every transfer the monitor sees. The layering
// follows "How Do You Verify an APB Slave in SystemVerilog?" (section "Step 4: driver, monitor and
// scoreboard"): only the driver and the monitor touch pins, and reads are judged here, never in the driver.
typedef enum int {REG_ID, REG_CONFIG, REG_SCRATCH, REG_RUN, REG_STATUS, REG_BIST_FAIL, REG_LOAD_ADDR, REG_LOAD_DATA,
                  REG_RAMP_STEP, REG_GAIN_PI, REG_GAIN_AO, REG_DROP, REG_EARLY, REG_OVERRUN, REG_NONE} frd_reg;

class frd_axi_expect;
  frd_axi_txn txn;
  frd_reg     target;
  int         lane;
  bit [31:0]  value;
  bit [31:0]  mask;
  longint     low;                       // counter bounds
  longint     high;
  bit         is_counter;
  bit         okay_allowed;
  bit         error_allowed;
  bit         late_effect;               // the outcome decides what the write changed
  bit         deferred;                  // judged once the lane model has settled the edge
endclass

class frd_status_read;
  longint    accept_edge;
  bit [31:0] data;
endclass

class frd_axi_scoreboard;
  localparam int LANES = 6;
  frd_axi_mailbox in;
  frd_lane_model model;
  bit [31:0] scratch;
  bit [5:0]  run_bits;
  bit [14:0] load_address;
  frd_axi_expect open_write;
  frd_axi_expect open_read;
  int checked;
  int slverr_count;
  int unnamed_count;                      // transfers to offsets that the register table does not name
  int meetings;                           // a read and a write of one register accepted at one edge
  int counter_race_reads;                 // counter reads accepted in the edge of an increment
  int counter_race_clears;
  longint clear_edges [$];               // counter clears whose own cycle is not stepped yet
  int clear_lanes [$];
  int clear_kinds [$];
  int hits [15][2][2];                    // register x direction x response
  longint last_write_edge;
  bit [11:0] last_write_address;
  frd_status_read status_reads [$];
  int status_judged;
  longint bist_race_from;                // LOAD_DATA accepted in this window may meet a BIST start either way
  longint bist_race_until;
  realtime load_accept_time;              // the latest LOAD_DATA access
  bit [1:0] load_resp;

  // The same cross as a covergroup, for simulators that collect functional coverage. Only LOAD_DATA accesses and
  // RUN writes are ever refused, so the other SLVERR bins, those of unnamed offsets included, are no goals.
  frd_reg    cover_register;
  bit        cover_write;
  bit        cover_error;
  covergroup register_cover;
    coverpoint_register: coverpoint cover_register;
    coverpoint_direction: coverpoint cover_write;
    coverpoint_response: coverpoint cover_error;
    register_direction_response: cross coverpoint_register, coverpoint_direction, coverpoint_response {
      ignore_bins never_refused = binsof(coverpoint_response) intersect {1} &&
                                  binsof(coverpoint_register) intersect {REG_ID, REG_CONFIG, REG_SCRATCH, REG_STATUS,
                                                                         REG_BIST_FAIL, REG_LOAD_ADDR, REG_RAMP_STEP,
                                                                         REG_GAIN_PI, REG_GAIN_AO, REG_DROP, REG_EARLY,
                                                                         REG_OVERRUN, REG_NONE};
      ignore_bins run_read_refused = binsof(coverpoint_register) intersect {REG_RUN} &&
                                     binsof(coverpoint_direction) intersect {0} &&
                                     binsof(coverpoint_response) intersect {1};
    }
  endgroup

  function new(frd_axi_mailbox in, frd_lane_model model);
    this.in = in;
    this.model = model;
    register_cover = new();
    reset();
    checked = 0;
    slverr_count = 0;
    unnamed_count = 0;
    meetings = 0;
    counter_race_reads = 0;
    counter_race_clears = 0;
    last_write_edge = -1;
    bist_race_from = -1;
    bist_race_until = -1;
    foreach (hits[i, j, k])
      hits[i][j][k] = 0;
  endfunction

  function void reset();
    clear_edges.delete();
    clear_lanes.delete();
    clear_kinds.delete();
    scratch = 0;
    run_bits = 0;
    load_address = 0;
    open_write = null;
    open_read = null;
  endfunction

  // DECODE
  function frd_reg decode(bit [11:0] address, output int lane);
    lane = 0;
    case (address)
      12'h000: return REG_ID;
      12'h004: return REG_CONFIG;
      12'h008: return REG_SCRATCH;
      12'h010: return REG_RUN;
      12'h014: return REG_STATUS;
      12'h018: return REG_BIST_FAIL;
      12'h020: return REG_LOAD_ADDR;
      12'h024: return REG_LOAD_DATA;
      default: ;
    endcase
    if (address >= 12'h100 && address < 12'h100 + 12'(32 * LANES) && address[1:0] == 0) begin
      lane = (address - 12'h100) / 32;
      case (address[4:0])
        5'h00: return REG_RAMP_STEP;
        5'h04: return REG_GAIN_PI;
        5'h08: return REG_GAIN_AO;
        5'h0C: return REG_DROP;
        5'h10: return REG_EARLY;
        5'h14: return REG_OVERRUN;
        default: return REG_NONE;
      endcase
    end
    return REG_NONE;
  endfunction

  function bit [31:0] byte_mask(bit [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] mask = byte_mask(strb);
    return (old & ~mask) | (data & mask);
  endfunction

  // LOAD WINDOW
  function bit load_refused(longint edge_index, output bit unsure);
    int lane = load_address[14:12];
    int target = load_address[10:9];
    unsure = 0;
    load_accept_time = model.clocks.tick_edge_time;
    if (lane >= LANES || target == 3)
      return 1;
    if (edge_index >= bist_race_from && edge_index <= bist_race_until) begin
      unsure = 1;
      return 0;
    end
    if (model.bist_busy)
      return 1;
    case (model.paused_at(lane, edge_index))
      1: return 0;
      0: return 1;
      default: begin
        unsure = 1;
        return 0;
      end
    endcase
  endfunction

  function void load_read_value(output bit [31:0] value, output bit [31:0] mask);
    int lane = load_address[14:12];
    int ch = load_address[7:0];
    bit half = load_address[8];
    mask = 32'hFFFF_FFFF;
    case (load_address[10:9])
      0: begin
        value = half ? model.reference[lane][ch][63:32] : model.reference[lane][ch][31:0];
        if (!model.reference_known[lane][ch][half])
          mask = 0;
      end
      1: begin
        value = model.state_a[lane][ch];
        if (!model.state_a_known[lane][ch])
          mask = 0;
      end
      default: begin
        value = model.state_b[lane][ch];
        if (!model.state_b_known[lane][ch])
          mask = 0;
      end
    endcase
  endfunction

  function void load_write(bit [31:0] data, bit [3:0] strb);
    int lane = load_address[14:12];
    int ch = load_address[7:0];
    bit half = load_address[8];
    case (load_address[10:9])
      0: begin
        bit [31:0] old = half ? model.reference[lane][ch][63:32] : model.reference[lane][ch][31:0];
        bit [31:0] word = merge(old, data, strb);
        if (half)
          model.reference[lane][ch][63:32] = word;
        else
          model.reference[lane][ch][31:0] = word;
        if (strb == 4'hF)
          model.reference_known[lane][ch][half] = 1;
      end
      1: begin
        model.state_a[lane][ch] = merge(model.state_a[lane][ch], data, strb);
        if (strb == 4'hF)
          model.state_a_known[lane][ch] = 1;
      end
      default: begin
        model.state_b[lane][ch] = merge(model.state_b[lane][ch], data, strb);
        if (strb == 4'hF)
          model.state_b_known[lane][ch] = 1;
      end
    endcase
  endfunction

  // A reference steps half first, then channel. A loop state steps the channel and clears the half bit.
  function void load_step();
    if (load_address[10:9] == 0 && !load_address[8]) begin
      load_address[8] = 1;
      return;
    end
    load_address[8] = 0;
    load_address[7:0] = load_address[7:0] + 1;
  endfunction

  // WRITES
  function void apply_write(frd_axi_expect item);
    frd_axi_txn txn = item.txn;
    int lane = item.lane;
    longint edge_index = txn.accept_edge;
    case (item.target)
      REG_SCRATCH: scratch = merge(scratch, txn.data, txn.strb);
      REG_RUN: begin
        bit [5:0] next = merge({26'b0, run_bits}, txn.data, txn.strb);
        for (int k = 0; k < LANES; k++)
          if (next[k] != run_bits[k])
            model.run_write(k, next[k], edge_index);
        run_bits = next;
      end
      REG_LOAD_ADDR: load_address = merge({17'b0, load_address}, txn.data, txn.strb) & 32'h77FF;
      REG_LOAD_DATA: begin
        load_write(txn.data, txn.strb);
        load_step();
      end
      REG_RAMP_STEP: model.ramp_write(lane, 16'(merge({16'b0, model.ramp_step[lane]}, txn.data, txn.strb)), edge_index);
      REG_GAIN_PI: model.gain_pi[lane] = merge(model.gain_pi[lane], txn.data, txn.strb);
      REG_GAIN_AO: model.gain_ao[lane] = merge(model.gain_ao[lane], txn.data, txn.strb);
      REG_DROP, REG_EARLY, REG_OVERRUN: begin
        frd_counter_kind kind = frd_counter_kind'(item.target - REG_DROP);
        model.counter_clear(lane, kind, edge_index);
        clear_edges.push_back(edge_index);
        clear_lanes.push_back(lane);
        clear_kinds.push_back(kind);
      end
      default: ;
    endcase
  endfunction

  function frd_axi_expect predict_write(frd_axi_txn txn);
    frd_axi_expect item = new();
    bit unsure;
    item.txn = txn;
    item.target = decode(txn.addr, item.lane);
    item.okay_allowed = 1;
    item.error_allowed = 0;
    case (item.target)
      REG_RUN: begin
        bit [5:0] sets = txn.data[5:0] & byte_mask(txn.strb);
        if (sets != 0 && txn.accept_edge >= bist_race_from && txn.accept_edge <= bist_race_until) begin
          item.error_allowed = 1;
          item.late_effect = 1;
        end else if (model.bist_busy && sets != 0) begin
          item.okay_allowed = 0;
          item.error_allowed = 1;
        end
      end
      REG_LOAD_DATA: begin
        if (load_refused(txn.accept_edge, unsure)) begin
          item.okay_allowed = 0;
          item.error_allowed = 1;
        end else if (unsure) begin
          item.error_allowed = 1;
          item.late_effect = 1;
        end
      end
      default: ;
    endcase
    if (item.okay_allowed && !item.late_effect)
      apply_write(item);
    return item;
  endfunction

  // READS
  function frd_axi_expect predict_read(frd_axi_txn txn);
    frd_axi_expect item = new();
    bit unsure;
    int lane;
    item.txn = txn;
    item.target = decode(txn.addr, lane);
    item.lane = lane;
    item.okay_allowed = 1;
    item.mask = 32'hFFFF_FFFF;
    case (item.target)
      REG_ID: item.value = 32'h4652_4402;
      REG_CONFIG: item.value = 32'h0000_FF06;
      REG_SCRATCH: item.value = scratch;
      REG_RUN: begin
        item.value = {26'b0, run_bits};
        if (!model.run_known)
          item.mask = 0;
      end
      REG_STATUS: item.deferred = 1;
      REG_BIST_FAIL: begin
        item.value = model.bist_fail_expected;
        if (model.bist_busy)
          item.mask = 0;
      end
      REG_LOAD_ADDR: item.value = {17'b0, load_address};
      REG_LOAD_DATA: begin
        if (load_refused(txn.accept_edge, unsure)) begin
          item.okay_allowed = 0;
          item.error_allowed = 1;
          item.value = 0;
        end else begin
          load_read_value(item.value, item.mask);
          if (unsure) begin
            item.error_allowed = 1;
            item.late_effect = 1;
          end else
            load_step();
        end
      end
      REG_RAMP_STEP: item.value = {16'b0, model.ramp_step[lane]};
      REG_GAIN_PI: item.value = model.gain_pi[lane];
      REG_GAIN_AO: item.value = model.gain_ao[lane];
      REG_DROP, REG_EARLY, REG_OVERRUN: begin
        frd_counter_kind kind = frd_counter_kind'(item.target - REG_DROP);
        item.is_counter = 1;
        model.counter_at(lane, kind, txn.accept_edge, item.low, item.high);
        if (model.cum_high[lane][kind][txn.accept_edge % model.RING] !=
            model.cum_high[lane][kind][(txn.accept_edge - 1) % model.RING])
          counter_race_reads++;
      end
      default: item.value = 0;
    endcase
    return item;
  endfunction

  // A clear accepted at edge m meets an increment when the sample taken at m is dropped, which is counted at
  // m + 1 and known once the model has stepped edge m.
  function void count_clear_races();
    while (clear_edges.size() > 0 && clear_edges[0] <= model.stepped_edge) begin
      longint edge_index = clear_edges.pop_front();
      int lane = clear_lanes.pop_front();
      int kind = clear_kinds.pop_front();
      if (model.stepped_edge - edge_index < model.RING / 2 &&
          model.cum_high[lane][kind][(edge_index + 1) % model.RING] != model.cum_high[lane][kind][edge_index % model.RING])
        counter_race_clears++;
    end
  endfunction

  // CHECKS
  function bit bin_goal(int target, bit write, bit error);
    return !error || target == REG_LOAD_DATA || (target == REG_RUN && write);
  endfunction

  function void record(frd_reg target, bit write, bit error);
    hits[target][write][error]++;
    unnamed_count += (target == REG_NONE);
    cover_register = target;
    cover_write = write;
    cover_error = error;
    register_cover.sample();
  endfunction

  function void complete_write(frd_axi_txn txn);
    frd_axi_expect item = open_write;
    bit error = (txn.resp == 2'b10);
    open_write = null;
    if (item == null) begin
      frd_report::fail($sformatf("AXI write response with no write open: %s", txn.show()));
      return;
    end
    checked++;
    slverr_count += error;
    record(item.target, 1, error);
    if (error && !item.error_allowed)
      frd_report::fail($sformatf("AXI unexpected SLVERR: %s", txn.show()));
    if (!error && !item.okay_allowed)
      frd_report::fail($sformatf("AXI expected SLVERR, got OKAY: %s", txn.show()));
    if (item.late_effect && !error)
      apply_write(item);
    if (item.target == REG_LOAD_DATA)
      load_resp = txn.resp;
  endfunction

  function void complete_read(frd_axi_txn txn);
    frd_axi_expect item = open_read;
    bit error = (txn.resp == 2'b10);
    open_read = null;
    if (item == null) begin
      frd_report::fail($sformatf("AXI read data with no read open: %s", txn.show()));
      return;
    end
    checked++;
    slverr_count += error;
    record(item.target, 0, error);
    if (item.target == REG_LOAD_DATA)
      load_resp = txn.resp;
    if (item.target == REG_LOAD_DATA) begin
      if (txn.latency > 8)
        frd_report::fail($sformatf("AXI LOAD_DATA read answered after %0d cycles", txn.latency));
    end else if (txn.latency != 1)
      frd_report::fail($sformatf("AXI register read answered after %0d cycles, not 1: %s", txn.latency, txn.show()));
    if (error && !item.error_allowed) begin
      frd_report::fail($sformatf("AXI unexpected SLVERR: %s", txn.show()));
      return;
    end
    if (!error && !item.okay_allowed) begin
      frd_report::fail($sformatf("AXI expected SLVERR, got OKAY: %s", txn.show()));
      return;
    end
    if (error)
      return;
    if (item.late_effect)
      load_step();
    if (item.deferred) begin
      frd_status_read pending = new();
      pending.accept_edge = txn.accept_edge;
      pending.data = txn.rdata;
      status_reads.push_back(pending);
      return;
    end
    if (item.is_counter) begin
      if (txn.rdata[31:16] != 0 || txn.rdata < item.low || txn.rdata > item.high)
        frd_report::fail($sformatf("AXI counter read 0x%03h edge %0d gave %0d, expected %0d to %0d", txn.addr,
                                   txn.accept_edge, txn.rdata, item.low, item.high));
    end else if ((txn.rdata & item.mask) != (item.value & item.mask))
      frd_report::fail($sformatf("AXI read 0x%03h edge %0d gave %h, expected %h (checked bits %h)", txn.addr,
                                 txn.accept_edge, txn.rdata, item.value, item.mask));
  endfunction

  // STATUS reads wait until the model has settled the edges they sampled
  function void judge_status(bit all = 0);
    while (status_reads.size() > 0 && (all || status_reads[0].accept_edge + model.SETTLED + 4 <= model.stepped_edge)) begin
      frd_status_read pending;
      bit [31:0] value, mask;
      pending = status_reads.pop_front();
      model.status_at(pending.accept_edge, value, mask);
      status_judged++;
      if ((pending.data & mask) != (value & mask))
        frd_report::fail($sformatf("AXI read 0x014 edge %0d gave %h, expected %h (checked bits %h)", pending.accept_edge,
                                   pending.data, value, mask));
    end
  endfunction

  task run();
    forever begin
      frd_axi_txn txn;
      in.get(txn);
      count_clear_races();
      if (txn.phase == AXI_ACCEPT) begin
        if (txn.kind == AXI_READ) begin
          open_read = predict_read(txn);
          if (last_write_edge == txn.accept_edge && last_write_address == txn.addr)
            meetings++;
        end else begin
          // a read of the same edge went ahead of this write, so it saw the value before it
          if (open_read != null && open_read.txn.accept_edge == txn.accept_edge && open_read.txn.addr == txn.addr)
            meetings++;
          last_write_edge = txn.accept_edge;
          last_write_address = txn.addr;
          open_write = predict_write(txn);
        end
      end else if (txn.kind == AXI_READ)
        complete_read(txn);
      else
        complete_write(txn);
    end
  endtask

  function void report();
    int reached = 0;
    int bin_count = 0;
    judge_status(1);
    for (int r = 0; r < 15; r++)
      for (int w = 0; w < 2; w++)
        for (int e = 0; e < 2; e++)
          if (bin_goal(r, w, e)) begin
            bin_count++;
            if (hits[r][w][e] > 0)
              reached++;
          end
    $display("AXI: %0d transfers checked, %0d SLVERR, %0d to unnamed offsets, %0d read-write meetings, register x direction x response %0d of %0d bins",
             checked, slverr_count, unnamed_count, meetings, reached, bin_count);
    $display("AXI: %0d counter reads and %0d counter clears in the cycle of an increment", counter_race_reads,
             counter_race_clears);
  endfunction
endclass
