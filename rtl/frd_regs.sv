// AXI4-Lite register block with the lane configuration, the load port and the counter reads.
module frd_regs #(
  parameter int LANES = 6
) (
  input  logic                clk_reg,
  input  logic                rst_n,
  input  logic                test_mode,

  // AXI4-LITE
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // LANE CONFIGURATION AND STATUS
  output logic [LANES-1:0]    cfg_run,
  output logic [16*LANES-1:0] cfg_ramp_step,
  output logic [16*LANES-1:0] cfg_gain_p,
  output logic [16*LANES-1:0] cfg_gain_i,
  output logic [16*LANES-1:0] cfg_gain_a,
  output logic [16*LANES-1:0] cfg_gain_o,
  input  logic [LANES-1:0]    st_paused,
  input  logic [LANES-1:0]    st_waiting,
  input  logic [16*LANES-1:0] cnt_drop,
  input  logic [16*LANES-1:0] cnt_early,
  input  logic [16*LANES-1:0] cnt_overrun,
  output logic [3*LANES-1:0]  cnt_clear_tgl,

  // LOAD PORT
  output logic [LANES-1:0]    ld_tgl,
  output logic [1:0]          ld_target,
  output logic [7:0]          ld_channel,
  output logic                ld_half,
  output logic                ld_write,
  output logic [31:0]         ld_wdata,
  output logic [31:0]         ld_wmask,
  input  logic [32*LANES-1:0] ld_rdata,
  input  logic [LANES-1:0]    ld_done_tgl,
  output logic                ld_busy,

  // MEMORY BIST AND FRAMER
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic                bist_failed,
  input  logic [4*LANES-1:0]  bist_fail_map,
  input  logic                fr_parked
);

  typedef enum logic [3:0] {
    KIND_NONE,
    KIND_ID,
    KIND_CONFIG,
    KIND_SCRATCH,
    KIND_RUN,
    KIND_STATUS,
    KIND_BIST_FAIL,
    KIND_LOAD_ADDR,
    KIND_LOAD_DATA,
    KIND_RAMP_STEP,
    KIND_GAIN_PI,
    KIND_GAIN_AO,
    KIND_DROP,
    KIND_EARLY,
    KIND_OVERRUN
  } kind_t;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic kind_t decode(input logic [11:0] address);
    kind_t kind;
    kind = KIND_NONE;
    if (address[11:8] == 4'h0) begin
      case (address[7:0])
        8'h00:   kind = KIND_ID;
        8'h04:   kind = KIND_CONFIG;
        8'h08:   kind = KIND_SCRATCH;
        8'h10:   kind = KIND_RUN;
        8'h14:   kind = KIND_STATUS;
        8'h18:   kind = KIND_BIST_FAIL;
        8'h20:   kind = KIND_LOAD_ADDR;
        8'h24:   kind = KIND_LOAD_DATA;
        default: kind = KIND_NONE;
      endcase
    end else if (address[11:8] == 4'h1 && {1'b0, address[7:5]} < 4'(LANES)) begin
      case (address[4:0])
        5'h00:   kind = KIND_RAMP_STEP;
        5'h04:   kind = KIND_GAIN_PI;
        5'h08:   kind = KIND_GAIN_AO;
        5'h0C:   kind = KIND_DROP;
        5'h10:   kind = KIND_EARLY;
        5'h14:   kind = KIND_OVERRUN;
        default: kind = KIND_NONE;
      endcase
    end
    return kind;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [31:0] mask);
    return (old & ~mask) | (data & mask);
  endfunction

  logic              started;       // first register clock edge after reset seen
  logic [15:0]       ramp_step [LANES];
  logic [15:0]       gain_p [LANES];
  logic [15:0]       gain_i [LANES];
  logic [15:0]       gain_a [LANES];
  logic [15:0]       gain_o [LANES];
  logic [31:0]       scratch;
  logic [7:0]        load_channel;
  logic              load_half;
  logic [1:0]        load_target;
  logic [2:0]        load_lane;
  logic [3:0]        ld_strobe;

  kind_t             write_kind;
  kind_t             read_kind;
  logic [2:0]        write_lane;
  logic [2:0]        read_lane;
  logic [31:0]       write_mask;
  logic              write_fire;
  logic              read_fire;
  logic              load_ok;
  logic [LANES-1:0]  run_written;
  logic              run_refused;
  logic              write_load;
  logic              read_load;
  logic              load_issue;
  logic              load_complete;
  logic              accept_read;
  logic              accept_write;
  logic              cfg_write;
  logic              clk_cfg;
  logic [31:0]       read_value;
  logic [15:0]       lane_step;
  logic [15:0]       lane_gain_p;
  logic [15:0]       lane_gain_i;
  logic [15:0]       lane_gain_a;
  logic [15:0]       lane_gain_o;
  logic [15:0]       lane_drop;
  logic [15:0]       lane_early;
  logic [15:0]       lane_overrun;
  logic              load_lane_paused;
  logic [31:0]       load_lane_rdata;
  logic [31:0]       status;

  // DECODE
  assign write_kind = decode(axi_awaddr);
  assign read_kind  = decode(axi_araddr);
  assign write_lane = axi_awaddr[7:5];
  assign read_lane  = axi_araddr[7:5];
  assign write_mask = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};

  assign write_fire = axi_awvalid & axi_awready & axi_wvalid & axi_wready;
  assign read_fire  = axi_arvalid & axi_arready;

  // LOAD LANE SELECT
  // A lane number past the last lane selects nothing, so it never loads and reads 0.
  always_comb begin
    load_lane_paused = 1'b0;
    load_lane_rdata  = '0;
    for (int k = 0; k < LANES; k++) begin
      if (load_lane == 3'(k)) begin
        load_lane_paused = st_paused[k];
        load_lane_rdata  = ld_rdata[32*k+:32];
      end
    end
  end

  // A load reaches the lane only while the lane is paused and no BIST is requested or running.
  assign load_ok    = !bist_busy && load_target != 2'd3 && load_lane_paused;
  assign write_load = write_fire && write_kind == KIND_LOAD_DATA && load_ok;
  assign read_load  = read_fire && read_kind == KIND_LOAD_DATA && load_ok;
  assign load_issue = write_load | read_load;

  assign run_written = LANES'(merge({{(32-LANES){1'b0}}, cfg_run}, axi_wdata, write_mask));
  assign run_refused = bist_busy && (|(axi_wdata[LANES-1:0] & write_mask[LANES-1:0]));

  assign load_complete = ld_busy && ld_tgl == ld_done_tgl;

  // HANDSHAKE
  // A load read takes the load port alone, so no write is accepted beside it.
  assign accept_read  = started && axi_arvalid && !axi_arready && !axi_rvalid && !ld_busy && !load_issue;
  assign accept_write = started && axi_awvalid && axi_wvalid && !axi_awready && !axi_bvalid && !ld_busy && !load_issue
                        && !(accept_read && read_kind == KIND_LOAD_DATA);

  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      started     <= 1'b1;
      axi_awready <= accept_write;
      axi_wready  <= accept_write;
      axi_arready <= accept_read;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
    end else if (write_fire && !write_load) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= (write_kind == KIND_LOAD_DATA || (write_kind == KIND_RUN && run_refused)) ? SLVERR : OKAY;
    end else if (load_complete && ld_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp  <= OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // READ RESPONSE
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= OKAY;
      axi_rdata  <= '0;
    end else if (read_fire && !read_load) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= (read_kind == KIND_LOAD_DATA) ? SLVERR : OKAY;
      axi_rdata  <= (read_kind == KIND_LOAD_DATA) ? 32'd0 : read_value;
    end else if (load_complete && !ld_write) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= OKAY;
      axi_rdata  <= load_lane_rdata;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // READ DATA
  always_comb begin
    status                  = '0;
    status[LANES-1:0]       = st_paused;
    status[8+LANES-1:8]     = st_waiting;
    status[16]              = bist_busy;
    status[17]              = bist_done;
    status[18]              = bist_done & bist_failed;
    status[24]              = fr_parked;
  end

  // LANE REGISTER SELECT
  always_comb begin
    lane_step    = '0;
    lane_gain_p  = '0;
    lane_gain_i  = '0;
    lane_gain_a  = '0;
    lane_gain_o  = '0;
    lane_drop    = '0;
    lane_early   = '0;
    lane_overrun = '0;
    for (int k = 0; k < LANES; k++) begin
      if (read_lane == 3'(k)) begin
        lane_step    = ramp_step[k];
        lane_gain_p  = gain_p[k];
        lane_gain_i  = gain_i[k];
        lane_gain_a  = gain_a[k];
        lane_gain_o  = gain_o[k];
        lane_drop    = cnt_drop[16*k+:16];
        lane_early   = cnt_early[16*k+:16];
        lane_overrun = cnt_overrun[16*k+:16];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (read_kind)
      KIND_ID:        read_value = 32'h4652_4402;
      KIND_CONFIG:    read_value = {16'h0000, 8'hFF, 4'h0, 4'(LANES)};
      KIND_SCRATCH:   read_value = scratch;
      KIND_RUN:       read_value[LANES-1:0] = cfg_run;
      KIND_STATUS:    read_value = status;
      KIND_BIST_FAIL: read_value[4*LANES-1:0] = bist_done ? bist_fail_map : '0;
      KIND_LOAD_ADDR: read_value[14:0] = {load_lane, 1'b0, load_target, load_half, load_channel};
      KIND_RAMP_STEP: read_value[15:0] = lane_step;
      KIND_GAIN_PI:   read_value = {lane_gain_i, lane_gain_p};
      KIND_GAIN_AO:   read_value = {lane_gain_o, lane_gain_a};
      KIND_DROP:      read_value[15:0] = lane_drop;
      KIND_EARLY:     read_value[15:0] = lane_early;
      KIND_OVERRUN:   read_value[15:0] = lane_overrun;
      default:        read_value = '0;
    endcase
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
      cfg_run <= '0;
    end else begin
      if (write_fire && write_kind == KIND_SCRATCH) begin
        scratch <= merge(scratch, axi_wdata, write_mask);
      end
      if (bist_busy) begin
        cfg_run <= '0;
      end else if (write_fire && write_kind == KIND_RUN) begin
        cfg_run <= run_written;
      end
    end
  end

  // LOAD ADDRESS
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      load_channel <= 8'd0;
      load_half    <= 1'b0;
      load_target  <= 2'd0;
      load_lane    <= 3'd0;
    end else if (write_fire && write_kind == KIND_LOAD_ADDR) begin
      if (axi_wstrb[0]) begin
        load_channel <= axi_wdata[7:0];
      end
      if (axi_wstrb[1]) begin
        load_half   <= axi_wdata[8];
        load_target <= axi_wdata[10:9];
        load_lane   <= axi_wdata[14:12];
      end
    end else if (load_complete) begin
      if (load_target == 2'd0 && !load_half) begin
        load_half <= 1'b1;
      end else begin
        load_half    <= 1'b0;
        load_channel <= load_channel + 8'd1;
      end
    end
  end

  // LOAD ACCESS
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      ld_tgl    <= '0;
      ld_busy   <= 1'b0;
      ld_write  <= 1'b0;
      ld_wdata  <= '0;
      ld_strobe <= '0;
    end else if (load_issue) begin
      for (int k = 0; k < LANES; k++) begin
        if (load_lane == 3'(k)) begin
          ld_tgl[k] <= !ld_tgl[k];
        end
      end
      ld_busy           <= 1'b1;
      ld_write          <= write_load;
      if (write_load) begin
        ld_wdata  <= axi_wdata;
        ld_strobe <= axi_wstrb;
      end
    end else if (load_complete) begin
      ld_busy <= 1'b0;
    end
  end

  assign ld_target  = load_target;
  assign ld_channel = load_channel;
  assign ld_half    = load_half;
  assign ld_wmask   = {{8{ld_strobe[3]}}, {8{ld_strobe[2]}}, {8{ld_strobe[1]}}, {8{ld_strobe[0]}}};

  // COUNTER CLEARS
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      cnt_clear_tgl <= '0;
    end else if (write_fire) begin
      for (int k = 0; k < LANES; k++) begin
        if (write_lane == 3'(k)) begin
          case (write_kind)
            KIND_DROP:    cnt_clear_tgl[3*k]   <= !cnt_clear_tgl[3*k];
            KIND_EARLY:   cnt_clear_tgl[3*k+1] <= !cnt_clear_tgl[3*k+1];
            KIND_OVERRUN: cnt_clear_tgl[3*k+2] <= !cnt_clear_tgl[3*k+2];
            default:      ;
          endcase
        end
      end
    end
  end

  // LANE CONFIGURATION
  assign cfg_write = write_fire && (write_kind == KIND_RAMP_STEP || write_kind == KIND_GAIN_PI || write_kind == KIND_GAIN_AO);

  frd_clock_gate u_cfg_gate (
    .clk         (clk_reg),
    .enable      (cfg_write),
    .test_enable (test_mode),
    .gclk        (clk_cfg)
  );

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        ramp_step[k] <= '0;
        gain_p[k]    <= '0;
        gain_i[k]    <= '0;
        gain_a[k]    <= '0;
        gain_o[k]    <= '0;
      end
    end else if (cfg_write) begin
      for (int k = 0; k < LANES; k++) begin
        if (write_lane == 3'(k)) begin
          case (write_kind)
            KIND_RAMP_STEP: begin
              ramp_step[k] <= (ramp_step[k] & ~write_mask[15:0]) | (axi_wdata[15:0] & write_mask[15:0]);
            end
            KIND_GAIN_PI: begin
              {gain_i[k], gain_p[k]} <= merge({gain_i[k], gain_p[k]}, axi_wdata, write_mask);
            end
            KIND_GAIN_AO: begin
              {gain_o[k], gain_a[k]} <= merge({gain_o[k], gain_a[k]}, axi_wdata, write_mask);
            end
            default: ;
          endcase
        end
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_cfg
    assign cfg_ramp_step[16*k+:16] = ramp_step[k];
    assign cfg_gain_p[16*k+:16]    = gain_p[k];
    assign cfg_gain_i[16*k+:16]    = gain_i[k];
    assign cfg_gain_a[16*k+:16]    = gain_a[k];
    assign cfg_gain_o[16*k+:16]    = gain_o[k];
  end

endmodule
