// ============================================================================
// clock_status_ooc.sv  Clocking and status blocks for out-of-context timing
// ============================================================================

module clock_status_ooc (
  input  logic        reference_clock,
  input  logic        standby_clock,
  input  logic        standby_locked,
  input  logic        clk_ethernet,
  input  logic        clk_capture_left,
  input  logic        clk_capture_right,
  input  logic        clk_core,
  input  logic        clk_control,
  input  logic        left_ready,
  input  logic        right_ready,
  input  logic        timing_locked,
  input  logic        word_in_first_half,
  input  logic        word_at_cycle_end,
  input  logic        board_reset,
  input  logic [4:0]  request,
  input  logic [31:0] core_frame,
  input  logic        decision_write,
  input  logic [31:0] decision_output_frame,
  input  logic        decision_sent_valid,
  output logic        pll_input,
  output logic        on_standby,
  output logic        reference_lost,
  output logic        divider_slip,
  output logic        slipped,
  output logic        start_at_cycle_end,
  output logic [5:0]  resets,
  output logic [15:0] latency_status
);

  logic clk_monitor;
  logic returned;
  logic ethernet_clock_good;
  logic capture_hold;

  monitor_clock oscillator (.clk_monitor (clk_monitor));

  reference_monitor monitor (
    .reference_clock (reference_clock),
    .clk_monitor     (clk_monitor),
    .reference_lost  (reference_lost)
  );

  reference_switch switch (
    .clk_monitor     (clk_monitor),
    .reference_lost  (reference_lost),
    .reference_clock (reference_clock),
    .standby_clock   (standby_clock),
    .standby_locked  (standby_locked),
    .pll_input       (pll_input),
    .on_standby      (on_standby),
    .returned        (returned)
  );

  ethernet_clock_check receive_clock_check (
    .clk_ethernet        (clk_ethernet),
    .clk_monitor         (clk_monitor),
    .ethernet_clock_good (ethernet_clock_good)
  );

  capture_phase_align left_phase (
    .clk_sequencer       (clk_control),
    .clocks_ready        (left_ready),
    .timing_locked       (timing_locked),
    .word_in_first_half  (word_in_first_half),
    .word_at_cycle_end   (word_at_cycle_end),
    .divider_slip        (divider_slip),
    .capture_hold        (capture_hold),
    .slipped             (slipped),
    .start_at_cycle_end  (start_at_cycle_end)
  );

  reset_controller resets_by_domain (
    .clk_capture_left      (clk_capture_left),
    .clk_capture_right     (clk_capture_right),
    .clk_core              (clk_core),
    .clk_control           (clk_control),
    .clk_ethernet          (clk_ethernet),
    .left_ready            (left_ready),
    .right_ready           (right_ready),
    .capture_left_hold     (capture_hold),
    .board_reset           (board_reset),
    .reference_returned    (returned),
    .request_capture_left  (request[0]),
    .request_capture_right (request[1]),
    .request_core          (request[2]),
    .request_control       (request[4]),
    .request_ethernet      (request[3]),
    .ethernet_clock_good   (ethernet_clock_good),
    .rst_frame_counter     (resets[0]),
    .rst_capture_left      (resets[1]),
    .rst_capture_right     (resets[2]),
    .rst_core              (resets[3]),
    .rst_control           (resets[4]),
    .rst_ethernet          (resets[5])
  );

  latency_monitor latency (
    .clk_core              (clk_core),
    .rst_core              (resets[3]),
    .core_frame            (core_frame),
    .decision_write        (decision_write),
    .decision_output_frame (decision_output_frame),
    .decision_sent_valid   (decision_sent_valid),
    .latency_status        (latency_status)
  );

endmodule
