// ============================================================================
// xtc_xbar.sv : aggressor decision crossbar between lanes
// ============================================================================
module xtc_xbar
  import xtc_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst,
  input  logic [LANES-1:0][SLOTS-1:0][2:0]      select_source,
  input  logic [LANES-1:0][SLOTS-1:0]           select_enable,
  input  logic [LANES-1:0][DEC_W-1:0]           lane_dec,
  input  logic [LANES-1:0]                      lane_valid,
  output logic [LANES-1:0][SLOTS-1:0][DEC_W-1:0] agg_dec,
  output logic [LANES-1:0][SLOTS-1:0]           agg_valid
);

  localparam int OTHERS = LANES - 1;

  // ==========================================================================
  // Select registers
  // ==========================================================================
  // Position j of a victim's one-hot select stands for lane j below the
  // victim and lane j + 1 above it. The enable is folded into the register,
  // so a disabled slot or a select of the own lane leaves it all zero.
  logic [LANES-1:0][SLOTS-1:0][OTHERS-1:0] select_q;

  always_ff @(posedge core_clk) begin
    for (int victim = 0; victim < LANES; victim++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int position = 0; position < OTHERS; position++) begin
          if (core_rst) begin
            select_q[victim][slot][position] <= 1'b0;
          end else begin
            select_q[victim][slot][position] <= select_enable[victim][slot] && select_source[victim][slot] == 3'((position < victim) ? position : position + 1);
          end
        end
      end
    end
  end

  // ==========================================================================
  // AND-OR selection
  // ==========================================================================
  // A lane holds eb_q at zero while its valid bit is low, so the decisions
  // need no gating by valid to deliver zero data in an invalid slot. This
  // keeps the valid wire out of the 96-bit select fan-out on the hop.
  always_comb begin
    for (int victim = 0; victim < LANES; victim++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        agg_valid[victim][slot] = 1'b0;
        agg_dec[victim][slot]   = '0;
        for (int position = 0; position < OTHERS; position++) begin
          agg_valid[victim][slot] = agg_valid[victim][slot] || (select_q[victim][slot][position] && lane_valid[(position < victim) ? position : position + 1]);
          agg_dec[victim][slot]   = agg_dec[victim][slot] | ({DEC_W{select_q[victim][slot][position]}} & lane_dec[(position < victim) ? position : position + 1]);
        end
      end
    end
  end

endmodule
