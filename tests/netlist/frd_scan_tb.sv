// Scan shift through every chain of the stitched netlist at the shift period.
`timescale 1ns / 1ps

module frd_scan_tb;

  localparam int      CHAINS       = 16;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int      MARGIN       = 32;    // bits shifted beyond twice the longest chain
  localparam int      REPORTED     = 5;     // mismatches printed per chain

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_fr   = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;
  logic        jtag_tck = 1'b0;

  frd dut (
    .clk_core       (clk_core),
    .clk_fr         (clk_fr),
    .rst_core_n     (1'b1),
    .rst_fr_n       (1'b1),
    .ch_valid       ('0),
    .ch_channel     ('0),
    .ch_sample      ('0),
    .ch_frame_start ('0),
    .tc_valid       (),
    .tc_channel     (),
    .tc_phase       (),
    .fr_valid       (),
    .fr_ready       (1'b0),
    .fr_data        (),
    .fr_lane        (),
    .fr_channel     (),
    .fr_last        (),
    .axi_aclk       (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_awprot     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_arprot     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_trst_n    (1'b0),
    .jtag_tdo       (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // The chain report of the layout gives each chain's clock and length, one
  // chain a line after a heading: index, clock, length, first / last register.
  int    length [CHAINS];
  bit    on_fr  [CHAINS];
  int    longest;
  int    shifts;
  bit    pattern [CHAINS][];

  task automatic read_chains();
    string path;
    string line;
    string clock;
    int    file;
    int    index;
    int    chain_length;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain report given (+chains=PATH)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%d %s %d", index, clock, chain_length) != 3) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || length[index] != 0 || chain_length < 1) begin
        $fatal(1, "bad chain line in %s: %s", path, line);
      end
      if (clock != "clk_core" && clock != "clk_fr") begin
        $fatal(1, "chain %0d on unknown clock %s", index, clock);
      end
      length[index] = chain_length;
      on_fr[index]  = clock == "clk_fr";
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "%s has no chain %0d", path, chain);
      end
    end
  endtask

  // One random stream for each chain, twice the longest chain and more, so
  // that every flop carries checked bits of both values.
  initial begin
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = 2 * longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
  end

  // CLOCKS
  // The framer clock runs a quarter period behind the core clock, since the
  // two are unrelated.
  initial begin
    #(SHIFT_PERIOD);
    forever begin
      #(SHIFT_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    #(SHIFT_PERIOD * 1.25);
    forever begin
      #(SHIFT_PERIOD / 2) clk_fr = ~clk_fr;
    end
  end

  always #(SHIFT_PERIOD / 2) jtag_tck = ~jtag_tck;

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is read at each falling edge of the chain's
  // clock. The bit driven before rising edge n must leave the chain at the
  // falling edge that follows rising edge n + length - 1.
  int  errors   [CHAINS];
  int  checked  [CHAINS];
  bit  finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    initial begin
      int edge_count;
      logic expected;
      #1;
      edge_count = 0;
      while (edge_count < length[chain] + shifts) begin
        if (on_fr[chain]) begin
          @(negedge clk_fr);
        end else begin
          @(negedge clk_core);
        end
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain]];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= REPORTED) begin
              $display("chain %0d: bit %0d left as %b after %0d shifts, expected %b",
                       chain, edge_count - length[chain], scan_out[chain], length[chain], expected);
            end
          end
        end
        scan_in[chain] = edge_count < shifts ? pattern[chain][edge_count] : 1'b0;
        edge_count++;
      end
      finished[chain] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    int failed;
    #1;
    wait (finished.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %5d  bits checked %5d  errors %0d", chain,
               on_fr[chain] ? "clk_fr  " : "clk_core", length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != shifts) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains, %0d shifts at %0.0f ns", CHAINS, longest + shifts, SHIFT_PERIOD);
    $finish;
  end

endmodule
