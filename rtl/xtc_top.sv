// ============================================================================
// xtc_top.sv : eight-lane receive crosstalk canceller
// ============================================================================
module xtc_top
  import xtc_pkg::*;
(
  // Lane bundles and detector outputs
  input  logic [SOFT_BUS_W-1:0]  lane0_soft,
  input  logic [DEC_W-1:0]       lane0_dec,
  input  logic                   lane0_clk,
  output logic [SOFT_BUS_W-1:0]  lane0_det,
  input  logic [SOFT_BUS_W-1:0]  lane1_soft,
  input  logic [DEC_W-1:0]       lane1_dec,
  input  logic                   lane1_clk,
  output logic [SOFT_BUS_W-1:0]  lane1_det,
  input  logic [SOFT_BUS_W-1:0]  lane2_soft,
  input  logic [DEC_W-1:0]       lane2_dec,
  input  logic                   lane2_clk,
  output logic [SOFT_BUS_W-1:0]  lane2_det,
  input  logic [SOFT_BUS_W-1:0]  lane3_soft,
  input  logic [DEC_W-1:0]       lane3_dec,
  input  logic                   lane3_clk,
  output logic [SOFT_BUS_W-1:0]  lane3_det,
  input  logic [SOFT_BUS_W-1:0]  lane4_soft,
  input  logic [DEC_W-1:0]       lane4_dec,
  input  logic                   lane4_clk,
  output logic [SOFT_BUS_W-1:0]  lane4_det,
  input  logic [SOFT_BUS_W-1:0]  lane5_soft,
  input  logic [DEC_W-1:0]       lane5_dec,
  input  logic                   lane5_clk,
  output logic [SOFT_BUS_W-1:0]  lane5_det,
  input  logic [SOFT_BUS_W-1:0]  lane6_soft,
  input  logic [DEC_W-1:0]       lane6_dec,
  input  logic                   lane6_clk,
  output logic [SOFT_BUS_W-1:0]  lane6_det,
  input  logic [SOFT_BUS_W-1:0]  lane7_soft,
  input  logic [DEC_W-1:0]       lane7_dec,
  input  logic                   lane7_clk,
  output logic [SOFT_BUS_W-1:0]  lane7_det,

  // Core clock and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [LANES-1:0]       lane_rst_n,

  // AXI4-Lite
  input  logic                   axi_clk,
  input  logic                   axi_aresetn,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [LANES*LANE_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [LANES*LANE_CHAINS+TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic core_clock;
  logic axi_clock;

  xtc_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clock)
  );

  xtc_clock_mux u_axi_clock_mux (
    .clk0    (axi_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (axi_clock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The synchronized core reset passes two more registers before it reaches
  // every lane and the top's own core registers, so all leave reset in the
  // same cycle.
  logic       core_rst_sync_n;
  logic [1:0] core_rst_pipe_q;
  logic       core_rst;
  logic       core_rst_pending;
  logic       axi_rst_n;

  xtc_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  always_ff @(posedge core_clock) begin
    core_rst_pipe_q[0] <= core_rst_sync_n;
    core_rst_pipe_q[1] <= core_rst_pipe_q[0];
  end

  assign core_rst         = !core_rst_pipe_q[1];
  assign core_rst_pending = !(core_rst_pipe_q[0] && core_rst_pipe_q[1]);

  xtc_reset_sync u_axi_reset_sync (
    .clk       (axi_clock),
    .rst_n_in  (axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_n)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0][DEC_W-1:0]                        lane_dec;
  logic [LANES-1:0]                                   lane_valid;
  logic [LANES-1:0][ERR_W-1:0]                        lane_err;
  logic [LANES-1:0][STATUS_W-1:0]                     ebuf_status;
  logic [LANES-1:0]                                   ebuf_trim;
  logic [LEVEL_W-1:0]                                 level;
  logic [LANES-1:0][SLOTS-1:0][DEC_W-1:0]             agg_dec;
  logic [LANES-1:0][SLOTS-1:0]                        agg_valid;
  logic [LANES-1:0][SLOTS-1:0][TAPS-1:0][COEF_W-1:0]  coef;

  xtc_lane u_lane0 (
    .soft_in         (lane0_soft),
    .dec_in          (lane0_dec),
    .lane_clk        (lane0_clk),
    .det_out         (lane0_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[0]),
    .xb_dec_out      (lane_dec[0]),
    .xb_valid_out    (lane_valid[0]),
    .xb_agg_in       (agg_dec[0]),
    .xb_agg_valid_in (agg_valid[0]),
    .coef_in         (coef[0]),
    .level_in        (level),
    .err_out         (lane_err[0]),
    .ebuf_trim_in    (ebuf_trim[0]),
    .ebuf_status_out (ebuf_status[0]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 +: LANE_CHAINS]),
    .scan_out        (scan_out[0 +: LANE_CHAINS])
  );

  xtc_lane u_lane1 (
    .soft_in         (lane1_soft),
    .dec_in          (lane1_dec),
    .lane_clk        (lane1_clk),
    .det_out         (lane1_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[1]),
    .xb_dec_out      (lane_dec[1]),
    .xb_valid_out    (lane_valid[1]),
    .xb_agg_in       (agg_dec[1]),
    .xb_agg_valid_in (agg_valid[1]),
    .coef_in         (coef[1]),
    .level_in        (level),
    .err_out         (lane_err[1]),
    .ebuf_trim_in    (ebuf_trim[1]),
    .ebuf_status_out (ebuf_status[1]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8 +: LANE_CHAINS]),
    .scan_out        (scan_out[8 +: LANE_CHAINS])
  );

  xtc_lane u_lane2 (
    .soft_in         (lane2_soft),
    .dec_in          (lane2_dec),
    .lane_clk        (lane2_clk),
    .det_out         (lane2_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[2]),
    .xb_dec_out      (lane_dec[2]),
    .xb_valid_out    (lane_valid[2]),
    .xb_agg_in       (agg_dec[2]),
    .xb_agg_valid_in (agg_valid[2]),
    .coef_in         (coef[2]),
    .level_in        (level),
    .err_out         (lane_err[2]),
    .ebuf_trim_in    (ebuf_trim[2]),
    .ebuf_status_out (ebuf_status[2]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: LANE_CHAINS]),
    .scan_out        (scan_out[16 +: LANE_CHAINS])
  );

  xtc_lane u_lane3 (
    .soft_in         (lane3_soft),
    .dec_in          (lane3_dec),
    .lane_clk        (lane3_clk),
    .det_out         (lane3_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[3]),
    .xb_dec_out      (lane_dec[3]),
    .xb_valid_out    (lane_valid[3]),
    .xb_agg_in       (agg_dec[3]),
    .xb_agg_valid_in (agg_valid[3]),
    .coef_in         (coef[3]),
    .level_in        (level),
    .err_out         (lane_err[3]),
    .ebuf_trim_in    (ebuf_trim[3]),
    .ebuf_status_out (ebuf_status[3]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24 +: LANE_CHAINS]),
    .scan_out        (scan_out[24 +: LANE_CHAINS])
  );

  xtc_lane u_lane4 (
    .soft_in         (lane4_soft),
    .dec_in          (lane4_dec),
    .lane_clk        (lane4_clk),
    .det_out         (lane4_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[4]),
    .xb_dec_out      (lane_dec[4]),
    .xb_valid_out    (lane_valid[4]),
    .xb_agg_in       (agg_dec[4]),
    .xb_agg_valid_in (agg_valid[4]),
    .coef_in         (coef[4]),
    .level_in        (level),
    .err_out         (lane_err[4]),
    .ebuf_trim_in    (ebuf_trim[4]),
    .ebuf_status_out (ebuf_status[4]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32 +: LANE_CHAINS]),
    .scan_out        (scan_out[32 +: LANE_CHAINS])
  );

  xtc_lane u_lane5 (
    .soft_in         (lane5_soft),
    .dec_in          (lane5_dec),
    .lane_clk        (lane5_clk),
    .det_out         (lane5_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[5]),
    .xb_dec_out      (lane_dec[5]),
    .xb_valid_out    (lane_valid[5]),
    .xb_agg_in       (agg_dec[5]),
    .xb_agg_valid_in (agg_valid[5]),
    .coef_in         (coef[5]),
    .level_in        (level),
    .err_out         (lane_err[5]),
    .ebuf_trim_in    (ebuf_trim[5]),
    .ebuf_status_out (ebuf_status[5]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[40 +: LANE_CHAINS]),
    .scan_out        (scan_out[40 +: LANE_CHAINS])
  );

  xtc_lane u_lane6 (
    .soft_in         (lane6_soft),
    .dec_in          (lane6_dec),
    .lane_clk        (lane6_clk),
    .det_out         (lane6_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[6]),
    .xb_dec_out      (lane_dec[6]),
    .xb_valid_out    (lane_valid[6]),
    .xb_agg_in       (agg_dec[6]),
    .xb_agg_valid_in (agg_valid[6]),
    .coef_in         (coef[6]),
    .level_in        (level),
    .err_out         (lane_err[6]),
    .ebuf_trim_in    (ebuf_trim[6]),
    .ebuf_status_out (ebuf_status[6]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[48 +: LANE_CHAINS]),
    .scan_out        (scan_out[48 +: LANE_CHAINS])
  );

  xtc_lane u_lane7 (
    .soft_in         (lane7_soft),
    .dec_in          (lane7_dec),
    .lane_clk        (lane7_clk),
    .det_out         (lane7_det),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_pipe_q[1]),
    .lane_rst_n      (lane_rst_n[7]),
    .xb_dec_out      (lane_dec[7]),
    .xb_valid_out    (lane_valid[7]),
    .xb_agg_in       (agg_dec[7]),
    .xb_agg_valid_in (agg_valid[7]),
    .coef_in         (coef[7]),
    .level_in        (level),
    .err_out         (lane_err[7]),
    .ebuf_trim_in    (ebuf_trim[7]),
    .ebuf_status_out (ebuf_status[7]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[56 +: LANE_CHAINS]),
    .scan_out        (scan_out[56 +: LANE_CHAINS])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  logic [LANES-1:0][SLOTS-1:0][2:0] select_source;
  logic [LANES-1:0][SLOTS-1:0]      select_enable;

  xtc_xbar u_xbar (
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .select_source (select_source),
    .select_enable (select_enable),
    .lane_dec      (lane_dec),
    .lane_valid    (lane_valid),
    .agg_dec       (agg_dec),
    .agg_valid     (agg_valid)
  );

  // ==========================================================================
  // Snapshot and LMS
  // ==========================================================================
  logic [1:0]                         sram_write;
  logic [LANES-1:0][1:0]              sram_enable;
  logic [1:0][6:0]                    sram_address;
  logic [LANES-1:0][1:0][63:0]        sram_data;
  logic                               freeze;
  logic [LANES-1:0][SLOTS-1:0]        select_change;
  logic [LANES-1:0][SLOTS-1:0]        coef_write;
  logic [TAPS-1:0]                    coef_write_mask;
  logic [TAPS-1:0][COEF_W-1:0]        coef_write_data;
  logic                               busy;
  logic [15:0]                        updates;

  xtc_snap u_snap (
    .core_clk     (core_clock),
    .lane_dec     (lane_dec),
    .lane_valid   (lane_valid),
    .lane_err     (lane_err),
    .sram_write   (sram_write),
    .sram_enable  (sram_enable),
    .sram_address (sram_address),
    .sram_data    (sram_data)
  );

  xtc_lms u_lms (
    .core_clk        (core_clock),
    .core_rst        (core_rst),
    .freeze          (freeze),
    .select_source   (select_source),
    .select_enable   (select_enable),
    .select_change   (select_change),
    .coef_write      (coef_write),
    .coef_write_mask (coef_write_mask),
    .coef_write_data (coef_write_data),
    .busy            (busy),
    .updates         (updates),
    .sram_write      (sram_write),
    .sram_enable     (sram_enable),
    .sram_address    (sram_address),
    .sram_data       (sram_data),
    .coef            (coef)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================
  xtc_csr u_csr (
    .axi_clk          (axi_clock),
    .axi_rst_n        (axi_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .core_rst_pending (core_rst_pending),
    .core_rst_sync_n  (core_rst_sync_n),
    .ebuf_status      (ebuf_status),
    .ebuf_trim        (ebuf_trim),
    .level            (level),
    .freeze           (freeze),
    .select_source    (select_source),
    .select_enable    (select_enable),
    .select_change    (select_change),
    .coef_write       (coef_write),
    .coef_write_mask  (coef_write_mask),
    .coef_write_data  (coef_write_data),
    .coef             (coef),
    .busy             (busy),
    .updates          (updates)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched after placement and replace this tie
  assign scan_out[LANES*LANE_CHAINS +: TOP_CHAINS] = '0;

endmodule
