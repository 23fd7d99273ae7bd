// ============================================================================
// xtc_tb_pkg.sv : constants and arithmetic of the testbench model
// ============================================================================
package xtc_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES      = 8;
  localparam int SAMPLES    = 48;
  localparam int SLOTS      = 2;
  localparam int TAPS       = 3;
  localparam int ERR_BITS   = SAMPLES / 2;
  localparam int EB_DEPTH   = 8;
  localparam int SNAP_DEPTH = 128;
  localparam int COEF_MIN   = -32;
  localparam int COEF_MAX   = 31;

  localparam int HIST       = 64;     // cycles of buffer history kept
  localparam int LMS_HIST   = 4096;   // cycles of correlation sums kept
  localparam int MAX_CAND   = 256;    // snapshot start candidates

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_LEVELS  = 12'h00C;
  localparam logic [11:0] ADDR_TRIM    = 12'h010;
  localparam logic [11:0] ADDR_SLIP    = 12'h014;
  localparam logic [11:0] ADDR_RUNNING = 12'h018;
  localparam logic [11:0] ADDR_EBSTAT  = 12'h020;
  localparam logic [11:0] ADDR_SEL     = 12'h040;
  localparam logic [11:0] ADDR_COEF    = 12'h080;

  localparam logic [31:0] ID_VALUE     = 32'h5854_4300 + TAPS;

  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  // ==========================================================================
  // Decision code and levels
  // ==========================================================================
  // Sign-magnitude code: bit 1 is the sign, bit 0 selects the outer level
  function automatic int pam4_level(input logic [1:0] code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic int level_value(input logic [1:0] code, input int inner, input int outer);
    int magnitude;
    magnitude = code[0] ? outer : inner;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_of(input int value);
    if (value > 0)
      return 1;
    if (value < 0)
      return -1;
    return 0;
  endfunction

  function automatic logic [2:0] to_gray(input int value);
    logic [2:0] binary;
    binary = value[2:0];
    return binary ^ (binary >> 1);
  endfunction

  function automatic int from_gray(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    return int'(binary);
  endfunction

  // ==========================================================================
  // Stimulus hash
  // ==========================================================================
  // A hash of (seed, lane, word, part) rather than a random stream keeps the
  // traffic identical in every simulator and from every start state.
  function automatic int unsigned mix32(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned hash4(input int unsigned seed, input int unsigned lane,
                                        input int unsigned word, input int unsigned part);
    int unsigned x;
    x = mix32(seed ^ 32'h9E37_79B9);
    x = mix32(x ^ (lane * 32'h85EB_CA77));
    x = mix32(x ^ word);
    x = mix32(x ^ (part * 32'hC2B2_AE3D));
    return x;
  endfunction

endpackage
