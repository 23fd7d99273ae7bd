// ============================================================================
// xtc_lane_slicer.sv : error signs of the even detector samples
// ============================================================================
module xtc_lane_slicer
  import xtc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic [SOFT_BUS_W-1:0]  det,
  input  logic [2*ERR_W-1:0]     det_dec,
  input  logic                   det_valid,
  input  logic [MAGNITUDE_W-1:0] inner,
  input  logic [MAGNITUDE_W-1:0] outer,
  output logic [ERR_W-1:0]       err_q
);

  localparam int COMPARE_W = SOFT_W + 1;

  logic [ERR_W-1:0] below;

  // ==========================================================================
  // Compare with the nominal level
  // ==========================================================================
  for (genvar even = 0; even < ERR_W; even++) begin : g_error
    logic        [1:0]             code;
    logic        [MAGNITUDE_W-1:0] magnitude;
    logic signed [COMPARE_W-1:0]   nominal;
    logic signed [COMPARE_W-1:0]   sample;

    assign code      = det_dec[2*even +: 2];
    assign magnitude = code[0] ? outer : inner;
    assign nominal   = code[1] ? -{2'b00, magnitude} : {2'b00, magnitude};
    assign sample    = {det[2*SOFT_W*even+SOFT_W-1], det[2*SOFT_W*even +: SOFT_W]};

    assign below[even] = sample < nominal;
  end

  // ==========================================================================
  // Error register
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst || !det_valid) begin
      err_q <= '0;
    end else begin
      err_q <= below;
    end
  end

endmodule
