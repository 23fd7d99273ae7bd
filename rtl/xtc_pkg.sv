// ============================================================================
// xtc_pkg.sv : sizes and widths shared by every level
// ============================================================================
package xtc_pkg;

  // ==========================================================================
  // Design constants
  // ==========================================================================
  localparam int LANES       = 8;
  localparam int SAMPLES     = 48;
  localparam int SOFT_W      = 8;
  localparam int TAPS        = 3;
  localparam int COEF_W      = 6;
  localparam int SLOTS       = 2;
  localparam int EB_DEPTH    = 8;
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS  = 4;
  localparam int SNAP_DEPTH  = 128;

  // ==========================================================================
  // Derived widths
  // ==========================================================================
  localparam int DEC_W       = 2 * SAMPLES;
  localparam int SOFT_BUS_W  = SOFT_W * SAMPLES;
  localparam int WORD_W      = SOFT_BUS_W + DEC_W;
  localparam int AGG_W       = SLOTS * DEC_W;
  localparam int COEF_BUS_W  = SLOTS * TAPS * COEF_W;
  localparam int ERR_W       = SAMPLES / 2;
  localparam int LEVEL_W     = 16;
  localparam int MAGNITUDE_W = 7;
  localparam int EB_PTR_W    = 3;
  localparam int STATUS_W    = 5;

  // |y| <= 128 + 2 * TAPS * 96 stays below 1024 for TAPS <= 4
  localparam int SUM_W       = 11;

endpackage
