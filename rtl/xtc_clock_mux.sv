// ============================================================================
// xtc_clock_mux.sv : static 2:1 clock select from kit cells
// ============================================================================
module xtc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The kit has no MUX2 cell. AO22x2 with complementary selects is a
  // non-inverting mux whose two clock inputs see the same AND-OR arc, and its
  // x2 output drives the root of a clock tree. The select is a mode pin that
  // never changes while either clock runs, so no glitch filter is needed.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
