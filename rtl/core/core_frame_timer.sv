// ============================================================================
// core_frame_timer.sv  Core frame number and band sequence
// ============================================================================

module core_frame_timer (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [31:0] board_frame_gray,
  output logic [31:0] frame,
  output logic [1:0]  band,
  output logic        running,
  output logic        renumbered
);

  // ---------------------------------------------------------------- synchronizer
  (* async_reg = "true" *) logic [31:0] gray_meta;
  (* async_reg = "true" *) logic [31:0] gray_sync;

  always_ff @(posedge clk_core) begin
    gray_meta <= board_frame_gray;
    gray_sync <= gray_meta;
  end

  // ---------------------------------------------------------------- step detect
  // A step counts only once both stages agree, because a resync moves many
  // Gray bits at once and one stage may then hold a mixture.
  logic [31:0] gray_seen;
  logic        primed;
  logic        settled;
  logic        step;
  logic [31:0] step_frame;

  assign settled = gray_sync == gray_meta;
  assign step    = primed && settled && gray_sync != gray_seen;

  always_comb begin
    automatic logic running_parity = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      running_parity ^= gray_sync[i];
      step_frame[i] = running_parity;
    end
  end

  // ---------------------------------------------------------------- step pipeline
  logic        step_decoded;
  logic        step_checked;
  logic [31:0] decoded_frame;
  logic [31:0] step_value;
  logic [31:0] step_value_plus_one;
  logic [31:0] step_value_plus_two;

  always_ff @(posedge clk_core) begin
    decoded_frame       <= step_frame;
    step_value          <= decoded_frame;
    step_value_plus_one <= decoded_frame + 32'd1;
    step_value_plus_two <= decoded_frame + 32'd2;
  end

  // ---------------------------------------------------------------- band and frame
  // The frame that follows is kept in its own register, and a renumbering is
  // applied one edge after its compare, so no adder or compare sits in front
  // of the frame register.
  logic        started;
  logic [31:0] frame_following;
  logic [31:0] frame_next;
  logic [1:0]  band_next;
  logic        late_step;
  logic        step_matches;
  logic        renumber_pending;
  logic [31:0] renumber_frame;
  logic [31:0] renumber_following;

  assign band_next = (band == 2'd2) ? 2'd0 : band + 2'd1;
  assign frame_next = (band == 2'd2) ? frame_following : frame;
  assign late_step  = band_next == 2'd0;

  always_comb begin
    if (band == 2'd2)
      step_matches = late_step ? step_value_plus_one == frame_following : step_value == frame_following;
    else
      step_matches = late_step ? step_value_plus_one == frame : step_value == frame;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      gray_seen          <= '0;
      primed             <= 1'b0;
      step_decoded       <= 1'b0;
      step_checked       <= 1'b0;
      started            <= 1'b0;
      running            <= 1'b0;
      renumbered         <= 1'b0;
      renumber_pending   <= 1'b0;
      renumber_frame     <= '0;
      renumber_following <= '0;
      band               <= 2'd0;
      frame              <= '0;
      frame_following    <= '0;
    end else begin
      step_decoded <= step;
      step_checked <= step_decoded;

      if (settled) begin
        gray_seen <= gray_sync;
        primed    <= 1'b1;
      end

      // The step is acted on two edges after it is seen, in band 2 of its
      // frame, so frame n + 1 begins on the third edge after the step to n.
      if (!started) begin
        if (step_checked) begin
          started         <= 1'b1;
          band            <= 2'd2;
          frame           <= step_value;
          frame_following <= step_value_plus_one;
        end
      end else begin
        band <= band_next;
        if (band == 2'd2)
          running <= 1'b1;

        // After a resync the frame number follows the board and the band
        // phase stays. A step seen one cycle early lands in band 2 of its
        // frame at the renumbering edge, otherwise in band 0 or 1 of the next.
        renumber_pending <= step_checked && !step_matches;
        if (band_next == 2'd1) begin
          renumber_frame     <= step_value;
          renumber_following <= step_value_plus_one;
        end else begin
          renumber_frame     <= step_value_plus_one;
          renumber_following <= step_value_plus_two;
        end

        if (renumber_pending) begin
          frame           <= renumber_frame;
          frame_following <= renumber_following;
        end else begin
          frame           <= frame_next;
          frame_following <= (band == 2'd2) ? frame_following + 32'd1 : frame_following;
        end
      end

      renumbered <= renumber_pending;
    end
  end

endmodule
