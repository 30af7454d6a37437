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
  output logic        realign,
  output logic [15:0] marker_error_count,
  output logic        board_reset_request,
  output logic        retrain_all_request,
  output logic        accept_valid,
  output logic [2:0]  accept_type,
  output logic [9:0]  accept_frame
);

  localparam int FRAME_ZERO_BIT  = 13;
  localparam int RESYNC_BIT      = 12;
  localparam int BOARD_RESET_BIT = 11;
  localparam int RETRAIN_BIT     = 10;
  localparam int ACCEPT_BIT      = 13;

  // ---------------------------------------------------------------- boundary
  // Without a locked timing lane the counter steps every four capture cycles,
  // so the output lanes stay framed. After lock the count runs on by itself
  // up to the first timing word, and from then on each timing word ends a
  // frame. The first one loads bits 1:0 from its f when it falls in the last
  // cycle of a frame. Otherwise that frame is held at its last cycle until
  // the next word, so a realignment makes one frame 4 to 7 cycles long and
  // never shortens one. The output slot lookup and the Gray copy for the core
  // then always see a frame number that stays for at least four cycles.
  logic [31:0] next_frame;
  logic [1:0]  timing_frame;
  logic [1:0]  next_low;
  logic [29:0] upper_next;
  logic        aligned;
  logic        skipping;
  logic        resync;
  logic        resync_pending;

  assign timing_frame = l1t_pkg::word_frame(timing_word);
  assign next_low     = (timing_word_valid && !aligned) ? timing_frame : frame_number[1:0] + 2'd1;
  assign resync       = timing_word_valid && timing_word[RESYNC_BIT];

  always_comb begin
    if (timing_locked && aligned) frame_last = timing_word_valid;
    else if (timing_locked)       frame_last = frame_cycle == 2'd3 && (timing_word_valid || !skipping);
    else                          frame_last = frame_cycle == 2'd3;
  end

  // The frame begun at realignment may skip up to three numbers, so the
  // output slot read for it is not the one the next number would give.
  assign realign = frame_last && timing_word_valid && !aligned;

  // The next number is the first one above the current with the new low
  // bits. The carry into the upper bits is added ahead, which holds because
  // the number stays for at least four cycles. The resync word begins its own
  // frame, and the frame after it is number 0.
  //
  // The Gray copies of both upper parts are formed ahead as well, and the
  // wrap test of the low bits is written out, because a compare mapped to
  // a carry chain sat in front of the Gray register.
  logic [29:0] upper_next_gray;
  logic [29:0] upper_same_gray;
  logic        wraps;

  always_ff @(posedge clk_capture) begin
    upper_next      <= frame_number[31:2] + 30'd1;
    upper_next_gray <= upper_next ^ (upper_next >> 1);
    upper_same_gray <= frame_number[31:2] ^ (frame_number[31:2] >> 1);
  end

  assign wraps = !(( next_low[1] && !frame_number[1]) ||
                   ( next_low[1] == frame_number[1] && next_low[0] && !frame_number[0]));

  assign next_frame = resync_pending ? 32'd0                  :
                      wraps          ? {upper_next, next_low} :
                                       {frame_number[31:2], next_low};

  // Gray code of next_frame from the copies formed ahead
  logic [31:0] next_gray;

  always_comb begin
    if (resync_pending)
      next_gray = 32'd0;
    else if (wraps)
      next_gray = {upper_next_gray, upper_next[0] ^ next_low[1], next_low[1] ^ next_low[0]};
    else
      next_gray = {upper_same_gray, frame_number[2] ^ next_low[1], next_low[1] ^ next_low[0]};
  end

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      frame_number   <= '0;
      frame_gray     <= '0;
      frame_cycle    <= '0;
      aligned        <= 1'b0;
      skipping       <= 1'b0;
      resync_pending <= 1'b0;
    end else begin
      if (!timing_locked || aligned) begin
        aligned  <= timing_locked;
        skipping <= 1'b0;
      end else if (timing_word_valid) begin
        aligned  <= frame_last;
        skipping <= !frame_last;
      end

      if (frame_last) begin
        frame_number   <= next_frame;
        frame_gray     <= next_gray;
        frame_cycle    <= '0;
        resync_pending <= resync;
      end else begin
        if (frame_cycle != 2'd3) frame_cycle <= frame_cycle + 2'd1;
        if (resync)              resync_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- markers
  // A marker is taken in the cycle after its word, when the counter holds
  // the number of the frame that the word begins. A marker in the resync
  // word itself is not recorded, because it belongs to the numbering that
  // the resync ends.
  logic        marker_pending;
  logic [31:0] marker_frame;
  logic [31:0] marker_expected;
  logic        marker_recorded;

  always_ff @(posedge clk_capture) marker_expected <= marker_frame + orbit_length;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      marker_pending     <= 1'b0;
      marker_frame       <= '0;
      marker_recorded    <= 1'b0;
      marker_error_count <= '0;
    end else begin
      marker_pending <= timing_word_valid && timing_word[FRAME_ZERO_BIT] && !resync;

      if (resync) begin
        marker_recorded <= 1'b0;
      end else if (marker_pending) begin
        marker_frame    <= frame_number;
        marker_recorded <= 1'b1;
        if (marker_recorded && frame_number != marker_expected && marker_error_count != 16'hFFFF)
          marker_error_count <= marker_error_count + 16'd1;
      end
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
