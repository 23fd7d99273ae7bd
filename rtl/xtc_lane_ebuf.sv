// ============================================================================
// xtc_lane_ebuf.sv : eight-entry elastic buffer between lane_clk and core_clk
// ============================================================================
module xtc_lane_ebuf
  import xtc_pkg::*;
(
  input  logic                lane_clk,
  input  logic                write_rst_n,
  input  logic                scan_en,
  input  logic [WORD_W-1:0]   cap_q,
  input  logic                core_clk,
  input  logic                read_rst,
  input  logic                trim_in,
  output logic [WORD_W-1:0]   eb_q,
  output logic                eb_valid,
  output logic [STATUS_W-1:0] status
);

  function automatic logic [EB_PTR_W-1:0] gray_to_binary(input logic [EB_PTR_W-1:0] gray);
    logic [EB_PTR_W-1:0] binary;
    binary[EB_PTR_W-1] = gray[EB_PTR_W-1];
    for (int bit_index = EB_PTR_W - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Write pointer (lane_clk)
  // ==========================================================================
  // The pointer is held in Gray code only, and entries are selected by their
  // Gray value, so the synchronized register is the pointer itself.
  logic [EB_PTR_W-1:0] wgray;
  logic [EB_PTR_W-1:0] wptr;
  logic [EB_PTR_W-1:0] wptr_next;

  assign wptr      = gray_to_binary(wgray);
  assign wptr_next = wptr + EB_PTR_W'(1);

  always_ff @(posedge lane_clk) begin
    if (!write_rst_n) begin
      wgray <= '0;
    end else begin
      wgray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================
  logic [WORD_W-1:0] entry [EB_DEPTH];

  for (genvar index = 0; index < EB_DEPTH; index++) begin : g_entry
    logic              write_enable;
    logic              entry_clk;
    logic [WORD_W-1:0] entry_q;

    assign write_enable = write_rst_n && (wgray == EB_PTR_W'(index ^ (index >> 1)));

    xtc_clock_gate u_entry_gate (
      .clk     (lane_clk),
      .en      (write_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= cap_q;
    end

    assign entry[index] = entry_q;
  end

  // ==========================================================================
  // Pointer crossing
  // ==========================================================================
  logic [EB_PTR_W-1:0] wgray_s;
  logic [EB_PTR_W-1:0] wptr_s;

  xtc_sync #(
    .WIDTH (EB_PTR_W)
  ) u_wgray_sync (
    .clk (core_clk),
    .d   (wgray),
    .q   (wgray_s)
  );

  assign wptr_s = gray_to_binary(wgray_s);

  // ==========================================================================
  // Read control (core_clk)
  // ==========================================================================
  logic                trim_q;
  logic                trim_change;
  logic [EB_PTR_W-1:0] rptr;
  logic [EB_PTR_W-1:0] distance;
  logic [EB_PTR_W-1:0] window_low;
  logic [EB_PTR_W-1:0] window_high;
  logic                in_window;
  logic                running;
  logic                start;
  logic                slip;
  logic                read;
  logic                slip_q;
  logic [EB_PTR_W-1:0] distance_q;

  always_ff @(posedge core_clk) begin
    trim_q <= trim_in;
  end

  // A new trim value restarts the read side at the edge that registers it
  assign trim_change = trim_in != trim_q;

  assign distance    = wptr_s - rptr;
  assign window_low  = EB_PTR_W'(trim_q);
  assign window_high = EB_PTR_W'(trim_q) + EB_PTR_W'(2);
  assign in_window   = (distance >= window_low) && (distance <= window_high);

  assign start = !running && !trim_change && (distance == EB_PTR_W'(trim_q) + EB_PTR_W'(1));
  assign slip  = running && !in_window;
  assign read  = start || (running && in_window && !trim_change);

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      running <= 1'b0;
      rptr    <= '0;
      slip_q  <= 1'b0;
    end else begin
      running <= read;
      slip_q  <= slip;
      if (read) begin
        rptr <= rptr + EB_PTR_W'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    distance_q <= distance;
  end

  // ==========================================================================
  // Read register
  // ==========================================================================
  // entry -> eb_q crosses from lane_clk. The start rule and the slip window
  // keep every read at least one cycle clear of the entry's write and of its
  // rewrite, so this path is bounded by a maximum delay, not by core_clk.
  always_ff @(posedge core_clk) begin
    if (read_rst || !read) begin
      eb_q <= '0;
    end else begin
      eb_q <= entry[rptr];
    end
  end

  assign eb_valid = running;
  assign status   = {slip_q, running, distance_q};

endmodule
