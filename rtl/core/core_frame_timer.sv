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
  logic [31:0] step_value_plus_one;
  logic [31:0] step_value_plus_two;

  always_ff @(posedge clk_core) begin
    decoded_frame       <= step_frame;
    step_value_plus_one <= decoded_frame + 32'd1;
    step_value_plus_two <= decoded_frame + 32'd2;
  end

  // ---------------------------------------------------------------- band and frame
  // Core frame n begins on the edge that first sampled board frame n, up to
  // 1/3 of a frame after the counter steps, so the slot read at the end of
  // band 0 of core frame n + 2 falls 2.33 to 2.67 frames after board frame n.
  // A step decoded in band 0 only sets the number, which is all a resync
  // needs, and one decoded in band 1 restarts the phase after a capture
  // realignment.
  //
  // A step decoded in band 2 keeps the phase and only sets the number, so the
  // read may fall up to 3.0 frames after board frame n. This holds the phase
  // when the synchronizer resolves a coincident edge pair either way.
  logic        started;
  logic [31:0] frame_following;
  logic [1:0]  band_next;
  logic        step_early;

  assign band_next  = (band == 2'd2) ? 2'd0 : band + 2'd1;
  assign step_early = band == 2'd2;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      gray_seen       <= '0;
      primed          <= 1'b0;
      step_decoded    <= 1'b0;
      step_checked    <= 1'b0;
      started         <= 1'b0;
      running         <= 1'b0;
      renumbered      <= 1'b0;
      band            <= 2'd0;
      frame           <= '0;
      frame_following <= '0;
    end else begin
      step_decoded <= step;
      step_checked <= step_decoded;

      if (settled) begin
        gray_seen <= gray_sync;
        primed    <= 1'b1;
      end

      // First step after reset: band 2 of the stepped frame, not yet running,
      // so that the table load of band 2 comes ahead of the first slot read.
      // This path adds an increment behind the Gray decode and is used only
      // once after each reset.
      if (!started) begin
        if (step) begin
          started         <= 1'b1;
          band            <= 2'd2;
          frame           <= step_frame;
          frame_following <= step_frame + 32'd1;
        end
      end else begin
        if (band == 2'd2)
          running <= 1'b1;

        if (step_checked) begin
          band            <= step_early ? 2'd0 : 2'd1;
          frame           <= step_value_plus_one;
          frame_following <= step_value_plus_two;
        end else begin
          band <= band_next;
          if (band == 2'd2) begin
            frame           <= frame_following;
            frame_following <= frame_following + 32'd1;
          end
        end
      end

      // Status only: set when a step changed the number or the phase
      if (started && step_checked) begin
        if (step_early)
          renumbered <= step_value_plus_one != frame_following;
        else
          renumbered <= band != 2'd0 || step_value_plus_one != frame;
      end else begin
        renumbered <= 1'b0;
      end
    end
  end

endmodule
