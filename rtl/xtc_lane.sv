// ============================================================================
// xtc_lane.sv : lane partition of the crosstalk canceller
// ============================================================================
module xtc_lane
  import xtc_pkg::*;
(
  input  logic [SOFT_BUS_W-1:0]  soft_in,
  input  logic [DEC_W-1:0]       dec_in,
  input  logic                   lane_clk,
  output logic [SOFT_BUS_W-1:0]  det_out,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   lane_rst_n,
  output logic [DEC_W-1:0]       xb_dec_out,
  output logic                   xb_valid_out,
  input  logic [AGG_W-1:0]       xb_agg_in,
  input  logic [SLOTS-1:0]       xb_agg_valid_in,
  input  logic [COEF_BUS_W-1:0]  coef_in,
  input  logic [LEVEL_W-1:0]     level_in,
  output logic [ERR_W-1:0]       err_out,
  input  logic                   ebuf_trim_in,
  output logic [STATUS_W-1:0]    ebuf_status_out,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic lane_clock;
  logic lane_rst_core_n;
  logic core_rst;
  logic read_rst;

  xtc_clock_mux u_lane_clock_mux (
    .clk0    (lane_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (lane_clock)
  );

  xtc_reset_sync u_lane_reset_core (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_core_n)
  );

  // core_rst_n is already synchronous to core_clk
  assign core_rst = !core_rst_n;
  assign read_rst = core_rst || !lane_rst_core_n;

  // ==========================================================================
  // Capture and elastic buffer
  // ==========================================================================
  logic [WORD_W-1:0] cap_q;
  logic              write_rst_n;
  logic [WORD_W-1:0] eb_q;
  logic              eb_valid;

  xtc_lane_capture u_capture (
    .lane_clk    (lane_clock),
    .lane_rst_n  (lane_rst_n),
    .scan_mode   (scan_mode),
    .soft_in     (soft_in),
    .dec_in      (dec_in),
    .cap_q       (cap_q),
    .write_rst_n (write_rst_n)
  );

  xtc_lane_ebuf u_ebuf (
    .lane_clk    (lane_clock),
    .write_rst_n (write_rst_n),
    .scan_en     (scan_en),
    .cap_q       (cap_q),
    .core_clk    (core_clk),
    .read_rst    (read_rst),
    .trim_in     (ebuf_trim_in),
    .eb_q        (eb_q),
    .eb_valid    (eb_valid),
    .status      (ebuf_status_out)
  );

  assign xb_dec_out   = eb_q[WORD_W-1 -: DEC_W];
  assign xb_valid_out = eb_valid;

  // ==========================================================================
  // FIR and error slicer
  // ==========================================================================
  logic [MAGNITUDE_W-1:0] inner_q;
  logic [MAGNITUDE_W-1:0] outer_q;
  logic [SOFT_BUS_W-1:0]  det_q;
  logic [2*ERR_W-1:0]     det_dec;
  logic                   det_valid;

  // bit 7 of each level field is not used
  always_ff @(posedge core_clk) begin
    inner_q <= level_in[MAGNITUDE_W-1:0];
    outer_q <= level_in[8 +: MAGNITUDE_W];
  end

  xtc_lane_fir u_fir (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .xb_agg_in       (xb_agg_in),
    .xb_agg_valid_in (xb_agg_valid_in),
    .coef_in         (coef_in),
    .eb_soft         (eb_q[SOFT_BUS_W-1:0]),
    .eb_dec          (eb_q[WORD_W-1 -: DEC_W]),
    .eb_valid        (eb_valid),
    .det_q           (det_q),
    .det_dec         (det_dec),
    .det_valid       (det_valid)
  );

  xtc_lane_slicer u_slicer (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .det       (det_q),
    .det_dec   (det_dec),
    .det_valid (det_valid),
    .inner     (inner_q),
    .outer     (outer_q),
    .err_q     (err_out)
  );

  assign det_out = det_q;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement and replace this tie
  assign scan_out = '0;

endmodule
