// ============================================================================
// frame_counter.sv  Board frame counter and timing word decode
// ============================================================================

module frame_counter (
  input  logic        clk_capture,
  input  logic        rst_capture,

  input  logic        timing_locked,
  input  logic        timing_word_valid,
  input  logic [15:0] timing_word,
  input  logic        accept_word_valid,
  input  logic [15:0] accept_word,
  input  logic [31:0] orbit_length,

  output logic [31:0] frame_number,
  output logic [31:0] frame_gray,
  output logic [1:0]  frame_cycle,
  output logic        frame_last,
  output logic [15:0] marker_error_count,
  output logic        board_reset_request,
  output logic        retrain_all_request,
  output logic        accept_valid,
  output logic [2:0]  accept_type,
  output logic [9:0]  accept_frame
);

  import cdc_gray_pkg::binary_to_gray;

  localparam int FRAME_ZERO_BIT  = 13;
  localparam int RESYNC_BIT      = 12;
  localparam int BOARD_RESET_BIT = 11;
  localparam int RETRAIN_BIT     = 10;
  localparam int ACCEPT_BIT      = 13;

  // ---------------------------------------------------------------- boundary
  // A locked timing lane sets the boundary with its word strobe. Without it
  // the counter keeps stepping every four capture cycles, so the output lanes
  // stay framed. When the lane locks at another phase, the frame in progress
  // is cut short or held at its last cycle until the first strobe.
  logic [31:0] next_frame;
  logic        resync;

  assign frame_last = timing_locked ? timing_word_valid : frame_cycle == 2'd3;
  assign resync     = timing_word_valid && timing_word[RESYNC_BIT];
  assign next_frame = resync ? 32'd0 : frame_number + 32'd1;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      frame_number <= '0;
      frame_gray   <= '0;
      frame_cycle  <= '0;
    end else if (frame_last) begin
      frame_number <= next_frame;
      frame_gray   <= binary_to_gray(next_frame);
      frame_cycle  <= '0;
    end else if (frame_cycle != 2'd3) begin
      frame_cycle  <= frame_cycle + 2'd1;
    end
  end

  // ---------------------------------------------------------------- markers
  // A marker in the resync word itself is not recorded, because it belongs
  // to the numbering that the resync ends.
  logic [31:0] marker_frame;
  logic        marker_recorded;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      marker_frame       <= '0;
      marker_recorded    <= 1'b0;
      marker_error_count <= '0;
    end else if (resync) begin
      marker_recorded <= 1'b0;
    end else if (timing_word_valid && timing_word[FRAME_ZERO_BIT]) begin
      marker_frame    <= frame_number;
      marker_recorded <= 1'b1;
      if (marker_recorded && frame_number - marker_frame != orbit_length &&
          marker_error_count != 16'hFFFF)
        marker_error_count <= marker_error_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------- commands
  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      board_reset_request <= 1'b0;
      retrain_all_request <= 1'b0;
      accept_valid        <= 1'b0;
      accept_type         <= '0;
      accept_frame        <= '0;
    end else begin
      board_reset_request <= timing_word_valid && timing_word[BOARD_RESET_BIT];
      retrain_all_request <= timing_word_valid && timing_word[RETRAIN_BIT];
      accept_valid        <= accept_word_valid && accept_word[ACCEPT_BIT];
      if (accept_word_valid && accept_word[ACCEPT_BIT]) begin
        accept_type  <= accept_word[12:10];
        accept_frame <= accept_word[9:0];
      end
    end
  end

endmodule
