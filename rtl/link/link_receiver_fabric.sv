// ============================================================================
// link_receiver_fabric.sv  Lane logic of a receiver group and its scan engine
// ============================================================================

module link_receiver_fabric #(
  parameter int LANES         = 1,
  parameter bit TIMING_LANE   = 1'b0,
  parameter int SCAN_STEP     = 12,
  parameter int SCAN_POINTS   = 11,
  parameter int MIN_EYE       = 2,
  parameter int DEAD_LIMIT    = 3,
  parameter int DWELL_WORDS   = 6,
  parameter int SETTLE_CYCLES = 12,
  parameter int LOCK_WORDS    = 32,
  parameter int QUIET_CYCLES  = 12
) (
  input  logic                        clk_capture,
  input  logic                        rst_capture,
  input  logic [LANES-1:0][3:0]       sample,
  input  logic [LANES-1:0]            retrain_request,

  output logic [LANES-1:0]            delay_loadn,
  output logic [LANES-1:0]            delay_move,
  output logic [LANES-1:0]            delay_direction,

  output logic [LANES-1:0]            locked,
  output logic [LANES-1:0][3:0][13:0] slot_payload,
  output logic [LANES-1:0][1:0]       last_slot_gray,
  output logic [LANES-1:0]            word_valid,
  output logic [LANES-1:0][15:0]      word,
  output logic [LANES-1:0][1:0]       word_frame,

  output logic [LANES-1:0][7:0]       check_error_count,
  output logic [LANES-1:0][7:0]       loss_count,
  output logic [LANES-1:0][7:0]       retrain_count,
  output logic [LANES-1:0][6:0]       delay_tap,
  output logic [LANES-1:0][3:0]       bit_offset
);

  logic [1:0]       cycle_phase;
  logic [LANES-1:0] scan_request;
  logic [LANES-1:0] scan_grant;
  logic             engine_loadn;
  logic             engine_move;
  logic             engine_direction;
  logic             scan_done;
  logic             scan_found;
  logic [3:0]       scan_offset;
  logic [6:0]       scan_tap;
  logic [LANES-1:0] park_select;
  logic             park_loadn;
  logic             park_move;
  logic             park_direction;

  // ---------------------------------------------------------------- scan engine
  link_scan_engine #(
    .LANES         (LANES),
    .SCAN_STEP     (SCAN_STEP),
    .SCAN_POINTS   (SCAN_POINTS),
    .MIN_EYE       (MIN_EYE),
    .DEAD_LIMIT    (DEAD_LIMIT),
    .DWELL_WORDS   (DWELL_WORDS),
    .SETTLE_CYCLES (SETTLE_CYCLES)
  ) engine (
    .clk_capture     (clk_capture),
    .rst_capture     (rst_capture),
    .sample          (sample),
    .scan_request    (scan_request),
    .cycle_phase     (cycle_phase),
    .scan_grant      (scan_grant),
    .delay_loadn     (engine_loadn),
    .delay_move      (engine_move),
    .delay_direction (engine_direction),
    .scan_done       (scan_done),
    .scan_found      (scan_found),
    .scan_offset     (scan_offset),
    .scan_tap        (scan_tap),
    .park_select     (park_select),
    .park_loadn      (park_loadn),
    .park_move       (park_move),
    .park_direction  (park_direction)
  );

  // ---------------------------------------------------------------- lanes
  // A lane being parked never holds the grant, except in the cycle that
  // hands it over, so the parking mover comes first.
  for (genvar i = 0; i < LANES; i++) begin : lane
    assign delay_loadn[i]     = park_select[i] ? park_loadn     : engine_loadn || !scan_grant[i];
    assign delay_move[i]      = park_select[i] ? park_move      : engine_move && scan_grant[i];
    assign delay_direction[i] = park_select[i] ? park_direction : engine_direction;

    link_receiver_logic #(
      .TIMING_LANE  (TIMING_LANE),
      .LOCK_WORDS   (LOCK_WORDS),
      .QUIET_CYCLES (QUIET_CYCLES)
    ) logic_part (
      .clk_capture       (clk_capture),
      .rst_capture       (rst_capture),
      .sample            (sample[i]),
      .retrain_request   (retrain_request[i]),
      .cycle_phase       (cycle_phase),
      .scan_request      (scan_request[i]),
      .scan_grant        (scan_grant[i]),
      .parked            (park_select[i]),
      .scan_done         (scan_done),
      .scan_found        (scan_found),
      .scan_offset       (scan_offset),
      .scan_tap          (scan_tap),
      .locked            (locked[i]),
      .slot_payload      (slot_payload[i]),
      .last_slot_gray    (last_slot_gray[i]),
      .word_valid        (word_valid[i]),
      .word              (word[i]),
      .word_frame        (word_frame[i]),
      .check_error_count (check_error_count[i]),
      .loss_count        (loss_count[i]),
      .retrain_count     (retrain_count[i]),
      .delay_tap         (delay_tap[i]),
      .bit_offset        (bit_offset[i])
    );
  end

endmodule
