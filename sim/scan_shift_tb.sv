// ============================================================================
// scan_shift_tb.sv : pattern flush through every lane scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS      = 8;
  localparam real   SCAN_PERIOD = 10.0;
  localparam int    EXTRA_BITS  = 64;

  // ==========================================================================
  // Lane netlist in shift mode
  // ==========================================================================
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [383:0] soft_in;
  logic [95:0]  dec_in;
  logic [191:0] xb_agg_in;
  logic [1:0]   xb_agg_valid_in;
  logic [35:0]  coef_in;
  logic [15:0]  level_in;

  wire  [383:0] det_out;
  wire  [95:0]  xb_dec_out;
  wire          xb_valid_out;
  wire  [23:0]  err_out;
  wire  [4:0]   ebuf_status_out;

  // In shift mode the top's root mux drives the lane's core_clk pin from
  // scan_clk, and the lane's own mux passes scan_clk in place of lane_clk.
  xtc_lane dut (
    .core_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .lane_clk        (1'b0),
    .lane_rst_n      (1'b1),
    .ebuf_trim_in    (1'b0),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .soft_in         (soft_in),
    .dec_in          (dec_in),
    .det_out         (det_out),
    .xb_dec_out      (xb_dec_out),
    .xb_valid_out    (xb_valid_out),
    .xb_agg_in       (xb_agg_in),
    .xb_agg_valid_in (xb_agg_valid_in),
    .coef_in         (coef_in),
    .level_in        (level_in),
    .err_out         (err_out),
    .ebuf_status_out (ebuf_status_out)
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
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      name = $sformatf("chain%0d_inverted=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $fatal(1, "scan_shift: no inversion given for chain %0d", chain);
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
    soft_in         = '0;
    dec_in          = '0;
    xb_agg_in       = '0;
    xb_agg_valid_in = '0;
    coef_in         = '0;
    level_in        = '0;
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
              $display("scan_shift: chain %0d bit %0d: scan_out %b, expected %b", chain, age,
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
        $error("scan_shift FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("scan_shift PASS");
      end
    end
    $finish;
  end

endmodule
