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
    .accept_word_valid   (accept_word_valid),
    .accept_word         (accept_word),
    .orbit_length        (orbit_length),
    .frame_number        (frame_number),
    .frame_gray          (),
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

  // ---------------------------------------------------------------- reach
  // The cases above must be reachable, or the proof says nothing
  always_comb begin
    cover (frame_last && begun_aligned && !timing_locked && locked_before);
    cover (frame_last && frame_length == 4'd6);
    cover (frame_last && begun_aligned && standby && standby_age == 5'd0);
  end

endmodule
