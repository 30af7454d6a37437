// ============================================================================
// frame_counter.sv  Board frame counter and timing word decode
// ============================================================================

module frame_counter (
  input  logic        clk_capture,
  input  logic        rst_capture,

  input  logic        standby,
  input  logic        word_late,
  input  logic        timing_locked,
  input  logic        timing_word_valid,
  input  logic [15:0] timing_word,
  input  logic [1:0]  timing_frame,
  input  logic        accept_word_valid,
  input  logic [15:0] accept_word,
  input  logic [31:0] orbit_length,

  output logic [31:0] frame_number,
  output logic [31:0] frame_gray,
  output logic [1:0]  frame_cycle,
  output logic        frame_last,
  output logic        realign,
  output logic        aligned,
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

  // ---------------------------------------------------------------- standby
  // On the standby clock the timing and accept lanes drift against the
  // board, so no word of either is taken there and the counter steps every
  // four cycles. The marker compare starts again after the return. The lock
  // is registered with the standby level folded in and qualifies the word
  // strobe only where it realigns. It is never late for a word, because the
  // receiver raises its word strobe a cycle after a take in the locked state.
  logic locked;
  logic word_valid;

  assign word_valid = timing_word_valid && !standby;

  // ---------------------------------------------------------------- boundary
  // The counter steps every four capture cycles on its own, and the timing
  // word only places the count after each lock. Without word_late the first
  // word after a lock must fall in the last cycle of a frame, where it loads
  // bits 1:0 from its f. Any other first word holds its frame at the last
  // cycle up to four cycles after that word, where the next word is due and
  // realigns. With word_late the lock has moved the word one bit past the
  // edge of the capture cycle chosen at start-up, so the frame must begin a
  // cycle before its word. A first word in cycle 0 of a frame with its own f
  // is then in place. Any other holds its frame up to three cycles after
  // that word and ends it there with the f that follows, so the next word
  // lands in cycle 0 of its frame. A realignment thus makes one frame 4 to 7
  // cycles long and never shortens one. The hold ends on time when the lock
  // falls, and no fall of the lock moves the boundary. The output slot
  // lookup then always sees a frame number that stays for at least four
  // cycles, and the Gray copy for the core at least three.
  //
  // Each boundary copy is one LUT level, so the frame ends, the lock terms
  // and the next low bits with their wrap are registered a cycle ahead. The
  // f comes registered from the timing receiver's frame check.
  logic       late_allowed;
  logic       holding;
  logic       late_hold;
  logic [3:0] hold_timer;
  logic       resync;
  logic       resync_pending;

  logic       frame_end;
  logic       plain_end;
  logic       late_end;
  logic       free_end;
  logic       armed;
  logic       late_armed;
  logic       word_realigns;
  logic [1:0] following_low;
  logic       following_wraps;

  assign resync = word_valid && timing_word[RESYNC_BIT];

  // The frame boundary is decoded in five copies, one for the control bits
  // and one for each half of the count and of its Gray copy. The boundary
  // otherwise reaches about seventy clock enables through one gate and
  // crosses the left side twice.
  localparam int COPIES = 5;

  logic [COPIES-1:0]      step;

  // Each copy feeds only its own registers, so some of its outputs stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COPIES-1:0]      step_realign;
  logic [COPIES-1:0][1:0] step_low;
  logic [COPIES-1:0]      step_wraps;
  /* verilator lint_on UNUSEDSIGNAL */

  // The Gray copies skip the realignment step and take the realigned number
  // from the count one cycle later. The f of the timing word then reaches
  // only the count, and the Gray register can sit near the core.
  for (genvar c = 0; c < COPIES; c++) begin : g_step
    frame_step_decode #(.LATE_REALIGN (c >= 3)) decode (
      .timing_word_valid (timing_word_valid),
      .timing_frame      (timing_frame),
      .frame_end         (frame_end),
      .hold_end          (hold_timer[3]),
      .free_end          (free_end),
      .late_end          (late_end),
      .armed             (armed),
      .late_armed        (late_armed),
      .word_realigns     (word_realigns),
      .frame_low         (frame_number[1:0]),
      .following_low     (following_low),
      .following_wraps   (following_wraps),
      .last              (step[c]),
      .realign           (step_realign[c]),
      .next_low          (step_low[c]),
      .wraps             (step_wraps[c])
    );
  end

  assign frame_last = step[0];

  // The frame begun at realignment may skip up to three numbers, so the
  // output slot read for it is not the one the next number would give.
  assign realign = step_realign[0];

  // The next number is the first one above the current with the new low
  // bits. The carry into the upper bits is added ahead, which holds because
  // the number stays for at least four cycles. The resync word begins its own
  // frame, and the frame after it is number 0.
  //
  // The Gray copies of both upper parts are formed ahead as well, and the
  // wrap test of the low bits is written out, because a compare mapped to
  // a carry chain sat in front of the Gray register.
  logic [29:0] upper_next;
  logic [29:0] upper_next_gray;
  logic [29:0] upper_same_gray;

  always_ff @(posedge clk_capture) begin
    upper_next      <= frame_number[31:2] + 30'd1;
    upper_next_gray <= upper_next ^ (upper_next >> 1);
    upper_same_gray <= frame_number[31:2] ^ (frame_number[31:2] >> 1);
  end

  // next count, low half from copy 1 and high half from copy 2
  logic [31:0] next_frame;

  always_comb begin
    if (resync_pending)
      next_frame = 32'd0;
    else begin
      next_frame[15:0]  = step_wraps[1] ? {upper_next[13:0], step_low[1]} : {frame_number[15:2], step_low[1]};
      next_frame[31:16] = step_wraps[2] ? upper_next[29:14] : frame_number[31:16];
    end
  end

  // The Gray copies step only where no word realigns, so their next code is
  // registered a cycle ahead from the count, which by then has held for three
  // cycles. A resync word in that cycle still counts.
  logic [31:0] next_gray;
  logic [1:0]  gray_realign;

  always_ff @(posedge clk_capture) begin
    if (resync_pending || resync)
      next_gray <= 32'd0;
    else if (following_wraps)
      next_gray <= {upper_next_gray, upper_next[0] ^ following_low[1], following_low[1] ^ following_low[0]};
    else
      next_gray <= {upper_same_gray, frame_number[2] ^ following_low[1], following_low[1] ^ following_low[0]};
  end

  // first word after a lock
  logic first_word;
  logic word_in_place;
  logic word_credited;
  logic word_placed;
  logic hold_start;
  logic late_start;

  assign first_word    = locked && !aligned && word_valid;
  assign word_in_place = frame_end && !late_allowed;
  assign word_credited = late_allowed && frame_cycle == 2'd0 && !holding
                      && timing_frame == frame_number[1:0];
  assign word_placed   = first_word && (plain_end || word_in_place || word_credited);
  assign hold_start    = first_word && !word_placed && !holding;
  assign late_start    = hold_start && late_allowed;

  // next state of the decode terms
  logic       locked_next;
  logic       aligned_next;
  logic       holding_next;
  logic       late_hold_next;
  logic [3:0] hold_timer_next;
  logic [1:0] frame_cycle_next;
  logic       frame_end_next;
  logic       plain_end_next;
  logic       armed_next;

  always_comb begin
    locked_next     = timing_locked && !standby;
    aligned_next    = locked && (aligned || word_placed);
    holding_next    = hold_start || (holding && !hold_timer[3]);
    late_hold_next  = late_start || (late_hold && !hold_timer[3]);
    hold_timer_next = late_start ? 4'b0010 : hold_start ? 4'b0001 : {hold_timer[2:0], 1'b0};

    if (frame_last)               frame_cycle_next = '0;
    else if (frame_cycle != 2'd3) frame_cycle_next = frame_cycle + 2'd1;
    else                          frame_cycle_next = frame_cycle;

    frame_end_next = frame_cycle_next == 2'd3 && !holding_next;
    plain_end_next = hold_timer_next[3] && !late_hold_next;
    armed_next     = locked_next && !aligned_next;
  end

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      locked          <= 1'b0;
      late_allowed    <= 1'b0;
      frame_number    <= '0;
      following_low   <= 2'd1;
      following_wraps <= 1'b0;
      frame_gray      <= '0;
      gray_realign    <= '0;
      frame_cycle     <= '0;
      aligned         <= 1'b0;
      holding         <= 1'b0;
      late_hold       <= 1'b0;
      hold_timer      <= '0;
      frame_end       <= 1'b0;
      plain_end       <= 1'b0;
      late_end        <= 1'b0;
      free_end        <= 1'b0;
      armed           <= 1'b0;
      late_armed      <= 1'b0;
      word_realigns   <= 1'b0;
      resync_pending  <= 1'b0;
    end else begin
      locked       <= locked_next;
      late_allowed <= word_late;
      aligned      <= aligned_next;
      holding      <= holding_next;
      late_hold    <= late_hold_next;
      hold_timer   <= hold_timer_next;
      frame_cycle  <= frame_cycle_next;

      frame_end     <= frame_end_next;
      plain_end     <= plain_end_next;
      late_end      <= hold_timer_next[3] && late_hold_next;
      free_end      <= frame_end_next || plain_end_next;
      armed         <= armed_next;
      late_armed    <= armed_next && word_late;
      word_realigns <= armed_next && ((frame_end_next && !word_late) || plain_end_next);

      if (step[1]) begin
        frame_number[15:0] <= next_frame[15:0];
        following_low      <= next_frame[1:0] + 2'd1;
        following_wraps    <= next_frame[1:0] == 2'd3;
      end else if (late_start) begin
        following_low      <= timing_frame + 2'd1;
        following_wraps    <= timing_frame + 2'd1 <= frame_number[1:0];
      end
      if (step[2]) frame_number[31:16] <= next_frame[31:16];

      gray_realign <= step_realign[4:3];

      if (step[3])              frame_gray[15:0]  <= next_gray[15:0];
      else if (gray_realign[0]) frame_gray[15:0]  <= frame_number[15:0] ^ frame_number[16:1];
      if (step[4])              frame_gray[31:16] <= next_gray[31:16];
      else if (gray_realign[1]) frame_gray[31:16] <= frame_number[31:16] ^ {1'b0, frame_number[31:17]};

      if (frame_last)  resync_pending <= resync;
      else if (resync) resync_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- markers
  // A marker is taken in the cycle after its word, when the counter holds
  // the number of the frame that the word begins. A marker in the resync
  // word itself is not recorded, because it belongs to the numbering that
  // the resync ends.
  //
  // The compare with the expected number is registered by byte and counted
  // a cycle later, to keep the 32-bit compare out of the count's enable.
  logic        marker_pending;
  logic [31:0] marker_frame;
  logic [31:0] marker_expected;
  logic        marker_recorded;
  logic [3:0]  marker_differs;
  logic        marker_checked;

  always_ff @(posedge clk_capture) begin
    marker_expected <= marker_frame + orbit_length;
    for (int b = 0; b < 4; b++)
      marker_differs[b] <= frame_number[8 * b +: 8] != marker_expected[8 * b +: 8];
  end

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      marker_pending     <= 1'b0;
      marker_frame       <= '0;
      marker_recorded    <= 1'b0;
      marker_checked     <= 1'b0;
      marker_error_count <= '0;
    end else begin
      marker_pending <= word_valid && timing_word[FRAME_ZERO_BIT] && !resync;
      marker_checked <= marker_pending && marker_recorded && !resync;

      if (resync || standby) begin
        marker_recorded <= 1'b0;
      end else if (marker_pending) begin
        marker_frame    <= frame_number;
        marker_recorded <= 1'b1;
      end

      if (marker_checked && marker_differs != '0 && marker_error_count != 16'hFFFF)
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
      board_reset_request <= word_valid && timing_word[BOARD_RESET_BIT];
      retrain_all_request <= word_valid && timing_word[RETRAIN_BIT];
      accept_valid        <= accept_word_valid && !standby && accept_word[ACCEPT_BIT];
      if (accept_word_valid && !standby && accept_word[ACCEPT_BIT]) begin
        accept_type  <= accept_word[12:10];
        accept_frame <= accept_word[9:0];
      end
    end
  end

endmodule

// ---------------------------------------------------------------- boundary copy
// Frame boundary decode kept whole, so that synthesis cannot merge the copies.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module frame_step_decode #(
  parameter bit LATE_REALIGN = 1'b0
) (
  input  logic       timing_word_valid,
  // The late copies use only the frame ends and the lock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] timing_frame,
  input  logic       frame_end,
  input  logic       hold_end,
  input  logic       free_end,
  input  logic       late_armed,
  input  logic [1:0] frame_low,
  input  logic [1:0] following_low,
  input  logic       following_wraps,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       late_end,
  input  logic       armed,
  input  logic       word_realigns,
  output logic       last,
  output logic       realign,
  output logic [1:0] next_low,
  output logic       wraps
);

  logic realigning;

  // A late first word in the last cycle of a frame does not end it
  assign realigning = armed && timing_word_valid;
  assign realign    = late_end || (timing_word_valid && word_realigns);

  // The next number wraps its low bits when they do not rise
  if (LATE_REALIGN) begin : g_late
    assign last     = free_end && !realigning;
    assign next_low = '0;
    assign wraps    = 1'b0;
  end else begin : g_now
    assign last     = (frame_end && !(late_armed && timing_word_valid)) || hold_end;
    assign next_low = realigning ? timing_frame : following_low;
    assign wraps    = realigning ? timing_frame <= frame_low : following_wraps;
  end

endmodule
/* verilator lint_on DECLFILENAME */
