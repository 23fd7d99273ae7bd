// ============================================================================
// xtc_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================
module xtc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic first_qn;

  // Shift mode holds both stages released so that shifting never resets them
  assign clear_n = rst_n_in | scan_mode;

  // The cell has only an inverted output: RESETN forces QN high, SETN forces
  // it low, and QN takes the complement of D. Stage one is therefore preset
  // (QN high) and loads D = 1, and stage two, fed from that QN, is cleared,
  // so rst_n_out is low in reset and rises on the second edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (rst_n_out)
  );

endmodule
