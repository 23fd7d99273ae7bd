// ============================================================================
// xtc_lms.sv : sign-sign LMS engine and coefficient store
// ============================================================================
module xtc_lms
  import xtc_pkg::*;
(
  input  logic                                           core_clk,
  input  logic                                           core_rst,

  // Register file
  input  logic                                           freeze,
  input  logic [LANES-1:0][SLOTS-1:0][2:0]               select_source,
  input  logic [LANES-1:0][SLOTS-1:0]                    select_enable,
  input  logic [LANES-1:0][SLOTS-1:0]                    select_change,
  input  logic [LANES-1:0][SLOTS-1:0]                    coef_write,
  input  logic [TAPS-1:0]                                coef_write_mask,
  input  logic [TAPS-1:0][COEF_W-1:0]                    coef_write_data,
  output logic                                           busy,
  output logic [15:0]                                    updates,

  // Snapshot memories
  output logic [1:0]                                     sram_write,
  output logic [LANES-1:0][1:0]                          sram_enable,
  output logic [1:0][6:0]                                sram_address,
  input  logic [LANES-1:0][1:0][63:0]                    sram_data,

  // Coefficients to the lanes
  output logic [LANES-1:0][SLOTS-1:0][TAPS-1:0][COEF_W-1:0] coef
);

  localparam int LAST_ADDRESS = SNAP_DEPTH - 1;
  localparam int WORD_LAG     = 3;
  localparam int TERMS        = SAMPLES / 2;
  localparam int HISTORY      = (TAPS > 2) ? TAPS - 2 : 1;
  localparam int HALF         = TERMS / 2;
  localparam int HALF_W       = 4;
  localparam int TOTAL_W      = 12;
  localparam int COEF_MAX     = (1 << (COEF_W - 1)) - 1;
  localparam int COEF_MIN     = -(1 << (COEF_W - 1));

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // One cycle is a 128-cycle snapshot of all lanes and then one pass per
  // victim lane over the 128 addresses. The snapshot writes word 1 of each
  // pair WORD_LAG cycles after word 0, so the reads wait that long. A pass
  // reads its victim's word 1 and both words of each active aggressor, and
  // drains the pipeline before the write-back. FREEZE stops everything in
  // the next cycle.
  logic       snapping_q;
  logic       settling_q;
  logic       reading_q;
  logic       draining_q;
  logic [6:0] address_q;
  logic [2:0] victim_q;
  logic [2:0] victim_next;
  logic       pass_start;
  logic       pass_end;
  logic       stage_decide_last_q;

  assign busy        = snapping_q || settling_q || reading_q || draining_q;
  assign pass_end    = draining_q && stage_decide_last_q;
  assign pass_start  = (settling_q && address_q == 7'(WORD_LAG - 1)) || (pass_end && victim_q != 3'(LANES - 1));
  assign victim_next = settling_q ? 3'd0 : victim_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      snapping_q <= 1'b0;
      settling_q <= 1'b0;
      reading_q  <= 1'b0;
      draining_q <= 1'b0;
      address_q  <= '0;
      victim_q   <= '0;
    end else if (!busy) begin
      snapping_q <= 1'b1;
      address_q  <= '0;
    end else if (snapping_q) begin
      address_q <= address_q + 7'd1;
      if (address_q == 7'(LAST_ADDRESS)) begin
        snapping_q <= 1'b0;
        settling_q <= 1'b1;
      end
    end else if (settling_q) begin
      address_q <= address_q + 7'd1;
      if (address_q == 7'(WORD_LAG - 1)) begin
        settling_q <= 1'b0;
        reading_q  <= 1'b1;
        address_q  <= '0;
        victim_q   <= victim_next;
      end
    end else if (reading_q) begin
      address_q <= address_q + 7'd1;
      if (address_q == 7'(LAST_ADDRESS)) begin
        reading_q  <= 1'b0;
        draining_q <= 1'b1;
      end
    end else if (pass_end) begin
      draining_q <= 1'b0;
      if (victim_q == 3'(LANES - 1)) begin
        snapping_q <= 1'b1;
      end else begin
        reading_q <= 1'b1;
        victim_q  <= victim_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      updates <= '0;
    end else if (pass_end && !freeze && victim_q == 3'(LANES - 1)) begin
      updates <= updates + 16'd1;
    end
  end

  // ==========================================================================
  // Slots of the victim
  // ==========================================================================
  // A slot is active when it is enabled and selects another lane. Its
  // configuration is read live, because any change discards the pass.
  logic [SLOTS-1:0][2:0] victim_source;
  logic [SLOTS-1:0]      victim_active;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      victim_source[slot] = select_source[victim_q][slot];
      victim_active[slot] = select_enable[victim_q][slot] && select_source[victim_q][slot] != victim_q;
    end
  end

  // ==========================================================================
  // Stage 1: memory control
  // ==========================================================================
  // The memory pins are driven straight from registers, because the 16
  // macros are spread along the whole south strip.
  logic [LANES-1:0] source_needed;
  logic             stage_issue_valid_q;
  logic             stage_issue_first_q;
  logic             stage_issue_last_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      source_needed[lane] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        source_needed[lane] = source_needed[lane] || (victim_active[slot] && victim_source[slot] == 3'(lane));
      end
    end
  end

  // Word 1 of every pair is written WORD_LAG cycles after word 0 of the same
  // symbol cycle, because its error signs leave the lane that much later
  logic [WORD_LAG-2:0]       write_lag_q;
  logic [WORD_LAG-2:0][6:0]  address_lag_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      sram_write          <= '0;
      sram_enable         <= '0;
      write_lag_q         <= '0;
      stage_issue_valid_q <= 1'b0;
    end else begin
      sram_write[0]       <= snapping_q;
      sram_write[1]       <= write_lag_q[WORD_LAG-2];
      write_lag_q[0]      <= sram_write[0];
      stage_issue_valid_q <= reading_q;
      for (int stage = 1; stage < WORD_LAG - 1; stage++) begin
        write_lag_q[stage] <= write_lag_q[stage-1];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        sram_enable[lane][0] <= snapping_q || (reading_q && source_needed[lane]);
        sram_enable[lane][1] <= write_lag_q[WORD_LAG-2] || (reading_q && (source_needed[lane] || victim_q == 3'(lane)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    sram_address[0]     <= address_q;
    sram_address[1]     <= write_lag_q[WORD_LAG-2] ? address_lag_q[WORD_LAG-2] : address_q;
    address_lag_q[0]    <= sram_address[0];
    stage_issue_first_q <= address_q == 7'd0;
    stage_issue_last_q  <= address_q == 7'(LAST_ADDRESS);
    for (int stage = 1; stage < WORD_LAG - 1; stage++) begin
      address_lag_q[stage] <= address_lag_q[stage-1];
    end
  end

  // ==========================================================================
  // Stage 2: memory read
  // ==========================================================================
  logic                              stage_memory_valid_q;
  logic                              stage_memory_first_q;
  logic                              stage_memory_last_q;
  logic [LANES-1:0]                  victim_onehot_q;
  logic [SLOTS-1:0][LANES-1:0]       source_onehot_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      stage_memory_valid_q <= 1'b0;
    end else begin
      stage_memory_valid_q <= stage_issue_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_memory_first_q <= stage_issue_first_q;
    stage_memory_last_q  <= stage_issue_last_q;
    for (int lane = 0; lane < LANES; lane++) begin
      victim_onehot_q[lane] <= victim_q == 3'(lane);
      for (int slot = 0; slot < SLOTS; slot++) begin
        source_onehot_q[slot][lane] <= victim_source[slot] == 3'(lane);
      end
    end
  end

  // ==========================================================================
  // Stage 3: read selection
  // ==========================================================================
  // Only the sign bit (bit 1) of each aggressor decision is kept. The
  // previous word's last signs serve the taps whose decision lies before
  // sample 0.
  logic [ERR_W-1:0]                  select_err;
  logic                              select_victim_valid;
  logic [SLOTS-1:0][SAMPLES-1:0]     select_sign;
  logic [SLOTS-1:0]                  select_agg_valid;

  always_comb begin
    select_err          = '0;
    select_victim_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_err          = select_err | ({ERR_W{victim_onehot_q[lane]}} & sram_data[lane][1][32 +: ERR_W]);
      select_victim_valid = select_victim_valid || (victim_onehot_q[lane] && sram_data[lane][1][56]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_sign[slot]      = '0;
      select_agg_valid[slot] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int sample = 0; sample < SAMPLES; sample++) begin
          if (sample < 32) begin
            select_sign[slot][sample] = select_sign[slot][sample] || (source_onehot_q[slot][lane] && sram_data[lane][0][2 * sample + 1]);
          end else begin
            select_sign[slot][sample] = select_sign[slot][sample] || (source_onehot_q[slot][lane] && sram_data[lane][1][2 * (sample - 32) + 1]);
          end
        end
        select_agg_valid[slot] = select_agg_valid[slot] || (source_onehot_q[slot][lane] && sram_data[lane][1][56]);
      end
    end
  end

  logic                                  stage_select_valid_q;
  logic                                  stage_select_first_q;
  logic                                  stage_select_last_q;
  logic [ERR_W-1:0]                      err_q;
  logic                                  victim_valid_q;
  logic [SLOTS-1:0][SAMPLES-1:0]         sign_q;
  logic [SLOTS-1:0]                      agg_valid_q;
  logic [SLOTS-1:0][HISTORY-1:0]         previous_sign_q;
  logic [SLOTS-1:0]                      previous_valid_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      stage_select_valid_q <= 1'b0;
    end else begin
      stage_select_valid_q <= stage_memory_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_select_first_q <= stage_memory_first_q;
    stage_select_last_q  <= stage_memory_last_q;
    err_q                <= select_err;
    victim_valid_q       <= select_victim_valid;
    sign_q               <= select_sign;
    agg_valid_q          <= select_agg_valid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      previous_sign_q[slot]  <= sign_q[slot][SAMPLES-1 -: HISTORY];
      previous_valid_q[slot] <= agg_valid_q[slot];
    end
  end

  // ==========================================================================
  // Stage 4: agreements of one address
  // ==========================================================================
  // Each taken term is +1 for a sign agreement and -1 otherwise. A term is
  // taken when the victim word and the aggressor word of its decision are
  // valid, and the term before sample 0 is left out at address 0. Here the
  // terms within the word are counted in two halves of 12, which keeps the
  // counting tree short. The one term that a tap after the cursor takes from
  // the previous word (TAPS is 4 at most) is compared in the next stage.
  function automatic logic [HALF_W-1:0] count_ones(input logic [HALF-1:0] bits);
    logic [HALF_W-1:0] total;
    total = '0;
    for (int term = 0; term < HALF; term++) begin
      total = total + HALF_W'(bits[term]);
    end
    return total;
  endfunction

  function automatic bit has_edge_term(input int tap);
    return tap > 1;
  endfunction

  // Terms of a half that lie within the word; the edge term is term 0.
  // The test tap > 1 repeats has_edge_term, because Verilator's coverage
  // build faults on a constant function called inside another one here.
  function automatic int main_terms(input int tap, input int half);
    return HALF - ((half == 0 && tap > 1) ? 1 : 0);
  endfunction

  logic [SLOTS-1:0][TAPS-1:0][TERMS-1:0]            main_agree;
  logic [SLOTS-1:0][TAPS-1:0][1:0][HALF_W-1:0]      half_agree;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int term = 0; term < TERMS; term++) begin
          if (2 * term - (tap - 1) >= 0) begin
            main_agree[slot][tap][term] = err_q[term] == sign_q[slot][2 * term - (tap - 1)];
          end else begin
            main_agree[slot][tap][term] = 1'b0;
          end
        end
        for (int half = 0; half < 2; half++) begin
          half_agree[slot][tap][half] = count_ones(main_agree[slot][tap][HALF * half +: HALF]);
        end
      end
    end
  end

  logic                                             stage_count_valid_q;
  logic                                             stage_count_last_q;
  logic [SLOTS-1:0][TAPS-1:0][1:0][HALF_W-1:0]      agree_half_q;
  logic [SLOTS-1:0][TAPS-1:0][1:0][HALF_W-1:0]      disagree_half_q;
  logic [SLOTS-1:0]                                 main_taken_q;
  logic [SLOTS-1:0]                                 edge_taken_q;
  logic                                             edge_err_q;
  logic [SLOTS-1:0][HISTORY-1:0]                    edge_sign_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      stage_count_valid_q <= 1'b0;
    end else begin
      stage_count_valid_q <= stage_select_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_count_last_q <= stage_select_last_q;
    edge_err_q         <= err_q[0];
    edge_sign_q        <= previous_sign_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      main_taken_q[slot] <= victim_valid_q && agg_valid_q[slot];
      edge_taken_q[slot] <= victim_valid_q && previous_valid_q[slot] && !stage_select_first_q;
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int half = 0; half < 2; half++) begin
          agree_half_q[slot][tap][half]    <= half_agree[slot][tap][half];
          disagree_half_q[slot][tap][half] <= HALF_W'(main_terms(tap, half)) - half_agree[slot][tap][half];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 5: accumulation
  // ==========================================================================
  // Agreements and disagreements of the taken terms are counted apart over
  // the pass, so the sign of their difference needs only a comparison. The
  // totals clear in every idle cycle of this stage. Passes are separated by
  // their drain, so each pass starts from zero, and the clear at the end of
  // the pass comes after the decision stage has read them.
  logic [SLOTS-1:0][TAPS-1:0]               edge_agree;
  logic [SLOTS-1:0][TAPS-1:0]               edge_disagree;
  logic [SLOTS-1:0][TAPS-1:0][HALF_W:0]     address_agree;
  logic [SLOTS-1:0][TAPS-1:0][HALF_W:0]     address_disagree;
  logic [SLOTS-1:0][TAPS-1:0][TOTAL_W-1:0]  agree_total_q;
  logic [SLOTS-1:0][TAPS-1:0][TOTAL_W-1:0]  disagree_total_q;
  logic                                     stage_accumulate_last_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (has_edge_term(tap)) begin
          edge_agree[slot][tap]    = edge_taken_q[slot] && edge_err_q == edge_sign_q[slot][HISTORY + 1 - tap];
          edge_disagree[slot][tap] = edge_taken_q[slot] && edge_err_q != edge_sign_q[slot][HISTORY + 1 - tap];
        end else begin
          edge_agree[slot][tap]    = 1'b0;
          edge_disagree[slot][tap] = 1'b0;
        end
        if (main_taken_q[slot]) begin
          address_agree[slot][tap]    = {1'b0, agree_half_q[slot][tap][0]} + {1'b0, agree_half_q[slot][tap][1]};
          address_disagree[slot][tap] = {1'b0, disagree_half_q[slot][tap][0]} + {1'b0, disagree_half_q[slot][tap][1]};
        end else begin
          address_agree[slot][tap]    = '0;
          address_disagree[slot][tap] = '0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      stage_accumulate_last_q <= 1'b0;
    end else begin
      stage_accumulate_last_q <= stage_count_valid_q && stage_count_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (!stage_count_valid_q) begin
          agree_total_q[slot][tap]    <= '0;
          disagree_total_q[slot][tap] <= '0;
        end else begin
          agree_total_q[slot][tap]    <= agree_total_q[slot][tap] + TOTAL_W'(address_agree[slot][tap]) + TOTAL_W'(edge_agree[slot][tap]);
          disagree_total_q[slot][tap] <= disagree_total_q[slot][tap] + TOTAL_W'(address_disagree[slot][tap]) + TOTAL_W'(edge_disagree[slot][tap]);
        end
      end
    end
  end

  // ==========================================================================
  // Stage 6: step decision
  // ==========================================================================
  logic [SLOTS-1:0][TAPS-1:0] step_up_q;
  logic [SLOTS-1:0][TAPS-1:0] step_down_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || freeze) begin
      stage_decide_last_q <= 1'b0;
    end else begin
      stage_decide_last_q <= stage_accumulate_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        step_up_q[slot][tap]   <= agree_total_q[slot][tap] > disagree_total_q[slot][tap];
        step_down_q[slot][tap] <= agree_total_q[slot][tap] < disagree_total_q[slot][tap];
      end
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================
  // A select or enable change of the victim's slot at any time from the
  // pass start to its write-back discards that slot's sums.
  logic [SLOTS-1:0] discard_q;
  logic [SLOTS-1:0] write_back;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      discard_q <= '0;
    end else if (pass_start) begin
      discard_q <= select_change[victim_next];
    end else begin
      discard_q <= discard_q | select_change[victim_q];
    end
  end

  // The write-back may use the slot state of the previous cycle, because a
  // change in that cycle has already set the discard flag
  logic [SLOTS-1:0] victim_active_q;

  always_ff @(posedge core_clk) begin
    victim_active_q <= victim_active;
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_back[slot] = pass_end && !freeze && victim_active_q[slot] && !discard_q[slot];
    end
  end

  function automatic logic [COEF_W-1:0] step(input logic [COEF_W-1:0] value, input logic up, input logic down);
    if (up && value != COEF_W'(COEF_MAX)) begin
      return value + COEF_W'(1);
    end
    if (down && value != COEF_W'(COEF_MIN)) begin
      return value - COEF_W'(1);
    end
    return value;
  endfunction

  // ==========================================================================
  // Coefficient store
  // ==========================================================================
  // A select change clears the slot and wins over a write-back in the same
  // cycle. Register writes only arrive while frozen, when no write-back runs.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (core_rst || select_change[lane][slot]) begin
            coef[lane][slot][tap] <= '0;
          end else if (write_back[slot] && victim_q == 3'(lane)) begin
            coef[lane][slot][tap] <= step(coef[lane][slot][tap], step_up_q[slot][tap], step_down_q[slot][tap]);
          end else if (coef_write[lane][slot] && coef_write_mask[tap]) begin
            coef[lane][slot][tap] <= coef_write_data[tap];
          end
        end
      end
    end
  end

endmodule
