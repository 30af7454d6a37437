// ============================================================================
// frame_counter_props.sv  Frame length properties of the board frame counter
// ============================================================================

module frame_counter_props (
  input  logic        clk_capture,
  input  logic        standby,
  input  logic        word_late,
  input  logic        timing_locked,
  input  logic        timing_word_valid,
  input  logic [15:0] timing_word,
  input  logic        accept_word_valid,
  input  logic [15:0] accept_word,
  input  logic [31:0] orbit_length
);

  logic        rst_capture = 1'b1;
  logic [31:0] frame_number;
  logic [31:0] frame_gray;
  logic [1:0]  frame_cycle;
  logic        frame_last;
  logic        aligned;

  always_ff @(posedge clk_capture) rst_capture <= 1'b0;

  frame_counter counter (
    .clk_capture         (clk_capture),
    .rst_capture         (rst_capture),
    .standby             (standby),
    .word_late           (word_late),
    .timing_locked       (timing_locked),
    .timing_word_valid   (timing_word_valid),
    .timing_word         (timing_word),
    .timing_frame        (l1t_pkg::word_frame(timing_word)),
    .accept_word_valid   (accept_word_valid),
    .accept_word         (accept_word),
    .orbit_length        (orbit_length),
    .frame_number        (frame_number),
    .frame_gray          (frame_gray),
    .frame_cycle         (frame_cycle),
    .frame_last          (frame_last),
    .realign             (),
    .aligned             (aligned),
    .marker_error_count  (),
    .board_reset_request (),
    .retrain_all_request (),
    .accept_valid        (),
    .accept_type         (),
    .accept_frame        ()
  );

  // ---------------------------------------------------------------- timing receiver
  // The receiver raises its word strobe only in the cycle after a take in the
  // locked state, and while it stays locked it takes every fourth cycle. A
  // lock and the standby level each hold for at least 8 cycles once they
  // change, far less than a scan and the 32 words that a lock needs.
  logic       locked_before = 1'b0;
  logic [2:0] since_word    = 3'd7;
  logic       word_seen     = 1'b0;
  logic [4:0] lock_age      = '0;
  logic [4:0] standby_age   = '0;
  logic       standby_before = 1'b0;

  always_ff @(posedge clk_capture) begin
    locked_before  <= timing_locked;
    standby_before <= standby;

    if (timing_locked != locked_before) lock_age <= '0;
    else if (lock_age != '1)            lock_age <= lock_age + 5'd1;

    if (standby != standby_before)  standby_age <= '0;
    else if (standby_age != '1)     standby_age <= standby_age + 5'd1;

    if (!timing_locked)         word_seen <= 1'b0;
    else if (timing_word_valid) word_seen <= 1'b1;

    if (timing_word_valid)     since_word <= 3'd0;
    else if (since_word != '1) since_word <= since_word + 3'd1;
  end

  always_comb begin
    if (timing_word_valid) assume (locked_before);
    if (timing_locked != locked_before) assume (lock_age >= 5'd8);
    if (standby != standby_before)      assume (standby_age >= 5'd8);
    if (timing_locked && locked_before && word_seen && since_word == 3'd3)
      assume (timing_word_valid);
    if (word_seen && since_word < 3'd3) assume (!timing_word_valid);
  end

  // ---------------------------------------------------------------- frame length
  // Every frame lasts 4 to 7 cycles, and a frame begun while the counter is
  // aligned lasts exactly 4, whatever the lock and the standby level do.
  logic [3:0] frame_length   = '0;
  logic       first_frame    = 1'b1;
  logic       begun_aligned  = 1'b0;

  always_ff @(posedge clk_capture) begin
    if (rst_capture) begin
      frame_length <= '0;
      first_frame  <= 1'b1;
    end else if (frame_last) begin
      frame_length  <= '0;
      first_frame   <= 1'b0;
      begun_aligned <= aligned;
    end else if (frame_length != '1) begin
      frame_length <= frame_length + 4'd1;
    end
  end

  always_comb begin
    if (!rst_capture && !first_frame) begin
      assert (frame_length < 4'd7);
      if (frame_last) assert (frame_length >= 4'd3);
      if (frame_last && begun_aligned) assert (frame_length == 4'd3);
      if (begun_aligned) assert (frame_length <= 4'd3);
    end
  end

  // ---------------------------------------------------------------- placement
  // With consecutive f in the timing words, no resync and word_late steady
  // through each lock, the counter takes the second word of a lock at the
  // latest, wherever it stood against the first. From then on a word ends
  // the frame before the one it begins, or with word_late it falls in the
  // first cycle of its own frame.
`ifdef PLACEMENT
  logic       locked_counter = 1'b0;
  logic       late_before    = 1'b0;
  logic [1:0] word_f         = '0;
  logic [1:0] last_f         = '0;
  logic [1:0] lock_words     = '0;

  assign word_f = l1t_pkg::word_frame(timing_word);

  always_ff @(posedge clk_capture) begin
    locked_counter <= timing_locked && !standby && !rst_capture;
    late_before    <= word_late && !rst_capture;

    if (timing_word_valid) last_f <= word_f;

    if (!locked_counter)                                      lock_words <= '0;
    else if (timing_word_valid && !standby && lock_words != '1) lock_words <= lock_words + 2'd1;
  end

  always_comb begin
    assume (!timing_word[12]);
    if (locked_before) assume (word_late == late_before);
    if (timing_word_valid && word_seen) assume (word_f == last_f + 2'd1);

    // what the counter must hold for the above to be inductive
    if (!rst_capture) begin
      assert (counter.locked == locked_counter && counter.late_allowed == late_before);
      assert (counter.armed == (locked_counter && !aligned));
      assert (counter.late_armed == (counter.armed && late_before));
      assert (counter.word_realigns == (counter.armed && (counter.plain_end || (counter.frame_end && !late_before))));
      assert (counter.free_end == (counter.frame_end || counter.plain_end));
      assert (counter.frame_end == (frame_cycle == 2'd3 && !counter.holding));
      assert (counter.plain_end == (counter.hold_timer[3] && !counter.late_hold));
      assert (counter.late_end == (counter.hold_timer[3] && counter.late_hold));
      assert (counter.holding == (counter.hold_timer != '0) && (counter.hold_timer & (counter.hold_timer - 4'd1)) == '0);
      if (counter.late_hold) assert (counter.holding && !counter.hold_timer[0]);
      if (!counter.late_hold) assert (counter.following_low == frame_number[1:0] + 2'd1);
      assert (counter.following_wraps == (counter.following_low <= frame_number[1:0]));
      if (locked_counter && lock_words != '0) assert (word_seen && since_word <= 3'd3);
      if (aligned && locked_counter) assert (lock_words != '0);
    end

    if (!rst_capture && locked_counter && lock_words == 2'd1 && !aligned) begin
      if (!late_before)
        assert (counter.holding && !counter.late_hold && counter.hold_timer == 4'd1 << since_word);
      else if (since_word <= 3'd2)
        assert (counter.holding && counter.late_hold && counter.hold_timer == 4'd2 << since_word
                && counter.following_low == last_f + 2'd1);
      else
        assert (!counter.holding && frame_cycle == 2'd0 && frame_number[1:0] == last_f + 2'd1);
    end

    if (!rst_capture && locked_counter && aligned && lock_words != '0) begin
      assert (!counter.holding && !counter.resync_pending);
      if (!late_before)
        assert (frame_cycle == since_word[1:0] && frame_number[1:0] == last_f);
      else
        assert (frame_cycle == since_word[1:0] + 2'd1
                && frame_number[1:0] == last_f + (since_word == 3'd3 ? 2'd1 : 2'd0));
    end

    if (!rst_capture && locked_counter && lock_words >= 2'd2) assert (aligned);
    if (!rst_capture && locked_counter && aligned && timing_word_valid && !standby) begin
      if (late_before) assert (frame_cycle == 2'd0 && frame_number[1:0] == word_f);
      else             assert (frame_cycle == 2'd3 && frame_number[1:0] + 2'd1 == word_f);
    end
  end

  // a late first word in each cycle of a frame, and one in place
  always_comb begin
    for (int c = 0; c < 4; c++)
      cover (counter.late_start && frame_cycle == 2'(c));
    cover (counter.first_word && counter.word_credited && lock_words == 2'd1);
    cover (counter.first_word && counter.word_credited && lock_words == 2'd0);
  end
`endif

  // ---------------------------------------------------------------- Gray copy
  // The Gray copy follows the count in the same cycle, or one cycle later
  // after a realignment
  logic [31:0] number_before = '0;

  always_ff @(posedge clk_capture) number_before <= frame_number;

  always_comb
    if (!rst_capture && frame_number == number_before)
      assert (frame_gray == (frame_number ^ (frame_number >> 1)));

  // ---------------------------------------------------------------- reach
  // The cases above must be reachable, or the proof says nothing
  always_comb begin
    cover (frame_last && begun_aligned && !timing_locked && locked_before);
    cover (frame_last && frame_length == 4'd6);
    cover (frame_last && begun_aligned && standby && standby_age == 5'd0);
  end

endmodule
