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
  // victim and lane j + 1 above it, so the victim itself has no position and
  // a select of the own lane leaves the register all zero.
  logic [LANES-1:0][SLOTS-1:0][OTHERS-1:0] select_q;
  logic [LANES-1:0][SLOTS-1:0]             enable_q;

  always_ff @(posedge core_clk) begin
    for (int victim = 0; victim < LANES; victim++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int position = 0; position < OTHERS; position++) begin
          if (core_rst) begin
            select_q[victim][slot][position] <= 1'b0;
          end else begin
            select_q[victim][slot][position] <= select_source[victim][slot] == 3'((position < victim) ? position : position + 1);
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_q <= '0;
    end else begin
      enable_q <= select_enable;
    end
  end

  // ==========================================================================
  // AND-OR selection
  // ==========================================================================
  // A source contributes only with its valid bit, so an invalid slot carries
  // zero data even while the source lane's eb_q still holds a word.
  logic [LANES-1:0][SLOTS-1:0][OTHERS-1:0] pick;

  always_comb begin
    for (int victim = 0; victim < LANES; victim++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int position = 0; position < OTHERS; position++) begin
          pick[victim][slot][position] = select_q[victim][slot][position] && enable_q[victim][slot] && lane_valid[(position < victim) ? position : position + 1];
        end
      end
    end
  end

  always_comb begin
    for (int victim = 0; victim < LANES; victim++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        agg_valid[victim][slot] = |pick[victim][slot];
        agg_dec[victim][slot] = '0;
        for (int position = 0; position < OTHERS; position++) begin
          agg_dec[victim][slot] = agg_dec[victim][slot] | ({DEC_W{pick[victim][slot][position]}} & lane_dec[(position < victim) ? position : position + 1]);
        end
      end
    end
  end

endmodule
