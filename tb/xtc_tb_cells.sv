// ============================================================================
// xtc_tb_cells.sv : simulation models of the kit cells in the RTL
// ============================================================================
// For the project's own simulator runs only. Sign-off models these cells from
// the kit's Liberty, so this file is not among the design's bench files.

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_q;

  always_latch begin
    if (!CLK)
      enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;
endmodule

// RESETN forces QN high, SETN forces it low, and the clock loads ~D
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
  end
endmodule
