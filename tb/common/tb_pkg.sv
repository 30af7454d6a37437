// ============================================================================
// tb_pkg.sv  Testbench constants, word format and shared records
// ============================================================================

`timescale 1ps / 1fs

package tb_pkg;

  // ---------------------------------------------------------------- timing
  localparam real BIT_PS       = 1.0e6 / 508.0;
  localparam real REFERENCE_PS = 4.0 * BIT_PS;
  localparam real FRAME_PS     = 16.0 * BIT_PS;

  // ---------------------------------------------------------------- sizes
  localparam int DATA_LANES   = 30;
  localparam int TIMING_LANE  = 30;
  localparam int ACCEPT_LANE  = 31;
  localparam int INPUT_LANES  = 32;
  localparam int LATENCY      = 16;
  // 2^19 frames hold 16.5 ms of board time, the long readout run included
  localparam int MAX_FRAMES   = 524288;

  localparam logic [13:0] NO_DECISION_LANE0 = 14'h0000;
  localparam logic [13:0] EMPTY_ROAD        = 14'h3FFF;

  // ---------------------------------------------------------------- lane modes
  localparam int MODE_NORMAL       = 0;
  localparam int MODE_NOISE        = 1;
  localparam int MODE_STUCK_LOW    = 2;
  localparam int MODE_STUCK_HIGH   = 3;
  localparam int MODE_ONE_IN_FOUR  = 4;

  // ---------------------------------------------------------------- word format
  // Bit 15 covers payload 6:0 and bit 14 covers payload 13:7.
  function automatic logic [15:0] frame_word(input logic [13:0] payload, input logic [1:0] f);
    return {f[1] ^ (^payload[6:0]), f[0] ^ (^payload[13:7]), payload};
  endfunction

  function automatic logic [1:0] word_frame(input logic [15:0] word);
    return {word[15] ^ (^word[6:0]), word[14] ^ (^word[13:7])};
  endfunction

  // ---------------------------------------------------------------- random
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h9E37_79B9 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ---------------------------------------------------------------- register host
  // Faults of one request frame, which the register link must drop
  typedef struct {
    bit corrupt_fcs;
    bit corrupt_ip_checksum;
    bit wrong_port;
    bit short_frame;
  } request_fault_t;

  // ---------------------------------------------------------------- records
  typedef struct {
    real         start_ps;
    logic [1:0]  f;
    logic [13:0] payload;
  } lane_word_t;

  // A framing break of one output lane: the last good word before it, the
  // first good word after it, the first word of the unbroken run that it
  // belongs to, and whether word lock was lost in between.
  typedef struct {
    real        first_ps;
    real        good_ps;
    logic [1:0] good_f;
    real        resume_ps;
    logic [1:0] resume_f;
    real        run_ps;
    bit         lost;
    bit         ended;
  } lane_break_t;

  // Bit k is set when input lane k sent something other than the prepared
  // word of that stimulus frame.
  logic [31:0] corrupted_lanes [MAX_FRAMES];

endpackage
