// ============================================================================
// timing_word_props.sv  Registered frame of the timing receiver
// ============================================================================

module timing_word_props (
  input  logic       clk_capture,
  input  logic [3:0] sample,
  input  logic       retrain_request,
  input  logic [1:0] cycle_phase,
  input  logic       scan_grant,
  input  logic       parked,
  input  logic       scan_done,
  input  logic       scan_found,
  input  logic [3:0] scan_offset,
  input  logic [6:0] scan_tap
);

  logic        rst_capture = 1'b1;
  logic        word_valid;
  logic [15:0] word;
  logic [1:0]  word_frame;

  always_ff @(posedge clk_capture) rst_capture <= 1'b0;

  link_receiver_logic #(.TIMING_LANE (1'b1)) receiver (
    .clk_capture       (clk_capture),
    .rst_capture       (rst_capture),
    .sample            (sample),
    .retrain_request   (retrain_request),
    .cycle_phase       (cycle_phase),
    .scan_request      (),
    .scan_grant        (scan_grant),
    .parked            (parked),
    .scan_done         (scan_done),
    .scan_found        (scan_found),
    .scan_offset       (scan_offset),
    .scan_tap          (scan_tap),
    .locked            (),
    .slot_payload      (),
    .last_slot_gray    (),
    .word_valid        (word_valid),
    .word              (word),
    .word_frame        (word_frame),
    .check_error_count (),
    .loss_count        (),
    .retrain_count     (),
    .delay_tap         (),
    .bit_offset        ()
  );

  // The board frame counter takes the f of a timing word from word_frame
  always_comb
    if (!rst_capture && word_valid) assert (word_frame == l1t_pkg::word_frame(word));

  always_comb cover (!rst_capture && word_valid && word_frame == 2'd3);

endmodule
