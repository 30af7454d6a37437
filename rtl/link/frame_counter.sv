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
  // word only places the count after each lock. The first word after a lock
  // that falls in the last cycle of a frame loads bits 1:0 from its f. A
  // first word one cycle late with the f of the current frame keeps the
  // frame as it is, when the lock has moved the word one bit past the edge
  // of the capture cycle chosen at start-up (word_late). Any other first word
  // holds its frame at the last cycle up to four cycles after that word,
  // where the next word is due, so a realignment makes one frame 4 to 7
  // cycles long and never shortens one. The hold ends on time when the lock
  // falls, and no fall of the lock moves the boundary. The output slot
  // lookup then always sees a frame number that stays for at least four
  // cycles, and the Gray copy for the core at least three.
  logic [1:0] timing_frame;
  logic       late_allowed;
  logic       holding;
  logic [3:0] hold_timer;
  logic       resync;
  logic       resync_pending;

  assign timing_frame = l1t_pkg::word_frame(timing_word);
  assign resync       = word_valid && timing_word[RESYNC_BIT];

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
      .timing_locked     (locked),
      .timing_word_valid (timing_word_valid),
      .timing_frame      (timing_frame),
      .aligned           (aligned),
      .holding           (holding),
      .hold_end          (hold_timer[3]),
      .frame_cycle       (frame_cycle),
      .frame_low         (frame_number[1:0]),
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

  // next Gray code, low half from copy 3 and high half from copy 4
  logic [31:0] next_gray;
  logic [1:0]  gray_realign;

  always_comb begin
    if (resync_pending)
      next_gray = 32'd0;
    else begin
      next_gray[15:0]  = step_wraps[3]
                       ? {upper_next_gray[13:0], upper_next[0] ^ step_low[3][1], step_low[3][1] ^ step_low[3][0]}
                       : {upper_same_gray[13:0], frame_number[2] ^ step_low[3][1], step_low[3][1] ^ step_low[3][0]};
      next_gray[31:16] = step_wraps[4] ? upper_next_gray[29:14] : upper_same_gray[29:14];
    end
  end

  // A first word lands in place, one cycle late by the allowed bit, or
  // elsewhere, where it starts the hold
  logic word_in_place;
  logic word_credited;

  assign word_in_place = frame_cycle == 2'd3 && !holding;
  assign word_credited = late_allowed && frame_cycle == 2'd0 && !holding
                      && timing_frame == frame_number[1:0];

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      locked         <= 1'b0;
      late_allowed   <= 1'b0;
      frame_number   <= '0;
      frame_gray     <= '0;
      gray_realign   <= '0;
      frame_cycle    <= '0;
      aligned        <= 1'b0;
      holding        <= 1'b0;
      hold_timer     <= '0;
      resync_pending <= 1'b0;
    end else begin
      locked       <= timing_locked && !standby;
      late_allowed <= word_late;

      hold_timer <= {hold_timer[2:0], 1'b0};
      if (hold_timer[3]) holding <= 1'b0;

      if (!locked) begin
        aligned <= 1'b0;
      end else if (!aligned && word_valid) begin
        if (hold_timer[3] || word_in_place || word_credited) begin
          aligned <= 1'b1;
        end else if (!holding) begin
          holding       <= 1'b1;
          hold_timer[0] <= 1'b1;
        end
      end

      if (step[1]) frame_number[15:0]  <= next_frame[15:0];
      if (step[2]) frame_number[31:16] <= next_frame[31:16];

      gray_realign <= step_realign[4:3];

      if (step[3])              frame_gray[15:0]  <= next_gray[15:0];
      else if (gray_realign[0]) frame_gray[15:0]  <= frame_number[15:0] ^ frame_number[16:1];
      if (step[4])              frame_gray[31:16] <= next_gray[31:16];
      else if (gray_realign[1]) frame_gray[31:16] <= frame_number[31:16] ^ {1'b0, frame_number[31:17]};

      if (frame_last) begin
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
  input  logic       timing_locked,
  input  logic       timing_word_valid,
  // The late copies leave the f open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] timing_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       aligned,
  input  logic       holding,
  input  logic       hold_end,
  input  logic [1:0] frame_cycle,
  input  logic [1:0] frame_low,
  output logic       last,
  output logic       realign,
  output logic [1:0] next_low,
  output logic       wraps
);

  logic boundary;
  logic realigning;

  assign boundary   = (frame_cycle == 2'd3 && !holding) || hold_end;
  assign realigning = timing_locked && timing_word_valid && !aligned;
  assign realign    = boundary && realigning;

  if (LATE_REALIGN) begin : g_late
    assign last     = boundary && !realigning;
    assign next_low = frame_low + 2'd1;
  end else begin : g_now
    assign last     = boundary;
    assign next_low = realigning ? timing_frame : frame_low + 2'd1;
  end

  assign wraps = !(( next_low[1] && !frame_low[1]) ||
                   ( next_low[1] == frame_low[1] && next_low[0] && !frame_low[0]));

endmodule
/* verilator lint_on DECLFILENAME */
