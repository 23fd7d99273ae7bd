// ============================================================================
// lms_check.sv : LMS outputs as the SRAMs see them
// ============================================================================
module lms_check
  import xtc_pkg::*;
#(
  parameter int HOLD_MIN = 3
) (
  input  logic                                              core_clk,
  input  logic                                              core_rst,
  input  logic                                              freeze,
  input  logic [LANES-1:0][SLOTS-1:0][2:0]                  select_source,
  input  logic [LANES-1:0][SLOTS-1:0]                       select_enable,
  input  logic [LANES-1:0][SLOTS-1:0]                       select_change,
  input  logic [LANES-1:0][SLOTS-1:0]                       coef_write,
  input  logic [TAPS-1:0]                                   coef_write_mask,
  input  logic [TAPS-1:0][COEF_W-1:0]                       coef_write_data,
  input  logic [LANES-1:0][1:0][63:0]                       sram_data,
  output logic                                              busy,
  output logic [15:0]                                       updates,
  output logic [1:0]                                        sram_write,
  output logic [LANES-1:0][1:0]                             sram_enable,
  output logic [6:0]                                        sram_address_0,
  output logic [6:0]                                        sram_address_1,
  output logic [LANES-1:0][SLOTS-1:0][TAPS-1:0][COEF_W-1:0] coef
);

  logic [1:0][6:0] sram_address;
  logic            word_1_enabled;

  xtc_lms u_lms (
    .core_clk, .core_rst, .freeze, .select_source, .select_enable, .select_change,
    .coef_write, .coef_write_mask, .coef_write_data, .busy, .updates,
    .sram_write, .sram_enable, .sram_address, .sram_data, .coef
  );

  // The macro ignores its address while disabled
  always_comb begin
    word_1_enabled = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      word_1_enabled = word_1_enabled || sram_enable[lane][1];
    end
  end

  assign sram_address_0 = sram_address[0];
  assign sram_address_1 = word_1_enabled ? sram_address[1] : '0;

  // Core reset or FREEZE, once raised, holds for at least HOLD_MIN cycles
  logic       hold;
  logic [1:0] hold_cycles;

  assign hold = core_rst || freeze;

  always_ff @(posedge core_clk) begin
    if (!hold) begin
      hold_cycles <= '0;
    end else if (hold_cycles != 2'd3) begin
      hold_cycles <= hold_cycles + 2'd1;
    end
  end

  always_comb begin
    if (!hold && hold_cycles != '0) begin
      assume (hold_cycles >= 2'(HOLD_MIN));
    end
  end

endmodule
