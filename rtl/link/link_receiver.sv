// ============================================================================
// link_receiver.sv  Serial link capture, alignment and frame check
// ============================================================================

module link_receiver #(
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
  input  logic             clk_edge,
  input  logic             clk_capture,
  input  logic             rst_capture,
  input  logic             lane,
  input  logic             retrain_request,

  output logic             locked,
  output logic [3:0][13:0] slot_payload,
  output logic [1:0]       last_slot_gray,
  output logic             word_valid,
  output logic [15:0]      word,
  output logic [1:0]       word_frame,

  output logic [7:0]       check_error_count,
  output logic [7:0]       loss_count,
  output logic [7:0]       retrain_count,
  output logic [6:0]       delay_tap,
  output logic [3:0]       bit_offset
);

  link_receiver_group #(
    .LANES         (1),
    .TIMING_LANE   (TIMING_LANE),
    .SCAN_STEP     (SCAN_STEP),
    .SCAN_POINTS   (SCAN_POINTS),
    .MIN_EYE       (MIN_EYE),
    .DEAD_LIMIT    (DEAD_LIMIT),
    .DWELL_WORDS   (DWELL_WORDS),
    .SETTLE_CYCLES (SETTLE_CYCLES),
    .LOCK_WORDS    (LOCK_WORDS),
    .QUIET_CYCLES  (QUIET_CYCLES)
  ) single (
    .clk_edge          (clk_edge),
    .clk_capture       (clk_capture),
    .rst_capture       (rst_capture),
    .lane              (lane),
    .retrain_request   (retrain_request),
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
