// ============================================================================
// scan_shift_top_tb.sv : pattern flush through every top scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int    LANES       = 8;
  localparam int    CHAINS      = 68;
  localparam real   SCAN_PERIOD = 10.0;
  localparam int    EXTRA_BITS  = 64;

  // ==========================================================================
  // Top netlist in shift mode
  // ==========================================================================
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [383:0] lane_soft [LANES];
  logic [95:0]  lane_dec  [LANES];
  wire  [383:0] lane_det  [LANES];

  wire          s_axi_awready;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;

  // Shift mode takes scan_clk through every root and lane clock mux, and the
  // reset synchronizers are held released by scan_mode. The functional
  // clocks therefore stay low, so a mux left on its functional input stops
  // its chains.
  xtc_top dut (
    .core_clk      (1'b0),
    .axi_clk       (1'b0),
    .axi_aresetn   (1'b1),
    .core_rst_n    (1'b1),
    .lane_rst_n    ('1),
    .lane0_clk     (1'b0),
    .lane1_clk     (1'b0),
    .lane2_clk     (1'b0),
    .lane3_clk     (1'b0),
    .lane4_clk     (1'b0),
    .lane5_clk     (1'b0),
    .lane6_clk     (1'b0),
    .lane7_clk     (1'b0),
    .lane0_soft    (lane_soft[0]),
    .lane1_soft    (lane_soft[1]),
    .lane2_soft    (lane_soft[2]),
    .lane3_soft    (lane_soft[3]),
    .lane4_soft    (lane_soft[4]),
    .lane5_soft    (lane_soft[5]),
    .lane6_soft    (lane_soft[6]),
    .lane7_soft    (lane_soft[7]),
    .lane0_dec     (lane_dec[0]),
    .lane1_dec     (lane_dec[1]),
    .lane2_dec     (lane_dec[2]),
    .lane3_dec     (lane_dec[3]),
    .lane4_dec     (lane_dec[4]),
    .lane5_dec     (lane_dec[5]),
    .lane6_dec     (lane_dec[6]),
    .lane7_dec     (lane_dec[7]),
    .lane0_det     (lane_det[0]),
    .lane1_det     (lane_det[1]),
    .lane2_det     (lane_det[2]),
    .lane3_det     (lane_det[3]),
    .lane4_det     (lane_det[4]),
    .lane5_det     (lane_det[5]),
    .lane6_det     (lane_det[6]),
    .lane7_det     (lane_det[7]),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0000_0000),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // ==========================================================================
  // Chain lengths and inversions from the netlist trace
  // ==========================================================================
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan_shift_top: no length given for chain %0d", chain);
      end
      name = $sformatf("chain%0d_inverted=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $fatal(1, "scan_shift_top: no inversion given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Each chain gets its own 16-bit LFSR sequence, so two chains that are
  // swapped or joined show as mismatches.
  logic [15:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int cycles;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_soft[lane] = '0;
      lane_dec[lane]  = '0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 16'hACE1 + 16'(chain * 977);
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end

    #1;
    cycles = longest + longest + EXTRA_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain]    = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end

      // After the edge of this cycle the last flop of a chain of L flops
      // holds the bit sent L - 1 cycles before.
      @(posedge scan_clk);
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - (length[chain] - 1);
        if (age >= 0 && age < longest + EXTRA_BITS) begin
          logic expected;
          expected = sent[chain][age] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("scan_shift_top: chain %0d bit %0d: scan_out %b, expected %b", chain, age,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain%0d_compared %0d", chain, compared[chain]);
        $display("chain%0d_mismatches %0d", chain, mismatches[chain]);
        if (mismatches[chain] != 0 || compared[chain] != longest + EXTRA_BITS) begin
          failed++;
        end
      end
      $display("shift_cycles %0d", cycles);
      if (failed != 0) begin
        $error("scan_shift_top FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("scan_shift_top PASS");
      end
    end
    $finish;
  end

endmodule
