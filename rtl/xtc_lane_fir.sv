// ============================================================================
// xtc_lane_fir.sv : crosstalk FIR with carry-save stage and saturation
// ============================================================================
module xtc_lane_fir
  import xtc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic [AGG_W-1:0]      xb_agg_in,
  input  logic [SLOTS-1:0]      xb_agg_valid_in,
  input  logic [COEF_BUS_W-1:0] coef_in,
  input  logic [SOFT_BUS_W-1:0] eb_soft,
  input  logic [DEC_W-1:0]      eb_dec,
  input  logic                  eb_valid,
  output logic [SOFT_BUS_W-1:0] det_q,
  output logic [2*ERR_W-1:0]    det_dec,
  output logic                  det_valid
);

  localparam int COEFS     = SLOTS * TAPS;
  localparam int PRODUCT_W = COEF_W + 2;
  localparam int HISTORY   = TAPS - 2;
  localparam int WINDOW    = SAMPLES + HISTORY;
  localparam int OPERANDS  = COEFS + 1;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // operands left after a number of 3:2 levels
  function automatic int pool_size(input int level);
    int size;
    size = OPERANDS;
    for (int step = 0; step < level; step++) begin
      size = (size / 3) * 2 + size % 3;
    end
    return size;
  endfunction

  // 3:2 levels down to two words
  function automatic int level_count();
    int levels;
    levels = 0;
    for (int step = 0; step < OPERANDS; step++) begin
      if (pool_size(step) > 2) begin
        levels = step + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Product of one coefficient and one decision, already negated for y = x - sum
  function automatic logic [SUM_W-1:0] product(
    input logic [3:0][PRODUCT_W-1:0] choices,
    input logic [1:0]                code,
    input logic                      valid
  );
    logic [PRODUCT_W-1:0] chosen;
    chosen = valid ? choices[code] : '0;
    return {{(SUM_W - PRODUCT_W){chosen[PRODUCT_W-1]}}, chosen};
  endfunction

  function automatic logic [SUM_W-1:0] majority(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [SOFT_W-1:0] saturate(input logic [SUM_W-1:0] value);
    logic high_ones;
    logic high_zeros;
    high_ones  = &value[SUM_W-1:SOFT_W-1];
    high_zeros = ~|value[SUM_W-1:SOFT_W-1];
    if (value[SUM_W-1] && !high_ones) begin
      return {1'b1, {(SOFT_W - 1){1'b0}}};
    end else if (!value[SUM_W-1] && !high_zeros) begin
      return {1'b0, {(SOFT_W - 1){1'b1}}};
    end
    return value[SOFT_W-1:0];
  endfunction

  // ==========================================================================
  // Coefficient port registers
  // ==========================================================================
  // The four products -c, -3c, +c and +3c are indexed by the decision code
  // (+1, +3, -1, -3). Bits that two products share for every c are held once,
  // so that no two of the 22 registers per coefficient are equal. -c and +3c
  // share bit 1, as do +c and -3c; +c and +3c share the sign, as do -c and -3c.
  logic [COEFS-1:0][PRODUCT_W-1:0] single;
  logic [COEFS-1:0][PRODUCT_W-1:0] triple;
  logic [COEFS-1:0][PRODUCT_W-1:0] minus_single;
  logic [COEFS-1:0][PRODUCT_W-1:0] minus_triple;

  for (genvar coef = 0; coef < COEFS; coef++) begin : g_port
    assign single[coef]       = {{(PRODUCT_W - COEF_W){coef_in[COEF_W*coef+COEF_W-1]}}, coef_in[COEF_W*coef +: COEF_W]};
    assign triple[coef]       = single[coef] + {single[coef][PRODUCT_W-2:0], 1'b0};
    assign minus_single[coef] = -single[coef];
    assign minus_triple[coef] = -triple[coef];
  end

  logic [COEFS-1:0][COEF_W-1:0] coef_q;
  logic [COEFS-1:0][COEF_W:1]   triple_q;
  logic [COEFS-1:0][COEF_W:2]   minus_q;
  logic [COEFS-1:0][COEF_W:2]   minus_triple_q;

  always_ff @(posedge core_clk) begin
    for (int coef = 0; coef < COEFS; coef++) begin
      coef_q[coef]         <= single[coef][COEF_W-1:0];
      triple_q[coef]       <= triple[coef][COEF_W:1];
      minus_q[coef]        <= minus_single[coef][COEF_W:2];
      minus_triple_q[coef] <= minus_triple[coef][COEF_W:2];
    end
  end

  logic [COEFS-1:0][3:0][PRODUCT_W-1:0] choices;

  for (genvar coef = 0; coef < COEFS; coef++) begin : g_coef
    logic [COEF_W-1:0] c;
    assign c = coef_q[coef];
    assign choices[coef][0] = {minus_q[coef][COEF_W], minus_q[coef], triple_q[coef][1], c[0]};
    assign choices[coef][1] = {minus_q[coef][COEF_W], minus_triple_q[coef], c[1], c[0]};
    assign choices[coef][2] = {{(PRODUCT_W - COEF_W){c[COEF_W-1]}}, c};
    assign choices[coef][3] = {c[COEF_W-1], triple_q[coef], c[0]};
  end

  // ==========================================================================
  // E+1: aggressor, own sample and decision registers
  // ==========================================================================
  logic [SLOTS-1:0][DEC_W:0]     agg_q;
  logic [SOFT_BUS_W-1:0]         soft_d;
  logic [2*ERR_W-1:0]            dec_d;
  logic                          valid_d;

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      agg_q[slot] <= {xb_agg_valid_in[slot], xb_agg_in[DEC_W*slot +: DEC_W]};
    end
    soft_d <= eb_soft;
    for (int even = 0; even < ERR_W; even++) begin
      dec_d[2*even +: 2] <= eb_dec[4*even +: 2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= eb_valid;
    end
  end

  // ==========================================================================
  // Decision window with edge history
  // ==========================================================================
  // Window position w holds decision w - HISTORY of the current aggressor word,
  // or for w < HISTORY the end of the previous word, which the k > 0 taps of
  // the first samples reach.
  logic [SLOTS-1:0][WINDOW-1:0][1:0] window_dec;
  logic [SLOTS-1:0][WINDOW-1:0]      window_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_window
    if (HISTORY > 0) begin : g_history
      logic [2*HISTORY-1:0] hist_q;
      logic                 hist_valid_q;

      always_ff @(posedge core_clk) begin
        hist_q       <= agg_q[slot][DEC_W-1 -: 2*HISTORY];
        hist_valid_q <= agg_q[slot][DEC_W];
      end

      assign window_dec[slot]   = {agg_q[slot][DEC_W-1:0], hist_q};
      assign window_valid[slot] = {{SAMPLES{agg_q[slot][DEC_W]}}, {HISTORY{hist_valid_q}}};
    end else begin : g_no_history
      assign window_dec[slot]   = agg_q[slot][DEC_W-1:0];
      assign window_valid[slot] = {SAMPLES{agg_q[slot][DEC_W]}};
    end
  end

  // ==========================================================================
  // E+2: products and carry-save tree
  // ==========================================================================
  logic [SAMPLES-1:0][SUM_W-1:0] stage_sum;
  logic [SAMPLES-1:0][SUM_W-1:0] stage_carry;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_sample
    logic [LEVELS:0][OPERANDS-1:0][SUM_W-1:0] pool;

    // products, tap t at offset k = t - 1
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
        localparam int SOURCE = sample - tap + 1;
        localparam int INDEX  = slot * TAPS + tap;

        if (SOURCE >= SAMPLES) begin : g_next_word
          // added at E+3 from the next aggressor word
          assign pool[0][INDEX] = '0;
        end else begin : g_in_window
          assign pool[0][INDEX] = product(choices[INDEX],
                                          window_dec[slot][SOURCE+HISTORY],
                                          window_valid[slot][SOURCE+HISTORY]);
        end
      end
    end

    // own sample
    assign pool[0][OPERANDS-1] = {{(SUM_W - SOFT_W){soft_d[SOFT_W*sample+SOFT_W-1]}}, soft_d[SOFT_W*sample +: SOFT_W]};

    // 3:2 compressor levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int SIZE   = pool_size(level);
      localparam int GROUPS = SIZE / 3;
      localparam int NEXT   = pool_size(level + 1);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign pool[level+1][2*group]   = pool[level][3*group] ^ pool[level][3*group+1] ^ pool[level][3*group+2];
        assign pool[level+1][2*group+1] = majority(pool[level][3*group], pool[level][3*group+1], pool[level][3*group+2]) << 1;
      end

      for (genvar rest = 0; rest < SIZE - 3 * GROUPS; rest++) begin : g_pass
        assign pool[level+1][2*GROUPS+rest] = pool[level][3*GROUPS+rest];
      end

      for (genvar spare = NEXT; spare < OPERANDS; spare++) begin : g_spare
        assign pool[level+1][spare] = '0;
      end
    end

    assign stage_sum[sample]   = pool[LEVELS][0];
    assign stage_carry[sample] = pool[LEVELS][1];
  end

  logic [SAMPLES-1:0][SUM_W-1:0] partial_sum_q;
  logic [SAMPLES-1:0][SUM_W-1:1] partial_carry_q;
  logic [2*ERR_W-1:0]            dec_e2;
  logic                          valid_e2;

  // bit 0 of a carry word is always 0 and is not held
  always_ff @(posedge core_clk) begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      partial_sum_q[sample]   <= stage_sum[sample];
      partial_carry_q[sample] <= stage_carry[sample][SUM_W-1:1];
    end
    dec_e2 <= dec_d;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_e2 <= 1'b0;
    end else begin
      valid_e2 <= valid_d;
    end
  end

  // ==========================================================================
  // E+3: last sample's pre-cursors, final adder and saturation
  // ==========================================================================
  logic [SOFT_BUS_W-1:0] det_next;

  for (genvar sample = 0; sample < SAMPLES - 1; sample++) begin : g_final
    assign det_next[SOFT_W*sample +: SOFT_W] = saturate(partial_sum_q[sample] + {partial_carry_q[sample], 1'b0});
  end

  // agg_q now holds the next word, whose decision 0 and valid bit feed k = -1
  logic [SLOTS:0][SUM_W-1:0] late_sum;
  logic [SLOTS:0][SUM_W-1:0] late_carry;

  assign late_sum[0]   = partial_sum_q[SAMPLES-1];
  assign late_carry[0] = {partial_carry_q[SAMPLES-1], 1'b0};

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_late
    logic [SUM_W-1:0] late_product;

    assign late_product = product(choices[slot*TAPS], agg_q[slot][1:0], agg_q[slot][DEC_W]);

    assign late_sum[slot+1]   = late_sum[slot] ^ late_carry[slot] ^ late_product;
    assign late_carry[slot+1] = majority(late_sum[slot], late_carry[slot], late_product) << 1;
  end

  assign det_next[SOFT_BUS_W-1 -: SOFT_W] = saturate(late_sum[SLOTS] + late_carry[SLOTS]);

  always_ff @(posedge core_clk) begin
    if (core_rst || !valid_e2) begin
      det_q <= '0;
    end else begin
      det_q <= det_next;
    end
  end

  always_ff @(posedge core_clk) begin
    det_dec <= dec_e2;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= valid_e2;
    end
  end

endmodule
