// ============================================================================
// lane_reset_miter.sv : lane read side against the reset mutant
// ============================================================================
module lane_reset_miter
  import xtc_pkg::*;
#(
  parameter int MIN_EDGES = 16
) (
  input  logic                   step,
  input  logic                   lane_clk,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   lane_rst_n,
  input  logic [SOFT_BUS_W-1:0]  soft_in,
  input  logic [DEC_W-1:0]       dec_in,
  input  logic [AGG_W-1:0]       xb_agg_in,
  input  logic [SLOTS-1:0]       xb_agg_valid_in,
  input  logic [COEF_BUS_W-1:0]  coef_in,
  input  logic [LEVEL_W-1:0]     level_in,
  input  logic                   ebuf_trim_in,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in
);

  // ==========================================================================
  // Original and mutated lane
  // ==========================================================================
  logic [SOFT_BUS_W-1:0]  det_out_gold;
  logic [DEC_W-1:0]       xb_dec_out_gold;
  logic                   xb_valid_out_gold;
  logic [ERR_W-1:0]       err_out_gold;
  logic [STATUS_W-1:0]    ebuf_status_out_gold;
  logic [LANE_CHAINS-1:0] scan_out_gold;
  logic [SOFT_BUS_W-1:0]  det_out_mutant;
  logic [DEC_W-1:0]       xb_dec_out_mutant;
  logic                   xb_valid_out_mutant;
  logic [ERR_W-1:0]       err_out_mutant;
  logic [STATUS_W-1:0]    ebuf_status_out_mutant;
  logic [LANE_CHAINS-1:0] scan_out_mutant;

  xtc_lane u_gold (
    .soft_in, .dec_in, .lane_clk, .core_clk, .core_rst_n, .lane_rst_n,
    .xb_agg_in, .xb_agg_valid_in, .coef_in, .level_in, .ebuf_trim_in,
    .scan_clk, .scan_mode, .scan_in,
    .scan_en         (1'b0),
    .det_out         (det_out_gold),
    .xb_dec_out      (xb_dec_out_gold),
    .xb_valid_out    (xb_valid_out_gold),
    .err_out         (err_out_gold),
    .ebuf_status_out (ebuf_status_out_gold),
    .scan_out        (scan_out_gold)
  );

  xtc_lane_mutant u_mutant (
    .soft_in, .dec_in, .lane_clk, .core_clk, .core_rst_n, .lane_rst_n,
    .xb_agg_in, .xb_agg_valid_in, .coef_in, .level_in, .ebuf_trim_in,
    .scan_clk, .scan_mode, .scan_in,
    .scan_en         (1'b0),
    .det_out         (det_out_mutant),
    .xb_dec_out      (xb_dec_out_mutant),
    .xb_valid_out    (xb_valid_out_mutant),
    .err_out         (err_out_mutant),
    .ebuf_status_out (ebuf_status_out_mutant),
    .scan_out        (scan_out_mutant)
  );

  // ==========================================================================
  // Clocks and mode
  // ==========================================================================
  // Edges are seen on the solver's step. In func mode lane_clk and core_clk
  // have the same frequency at any phase, so neither has two edges without
  // an edge of the other between them. In scan mode the top drives the
  // lane's core_clk from scan_clk, and the mode changes only while every
  // clock is low.
  logic       lane_clk_q;
  logic       core_clk_q;
  logic       scan_clk_q;
  logic       lane_clock_q;
  logic       scan_mode_q;
  logic       lane_rise;
  logic       core_rise;
  logic       lane_clock_rise;
  logic [1:0] lane_since_core = '0;
  logic [1:0] core_since_lane = '0;

  always_ff @(posedge step) begin
    lane_clk_q      <= lane_clk;
    core_clk_q      <= core_clk;
    scan_clk_q      <= scan_clk;
    lane_clock_q    <= u_gold.lane_clock;
    scan_mode_q     <= scan_mode;
    lane_since_core <= core_rise ? 2'd0 : lane_since_core + 2'(lane_rise);
    core_since_lane <= lane_rise ? 2'd0 : core_since_lane + 2'(core_rise);
  end

  assign lane_rise       = lane_clk && !lane_clk_q;
  assign core_rise       = core_clk && !core_clk_q;
  assign lane_clock_rise = u_gold.lane_clock && !lane_clock_q;

  always_comb begin
    if (!scan_mode) begin
      assume (lane_since_core <= 2'd1 || !lane_rise);
      assume (core_since_lane <= 2'd1 || !core_rise);
    end else begin
      assume (core_clk == scan_clk);
    end
    if (scan_mode != scan_mode_q) begin
      assume (!lane_clk && !core_clk && !scan_clk && !lane_clk_q && !core_clk_q && !scan_clk_q);
    end
  end

  // ==========================================================================
  // Lane reset
  // ==========================================================================
  // Held from the start, and before each release and each mode change for
  // at least MIN_EDGES edges of the lane's clock since it was asserted or
  // the mode last changed.
  logic       first_step = 1'b1;
  logic       lane_rst_n_q;
  logic [4:0] reset_edges = '0;
  logic       released = 1'b0;

  always_ff @(posedge step) begin
    first_step   <= 1'b0;
    lane_rst_n_q <= lane_rst_n;
    if (lane_rst_n || scan_mode != scan_mode_q) begin
      reset_edges <= '0;
    end else if (lane_clock_rise && reset_edges != 5'(MIN_EDGES)) begin
      reset_edges <= reset_edges + 5'd1;
    end
    if (lane_rst_n) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (!lane_rst_n && !scan_mode);
    end
    if (lane_rst_n && !lane_rst_n_q) begin
      assume (reset_edges >= 5'(MIN_EDGES));
    end
    if (scan_mode != scan_mode_q) begin
      assume (!lane_rst_n && !lane_rst_n_q && reset_edges >= 5'(MIN_EDGES));
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  // After the first release both read sides hold the same state and load
  // eb_q at the same edges.
  logic load_gold;
  logic load_mutant;

  assign load_gold   = !u_gold.read_rst && u_gold.u_ebuf.read;
  assign load_mutant = !u_mutant.read_rst && u_mutant.u_ebuf.read;

  always_comb begin
    if (released) begin
      assert (u_gold.u_ebuf.running == u_mutant.u_ebuf.running);
      assert (u_gold.u_ebuf.rptr == u_mutant.u_ebuf.rptr);
      assert (u_gold.u_ebuf.slip_q == u_mutant.u_ebuf.slip_q);
      assert (load_gold == load_mutant);
    end
  end

endmodule
