// ============================================================================
// xtc_csr.sv : AXI4-Lite slave and core-side register file
// ============================================================================
module xtc_csr
  import xtc_pkg::*;
(
  // AXI4-Lite
  input  logic                                    axi_clk,
  input  logic                                    axi_rst_n,
  input  logic [11:0]                             s_axi_awaddr,
  input  logic                                    s_axi_awvalid,
  output logic                                    s_axi_awready,
  input  logic [31:0]                             s_axi_wdata,
  input  logic [3:0]                              s_axi_wstrb,
  input  logic                                    s_axi_wvalid,
  output logic                                    s_axi_wready,
  output logic [1:0]                              s_axi_bresp,
  output logic                                    s_axi_bvalid,
  input  logic                                    s_axi_bready,
  input  logic [11:0]                             s_axi_araddr,
  input  logic                                    s_axi_arvalid,
  output logic                                    s_axi_arready,
  output logic [31:0]                             s_axi_rdata,
  output logic [1:0]                              s_axi_rresp,
  output logic                                    s_axi_rvalid,
  input  logic                                    s_axi_rready,

  // Core clock and resets
  input  logic                                    core_clk,
  input  logic                                    core_rst,
  input  logic                                    core_rst_pending,
  input  logic                                    core_rst_sync_n,

  // Lanes
  input  logic [LANES-1:0][STATUS_W-1:0]          ebuf_status,
  output logic [LANES-1:0]                        ebuf_trim,
  output logic [LEVEL_W-1:0]                      level,

  // Crossbar and LMS
  output logic                                    freeze,
  output logic [LANES-1:0][SLOTS-1:0][2:0]        select_source,
  output logic [LANES-1:0][SLOTS-1:0]             select_enable,
  output logic [LANES-1:0][SLOTS-1:0]             select_change,
  output logic [LANES-1:0][SLOTS-1:0]             coef_write,
  output logic [TAPS-1:0]                         coef_write_mask,
  output logic [TAPS-1:0][COEF_W-1:0]             coef_write_data,
  input  logic [LANES-1:0][SLOTS-1:0][TAPS-1:0][COEF_W-1:0] coef,
  input  logic                                    busy,
  input  logic [15:0]                             updates
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // AXI side: request registers
  // ==========================================================================
  // The request registers are written only when no request is outstanding
  // and are never reset, so that an AXI reset alone neither repeats nor
  // corrupts an access that the core side has already taken.
  logic [11:2] write_address_q;
  logic [11:2] read_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        request_write_q;
  logic        request_toggle_q;
  logic        acknowledge_toggle_q;
  logic        acknowledge_view_q;
  logic        core_ready_q;

  // ==========================================================================
  // AXI side: channel state
  // ==========================================================================
  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_WAIT,
    AXI_WRITE_RESPONSE,
    AXI_READ_RESPONSE
  } axi_state_t;

  axi_state_t  axi_state_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic        write_abort_q;
  logic        read_abort_q;
  logic        response_error_q;
  logic [31:0] response_data_q;
  logic        core_response_error_q;
  logic [31:0] core_read_data_q;

  logic accept;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic dispatch_ready;
  logic write_abort;
  logic read_abort;
  logic dispatch_write;
  logic dispatch_read;
  logic acknowledged;
  logic write_responding;
  logic read_responding;
  logic write_in_flight;
  logic read_in_flight;

  // Views of the core side. The synchronizer's output falls with core_rst_n,
  // so the readies drop at the first axi_clk edge after the fall.
  always_ff @(posedge axi_clk) begin
    core_ready_q       <= core_rst_sync_n && !core_rst_pending;
    acknowledge_view_q <= acknowledge_toggle_q;
  end

  // Ready signals
  assign accept        = axi_rst_n && core_ready_q && axi_state_q == AXI_IDLE && acknowledge_view_q == request_toggle_q;
  assign s_axi_awready = accept && !aw_held_q && (w_held_q || !ar_held_q);
  assign s_axi_wready  = accept && !w_held_q && (aw_held_q || !ar_held_q);
  assign s_axi_arready = accept && !ar_held_q && !aw_held_q && !w_held_q;

  // Handshakes
  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake  = s_axi_wvalid && s_axi_wready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;

  // A complete write goes before a read taken in the same cycle. A transfer
  // caught by a core reset goes to its response without the core side.
  assign dispatch_ready = axi_state_q == AXI_IDLE && acknowledge_view_q == request_toggle_q;
  assign write_abort    = write_abort_q || !core_ready_q;
  assign read_abort     = read_abort_q || !core_ready_q;
  assign dispatch_write = dispatch_ready && aw_held_q && w_held_q;
  assign dispatch_read  = dispatch_ready && ar_held_q && !aw_held_q && !w_held_q;
  assign acknowledged   = axi_state_q == AXI_WAIT && acknowledge_toggle_q == request_toggle_q;

  // Transfer tracking
  assign write_responding = (acknowledged && request_write_q) || (dispatch_write && write_abort);
  assign read_responding  = (acknowledged && !request_write_q) || (dispatch_read && read_abort);
  assign write_in_flight  = aw_held_q || w_held_q || (axi_state_q == AXI_WAIT && request_write_q);
  assign read_in_flight   = ar_held_q || (axi_state_q == AXI_WAIT && !request_write_q);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_state_q   <= AXI_IDLE;
      aw_held_q     <= 1'b0;
      w_held_q      <= 1'b0;
      ar_held_q     <= 1'b0;
      write_abort_q <= 1'b0;
      read_abort_q  <= 1'b0;
    end else begin
      // Transfers caught by a core reset end with SLVERR
      write_abort_q <= !write_responding && (write_abort_q || (!core_ready_q && write_in_flight));
      read_abort_q  <= !read_responding && (read_abort_q || (!core_ready_q && read_in_flight));

      if (aw_handshake) begin
        aw_held_q <= 1'b1;
      end
      if (w_handshake) begin
        w_held_q <= 1'b1;
      end
      if (ar_handshake) begin
        ar_held_q <= 1'b1;
      end

      case (axi_state_q)
        AXI_IDLE: begin
          if (dispatch_write) begin
            aw_held_q   <= 1'b0;
            w_held_q    <= 1'b0;
            axi_state_q <= write_abort ? AXI_WRITE_RESPONSE : AXI_WAIT;
          end else if (dispatch_read) begin
            ar_held_q   <= 1'b0;
            axi_state_q <= read_abort ? AXI_READ_RESPONSE : AXI_WAIT;
          end
        end
        AXI_WAIT: begin
          if (acknowledged) begin
            axi_state_q <= request_write_q ? AXI_WRITE_RESPONSE : AXI_READ_RESPONSE;
          end
        end
        AXI_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            axi_state_q <= AXI_IDLE;
          end
        end
        default: begin
          if (s_axi_rready) begin
            axi_state_q <= AXI_IDLE;
          end
        end
      endcase
    end
  end

  // Request toggle, cleared only while the core side follows it in reset
  always_ff @(posedge axi_clk) begin
    if (!core_ready_q) begin
      request_toggle_q <= 1'b0;
    end else if (dispatch_write && !write_abort) begin
      request_toggle_q <= !request_toggle_q;
    end else if (dispatch_read && !read_abort) begin
      request_toggle_q <= !request_toggle_q;
    end
  end

  // Held transfer
  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address_q <= s_axi_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data_q   <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
    if (ar_handshake) begin
      read_address_q <= s_axi_araddr[11:2];
    end
    if (dispatch_write) begin
      request_write_q <= 1'b1;
    end else if (dispatch_read) begin
      request_write_q <= 1'b0;
    end
  end

  // Response registers
  logic acknowledge_error;
  logic abort_response;

  assign acknowledge_error = core_response_error_q || !core_ready_q || (request_write_q ? write_abort_q : read_abort_q);
  assign abort_response    = (dispatch_write && write_abort) || (dispatch_read && read_abort);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      response_error_q <= 1'b0;
      response_data_q  <= '0;
    end else if (acknowledged) begin
      response_error_q <= acknowledge_error;
      response_data_q  <= (request_write_q || acknowledge_error) ? '0 : core_read_data_q;
    end else if (abort_response) begin
      response_error_q <= 1'b1;
      response_data_q  <= '0;
    end
  end

  // Response channels
  assign s_axi_bvalid = axi_rst_n && axi_state_q == AXI_WRITE_RESPONSE;
  assign s_axi_bresp  = response_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rvalid = axi_rst_n && axi_state_q == AXI_READ_RESPONSE;
  assign s_axi_rresp  = response_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata  = response_data_q;

  // ==========================================================================
  // Core side: handshake
  // ==========================================================================
  // The request registers are launched on axi_clk and taken on the next
  // core_clk edge (core_clk / 2, edge aligned), so the toggle needs no
  // synchronizer. In reset the core side follows the toggle and answers
  // with SLVERR, so nothing that arrived before or during the reset runs
  // after it.
  logic        request_seen_q;
  logic        access_q;
  logic        access_write;
  logic        access_error_q;
  logic [31:0] read_value;

  always_ff @(posedge core_clk) begin
    request_seen_q <= request_toggle_q;
    if (core_rst_pending) begin
      access_q              <= 1'b0;
      acknowledge_toggle_q  <= request_toggle_q;
      core_response_error_q <= 1'b1;
      core_read_data_q      <= '0;
    end else begin
      access_q <= request_toggle_q != request_seen_q;
      if (access_q) begin
        acknowledge_toggle_q  <= request_seen_q;
        core_response_error_q <= access_error_q;
        core_read_data_q      <= access_error_q ? '0 : read_value;
      end
    end
  end

  // ==========================================================================
  // Core side: address decode
  // ==========================================================================
  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_LEVELS  = 10'h003;
  localparam logic [9:0] WORD_TRIM    = 10'h004;
  localparam logic [9:0] WORD_SLIP    = 10'h005;
  localparam logic [9:0] WORD_RUNNING = 10'h006;

  logic [9:0] word;
  logic       mapped;
  logic       coef_address;
  logic       coef_slot_active;
  logic [2:0]       lane_index_q;
  logic [LANES-1:0] lane_onehot_q;
  logic             slot_index_q;
  logic       is_id_q;
  logic       is_ctrl_q;
  logic       is_status_q;
  logic       is_levels_q;
  logic       is_trim_q;
  logic       is_slip_q;
  logic       is_running_q;
  logic       is_ebstat_q;
  logic       is_sel_q;
  logic       is_coef_q;

  assign word             = request_write_q ? write_address_q : read_address_q;
  assign mapped           = word <= WORD_RUNNING || word[9:3] == 7'h01 || word[9:3] == 7'h02 || word[9:4] == 6'h02;
  assign coef_address     = word[9:4] == 6'h02;
  assign coef_slot_active = select_enable[word[3:1]][word[0]] && select_source[word[3:1]][word[0]] != word[3:1];
  assign access_write     = access_q && request_write_q;

  // The held address is decoded and checked one cycle before the access, so
  // the read multiplexer, the write enables and the response start from
  // registers. FREEZE and the selects that the check reads change only by an
  // access, and one access runs at a time.
  always_ff @(posedge core_clk) begin
    is_id_q        <= word == WORD_ID;
    is_ctrl_q      <= word == WORD_CTRL;
    is_status_q    <= word == WORD_STATUS;
    is_levels_q    <= word == WORD_LEVELS;
    is_trim_q      <= word == WORD_TRIM;
    is_slip_q      <= word == WORD_SLIP;
    is_running_q   <= word == WORD_RUNNING;
    is_ebstat_q    <= word[9:3] == 7'h01;
    is_sel_q       <= word[9:3] == 7'h02;
    is_coef_q      <= coef_address;
    lane_index_q   <= coef_address ? word[3:1] : word[2:0];
    slot_index_q   <= word[0];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_onehot_q[lane] <= (coef_address ? word[3:1] : word[2:0]) == 3'(lane);
    end
    access_error_q <= !mapped || (request_write_q && coef_address && !(freeze && coef_slot_active));
  end

  // ==========================================================================
  // Core side: registers
  // ==========================================================================
  logic [7:0]       inner_q;
  logic [7:0]       outer_q;
  logic [LANES-1:0] slip_q;
  logic [LANES-1:0] slip_pulse;
  logic [LANES-1:0] slip_clear;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      freeze    <= 1'b1;
      inner_q   <= 8'd32;
      outer_q   <= 8'd96;
      ebuf_trim <= '0;
    end else if (access_write) begin
      if (is_ctrl_q && write_strobe_q[0]) begin
        freeze <= write_data_q[0];
      end
      if (is_levels_q && write_strobe_q[0]) begin
        inner_q <= write_data_q[7:0];
      end
      if (is_levels_q && write_strobe_q[1]) begin
        outer_q <= write_data_q[15:8];
      end
      if (is_trim_q && write_strobe_q[0]) begin
        ebuf_trim <= write_data_q[LANES-1:0];
      end
    end
  end

  assign level = {outer_q, inner_q};

  // Sticky slip flags, a new slip wins over a clear in the same cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slip_pulse[lane] = ebuf_status[lane][4];
      slip_clear[lane] = access_write && is_slip_q && write_strobe_q[0] && write_data_q[lane];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slip_q <= '0;
    end else begin
      slip_q <= (slip_q & ~slip_clear) | slip_pulse;
    end
  end

  // Crossbar selects: a write that changes a slot's source or enable reports
  // the change to the LMS, which clears the slot's coefficients. The
  // comparison with the held write data is registered ahead of the access,
  // like the decode.
  logic [SLOTS-1:0] select_differs_q;

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_differs_q[slot] <= write_data_q[8 * slot +: 4] != {select_enable[word[2:0]][slot], select_source[word[2:0]][slot]};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        select_change[lane][slot] = access_write && is_sel_q && lane_onehot_q[lane] && write_strobe_q[slot] && select_differs_q[slot];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (core_rst) begin
          select_source[lane][slot] <= '0;
          select_enable[lane][slot] <= 1'b0;
        end else if (select_change[lane][slot]) begin
          select_source[lane][slot] <= write_data_q[8 * slot +: 3];
          select_enable[lane][slot] <= write_data_q[8 * slot + 3];
        end
      end
    end
  end

  // Coefficient writes go to the store in the LMS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        coef_write[lane][slot] = access_write && is_coef_q && !access_error_q && lane_onehot_q[lane] && slot_index_q == 1'(slot);
      end
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      coef_write_mask[tap] = write_strobe_q[tap];
      coef_write_data[tap] = write_data_q[8 * tap +: COEF_W];
    end
  end

  // ==========================================================================
  // Core side: read data
  // ==========================================================================
  logic [31:0] coef_word;

  always_comb begin
    coef_word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      coef_word[8 * tap +: 8] = 8'(signed'(coef[lane_index_q][slot_index_q][tap]));
    end
  end

  always_comb begin
    read_value = '0;
    if (is_id_q) begin
      read_value = 32'h5854_4300 + 32'(TAPS);
    end
    if (is_ctrl_q) begin
      read_value = {31'b0, freeze};
    end
    if (is_status_q) begin
      read_value = {updates, 15'b0, busy};
    end
    if (is_levels_q) begin
      read_value = {16'b0, outer_q, inner_q};
    end
    if (is_trim_q) begin
      read_value = {24'b0, ebuf_trim};
    end
    if (is_slip_q) begin
      read_value = {24'b0, slip_q};
    end
    if (is_running_q) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_value[lane] = ebuf_status[lane][3];
      end
    end
    if (is_ebstat_q) begin
      read_value = {28'b0, ebuf_status[lane_index_q][3:0]};
    end
    if (is_sel_q) begin
      read_value = {20'b0, select_enable[lane_index_q][1], select_source[lane_index_q][1], 4'b0, select_enable[lane_index_q][0], select_source[lane_index_q][0]};
    end
    if (is_coef_q) begin
      read_value = coef_word;
    end
  end

endmodule
