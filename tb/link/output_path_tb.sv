// ============================================================================
// output_path_tb.sv  Timing words, frame counter and output lanes in loopback
// ============================================================================

`timescale 1ns / 1ps

module output_path_tb;

  import l1t_pkg::*;

  localparam real REFERENCE_PERIOD = 7.874;
  localparam real BIT_TIME         = REFERENCE_PERIOD / 4.0;
  localparam real FRAME_TIME       = 4.0 * REFERENCE_PERIOD;
  localparam int  ORBIT            = 22;
  localparam int  SKIPPED          = 7;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic reference = 1'b0;
  logic clk_vco_edge;
  logic clk_edge;
  logic clk_capture;
  logic clk_core;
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
    .CLKOP (clk_vco_edge), .CLKOS (clk_core), .CLKOS2 (), .CLKOS3 (), .LOCK (pll_lock),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  ECLKSYNCB edge_sync (.ECLKI (clk_vco_edge), .STOP (1'b0), .ECLKO (clk_edge));

  CLKDIVF #(.DIV ("2.0")) divider (
    .CLKI (clk_edge), .RST (!pll_lock), .ALIGNWD (1'b0), .CDIVX (clk_capture)
  );

  logic rst_board = 1'b1;
  logic rst_capture;
  logic rst_core;

  // Reset is released only after some divided clock edges, so the reset
  // synchronizers see it asserted while clocked.
  initial begin
    wait (pll_lock);
    repeat (8) @(posedge clk_capture);
    rst_board = 1'b0;
  end

  cdc_reset_sync capture_reset (.clk (clk_capture), .rst_async (rst_board), .rst (rst_capture));
  cdc_reset_sync core_reset    (.clk (clk_core),    .rst_async (rst_board), .rst (rst_core));

  // ==========================================================================
  // Timing and accept sources
  // ==========================================================================

  logic        timing_lane = 1'b0;
  logic        accept_lane = 1'b0;
  int unsigned machine_frame = 0;
  int          resync_at     = -1;
  int          marker_shift  = 0;
  int          accept_at     = -1;
  int          command_at    = -1;
  real         source_shift  = 0.0;

  function automatic logic [13:0] timing_payload(input int unsigned n);
    logic [13:0] payload;
    payload = '0;
    payload[13] = n != 0 && (n + marker_shift) % ORBIT == 0;
    payload[12] = int'(n) == resync_at;
    payload[11] = int'(n) == command_at;
    payload[10] = int'(n) == command_at;
    return payload;
  endfunction

  // The line time counts words sent, so a resync renumbers the frames
  // without moving the bits.
  initial begin : source_process
    real         start;
    real         target;
    logic [15:0] timing_word;
    logic [15:0] accept_word;
    longint      words_sent;
    words_sent = 0;
    @(posedge reference);
    start = $realtime + 1.37;
    forever begin
      timing_word = make_word(timing_payload(machine_frame), 2'(machine_frame));
      accept_word = make_word(int'(machine_frame) == accept_at ? {1'b1, 3'd5, 10'h155} : 14'h0,
                              2'(machine_frame));
      for (int i = 15; i >= 0; i--) begin
        target = start + (16.0 * words_sent + 15 - i) * BIT_TIME + source_shift;
        if (target > $realtime) #(target - $realtime);
        timing_lane = timing_word[i];
        accept_lane = accept_word[i];
      end
      words_sent++;
      machine_frame = (int'(machine_frame) == resync_at) ? 0 : machine_frame + 1;
      if (machine_frame == 0) resync_at = -1;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        timing_locked, accept_locked;
  logic        timing_valid,  accept_valid_word;
  logic [15:0] timing_word,   accept_word;
  logic [1:0]  timing_frame;

  link_receiver #(.TIMING_LANE (1'b1)) timing_receiver (
    .clk_edge (clk_edge), .clk_capture (clk_capture), .rst_capture (rst_capture),
    .lane (timing_lane), .retrain_request (1'b0), .locked (timing_locked),
    .slot_payload (), .last_slot_gray (), .word_valid (timing_valid), .word (timing_word),
    .word_frame (timing_frame), .check_error_count (), .loss_count (), .retrain_count (),
    .delay_tap (), .bit_offset ()
  );

  link_receiver #(.TIMING_LANE (1'b1)) accept_receiver (
    .clk_edge (clk_edge), .clk_capture (clk_capture), .rst_capture (rst_capture),
    .lane (accept_lane), .retrain_request (1'b0), .locked (accept_locked),
    .slot_payload (), .last_slot_gray (), .word_valid (accept_valid_word), .word (accept_word),
    .word_frame (), .check_error_count (), .loss_count (), .retrain_count (),
    .delay_tap (), .bit_offset ()
  );

  logic [31:0] frame_number;
  logic [31:0] frame_gray;
  logic [1:0]  frame_cycle;
  logic        frame_last;
  logic        realign;
  logic [15:0] marker_error_count;
  logic        board_reset_request;
  logic        retrain_all_request;
  logic        accept_valid;
  logic [2:0]  accept_type;
  logic [9:0]  accept_frame;

  frame_counter counter (
    .clk_capture         (clk_capture),
    .rst_capture         (rst_capture),
    .standby             (1'b0),
    .word_late           (1'b0),
    .timing_locked       (timing_locked),
    .timing_word_valid   (timing_valid),
    .timing_word         (timing_word),
    .timing_frame        (timing_frame),
    .accept_word_valid   (accept_valid_word),
    .accept_word         (accept_word),
    .orbit_length        (32'(ORBIT)),
    .frame_number        (frame_number),
    .frame_gray          (frame_gray),
    .frame_cycle         (frame_cycle),
    .frame_last          (frame_last),
    .realign             (realign),
    .aligned             (),
    .marker_error_count  (marker_error_count),
    .board_reset_request (board_reset_request),
    .retrain_all_request (retrain_all_request),
    .accept_valid        (accept_valid),
    .accept_type         (accept_type),
    .accept_frame        (accept_frame)
  );

  // ---------------------------------------------------------------- core side
  // The core writes the decision for output frame m three frames ahead,
  // leaving out every SKIPPED-th frame.
  logic [31:0]      core_frame;
  logic [31:0]      core_frame_seen = '0;
  logic             core_write      = 1'b0;
  logic [31:0]      core_tag;
  logic [3:0][13:0] core_payload;

  cdc_gray_sync #(.WIDTH (32)) frame_crossing (
    .clk (clk_core), .rst (rst_core), .gray_in (frame_gray), .gray_out (), .binary_out (core_frame)
  );

  function automatic logic [3:0][13:0] decision_for(input logic [31:0] m);
    return {14'(m * 3 + 1), 14'(m * 5 + 2), m[13:0], {m[4:0], 5'b0, 1'b1, 3'd3}};
  endfunction

  always @(posedge clk_core) begin
    core_write <= 1'b0;
    if (!rst_core && core_frame != core_frame_seen) begin
      core_frame_seen <= core_frame;
      if ((core_frame + 3) % SKIPPED != 0) begin
        core_write   <= 1'b1;
        core_tag     <= core_frame + 3;
        core_payload <= decision_for(core_frame + 3);
      end
    end
  end

  logic             force_idle = 1'b0;
  logic [3:0][13:0] lane_payload;
  logic [3:0]       output_serial;

  output_slot_buffer slots (
    .clk_core           (clk_core),
    .write_enable       (core_write),
    .write_index        (core_tag[2:0]),
    .write_output_frame (core_tag),
    .write_payload      (core_payload),
    .clk_capture        (clk_capture),
    .rst_capture        (rst_capture),
    .read_enable        (frame_last),
    .read_output_frame  (frame_number + 32'd1),
    .force_idle         (force_idle || realign),
    .read_payload       (lane_payload)
  );

  for (genvar l = 0; l < 4; l++) begin : lanes
    output_lane lane (
      .clk_edge     (clk_edge),
      .clk_capture  (clk_capture),
      .rst_capture  (rst_capture),
      .frame_mod4   (frame_number[1:0]),
      .frame_cycle  (frame_cycle),
      .payload      (lane_payload[l]),
      .lane         (output_serial[l])
    );
  end

  // ---------------------------------------------------------------- loopback
  logic [3:0]       loop_locked;
  logic [3:0]       loop_valid;
  logic [3:0][15:0] loop_word;

  for (genvar l = 0; l < 4; l++) begin : loopback
    link_receiver #(.TIMING_LANE (1'b1)) receiver (
      .clk_edge (clk_edge), .clk_capture (clk_capture), .rst_capture (rst_capture),
      .lane (output_serial[l]), .retrain_request (1'b0), .locked (loop_locked[l]),
      .slot_payload (), .last_slot_gray (), .word_valid (loop_valid[l]), .word (loop_word[l]),
      .word_frame (), .check_error_count (), .loss_count (), .retrain_count (),
      .delay_tap (), .bit_offset ()
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0.1f us: %s", $realtime / 1000.0, message);
  endtask

  // Every looped-back word carries the decision of its frame or the idle word
  logic [13:0] expected_frame;
  bit          idle_at_read [64];

  always @(posedge clk_capture) if (frame_last) idle_at_read[(frame_number + 1) % 64] = force_idle || realign;

  // The frame begun by a realignment carries the no-decision word
  int realign_checks = 0;
  int realign_misses = 0;

  always @(posedge clk_capture) begin
    if (realign) begin
      @(posedge clk_capture);
      realign_checks++;
      if (lane_payload != {EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, NO_DECISION_LANE0})
        realign_misses++;
    end
  end

  bit          following   = 1'b0;
  bit          check_lanes = 1'b0;
  int          decisions   = 0;
  int          idles       = 0;
  int          lane_misses = 0;

  always @(posedge clk_capture) begin
    if (loop_valid[1] && check_lanes) begin
      logic [3:0][13:0] received;
      logic [3:0][13:0] wanted;
      bit               idle;
      for (int l = 0; l < 4; l++) begin
        logic [15:0] looped;
        looped      = loop_word[l];
        received[l] = looped[13:0];
      end
      if (!following && received[0][3]) begin
        expected_frame = received[1];
        following      = 1'b1;
      end
      if (following) begin
        idle   = idle_at_read[expected_frame % 64] || expected_frame % SKIPPED == 0;
        wanted = idle ? {EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, NO_DECISION_LANE0}
                      : decision_for(32'(expected_frame));
        if (received != wanted || word_frame(loop_word[1]) != expected_frame[1:0]) begin
          lane_misses++;
          if (lane_misses < 10)
            $display("lane miss frame %0d: got %h want %h", expected_frame, received, wanted);
        end
        if (idle) idles++;
        else      decisions++;
        expected_frame = expected_frame + 1;
      end
    end
    if (!check_lanes) following = 1'b0;
  end

  // Frame boundaries: four capture cycles each, except one frame of up to
  // seven at a realignment. Once the timing lane is locked every frame
  // begins with a timing word and takes bits 1:0 from its f.
  int   cycles_in_frame = 0;
  int   odd_frames      = 0;
  int   short_frames    = 0;
  int   long_frames     = 0;
  int   longest_frame   = 0;
  int   boundaries      = 0;
  int   f_misses        = 0;
  int   stray_words     = 0;
  int   lock_rises      = 0;
  logic locked_before   = 1'b0;
  bit   watch_frames    = 1'b0;
  bit   check_f         = 1'b0;
  bit   after_resync    = 1'b0;
  int   resync_misses   = 0;
  int   resync_checks   = 0;

  always @(posedge clk_capture) begin
    if (rst_capture) begin
      cycles_in_frame = 0;
    end else begin
      cycles_in_frame++;
      if (frame_last) begin
        if (cycles_in_frame != 4 && watch_frames) odd_frames++;
        if (cycles_in_frame < 4) short_frames++;
        if (cycles_in_frame > 7) long_frames++;
        if (cycles_in_frame > longest_frame) longest_frame = cycles_in_frame;
        cycles_in_frame = 0;
      end
    end
  end

  always @(posedge clk_capture) begin
    // The first word after a lock may fall inside a frame and is then skipped
    locked_before <= timing_locked;
    if (timing_locked && !locked_before) lock_rises++;
    if (timing_locked && timing_valid && !frame_last) stray_words++;
    if (check_f && frame_last && timing_valid) begin
      boundaries++;
      @(negedge clk_capture);
      if (frame_number[1:0] != word_frame(timing_word)) begin
        f_misses++;
        if (f_misses < 10)
          $display("f miss: board frame %0d begun by a word with f = %0d", frame_number, word_frame(timing_word));
      end
      if (after_resync) begin
        resync_checks++;
        if (frame_number != 0) resync_misses++;
        after_resync = 1'b0;
      end
      if (timing_word[12]) after_resync = 1'b1;
    end
  end

  logic [31:0] frame_before_resync;
  int          accepts = 0;

  always @(posedge clk_capture) begin
    if (accept_valid) begin
      accepts++;
      if (accept_type != 3'd5 || accept_frame != 10'h155) fail("accept fields");
    end
  end

  int board_resets = 0;
  int retrains     = 0;

  always @(posedge clk_capture) begin
    if (board_reset_request) board_resets++;
    if (retrain_all_request) retrains++;
  end

  // ---------------------------------------------------------------- sequence
  task automatic wait_frames(input int frames);
    #(frames * FRAME_TIME);
  endtask

  initial begin : test_sequence
    logic [31:0] frame_at_start;

    wait (pll_lock);
    wait (!rst_board);
    wait (!rst_capture);

    // Free-running count before the timing lane locks
    @(posedge clk_capture);
    @(posedge frame_last);
    frame_at_start = frame_number;
    watch_frames = 1'b1;
    wait_frames(100);
    if (timing_locked) fail("timing lane locked too early for this check");
    if (frame_number - frame_at_start < 99 || frame_number - frame_at_start > 101)
      fail($sformatf("free-running count stepped %0d times in 100 frames", frame_number - frame_at_start));
    if (odd_frames != 0) fail("frame of other than four cycles before lock");
    watch_frames = 1'b0;

    wait (timing_locked && accept_locked);
    check_f = 1'b1;
    $display("timing lane locked at board frame %0d", frame_number);
    wait_frames(8);
    odd_frames   = 0;
    watch_frames = 1'b1;

    // Resync: the board counter reads 0 in the frame after the resync word
    resync_at = ((machine_frame + 8) & ~3) - 1;
    wait (resync_at < 0);
    wait_frames(3);
    if (frame_number > 4) fail($sformatf("frame %0d three frames after resync", frame_number));
    else $display("resync: board frame %0d three frames later", frame_number);

    // Loopback of the output lanes
    wait (&loop_locked);
    wait_frames(4);
    check_lanes = 1'b1;
    wait_frames(200);
    force_idle = 1'b1;
    wait_frames(20);
    force_idle = 1'b0;
    wait_frames(60);
    check_lanes = 1'b0;
    $display("loopback: %0d decisions, %0d idle words, %0d misses", decisions, idles, lane_misses);
    if (lane_misses != 0) fail("output words differ from the slots");
    if (decisions < 200) fail("too few decisions looped back");

    // Markers at the orbit period, then one period off
    if (marker_error_count != 0) fail($sformatf("%0d marker errors at the right period", marker_error_count));
    marker_shift = 3;
    wait_frames(3 * ORBIT);
    if (marker_error_count != 1) fail($sformatf("%0d marker errors after one shifted marker", marker_error_count));
    else $display("markers: one error after a shifted marker");

    // Accept and command decode
    accept_at  = machine_frame + 5;
    command_at = machine_frame + 6;
    wait_frames(12);
    if (accepts != 1) fail($sformatf("%0d accepts decoded", accepts));
    if (board_resets != 1 || retrains != 1) fail("board reset or retrain request not decoded once");
    if (odd_frames != 0) fail($sformatf("%0d frames of other than four cycles after lock", odd_frames));

    // A gap of one word and six bits in the timing source: the lane is lost,
    // the free-running count runs one frame ahead of f, and the lock must
    // renumber and realign the board frames without a short frame
    watch_frames = 1'b0;
    source_shift = 22.0 * BIT_TIME;
    wait (!timing_locked);
    $display("timing lane lost after a 22-bit gap at board frame %0d", frame_number);
    wait (timing_locked);
    wait_frames(20);
    $display("timing lane locked again at board frame %0d", frame_number);

    $display("boundaries %0d, f misses %0d, skipped words %0d in %0d locks, resync checks %0d, longest frame %0d cycles",
             boundaries, f_misses, stray_words, lock_rises, resync_checks, longest_frame);
    if (boundaries < 300) fail("too few timing word boundaries checked");
    if (realign_checks != 2 || realign_misses != 0)
      fail($sformatf("%0d of %0d realigned frames carried a decision", realign_misses, realign_checks));
    if (f_misses != 0) fail($sformatf("%0d frames whose bits 1:0 differ from the f of their timing word", f_misses));
    if (stray_words > lock_rises)
      fail($sformatf("%0d timing words began no frame over %0d locks", stray_words, lock_rises));
    if (resync_checks != 1 || resync_misses != 0) fail("frame after the resync word is not number 0");
    if (short_frames != 0) fail($sformatf("%0d frames shorter than four cycles", short_frames));
    if (long_frames != 0) fail($sformatf("%0d frames longer than seven cycles", long_frames));

    if (failures != 0) $fatal(1, "output_path_tb: %0d failures", failures);
    $display("output_path_tb: pass");
    $finish;
  end

  initial begin
    #(5000.0 * FRAME_TIME);
    $fatal(1, "output_path_tb: time-out");
  end

endmodule
