// ============================================================================
// xtc_lane_capture.sv : lane bundle capture on the forwarded clock
// ============================================================================
module xtc_lane_capture
  import xtc_pkg::*;
(
  input  logic                  lane_clk,
  input  logic                  lane_rst_n,
  input  logic                  scan_mode,
  input  logic [SOFT_BUS_W-1:0] soft_in,
  input  logic [DEC_W-1:0]      dec_in,
  output logic [WORD_W-1:0]     cap_q,
  output logic                  write_rst_n
);

  // ==========================================================================
  // Capture register
  // ==========================================================================
  always_ff @(posedge lane_clk) begin
    cap_q <= {dec_in, soft_in};
  end

  // ==========================================================================
  // Lane reset on lane_clk
  // ==========================================================================
  xtc_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (write_rst_n)
  );

endmodule
