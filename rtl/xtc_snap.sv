// ============================================================================
// xtc_snap.sv : snapshot alignment, word assembly and SRAM pairs
// ============================================================================
module xtc_snap
  import xtc_pkg::*;
(
  input  logic                           core_clk,
  input  logic [LANES-1:0][DEC_W-1:0]    lane_dec,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES-1:0][ERR_W-1:0]    lane_err,
  input  logic [1:0]                     sram_write,
  input  logic [LANES-1:0][1:0]          sram_enable,
  input  logic [1:0][6:0]                sram_address,
  output logic [LANES-1:0][1:0][63:0]    sram_data
);

  localparam int ALIGN  = 4;
  localparam int HIGH_W = DEC_W - 64;

  // ==========================================================================
  // Alignment to the error signs
  // ==========================================================================
  // Decisions leave eb_q four cycles before err_out of the same word. The
  // first stage clears the decisions of an invalid word, so that a lane in
  // reset or after a slip stores an all-zero word. Word 0 holds decisions
  // only and is written from that stage, three cycles ahead of word 1, by
  // its own write control. Only the decisions of word 1 and the valid bit
  // pass the further stages.
  logic [LANES-1:0][DEC_W-1:0]             first_dec_q;
  logic [ALIGN-1:0][LANES-1:0]             align_valid_q;
  logic [ALIGN-1:1][LANES-1:0][HIGH_W-1:0] align_high_q;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      align_valid_q[0][lane] <= lane_valid[lane];
      first_dec_q[lane]      <= lane_valid[lane] ? lane_dec[lane] : '0;
      align_high_q[1][lane]  <= first_dec_q[lane][DEC_W-1:64];
    end
    for (int stage = 1; stage < ALIGN; stage++) begin
      align_valid_q[stage] <= align_valid_q[stage-1];
    end
    for (int stage = 2; stage < ALIGN; stage++) begin
      align_high_q[stage] <= align_high_q[stage-1];
    end
  end

  // ==========================================================================
  // Snapshot words
  // ==========================================================================
  // Word 0 holds decisions 0 to 31. Word 1 holds decisions 32 to 47 in
  // [31:0], the error signs in [55:32] and the valid bit in [56].
  logic [LANES-1:0][1:0][63:0] write_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_word[lane][0] = first_dec_q[lane][63:0];
      write_word[lane][1] = {7'b0, align_valid_q[ALIGN-1][lane], lane_err[lane] & {ERR_W{align_valid_q[ALIGN-1][lane]}}, align_high_q[ALIGN-1][lane]};
    end
  end

  // ==========================================================================
  // SRAM pairs
  // ==========================================================================
  xtc_sram_128x64 u_sram_0_0 (
    .clk   (core_clk),
    .ce    (sram_enable[0][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[0][0]),
    .rdata (sram_data[0][0])
  );

  xtc_sram_128x64 u_sram_0_1 (
    .clk   (core_clk),
    .ce    (sram_enable[0][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[0][1]),
    .rdata (sram_data[0][1])
  );

  xtc_sram_128x64 u_sram_1_0 (
    .clk   (core_clk),
    .ce    (sram_enable[1][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[1][0]),
    .rdata (sram_data[1][0])
  );

  xtc_sram_128x64 u_sram_1_1 (
    .clk   (core_clk),
    .ce    (sram_enable[1][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[1][1]),
    .rdata (sram_data[1][1])
  );

  xtc_sram_128x64 u_sram_2_0 (
    .clk   (core_clk),
    .ce    (sram_enable[2][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[2][0]),
    .rdata (sram_data[2][0])
  );

  xtc_sram_128x64 u_sram_2_1 (
    .clk   (core_clk),
    .ce    (sram_enable[2][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[2][1]),
    .rdata (sram_data[2][1])
  );

  xtc_sram_128x64 u_sram_3_0 (
    .clk   (core_clk),
    .ce    (sram_enable[3][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[3][0]),
    .rdata (sram_data[3][0])
  );

  xtc_sram_128x64 u_sram_3_1 (
    .clk   (core_clk),
    .ce    (sram_enable[3][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[3][1]),
    .rdata (sram_data[3][1])
  );

  xtc_sram_128x64 u_sram_4_0 (
    .clk   (core_clk),
    .ce    (sram_enable[4][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[4][0]),
    .rdata (sram_data[4][0])
  );

  xtc_sram_128x64 u_sram_4_1 (
    .clk   (core_clk),
    .ce    (sram_enable[4][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[4][1]),
    .rdata (sram_data[4][1])
  );

  xtc_sram_128x64 u_sram_5_0 (
    .clk   (core_clk),
    .ce    (sram_enable[5][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[5][0]),
    .rdata (sram_data[5][0])
  );

  xtc_sram_128x64 u_sram_5_1 (
    .clk   (core_clk),
    .ce    (sram_enable[5][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[5][1]),
    .rdata (sram_data[5][1])
  );

  xtc_sram_128x64 u_sram_6_0 (
    .clk   (core_clk),
    .ce    (sram_enable[6][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[6][0]),
    .rdata (sram_data[6][0])
  );

  xtc_sram_128x64 u_sram_6_1 (
    .clk   (core_clk),
    .ce    (sram_enable[6][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[6][1]),
    .rdata (sram_data[6][1])
  );

  xtc_sram_128x64 u_sram_7_0 (
    .clk   (core_clk),
    .ce    (sram_enable[7][0]),
    .we    (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (write_word[7][0]),
    .rdata (sram_data[7][0])
  );

  xtc_sram_128x64 u_sram_7_1 (
    .clk   (core_clk),
    .ce    (sram_enable[7][1]),
    .we    (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (write_word[7][1]),
    .rdata (sram_data[7][1])
  );

endmodule
