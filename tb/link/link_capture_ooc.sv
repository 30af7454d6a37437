// ============================================================================
// link_capture_ooc.sv  Capture-side fabric of one board for out-of-context timing
// ============================================================================

module link_capture_ooc
  import l1t_pkg::*;
#(
  parameter int DATA_LANES = 30
) (
  input  logic                        clk_capture,
  input  logic                        rst_capture,
  input  logic                        clk_core,
  input  logic                        rst_core,

  input  logic [DATA_LANES-1:0][3:0]  data_sample,
  input  logic [DATA_LANES-1:0]       data_retrain,
  input  logic [1:0][3:0]             timing_sample,
  output logic [DATA_LANES-1:0]       data_locked,
  output logic [DATA_LANES-1:0][3:0][13:0] data_slot,
  output logic [DATA_LANES-1:0][1:0]  data_slot_gray,
  output logic [DATA_LANES-1:0][2:0]  data_delay_control,
  output logic [1:0][2:0]             timing_delay_control,
  output logic [DATA_LANES-1:0][7:0]  data_check_errors,
  output logic [DATA_LANES-1:0][7:0]  data_loss_count,
  output logic [DATA_LANES-1:0][7:0]  data_retrain_count,

  input  logic                        core_write,
  input  logic [2:0]                  core_index,
  input  logic [31:0]                 core_frame,
  input  logic [3:0][13:0]            core_payload,
  input  logic [31:0]                 orbit_length,
  input  logic                        force_idle,
  input  logic                        standby,
  input  logic                        start_at_cycle_end,

  output logic [31:0]                 frame_gray,
  output logic [15:0]                 marker_errors,
  output logic [2:0]                  commands,
  output logic [13:0]                 accept,
  output logic [3:0][3:0]             lane_nibble
);

  // ==========================================================================
  // Receivers
  // ==========================================================================

  // Data receivers share a scan engine in groups of up to three on each
  // side, 13 links on the left and 17 on the right.
  localparam int GROUPS = 11;
  localparam int GROUP_SIZE  [GROUPS] = '{3, 3, 3, 2, 2, 3, 3, 3, 3, 3, 2};

  function automatic int group_first(input int g);
    int first = 0;
    for (int i = 0; i < g; i++) first += GROUP_SIZE[i];
    return first;
  endfunction

  logic [DATA_LANES-1:0] data_delay_loadn;
  logic [DATA_LANES-1:0] data_delay_move;
  logic [DATA_LANES-1:0] data_delay_direction;

  for (genvar g = 0; g < GROUPS; g++) begin : data_group
    localparam int FIRST = group_first(g);
    localparam int LANES = GROUP_SIZE[g];

    link_receiver_fabric #(.LANES (LANES), .TIMING_LANE (1'b0)) receivers (
      .clk_capture       (clk_capture),
      .rst_capture       (rst_capture),
      .sample            (data_sample[FIRST +: LANES]),
      .retrain_request   (data_retrain[FIRST +: LANES]),
      .delay_loadn       (data_delay_loadn[FIRST +: LANES]),
      .delay_move        (data_delay_move[FIRST +: LANES]),
      .delay_direction   (data_delay_direction[FIRST +: LANES]),
      .locked            (data_locked[FIRST +: LANES]),
      .slot_payload      (data_slot[FIRST +: LANES]),
      .last_slot_gray    (data_slot_gray[FIRST +: LANES]),
      .word_valid        (),
      .word              (),
      .word_frame        (),
      .check_error_count (data_check_errors[FIRST +: LANES]),
      .loss_count        (data_loss_count[FIRST +: LANES]),
      .retrain_count     (data_retrain_count[FIRST +: LANES]),
      .delay_tap         (),
      .bit_offset        ()
    );
  end

  for (genvar n = 0; n < DATA_LANES; n++) begin : delay_port
    assign data_delay_control[n] = {data_delay_direction[n], data_delay_move[n], data_delay_loadn[n]};
  end

  logic [1:0]       timing_locked;
  logic [1:0]       timing_valid;
  logic [1:0][15:0] timing_word;
  logic [1:0][1:0]  timing_frame;
  logic [1:0][3:0]  timing_bit_offset;
  logic [1:0]       timing_offset;

  assign timing_offset = timing_bit_offset[0][1:0];

  for (genvar t = 0; t < 2; t++) begin : timing_link
    link_receiver_fabric #(.LANES (1), .TIMING_LANE (1'b1)) receiver (
      .clk_capture       (clk_capture),
      .rst_capture       (rst_capture),
      .sample            (timing_sample[t]),
      .retrain_request   (1'b0),
      .delay_loadn       (timing_delay_control[t][0]),
      .delay_move        (timing_delay_control[t][1]),
      .delay_direction   (timing_delay_control[t][2]),
      .locked            (timing_locked[t]),
      .slot_payload      (),
      .last_slot_gray    (),
      .word_valid        (timing_valid[t]),
      .word              (timing_word[t]),
      .word_frame        (timing_frame[t]),
      .check_error_count (),
      .loss_count        (),
      .retrain_count     (),
      .delay_tap         (),
      .bit_offset        (timing_bit_offset[t])
    );
  end

  // ==========================================================================
  // Frame counter and output lanes
  // ==========================================================================

  logic [31:0] frame_number;
  logic [1:0]  frame_cycle;
  logic        frame_last;
  logic        realign;
  logic [3:0][13:0] lane_payload;

  // The image takes the standby level and the start-up offset flag from
  // synchronizer registers
  logic standby_sync;
  logic start_sync;

  always_ff @(posedge clk_capture) begin
    standby_sync <= standby;
    start_sync   <= start_at_cycle_end;
  end

  frame_counter counter (
    .clk_capture         (clk_capture),
    .rst_capture         (rst_capture),
    .standby             (standby_sync),
    .word_late           (start_sync && timing_offset == 2'd3),
    .timing_locked       (timing_locked[0]),
    .timing_word_valid   (timing_valid[0]),
    .timing_word         (timing_word[0]),
    .timing_frame        (timing_frame[0]),
    .accept_word_valid   (timing_valid[1]),
    .accept_word         (timing_word[1]),
    .orbit_length        (orbit_length),
    .frame_number        (frame_number),
    .frame_gray          (frame_gray),
    .frame_cycle         (frame_cycle),
    .frame_last          (frame_last),
    .realign             (realign),
    .aligned             (),
    .marker_error_count  (marker_errors),
    .board_reset_request (commands[0]),
    .retrain_all_request (commands[1]),
    .accept_valid        (commands[2]),
    .accept_type         (accept[12:10]),
    .accept_frame        (accept[9:0])
  );

  assign accept[13] = 1'b0;

  output_slot_buffer slots (
    .clk_core           (clk_core),
    .write_enable       (core_write),
    .write_index        (core_index),
    .write_output_frame (core_frame),
    .write_payload      (core_payload),
    .clk_capture        (clk_capture),
    .rst_capture        (rst_capture),
    .read_enable        (frame_last),
    .read_output_frame  (frame_number + 32'd1),
    .force_idle         (force_idle || realign),
    .read_payload       (lane_payload)
  );

  // The pad cells need real pins, so the nibbles stop at registers here.
  always_ff @(posedge clk_capture) begin
    for (int l = 0; l < 4; l++)
      lane_nibble[l] <= make_word(lane_payload[l], frame_number[1:0])[15 - 4 * frame_cycle -: 4];
  end

endmodule
