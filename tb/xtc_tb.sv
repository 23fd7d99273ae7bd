// ============================================================================
// xtc_tb.sv : self-checking top-level testbench of xtc_top
// ============================================================================
module xtc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xtc_tb_pkg::*;

  // ==========================================================================
  // Run selection
  // ==========================================================================
  string       test_name = "workload";
  int unsigned seed      = 1;
  real         period_ns = 0.9033;

  localparam real START_NS     = 4.0;     // first core_clk rising edge
  localparam real LAUNCH_NS    = 0.200;   // DSP data change after its lane_clk edge
  localparam real INSERTION_NS = 0.600;   // core_clk insertion limit
  localparam real OUTPUT_NS    = 0.360;   // detector output delay
  localparam int  BOUND_CYCLES = 11;
  localparam int  PHASE_WINDOW = 100;     // cycles of one latency measurement
  localparam int  BLANK_TAIL   = 16;      // cycles after a register write response
  localparam int  TRIM_TAIL    = 28;      // covers a read restart of up to eight cycles
  localparam int  SNAP_SLACK   = 48;
  localparam int  NEVER        = 32'h3FFF_FFFF;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         core_clk    = 1'b0;
  logic         axi_clk     = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic [7:0]   lane_rst_n  = 8'h00;
  logic         lane_clk [LANES];
  logic [383:0] soft_pin [LANES];
  logic [95:0]  dec_pin  [LANES];
  wire  [383:0] det_pin  [LANES];

  logic [11:0]  awaddr  = '0;
  logic         awvalid = 1'b0;
  wire          awready;
  logic [31:0]  wdata   = '0;
  logic [3:0]   wstrb   = '0;
  logic         wvalid  = 1'b0;
  wire          wready;
  wire  [1:0]   bresp;
  wire          bvalid;
  logic         bready  = 1'b0;
  logic [11:0]  araddr  = '0;
  logic         arvalid = 1'b0;
  wire          arready;
  wire  [31:0]  rdata;
  wire  [1:0]   rresp;
  wire          rvalid;
  logic         rready  = 1'b0;

  // Scan held off and scan_clk idle, except in the scan capture step of
  // lane_reset
  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [67:0]  scan_in   = '0;
  wire  [67:0]  scan_out;

  xtc_top dut (
    .lane0_soft    (soft_pin[0]),
    .lane0_dec     (dec_pin[0]),
    .lane0_clk     (lane_clk[0]),
    .lane0_det     (det_pin[0]),
    .lane1_soft    (soft_pin[1]),
    .lane1_dec     (dec_pin[1]),
    .lane1_clk     (lane_clk[1]),
    .lane1_det     (det_pin[1]),
    .lane2_soft    (soft_pin[2]),
    .lane2_dec     (dec_pin[2]),
    .lane2_clk     (lane_clk[2]),
    .lane2_det     (det_pin[2]),
    .lane3_soft    (soft_pin[3]),
    .lane3_dec     (dec_pin[3]),
    .lane3_clk     (lane_clk[3]),
    .lane3_det     (det_pin[3]),
    .lane4_soft    (soft_pin[4]),
    .lane4_dec     (dec_pin[4]),
    .lane4_clk     (lane_clk[4]),
    .lane4_det     (det_pin[4]),
    .lane5_soft    (soft_pin[5]),
    .lane5_dec     (dec_pin[5]),
    .lane5_clk     (lane_clk[5]),
    .lane5_det     (det_pin[5]),
    .lane6_soft    (soft_pin[6]),
    .lane6_dec     (dec_pin[6]),
    .lane6_clk     (lane_clk[6]),
    .lane6_det     (det_pin[6]),
    .lane7_soft    (soft_pin[7]),
    .lane7_dec     (dec_pin[7]),
    .lane7_clk     (lane_clk[7]),
    .lane7_det     (det_pin[7]),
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

  // Loop bounds held in variables, so that the simulator's compiler keeps the
  // model's loops as loops instead of unrolling them
  int lanes_n   = LANES;
  int samples_n = SAMPLES;
  int slots_n   = SLOTS;
  int taps_n    = TAPS;
  int err_n     = ERR_BITS;
  int depth_n   = EB_DEPTH;
  int cand_n    = MAX_CAND;
  int loop_3       = 3;
  int loop_4       = 4;
  int loop_6       = 6;
  int loop_8       = 8;
  int loop_16      = 16;
  int loop_64      = 64;
  int loop_256     = 256;
  int loop_512     = 512;
  int loop_1024    = 1024;
  int loop_729     = 729;

  // ==========================================================================
  // Result counters
  // ==========================================================================
  int  cycle         = 0;
  int  bound_cycles  = BOUND_CYCLES;
  int  watchdog_cycles = 20000;
  int  errors        = 0;
  int  words_checked = 0;
  int  words_blanked = 0;
  int  reads_checked = 0;
  int  notes_printed = 0;
  bit  checking      = 1'b0;
  bit  init_done     = 1'b0;
  bit  verbose       = 1'b0;
  bit  finished      = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // core_clk and axi_clk come from one loop on a quarter-period grid, so axi_clk
  // is exactly twice the period and edge aligned. The odd quarters are the
  // bench's own sample and drive points, away from every core_clk edge.
  event axi_drive_ev;
  event axi_sample_ev;
  event core_check_ev;

  function automatic real edge_time(input int core_cycle);
    return START_NS + (core_cycle - 1) * period_ns;
  endfunction

  initial begin : clock_root
    longint quarter;
    quarter = 0;
    forever begin
      #(START_NS + quarter * period_ns / 4.0 - $realtime);
      case (int'(quarter % 8))
        0: begin
          core_clk = 1'b1;
          axi_clk  = 1'b1;
          cycle++;
          core_rise_offsets();
          axi_edge();
          core_edge();
        end
        4: begin
          core_clk = 1'b1;
          axi_clk  = 1'b0;
          cycle++;
          core_rise_offsets();
          core_edge();
        end
        2, 6: core_clk = 1'b0;
        1: begin
          check_cycle();
          -> core_check_ev;
          -> axi_drive_ev;
        end
        5: begin
          check_cycle();
          -> core_check_ev;
        end
        7: begin
          axi_monitor();
          -> axi_sample_ev;
        end
        default: ;
      endcase
      quarter++;
    end
  end

  // Distance to the nearest core_clk edge, either polarity
  function automatic real core_edge_distance(input real t);
    real half;
    real position;
    real fraction;
    half     = period_ns / 2.0;
    position = (t - START_NS) / half;
    fraction = position - $floor(position);
    if (fraction > 0.5)
      fraction = 1.0 - fraction;
    return fraction * half;
  endfunction

  // ==========================================================================
  // Lane clocks and DSP traffic
  // ==========================================================================
  real lane_period    [LANES];
  int  lane_pause     [LANES];   // periods a forwarded clock stays low
  int  lane_pause_ptr [LANES];   // write pointer after the last edge before it
  real lane_phase     [LANES];
  bit  lane_rephase   [LANES];
  real lane_nominal   [LANES];
  real lane_last_rise [LANES];
  real lane_next_rise [LANES];
  int  lane_count     [LANES];
  int  zero_hold      [LANES];
  real launch_time    [LANES][256];

  logic [479:0] pin_word [LANES];
  int           pin_idx  [LANES];

  // Channel of the stimulus
  int  chan_src   [LANES][SLOTS];
  bit  chan_on    [LANES][SLOTS];
  int  chan_h     [LANES][SLOTS][TAPS];
  int  chan_inner = 32;
  int  chan_outer = 96;
  int  noise_amp  = 2;

  // Replayed streams from the reference model
  bit           replay_on     = 1'b0;
  int           replay_period = 0;
  logic [479:0] replay_words [0:1023];

  // Measured phase of each forwarded clock, from the simulator's edge times.
  // A lane set to lead core_clk is measured at the next core_clk edge, every
  // other lane at its own edge from the last one.
  real core_last_rise = 0.0;
  bit  lane_leads     [LANES];
  bit  lane_rise_open [LANES];
  real lane_rise_at   [LANES];
  int  offset_min     [LANES];
  int  offset_max     [LANES];

  function automatic void record_offset(input int n, input real offset_ns);
    int offset_ps;
    offset_ps = int'(offset_ns * 1000.0);
    if (offset_ps < offset_min[n])
      offset_min[n] = offset_ps;
    if (offset_ps > offset_max[n])
      offset_max[n] = offset_ps;
  endfunction

  function automatic void core_rise_offsets();
    core_last_rise = $realtime;
    for (int n = 0; n < lanes_n; n++) begin
      if (lane_rise_open[n]) begin
        record_offset(n, lane_rise_at[n] - core_last_rise);
        lane_rise_open[n] = 1'b0;
      end
    end
  endfunction

  function automatic void lane_rise_offset(input int n);
    lane_rise_at[n] = $realtime;
    if (lane_leads[n])
      lane_rise_open[n] = 1'b1;
    else
      record_offset(n, lane_rise_at[n] - core_last_rise);
  endfunction

  function automatic real next_lane_edge(input int n);
    real t;
    real base;
    int  k;
    if (lane_rephase[n]) begin
      base = lane_nominal[n] + lane_period[n];
      k = int'($ceil((base - START_NS - lane_phase[n]) / period_ns));
      t = START_NS + lane_phase[n] + k * period_ns;
      lane_rephase[n] = 1'b0;

      // Word k of every lane is launched in the same period, phase aside
      lane_count[n] = k - 1;
    end else begin
      t = lane_nominal[n] + lane_period[n];
      if (lane_pause[n] > 0 && wptr[n] == lane_pause_ptr[n]) begin
        t = t + lane_pause[n] * lane_period[n];
        lane_pause[n] = 0;
      end
    end
    lane_nominal[n] = t;

    // Keep clear of core_clk edges so that the order of events is defined
    if (core_edge_distance(t) < 0.0015)
      t = t + 0.003;
    return t;
  endfunction

  function automatic logic [95:0] intended_dec(input int lane, input int word);
    logic [95:0] value;
    for (int part = 0; part < loop_3; part++)
      value[32*part +: 32] = hash4(seed, lane, word, part);
    return value;
  endfunction

  function automatic logic [479:0] channel_word(input int lane, input int word);
    logic [95:0]  own;
    logic [95:0]  aggressor [SLOTS][3];
    logic [383:0] samples;
    int           x;
    int           j;
    int           w;
    int unsigned  noise;

    if (replay_on)
      return replay_words[(word % replay_period) * LANES + lane];

    own = intended_dec(lane, word);
    for (int s = 0; s < slots_n; s++)
      if (chan_on[lane][s])
        for (int w3 = 0; w3 < loop_3; w3++)
          aggressor[s][w3] = intended_dec(chan_src[lane][s], word - 1 + w3);

    for (int i = 0; i < samples_n; i++) begin
      x = level_value(own[2*i +: 2], chan_inner, chan_outer);
      for (int s = 0; s < slots_n; s++) begin
        if (!chan_on[lane][s])
          continue;
        for (int t = 0; t < taps_n; t++) begin
          j = i - (t - 1);
          w = 1;
          if (j < 0) begin
            j = j + SAMPLES;
            w = 0;
          end else if (j >= SAMPLES) begin
            j = j - SAMPLES;
            w = 2;
          end
          x = x + chan_h[lane][s][t] * pam4_level(aggressor[s][w][2*j +: 2]);
        end
      end
      if (noise_amp > 0) begin
        noise = hash4(seed, lane, word, 16 + i);
        x = x + int'(noise % (2 * noise_amp + 1)) - noise_amp;
      end
      samples[8*i +: 8] = 8'(saturate(x, -128, 127));
    end
    return {own, samples};
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    initial begin
      real rise;
      logic [479:0] next_word;
      lane_clk[n] = 1'b0;
      wait (init_done);
      forever begin
        rise = next_lane_edge(n);
        lane_next_rise[n] = rise;
        #(rise - $realtime);
        lane_clk[n] = 1'b1;
        lane_last_rise[n] = rise;
        lane_rise_offset(n);
        lane_edge(n);

        // Launch: a lane in reset, and its first words after, send zeros.
        // In scan capture the tester holds one word on every bundle.
        lane_count[n]++;
        launch_time[n][lane_count[n] % 256] = rise;
        if (scan_mode) begin
          next_word = channel_word(n, 0);
        end else if (!lane_rst_n[n] || zero_hold[n] > 0) begin
          next_word = '0;
          if (lane_rst_n[n])
            zero_hold[n]--;
        end else begin
          next_word = channel_word(n, lane_count[n]);
        end

        #(LAUNCH_NS);
        pin_word[n] = next_word;
        pin_idx[n]  = lane_count[n];
        soft_pin[n] = next_word[383:0];
        dec_pin[n]  = next_word[479:384];
        #(rise + lane_period[n] / 2.0 - $realtime);
        lane_clk[n] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Model: lane write side
  // ==========================================================================
  bit           lane_sync1 [LANES];
  bit           lane_sync2 [LANES];
  int           wptr       [LANES];
  logic [2:0]   wgray      [LANES];
  logic [479:0] cap_word   [LANES];
  int           cap_idx    [LANES];
  logic [479:0] ent_word   [LANES][EB_DEPTH];
  int           ent_idx    [LANES][EB_DEPTH];

  function automatic void lane_edge(input int n);
    if (!lane_sync2[n]) begin
      wptr[n]     = 0;
      cap_word[n] = '0;
      cap_idx[n]  = -1;
    end else begin
      ent_word[n][wptr[n]] = cap_word[n];
      ent_idx[n][wptr[n]]  = cap_idx[n];
      wptr[n]              = (wptr[n] + 1) % EB_DEPTH;
      cap_word[n]          = pin_word[n];
      cap_idx[n]           = pin_idx[n];
    end
    wgray[n]      = to_gray(wptr[n]);
    lane_sync2[n] = lane_sync1[n];
    lane_sync1[n] = lane_rst_n[n];
  endfunction

  // ==========================================================================
  // Model: core side
  // ==========================================================================
  bit         core_sync1 = 1'b0;
  bit         core_sync2 = 1'b0;
  bit         core_pipe1 = 1'b0;
  bit         core_pipe2 = 1'b0;
  bit         axi_sync1  = 1'b0;
  bit         axi_sync2  = 1'b0;
  bit         lrst_sync1 [LANES];
  bit         lrst_sync2 [LANES];
  logic [2:0] wsync1     [LANES];
  logic [2:0] wsync2     [LANES];
  int         rptr       [LANES];
  bit         running    [LANES];
  int         trim_q     [LANES];
  int         slip_count [LANES];
  int         last_slip  [LANES];
  bit         d_seen     [LANES][EB_DEPTH];
  int         release_ws [LANES];
  bit         lane_was_reset [LANES];

  // One core_clk edge of a buffer's read side. The distance is taken before
  // the read and a start needs it exactly equal to 1 + trim. At the edge that
  // registers a new trim the read side neither reads nor starts.
  function automatic void read_step(inout int ptr, inout bit run, inout int trim_reg, input int trim_in,
                                    input int ws, input bit reset, output bit read, output int read_ptr,
                                    output int d, output bit slip);
    d        = (ws - ptr) & 7;
    read     = 1'b0;
    slip     = 1'b0;
    read_ptr = ptr;
    if (reset) begin
      run = 1'b0;
      ptr = 0;
    end else if (trim_in != trim_reg) begin
      run = 1'b0;
    end else if (!run) begin
      if (d == 1 + trim_reg) begin
        read = 1'b1;
        run  = 1'b1;
      end
    end else if (d < trim_reg || d > trim_reg + 2) begin
      run  = 1'b0;
      slip = 1'b1;
    end else begin
      read = 1'b1;
    end
    if (read)
      ptr = (ptr + 1) % EB_DEPTH;
    trim_reg = trim_in;
  endfunction

  // History by core cycle
  bit          h_crst  [HIST];
  bit          h_valid [LANES][HIST];
  int          h_idx   [LANES][HIST];
  logic [95:0] h_dec   [LANES][HIST];
  int          h_soft  [LANES][HIST][SAMPLES];
  int          h_lvl   [LANES][HIST][SAMPLES];
  int          h_stat  [LANES][HIST];
  bit          h_lrst  [LANES][HIST];

  function automatic int hx(input int core_cycle);
    return ((core_cycle % HIST) + HIST) % HIST;
  endfunction

  // Registers as the model holds them
  bit         r_freeze;
  logic [15:0] r_levels;
  logic [7:0] r_trim;
  logic [2:0] r_src  [LANES][SLOTS];
  bit         r_en   [LANES][SLOTS];
  int         r_coef [LANES][SLOTS][TAPS];
  int         last_clear_acc [LANES];
  int         last_clear_rsp [LANES];

  function automatic bit slot_on(input int v, input int s);
    return r_en[v][s] && (int'(r_src[v][s]) != v);
  endfunction

  function automatic void reset_registers();
    r_freeze = 1'b1;
    r_levels = 16'h6020;
    r_trim   = '0;
    for (int v = 0; v < lanes_n; v++) begin
      for (int s = 0; s < slots_n; s++) begin
        r_src[v][s] = '0;
        r_en[v][s]  = 1'b0;
        for (int t = 0; t < taps_n; t++)
          r_coef[v][s][t] = 0;
      end
      last_clear_acc[v] = cycle;
      last_clear_rsp[v] = cycle;
    end
    tracker_reset();
  endfunction

  function automatic void axi_edge();
    axi_sync2 = axi_sync1;
    axi_sync1 = axi_aresetn;
  endfunction

  function automatic void core_edge();
    bit          core_reset;
    bit          lane_reset;
    bit          read;
    bit          slip;
    int          read_ptr;
    int          ws;
    int          d;
    int          hc;
    logic [479:0] word;

    core_reset = !core_pipe2;
    hc = hx(cycle);
    h_crst[hc] = core_reset;

    for (int n = 0; n < lanes_n; n++) begin
      lane_reset = core_reset || !lrst_sync2[n];
      ws = from_gray(wsync2[n]);
      if (!lane_reset && lane_was_reset[n])
        release_ws[n] = ws;
      lane_was_reset[n] = lane_reset;
      read_step(rptr[n], running[n], trim_q[n], core_reset ? 0 : int'(r_trim[n]), ws, lane_reset,
                read, read_ptr, d, slip);
      if (!lane_reset)
        d_seen[n][d] = 1'b1;
      if (slip) begin
        slip_count[n]++;
        last_slip[n] = cycle;
      end

      if (read) begin
        word = ent_word[n][read_ptr];
        h_idx[n][hc] = ent_idx[n][read_ptr];
      end else begin
        word = '0;
        h_idx[n][hc] = -1;
      end
      h_valid[n][hc] = read;
      h_dec[n][hc]   = word[479:384];
      for (int i = 0; i < samples_n; i++) begin
        h_soft[n][hc][i] = int'($signed(word[8*i +: 8]));
        h_lvl[n][hc][i]  = pam4_level(word[384 + 2*i +: 2]);
      end
      h_stat[n][hc] = (running[n] ? 8 : 0) + d;
      h_lrst[n][hc] = lane_reset;

      wsync2[n]     = wsync1[n];
      wsync1[n]     = wgray[n];
      lrst_sync2[n] = lrst_sync1[n];
      lrst_sync1[n] = lane_rst_n[n];
    end

    if (core_reset)
      reset_registers();

    core_pipe2 = core_pipe1;
    core_pipe1 = core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
  endfunction

  // ==========================================================================
  // Reset pins
  // ==========================================================================
  // Assertion is asynchronous in the design, so the model's synchronizers
  // clear at the same moment as the pin falls.
  function automatic void set_core_reset(input bit level);
    core_rst_n = level;
    if (!level) begin
      core_sync1 = 1'b0;
      core_sync2 = 1'b0;
    end
  endfunction

  function automatic void set_axi_reset(input bit level);
    axi_aresetn = level;
    if (!level) begin
      axi_sync1 = 1'b0;
      axi_sync2 = 1'b0;
    end
  endfunction

  function automatic void set_lane_reset(input int n, input bit level);
    lane_rst_n[n] = level;
    if (!level) begin
      lane_sync1[n] = 1'b0;
      lane_sync2[n] = 1'b0;
      lrst_sync1[n] = 1'b0;
      lrst_sync2[n] = 1'b0;
    end else begin
      zero_hold[n] = 4;
    end
  endfunction

  task automatic core_reset_pulse(input int length);
    safe_point();
    set_core_reset(1'b0);
    wait_cycles(length);
    safe_point();
    set_core_reset(1'b1);
  endtask

  function automatic real distance(input real a, input real b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Wait until no clock edge of the design is within 3 ps
  task automatic safe_point();
    bit clear;
    clear = 1'b0;
    while (!clear) begin
      clear = core_edge_distance($realtime) > 0.003;
      for (int n = 0; n < lanes_n; n++) begin
        if (distance($realtime, lane_next_rise[n]) < 0.003 || distance($realtime, lane_last_rise[n]) < 0.003)
          clear = 1'b0;
      end
      if (!clear)
        #0.005;
    end
  endtask

  // ==========================================================================
  // Detector model
  // ==========================================================================
  // The words around one detector word are gathered once, then each sample
  // is formed from them
  bit fir_own_valid;
  int fir_soft  [SAMPLES];
  bit fir_on    [SLOTS];
  bit fir_valid [SLOTS][3];
  int fir_lvl   [SLOTS][3][SAMPLES];

  function automatic void fir_prepare(input int v, input int c);
    int hc;
    int hp;
    int a;
    hc = hx(c);
    fir_own_valid = h_valid[v][hc];
    for (int i = 0; i < samples_n; i++)
      fir_soft[i] = h_soft[v][hc][i];
    for (int s = 0; s < slots_n; s++) begin
      fir_on[s] = slot_on(v, s);
      a = int'(r_src[v][s]);
      for (int w = 0; w < loop_3; w++) begin
        hp = hx(c - 1 + w);
        fir_valid[s][w] = h_valid[a][hp];
        for (int i = 0; i < samples_n; i++)
          fir_lvl[s][w][i] = h_lvl[a][hp][i];
      end
    end
  endfunction

  function automatic int fir_sample(input int i, input int coef [SLOTS][TAPS]);
    int acc;
    int j;
    int w;
    if (!fir_own_valid)
      return 0;
    acc = fir_soft[i];
    for (int s = 0; s < slots_n; s++) begin
      if (!fir_on[s])
        continue;
      for (int t = 0; t < taps_n; t++) begin
        j = i - (t - 1);
        w = 1;
        if (j < 0) begin
          j = j + SAMPLES;
          w = 0;
        end else if (j >= SAMPLES) begin
          j = j - SAMPLES;
          w = 2;
        end
        if (fir_valid[s][w])
          acc = acc - coef[s][t] * fir_lvl[s][w][j];
      end
    end
    return saturate(acc, -128, 127);
  endfunction

  function automatic bit error_sign(input int det, input logic [1:0] code, input logic [15:0] levels);
    return det < level_value(code, int'(levels[6:0]), int'(levels[14:8]));
  endfunction

  function automatic void combo_coef(input int v, input int mask, input int target [SLOTS][TAPS],
                                     output int coef [SLOTS][TAPS]);
    for (int s = 0; s < slots_n; s++)
      for (int t = 0; t < taps_n; t++)
        coef[s][t] = mask[s*TAPS + t] ? target[s][t] : r_coef[v][s][t];
  endfunction

  // 2: the word matches the new coefficients, 1: a mix of old and new
  // coefficients explains it, 0: neither
  function automatic int match_transition(input int v, input int c, input int target [SLOTS][TAPS],
                                          input int observed [SAMPLES]);
    bit mask_ok [64];
    bit any;
    bit last_ok;
    int coef [SLOTS][TAPS];
    fir_prepare(v, c);
    for (int m = 0; m < loop_64; m++)
      mask_ok[m] = 1'b1;
    for (int i = 0; i < samples_n - 1; i++) begin
      for (int m = 0; m < loop_64; m++) begin
        if (!mask_ok[m])
          continue;
        combo_coef(v, m, target, coef);
        if (fir_sample(i, coef) != observed[i])
          mask_ok[m] = 1'b0;
      end
    end
    combo_coef(v, 63, target, coef);
    if (mask_ok[63] && fir_sample(SAMPLES - 1, coef) == observed[SAMPLES - 1])
      return 2;
    any = 1'b0;
    for (int m = 0; m < loop_64; m++)
      any = any | mask_ok[m];
    last_ok = 1'b0;
    for (int m = 0; m < loop_64; m++) begin
      combo_coef(v, m, target, coef);
      if (fir_sample(SAMPLES - 1, coef) == observed[SAMPLES - 1])
        last_ok = 1'b1;
    end
    return (any && last_ok) ? 1 : 0;
  endfunction

  // ==========================================================================
  // LMS model
  // ==========================================================================
  // Correlation sums are kept as running totals per cycle, so the sum of any
  // 128-cycle snapshot is a difference of two totals. The design's snapshot
  // start is not visible at the ports, so every start in a window of candidates
  // stays alive until the detector outputs or a read-back rule it out.
  localparam int LT_IDLE  = 0;
  localparam int LT_ADAPT = 1;
  localparam int LT_GRACE = 2;

  longint lms_total [LANES][LANES][TAPS][LMS_HIST];
  int     lms_edge  [LANES][LANES][TAPS][LMS_HIST];

  int lt_mode;
  int lt_grace_end;
  int lt_lo;
  int lt_hi;
  bit lt_alive   [MAX_CAND];
  bit lt_pending [LANES];
  bit lt_forced  [LANES][SLOTS];
  int lt_mixed_words [LANES];
  int lt_trans_cycle [LANES][16];
  int lt_updates;
  int lt_updates_seen;
  bit lt_update_due;
  int lt_due_cycle;
  int lt_next_lo;
  int lt_next_hi;
  int prev_coef  [LANES][SLOTS][TAPS];
  int prev_change [LANES];
  int transitions = 0;

  function automatic void tracker_reset();
    lt_mode = LT_IDLE;
    lt_updates = 0;
    lt_updates_seen = 0;
    lt_update_due = 1'b0;
    for (int v = 0; v < lanes_n; v++) begin
      lt_pending[v] = 1'b0;
      lt_mixed_words[v] = 0;
      prev_change[v] = -NEVER;
      for (int s = 0; s < slots_n; s++)
        lt_forced[v][s] = 1'b0;
    end
  endfunction

  function automatic void tracker_open(input int low, input int high);
    lt_lo = low;
    lt_hi = high;
    if (lt_hi - lt_lo >= MAX_CAND) begin
      fail($sformatf("snapshot start window %0d..%0d too wide", low, high));
      lt_hi = lt_lo + MAX_CAND - 1;
    end
    for (int k = 0; k < cand_n; k++)
      lt_alive[k] = (k <= lt_hi - lt_lo);
    for (int v = 0; v < lanes_n; v++) begin
      lt_pending[v] = 1'b1;
      lt_mixed_words[v] = 0;
      for (int s = 0; s < slots_n; s++)
        lt_forced[v][s] = 1'b0;
    end
  endfunction

  function automatic longint window_sum(input int v, input int a, input int t, input int start);
    return lms_total[v][a][t][(start + SNAP_DEPTH - 1) % LMS_HIST]
         - lms_total[v][a][t][(start - 1) % LMS_HIST]
         - lms_edge[v][a][t][start % LMS_HIST];
  endfunction

  // A slot whose select changed during this update holds zero if the change
  // met its pass, and steps from zero with the new source if it came before
  // the pass. Bit s of the variant picks the second reading for slot s.
  function automatic bit variant_allowed(input int v, input int variant);
    for (int s = 0; s < slots_n; s++)
      if (variant[s] && !lt_forced[v][s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void candidate(input int v, input int start, input int variant,
                                    output int coef [SLOTS][TAPS]);
    int a;
    for (int s = 0; s < slots_n; s++) begin
      a = int'(r_src[v][s]);
      for (int t = 0; t < taps_n; t++) begin
        if (lt_forced[v][s] && !variant[s])
          coef[s][t] = 0;
        else if (slot_on(v, s))
          coef[s][t] = saturate((lt_forced[v][s] ? 0 : r_coef[v][s][t])
                                + sign_of(int'(window_sum(v, a, t, start))), COEF_MIN, COEF_MAX);
        else
          coef[s][t] = r_coef[v][s][t];
      end
    end
  endfunction

  function automatic bit same_coef(input int a [SLOTS][TAPS], input int b [SLOTS][TAPS]);
    for (int s = 0; s < slots_n; s++)
      for (int t = 0; t < taps_n; t++)
        if (a[s][t] != b[s][t])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic void prune(input int v, input int keep [SLOTS][TAPS], input int cutoff);
    int coef [SLOTS][TAPS];
    bit keep_start;
    for (int k = 0; k <= lt_hi - lt_lo; k++) begin
      if (!lt_alive[k])
        continue;
      if (lt_lo + k + SNAP_DEPTH > cutoff) begin
        lt_alive[k] = 1'b0;
        continue;
      end
      keep_start = 1'b0;
      for (int variant = 0; variant < loop_4; variant++) begin
        if (!variant_allowed(v, variant))
          continue;
        candidate(v, lt_lo + k, variant, coef);
        if (same_coef(coef, keep))
          keep_start = 1'b1;
      end
      lt_alive[k] = keep_start;
    end
  endfunction

  function automatic int alive_count();
    int count;
    count = 0;
    for (int k = 0; k <= lt_hi - lt_lo; k++)
      count += lt_alive[k];
    return count;
  endfunction

  function automatic void adopt(input int v, input int coef [SLOTS][TAPS], input int c);
    prev_coef[v] = r_coef[v];
    prev_change[v] = c;
    r_coef[v] = coef;
    lt_pending[v] = 1'b0;
    lt_trans_cycle[v][lt_updates % 16] = c;
    transitions++;
    if (verbose)
      $display("NOTE lane %0d coefficients (%0d %0d %0d) (%0d %0d %0d) from the word at cycle %0d, update %0d, %0d starts alive",
               v, coef[0][0], coef[0][1], coef[0][2], coef[1][0], coef[1][1], coef[1][2], c, lt_updates + 1,
               alive_count());
  endfunction

  // A detector word that differs from the current coefficients is explained
  // by the update of this victim, or it is an error
  function automatic bit try_transition(input int v, input int c, input int observed [SAMPLES]);
    int tried [16][SLOTS][TAPS];
    int tried_count;
    int coef [SLOTS][TAPS];
    int result;
    bit seen;
    bit mixed;

    if (!(lt_mode == LT_ADAPT || (lt_mode == LT_GRACE && cycle <= lt_grace_end)) || !lt_pending[v])
      return 1'b0;

    tried_count = 0;
    mixed = 1'b0;
    for (int k = 0; k <= lt_hi - lt_lo; k++) begin
      if (!lt_alive[k] || lt_lo + k + SNAP_DEPTH > c)
        continue;
      for (int variant = 0; variant < loop_4; variant++) begin
        if (!variant_allowed(v, variant))
          continue;
        candidate(v, lt_lo + k, variant, coef);
        if (same_coef(coef, r_coef[v]))
          continue;
        seen = 1'b0;
        for (int m = 0; m < tried_count; m++)
          if (same_coef(tried[m], coef))
            seen = 1'b1;
        if (seen || tried_count == 16)
          continue;
        tried[tried_count] = coef;
        tried_count++;
        result = match_transition(v, c, coef, observed);
        if (result == 2) begin
          prune(v, coef, c);
          adopt(v, coef, c);
          return 1'b1;
        end
        if (result == 1)
          mixed = 1'b1;
      end
    end

    // A mixed word does not tell the candidates apart, so none is chosen yet
    if (mixed && lt_mixed_words[v] < 4) begin
      if (verbose)
        $display("NOTE lane %0d word at cycle %0d mixes old and new coefficients", v, c);
      lt_mixed_words[v]++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Name the one-step change of the coefficients that explains a detector
  // word the model could not, to say what the design did
  function automatic void diagnose(input int v, input int c, input int observed [SAMPLES]);
    int coef [SLOTS][TAPS];
    int step;
    int candidates;
    bit match;
    fir_prepare(v, c);
    candidates = 0;
    for (int k = 0; k <= lt_hi - lt_lo; k++)
      candidates += lt_alive[k] && (lt_lo + k + SNAP_DEPTH <= c);
    for (int code = 0; code < loop_729; code++) begin
      step = code;
      for (int s = 0; s < slots_n; s++)
        for (int t = 0; t < taps_n; t++) begin
          coef[s][t] = r_coef[v][s][t] + (step % 3) - 1;
          step = step / 3;
        end
      match = 1'b1;
      for (int i = 0; i < samples_n && match; i++)
        if (fir_sample(i, coef) != observed[i])
          match = 1'b0;
      if (match) begin
        $display("NOTE lane %0d word at cycle %0d fits coefficients (%0d %0d %0d) (%0d %0d %0d); model (%0d %0d %0d) (%0d %0d %0d), %0d snapshot starts alive, mode %0d, pending %0d",
                 v, c, coef[0][0], coef[0][1], coef[0][2], coef[1][0], coef[1][1], coef[1][2],
                 r_coef[v][0][0], r_coef[v][0][1], r_coef[v][0][2], r_coef[v][1][0], r_coef[v][1][1],
                 r_coef[v][1][2], candidates, lt_mode, lt_pending[v]);
        return;
      end
    end
    $display("NOTE lane %0d word at cycle %0d fits no one-step change of the coefficients", v, c);
  endfunction

  function automatic void show_candidates(input int v, input int c);
    int coef [SLOTS][TAPS];
    int shown;
    shown = 0;
    for (int k = 0; k <= lt_hi - lt_lo && shown < 4; k++)
      if (lt_alive[k] && lt_lo + k + SNAP_DEPTH <= c) begin
        candidate(v, lt_lo + k, 0, coef);
        $display("NOTE   start %0d gives (%0d %0d %0d) (%0d %0d %0d)", lt_lo + k,
                 coef[0][0], coef[0][1], coef[0][2], coef[1][0], coef[1][1], coef[1][2]);
        shown++;
      end
  endfunction

  // Called some cycles after a read of STATUS showed a completed update
  function automatic void finish_update();
    int coef [SLOTS][TAPS];
    for (int v = 0; v < lanes_n; v++) begin
      if (lt_pending[v] && lt_mixed_words[v] > 0)
        fail($sformatf("lane %0d: coefficient change left half done", v));
      if (lt_pending[v]) begin
        prune(v, r_coef[v], cycle);
        if (alive_count() == 0)
          fail($sformatf("lane %0d: no coefficient change seen where the model steps it (update %0d)",
                         v, lt_updates + 1));
      end
    end
    lt_updates++;
    lt_update_due = 1'b0;
    tracker_open(lt_next_lo, lt_next_hi);
  endfunction

  // Running correlation totals of word c, from the observed detector word
  function automatic void lms_record(input int v, input int c, input int observed [SAMPLES]);
    int  hc;
    int  hp;
    int  j;
    int  sum;
    int  edge_term;
    bit  err [ERR_BITS];

    hc = hx(c);
    hp = hx(c - 1);
    for (int e = 0; e < err_n; e++)
      err[e] = error_sign(observed[2*e], h_dec[v][hc][4*e +: 2], r_levels);

    // Totals for every source lane, since a select may change before a pass
    for (int a = 0; a < lanes_n; a++) begin
      for (int t = 0; t < taps_n; t++) begin
        sum = 0;
        edge_term = 0;
        if (h_valid[v][hc] && a != v) begin
          for (int e = 0; e < err_n; e++) begin
            j = 2*e - (t - 1);
            if (j < 0) begin
              if (h_valid[a][hp])
                edge_term += (err[e] == h_dec[a][hp][2*(j + SAMPLES) + 1]) ? 1 : -1;
            end else if (h_valid[a][hc]) begin
              sum += (err[e] == h_dec[a][hc][2*j + 1]) ? 1 : -1;
            end
          end
        end
        lms_total[v][a][t][c % LMS_HIST] = lms_total[v][a][t][(c - 1) % LMS_HIST] + sum + edge_term;
        lms_edge[v][a][t][c % LMS_HIST]  = edge_term;
      end
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  int  blank_from   [LANES];
  int  blank_until  [LANES];
  int  blank_zero_words [LANES];
  int  meas_from    = NEVER;
  int  meas_until   = NEVER;
  longint meas_samples = 0;
  int  lat_max_ps   [LANES];
  int  lat_min_ps   [LANES];
  int  lat_words    [LANES];
  int  mark_word    [LANES];
  int  mark_ps      [LANES];
  int  mismatch_lane [LANES];

  // Replayed stream expectations
  bit           replay_check = 1'b0;
  logic [383:0] replay_det [0:1023];
  int           replay_compared = 0;
  int           replay_from = NEVER;

  function automatic bit blanked(input int v, input int j);
    return j >= blank_from[v] && j <= blank_until[v];
  endfunction

  function automatic void check_cycle();
    int           j;
    int           c;
    bit           reset_zero;
    logic [383:0] obs;
    int           observed [SAMPLES];
    int           expected [SAMPLES];
    bit           explained;
    int           idx;
    int           latency_ps;
    int           first_bad;

    j = cycle;
    c = j - 3;
    reset_zero = h_crst[hx(j)] || h_crst[hx(j - 1)] || h_crst[hx(j - 2)];

    if (lt_update_due && j >= lt_due_cycle)
      finish_update();
    if (lt_mode == LT_GRACE && j > lt_grace_end) begin
      lt_mode = LT_IDLE;
      for (int v = 0; v < lanes_n; v++) begin
        if (lt_pending[v] && lt_mixed_words[v] > 0)
          fail($sformatf("lane %0d: coefficient change left half done at freeze", v));
        lt_pending[v] = 1'b0;
        end
    end

    for (int v = 0; v < lanes_n; v++) begin
      obs = det_pin[v];
      for (int i = 0; i < samples_n; i++)
        observed[i] = $isunknown(obs[8*i +: 8]) ? 999 : int'($signed(obs[8*i +: 8]));

      if (checking && !blanked(v, j)) begin
        first_bad = -1;
        fir_prepare(v, c);
        for (int i = 0; i < samples_n; i++) begin
          expected[i] = reset_zero ? 0 : fir_sample(i, r_coef[v]);
          if (expected[i] != observed[i] && first_bad < 0)
            first_bad = i;
        end
        if (first_bad >= 0) begin
          explained = !reset_zero && !$isunknown(obs) && try_transition(v, c, observed);
          if (!explained) begin
            mismatch_lane[v]++;
            if (mismatch_lane[v] == 1) begin
              diagnose(v, c, observed);
              show_candidates(v, c);
            end
            if (mismatch_lane[v] <= 3)
              fail($sformatf("lane %0d det of word at cycle %0d: sample %0d is %0d, model %0d (valid %0d, word %0d)",
                             v, c, first_bad, observed[first_bad], expected[first_bad],
                             h_valid[v][hx(c)], h_idx[v][hx(c)]));
            else
              errors++;
          end
        end
        words_checked++;

        // Throughput and latency of checked words
        if (!reset_zero && h_valid[v][hx(c)]) begin
          if (j >= meas_from && j < meas_until)
            meas_samples += SAMPLES;
          idx = h_idx[v][hx(c)];
          if (idx > 0 && lane_count[v] - idx < 200) begin
            latency_ps = int'((edge_time(j) - launch_time[v][idx % 256]) * 1000.0);
            if (latency_ps > lat_max_ps[v])
              lat_max_ps[v] = latency_ps;
            if (latency_ps < lat_min_ps[v])
              lat_min_ps[v] = latency_ps;
            if (idx == mark_word[v])
              mark_ps[v] = latency_ps;
            lat_words[v]++;
          end
        end

        // Stream from the reference model
        if (replay_check && j >= replay_from && !reset_zero && h_valid[v][hx(c)]) begin
          idx = h_idx[v][hx(c)];
          if (obs !== replay_det[(idx % replay_period) * LANES + v]) begin
            mismatch_lane[v]++;
            if (mismatch_lane[v] <= 3)
              fail($sformatf("lane %0d word %0d: det differs from the reference model's case file", v, idx));
            else
              errors++;
          end
          replay_compared++;
        end
      end else if (checking) begin
        words_blanked++;
        if (obs == '0)
          blank_zero_words[v]++;
      end

      if (checking)
        lms_record(v, c, observed);
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  logic [1:0] last_resp;
  bit core_low_prev = 1'b0;
  bit axi_low_prev  = 1'b0;
  int handshakes_in_reset = 0;
  int axi_acc_latency = 4;

  // Response channels as sampled before the previous axi_clk edge
  bit          b_waiting    = 1'b0;
  bit          r_waiting    = 1'b0;
  logic [1:0]  b_resp_held;
  logic [1:0]  r_resp_held;
  logic [31:0] r_data_held;

  // Address, data and strobes are driven with noise whenever their valid is
  // low, since the slave may only take them with a handshake
  int unsigned noise_count = 0;

  function automatic logic [31:0] bus_noise();
    noise_count++;
    return hash4(seed, 32'h0000_0A11, noise_count, 0);
  endfunction

  // No handshake may complete while either domain behind the port is in reset
  function automatic void axi_monitor();
    bit core_busy;
    bit axi_busy_reset;
    bit handshake;
    core_busy      = !core_pipe2 || core_low_prev;
    axi_busy_reset = !axi_sync2 || axi_low_prev;
    handshake      = (awvalid && awready === 1'b1) || (wvalid && wready === 1'b1) || (arvalid && arready === 1'b1);
    if (checking && handshake && (core_busy || axi_busy_reset)) begin
      handshakes_in_reset++;
      fail("AXI handshake accepted while a reset is asserted");
    end
    if (checking && axi_low_prev && !axi_aresetn && (bvalid !== 1'b0 || rvalid !== 1'b0 ||
        awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
      fail("AXI ready or valid output high during an AXI reset");
    if (checking && axi_aresetn && !axi_busy_reset &&
        ($isunknown({awready, wready, arready, bvalid, rvalid})))
      fail("AXI control output unknown");

    // A response once valid holds, unchanged, until its ready; only an AXI
    // reset may drop it
    if (checking && axi_aresetn && !axi_low_prev) begin
      if (b_waiting && (bvalid !== 1'b1 || bresp !== b_resp_held))
        fail($sformatf("B response changed before its handshake: valid %0d response %0d, was %0d",
                       bvalid, bresp, b_resp_held));
      if (r_waiting && (rvalid !== 1'b1 || rresp !== r_resp_held || rdata !== r_data_held))
        fail($sformatf("R response changed before its handshake: valid %0d response %0d data 0x%08h, was %0d 0x%08h",
                       rvalid, rresp, rdata, r_resp_held, r_data_held));
      if (handshake && (bvalid === 1'b1 || rvalid === 1'b1))
        fail("AXI transfer accepted while a response waits for its ready");
    end
    b_waiting   = bvalid === 1'b1 && !bready;
    r_waiting   = rvalid === 1'b1 && !rready;
    b_resp_held = bresp;
    r_resp_held = rresp;
    r_data_held = rdata;

    core_low_prev = !core_rst_n;
    axi_low_prev  = !axi_aresetn;
  endfunction

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, output int acc_cycle, output int resp_cycle,
                               output bit aborted);
    bit aw_done;
    bit w_done;
    bit b_done;
    int waited;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_done  = 1'b0;
    aborted = 1'b0;
    resp    = 2'bxx;
    acc_cycle  = NEVER;
    resp_cycle = NEVER;
    waited  = 0;
    @(axi_drive_ev);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strb;
    wvalid  = 1'b1;
    bready  = 1'b1;
    while (!b_done && !aborted) begin
      @(axi_sample_ev);
      if (!axi_aresetn && (aw_done || w_done)) begin
        aborted = 1'b1;
      end else if (axi_aresetn) begin
        if (awvalid && awready === 1'b1)
          aw_done = 1'b1;
        if (wvalid && wready === 1'b1)
          w_done = 1'b1;
        if (aw_done && w_done && !awvalid && !wvalid && bvalid === 1'b1) begin
          b_done = 1'b1;
          resp = bresp;
        end
      end
      @(axi_drive_ev);
      if (aw_done) begin
        awvalid = 1'b0;
        awaddr  = 12'(bus_noise());
      end
      if (w_done) begin
        wvalid = 1'b0;
        wdata  = bus_noise();
        wstrb  = 4'(bus_noise());
      end
      if (aw_done && w_done && acc_cycle == NEVER)
        acc_cycle = cycle;
      if (b_done)
        resp_cycle = cycle;
      waited++;
      if (waited > 600) begin
        fail($sformatf("AXI write to 0x%03h got no %s", addr, (aw_done && w_done) ? "response" : "handshake"));
        aborted = 1'b1;
      end
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output int acc_cycle, output int resp_cycle, output bit aborted);
    bit ar_done;
    bit r_done;
    int waited;
    ar_done = 1'b0;
    r_done  = 1'b0;
    aborted = 1'b0;
    data    = 'x;
    resp    = 2'bxx;
    acc_cycle  = NEVER;
    resp_cycle = NEVER;
    waited  = 0;
    @(axi_drive_ev);
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    while (!r_done && !aborted) begin
      @(axi_sample_ev);
      if (!axi_aresetn && ar_done) begin
        aborted = 1'b1;
      end else if (axi_aresetn) begin
        if (arvalid && arready === 1'b1)
          ar_done = 1'b1;
        if (ar_done && !arvalid && rvalid === 1'b1) begin
          r_done = 1'b1;
          data = rdata;
          resp = rresp;
        end
      end
      @(axi_drive_ev);
      if (ar_done) begin
        arvalid = 1'b0;
        araddr  = 12'(bus_noise());
      end
      if (ar_done && acc_cycle == NEVER)
        acc_cycle = cycle;
      if (r_done)
        resp_cycle = cycle;
      waited++;
      if (waited > 600) begin
        fail($sformatf("AXI read of 0x%03h got no %s", addr, ar_done ? "data" : "handshake"));
        aborted = 1'b1;
      end
    end
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  // A write (AW and W) and a read offered in the same cycle, each response
  // left waiting for hold cycles before its ready rises. A core reset can be
  // pulsed while the B or the R response waits.
  localparam int HELD_NO_RESET = 0;
  localparam int HELD_RESET_B  = 1;
  localparam int HELD_RESET_R  = 2;

  task automatic axi_offer_held(input bit do_write, input logic [11:0] waddr, input logic [31:0] value,
                                input bit do_read, input logic [11:0] raddr, input int hold, input int reset_at,
                                output logic [1:0] b_seen, output logic [1:0] r_seen, output logic [31:0] r_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int b_wait;
    int r_wait;
    int waited;
    while (req_busy)
      @(axi_drive_ev);
    req_busy = 1'b1;
    aw_done = !do_write;
    w_done  = !do_write;
    b_done  = !do_write;
    ar_done = !do_read;
    r_done  = !do_read;
    b_seen  = 2'bxx;
    r_seen  = 2'bxx;
    r_data  = 'x;
    b_wait  = 0;
    r_wait  = 0;
    waited  = 0;
    @(axi_drive_ev);
    if (do_write) begin
      awaddr  = waddr;
      wdata   = value;
      wstrb   = 4'hF;
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    if (do_read) begin
      araddr  = raddr;
      arvalid = 1'b1;
    end
    while (!(b_done && r_done) && waited < 600) begin
      @(axi_sample_ev);
      if (awvalid && awready === 1'b1)
        aw_done = 1'b1;
      if (wvalid && wready === 1'b1)
        w_done = 1'b1;
      if (arvalid && arready === 1'b1)
        ar_done = 1'b1;
      if (bready && bvalid === 1'b1) begin
        b_done = 1'b1;
        b_seen = bresp;
      end
      if (rready && rvalid === 1'b1) begin
        r_done = 1'b1;
        r_seen = rresp;
        r_data = rdata;
      end
      if (!b_done && rvalid === 1'b1)
        fail("read answered before the write offered with it");
      @(axi_drive_ev);
      if (aw_done && awvalid) begin
        awvalid = 1'b0;
        awaddr  = 12'(bus_noise());
      end
      if (w_done && wvalid) begin
        wvalid = 1'b0;
        wdata  = bus_noise();
        wstrb  = 4'(bus_noise());
      end
      if (ar_done && arvalid) begin
        arvalid = 1'b0;
        araddr  = 12'(bus_noise());
      end
      if (bvalid === 1'b1 && !b_done)
        b_wait++;
      if (rvalid === 1'b1 && !r_done)
        r_wait++;
      bready = !b_done && b_wait > hold;
      rready = !r_done && r_wait > hold;
      if ((reset_at == HELD_RESET_B && b_wait == 3 && !b_done) || (reset_at == HELD_RESET_R && r_wait == 3 && !r_done))
        fork
          core_reset_pulse(24);
        join_none
      waited++;
    end
    if (!(b_done && r_done))
      fail("a held transfer got no response");
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    req_busy = 1'b0;
  endtask

  // ==========================================================================
  // Register access with the model
  // ==========================================================================
  function automatic bit is_coef(input logic [11:0] addr);
    return addr >= ADDR_COEF && addr < ADDR_COEF + 12'h040 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_sel(input logic [11:0] addr);
    return addr >= ADDR_SEL && addr < ADDR_SEL + 12'h020 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_ebstat(input logic [11:0] addr);
    return addr >= ADDR_EBSTAT && addr < ADDR_EBSTAT + 12'h020 && addr[1:0] == 2'b00;
  endfunction

  function automatic bit is_mapped(input logic [11:0] addr);
    return addr == ADDR_ID || addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_LEVELS ||
           addr == ADDR_TRIM || addr == ADDR_SLIP || addr == ADDR_RUNNING ||
           is_ebstat(addr) || is_sel(addr) || is_coef(addr);
  endfunction

  function automatic logic [1:0] expected_write_resp(input logic [11:0] addr);
    int v;
    int s;
    if (!is_mapped(addr))
      return RESP_SLVERR;
    if (is_coef(addr)) begin
      v = int'(addr - ADDR_COEF) / 8;
      s = (int'(addr - ADDR_COEF) / 4) % 2;
      return (r_freeze && slot_on(v, s)) ? RESP_OKAY : RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  function automatic logic [31:0] coef_image(input int v, input int s, input int coef [SLOTS][TAPS]);
    logic [31:0] value;
    value = '0;
    for (int t = 0; t < taps_n; t++)
      value[8*t +: 8] = 8'(coef[s][t]);
    return value;
  endfunction

  // Blank the detector check of the lanes that a write can disturb
  function automatic void blank_lanes(input logic [11:0] addr, input bit trim_change, input int from,
                                      input int through);
    int v;
    if (is_coef(addr)) begin
      v = int'(addr - ADDR_COEF) / 8;
      blank_from[v] = from;
      blank_until[v] = through;
    end else if (is_sel(addr)) begin
      v = int'(addr - ADDR_SEL) / 4;
      blank_from[v] = from;
      blank_until[v] = through;
    end else if (trim_change) begin
      for (v = 0; v < lanes_n; v++) begin
        blank_from[v] = from;
        blank_until[v] = through;
      end
    end
  endfunction

  function automatic void apply_write(input logic [11:0] addr, input logic [31:0] data,
                                      input logic [3:0] strb, input int acc_cycle, input int resp_cycle);
    int v;
    int s;
    logic [2:0] src;
    bit en;
    if (addr == ADDR_CTRL && strb[0]) begin
      if (r_freeze && !data[0]) begin
        lt_mode = LT_ADAPT;
        tracker_open(acc_cycle - 8, resp_cycle + SNAP_SLACK);
      end else if (!r_freeze && data[0]) begin
        lt_mode = LT_GRACE;
        lt_grace_end = resp_cycle + 12;
        lt_update_due = 1'b0;
      end
      r_freeze = data[0];
    end else if (addr == ADDR_LEVELS) begin
      if (strb[0])
        r_levels[7:0] = data[7:0];
      if (strb[1])
        r_levels[15:8] = data[15:8];
    end else if (addr == ADDR_TRIM && strb[0]) begin
      r_trim = data[7:0];
    end else if (addr == ADDR_SLIP && strb[0]) begin
      for (v = 0; v < lanes_n; v++)
        if (data[v]) begin
          last_clear_acc[v] = acc_cycle;
          last_clear_rsp[v] = resp_cycle;
        end
    end else if (is_sel(addr)) begin
      v = int'(addr - ADDR_SEL) / 4;
      for (s = 0; s < slots_n; s++) begin
        if (!strb[s])
          continue;
        src = data[8*s +: 3];
        en  = data[8*s + 3];
        if (src != r_src[v][s] || en != r_en[v][s]) begin
          for (int t = 0; t < taps_n; t++)
            r_coef[v][s][t] = 0;
          if (lt_mode != LT_IDLE)
            lt_forced[v][s] = 1'b1;
        end
        r_src[v][s] = src;
        r_en[v][s]  = en;
      end
    end else if (is_coef(addr)) begin
      v = int'(addr - ADDR_COEF) / 8;
      s = (int'(addr - ADDR_COEF) / 4) % 2;
      for (int t = 0; t < taps_n; t++)
        if (strb[t])
          r_coef[v][s][t] = int'($signed(data[8*t +: 6]));
    end
  endfunction

  task automatic server_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp, output int acc_cycle, output int resp_cycle,
                              output bit aborted);
    logic [1:0] expected;
    bit         trim_change;
    int         issued;
    expected = expected_write_resp(addr);
    trim_change = addr == ADDR_TRIM && strb[0] && data[7:0] != r_trim;
    issued = cycle;
    blank_lanes(addr, trim_change, issued, NEVER);
    axi_write_raw(addr, data, strb, resp, acc_cycle, resp_cycle, aborted);
    if (!aborted) begin
      if (expected !== 2'bxx && resp !== expected)
        fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", data, addr, resp, expected));
      if (resp === RESP_OKAY && expected !== 2'bxx)
        apply_write(addr, data, strb, acc_cycle, resp_cycle);
      axi_acc_latency = resp_cycle - acc_cycle;
    end
    blank_lanes(addr, trim_change, issued, (trim_change ? TRIM_TAIL : BLANK_TAIL) + (aborted ? cycle : resp_cycle));
  endtask

  // Status fields must equal the model at some cycle of the read's flight
  function automatic bit status_seen(input int n, input int value, input int from, input int through);
    // A buffer held in reset may also show its distance cleared
    for (int k = from; k <= through; k++)
      if (h_stat[n][hx(k)] == value || (h_lrst[n][hx(k)] && (h_stat[n][hx(k)] & 8) == value))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_read(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp,
                                     input int acc_cycle, input int resp_cycle);
    int v;
    int s;
    int coef [SLOTS][TAPS];
    bit must_set;
    bit must_clear;
    bit tolerant;
    int low;
    reads_checked++;
    low = acc_cycle - 8;
    if (resp_cycle - low >= HIST - 4)
      low = resp_cycle - HIST + 4;

    if (!is_mapped(addr)) begin
      if (resp !== RESP_SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: response %0d data 0x%08h", addr, resp, data));
      return;
    end
    if (resp !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03h: response %0d", addr, resp));
      return;
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h: unknown data", addr));
      return;
    end

    if (addr == ADDR_ID) begin
      if (data !== ID_VALUE)
        fail($sformatf("ID reads 0x%08h", data));
    end else if (addr == ADDR_CTRL) begin
      if (data !== {31'h0, r_freeze})
        fail($sformatf("CTRL reads 0x%08h, model FREEZE %0d", data, r_freeze));
    end else if (addr == ADDR_LEVELS) begin
      if (data !== {16'h0, r_levels})
        fail($sformatf("LEVELS reads 0x%08h, model 0x%04h", data, r_levels));
    end else if (addr == ADDR_TRIM) begin
      if (data !== {24'h0, r_trim})
        fail($sformatf("TRIM reads 0x%08h, model 0x%02h", data, r_trim));
    end else if (addr == ADDR_STATUS) begin
      if (data[15:1] !== '0)
        fail($sformatf("STATUS reserved bits set: 0x%08h", data));
      if (lt_mode == LT_IDLE && r_freeze && data !== {16'(lt_updates_seen), 16'h0})
        fail($sformatf("STATUS reads 0x%08h while frozen, model UPDATES %0d and BUSY 0", data, lt_updates_seen));
    end else if (addr == ADDR_SLIP) begin
      if (data[31:8] !== '0)
        fail($sformatf("SLIP reserved bits set: 0x%08h", data));
      for (v = 0; v < lanes_n; v++) begin
        must_set   = last_slip[v] > last_clear_rsp[v] && last_slip[v] <= acc_cycle - 8;
        must_clear = last_slip[v] < last_clear_acc[v] - 8 && last_clear_rsp[v] <= acc_cycle;
        if (must_set && !data[v])
          fail($sformatf("SLIP flag of lane %0d clear after a slip at cycle %0d", v, last_slip[v]));
        if (must_clear && data[v])
          fail($sformatf("SLIP flag of lane %0d set with no slip since cycle %0d", v, last_clear_acc[v]));
      end
    end else if (addr == ADDR_RUNNING) begin
      if (data[31:8] !== '0)
        fail($sformatf("RUNNING reserved bits set: 0x%08h", data));
      for (v = 0; v < lanes_n; v++) begin
        tolerant = 1'b0;
        for (int k = low; k <= resp_cycle; k++)
          if ((h_stat[v][hx(k)] >= 8) == data[v])
            tolerant = 1'b1;
        if (!tolerant)
          fail($sformatf("RUNNING bit of lane %0d reads %0d", v, data[v]));
      end
    end else if (is_ebstat(addr)) begin
      v = int'(addr - ADDR_EBSTAT) / 4;
      if (data[31:4] !== '0 || !status_seen(v, int'(data[3:0]), low, resp_cycle))
        fail($sformatf("EBSTAT_%0d reads 0x%08h, not a state of the model in cycles %0d..%0d",
                       v, data, low, resp_cycle));
    end else if (is_sel(addr)) begin
      v = int'(addr - ADDR_SEL) / 4;
      if (data !== {20'h0, r_en[v][1], r_src[v][1], 4'h0, r_en[v][0], r_src[v][0]})
        fail($sformatf("SEL_%0d reads 0x%08h", v, data));
    end else if (is_coef(addr)) begin
      v = int'(addr - ADDR_COEF) / 8;
      s = (int'(addr - ADDR_COEF) / 4) % 2;
      if (data === coef_image(v, s, r_coef[v]))
        return;
      if (lt_mode == LT_IDLE) begin
        fail($sformatf("COEF_%0d_%0d reads 0x%08h, model 0x%08h", v, s, data, coef_image(v, s, r_coef[v])));
        return;
      end
      // An update can land within the read's flight
      if (data === coef_image(v, s, prev_coef[v]) && prev_change[v] >= acc_cycle - 16)
        return;
      if (lt_pending[v]) begin
        for (int k = 0; k <= lt_hi - lt_lo; k++)
          if (lt_alive[k] && lt_lo + k + SNAP_DEPTH <= resp_cycle)
            for (int variant = 0; variant < loop_4; variant++)
              if (variant_allowed(v, variant)) begin
                candidate(v, lt_lo + k, variant, coef);
                if (data === coef_image(v, s, coef))
                  return;
              end
      end
      fail($sformatf("COEF_%0d_%0d reads 0x%08h during adaptation, model 0x%08h",
                     v, s, data, coef_image(v, s, r_coef[v])));
    end
  endfunction

  // ==========================================================================
  // Register access server
  // ==========================================================================
  // Every access of every process goes through this one server, one at a
  // time, so that the access and model code exists once in the compiled bench.
  localparam int REQ_WRITE     = 0;
  localparam int REQ_READ      = 1;
  localparam int REQ_RAW_READ  = 2;
  localparam int REQ_RAW_WRITE = 3;

  bit          req_busy = 1'b0;
  bit          req_go   = 1'b0;
  bit          req_done = 1'b0;
  int          req_kind;
  logic [11:0] req_addr;
  logic [31:0] req_data;
  logic [3:0]  req_strb;
  bit          req_check;
  logic [31:0] rsp_data;
  logic [1:0]  rsp_resp;
  int          rsp_acc;
  int          rsp_cycle;
  bit          rsp_aborted;
  int          last_acc;
  int          release_cycle;

  initial begin : register_server
    forever begin
      wait (req_go);
      req_go = 1'b0;
      case (req_kind)
        REQ_WRITE:
          server_write(req_addr, req_data, req_strb, rsp_resp, rsp_acc, rsp_cycle, rsp_aborted);
        REQ_RAW_WRITE:
          axi_write_raw(req_addr, req_data, req_strb, rsp_resp, rsp_acc, rsp_cycle, rsp_aborted);
        default: begin
          axi_read_raw(req_addr, rsp_data, rsp_resp, rsp_acc, rsp_cycle, rsp_aborted);
          if (req_kind == REQ_READ && req_check && !rsp_aborted)
            check_read(req_addr, rsp_data, rsp_resp, rsp_acc, rsp_cycle);
        end
      endcase
      last_acc = rsp_acc;
      req_done = 1'b1;
    end
  end

  // A transfer held through a reset is accepted within 4 axi_clk cycles of the pin

  task automatic check_prompt(input string what);
    wait (!req_busy);
    if (last_acc - release_cycle > 8 + 2)
      fail($sformatf("access held through the %s accepted %0d cycles after its pin rose",
                     what, last_acc - release_cycle));
  endtask

  task automatic axi_request(input int kind, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb, input bit check);
    while (req_busy)
      @(axi_drive_ev);
    req_busy  = 1'b1;
    req_kind  = kind;
    req_addr  = addr;
    req_data  = data;
    req_strb  = strb;
    req_check = check;
    req_done  = 1'b0;
    req_go    = 1'b1;
    wait (req_done);
    req_busy  = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axi_request(REQ_WRITE, addr, data, strb, 1'b1);
    last_resp = rsp_resp;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data, input bit check = 1'b1);
    axi_request(REQ_READ, addr, '0, '0, check);
    data = rsp_data;
  endtask

  task automatic csr_check(input logic [11:0] addr);
    logic [31:0] data;
    csr_read(addr, data);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic wait_cycles(input int count);
    int target;
    target = cycle + count;
    while (cycle < target)
      @(core_check_ev);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target)
      @(core_check_ev);
  endtask

  function automatic void set_phase(input int n, input real phase);
    lane_phase[n] = phase;
    lane_rephase[n] = 1'b1;
  endfunction

  function automatic void set_aligned_phases();
    for (int n = 0; n < lanes_n; n++)
      set_phase(n, (0.07 + 0.11 * n) * period_ns);
  endfunction

  function automatic void set_channel(input int v, input int s, input int src,
                                      input int h0, input int h1, input int h2);
    chan_on[v][s]  = 1'b1;
    chan_src[v][s] = src;
    chan_h[v][s][0] = h0;
    chan_h[v][s][1] = h1;
    chan_h[v][s][2] = h2;
  endfunction

  function automatic bit all_running(input logic [7:0] lanes);
    for (int n = 0; n < lanes_n; n++)
      if (lanes[n] && !running[n])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_running(input logic [7:0] lanes, input int limit = 64);
    int waited;
    waited = 0;
    while (!all_running(lanes) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!all_running(lanes))
      fail($sformatf("lanes 0x%02h not all running after %0d cycles", lanes, limit));
  endtask

  // All resets low from time zero; released in the order AXI, core, lanes
  task automatic power_on(input logic [7:0] lanes_released = 8'hFF);
    wait_until_cycle(24);
    safe_point();
    set_axi_reset(1'b1);
    wait_cycles(1);
    safe_point();
    set_core_reset(1'b1);
    for (int n = 0; n < lanes_n; n++) begin
      if (lanes_released[n]) begin
        safe_point();
        set_lane_reset(n, 1'b1);
      end
    end
    wait_cycles(8);
    wait_running(lanes_released);
    wait_cycles(4);
  endtask

  task automatic write_sel(input int v, input int src0, input bit en0, input int src1, input bit en1);
    csr_write(ADDR_SEL + 12'(4 * v), {20'h0, en1, 3'(src1), 4'h0, en0, 3'(src0)});
  endtask

  task automatic write_coef(input int v, input int s, input int c0, input int c1, input int c2);
    csr_write(ADDR_COEF + 12'(8 * v + 4 * s), {8'h0, 2'b0, 6'(c2), 2'b0, 6'(c1), 2'b0, 6'(c0)});
  endtask

  // Selects follow the channel; coefficients start at the channel plus an offset
  task automatic configure_from_channel(input int offset);
    for (int v = 0; v < lanes_n; v++)
      write_sel(v, chan_src[v][0], chan_on[v][0], chan_src[v][1], chan_on[v][1]);
    for (int v = 0; v < lanes_n; v++)
      for (int s = 0; s < slots_n; s++)
        if (chan_on[v][s] && chan_src[v][s] != v)
          write_coef(v, s,
                     saturate(chan_h[v][s][0] + ((v + s) % 2 ? offset : -offset), COEF_MIN, COEF_MAX),
                     saturate(chan_h[v][s][1] + ((v + s) % 2 ? -offset : offset), COEF_MIN, COEF_MAX),
                     saturate(chan_h[v][s][2] + ((v + s) % 2 ? offset : -offset), COEF_MIN, COEF_MAX));
  endtask

  task automatic read_back_all();
    csr_check(ADDR_ID);
    csr_check(ADDR_CTRL);
    csr_check(ADDR_LEVELS);
    csr_check(ADDR_TRIM);
    for (int v = 0; v < lanes_n; v++) begin
      csr_check(ADDR_SEL + 12'(4 * v));
      csr_check(ADDR_COEF + 12'(8 * v));
      csr_check(ADDR_COEF + 12'(8 * v + 4));
    end
  endtask

  // ==========================================================================
  // Adaptation
  // ==========================================================================
  bit poll_run   = 1'b0;
  bit poll_done  = 1'b1;

  task automatic poll_status();
    logic [31:0] data;
    logic [1:0]  resp;
    int          acc_cycle;
    int          resp_cycle;
    int          previous_acc;
    bit          aborted;
    logic [15:0] seen;
    poll_done = 1'b0;
    previous_acc = cycle;
    while (poll_run) begin
      axi_request(REQ_RAW_READ, ADDR_STATUS, '0, '0, 1'b0);
      data       = rsp_data;
      resp       = rsp_resp;
      acc_cycle  = rsp_acc;
      resp_cycle = rsp_cycle;
      aborted    = rsp_aborted;
      if (!aborted && resp === RESP_OKAY && !$isunknown(data)) begin
        seen = data[31:16];
        if (seen == 16'(lt_updates_seen + 1)) begin
          lt_updates_seen++;
          lt_update_due = 1'b1;
          lt_due_cycle  = resp_cycle + 16;
          lt_next_lo    = previous_acc - 8;
          lt_next_hi    = resp_cycle + SNAP_SLACK;
        end else if (seen != 16'(lt_updates_seen)) begin
          fail($sformatf("STATUS UPDATES jumped from %0d to %0d", lt_updates_seen, seen));
        end
      end else if (!aborted) begin
        fail("STATUS read failed during adaptation");
      end
      previous_acc = acc_cycle;
      @(axi_drive_ev);
      @(axi_drive_ev);
    end
    poll_done = 1'b1;
  endtask

  task automatic start_adaptation();
    csr_write(ADDR_CTRL, 32'h0);
    poll_run = 1'b1;
    fork
      poll_status();
    join_none
  endtask

  task automatic stop_adaptation();
    poll_run = 1'b0;
    wait (poll_done);
    csr_write(ADDR_CTRL, 32'h1);
    wait_cycles(24);
  endtask

  task automatic read_coefficients();
    for (int v = 0; v < lanes_n; v++)
      for (int s = 0; s < slots_n; s++)
        csr_check(ADDR_COEF + 12'(8 * v + 4 * s));
  endtask

  // Wait for a number of further updates and read the coefficients after each
  task automatic adapt_updates(input int count, input int limit_cycles = 4000);
    int target;
    int started;
    target = lt_updates + count;
    for (int u = 0; u < count; u++) begin
      started = cycle;
      while (lt_updates < target - count + u + 1 && cycle < started + limit_cycles)
        wait_cycles(1);
      if (lt_updates < target - count + u + 1) begin
        fail($sformatf("no LMS update completed within %0d cycles", limit_cycles));
        return;
      end
      note($sformatf("LMS update %0d done, snapshot starts alive %0d of %0d..%0d", lt_updates,
                     alive_count(), lt_lo, lt_hi));
      read_coefficients();
    end
  endtask

  function automatic void print_coefficients(input int v);
    $display("NOTE lane %0d coefficients: slot 0 (%0d %0d %0d) slot 1 (%0d %0d %0d)", v,
             r_coef[v][0][0], r_coef[v][0][1], r_coef[v][0][2],
             r_coef[v][1][0], r_coef[v][1][1], r_coef[v][1][2]);
  endfunction

  // Sign-sign LMS dithers by one step around the channel
  function automatic void check_converged(input int v, input int tolerance);
    for (int s = 0; s < slots_n; s++)
      if (slot_on(v, s) && chan_on[v][s] && chan_src[v][s] == int'(r_src[v][s]))
        for (int t = 0; t < taps_n; t++)
          if (r_coef[v][s][t] - chan_h[v][s][t] > tolerance || chan_h[v][s][t] - r_coef[v][s][t] > tolerance)
            fail($sformatf("lane %0d slot %0d tap %0d at %0d, channel %0d", v, s, t,
                           r_coef[v][s][t], chan_h[v][s][t]));
  endfunction

  function automatic void check_latency(input logic [7:0] lanes);
    real bound_ps;
    real pin_ps;
    bound_ps = bound_cycles * period_ns * 1000.0;
    for (int n = 0; n < lanes_n; n++) begin
      if (!lanes[n])
        continue;
      if (lat_words[n] == 0) begin
        fail($sformatf("lane %0d: no word to measure latency", n));
        continue;
      end
      pin_ps = lat_max_ps[n] + (INSERTION_NS + period_ns - OUTPUT_NS) * 1000.0;
      $display("NOTE lane %0d latency %0d..%0d ps to the det_q edge, %0.0f ps to a settled pin (%0.2f cycles), %0d words",
               n, lat_min_ps[n], lat_max_ps[n], pin_ps, pin_ps / (period_ns * 1000.0), lat_words[n]);
      if (pin_ps > bound_ps)
        fail($sformatf("lane %0d latency %0.0f ps over the bound of %0.0f ps", n, pin_ps, bound_ps));
    end
  endfunction

  // The marked word of each lane is the next one its DSP tile launches
  function automatic void reset_latency();
    for (int n = 0; n < lanes_n; n++) begin
      lat_max_ps[n] = 0;
      lat_min_ps[n] = NEVER;
      lat_words[n]  = 0;
      mark_word[n]  = lane_count[n] + 1;
      mark_ps[n]    = -1;
      offset_min[n] = NEVER;
      offset_max[n] = -NEVER;
    end
  endfunction

  // Cycle of lane n's current word relative to its launch index
  function automatic int alignment(input int n);
    int c;
    c = cycle - 1;
    if (!h_valid[n][hx(c)])
      return NEVER;
    return c - h_idx[n][hx(c)];
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Shared steps of the runs
  // --------------------------------------------------------------------------
  task automatic full_reset(input logic [7:0] lanes_released = 8'hFF, input int length = 24);
    safe_point();
    set_core_reset(1'b0);
    for (int n = 0; n < lanes_n; n++)
      set_lane_reset(n, 1'b0);
    wait_cycles(length);
    safe_point();
    set_core_reset(1'b1);
    for (int n = 0; n < lanes_n; n++) begin
      if (lanes_released[n]) begin
        safe_point();
        set_lane_reset(n, 1'b1);
      end
    end
    wait_cycles(8);
    wait_running(lanes_released);
    wait_cycles(4);
  endtask

  function automatic void generic_channel(input int strength);
    for (int v = 0; v < lanes_n; v++) begin
      set_channel(v, 0, (v + 1) % LANES, (v % 3) - 1, strength + v % 3, -2);
      set_channel(v, 1, (v + 7) % LANES, 1, -strength + 2 - v % 2, 2 - v % 3);
    end
  endfunction

  // Largest distance of a corrected sample from its level, this cycle's word
  function automatic int residual(input int v);
    int c;
    int worst;
    int value;
    c = cycle - 3;
    if (!h_valid[v][hx(c)])
      return 0;
    fir_prepare(v, c);
    worst = 0;
    for (int i = 0; i < samples_n; i++) begin
      value = fir_sample(i, r_coef[v]) - level_value(h_dec[v][hx(c)][2*i +: 2], chan_inner, chan_outer);
      if (value < 0)
        value = -value;
      if (value > worst)
        worst = value;
    end
    return worst;
  endfunction

  task automatic worst_residual(input int v, input int count, output int worst);
    int value;
    worst = 0;
    for (int k = 0; k < count; k++) begin
      wait_cycles(1);
      value = residual(v);
      if (verbose && value > noise_amp)
        note($sformatf("lane %0d residual %0d in the word at cycle %0d", v, value, cycle - 3));
      if (value > worst)
        worst = value;
    end
  endtask

  task automatic check_no_slip();
    logic [31:0] data;
    for (int n = 0; n < lanes_n; n++)
      if (slip_count[n] != 0)
        fail($sformatf("lane %0d slipped %0d times", n, slip_count[n]));
    csr_read(ADDR_SLIP, data);
    if (data !== 32'h0)
      fail($sformatf("SLIP reads 0x%08h", data));
    csr_read(ADDR_RUNNING, data);
    if (data !== 32'hFF)
      fail($sformatf("RUNNING reads 0x%08h", data));
    for (int n = 0; n < lanes_n; n++)
      csr_check(ADDR_EBSTAT + 12'(4 * n));
  endtask

  task automatic wait_at(input real offset_ns);
    real target;
    target = edge_time(cycle + 1) + offset_ns;
    #(target - $realtime);
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------
  task automatic run_workload();
    real throughput;
    watchdog_cycles = 14000;
    set_aligned_phases();
    noise_amp = 2;
    generic_channel(5);
    power_on();
    configure_from_channel(2);
    read_back_all();
    wait_cycles(200);

    meas_from = cycle;
    start_adaptation();
    adapt_updates(4);
    stop_adaptation();
    meas_until = cycle;
    read_coefficients();
    for (int v = 0; v < lanes_n; v++) begin
      print_coefficients(v);
      check_converged(v, 1);
    end
    wait_cycles(50);

    throughput = meas_samples / ((meas_until - meas_from) * period_ns);
    $display("NOTE %0d samples over %0d cycles", meas_samples, meas_until - meas_from);
    $display("FIGURE throughput_gsps %0.1f", throughput);
    if (throughput < 425.0)
      fail($sformatf("throughput %0.1f GS/s under 425.0", throughput));
  endtask

  // --------------------------------------------------------------------------
  // phases
  // --------------------------------------------------------------------------
  // One line a lane and window, which the phase table is made from
  function automatic void report_phase_window(input string window, input string names [LANES],
                                              input logic [7:0] trim);
    real bound_ps;
    real pin_ps;
    bound_ps = bound_cycles * period_ns * 1000.0;
    for (int n = 0; n < lanes_n; n++) begin
      if (lat_words[n] == 0 || mark_ps[n] < 0) begin
        fail($sformatf("lane %0d at phase %s: marked word %0d never reached the detector", n, names[n], mark_word[n]));
        continue;
      end
      if (offset_min[n] > offset_max[n]) begin
        fail($sformatf("lane %0d at phase %s: no lane_clk edge measured", n, names[n]));
        continue;
      end

      // Every word of the window must take the same number of cycles
      if (lat_max_ps[n] - lat_min_ps[n] > int'(period_ns * 500.0))
        fail($sformatf("lane %0d at phase %s: latency moved from %0d to %0d ps within the window",
                       n, names[n], lat_min_ps[n], lat_max_ps[n]));
      pin_ps = lat_max_ps[n] + (INSERTION_NS + period_ns - OUTPUT_NS) * 1000.0;
      $display("LATENCY window=%s lane=%0d phase=%s offset_ps=%0d:%0d read=%0d trim=%0d word=%0d marked_ps=%0d det_q_ps=%0d:%0d det_q_cycles=%0.2f pin_ps=%0.0f pin_cycles=%0.2f words=%0d slips=%0d",
               window, n, names[n], offset_min[n], offset_max[n], alignment(n), trim[n], mark_word[n],
               mark_ps[n], lat_min_ps[n], lat_max_ps[n], mark_ps[n] / (period_ns * 1000.0), pin_ps,
               pin_ps / (period_ns * 1000.0), lat_words[n], slip_count[n]);
      if (pin_ps > bound_ps)
        fail($sformatf("lane %0d at phase %s: latency %0.0f ps over the bound of %0d cycles (%0.0f ps)",
                       n, names[n], pin_ps, bound_cycles, bound_ps));
    end
  endfunction

  task automatic phase_window(input string window, input string names [LANES], input logic [7:0] trim);
    reset_latency();
    wait_cycles(PHASE_WINDOW);
    check_no_slip();
    report_phase_window(window, names, trim);
  endtask

  // The lanes are held in reset while their forwarded clocks move to the new
  // phases, then measured with trim 0 and again with the early lanes trimmed
  task automatic phase_step(input real phases [LANES], input string names [LANES]);
    int         early;
    int         late;
    logic [7:0] trim;

    if (r_trim != 8'h00)
      csr_write(ADDR_TRIM, 32'h0);
    for (int n = 0; n < lanes_n; n++) begin
      safe_point();
      set_lane_reset(n, 1'b0);
    end
    for (int n = 0; n < lanes_n; n++) begin
      set_phase(n, phases[n]);
      lane_leads[n] = phases[n] < 0.0;
      lane_rise_open[n] = 1'b0;
    end
    for (int n = 0; n < lanes_n; n++)
      while (lane_rephase[n])
        wait_cycles(1);
    wait_cycles(16);
    for (int n = 0; n < lanes_n; n++) begin
      safe_point();
      set_lane_reset(n, 1'b1);
    end
    wait_cycles(8);
    wait_running(8'hFF);
    wait_cycles(8);

    phase_window("trim0", names, 8'h00);

    // Lanes a cycle ahead of the latest take trim 1
    early = NEVER;
    late  = -NEVER;
    for (int n = 0; n < lanes_n; n++) begin
      if (alignment(n) < early)
        early = alignment(n);
      if (alignment(n) > late)
        late = alignment(n);
    end
    if (late - early > 1)
      fail($sformatf("lanes reach the buffer output %0d cycles apart", late - early));
    trim = 8'h00;
    for (int n = 0; n < lanes_n; n++)
      if (alignment(n) < late)
        trim[n] = 1'b1;
    if (trim != 8'h00) begin
      csr_write(ADDR_TRIM, {24'h0, trim});
      wait_cycles(40);
    end
    for (int n = 0; n < lanes_n; n++)
      if (alignment(n) != late)
        fail($sformatf("lane %0d at phase %s reaches the buffer output at n + %0d after the trim, the latest lane at n + %0d",
                       n, names[n], alignment(n), late));

    phase_window("aligned", names, trim);
  endtask

  // Every lane visits the eight phases k T / 8, then the phases 10 and 5 ps
  // either side of a core_clk edge. Each step sets all eight phases at once,
  // so lanes on either side of an edge meet in the crossbar.
  task automatic run_phases();
    real   near [4] = '{-0.010, -0.005, 0.005, 0.010};
    real   phases [LANES];
    string names [LANES];
    int    near_ps;
    watchdog_cycles = 9000;
    noise_amp = 2;
    for (int v = 0; v < lanes_n; v++) begin
      set_channel(v, 0, v ^ 1, 1, 4, -1);
      set_channel(v, 1, (v + 2) % LANES, -2, 3, 1);
    end
    for (int n = 0; n < lanes_n; n++)
      set_phase(n, n / 8.0 * period_ns);
    power_on();
    configure_from_channel(0);

    // Eight phases spread over one period
    for (int k = 0; k < loop_8; k++) begin
      for (int n = 0; n < lanes_n; n++) begin
        phases[n] = ((n + k) % 8) / 8.0 * period_ns;
        names[n]  = $sformatf("%0d/8", (n + k) % 8);
      end
      phase_step(phases, names);
    end

    // Phases within 10 ps either side of a core_clk edge
    for (int k = 0; k < loop_4; k++) begin
      for (int n = 0; n < lanes_n; n++) begin
        phases[n] = near[(n + k) % 4];
        near_ps   = int'(phases[n] * 1000.0);
        if (near_ps > 0)
          names[n] = $sformatf("+%0dps", near_ps);
        else
          names[n] = $sformatf("%0dps", near_ps);
      end
      phase_step(phases, names);
    end
  endtask

  // --------------------------------------------------------------------------
  // trim
  // --------------------------------------------------------------------------
  task automatic run_trim();
    int ahead [2];
    int after [2];
    int zero_words;
    logic [31:0] data;
    watchdog_cycles = 5000;
    noise_amp = 1;

    // Outer level lowered so that no crosstalk sum saturates a sample
    chan_outer = 80;
    set_aligned_phases();
    set_phase(2, -0.005);
    set_phase(3, 0.005);
    for (int v = 0; v < lanes_n; v++)
      if (v != 2 && v != 3)
        set_channel(v, 0, (v + 4) % LANES, 0, 2, 1);
    set_channel(3, 0, 2, 2, 8, -3);
    set_channel(2, 0, 3, -2, 6, 1);
    power_on();
    configure_from_channel(0);

    // Lane 2 launches 10 ps ahead of lane 3 across a core_clk edge
    wait_cycles(20);
    if (alignment(2) != alignment(3) - 1)
      fail($sformatf("lanes 2 and 3 not one word apart before the trim (%0d, %0d)", alignment(2), alignment(3)));
    worst_residual(3, 100, ahead[0]);
    worst_residual(2, 100, ahead[1]);

    zero_words = blank_zero_words[2];
    csr_write(ADDR_TRIM, 32'h04);
    wait_cycles(40);
    if (alignment(2) != alignment(3))
      fail($sformatf("lanes 2 and 3 not aligned after the trim (%0d, %0d)", alignment(2), alignment(3)));
    if (blank_zero_words[2] == zero_words)
      fail("the trim change did not restart lane 2's read (no empty word)");
    csr_read(ADDR_EBSTAT + 12'(4 * 2), data);
    if (data[3:0] !== 4'hA)
      fail($sformatf("EBSTAT_2 reads 0x%08h with trim 1", data));
    csr_read(ADDR_EBSTAT + 12'(4 * 3), data);
    if (data[3:0] !== 4'h9)
      fail($sformatf("EBSTAT_3 reads 0x%08h", data));
    worst_residual(3, 100, after[0]);
    worst_residual(2, 100, after[1]);
    note($sformatf("largest residual of lanes 3 and 2: %0d and %0d before the trim, %0d and %0d after",
                   ahead[0], ahead[1], after[0], after[1]));
    if (after[0] > noise_amp || after[1] > noise_amp)
      fail("crosstalk of the trimmed pair not cancelled");

    reset_latency();
    wait_cycles(150);
    check_latency(8'hFF);
    check_no_slip();

    // Back to no trim, and the trim once more
    csr_write(ADDR_TRIM, 32'h00);
    wait_cycles(40);
    if (alignment(2) != alignment(3) - 1)
      fail("lane 2 did not return to its early position without the trim");
    csr_write(ADDR_TRIM, 32'h04);
    wait_cycles(40);
    if (alignment(2) != alignment(3))
      fail("lanes 2 and 3 not aligned after the second trim");
    csr_check(ADDR_TRIM);
    wait_cycles(40);
  endtask

  // --------------------------------------------------------------------------
  // slip
  // --------------------------------------------------------------------------
  task automatic slip_phase(input int count);
    logic [31:0] data;
    for (int k = 0; k < count; k++) begin
      wait_cycles(90);
      csr_check(ADDR_SLIP);
      csr_check(ADDR_EBSTAT + 12'(4 * 5));
      csr_check(ADDR_EBSTAT + 12'(4 * 6));
      csr_check(ADDR_RUNNING);
      csr_check(ADDR_SLIP);
      if (k % 2 == 1) begin
        // Writing 0 or a clear flag's 1 changes nothing
        csr_write(ADDR_SLIP, 32'h0000_0001);
        csr_check(ADDR_SLIP);
        csr_write(ADDR_SLIP, 32'h0000_0060);
        csr_check(ADDR_SLIP);
      end
    end
  endtask

  task automatic run_slip();
    int visited;
    int slow_slips;
    watchdog_cycles = 7000;
    noise_amp = 2;
    set_aligned_phases();
    generic_channel(3);
    set_channel(4, 0, 5, 1, 3, 0);
    set_channel(7, 0, 6, 0, 2, 1);

    // Lane 5 runs 1/64 fast and lane 6 1/64 slow
    lane_period[5] = period_ns * 63.0 / 64.0;
    lane_period[6] = period_ns * 65.0 / 64.0;
    power_on();
    configure_from_channel(0);
    for (int d = 0; d < depth_n; d++)
      d_seen[5][d] = 1'b0;
    slip_phase(8);

    visited = 0;
    for (int d = 0; d < depth_n; d++)
      visited += d_seen[5][d];
    note($sformatf("trim 0: lane 5 slipped %0d times, lane 6 %0d times, lane 5 saw %0d distances",
                   slip_count[5], slip_count[6], visited));
    if (visited != EB_DEPTH || slip_count[5] < 3 || slip_count[6] < 3)
      fail("slip run did not force every distance and several slips");

    // With trim 1 the window moves to 1..3, so the slow lane slips at 0
    csr_write(ADDR_TRIM, 32'h60);
    for (int d = 0; d < depth_n; d++)
      d_seen[5][d] = 1'b0;
    slow_slips = slip_count[6];
    slip_phase(5);
    visited = 0;
    for (int d = 0; d < depth_n; d++)
      visited += d_seen[5][d];
    note($sformatf("trim 1: lane 5 slipped %0d times in all and saw %0d distances, lane 6 slipped %0d more times",
                   slip_count[5], visited, slip_count[6] - slow_slips));
    if (visited != EB_DEPTH || slip_count[6] - slow_slips < 2)
      fail("slip run with trim 1 did not force every distance and slips at both window edges");
    for (int n = 0; n < lanes_n; n++)
      if (n != 5 && n != 6 && slip_count[n] != 0)
        fail($sformatf("lane %0d slipped at the nominal frequency", n));

    // Lane 2's forwarded clock stops low for eight periods, once after each
    // write pointer value. With trim 0 the read side takes the entry at
    // distance 0, which has not been written since the clock stopped, then
    // slips and restarts when the clock returns.
    slow_slips = slip_count[2];
    for (int p = 0; p < depth_n; p++) begin
      lane_pause_ptr[2] = p;
      lane_pause[2] = 8;
      wait (lane_pause[2] == 0);
      wait_cycles(24);
      wait_running(8'h04, 40);
      csr_check(ADDR_SLIP);
      csr_write(ADDR_SLIP, 32'h0000_0004);
    end
    note($sformatf("lane 2 slipped %0d times in eight stops of its forwarded clock", slip_count[2] - slow_slips));
    if (slip_count[2] - slow_slips != EB_DEPTH)
      fail("a stop of the forwarded clock did not give exactly one slip");
    csr_check(ADDR_SLIP);
  endtask

  // --------------------------------------------------------------------------
  // lane_reset
  // --------------------------------------------------------------------------
  task automatic run_lane_reset();
    int base;
    int held [3][SLOTS][TAPS];
    int moved;
    watchdog_cycles = 7000;
    noise_amp = 2;
    set_aligned_phases();
    generic_channel(4);
    set_channel(2, 0, 3, 1, 5, -1);
    set_channel(4, 1, 3, 0, -4, 2);
    set_channel(3, 0, 2, 2, 4, 0);
    set_channel(3, 1, 4, -1, 3, 1);
    set_channel(7, 1, 6, 1, -3, 0);
    power_on();
    configure_from_channel(3);
    wait_cycles(20);
    base = alignment(3);

    // A pulse at the minimum length, at eight points of the buffer transfer
    for (int k = 0; k < depth_n; k++) begin
      wait_cycles(20 + k);
      wait_at((k + 0.5) * period_ns / 8.0);
      safe_point();
      set_lane_reset(3, 1'b0);
      #(16 * lane_period[3]);
      safe_point();
      set_lane_reset(3, 1'b1);
      wait_running(8'h08, 40);
      wait_cycles(8);
      if (alignment(3) != base)
        fail($sformatf("lane 3 realigned to %0d after reset pulse %0d, %0d before", alignment(3), k, base));
    end

    // Coefficients of every slot that selects the lane in reset hold
    safe_point();
    set_lane_reset(3, 1'b0);
    wait_cycles(10);
    held[0] = r_coef[2];
    held[1] = r_coef[4];
    held[2] = r_coef[3];
    start_adaptation();
    adapt_updates(1);
    stop_adaptation();
    read_coefficients();
    for (int t = 0; t < taps_n; t++) begin
      if (r_coef[2][0][t] != held[0][0][t] || r_coef[4][1][t] != held[1][1][t])
        fail("a coefficient of a slot that selects the lane in reset moved");
      if (r_coef[3][0][t] != held[2][0][t] || r_coef[3][1][t] != held[2][1][t])
        fail("a coefficient of the lane in reset moved");
    end
    moved = 0;
    for (int t = 0; t < taps_n; t++)
      if (r_coef[2][1][t] != held[0][1][t] || r_coef[4][0][t] != held[1][0][t])
        moved++;
    note($sformatf("%0d coefficients of the other slots of lanes 2 and 4 moved", moved));
    safe_point();
    set_lane_reset(3, 1'b1);
    wait_running(8'h08, 40);
    wait_cycles(30);
    if (alignment(3) != base)
      fail("lane 3 not realigned after the long reset");

    scan_capture();
  endtask

  // Every reset held at its pin in scan capture (scan_mode 1, scan_en 0).
  // The clock roots take scan_clk and the reset synchronizers are held
  // released, so every lane runs on scan_clk, and with the coefficients
  // cleared each detector output settles to its lane's soft samples. The
  // model follows core_clk alone, so its checks stop for this step, which
  // ends the run.
  task automatic scan_capture();
    localparam real SCAN_PERIOD_NS = 10.0;
    localparam int  SCAN_SETTLE    = 32;
    localparam int  SCAN_CYCLES    = 48;
    int wrong [LANES];

    safe_point();
    set_core_reset(1'b0);
    for (int n = 0; n < lanes_n; n++)
      set_lane_reset(n, 1'b0);
    wait_cycles(24);
    checking = 1'b0;

    safe_point();
    scan_mode = 1'b1;
    for (int n = 0; n < lanes_n; n++)
      wrong[n] = 0;
    for (int k = 0; k < SCAN_CYCLES; k++) begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
      if (k >= SCAN_SETTLE)
        for (int n = 0; n < lanes_n; n++)
          if (det_pin[n] !== soft_pin[n])
            wrong[n]++;
    end
    for (int n = 0; n < lanes_n; n++)
      if (wrong[n] > 0)
        fail($sformatf("scan capture with the resets held: lane %0d det differs from its soft samples in %0d of %0d scan_clk cycles (det 0x%0h)",
                       n, wrong[n], SCAN_CYCLES - SCAN_SETTLE, det_pin[n][31:0]));
    note($sformatf("scan capture: %0d scan_clk cycles with every reset held, detector outputs compared in the last %0d",
                   SCAN_CYCLES, SCAN_CYCLES - SCAN_SETTLE));

    safe_point();
    scan_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // slot_disable
  // --------------------------------------------------------------------------
  task automatic run_slot_disable();
    watchdog_cycles = 6000;
    noise_amp = 2;
    set_aligned_phases();
    generic_channel(4);
    set_channel(0, 0, 3, 2, 6, 1);
    set_channel(0, 1, 1, 1, 4, 0);
    set_channel(4, 1, 5, 0, 5, 2);
    power_on();
    configure_from_channel(0);

    // Lane 0: slot 0 disabled, slot 1 on its own lane; lane 4: slot 0 on its own lane
    write_sel(0, 3, 1'b0, 0, 1'b1);
    write_sel(4, 4, 1'b1, 5, 1'b1);
    write_coef(0, 0, 3, 3, 3);
    write_coef(0, 1, -5, 2, 7);
    write_coef(4, 0, 9, -9, 1);
    write_coef(4, 1, 0, 5, 2);
    read_back_all();
    wait_cycles(50);

    start_adaptation();
    adapt_updates(2);
    stop_adaptation();
    read_back_all();
    for (int t = 0; t < taps_n; t++)
      if (r_coef[0][0][t] != 0 || r_coef[0][1][t] != 0 || r_coef[4][0][t] != 0)
        fail("a coefficient of a disabled or own-lane slot is not zero");
    print_coefficients(0);
    print_coefficients(4);
    wait_cycles(20);
  endtask

  // --------------------------------------------------------------------------
  // select_race
  // --------------------------------------------------------------------------
  task automatic run_select_race();
    int first [LANES];
    int second [LANES];
    int period_update;
    int pass;
    int target;
    int predicted;
    int acc_before;
    logic [31:0] data;
    int written [TAPS] = '{5, -7, 9};
    watchdog_cycles = 12000;
    noise_amp = 2;
    set_aligned_phases();
    for (int v = 0; v < lanes_n; v++) begin
      set_channel(v, 0, (v + 1) % LANES, 3, 12, 4);
      set_channel(v, 1, (v + 2) % LANES, 2, 10, 3);
    end
    power_on();
    for (int v = 0; v < lanes_n; v++)
      write_sel(v, (v + 1) % LANES, 1'b1, (v + 2) % LANES, 1'b1);

    // Two updates give the pass timing from the coefficient changes
    start_adaptation();
    for (int u = 0; u < 2; u++) begin
      target = lt_updates + 1;
      while (lt_updates < target && cycle < 9000)
        wait_cycles(1);
    end
    for (int v = 0; v < lanes_n; v++) begin
      first[v]  = lt_trans_cycle[v][0];
      second[v] = lt_trans_cycle[v][1];
    end
    period_update = second[0] - first[0];
    pass = (second[LANES - 1] - second[0]) / (LANES - 1);
    note($sformatf("update period %0d cycles, pass spacing %0d cycles", period_update, pass));
    if (period_update <= 0 || pass <= 0) begin
      fail("no pass timing seen");
      return;
    end

    // Select changes at the start, the middle and around the write-back of a pass
    for (int v = 0; v < lanes_n; v++) begin
      predicted = second[v] + period_update;
      if (v == 0)
        target = predicted - pass + 3;
      else if (v == 1)
        target = predicted - pass / 2;
      else
        target = predicted - 9 + v;
      wait_until_cycle(target - axi_acc_latency - 3);
      acc_before = cycle;
      csr_write(ADDR_SEL + 12'(4 * v), {20'h0, 1'b1, 3'((v + 2) % LANES), 4'h0, 1'b1, 3'((v + 3) % LANES)}, 4'h1);
      note($sformatf("lane %0d select written from %0d to %0d cycles after its coefficient change was expected",
                     v, acc_before - predicted, cycle - predicted));
      csr_check(ADDR_SEL + 12'(4 * v));
      csr_read(ADDR_COEF + 12'(8 * v), data, 1'b0);
      if (data !== 32'h0)
        fail($sformatf("COEF_%0d_0 reads 0x%08h after its select changed", v, data));
    end

    // A cleared slot holds zero, or one step from zero when its pass came later
    target = lt_updates + 1;
    while (lt_updates < target && cycle < 11000)
      wait_cycles(1);
    for (int v = 0; v < lanes_n; v++) begin
      csr_read(ADDR_COEF + 12'(8 * v), data);
      for (int t = 0; t < taps_n; t++)
        if (int'($signed(data[8*t +: 8])) > 1 || int'($signed(data[8*t +: 8])) < -1)
          fail($sformatf("COEF_%0d_0 reads 0x%08h at the end of the update", v, data));
    end

    // Freeze in the middle of a pass, then a coefficient write that must stay
    wait_until_cycle(second[3] + 2 * period_update + pass / 2);
    stop_adaptation();
    write_coef(5, 1, written[0], written[1], written[2]);
    csr_check(ADDR_COEF + 12'(8 * 5 + 4));
    wait_cycles(600);
    csr_check(ADDR_COEF + 12'(8 * 5 + 4));
    csr_check(ADDR_STATUS);

    start_adaptation();
    adapt_updates(1);
    stop_adaptation();
    for (int t = 0; t < taps_n; t++)
      if (r_coef[5][1][t] - written[t] > 1 || written[t] - r_coef[5][1][t] > 1)
        fail("the written coefficient did not start the next update");
    read_back_all();
  endtask

  // --------------------------------------------------------------------------
  // axi_resets
  // --------------------------------------------------------------------------
  task automatic run_axi_resets();
    bit covered [EB_DEPTH];
    int count;
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] r_data;
    logic [1:0]  b_seen;
    logic [1:0]  r_seen;
    watchdog_cycles = 14000;
    noise_amp = 2;
    set_aligned_phases();
    generic_channel(4);
    power_on();
    configure_from_channel(1);
    wait_cycles(30);

    // A write presented through a core reset, accepted only after it
    safe_point();
    set_core_reset(1'b0);
    wait_cycles(4);
    fork
      csr_write(ADDR_LEVELS, 32'h0000_5A21);
    join_none
    wait_cycles(20);
    safe_point();
    set_core_reset(1'b1);
    release_cycle = cycle;
    check_prompt("core reset");
    csr_check(ADDR_LEVELS);
    read_back_all();
    wait_running(8'hFF);

    // A read presented through a core reset
    configure_from_channel(1);
    safe_point();
    set_core_reset(1'b0);
    wait_cycles(4);
    fork
      csr_check(ADDR_ID);
    join_none
    wait_cycles(20);
    safe_point();
    set_core_reset(1'b1);
    release_cycle = cycle;
    check_prompt("core reset");
    read_back_all();

    // A core reset alone in traffic, released at every write-pointer value
    configure_from_channel(1);
    for (int k = 0; k < depth_n; k++)
      covered[k] = 1'b0;
    for (int k = 0; k < depth_n; k++) begin
      wait_cycles(10);
      safe_point();
      set_core_reset(1'b0);
      wait_cycles(16);
      while (cycle % EB_DEPTH != k)
        wait_cycles(1);
      safe_point();
      set_core_reset(1'b1);
      wait_running(8'hFF, 40);
      covered[release_ws[0]] = 1'b1;
      csr_check(ADDR_RUNNING);
    end
    count = 0;
    for (int k = 0; k < depth_n; k++)
      count += covered[k];
    note($sformatf("core reset released at %0d of 8 synchronized write-pointer values of lane 0", count));
    if (count != EB_DEPTH)
      fail("core reset did not meet every write-pointer value");
    read_back_all();

    // AXI reset alone in traffic, with a read presented through it
    configure_from_channel(1);
    wait_cycles(10);
    safe_point();
    set_axi_reset(1'b0);
    wait_cycles(4);
    fork
      csr_check(ADDR_ID);
    join_none
    wait_cycles(20);
    safe_point();
    set_axi_reset(1'b1);
    release_cycle = cycle;
    check_prompt("AXI reset");
    read_back_all();

    // A write presented through an AXI reset
    safe_point();
    set_axi_reset(1'b0);
    wait_cycles(2);
    fork
      csr_write(ADDR_LEVELS, 32'h0000_6122);
    join_none
    wait_cycles(20);
    safe_point();
    set_axi_reset(1'b1);
    release_cycle = cycle;
    check_prompt("AXI reset");
    csr_check(ADDR_LEVELS);

    // A lane reset does not stop the port
    safe_point();
    set_lane_reset(5, 1'b0);
    wait_cycles(6);
    csr_read(ADDR_EBSTAT + 12'(4 * 5), data);
    if (data[3] !== 1'b0)
      fail("EBSTAT_5 shows running during its lane reset");
    csr_check(ADDR_RUNNING);
    write_sel(6, 5, 1'b1, 7, 1'b1);
    csr_check(ADDR_SEL + 12'(4 * 6));
    wait_cycles(10);
    safe_point();
    set_lane_reset(5, 1'b1);
    csr_check(ADDR_EBSTAT + 12'(4 * 5));
    wait_running(8'hFF, 40);
    wait_cycles(20);
    read_back_all();

    // A write and a read of LEVELS offered in one cycle: the write goes first
    // and the read returns the written value
    axi_offer_held(1'b1, ADDR_LEVELS, 32'h0000_3A17, 1'b1, ADDR_LEVELS, 6, HELD_NO_RESET, b_seen, r_seen, r_data);
    if (b_seen !== RESP_OKAY || r_seen !== RESP_OKAY || r_data !== 32'h0000_3A17)
      fail($sformatf("write and read offered together: responses %0d and %0d, read data 0x%08h",
                     b_seen, r_seen, r_data));
    apply_write(ADDR_LEVELS, 32'h0000_3A17, 4'hF, cycle, cycle);
    csr_check(ADDR_LEVELS);

    // A core reset while the write's response waits: the response already
    // given stays OKAY, and the read held behind it ends with SLVERR
    axi_offer_held(1'b1, ADDR_LEVELS, 32'h0000_2B18, 1'b1, ADDR_LEVELS, 10, HELD_RESET_B, b_seen, r_seen, r_data);
    if (b_seen !== RESP_OKAY)
      fail($sformatf("write answered before a core reset: response %0d after it", b_seen));
    if (r_seen !== RESP_SLVERR || r_data !== 32'h0)
      fail($sformatf("read held through a core reset: response %0d data 0x%08h", r_seen, r_data));
    wait (core_rst_n);
    csr_check(ADDR_LEVELS);
    wait_running(8'hFF, 40);

    // A core reset while a read's response waits: the data read before it
    // are delivered as they were
    csr_write(ADDR_LEVELS, 32'h0000_4C1D);
    held = {16'h0, r_levels};
    axi_offer_held(1'b0, '0, '0, 1'b1, ADDR_LEVELS, 10, HELD_RESET_R, b_seen, r_seen, r_data);
    if (r_seen !== RESP_OKAY || r_data !== held)
      fail($sformatf("read answered before a core reset: response %0d data 0x%08h after it, 0x%08h before",
                     r_seen, r_data, held));
    wait (core_rst_n);
    csr_check(ADDR_LEVELS);
    wait_running(8'hFF, 40);
    configure_from_channel(1);
    wait_cycles(20);
    read_back_all();

    // Transfers offered around a core reset's fall
    core_reset_transfers();
  endtask

  // --------------------------------------------------------------------------
  // axi_resets: transfers offered around a core reset
  // --------------------------------------------------------------------------
  // Transfer 0 is the LEVELS read or write, transfer 1 the ID read offered
  // during the reset. Handshake and response fields hold the core cycle of
  // the axi_clk edge, NEVER until then.
  localparam real         DRIVE_DELAY_NS = 0.250;
  localparam real         SAMPLE_LEAD_NS = 0.010;
  localparam logic [15:0] LEVELS_RESET   = 16'h6020;

  bit          transfer_write    [2];
  logic [11:0] transfer_addr     [2];
  logic [31:0] transfer_data     [2];
  bit          transfer_offered  [2];
  int          transfer_aw       [2];
  int          transfer_w        [2];
  int          transfer_ar       [2];
  int          transfer_answered [2];
  logic [1:0]  transfer_resp     [2];
  logic [31:0] transfer_rdata    [2];

  real fall_at_ns;
  real rise_at_ns;
  int  reset_length;
  int  first_after_fall;
  bit  reset_fallen;
  bit  reset_risen;
  int  id_in_reset_count = 0;
  int  taken_at_fall_count [2][2];

  // Core cycle of the first axi_clk edge after time t, which lies between
  // edges. axi_clk rises at the odd core cycles.
  function automatic int axi_edge_after(input real t);
    int next;
    next = int'($floor((t - START_NS) / period_ns)) + 2;
    if (next % 2 == 0)
      next++;
    return next;
  endfunction

  function automatic string from_rise(input int core_cycle);
    real cycles;
    cycles = (edge_time(core_cycle) - rise_at_ns) / (2.0 * period_ns);
    if (cycles < 0.0)
      return $sformatf("%0.1f axi_clk cycles before core_rst_n rose", -cycles);
    return $sformatf("%0.1f axi_clk cycles after core_rst_n rose", cycles);
  endfunction

  function automatic string from_fall(input int core_cycle);
    real cycles;
    cycles = (edge_time(core_cycle) - fall_at_ns) / (2.0 * period_ns);
    return $sformatf("%0.1f axi_clk cycles after core_rst_n fell", cycles);
  endfunction

  function automatic int transfer_taken(input int t);
    if (!transfer_offered[t])
      return NEVER;
    if (!transfer_write[t])
      return transfer_ar[t];
    if (transfer_aw[t] == NEVER || transfer_w[t] == NEVER)
      return NEVER;
    return transfer_aw[t] > transfer_w[t] ? transfer_aw[t] : transfer_w[t];
  endfunction

  function automatic bit during_reset(input int core_cycle);
    return reset_fallen && edge_time(core_cycle) > fall_at_ns &&
           (!reset_risen || edge_time(core_cycle) < rise_at_ns);
  endfunction

  function automatic string transfer_name(input int t);
    if (transfer_write[t])
      return $sformatf("write of 0x%08h to 0x%03h", transfer_data[t], transfer_addr[t]);
    return $sformatf("read of 0x%03h", transfer_addr[t]);
  endfunction

  task automatic timed_core_reset();
    #(fall_at_ns - $realtime);
    safe_point();
    set_core_reset(1'b0);
    fall_at_ns       = $realtime;
    first_after_fall = axi_edge_after(fall_at_ns);
    reset_fallen     = 1'b1;
    #(reset_length * period_ns);
    safe_point();
    set_core_reset(1'b1);
    rise_at_ns  = $realtime;
    reset_risen = 1'b1;
  endtask

  // Drive 250 ps after each axi_clk edge and sample 10 ps before the next,
  // since the reset pin may fall after the bench's usual sample point
  task automatic core_reset_master(input bit late, input int base, input string where);
    int         current;
    int         limit;
    int         ready_highs;
    int         oldest;
    int         ar_owner;
    bit         in_reset;
    bit         aw_hit;
    bit         w_hit;
    bit         ar_hit;
    logic [2:0] readies;
    current     = base;
    limit       = base + 2 * reset_length + 240;
    ready_highs = 0;
    ar_owner    = 0;
    bready      = 1'b1;
    rready      = 1'b1;
    forever begin
      // Drive
      #(edge_time(current) + DRIVE_DELAY_NS - $realtime);
      if (awvalid && transfer_aw[0] != NEVER) begin
        awvalid = 1'b0;
        awaddr  = 12'(bus_noise());
      end
      if (wvalid && transfer_w[0] != NEVER) begin
        wvalid = 1'b0;
        wdata  = bus_noise();
        wstrb  = 4'(bus_noise());
      end
      if (arvalid && transfer_ar[ar_owner] != NEVER) begin
        arvalid = 1'b0;
        araddr  = 12'(bus_noise());
      end
      if (!transfer_offered[0] && (late ? reset_fallen && current == first_after_fall : current == base)) begin
        transfer_offered[0] = 1'b1;
        if (transfer_write[0]) begin
          awaddr  = transfer_addr[0];
          awvalid = 1'b1;
          wdata   = transfer_data[0];
          wstrb   = 4'hF;
          wvalid  = 1'b1;
        end else begin
          araddr   = transfer_addr[0];
          arvalid  = 1'b1;
          ar_owner = 0;
        end
      end
      if (!late && !transfer_offered[1] && reset_fallen && current >= first_after_fall + 2 && !arvalid) begin
        transfer_offered[1] = 1'b1;
        araddr   = transfer_addr[1];
        arvalid  = 1'b1;
        ar_owner = 1;
        if (!reset_risen)
          id_in_reset_count++;
      end

      // Sample
      #(edge_time(current + 2) - SAMPLE_LEAD_NS - $realtime);
      current += 2;
      in_reset = during_reset(current);
      readies  = {awready, wready, arready};
      if (in_reset && current > first_after_fall && readies !== 3'b000) begin
        ready_highs++;
        if (ready_highs == 1)
          fail($sformatf("%s: awready, wready, arready %b at the axi_clk edge %s, not the first one after it",
                         where, readies, from_fall(current)));
      end
      aw_hit = awvalid && awready === 1'b1;
      w_hit  = wvalid && wready === 1'b1;
      ar_hit = arvalid && arready === 1'b1;
      if (aw_hit)
        transfer_aw[0] = current;
      if (w_hit)
        transfer_w[0] = current;
      if (ar_hit)
        transfer_ar[ar_owner] = current;
      if ((aw_hit || w_hit || ar_hit) && in_reset && current != first_after_fall)
        fail($sformatf("%s: %s taken during the reset at the axi_clk edge %s, not the first one after it",
                       where, transfer_name(ar_hit ? ar_owner : 0), from_fall(current)));

      // Responses, each to the oldest transfer of its kind taken and unanswered
      if (bvalid === 1'b1) begin
        if (transfer_write[0] && transfer_taken(0) < current && transfer_answered[0] == NEVER) begin
          transfer_answered[0] = current;
          transfer_resp[0]     = bresp;
        end else begin
          fail($sformatf("%s: B response with no write waiting for it", where));
        end
      end
      if (rvalid === 1'b1) begin
        oldest = -1;
        for (int t = 0; t < 2; t++)
          if (!transfer_write[t] && transfer_taken(t) < current && transfer_answered[t] == NEVER &&
              (oldest < 0 || transfer_taken(t) < transfer_taken(oldest)))
            oldest = t;
        if (oldest < 0) begin
          fail($sformatf("%s: R response with no read waiting for it", where));
        end else begin
          transfer_answered[oldest] = current;
          transfer_resp[oldest]     = rresp;
          transfer_rdata[oldest]    = rdata;
        end
      end

      if (reset_risen && (late || transfer_offered[1]) &&
          (!transfer_offered[0] || transfer_answered[0] != NEVER) &&
          (!transfer_offered[1] || transfer_answered[1] != NEVER))
        break;
      if (current > limit)
        break;
    end
    if (ready_highs > 1)
      note($sformatf("%s: a ready was high at %0d axi_clk edges of the reset", where, ready_highs));

    // bready and rready stay high through the edge of the last response
    #(edge_time(current) + DRIVE_DELAY_NS - $realtime);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
  endtask

  // A core reset of length core_clk cycles that falls fall_ns after an
  // axi_clk edge, with a LEVELS read or write offered 250 ps after that edge,
  // or 250 ps after the first axi_clk edge after the fall when late
  task automatic core_reset_transfer(input bit write, input bit late, input real fall_ns, input int length,
                                     input logic [31:0] value);
    logic [31:0] levels_before;
    logic [31:0] levels_after;
    logic [31:0] expected;
    int          base;
    int          taken;
    int          first;
    bit          axi_fall;
    bit          landed_check;
    string       where;
    string       summary;
    string       kind;
    string       offered;
    string       position;
    string       got;
    string       wanted;
    string       taken_text;
    string       answer_text;

    // LEVELS at its reset value, so that a write which lands shows
    if (r_levels != LEVELS_RESET)
      csr_write(ADDR_LEVELS, {16'h0, LEVELS_RESET});
    csr_read(ADDR_LEVELS, levels_before);

    while (req_busy)
      @(axi_drive_ev);
    req_busy = 1'b1;
    for (int t = 0; t < 2; t++) begin
      transfer_offered[t]  = 1'b0;
      transfer_aw[t]       = NEVER;
      transfer_w[t]        = NEVER;
      transfer_ar[t]       = NEVER;
      transfer_answered[t] = NEVER;
      transfer_resp[t]     = 2'bxx;
      transfer_rdata[t]    = 'x;
    end
    transfer_write[0] = write;
    transfer_addr[0]  = ADDR_LEVELS;
    transfer_data[0]  = write ? value : '0;
    transfer_write[1] = 1'b0;
    transfer_addr[1]  = ADDR_ID;
    transfer_data[1]  = '0;

    @(axi_drive_ev);
    base         = cycle + 2;
    fall_at_ns   = edge_time(base) + fall_ns;
    reset_length = length;
    reset_fallen = 1'b0;
    reset_risen  = 1'b0;
    axi_fall     = fall_ns > period_ns;
    kind     = "read";
    offered  = "offered before the fall";
    position = "not an axi_clk edge";
    if (write)
      kind = "write";
    if (late)
      offered = "offered after the first axi_clk edge after the fall";
    if (axi_fall)
      position = "an axi_clk edge";
    where = $sformatf("%s %s, core_rst_n low %0d cycles from %0.3f ns after an axi_clk edge, %s %s",
                      kind, offered, length, fall_ns, "before a core_clk edge that is", position);
    fork
      timed_core_reset();
      core_reset_master(late, base, where);
    join
    req_busy = 1'b0;

    if (first_after_fall != base + 2 || (edge_time(first_after_fall) - fall_at_ns < period_ns) != axi_fall)
      fail($sformatf("%s: the fall at %0.3f ns is not where the run meant it", where, fall_at_ns));

    // Responses
    first = -1;
    landed_check = 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (!transfer_offered[t])
        continue;
      taken = transfer_taken(t);
      if (taken == NEVER) begin
        fail($sformatf("%s: %s never taken", where, transfer_name(t)));
        continue;
      end
      if (transfer_answered[t] == NEVER) begin
        fail($sformatf("%s: %s taken %s got no response", where, transfer_name(t), from_rise(taken)));
        continue;
      end
      if (during_reset(taken)) begin
        if (t == 0 && taken == first_after_fall)
          taken_at_fall_count[write][axi_fall]++;
        got = $sformatf("%0d", transfer_resp[t]);
        wanted = "SLVERR";
        if (!transfer_write[t]) begin
          got = $sformatf("%0d with data 0x%08h", transfer_resp[t], transfer_rdata[t]);
          wanted = "SLVERR with data 0";
        end
        if (transfer_resp[t] !== RESP_SLVERR || (!transfer_write[t] && transfer_rdata[t] !== 32'h0) ||
            edge_time(transfer_answered[t]) > rise_at_ns)
          fail($sformatf("%s: %s taken during the reset answered %s %s, not %s before the rise",
                         where, transfer_name(t), got, from_rise(transfer_answered[t]), wanted));
        if (transfer_write[t])
          landed_check = 1'b1;
      end else begin
        expected = transfer_addr[t] == ADDR_ID ? ID_VALUE : {16'h0, r_levels};
        got = $sformatf("%0d", transfer_resp[t]);
        wanted = "OKAY";
        if (!transfer_write[t]) begin
          got = $sformatf("%0d with data 0x%08h", transfer_resp[t], transfer_rdata[t]);
          wanted = $sformatf("OKAY with 0x%08h", expected);
        end
        if (transfer_resp[t] !== RESP_OKAY || (!transfer_write[t] && transfer_rdata[t] !== expected))
          fail($sformatf("%s: %s taken after the release answered %s, not %s", where, transfer_name(t), got, wanted));
        else if (transfer_write[t])
          apply_write(transfer_addr[t], transfer_data[t], 4'hF, taken, transfer_answered[t]);
        if (first < 0 || taken < transfer_taken(first))
          first = t;
      end
    end

    // The first access after the release: ready within 4 axi_clk cycles of
    // the rise, and one more cycle for the edge that samples it
    if (first >= 0 && edge_time(transfer_taken(first)) - rise_at_ns > 10.0 * period_ns + 0.001)
      fail($sformatf("%s: %s, the first access after the release, taken %s, %s", where, transfer_name(first),
                     from_rise(transfer_taken(first)), "later than 4 axi_clk cycles and the sampling edge"));

    // A write taken during the reset leaves LEVELS as it was
    csr_read(ADDR_LEVELS, levels_after);
    if (landed_check && levels_after !== levels_before)
      fail($sformatf("%s: LEVELS reads 0x%08h after the release, 0x%08h before the write taken during the reset",
                     where, levels_after, levels_before));

    summary = "";
    for (int t = 0; t < 2; t++) begin
      if (!transfer_offered[t])
        continue;
      taken_text  = "never";
      answer_text = "never";
      if (transfer_taken(t) != NEVER)
        taken_text = from_rise(transfer_taken(t));
      if (transfer_answered[t] != NEVER)
        answer_text = from_rise(transfer_answered[t]);
      summary = {summary, $sformatf("; %s taken %s, response %0d %s", transfer_name(t), taken_text,
                                    transfer_resp[t], answer_text)};
    end
    note({where, summary});
    wait_running(8'hFF, 40);
    wait_cycles(6);
  endtask

  task automatic core_reset_transfers();
    real falls [4];
    configure_from_channel(1);
    wait_cycles(30);

    // 300 and 800 ps after an axi_clk edge the fall comes before a core_clk
    // edge that is not an axi_clk edge, and 50 and 850 ps after that core_clk
    // edge it comes before one that is
    falls = '{0.300, 0.800, period_ns + 0.050, period_ns + 0.850};
    for (int w = 0; w < 2; w++)
      for (int k = 0; k < 2; k++)
        taken_at_fall_count[w][k] = 0;
    for (int late = 0; late < 2; late++)
      for (int write = 0; write < 2; write++)
        for (int k = 0; k < loop_4; k++)
          core_reset_transfer(write[0], late[0], falls[k], 16, 32'h0000_5A21 + 32'(k * 32'h0101));
    core_reset_transfer(1'b0, 1'b0, 0.300, 40, '0);
    core_reset_transfer(1'b1, 1'b0, 0.800, 40, 32'h0000_3C44);
    core_reset_transfer(1'b0, 1'b1, period_ns + 0.500, 40, '0);

    note($sformatf("taken at the first axi_clk edge after the fall: reads %0d and %0d, writes %0d and %0d, %s",
                   taken_at_fall_count[0][0], taken_at_fall_count[0][1], taken_at_fall_count[1][0],
                   taken_at_fall_count[1][1], "the fall before a core_clk edge that is not and that is an axi_clk edge"));
    if (taken_at_fall_count[0][0] + taken_at_fall_count[0][1] == 0 ||
        taken_at_fall_count[1][0] + taken_at_fall_count[1][1] == 0)
      fail("no read or no write was taken at the first axi_clk edge after a fall, so its SLVERR check did not run");
    if (id_in_reset_count == 0)
      fail("no ID read was offered during a core reset");
    read_back_all();
  endtask

  // --------------------------------------------------------------------------
  // resets_min
  // --------------------------------------------------------------------------
  task automatic run_resets_min();
    string       kinds [4] = '{"core", "axi", "lane", "all"};
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [15:0] old_levels;
    logic [1:0]  resp;
    int          acc_cycle;
    int          resp_cycle;
    int          assert_cycle;
    int          acts_cycle;
    bit          aborted;
    bit          done;
    watchdog_cycles = 14000;
    noise_amp = 2;
    set_aligned_phases();
    generic_channel(4);
    power_on();
    configure_from_channel(1);
    wait_cycles(20);
    note($sformatf("a register write takes %0d core_clk cycles from acceptance to response", axi_acc_latency));

    // A write, then a read, of LEVELS in flight at each point
    for (int kind = 0; kind < loop_4; kind++) begin
      for (int step = 0; step < 2 * loop_6; step++) begin
        int k;
        bit reading;
        k = step % 6;
        reading = step >= 6;
        value = 32'h0000_4000 + 32'(kind * 16 + k) + 32'h0100 * k;
        old_levels = r_levels;
        done = 1'b0;
        fork
          begin
            if (reading)
              axi_request(REQ_RAW_READ, ADDR_LEVELS, '0, '0, 1'b0);
            else
              axi_request(REQ_RAW_WRITE, ADDR_LEVELS, value, 4'hF, 1'b0);
            resp       = rsp_resp;
            read_data  = rsp_data;
            acc_cycle  = rsp_acc;
            resp_cycle = rsp_cycle;
            aborted    = rsp_aborted;
            done       = 1'b1;
          end
        join_none

        // Assert k AXI cycles into the transfer, at a changing lane_clk phase
        repeat (k + 1) @(axi_drive_ev);
        #(k * period_ns / 6.0);
        safe_point();
        assert_cycle = cycle;
        if (kinds[kind] == "core" || kinds[kind] == "all")
          set_core_reset(1'b0);
        if (kinds[kind] == "axi" || kinds[kind] == "all")
          set_axi_reset(1'b0);
        if (kinds[kind] == "lane" || kinds[kind] == "all")
          for (int n = 0; n < lanes_n; n++)
            if (kinds[kind] == "all" || n == k)
              set_lane_reset(n, 1'b0);
        #(16 * period_ns);
        safe_point();
        set_core_reset(1'b1);
        set_axi_reset(1'b1);
        for (int n = 0; n < lanes_n; n++)
          if (!lane_rst_n[n])
            set_lane_reset(n, 1'b1);
        wait (done);

        if (verbose)
          note($sformatf("%s reset at cycle %0d, %s accepted at %0d, response %0d at %0d%s", kinds[kind],
                         assert_cycle, reading ? "read" : "write", acc_cycle, resp, resp_cycle,
                         aborted ? ", dropped" : ""));
        acts_cycle = assert_cycle;
        while (acts_cycle < cycle && !h_crst[hx(acts_cycle)])
          acts_cycle++;

        // What the read returned: the old value, or SLVERR and 0 once the
        // reset has reached the core registers
        if (reading) begin
          if (kinds[kind] == "core" || kinds[kind] == "all") begin
            if (aborted && kinds[kind] == "core")
              fail("read through a core reset got no response");
            else if (!aborted && resp === RESP_OKAY && read_data !== {16'h0, old_levels} &&
                     !(acc_cycle >= assert_cycle && read_data === {16'h0, r_levels}))
              fail($sformatf("read through a %s reset: OKAY with 0x%08h, 0x%04h before it", kinds[kind],
                             read_data, old_levels));
            else if (!aborted && resp === RESP_SLVERR && read_data !== 32'h0)
              fail($sformatf("read through a %s reset: SLVERR with data 0x%08h", kinds[kind], read_data));
            else if (!aborted && resp !== RESP_OKAY && resp !== RESP_SLVERR)
              fail($sformatf("read through a %s reset: response %0d", kinds[kind], resp));
            else if (!aborted && acc_cycle < acts_cycle && resp_cycle > acts_cycle + 2 && resp !== RESP_SLVERR)
              fail($sformatf("read in flight through a %s reset answered %0d, not SLVERR", kinds[kind], resp));
          end else if (!aborted && (resp !== RESP_OKAY || read_data !== {16'h0, old_levels})) begin
            fail($sformatf("read through a %s reset: response %0d data 0x%08h, 0x%04h before it", kinds[kind],
                           resp, read_data, old_levels));
          end else if (aborted && kinds[kind] == "lane") begin
            fail("read during a lane reset got no response");
          end

        // What the write left behind
        end else if (kinds[kind] == "core" || kinds[kind] == "all") begin
          // A response after the reset reached the core registers is an error
          // response; one AXI cycle is allowed for the registered response
          if (!aborted && resp !== RESP_OKAY && resp !== RESP_SLVERR)
            fail($sformatf("write through a %s reset: response %0d", kinds[kind], resp));
          if (!aborted && acc_cycle < acts_cycle && resp_cycle > acts_cycle + 2 && resp !== RESP_SLVERR)
            fail($sformatf("write in flight through a %s reset answered %0d, not SLVERR", kinds[kind], resp));
          if (aborted && kinds[kind] == "core")
            fail("write through a core reset got no response");
          if (!aborted && acc_cycle > assert_cycle + 2 && resp === RESP_OKAY)
            r_levels = value[15:0];
        end else if (kinds[kind] == "lane") begin
          if (aborted || resp !== RESP_OKAY)
            fail("write during a lane reset failed");
          else
            r_levels = value[15:0];
        end

        // An access in the first cycle after the reset
        csr_read(ADDR_LEVELS, data, 1'b0);
        if (rsp_resp !== RESP_OKAY)
          fail($sformatf("first read after a %s reset answered %0d", kinds[kind], rsp_resp));
        if (kinds[kind] == "axi") begin
          if (data[15:0] !== old_levels && data[15:0] !== value[15:0])
            fail($sformatf("LEVELS reads 0x%08h after a write cut by an AXI reset", data));
          else if (!$isunknown(data))
            r_levels = data[15:0];
        end else if (data !== {16'h0, r_levels}) begin
          fail($sformatf("LEVELS reads 0x%08h after a %s reset, model 0x%04h", data, kinds[kind], r_levels));
        end
        wait_running(8'hFF, 40);
        wait_cycles(6);
      end
      note($sformatf("%s reset at its minimum length: six points of a register write and of a read done",
                     kinds[kind]));
    end
    read_back_all();
  endtask

  // --------------------------------------------------------------------------
  // Files of the reference model
  // --------------------------------------------------------------------------
  logic [479:0] file_lanes [0:1023];
  logic [47:0]  file_regs  [0:63];
  logic [383:0] file_det   [0:1023];
  logic [31:0]  file_coef  [0:511];
  logic [7:0]   file_hold  [0:0];

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_stream(input string prefix, output int words, output logic [7:0] hold);
    string name;
    int    fd;
    words = 0;
    hold = '0;
    for (int k = 0; k < loop_1024; k++)
      file_lanes[k] = '1;
    name = {"tests/cases/", prefix, "_lanes.hex"};
    if (!file_exists(name))
      return;
    $readmemh(name, file_lanes);
    while (words < 1024 && file_lanes[words] !== '1)
      words++;
    words = words / LANES;
    for (int k = 0; k < loop_1024; k++)
      replay_words[k] = file_lanes[k];
    replay_period = words;
    file_hold[0] = '0;
    name = {"tests/cases/", prefix, "_hold.hex"};
    fd = $fopen(name, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(name, file_hold);
    end
    hold = file_hold[0];
  endtask

  task automatic apply_file_writes(input string prefix);
    string name;
    logic [1:0] expected;
    logic [1:0] resp;
    logic [11:0] addr;
    int acc_cycle;
    int resp_cycle;
    bit aborted;
    for (int k = 0; k < loop_64; k++)
      file_regs[k] = '1;
    name = {"tests/cases/", prefix, "_regs.hex"};
    if (!file_exists(name))
      return;
    $readmemh(name, file_regs);
    for (int k = 0; k < 64 && file_regs[k] !== '1; k++) begin
      addr = file_regs[k][47:36];
      if (expected_write_resp(addr) !== 2'bxx && expected_write_resp(addr) !== file_regs[k][33:32])
        fail($sformatf("%s write %0d: bench model and case file expect different responses", prefix, k));
      csr_write(addr, file_regs[k][31:0]);
    end
  endtask

  function automatic void load_coef_file(input string prefix, output int count);
    string name;
    count = 0;
    for (int k = 0; k < loop_512; k++)
      file_coef[k] = '1;
    name = {"tests/cases/", prefix, "_coef.hex"};
    if (!file_exists(name))
      return;
    $readmemh(name, file_coef);
    while (count < 512 && file_coef[count] !== '1)
      count++;
  endfunction

  // Replay a periodic stream and compare the coefficients after each update
  task automatic replay_lms(input string prefix, input int updates, input int lanes_read);
    int words;
    int count;
    logic [7:0] hold;
    logic [31:0] data;
    load_stream(prefix, words, hold);
    load_coef_file(prefix, count);
    if (words == 0 || count < updates * 2 * lanes_read) begin
      fail($sformatf("case %s incomplete", prefix));
      return;
    end
    replay_on = 1'b1;
    full_reset(~hold);
    apply_file_writes(prefix);
    wait_cycles(20);
    start_adaptation();
    for (int u = 0; u < updates; u++) begin
      count = lt_updates + 1;
      while (lt_updates < count && cycle < watchdog_cycles - 100)
        wait_cycles(1);
      for (int v = 0; v < lanes_read; v++)
        for (int s = 0; s < slots_n; s++) begin
          csr_read(ADDR_COEF + 12'(8 * v + 4 * s), data);
          if (data !== file_coef[u * 2 * lanes_read + 2 * v + s])
            fail($sformatf("%s update %0d: COEF_%0d_%0d reads 0x%08h, the reference model 0x%08h",
                           prefix, u + 1, v, s, data, file_coef[u * 2 * lanes_read + 2 * v + s]));
        end
    end
    stop_adaptation();
    note($sformatf("case %s: %0d updates compared", prefix, updates));
  endtask

  // --------------------------------------------------------------------------
  // lms_negative
  // --------------------------------------------------------------------------
  task automatic run_lms_negative();
    watchdog_cycles = 26000;
    set_aligned_phases();
    power_on(8'h00);
    replay_lms("lms_negative", 14, 1);
    print_coefficients(0);
  endtask

  // --------------------------------------------------------------------------
  // cases
  // --------------------------------------------------------------------------
  // The bench's own model against the reference model's unit cases
  logic [674:0] file_fir_in    [0:15];
  logic [407:0] file_fir_out   [0:15];
  logic [35:0]  file_fir_param [0:1];
  logic [20:0]  file_ebuf      [0:255];

  task automatic cross_check_model();
    int coef [SLOTS][TAPS];
    int words;
    int det;
    int ptr;
    int trim_reg;
    int read_ptr;
    int d;
    int edges;
    int bad;
    bit run;
    bit read;
    bit slip;
    bit err;
    logic [15:0] levels;
    logic [674:0] word;

    // One lane's FIR and error slicer
    bad = 0;
    if (file_exists("tests/cases/lane_fir_in.hex") && file_exists("tests/cases/lane_fir_out.hex") &&
        file_exists("tests/cases/lane_fir_param.hex")) begin
      for (int k = 0; k < loop_16; k++)
        file_fir_in[k] = '1;
      $readmemh("tests/cases/lane_fir_in.hex", file_fir_in);
      $readmemh("tests/cases/lane_fir_out.hex", file_fir_out);
      $readmemh("tests/cases/lane_fir_param.hex", file_fir_param);
      words = 0;
      while (words < 16 && file_fir_in[words] !== '1)
        words++;
      for (int s = 0; s < slots_n; s++)
        for (int t = 0; t < taps_n; t++)
          coef[s][t] = int'($signed(file_fir_param[0][6*(s*TAPS + t) +: 6]));
      levels = file_fir_param[1][15:0];
      for (int n = 0; n < words; n++) begin
        word = file_fir_in[n];
        fir_own_valid = word[672];
        for (int i = 0; i < samples_n; i++)
          fir_soft[i] = int'($signed(word[8*i +: 8]));
        for (int s = 0; s < slots_n; s++) begin
          fir_on[s] = 1'b1;
          for (int w = 0; w < loop_3; w++) begin
            if (n - 1 + w < 0 || n - 1 + w >= words) begin
              fir_valid[s][w] = 1'b0;
              continue;
            end
            fir_valid[s][w] = file_fir_in[n - 1 + w][673 + s];
            for (int i = 0; i < samples_n; i++)
              fir_lvl[s][w][i] = pam4_level(file_fir_in[n - 1 + w][480 + 96*s + 2*i +: 2]);
          end
        end
        for (int i = 0; i < samples_n; i++) begin
          det = fir_sample(i, coef);
          if (det != int'($signed(file_fir_out[n][8*i +: 8])))
            bad++;
          if (i % 2 == 0) begin
            err = fir_own_valid && error_sign(det, word[384 + 2*i +: 2], levels);
            if (err != file_fir_out[n][384 + i/2])
              bad++;
          end
        end
      end
      note($sformatf("bench model against the reference lane case: %0d words, %0d differences", words, bad));
      if (bad != 0 || words == 0)
        fail("the bench's FIR model disagrees with the reference model's lane case");
    end

    // One buffer read side, edge by edge
    bad = 0;
    if (file_exists("tests/cases/ebuf_read.hex")) begin
      for (int k = 0; k < loop_256; k++)
        file_ebuf[k] = '1;
      $readmemh("tests/cases/ebuf_read.hex", file_ebuf);
      ptr = 0;
      run = 1'b0;
      trim_reg = 0;
      edges = 0;
      while (edges < 256 && file_ebuf[edges] !== '1) begin
        read_step(ptr, run, trim_reg, int'(file_ebuf[edges][3]), int'(file_ebuf[edges][2:0]),
                  file_ebuf[edges][4], read, read_ptr, d, slip);
        if (read != file_ebuf[edges][12] || (read && read_ptr != int'(file_ebuf[edges][15:13])) ||
            slip != file_ebuf[edges][20] || run != file_ebuf[edges][19] || d != int'(file_ebuf[edges][18:16])) begin
          bad++;
          if (bad <= 3)
            note($sformatf("buffer case edge %0d: bench read %0d ptr %0d slip %0d running %0d d %0d, file 0x%06h",
                           edges, read, read_ptr, slip, run, d, file_ebuf[edges]));
        end
        edges++;
      end
      note($sformatf("bench model against the reference buffer case: %0d edges, %0d differences", edges, bad));
      if (bad != 0 || edges == 0)
        fail("the bench's buffer model disagrees with the reference model's buffer case");
    end
  endtask

  task automatic run_cases();
    int words;
    int count;
    logic [7:0] hold;
    logic [31:0] data;
    watchdog_cycles = 6000;
    cross_check_model();

    // Detector outputs of a periodic stream on all lanes
    set_aligned_phases();
    load_stream("top_fir", words, hold);
    load_coef_file("top_fir", count);
    for (int k = 0; k < loop_1024; k++)
      file_det[k] = 'x;
    if (file_exists("tests/cases/top_fir_det.hex"))
      $readmemh("tests/cases/top_fir_det.hex", file_det);
    if (words == 0 || count < 2 * LANES) begin
      fail("case top_fir incomplete");
    end else begin
      for (int k = 0; k < loop_1024; k++)
        replay_det[k] = file_det[k];
      replay_on = 1'b1;
      power_on(~hold);
      apply_file_writes("top_fir");
      for (int v = 0; v < lanes_n; v++)
        for (int s = 0; s < slots_n; s++) begin
          csr_read(ADDR_COEF + 12'(8 * v + 4 * s), data);
          if (data !== file_coef[2 * v + s])
            fail($sformatf("top_fir: COEF_%0d_%0d reads 0x%08h, the reference model 0x%08h",
                           v, s, data, file_coef[2 * v + s]));
        end
      replay_from  = cycle + 12;
      replay_check = 1'b1;
      wait_cycles(6 * words);
      replay_check = 1'b0;
      note($sformatf("case top_fir: %0d detector words compared with the reference model", replay_compared));
      if (replay_compared < 4 * words)
        fail("case top_fir compared too few words");
    end

    // Two LMS updates of a periodic stream
    replay_lms("lms_update", 2, LANES);
  endtask

  // --------------------------------------------------------------------------
  // levels
  // --------------------------------------------------------------------------
  // Every decision of every lane takes one sign, and exactly 12 of the 24 even
  // samples of each word lie below their level, most of them by one code and
  // the rest on the level or just above it. With zero coefficients every pass
  // then sums to exactly 0 for taps 0 and 1 whatever the aggressor, so that
  // one wrong error sign in any lane moves a coefficient. Tap 2 takes one term
  // from the word before, which address 0 leaves out, so it steps by one.
  function automatic void slicer_stream(input bit negative);
    int unsigned hash;
    int          order [ERR_BITS];
    bit          below [ERR_BITS];
    int          pick;
    int          swap;
    int          delta;
    logic [1:0]  code;
    logic [479:0] word;
    for (int w = 0; w < loop_8; w++) begin
      for (int n = 0; n < lanes_n; n++) begin
        // Sample 0 and 11 others, drawn from samples 2 to 46
        for (int e = 0; e < err_n; e++) begin
          order[e] = e;
          below[e] = 1'b0;
        end
        below[0] = 1'b1;
        for (int e = 1; e < 12; e++) begin
          pick = e + int'(hash4(seed, n, w, 64 + e) % (ERR_BITS - e));
          swap = order[e];
          order[e] = order[pick];
          order[pick] = swap;
          below[order[e]] = 1'b1;
        end
        for (int i = 0; i < samples_n; i++) begin
          hash = hash4(seed, n, w, 128 + i);
          code = {negative, hash[0]};
          if (i % 2 == 1)
            delta = int'(hash[3:1]) - 3;
          else if (below[i / 2])
            delta = (hash[3:1] < 5) ? -1 : -2 - int'(hash[5:4]);
          else
            delta = (hash[3:1] < 5) ? 0 : 1 + int'(hash[5:4]);
          word[384 + 2*i +: 2] = code;
          word[8*i +: 8] = 8'(level_value(code, chan_inner, chan_outer) + delta);
        end
        replay_words[w * LANES + n] = word;
      end
    end
    replay_period = 8;
  endfunction

  task automatic run_levels();
    int worst;
    int value;
    logic [31:0] data;
    logic [31:0] expected;
    watchdog_cycles = 10000;
    set_aligned_phases();
    chan_inner = 20;
    chan_outer = 70;
    noise_amp  = 0;
    for (int v = 0; v < lanes_n; v++) begin
      set_channel(v, 0, (v + 1) % LANES, 1, 5, -2);
      set_channel(v, 1, (v + 6) % LANES, 0, -3, 2);
    end
    power_on();

    // Bit 7 of each field reads back but is not part of the level
    csr_write(ADDR_LEVELS, 32'h0000_C694);
    csr_check(ADDR_LEVELS);
    configure_from_channel(0);
    wait_cycles(10);

    // With exact coefficients every corrected sample sits on its level, which
    // checks all four decision codes, and every error is zero
    worst = 0;
    for (int v = 0; v < lanes_n; v++) begin
      worst_residual(v, 20, value);
      if (value > worst)
        worst = value;
    end
    note($sformatf("largest distance from the level with exact coefficients: %0d", worst));
    if (worst != 0)
      fail("corrected samples off their levels with exact coefficients");

    start_adaptation();
    adapt_updates(2);
    stop_adaptation();
    for (int v = 0; v < lanes_n; v++)
      print_coefficients(v);
    read_back_all();

    // Error signs at the level boundaries, negative decisions, then positive
    for (int sign = 1; sign >= 0; sign--) begin
      slicer_stream(sign[0]);
      replay_on = 1'b1;
      for (int v = 0; v < lanes_n; v++)
        for (int s = 0; s < slots_n; s++)
          write_coef(v, s, 0, 0, 0);
      wait_cycles(20);
      start_adaptation();
      adapt_updates(1);
      stop_adaptation();
      expected = sign ? 32'h00FF_0000 : 32'h0001_0000;
      for (int v = 0; v < lanes_n; v++)
        for (int s = 0; s < slots_n; s++) begin
          csr_read(ADDR_COEF + 12'(8 * v + 4 * s), data);
          if (data !== expected)
            fail($sformatf("COEF_%0d_%0d reads 0x%08h after one update on the %s boundary stream, not 0x%08h",
                           v, s, data, sign ? "negative" : "positive", expected));
        end
    end
    replay_on = 1'b0;
    note("error signs at the level boundaries: one update on each sign of the decisions done");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("NOTE run %s: %0d detector words checked, %0d blanked, %0d register reads checked, %0d LMS coefficient changes",
             test_name, words_checked, words_blanked, reads_checked, transitions);
    $display("FIGURE cycles %0d", cycle);
    if (words_checked == 0)
      fail("no detector word was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin : main
    real requested;
    int unsigned seed_arg;
    int requested_bound;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_arg))
      seed = seed_arg;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;

    // A run may tighten the latency bound, never loosen it
    if ($value$plusargs("bound_cycles=%d", requested_bound)) begin
      if (requested_bound > BOUND_CYCLES)
        fail($sformatf("bound_cycles=%0d is looser than the bound of %0d cycles", requested_bound, BOUND_CYCLES));
      else
        bound_cycles = requested_bound;
    end

    // Idle pins and a model that starts in reset
    for (int n = 0; n < lanes_n; n++) begin
      lane_period[n]  = period_ns;
      lane_pause[n]   = 0;
      lane_pause_ptr[n] = 0;
      lane_phase[n]   = (0.07 + 0.11 * n) * period_ns;
      lane_rephase[n] = 1'b1;
      lane_nominal[n] = START_NS - period_ns;
      lane_last_rise[n] = 0.0;
      lane_next_rise[n] = 0.0;
      lane_leads[n]   = 1'b0;
      lane_rise_open[n] = 1'b0;
      lane_count[n]   = 0;
      zero_hold[n]    = 0;
      pin_word[n]     = '0;
      pin_idx[n]      = -1;
      soft_pin[n]     = '0;
      dec_pin[n]      = '0;
      wptr[n]         = 0;
      rptr[n]         = 0;
      running[n]      = 1'b0;
      trim_q[n]       = 0;
      slip_count[n]   = 0;
      last_slip[n]    = -NEVER;
      blank_from[n]   = NEVER;
      blank_until[n]  = NEVER;
      blank_zero_words[n] = 0;
      mismatch_lane[n] = 0;
      for (int s = 0; s < slots_n; s++) begin
        chan_on[n][s]  = 1'b0;
        chan_src[n][s] = 0;
        for (int t = 0; t < taps_n; t++)
          chan_h[n][s][t] = 0;
      end
    end
    reset_registers();
    reset_latency();
    init_done = 1'b1;

    fork
      begin : watchdog
        while (cycle < watchdog_cycles)
          @(core_check_ev);
        fail($sformatf("watchdog: run %s still busy at cycle %0d", test_name, cycle));
        finish_run();
      end
      begin : enable_checks
        // Gate-level starts are random: the reset pipeline has acted by now
        wait_until_cycle(12);
        checking = 1'b1;
      end
    join_none

    $display("NOTE run %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "phases":       run_phases();
      "trim":         run_trim();
      "slip":         run_slip();
      "lane_reset":   run_lane_reset();
      "slot_disable": run_slot_disable();
      "select_race":  run_select_race();
      "axi_resets":   run_axi_resets();
      "lms_negative": run_lms_negative();
      "resets_min":   run_resets_min();
      "cases":        run_cases();
      "levels":       run_levels();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
