// ============================================================================
// link_receiver_group.sv  Receivers of one side sharing a scan engine
// ============================================================================

module link_receiver_group #(
  parameter int LANES         = 3,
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
  input  logic [LANES-1:0]            clk_edge,
  input  logic                        clk_capture,
  input  logic                        rst_capture,
  input  logic [LANES-1:0]            lane,
  input  logic [LANES-1:0]            retrain_request,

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

  logic [LANES-1:0]      delay_loadn;
  logic [LANES-1:0]      delay_move;
  logic [LANES-1:0]      delay_direction;
  logic [LANES-1:0][3:0] sample;

  // ---------------------------------------------------------------- pad cells
  for (genvar i = 0; i < LANES; i++) begin : pad
    logic lane_delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) input_delay (
      .A         (lane[i]),
      .LOADN     (delay_loadn[i]),
      .MOVE      (delay_move[i]),
      .DIRECTION (delay_direction[i]),
      .Z         (lane_delayed),
      .CFLAG     ()
    );

    // Q0 holds the first bit of the four, which becomes sample[3].
    IDDRX2F input_gearing (
      .D       (lane_delayed),
      .SCLK    (clk_capture),
      .ECLK    (clk_edge[i]),
      .RST     (rst_capture),
      .ALIGNWD (1'b0),
      .Q3      (sample[i][0]),
      .Q2      (sample[i][1]),
      .Q1      (sample[i][2]),
      .Q0      (sample[i][3])
    );
  end

  // ---------------------------------------------------------------- fabric
  link_receiver_fabric #(
    .LANES         (LANES),
    .TIMING_LANE   (TIMING_LANE),
    .SCAN_STEP     (SCAN_STEP),
    .SCAN_POINTS   (SCAN_POINTS),
    .MIN_EYE       (MIN_EYE),
    .DEAD_LIMIT    (DEAD_LIMIT),
    .DWELL_WORDS   (DWELL_WORDS),
    .SETTLE_CYCLES (SETTLE_CYCLES),
    .LOCK_WORDS    (LOCK_WORDS),
    .QUIET_CYCLES  (QUIET_CYCLES)
  ) fabric (
    .clk_capture       (clk_capture),
    .rst_capture       (rst_capture),
    .sample            (sample),
    .retrain_request   (retrain_request),
    .delay_loadn       (delay_loadn),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .locked            (locked),
    .slot_payload      (slot_payload),
    .last_slot_gray    (last_slot_gray),
    .word_valid        (word_valid),
    .word              (word),
    .word_frame        (word_frame),
    .check_error_count (check_error_count),
    .loss_count        (loss_count),
    .retrain_count     (retrain_count),
    .delay_tap         (delay_tap),
    .bit_offset        (bit_offset)
  );

endmodule
