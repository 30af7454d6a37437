// ============================================================================
// link_group_tb.sv  Receivers sharing one scan engine, lost together
// ============================================================================

`timescale 1ns / 1ps

module link_group_tb;

  import l1t_pkg::*;

  localparam int  LANES            = 3;
  localparam real REFERENCE_PERIOD = 7.874;
  localparam real BIT_TIME         = REFERENCE_PERIOD / 4.0;
  localparam real FRAME_TIME       = 4.0 * REFERENCE_PERIOD;
  localparam int  RELOCK_LIMIT     = 1000;

  // The top-level scenarios give the start-up 1,024 frames, of which the
  // PLL lock and the start sequencer take about 70 and the first slot read
  // a few more.
  localparam int  START_LIMIT      = 900;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic reference = 1'b0;
  logic clk_vco_edge;
  logic clk_edge;
  logic clk_capture;
  logic clk_control;
  logic pll_lock;

  initial forever #(REFERENCE_PERIOD / 2.0) reference = ~reference;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (2),
    .CLKOP_DIV     (3),
    .CLKOS_DIV     (8),
    .CLKOS2_DIV    (12),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP")
  ) pll (
    .CLKI (reference), .CLKFB (clk_vco_edge),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_vco_edge), .CLKOS (), .CLKOS2 (clk_control), .CLKOS3 (), .LOCK (pll_lock),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  ECLKSYNCB edge_sync (.ECLKI (clk_vco_edge), .STOP (1'b0), .ECLKO (clk_edge));

  logic divider_slip;
  logic capture_hold;

  CLKDIVF #(.DIV ("2.0")) divider (
    .CLKI (clk_edge), .RST (!pll_lock), .ALIGNWD (divider_slip), .CDIVX (clk_capture)
  );

  logic rst_capture;
  logic rst_board = 1'b1;

  cdc_reset_sync capture_reset (.clk (clk_capture), .rst_async (rst_board || capture_hold), .rst (rst_capture));

  // ---------------------------------------------------------------- capture phase
  // With +phase_slip=1 the start-up slips the divider once the timing
  // receiver locks, as the image does for a timing word that ends in the
  // first half of a capture cycle, and the group trains again.
  bit   phase_slip = 1'b0;
  logic timing_locked;
  logic slipped;

  capture_phase_align align (
    .clk_sequencer      (clk_control),
    .clocks_ready       (!rst_board),
    .timing_locked      (timing_locked),
    .word_in_first_half (phase_slip && !slipped),
    .word_at_cycle_end  (1'b0),
    .divider_slip       (divider_slip),
    .capture_hold       (capture_hold),
    .slipped            (slipped),
    .start_at_cycle_end ()
  );

  // ==========================================================================
  // Serial sources, one per lane with its own skew
  // ==========================================================================

  logic [LANES-1:0]    lane    = '0;
  bit   [LANES-1:0]    noise   = '0;
  real                 skew [LANES];
  int unsigned         source_frame = 0;
  logic [13:0] sent_payload [16][LANES];
  bit          sent_noisy   [16][LANES];

  initial begin : source_process
    real         start;
    real         target;
    logic [15:0] line_word [LANES];
    bit          noisy     [LANES];

    @(posedge reference);
    start = $realtime + 4.0 * REFERENCE_PERIOD;
    forever begin
      for (int n = 0; n < LANES; n++) begin
        sent_payload[source_frame % 16][n] = 14'($urandom);
        line_word[n] = make_word(sent_payload[source_frame % 16][n], 2'(source_frame));
        noisy[n]     = 1'b0;
      end
      for (int i = 15; i >= 0; i--) begin
        for (int n = 0; n < LANES; n++) begin
          target = start + (16.0 * source_frame + 15 - i) * BIT_TIME + skew[n];
          if (target > $realtime) #(target - $realtime);
          lane[n] = noise[n] ? 1'($urandom) : line_word[n][i];
          if (noise[n]) noisy[n] = 1'b1;
        end
      end
      for (int n = 0; n < LANES; n++) sent_noisy[source_frame % 16][n] = noisy[n];
      source_frame = source_frame + 1;
    end
  end

  // ==========================================================================
  // Receivers
  // ==========================================================================

  logic [LANES-1:0]            retrain_request = '0;
  logic [LANES-1:0]            locked;
  logic [LANES-1:0][3:0][13:0] slot_payload;
  logic [LANES-1:0][1:0]       last_slot_gray;
  logic [LANES-1:0][7:0]       check_error_count;
  logic [LANES-1:0][7:0]       loss_count;
  logic [LANES-1:0][7:0]       retrain_count;
  logic [LANES-1:0][6:0]       delay_tap;
  logic [LANES-1:0][3:0]       bit_offset;

  link_receiver_group #(.LANES (LANES)) receivers (
    .clk_edge          ({LANES{clk_edge}}),
    .clk_capture       (clk_capture),
    .rst_capture       (rst_capture),
    .lane              (lane),
    .retrain_request   (retrain_request),
    .locked            (locked),
    .slot_payload      (slot_payload),
    .last_slot_gray    (last_slot_gray),
    .word_valid        (),
    .word              (),
    .word_frame        (),
    .check_error_count (check_error_count),
    .loss_count        (loss_count),
    .retrain_count     (retrain_count),
    .delay_tap         (delay_tap),
    .bit_offset        (bit_offset)
  );

  // Lane 0 doubles as the timing pair. Every output is connected, because
  // Icarus writes no code for an open vector output assigned in a reset.
  logic [3:0][13:0] timing_slot_payload;
  logic [1:0]       timing_last_slot_gray;
  logic             timing_word_valid;
  logic [15:0]      timing_word;
  logic [1:0]       timing_word_frame;
  logic [7:0]       timing_check_errors;
  logic [7:0]       timing_loss_count;
  logic [7:0]       timing_retrain_count;
  logic [6:0]       timing_delay_tap;
  logic [3:0]       timing_bit_offset;

  link_receiver #(.TIMING_LANE (1'b1)) timing_receiver (
    .clk_edge          (clk_edge),
    .clk_capture       (clk_capture),
    .rst_capture       (rst_capture),
    .lane              (lane[0]),
    .retrain_request   (1'b0),
    .locked            (timing_locked),
    .slot_payload      (timing_slot_payload),
    .last_slot_gray    (timing_last_slot_gray),
    .word_valid        (timing_word_valid),
    .word              (timing_word),
    .word_frame        (timing_word_frame),
    .check_error_count (timing_check_errors),
    .loss_count        (timing_loss_count),
    .retrain_count     (timing_retrain_count),
    .delay_tap         (timing_delay_tap),
    .bit_offset        (timing_bit_offset)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures = 0;
  real worst    = 0.0;

  // Every lock lands within 15 taps of the first lock's tap, modulo one bit
  // time. An eye cut by the end of the scan range moves the centre by up to
  // 14 taps, and an eye cut short by a lane that came back mid-scan by up to
  // half an eye.
  localparam real UI_TAPS = BIT_TIME / 0.025;

  int  first_tap [LANES];
  bit  tap_known [LANES];
  int  tap_misses = 0;

  task automatic check_tap(input int n);
    real offset;
    if (!tap_known[n]) begin
      first_tap[n] = delay_tap[n];
      tap_known[n] = 1'b1;
    end else begin
      offset = real'(int'(delay_tap[n]) - first_tap[n]);
      while (offset > UI_TAPS / 2.0)  offset -= UI_TAPS;
      while (offset < -UI_TAPS / 2.0) offset += UI_TAPS;
      if (offset > 15.0 || offset < -15.0) begin
        tap_misses++;
        $display("tap miss: lane %0d locked at tap %0d, first at %0d", n, delay_tap[n], first_tap[n]);
      end
    end
  endtask

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.1f us: %s", $realtime / 1000.0, message);
  endtask

  // A locked lane's newest slot holds the payload sent on its lane with that
  // f. A word with any noise in it may pass the check, so it is not compared.
  int slot_checks = 0;
  int slot_misses = 0;
  logic [LANES*2-1:0] gray_before = '0;

  // Flat copies, indexed by part-selects that every simulator accepts
  logic [LANES*56-1:0] slot_flat;
  logic [LANES*2-1:0]  gray_flat;

  assign slot_flat = slot_payload;
  assign gray_flat = last_slot_gray;

  always @(posedge clk_capture) begin
    for (int n = 0; n < LANES; n++) begin
      if (locked[n] && gray_flat[2 * n +: 2] != gray_before[2 * n +: 2]) begin
        logic [1:0]  gray;
        logic [1:0]  index;
        logic [13:0] held;
        bit          found;
        gray  = gray_flat[2 * n +: 2];
        index = {gray[1], ^gray};
        held  = slot_flat[(4 * n + index) * 14 +: 14];
        found = 1'b0;
        for (int d = 1; d <= 4; d++) begin
          int unsigned m;
          m = source_frame - d;
          if (2'(m) == index && (sent_payload[m % 16][n] == held || sent_noisy[m % 16][n]))
            found = 1'b1;
        end
        slot_checks++;
        if (!found) begin
          slot_misses++;
          $display("slot miss %0.1f us: lane %0d slot %0d holds %h", $realtime / 1000.0, n, index, held);
        end
      end
    end
    gray_before <= gray_flat;
  end

  // Frames from the start until every listed lane is locked, each lane timed alone
  task automatic time_locks(input string label, input logic [LANES-1:0] lanes, input int limit = RELOCK_LIMIT,
                            input real since = -1.0);
    real begun;
    real taken [LANES];
    logic [LANES-1:0] done;
    begun = since < 0.0 ? $realtime : since;
    done  = ~lanes;
    while (done != '1 && $realtime - begun < 2.0 * RELOCK_LIMIT * FRAME_TIME) begin
      @(posedge clk_capture);
      for (int n = 0; n < LANES; n++) begin
        if (!done[n] && locked[n]) begin
          done[n]  = 1'b1;
          taken[n] = ($realtime - begun) / FRAME_TIME;
          check_tap(n);
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      if (lanes[n]) begin
        if (!done[n]) begin
          fail($sformatf("%s: lane %0d not locked within %0d frames", label, n, 2 * RELOCK_LIMIT));
        end else begin
          $display("%-30s lane %0d locked after %6.1f frames, tap %3d, offset %2d",
                   label, n, taken[n], delay_tap[n], bit_offset[n]);
          if (taken[n] > worst) worst = taken[n];
          if (taken[n] > limit)
            fail($sformatf("%s: lane %0d took %0.1f frames, limit %0d", label, n, taken[n], limit));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin : test_sequence
    int seed;
    int value;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    value = seed;
    void'($urandom(value));
    for (int n = 0; n < LANES; n++) skew[n] = ($urandom % 8000) / 1000.0 * BIT_TIME;
    $display("seed %0d, skews %0.3f %0.3f %0.3f ns", seed, skew[0], skew[1], skew[2]);

    // Every lane of the group starts at once at reset. A start with a phase
    // slip is timed from the first release, and the second reset is awaited
    // first, because the lanes locked before it are lost in it.
    if ($value$plusargs("phase_slip=%d", value)) phase_slip = value != 0;
    wait (pll_lock);
    repeat (8) @(posedge clk_capture);
    rst_board = 1'b0;
    wait (!rst_capture);
    if (phase_slip) begin
      real released;
      released = $realtime;
      wait (capture_hold);
      wait (!capture_hold && !rst_capture);
      $display("phase slip ended %0.1f frames after the first release", ($realtime - released) / FRAME_TIME);
      time_locks("from reset with a phase slip", '1, START_LIMIT, released);
    end else begin
      time_locks("from reset", '1);
    end

    // Every lane lost at once, valid words again after 10 frames
    #(100.0 * FRAME_TIME);
    noise = '1;
    #(10.0 * FRAME_TIME);
    noise = '0;
    time_locks("all lanes lost and back", '1);

    // Every lane dead for longer than a scan, back at once mid-scan
    for (int trial = 0; trial < 4; trial++) begin
      #(100.0 * FRAME_TIME);
      noise = '1;
      #((400.0 + $urandom % 400) * FRAME_TIME);
      noise = '0;
      time_locks("all lanes back after 400+", '1);
    end

    // Retrain of every lane by request
    #(100.0 * FRAME_TIME);
    retrain_request = '1;
    #(2.0 * FRAME_TIME);
    retrain_request = '0;
    time_locks("retrain of every lane", '1);

    // A dead lane takes its turns but never holds the engine
    #(100.0 * FRAME_TIME);
    noise[0] = 1'b1;
    retrain_request = '1;
    #(2.0 * FRAME_TIME);
    retrain_request = '0;
    time_locks("retrain beside a dead lane", 3'b110);
    if (locked[0]) fail("dead lane locked");
    noise[0] = 1'b0;
    time_locks("dead lane back", 3'b001);

    #(100.0 * FRAME_TIME);
    $display("worst lock %0.1f frames, slot checks %0d, slot misses %0d, tap misses %0d, retrains %0d %0d %0d",
             worst, slot_checks, slot_misses, tap_misses, retrain_count[0], retrain_count[1], retrain_count[2]);
    if (tap_misses != 0) fail("lock away from the eye centre");
    if (slot_checks < 1000) fail("too few slot writes checked");
    if (slot_misses != 0) fail("slot contents differ from the source");
    if (failures != 0) $fatal(1, "link_group_tb: %0d failures", failures);
    $display("link_group_tb: pass");
    $finish;
  end

  initial begin
    #(30000.0 * FRAME_TIME);
    $fatal(1, "link_group_tb: time-out");
  end

endmodule
