// ============================================================================
// cell_boxes.sv : kit cells of the RTL as empty boxes
// ============================================================================
(* blackbox *)
module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
endmodule

(* blackbox *)
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
endmodule
