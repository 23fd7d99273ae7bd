// ============================================================================
// xprop_tb.sv : no unknown control output after minimum-length resets
// ============================================================================
`timescale 1ns/1ps

module xprop_tb;
  import xtc_pkg::*;

  localparam real CORE_PERIOD  = 0.9033;
  localparam real AXI_PERIOD   = 2.0 * CORE_PERIOD;
  localparam int  CORE_RESET   = 16;
  localparam int  AXI_RESET    = 8;
  localparam int  LANE_RESET   = 16;
  localparam int  RUN_CYCLES   = 3000;
  localparam int  CHAIN_PORTS  = LANES * LANE_CHAINS + TOP_CHAINS;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                  core_clk    = 1'b0;
  logic                  axi_clk     = 1'b0;
  logic [LANES-1:0]      lane_clk    = '0;
  logic                  core_rst_n  = 1'b0;
  logic                  axi_aresetn = 1'b0;
  logic [LANES-1:0]      lane_rst_n  = '0;

  logic [LANES-1:0][SOFT_BUS_W-1:0] bundle_soft;
  logic [LANES-1:0][DEC_W-1:0]      bundle_dec;
  wire  [LANES-1:0][SOFT_BUS_W-1:0] bundle_det;

  logic [11:0] awaddr  = '0;
  logic        awvalid = 1'b0;
  wire         awready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = 4'hF;
  logic        wvalid  = 1'b0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready  = 1'b1;
  logic [11:0] araddr  = '0;
  logic        arvalid = 1'b0;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready  = 1'b1;

  // Functional mode: the tester holds the scan pins low
  logic                   scan_clk  = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en   = 1'b0;
  logic [CHAIN_PORTS-1:0] scan_in   = '0;
  wire  [CHAIN_PORTS-1:0] scan_out;

  xtc_top dut (
    .lane0_soft (bundle_soft[0]), .lane0_dec (bundle_dec[0]), .lane0_clk (lane_clk[0]), .lane0_det (bundle_det[0]),
    .lane1_soft (bundle_soft[1]), .lane1_dec (bundle_dec[1]), .lane1_clk (lane_clk[1]), .lane1_det (bundle_det[1]),
    .lane2_soft (bundle_soft[2]), .lane2_dec (bundle_dec[2]), .lane2_clk (lane_clk[2]), .lane2_det (bundle_det[2]),
    .lane3_soft (bundle_soft[3]), .lane3_dec (bundle_dec[3]), .lane3_clk (lane_clk[3]), .lane3_det (bundle_det[3]),
    .lane4_soft (bundle_soft[4]), .lane4_dec (bundle_dec[4]), .lane4_clk (lane_clk[4]), .lane4_det (bundle_det[4]),
    .lane5_soft (bundle_soft[5]), .lane5_dec (bundle_dec[5]), .lane5_clk (lane_clk[5]), .lane5_det (bundle_det[5]),
    .lane6_soft (bundle_soft[6]), .lane6_dec (bundle_dec[6]), .lane6_clk (lane_clk[6]), .lane6_det (bundle_det[6]),
    .lane7_soft (bundle_soft[7]), .lane7_dec (bundle_dec[7]), .lane7_clk (lane_clk[7]), .lane7_det (bundle_det[7]),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_rst_n    (lane_rst_n),
    .axi_clk       (axi_clk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // axi_clk is core_clk divided by two and edge aligned. The lane clocks run
  // at the core frequency, each at its own eighth of the period.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AXI_PERIOD / 2)  axi_clk  = ~axi_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(CORE_PERIOD * (lane + 0.5) / LANES);
      forever #(CORE_PERIOD / 2) lane_clk[lane] = ~lane_clk[lane];
    end

    // Bundles change after each rising edge of their own clock
    always @(posedge lane_clk[lane]) begin
      for (int word = 0; word < SOFT_BUS_W / 32; word++) begin
        bundle_soft[lane][32*word +: 32] <= #(CORE_PERIOD / 4) $urandom;
      end
      for (int word = 0; word < DEC_W / 32; word++) begin
        bundle_dec[lane][32*word +: 32] <= #(CORE_PERIOD / 4) $urandom;
      end
    end

    initial begin
      bundle_soft[lane] = '0;
      bundle_dec[lane]  = '0;
    end
  end

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================
  // All three are asserted from the start and each is released after exactly
  // its minimum length in cycles of its own clock.
  bit core_released;
  bit axi_released;
  bit [LANES-1:0] lane_released;

  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (AXI_RESET) @(posedge axi_clk);
    #(AXI_PERIOD / 4) axi_aresetn = 1'b1;
    axi_released = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET) @(posedge lane_clk[lane]);
      #(CORE_PERIOD / 4) lane_rst_n[lane] = 1'b1;
      lane_released[lane] = 1'b1;
    end
  end

  wire all_released = core_released && axi_released && &lane_released;

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Sampled half a cycle after each rising edge, once every reset has ended.
  int unknown_axi;
  int unknown_det   [LANES];
  int unknown_scan;
  int unknown_rdata;
  int core_checks;
  int axi_checks;

  always @(negedge axi_clk) begin
    if (all_released) begin
      axi_checks++;
      if ($isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp})) begin
        unknown_axi++;
        if (unknown_axi <= 4) begin
          $display("xprop: %t unknown AXI control: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $time, awready, wready, bvalid, bresp, arready, rvalid, rresp);
        end
      end
      if (rvalid === 1'b1 && $isunknown(rdata)) begin
        unknown_rdata++;
        $display("xprop: %t unknown read data %h", $time, rdata);
      end
    end
  end

  always @(negedge core_clk) begin
    if (all_released) begin
      core_checks++;
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown(bundle_det[lane])) begin
          unknown_det[lane]++;
          if (unknown_det[lane] <= 2) begin
            $display("xprop: %t lane%0d_det unknown: %h", $time, lane, bundle_det[lane]);
          end
        end
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  int responses_bad;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    awaddr  <= address;
    wdata   <= data;
    awvalid <= 1'b1;
    wvalid  <= 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (!awready);
        awvalid <= 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!wready);
        wvalid <= 1'b0;
      end
    join
    while (bvalid !== 1'b1) @(posedge axi_clk);
    if (bresp !== 2'b00) begin
      responses_bad++;
      $display("xprop: write %h answered %b", address, bresp);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    araddr  <= address;
    arvalid <= 1'b1;
    do @(posedge axi_clk); while (!arready);
    arvalid <= 1'b0;
    while (rvalid !== 1'b1) @(posedge axi_clk);
    data = rdata;
    if (rresp !== 2'b00) begin
      responses_bad++;
      $display("xprop: read %h answered %b", address, rresp);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Every slot is enabled on a neighbouring lane, so that each lane's
  // xb_valid_out reaches two other lanes' detector outputs, and adaptation
  // runs, so that the snapshot memories feed the coefficients.
  initial begin : watchdog
    #(CORE_PERIOD * (RUN_CYCLES + 4000));
    $fatal(1, "xprop: watchdog expired");
  end

  logic [31:0] running;
  logic [31:0] status;

  initial begin
    logic [31:0] value;
    wait (all_released);

    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] first;
      logic [2:0] second;
      first  = 3'((lane + 1) % LANES);
      second = 3'((lane + LANES - 1) % LANES);
      axi_write(12'h040 + 12'(4 * lane), {20'd0, 1'b1, second, 4'd0, 1'b1, first});
    end
    axi_write(12'h004, 32'd0);

    repeat (RUN_CYCLES / 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        axi_read(12'h020 + 12'(4 * lane), value);
      end
      axi_read(12'h008, status);
      axi_read(12'h018, running);
      axi_read(12'h080, value);
      if (core_checks >= RUN_CYCLES) break;
    end

    $display("core_clk_checks %0d", core_checks);
    $display("axi_clk_checks %0d", axi_checks);
    $display("unknown_axi_control %0d", unknown_axi);
    $display("unknown_read_data %0d", unknown_rdata);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("unknown_lane%0d_det %0d", lane, unknown_det[lane]);
    end
    $display("unknown_scan_out %0d", unknown_scan);
    $display("axi_error_responses %0d", responses_bad);
    $display("lanes_running %h", running[7:0]);
    $display("lms_updates %0d", status[31:16]);

    // Lanes that never start, or an adaptation that never completes, would
    // leave the outputs known for want of traffic.
    if (unknown_axi || unknown_rdata || unknown_scan || responses_bad || core_checks < RUN_CYCLES
        || unknown_det.sum() != 0 || running[7:0] !== 8'hFF || status[31:16] == 0) begin
      $error("xprop FAIL");
    end else begin
      $display("xprop PASS");
    end
    $finish;
  end

endmodule
