// ============================================================================
// tb_top.sv  Self-checking testbench of the image at its pins
// ============================================================================

`timescale 1ps / 1fs

module tb_top;

  import tb_pkg::*;

  localparam real ORIGIN_PS   = 100.0 * REFERENCE_PS;
  localparam real ETHERNET_PS = 8000.0;

  localparam int DOMAIN_CAPTURE_LEFT  = 0;
  localparam int DOMAIN_CAPTURE_RIGHT = 1;
  localparam int DOMAIN_CORE          = 2;
  localparam int DOMAIN_CONTROL       = 3;
  localparam int DOMAIN_ETHERNET      = 4;

  localparam int REFERENCE_RUN       = 0;
  localparam int REFERENCE_STOP_LOW  = 1;
  localparam int REFERENCE_STOP_HIGH = 2;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [15:0] link_words [MAX_FRAMES][INPUT_LANES];

  real         skew_ps             [INPUT_LANES];
  real         drift_amplitude_ps  [INPUT_LANES];
  real         drift_period_frames [INPUT_LANES];
  int unsigned error_threshold     [INPUT_LANES];
  int          lane_mode           [INPUT_LANES];
  int          request_frame       [INPUT_LANES];
  logic        lane_pin            [INPUT_LANES];

  int unsigned seed;
  string       directory;
  string       name;
  int          preamble;
  int          frames;
  int          stimulus_frames;
  int          failures;
  int          skew_bits;
  int          skew_step_ps;
  string       stop_text;
  int          reference_stop;

  for (genvar k = 0; k < INPUT_LANES; k++) begin : input_lane
    serial_lane_driver #(.LANE(k)) driver (
      .origin_ps           (ORIGIN_PS),
      .skew_ps             (skew_ps[k]),
      .drift_amplitude_ps  (drift_amplitude_ps[k]),
      .drift_period_frames (drift_period_frames[k]),
      .error_threshold     (error_threshold[k]),
      .mode                (lane_mode[k]),
      .seed                (seed),
      .request_frame       (request_frame[k]),
      .word                (link_words[request_frame[k] % MAX_FRAMES][k]),
      .lane                (lane_pin[k])
    );
  end

  // ---------------------------------------------------------------- reference
  // Edges stay on the machine grid while the reference is stopped, so it
  // returns in its old phase. +reference_phase_ps=n delays the grid against
  // the lanes, which moves the capture clocks and every sampling point.
  logic reference;
  int   reference_state;
  int   reference_phase_ps;
  bit   reference_phase_bad;

  initial begin
    longint half_period;
    if (!$value$plusargs("reference_phase_ps=%d", reference_phase_ps)) reference_phase_ps = 0;
    if (reference_phase_ps < 0 || real'(reference_phase_ps) >= REFERENCE_PS) begin
      reference_phase_bad = 1'b1;
      reference_phase_ps  = 0;
    end
    reference       = 1'b1;
    reference_state = REFERENCE_RUN;
    half_period     = 0;
    forever begin
      half_period++;
      #(half_period * REFERENCE_PS / 2.0 + real'(reference_phase_ps) - $realtime);
      case (reference_state)
        REFERENCE_STOP_LOW:  reference = 1'b0;
        REFERENCE_STOP_HIGH: reference = 1'b1;
        default:             reference = half_period % 2 == 0;
      endcase
    end
  end

  logic ethernet_clock;

  initial begin
    ethernet_clock = 1'b0;
    forever #(ETHERNET_PS / 2.0) ethernet_clock = ~ethernet_clock;
  end

  // The PHY's reference output runs on its own crystal, so it starts at
  // another phase and keeps running when the receive clock stops. A crystal
  // off by some ppm moves the board against the reference while it runs on
  // the standby clock, so that it returns at another phase.
  logic phy_clock;
  real  phy_half_ps = ETHERNET_PS / 2.0;

  initial begin
    phy_clock = 1'b0;
    #(ETHERNET_PS / 3.0);
    forever #(phy_half_ps) phy_clock = ~phy_clock;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [29:0] link_lane;
  logic [3:0]  output_lane;
  wire         phy_mdio;
  logic        rgmii_rx_ctl;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;

  for (genvar n = 0; n < DATA_LANES; n++) begin : data_pin
    assign link_lane[n] = lane_pin[n];
  end

  l1t_top dut (
    .reference_clock (reference),
    .timing_lane     (lane_pin[TIMING_LANE]),
    .accept_lane     (lane_pin[ACCEPT_LANE]),
    .link_lane       (link_lane),
    .spare_lane      (3'b000),
    .output_lane     (output_lane),
    .rgmii_rxc       (ethernet_clock),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .phy_mdc         (),
    .phy_mdio        (phy_mdio),
    .phy_reset_n     (),
    .phy_clock       (phy_clock)
  );

  pullup (phy_mdio);

  decision_checker decisions (
    .output_lane (output_lane)
  );

  // ==========================================================================
  // Register host at the RGMII pins
  // ==========================================================================

  localparam logic [7:0] STATUS_OK       = 8'h00;
  localparam logic [7:0] STATUS_SESSION  = 8'h01;
  localparam logic [7:0] STATUS_IN_RESET = 8'h13;
  localparam real        SESSION_OPEN_FRAMES = 300.0;
  localparam real        RELEASE_MARGIN_PS   = 120000.0;
  localparam real        CROSSING_WAIT_PS    = 10.0e6;

  // Checks seen to fail on purpose (+fault_demo=name): the value that a
  // check compares is spoiled before the compare.
  string fault_demo;

  initial if (!$value$plusargs("fault_demo=%s", fault_demo)) fault_demo = "";

  rgmii_host host (
    .rgmii_rxc    (ethernet_clock),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  function automatic void fail(input string message);
    failures++;
    $display("[%t] FAIL %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------- reference return
  // The checker does not time the words from a reference return until the
  // links have retrained, because the board frame counter may realign once
  // in that span. Every valid decision in it must still leave at the run's
  // latency and in the board frame of its number, so a second decoder on
  // lane 0 times them. Each window must time at least one.
  localparam int  WINDOW_SHIFT = 20;
  localparam int  RULE_ANY     = 6;
  localparam real WINDOW_DELAY_FRAMES = 64.0;

  localparam int  RETURN_FRAMES = 1024;
  localparam int  CYCLES_BIAS   = 128;

  int  return_loss [$];
  int  return_back [$];
  int  return_cycles [$];
  real return_end_ps [$];
  int  window_first [$];
  int  window_last [$];
  int  window_timed [$];
  int  window_timed_first [$];
  int  window_timed_last [$];
  real return_offset_min_ps;
  real return_offset_max_ps;

  logic        watch_locked;
  int          watch_count;
  logic [1:0]  watch_f;
  logic [13:0] watch_payload;
  real         watch_start_ps;
  int          watch_framing_errors;
  int          watch_losses;
  int          watch_glitches;

  serial_lane_decoder #(.LANE(0)) return_watch (
    .lane           (output_lane[0]),
    .locked         (watch_locked),
    .word_count     (watch_count),
    .word_f         (watch_f),
    .word_payload   (watch_payload),
    .word_start_ps  (watch_start_ps),
    .framing_errors (watch_framing_errors),
    .losses         (watch_losses),
    .glitches       (watch_glitches)
  );

  // Words that the second decoder took while the lane framing was broken
  // are judged with the break, from the first word that may have been cut.
  function automatic bit watch_in_break(input real start_ps);
    int  last_old;
    int  first_new;
    real from_ps;
    for (int b = return_watch.breaks.size() - 1; b >= 0 && b >= return_watch.breaks.size() - 4; b--) begin
      from_ps = return_watch.breaks[b].good_ps;
      if (return_watch.breaks[b].ended) begin
        decisions.break_bracket(return_watch.breaks[b], last_old, first_new);
        if (last_old - first_new + 1 >= 0 && last_old - first_new + 1 <= 8)
          from_ps -= (last_old - first_new + 1) * FRAME_PS;
      end
      if (start_ps > from_ps + BIT_PS / 2.0
          && (!return_watch.breaks[b].ended || start_ps < return_watch.breaks[b].resume_ps - BIT_PS / 2.0))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic time_valid_decision(input lane_word_t word);
    int  board;
    int  frame;
    real deviation;
    if (!word.payload[3] || !decisions.have_offset || watch_in_break(word.start_ps)) return;
    board     = int'($floor((word.start_ps - decisions.origin_ps - decisions.offset_ps) / FRAME_PS + 0.5)) - preamble;
    frame     = board - LATENCY;
    deviation = word.start_ps - decisions.origin_ps - (board + preamble) * FRAME_PS - decisions.offset_ps;
    if (fault_demo == "return_frame") word.f += 2'd1;
    foreach (window_first[i]) begin
      if (frame < window_first[i] || frame > window_last[i]) continue;
      if ((int'(decisions.policy[frame]) & 15) == RULE_ANY) return;
      if (deviation > 0.5 * BIT_PS || deviation < -0.5 * BIT_PS)
        fail($sformatf("frame %0d: valid decision after the reference return at %.4f frames, the run's latency is %.4f",
                       frame, (word.start_ps - decisions.origin_ps) / FRAME_PS - preamble - frame,
                       decisions.offset_ps / FRAME_PS + LATENCY));
      else if (word.f != 2'(board))
        fail($sformatf("frame %0d: valid decision after the reference return sent with frame number %0d in board frame %0d",
                       frame, word.f, board));
      else begin
        if (window_timed[i] == 0) window_timed_first[i] = frame;
        window_timed_last[i] = frame;
        window_timed[i]++;
        if (deviation + decisions.offset_ps < return_offset_min_ps) return_offset_min_ps = deviation + decisions.offset_ps;
        if (deviation + decisions.offset_ps > return_offset_max_ps) return_offset_max_ps = deviation + decisions.offset_ps;
      end
      return;
    end
  endtask

  // ---------------------------------------------------------------- standby drift
  // On the standby clock the lane 0 words move against the run's latency at
  // the PHY clock's offset, and the switch back pulls them to the nearest
  // capture cycle. The cycles so found narrow the range that the framing
  // check accepts for the realignment after the return. Words are followed
  // from the loss switch, once its phase pull has ended.
  localparam real STANDBY_SETTLE_FRAMES = 100.0;
  localparam real SWITCH_GUARD_FRAMES   = 2.0;
  localparam real HALF_CYCLE_MARGIN     = 0.1;

  real phy_ppm;
  int  drift_index;
  bit  drift_started;
  bit  drift_broken;
  real drift_start_ps;
  real drift_start_offset_ps;
  real drift_last_ps;
  real drift_last_offset_ps;

  function automatic int board_of(input real start_ps);
    return int'($floor((start_ps - decisions.origin_ps) / FRAME_PS)) - preamble;
  endfunction

  task automatic predict_return(input int r);
    real predicted;
    real measured;
    real at_switch;
    real cycles;
    int  nearest;
    int  low;
    int  high;

    if (!drift_started || drift_broken) begin
      $display("[%t] reference return %0d: lane 0 words not followed through the standby clock, realignment range %0d to %0d capture cycles",
               $realtime, r, decisions.return_cycles_min[r], decisions.return_cycles_max[r]);
      return;
    end
    predicted = -phy_ppm * 1.0e-6 * (drift_last_ps - drift_start_ps);
    measured  = drift_last_offset_ps - drift_start_offset_ps;
    if (fault_demo == "drift") measured += BIT_PS;
    if (measured - predicted > 0.5 * BIT_PS || measured - predicted < -0.5 * BIT_PS)
      fail($sformatf("board frames %0d to %0d: the output words moved %.1f ps on the standby clock, the PHY clock offset of %.0f ppm gives %.1f ps",
                     board_of(drift_start_ps), board_of(drift_last_ps), measured, phy_ppm, predicted));

    // The PLL pulls to the nearest input edge at the switch back. The
    // distance is known modulo a frame, so it is matched to the range in
    // whole frames.
    at_switch = drift_last_offset_ps - phy_ppm * 1.0e-6 * (decisions.return_switch_ps[r] - drift_last_ps);
    cycles    = -at_switch / REFERENCE_PS;
    cycles   -= 4.0 * $floor((cycles - decisions.return_cycles_min[r] + 0.5) / 4.0);
    nearest   = int'($floor(cycles + 0.5));
    low       = nearest;
    high      = nearest;
    if (cycles - nearest > 0.5 - HALF_CYCLE_MARGIN) high = nearest + 1;
    if (nearest - cycles > 0.5 - HALF_CYCLE_MARGIN) low = nearest - 1;
    $display("[%t] reference return %0d: output words %.1f ps from the run's latency at board frame %0d, moved %.1f ps on the standby clock since board frame %0d (PHY clock %.1f ps), %.2f capture cycles at the switch back",
             $realtime, r, drift_last_offset_ps, board_of(drift_last_ps), measured, board_of(drift_start_ps),
             predicted, cycles);
    if (low < decisions.return_cycles_min[r]) low = decisions.return_cycles_min[r];
    if (high > decisions.return_cycles_max[r]) high = decisions.return_cycles_max[r];
    if (low > high)
      fail($sformatf("reference return %0d: the board comes back %.2f capture cycles away, outside the %0d to %0d that the standby time allows",
                     r, cycles, decisions.return_cycles_min[r], decisions.return_cycles_max[r]));
    else begin
      decisions.return_cycles_min[r] = low;
      decisions.return_cycles_max[r] = high;
    end
  endtask

  task automatic follow_drift(input lane_word_t word);
    real offset;
    int  r;
    r = drift_index;
    if (!decisions.have_offset || r >= decisions.return_switch_ps.size() || watch_in_break(word.start_ps)) return;
    if (word.start_ps < decisions.return_loss_ps[r] + STANDBY_SETTLE_FRAMES * FRAME_PS) return;
    if (word.start_ps >= decisions.return_switch_ps[r] - SWITCH_GUARD_FRAMES * FRAME_PS) begin
      predict_return(r);
      drift_index++;
      drift_started = 1'b0;
      drift_broken  = 1'b0;
      return;
    end
    offset = decisions.grid_offset(word.start_ps, word.f);
    if (!drift_started) begin
      drift_started         = 1'b1;
      drift_start_ps        = word.start_ps;
      drift_start_offset_ps = offset;
    end else if (!drift_broken && (word.start_ps - drift_last_ps > 1.5 * FRAME_PS
                                   || offset - drift_last_offset_ps > 0.5 * BIT_PS
                                   || offset - drift_last_offset_ps < -0.5 * BIT_PS)) begin
      drift_broken = 1'b1;
      $display("[%t] reference return %0d: lane 0 words moved from %.1f to %.1f ps against the run's latency at board frame %0d on the standby clock",
               $realtime, r, drift_last_offset_ps, offset, board_of(word.start_ps));
    end
    drift_last_ps        = word.start_ps;
    drift_last_offset_ps = offset;
  endtask

  task automatic watch_word(input lane_word_t word);
    follow_drift(word);
    time_valid_decision(word);
    check_relock_word(word);
  endtask

  // Words are taken as late as the checker groups its own, once it has
  // timed its first and any framing break has ended.
  initial begin
    lane_word_t word;
    return_offset_min_ps = 1.0e12;
    return_offset_max_ps = -1.0e12;
    drift_index          = 0;
    drift_started        = 1'b0;
    drift_broken         = 1'b0;
    forever begin
      #(FRAME_PS);
      while (return_watch.words.size() > 0
             && return_watch.words[0].start_ps < $realtime - WINDOW_DELAY_FRAMES * FRAME_PS) begin
        word = return_watch.words.pop_front();
        watch_word(word);
      end
    end
  end

`ifndef TB_GATE
  // ---------------------------------------------------------------- board frames
  // The board frame counter steps every four capture cycles, locked or not.
  // While the board runs on the standby clock it must also step the number
  // by one each time. A frame of another length after the switch back is
  // the realignment, and is printed. Any other frame of another length from
  // board frame 0 on moves the word boundary of every output lane and fails.
  logic [31:0] counter_number;
  int          counter_cycles;
  bit          counter_seen;
  int          counter_faults;

  function automatic bit after_return(input real at_ps);
    foreach (decisions.return_switch_ps[r])
      if (at_ps >= decisions.return_switch_ps[r] && at_ps < return_end_ps[r]) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge dut.clk_capture_left) begin
    string lock_text;
    counter_cycles++;
    if (dut.frame_number !== counter_number) begin
      if (counter_seen && (counter_cycles != 4 || dut.frame_number - counter_number != 32'd1)) begin
        if (dut.on_standby === 1'b1)
          fail($sformatf("board frame %0d on the standby clock: the board frame counter realigned, frame %0d lasted %0d capture cycles and the number stepped by %0d",
                         dut.frame_number, counter_number, counter_cycles, int'(dut.frame_number - counter_number)));
        else if (after_return($realtime))
          $display("[%t] board frame counter realigned after the reference return: frame %0d lasted %0d capture cycles, the number stepped by %0d",
                   $realtime, counter_number, counter_cycles, int'(dut.frame_number - counter_number));
        else if (counter_cycles != 4 && $realtime > decisions.frame_origin(0)) begin
          lock_text = dut.timing_locked === 1'b1 ? "locked" : "not locked";
          counter_faults++;
          if (counter_faults <= 10)
            fail($sformatf("board frame %0d lasted %0d capture cycles, so the word boundary of every output lane moved (timing receiver %s)",
                           counter_number, counter_cycles, lock_text));
        end
      end
      counter_seen   = 1'b1;
      counter_number = dut.frame_number;
      counter_cycles = 0;
    end
    lock_watch_cycle();
  end

  // ---------------------------------------------------------------- timing lock
  // Each fall of the timing lock from board frame 0 on, outside the
  // reference-loss windows, opens a span that the first timing word taken
  // after the relock closes. The output lanes must send no-decision words
  // in the frames of the span, that frame included, and decisions around
  // it. The word of the frame after the fall may be either, because the
  // lock can fall after its slot was loaded.
  real capture_edge_ps;
  int  lock_fall_frame [$];
  int  lock_first_frame [$];
  bit  aligned_before;

  always @(posedge dut.clk_capture_left) capture_edge_ps = $realtime;

  always @(negedge dut.timing_locked) begin
    string where;
    if ($realtime > decisions.frame_origin(0)) begin
      where = dut.on_standby === 1'b1 ? ", on the standby clock" : "";
      $display("[%t] timing lock fell in capture cycle %0d of board frame %0d, %.0f ps into the cycle%s", $realtime,
               dut.frame_cycle, dut.frame_number, $realtime - capture_edge_ps, where);
      if (dut.on_standby !== 1'b1 && !in_reference_window($realtime)) begin
        lock_fall_frame.push_back(int'(dut.frame_number));
        lock_first_frame.push_back(-1);
      end
    end
  end

  task automatic lock_watch_cycle();
    int last;
    last = lock_first_frame.size() - 1;
    if (dut.frame_aligned === 1'b1 && !aligned_before && last >= 0 && lock_first_frame[last] < 0) begin
      lock_first_frame[last] = int'(dut.frame_number);
      $display("[%t] board frame counter took its first timing word after the relock, board frame %0d begins with it, timing word at bit offset %0d, %0d frames after the lock fell",
               $realtime, dut.frame_number, dut.timing_bit_offset[1:0], int'(dut.frame_number) - lock_fall_frame[last]);
    end
    aligned_before = dut.frame_aligned === 1'b1;
  endtask

  // ---------------------------------------------------------------- timing words
  // The counter sees the lock only off the standby clock. The first timing
  // word after each such lock is printed with the place where the counter
  // stood when it arrived. From the next word on, every word must complete
  // where the frame rule puts it: in the last capture cycle of the frame
  // before its own, or in capture cycle 0 of its own frame when a start at
  // offset 0 is followed by a lock at offset 3 (one bit late).
  localparam int MAX_WORD_REPORTS = 10;

  bit  counter_lock_before;
  bit  standby_before;
  int  lock_words;
  int  word_faults;
  int  return_stage;
  int  relock_cycle;
  int  return_relock_cycle [$];
  int  return_relock_late [$];

  function automatic logic [1:0] timing_word_f(input logic [15:0] word);
    return {word[15] ^ (^word[6:0]), word[14] ^ (^word[13:7])};
  endfunction

  task automatic timing_word_cycle();
    bit         counter_lock;
    bit         judged;
    bit         late;
    logic [1:0] f;
    logic [1:0] low;
    int         cycle;
    int         want_cycle;
    logic [1:0] want_low;
    string      where;
    string      late_text;

    counter_lock = dut.timing_locked === 1'b1 && dut.lost_capture !== 1'b1;

    // A return is relocked once the receiver has been seen unlocked off the
    // standby clock, since the return strobe resets it.
    if (standby_before && dut.lost_capture === 1'b0) return_stage = 1;
    if (return_stage == 1 && dut.timing_locked !== 1'b1) return_stage = 2;
    standby_before = dut.lost_capture === 1'b1;

    // Words before board frame 0 are counted but not judged, because the
    // start-up resync renumbers the counter there.
    if (counter_lock && counter_lock_before && dut.timing_word_valid === 1'b1) begin
      f     = timing_word_f(dut.timing_word);
      low   = dut.frame_number[1:0];
      cycle = int'(dut.frame_cycle);
      late  = dut.start_at_cycle_end === 1'b1 && dut.timing_bit_offset[1:0] == 2'd3;
      judged = $realtime > decisions.frame_origin(0) + 4.0 * FRAME_PS;
      late_text = "";
      if (late) late_text = ", one bit late";
      if (judged && lock_words == 0) begin
        where = "";
        if (return_stage == 2) where = $sformatf(", first lock after reference return %0d", return_relock_cycle.size());
        $display("[%t] first timing word after the lock: f %0d at bit offset %0d%s, counter in capture cycle %0d of board frame %0d (bits 1:0 %0d)%s",
                 $realtime, f, dut.timing_bit_offset[1:0], late_text, cycle, dut.frame_number, low, where);
        if (return_stage == 2) begin
          return_relock_cycle.push_back(cycle);
          return_relock_late.push_back(int'(late));
          return_stage = 0;
        end
      end else if (judged) begin
        want_cycle = late ? 0 : 3;
        want_low   = late ? f : f - 2'd1;
        if (fault_demo == "word_place" && lock_words == 100) low += 2'd1;

        // The second word may end the hold of a realignment, in the last
        // cycle of a frame whose number the load then replaces, so the
        // frame number is judged from the third word on.
        if (cycle != want_cycle || (lock_words >= 2 && low != want_low)) begin
          word_faults++;
          if (word_faults <= MAX_WORD_REPORTS)
            fail($sformatf("board frame %0d: timing word %0d of the lock (f %0d, bit offset %0d%s) completed in capture cycle %0d of a frame with bits 1:0 %0d, the frame rule puts it in cycle %0d of a frame with bits %0d",
                           dut.frame_number, lock_words + 1, f, dut.timing_bit_offset[1:0], late_text, cycle,
                           low, want_cycle, want_low));
        end
      end
      lock_words++;
    end
    if (!counter_lock) lock_words = 0;
    counter_lock_before = counter_lock;
  endtask

  always @(negedge dut.clk_capture_left) timing_word_cycle();

  function automatic logic start_at_end();
    return dut.start_at_cycle_end;
  endfunction

  // +relock_cycle=c states that the first timing word after each reference
  // return arrives one bit late with the counter in capture cycle c, so a
  // stimulus that drifts out of that case fails.
  task automatic timing_word_summary();
    if (word_faults != 0)
      fail($sformatf("%0d timing words in all completed away from the place that the frame rule gives", word_faults));
    else
      $display("timing words: every word after the first of each lock completed where the frame rule puts it");
    if (standby_step_bits != 0 && (standby_steps == 0 || standby_steps != return_loss.size()))
      fail($sformatf("+standby_timing_step_bits: the timing pair moved at %0d of %0d reference losses", standby_steps,
                     return_loss.size()));
    if (relock_cycle < 0) return;
    if (return_loss.size() == 0) fail("+relock_cycle: the scenario has no reference return");
    foreach (return_loss[r])
      if (r >= return_relock_cycle.size())
        fail($sformatf("reference return %0d: the counter took no timing word after the relock", r));
      else if (return_relock_late[r] == 0)
        fail($sformatf("reference return %0d: the first timing word after the relock came in time with the counter in capture cycle %0d, the scenario states one bit late in cycle %0d",
                       r, return_relock_cycle[r], relock_cycle));
      else if (return_relock_cycle[r] != relock_cycle)
        fail($sformatf("reference return %0d: the first timing word after the relock came one bit late with the counter in capture cycle %0d, the scenario states cycle %0d",
                       r, return_relock_cycle[r], relock_cycle));
      else
        $display("reference return %0d: first timing word after the relock one bit late in capture cycle %0d, as stated",
                 r, relock_cycle);
  endtask
`else
  int lock_fall_frame [$];
  int lock_first_frame [$];
  int relock_cycle;

  task automatic timing_word_summary();
    if (relock_cycle >= 0) fail("+relock_cycle needs the counter probes, absent in this build");
  endtask

  function automatic logic start_at_end();
    return 1'bx;
  endfunction
`endif

  function automatic bit in_reference_window(input real at_ps);
    foreach (return_loss[r])
      if (at_ps >= decisions.frame_origin(return_loss[r]) - FRAME_PS && at_ps < return_end_ps[r] + 4.0 * FRAME_PS)
        return 1'b1;
    return 1'b0;
  endfunction

  // Lane 0 words around a relock, as the second decoder takes them
  localparam int RULE_NODEC_OR_MASK = 7;

  int relock_nodec;
  int relock_valid;
  int relock_faults;

  task automatic check_relock_word(input lane_word_t word);
    int  board;
    int  frame;
    int  span;
    bit  no_decision;
    if (lock_fall_frame.size() == 0 || !decisions.have_offset || watch_in_break(word.start_ps)
        || in_reference_window(word.start_ps)) return;
    board = decisions.word_board(word.start_ps, word.f);
    frame = board - LATENCY;
    if (frame < 0 || frame >= frames) return;
    no_decision = word.payload == NO_DECISION_LANE0;
    if (fault_demo == "relock_nodec" && board == lock_fall_frame[0] + 40) no_decision = 1'b0;
    span = -1;
    foreach (lock_fall_frame[i])
      if (board > lock_fall_frame[i] && (lock_first_frame[i] < 0 || board <= lock_first_frame[i])) span = i;
    if (span >= 0) begin
      if (no_decision) relock_nodec++;
      else if (board > lock_fall_frame[span] + 1) begin
        relock_faults++;
        if (relock_faults <= 10)
          fail($sformatf("board frame %0d: a decision was sent %0d frames after the timing lock fell in board frame %0d, before the counter took its first timing word%s",
                         board, board - lock_fall_frame[span], lock_fall_frame[span],
                         lock_first_frame[span] < 0 ? "" : $sformatf(" (board frame %0d)", lock_first_frame[span])));
      end
      return;
    end
    if ((int'(decisions.policy[frame]) & 15) != RULE_NODEC_OR_MASK) return;
    if (fault_demo == "relock_valid" && relock_valid == 100) no_decision = 1'b1;
    if (!no_decision) relock_valid++;
    else begin
      relock_faults++;
      if (relock_faults <= 10)
        fail($sformatf("board frame %0d: no-decision word outside the span from a fall of the timing lock to the first timing word taken after it",
                       board));
    end
  endtask

  task automatic relock_summary();
    if (fault_demo == "relock_missing" && lock_first_frame.size() != 0) lock_first_frame[0] = -1;
    foreach (lock_fall_frame[i])
      if (lock_first_frame[i] < 0)
        fail($sformatf("the timing lock fell in board frame %0d and the counter took no timing word after it", lock_fall_frame[i]));
      else
        $display("relock: lock fell in board frame %0d, first timing word taken in board frame %0d", lock_fall_frame[i],
                 lock_first_frame[i]);
    if (lock_fall_frame.size() != 0)
      $display("relock: %0d no-decision words inside the spans, %0d decisions around them", relock_nodec, relock_valid);
  endtask

  // ---------------------------------------------------------------- output framing
  // From board frame 0 on, no output lane may break its framing outside the
  // reference-loss windows, where the checker judges the realignment.
  localparam int MAX_BREAK_REPORTS = 10;

  task automatic framing_summary();
    lane_break_t list [$];
    int          count;
    string       resumed;
    string       lost_text;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      decisions.lane_breaks(k, list);
      if (fault_demo == "lane_break" && k == 2)
        list.push_back('{first_ps: decisions.frame_origin(frames / 2), good_ps: decisions.frame_origin(frames / 2 - 1),
                         good_f: 2'(frames / 2 - 1), resume_ps: 0.0, resume_f: 2'd0, run_ps: 0.0, lost: 1'b0,
                         ended: 1'b0});
      foreach (list[b]) begin
        if (list[b].first_ps < decisions.frame_origin(0) || in_reference_window(list[b].first_ps)) continue;
        count++;
        resumed = list[b].ended ? $sformatf(", framed again from board frame %0d",
                                            decisions.word_board(list[b].resume_ps, list[b].resume_f))
                                : ", not framed again by the end of the run";
        lost_text = list[b].lost ? ", word lock lost" : "";
        if (count <= MAX_BREAK_REPORTS)
          fail($sformatf("output lane %0d broke its framing after the word of board frame %0d%s%s", k,
                         decisions.word_board(list[b].good_ps, list[b].good_f), resumed, lost_text));
      end
    end
    resumed = return_loss.size() != 0 ? ", outside the reference-loss windows" : "";
    if (count == 0) $display("framing: no framing break on the four output lanes from board frame 0 on%s", resumed);
  endtask

  task automatic return_summary();
    foreach (window_first[i]) begin
      if (window_timed[i] == 0)
        fail($sformatf("frames %0d to %0d after a reference return: no valid decision was timed", window_first[i],
                       window_last[i]));
      else
        $display("reference return: frames %0d to %0d, %0d valid decisions timed from frame %0d to %0d",
                 window_first[i], window_last[i], window_timed[i], window_timed_first[i], window_timed_last[i]);
    end
    if (return_offset_max_ps >= return_offset_min_ps)
      $display("reference return: latency %.4f to %.4f frames", return_offset_min_ps / FRAME_PS + LATENCY,
               return_offset_max_ps / FRAME_PS + LATENCY);
  endtask

  // Frames the checker timed, for the record of the run
  task automatic timed_summary();
    int count;
    int first;
    int last;
    count = 0;
    first = -1;
    last  = -1;
    for (int n = 0; n < frames; n++)
      if (decisions.seen[n]) begin
        count++;
        if (first < 0) first = n;
        last = n;
      end
    if (decisions.have_offset)
      $display("timed frames: %0d from %0d to %0d, latency %.4f to %.4f frames", count, first, last,
               decisions.offset_min_ps / FRAME_PS + LATENCY, decisions.offset_max_ps / FRAME_PS + LATENCY);
  endtask

  // ---------------------------------------------------------------- probes
  // The register port below the sequencer and the datagram crossing are
  // watched, never driven. They give the control cycle in which a request
  // reached the port, which times the first-cycle accesses and the commits.
  logic control_clock;
  logic port_valid;
  logic port_ready;
  logic crossing_waiting;
  logic control_reset_probe;

`ifndef TB_GATE
  assign control_clock        = dut.clk_control;
  assign port_valid           = dut.control.reg_request_valid;
  assign port_ready           = dut.control.reg_request_ready;
  assign crossing_waiting     = dut.ethernet.request_valid;
  assign control_reset_probe  = dut.rst_control;
  localparam bit PROBES = 1'b1;
`else
  assign control_clock        = 1'b0;
  assign port_valid           = 1'b0;
  assign port_ready           = 1'b0;
  assign crossing_waiting     = 1'b0;
  assign control_reset_probe  = 1'b0;
  localparam bit PROBES = 1'b0;
`endif

  real control_edge_ps;
  real control_period_ps;
  real port_taken_ps;
  int  port_takes;
  int  port_wait_cycles;
  int  issue_cycles;
  bit  take_pending;
  real sequencer_taken_ps;
  int  sequencer_takes;
  real launch_to_toggle_ps;
  real toggle_earliest_ps;
  real toggle_latest_ps;
  int  control_resets_seen;
  int  session_resets;

  // Valid and ready are sampled on the falling edge, where they are stable,
  // and the take is stamped with the rising edge that follows.
  always @(negedge control_clock) begin
    take_pending = port_valid === 1'b1 && port_ready === 1'b1;
    if (port_valid === 1'b1 && !take_pending) issue_cycles++;
  end

  always @(posedge control_clock) begin
    if (control_edge_ps > 0.0) control_period_ps = $realtime - control_edge_ps;
    control_edge_ps = $realtime;
    if (take_pending) begin
      port_taken_ps    = $realtime;
      port_wait_cycles = issue_cycles;
      port_takes++;
      issue_cycles     = 0;
      take_pending     = 1'b0;
    end
  end

`ifndef TB_GATE
  always @(dut.ethernet.taken_toggle) begin
    sequencer_taken_ps = $realtime;
    sequencer_takes++;
  end
`endif

  always @(posedge control_reset_probe) control_resets_seen++;

  // ---------------------------------------------------------------- session
  // The time from the launch of a request frame to the toggle of the
  // crossing is fixed, and the sequencer takes the datagram at the third
  // control edge after the toggle. Each request narrows the toggle time to
  // one control period before that edge, and the launches fall at every
  // phase of the control clock, so a few requests fix it to a few ns.
  task automatic note_launch();
    real taken;
    if (!PROBES || sequencer_taken_ps <= host.launched_ps || control_period_ps == 0.0) return;
    taken = sequencer_taken_ps - host.launched_ps;
    if (taken - 3.0 * control_period_ps > toggle_earliest_ps) toggle_earliest_ps = taken - 3.0 * control_period_ps;
    if (taken - 2.0 * control_period_ps < toggle_latest_ps)   toggle_latest_ps   = taken - 2.0 * control_period_ps;
    launch_to_toggle_ps = (toggle_earliest_ps + toggle_latest_ps) / 2.0;
  endtask

  task automatic open_session(input string context_text);
    bit ok;
    host.open_session(ok);
    if (!ok) fail($sformatf("%s: no session could be opened", context_text));
    session_resets = control_resets_seen;
    if (ok) note_launch();
  endtask

  localparam int CALIBRATION_READS = 12;

  task automatic calibrate_launch();
    logic [7:0]  status;
    logic [31:0] data;
    bit          timed_out;
    for (int k = 0; k < CALIBRATION_READS && toggle_latest_ps - toggle_earliest_ps > 5000.0; k++) begin
      #(real'((k * 5) % 16) * ETHERNET_PS);
      host.access(1'b0, 16'h0000, 32'd0, 0.0, status, data, timed_out);
      if (!timed_out) note_launch();
    end
    $display("[%t] crossing toggle %0.3f to %0.3f ns after the launch, control period %0.3f ns", $realtime,
             toggle_earliest_ps / 1000.0, toggle_latest_ps / 1000.0, control_period_ps / 1000.0);
  endtask

  // ---------------------------------------------------------------- aiming
  // An aimed request is launched so that the port takes it at the first
  // control edge after aim_ps. The toggle of the crossing reaches the
  // sequencer three control edges before the port takes the request.
  function automatic real aim_edge(input real aim_ps);
    return control_edge_ps + ($floor((aim_ps - control_edge_ps) / control_period_ps) + 1.0) * control_period_ps;
  endfunction

  function automatic real aim_launch(input real edge_ps);
    return $floor((edge_ps - 3.0 * control_period_ps - 200.0 - toggle_latest_ps) / ETHERNET_PS) * ETHERNET_PS;
  endfunction

  // ---------------------------------------------------------------- access
  // A refused request carries its status code in rdata, as the port gives
  // it. A session refusal after a control reset that closed the session is
  // answered by a new open and the request is sent again.
  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             input real launch_ps, output logic [7:0] status, output logic [31:0] rdata,
                             output bit timed_out);
    for (int attempt = 0; attempt < 2; attempt++) begin
      if (!host.session_held) open_session("access");
      host.access(write, address, wdata, attempt == 0 ? launch_ps : 0.0, status, rdata, timed_out);
      if (!timed_out) note_launch();
      if (timed_out || status != STATUS_SESSION || session_resets == control_resets_seen) break;
      $display("[%t] session closed by a control reset, opened again", $realtime);
      open_session("access after a control reset");
    end
  endtask

  function automatic string access_text(input bit write, input logic [15:0] address);
    return $sformatf("%s of %04h", write ? "write" : "read", address);
  endfunction

  task automatic check_outcome(input string context_text, input bit write, input logic [15:0] address,
                               input logic [7:0] status, input logic [31:0] data, input bit timed_out,
                               input bit expect_error, input logic [31:0] expect_rdata,
                               input logic [31:0] rdata_mask, input int taken_within);
    bit          error;
    logic [31:0] rdata;
    error = status != STATUS_OK;
    rdata = error ? 32'(status) : data;
    if (timed_out)
      fail($sformatf("%s: %s got no reply", context_text, access_text(write, address)));
    else if (error != expect_error)
      fail($sformatf("%s: %s returned status %02h (data %08h), expected %s", context_text,
                     access_text(write, address), status, data, expect_error ? "a refusal" : "OK"));
    else if (PROBES && taken_within >= 0 && port_wait_cycles > taken_within
             && (status == STATUS_OK || status >= 8'h10))
      fail($sformatf("%s: %s taken by the port after %0d cycles, expected within %0d", context_text,
                     access_text(write, address), port_wait_cycles, taken_within));
    else if (((rdata ^ expect_rdata) & rdata_mask) != 32'd0)
      fail($sformatf("%s: %s returned %08h, expected %08h under mask %08h", context_text,
                     access_text(write, address), rdata, expect_rdata, rdata_mask));
    else
      $display("[%t] %s: %s returned status %02h data %08h", $realtime, context_text, access_text(write, address),
               status, data);
  endtask

  task automatic register_access(input string context_text, input bit write,
                                 input logic [15:0] address, input logic [31:0] wdata,
                                 input bit expect_error, input logic [31:0] expect_rdata,
                                 input logic [31:0] rdata_mask, input int taken_within = -1,
                                 input real aim_ps = 0.0);
    logic [7:0]  status;
    logic [31:0] data;
    bit          timed_out;
    real         edge_ps;
    real         launch_ps;

    launch_ps = 0.0;
    edge_ps   = 0.0;
    if (aim_ps > 0.0) begin
      if (!PROBES || control_period_ps == 0.0 || toggle_latest_ps - toggle_earliest_ps > control_period_ps) begin
        fail($sformatf("%s: the request cannot be aimed at a control cycle in this build", context_text));
        return;
      end
      edge_ps   = aim_edge(aim_ps);
      launch_ps = aim_launch(edge_ps);
      if (launch_ps < $realtime || host.busy) begin
        fail($sformatf("%s: the datagram had to leave at %0.1f ns to reach the port at %0.1f ns, after the accesses ahead of it",
                       context_text, launch_ps / 1000.0, edge_ps / 1000.0));
        launch_ps = 0.0;
      end
    end
    host_access(write, address, wdata, launch_ps, status, data, timed_out);
    check_outcome(context_text, write, address, status, data, timed_out, expect_error, expect_rdata, rdata_mask,
                  taken_within);
    if (fault_demo == "aim") edge_ps += control_period_ps;
    if (launch_ps > 0.0 && !timed_out && (port_taken_ps < edge_ps - 10.0 || port_taken_ps > edge_ps + 10.0))
      fail($sformatf("%s: the port took the aimed request at %0.3f ns, not at %0.3f ns", context_text,
                     port_taken_ps / 1000.0, edge_ps / 1000.0));
  endtask

  // ==========================================================================
  // Domain resets
  // ==========================================================================

`ifndef TB_GATE
  // A reset is requested at the reset controller input that the register
  // bus drives, so release stays with the device's own synchronizers.
  task automatic hold_reset(input int domain, input bit level);
    case (domain)
      DOMAIN_CAPTURE_LEFT:  if (level) force dut.request_capture_left  = 1'b1; else release dut.request_capture_left;
      DOMAIN_CAPTURE_RIGHT: if (level) force dut.request_capture_right = 1'b1; else release dut.request_capture_right;
      DOMAIN_CORE:          if (level) force dut.request_core          = 1'b1; else release dut.request_core;
      DOMAIN_CONTROL:       if (level) force dut.request_control       = 1'b1; else release dut.request_control;
      DOMAIN_ETHERNET:      if (level) force dut.request_ethernet      = 1'b1; else release dut.request_ethernet;
      default: fail($sformatf("unknown reset domain %0d", domain));
    endcase
  endtask

  function automatic logic domain_request(input int domain);
    case (domain)
      DOMAIN_CAPTURE_LEFT:  return dut.request_capture_left;
      DOMAIN_CAPTURE_RIGHT: return dut.request_capture_right;
      DOMAIN_CORE:          return dut.request_core;
      DOMAIN_CONTROL:       return dut.request_control;
      DOMAIN_ETHERNET:      return dut.request_ethernet;
      default:              return 1'bx;
    endcase
  endfunction

  task automatic hold_request_low(input int domain);
    case (domain)
      DOMAIN_CAPTURE_LEFT:  force dut.request_capture_left  = 1'b0;
      DOMAIN_CAPTURE_RIGHT: force dut.request_capture_right = 1'b0;
      DOMAIN_CORE:          force dut.request_core          = 1'b0;
      DOMAIN_CONTROL:       force dut.request_control       = 1'b0;
      DOMAIN_ETHERNET:      force dut.request_ethernet      = 1'b0;
      default: ;
    endcase
  endtask

  task automatic hold_reset_net(input int domain, input bit level);
    case (domain)
      DOMAIN_CAPTURE_LEFT:  if (level) force dut.rst_capture_left  = 1'b1; else release dut.rst_capture_left;
      DOMAIN_CAPTURE_RIGHT: if (level) force dut.rst_capture_right = 1'b1; else release dut.rst_capture_right;
      DOMAIN_CORE:          if (level) force dut.rst_core          = 1'b1; else release dut.rst_core;
      DOMAIN_CONTROL:       if (level) force dut.rst_control       = 1'b1; else release dut.rst_control;
      DOMAIN_ETHERNET:      if (level) force dut.rst_ethernet      = 1'b1; else release dut.rst_ethernet;
      default: fail($sformatf("unknown reset domain %0d", domain));
    endcase
  endtask

  task automatic wait_domain_edge(input int domain);
    case (domain)
      DOMAIN_CAPTURE_LEFT:  @(posedge dut.clk_capture_left);
      DOMAIN_CAPTURE_RIGHT: @(posedge dut.clk_capture_right);
      DOMAIN_CORE:          @(posedge dut.clk_core);
      DOMAIN_CONTROL:       @(posedge dut.clk_control);
      default:              @(posedge ethernet_clock);
    endcase
  endtask

  function automatic logic domain_reset(input int domain);
    case (domain)
      DOMAIN_CAPTURE_LEFT:  return dut.rst_capture_left;
      DOMAIN_CAPTURE_RIGHT: return dut.rst_capture_right;
      DOMAIN_CORE:          return dut.rst_core;
      DOMAIN_CONTROL:       return dut.rst_control;
      DOMAIN_ETHERNET:      return dut.rst_ethernet;
      default:              return 1'bx;
    endcase
  endfunction

`else
  // The netlist keeps no hierarchy, so domain resets cannot be requested.
  task automatic hold_reset(input int domain, input bit level);
    fail("domain resets are not available on the netlist");
  endtask

  function automatic logic domain_request(input int domain);
    return 1'b0;
  endfunction

  task automatic hold_request_low(input int domain);
  endtask

  task automatic hold_reset_net(input int domain, input bit level);
    fail("domain resets are not available on the netlist");
  endtask

  function automatic logic domain_reset(input int domain);
    return 1'b0;
  endfunction

  task automatic wait_domain_edge(input int domain);
  endtask
`endif

  // A read compares its data under the given mask. A refused write carries
  // the status code in bits 7:0 of its reply, which is compared.
  function automatic logic [31:0] access_mask(input int access, input longint argument, input longint expected);
    if (access < 2) return 32'(argument);
    return ((expected >> 33) & 1) != 0 ? 32'h0000_00FF : 32'h0;
  endfunction

  task automatic release_request(input int domain, input string text);
    hold_reset(domain, 1'b0);

    // A request line with no driver in the device keeps the forced value
    // after release, so it is then held low instead.
    #1;
    if (domain_request(domain) === 1'b1) begin
      $display("[%t] %s: request line has no driver in the device, held low", $realtime, text);
      hold_request_low(domain);
    end
  endtask

  task automatic wait_reset_end(input int domain, input string text, output bit ended);
    longint waited;
    waited = 0;
    while (domain_reset(domain) !== 1'b0 && waited < 1000000) begin
      #100;
      waited += 100;
    end
    ended = domain_reset(domain) === 1'b0;
    if (!ended) fail($sformatf("%s: reset still asserted 1 us after the request ended", text));
  endtask

  task automatic reset_domain(input int domain, input longint duration_ps, input int access,
                              input longint address, input longint wdata, input longint expect_error,
                              input longint expect_rdata, input longint rdata_mask,
                              input int taken_within);
    string text;
    bit    ended;

    text = $sformatf("reset of domain %0d", domain);
    if (domain == DOMAIN_CAPTURE_LEFT && (reset_cycle >= 0 || timing_step_bits != 0) && access != 0) begin
      fail($sformatf("%s: +reset_cycle and +reset_timing_step_bits take no first-cycle access", text));
      return;
    end
    if (access != 0) begin
      reset_with_access(domain, duration_ps, 1'b0, access, 16'(address), 32'(wdata), expect_error != 0,
                        32'(expect_rdata), 32'(rdata_mask), taken_within, text);
      return;
    end
    if (domain == DOMAIN_CAPTURE_LEFT && reset_cycle >= 0) begin
      wait_board_cycle(reset_cycle, text, ended);
      if (!ended) return;
    end
    hold_reset(domain, 1'b1);
    if (domain == DOMAIN_CAPTURE_LEFT && timing_step_bits != 0) step_timing_pair(text);
    #(duration_ps);
    if (domain_reset(domain) !== 1'b1) fail($sformatf("%s: reset not asserted", text));
    release_request(domain, text);
    wait_reset_end(domain, text, ended);
    if (ended) $display("[%t] %s ended", $realtime, text);
  endtask

  // ---------------------------------------------------------------- reset in a chosen capture cycle
  // The request is taken at the next control edge, and a board frame is two
  // control cycles, so the control edges fall in only two of its four
  // capture cycles. The other two need the control divider in the other
  // half of its start phases (+pll_phase). The request is raised just after
  // the control edge ahead of the one that falls in the wanted cycle. An
  // edge that meets a capture edge would race the capture registers, so it
  // is refused.
  localparam int  CYCLE_WAIT_EDGES = 16;
  localparam real CYCLE_EDGE_GUARD_PS = 100.0;

  int reset_cycle;
  int timing_step_bits;
  int timing_steps;

  task automatic wait_board_cycle(input int cycle, input string text, output bit found);
`ifndef TB_GATE
    real into_ps;
    int  landing;
    int  seen;
    found = 1'b0;
    seen  = 0;
    for (int k = 0; k < CYCLE_WAIT_EDGES && !found; k++) begin
      @(posedge control_clock);
      #1;
      into_ps = $realtime - 1.0 - capture_edge_ps;
      landing = (int'(dut.frame_cycle) + 2) % 4;
      seen   |= 1 << landing;
      found   = landing == cycle;
    end
    if (!found) begin
      fail($sformatf("%s: no control edge falls in capture cycle %0d of a board frame at this control divider phase (cycles %b seen)",
                     text, cycle, 4'(seen)));
      return;
    end
    if (into_ps < CYCLE_EDGE_GUARD_PS || into_ps > REFERENCE_PS - CYCLE_EDGE_GUARD_PS) begin
      fail($sformatf("%s: the control edge falls %.0f ps from a capture edge, too close to place the reset in a capture cycle",
                     text, into_ps));
      found = 1'b0;
      return;
    end
    $display("[%t] %s: request taken at the next control edge, %.0f ps into capture cycle %0d of board frame %0d",
             $realtime, text, into_ps, cycle, dut.frame_number + (int'(dut.frame_cycle) + 2) / 4);
`else
    fail($sformatf("%s: a reset in a chosen capture cycle needs the counter probes, absent in this build", text));
    found = 1'b0;
`endif
  endtask

  // The timing pair moves while the left capture domain is held in reset,
  // so the relock finds the timing word that many bits later. The checker
  // keeps measuring from the timing word as first sent, which the data
  // lanes still follow.
  task automatic step_timing_pair(input string text);
    longint waited;
    waited = 0;
    while (domain_reset(DOMAIN_CAPTURE_LEFT) !== 1'b1 && waited < 1000000) begin
      #100;
      waited += 100;
    end
    if (domain_reset(DOMAIN_CAPTURE_LEFT) !== 1'b1) begin
      fail($sformatf("%s: reset not asserted, timing pair left in place", text));
      return;
    end
    skew_ps[TIMING_LANE] += timing_step_bits * BIT_PS;
    timing_steps += timing_step_bits;
    $display("[%t] %s: timing pair moved %0d bit times later during the reset, %0d in all", $realtime, text,
             timing_step_bits, timing_steps);
  endtask

  // +standby_timing_step_bits=n moves the timing pair alone n bit times
  // later once the board runs on the standby clock after a reference stop,
  // so the relock after the return finds the word that many bits later.
  localparam real STANDBY_STEP_FRAMES  = 100.0;
  localparam real STANDBY_WAIT_FRAMES  = 64.0;

  int standby_step_bits;
  int standby_steps;

  task automatic step_timing_on_standby(input int frame);
`ifndef TB_GATE
    real deadline_ps;
    deadline_ps = $realtime + STANDBY_WAIT_FRAMES * FRAME_PS;
    while (dut.on_standby !== 1'b1 && $realtime < deadline_ps) #(REFERENCE_PS);
    if (dut.on_standby !== 1'b1) begin
      fail($sformatf("reference stop at frame %0d: the board did not switch to the standby clock within %.0f frames, timing pair left in place",
                     frame, STANDBY_WAIT_FRAMES));
      return;
    end
    #(STANDBY_STEP_FRAMES * FRAME_PS);
    if (dut.on_standby !== 1'b1) begin
      fail($sformatf("reference stop at frame %0d: the board left the standby clock before the timing pair moved", frame));
      return;
    end
    skew_ps[TIMING_LANE] += standby_step_bits * BIT_PS;
    timing_steps += standby_step_bits;
    standby_steps++;
    $display("[%t] reference stop at frame %0d: timing pair moved %0d bit times later on the standby clock, %0d in all",
             $realtime, frame, standby_step_bits, timing_steps);
`else
    fail("+standby_timing_step_bits needs the standby probe, absent in this build");
`endif
  endtask

  // ---------------------------------------------------------------- first cycle from the pins
  // The datagram must reach the register port in the first control cycle
  // after the reset ends. A control reset holds it in the crossing until the
  // reset ends, and the sequencer takes it at once and refuses it with
  // SESSION, because the reset closed the session; the scenario's access is
  // then made in a new session. For a capture or core reset the domain's
  // reset net is held until the sequencer has taken the datagram and
  // released after the next edge of the domain's clock, so the port takes
  // the request in the first control cycle after the reset ends. An
  // Ethernet reset is followed by a frame that starts in the first cycle of
  // the receive clock.
  task automatic reset_with_access(input int domain, input longint duration_ps, input bit net_forced,
                                   input int access, input logic [15:0] address, input logic [31:0] wdata,
                                   input bit expect_error, input logic [31:0] expect_rdata,
                                   input logic [31:0] rdata_mask, input int taken_within, input string text);
    logic [7:0]  status;
    logic [31:0] data;
    bit          timed_out;
    bit          ended;
    bit          write;
    real         start_ps;
    real         launch_ps;
    real         fall_ps;
    real         deadline_ps;
    int          takes_before;

    write    = access >= 2;
    start_ps = $realtime;
    if (host.busy)
      fail($sformatf("%s: another register access is still in progress, so the first cycle is missed", text));
    if (!PROBES) begin
      fail($sformatf("%s: a first-cycle access needs the reset probes, absent in this build", text));
      return;
    end
    if (!host.session_held) open_session(text);

    hold_reset(domain, 1'b1);
    case (domain)
      DOMAIN_ETHERNET: begin
        #(duration_ps);
        if (domain_reset(domain) !== 1'b1) fail($sformatf("%s: reset not asserted", text));
        release_request(domain, text);
        wait_reset_end(domain, text, ended);
        if (!ended) return;
        fall_ps = $realtime;
        host.access(write, address, wdata, 0.0, status, data, timed_out);
        if (host.launched_ps - fall_ps > ETHERNET_PS)
          fail($sformatf("%s: the frame started %0.1f ns after the reset ended, later than its first cycle", text,
                         (host.launched_ps - fall_ps) / 1000.0));
        check_outcome({text, ", frame in the first receive cycle after"}, write, address, status, data, timed_out,
                      expect_error, expect_rdata, rdata_mask, taken_within);
      end

      DOMAIN_CONTROL: begin
        launch_ps = start_ps + ((duration_ps > launch_to_toggle_ps + 3.0 * control_period_ps)
                                ? duration_ps - launch_to_toggle_ps - 3.0 * control_period_ps : 0.0);
        takes_before = sequencer_takes;
        fork
          host.access(write, address, wdata, launch_ps, status, data, timed_out);
          begin
            #(duration_ps);
            if (domain_reset(domain) !== 1'b1) fail($sformatf("%s: reset not asserted", text));
            if (net_forced) hold_reset_net(domain, 1'b0);
            deadline_ps = $realtime + CROSSING_WAIT_PS;
            while (crossing_waiting !== 1'b1 && $realtime < deadline_ps) @(posedge control_clock);
            if (crossing_waiting !== 1'b1) fail($sformatf("%s: the datagram never reached the crossing", text));
            release_request(domain, text);
            wait_reset_end(domain, text, ended);
            fall_ps = $realtime;
          end
        join
        if (!timed_out && (sequencer_takes == takes_before || sequencer_taken_ps < fall_ps
                           || sequencer_taken_ps > fall_ps + control_period_ps + 1.0))
          fail($sformatf("%s: the sequencer took the datagram at %0.3f ns, not in the first control cycle after the reset ended at %0.3f ns",
                         text, sequencer_taken_ps / 1000.0, fall_ps / 1000.0));
        check_outcome({text, ", first cycle after"}, write, address, status, data, timed_out, 1'b1,
                      32'(STATUS_SESSION), 32'hFF, -1);
        if (!timed_out && status == STATUS_SESSION && data[16] !== 1'b0)
          fail($sformatf("%s: the session refusal shows the session open (data %08h)", text, data));
        open_session(text);
        if (access != 3)
          register_access({text, ", in the next session"}, write, address, wdata, expect_error, expect_rdata,
                          rdata_mask);
      end

      default: begin
        if (!net_forced) hold_reset_net(domain, 1'b1);
        launch_ps = start_ps + RELEASE_MARGIN_PS
                    + ((duration_ps > launch_to_toggle_ps + 4.0 * control_period_ps)
                       ? duration_ps - launch_to_toggle_ps - 4.0 * control_period_ps : 0.0);
        takes_before = sequencer_takes;
        fork
          host.access(write, address, wdata, launch_ps, status, data, timed_out);
          begin
            #(duration_ps);
            if (domain_reset(domain) !== 1'b1) fail($sformatf("%s: reset not asserted", text));
            release_request(domain, text);
            deadline_ps = $realtime + CROSSING_WAIT_PS;
            while (sequencer_takes == takes_before && $realtime < deadline_ps) #100;
            if (sequencer_takes == takes_before) fail($sformatf("%s: the sequencer never took the datagram", text));
            #1;
            wait_domain_edge(domain);
            #1;
            hold_reset_net(domain, 1'b0);
            #1;
            if (domain_reset(domain) !== 1'b0)
              fail($sformatf("%s: the reset controller still holds the reset when the datagram arrives", text));
            fall_ps = $realtime;
          end
        join
        if (!timed_out && (port_taken_ps < fall_ps || port_taken_ps > fall_ps + control_period_ps + 1.0))
          fail($sformatf("%s: the port took the request at %0.3f ns, not in the first control cycle after the reset ended at %0.3f ns",
                         text, port_taken_ps / 1000.0, fall_ps / 1000.0));
        check_outcome({text, ", first cycle after"}, write, address, status, data, timed_out, expect_error,
                      expect_rdata, rdata_mask, taken_within);
      end
    endcase
    $display("[%t] %s ended, %0.1f ns after it began", $realtime, text, (fall_ps - start_ps) / 1000.0);
    if (access == 3)
      retry_write(text, address, wdata, fall_ps);
  endtask

  // ==========================================================================
  // Probed events
  // ==========================================================================

  // Resets timed against an event inside the device watch these signals:
  // the select copy-back of the control block (TB_SELECT_COPY_PROBE), the
  // bank index of the read-address stage of mapper unit 0 and the resolver's
  // load toggle.
  localparam int PROBE_SELECT_COPY = 1;
  localparam int PROBE_MAPPER_FLIP = 2;
  localparam logic [7:0] STATUS_PENDING = 8'h14;
  localparam int RETRY_LIMIT       = 64;
  localparam int RETRY_SLACK       = 4;

  logic       probe_copy_busy;
  logic       probe_mapper_bank;
  logic       probe_done_toggle;
  logic       probe_core_clock;
  logic [4:0] reset_state;

`ifndef TB_GATE
// The copy-back is state COPY (6) of the select bank controller.
`ifndef TB_SELECT_COPY_PROBE
`define TB_SELECT_COPY_PROBE (dut.control.select_banks.state == 3'd6)
`endif
  assign probe_copy_busy   = `TB_SELECT_COPY_PROBE;
  assign probe_mapper_bank = dut.core.select_active_bank;
  assign probe_done_toggle = dut.commit_done_toggle;
  assign probe_core_clock  = dut.clk_core;
  assign reset_state       = {dut.rst_ethernet, dut.rst_control, dut.rst_core, dut.rst_capture_right,
                              dut.rst_capture_left};
`else
  assign probe_copy_busy   = 1'b0;
  assign probe_mapper_bank = 1'b0;
  assign probe_done_toggle = 1'b0;
  assign probe_core_clock  = 1'b0;
  assign reset_state       = '0;
`endif

  // ---------------------------------------------------------------- copy-back
  // The copy is seen at the control clock edges. A copy that no reset cut
  // short sets the length whose every cycle the probed resets must meet.
  int  copy_cycles;
  int  copy_length;
  int  copies;
  int  copies_cut;
  bit  copy_cut;
  real copy_rise_ps [$];
  real copy_fall_ps [$];
  bit  copy_cycle_hit [1024];
  bit  copy_probed;
  event copy_ended;

  always @(posedge control_clock) begin
    if (probe_copy_busy === 1'b1) begin
      if (copy_cycles == 0) copy_rise_ps.push_back($realtime);
      copy_cycles <= copy_cycles + 1;
    end else if (copy_cycles != 0) begin
      copies++;
      if (copy_cut)
        copies_cut++;
      else if (copy_length == 0)
        copy_length = copy_cycles;
      else if (copy_length != copy_cycles)
        fail($sformatf("select copy-back took %0d control cycles, the first took %0d", copy_cycles,
                       copy_length));
      if (!copy_cut) -> copy_ended;
      copy_cut = 1'b0;
      copy_fall_ps.push_back($realtime);
      copy_cycles <= 0;
    end
  end

`ifndef TB_GATE
  // Once a copy-back has run to its end, both banks of the select RAM of
  // every unit hold the same words (word 4 bank + band of each EBR).
  for (genvar u = 0; u < 8; u++) begin : select_unit
    for (genvar j = 0; j < 7; j++) begin : select_block
      always @(copy_ended)
        for (int band = 0; band < 3; band++)
          if (dut.core.g_unit[u].mapper.select_ram.g_block[j].block.memory[band]
              !== dut.core.g_unit[u].mapper.select_ram.g_block[j].block.memory[4 + band])
            fail($sformatf("after the select copy-back unit %0d EBR %0d band %0d holds %05h in bank 0, %05h in %s",
                           u, j, band, dut.core.g_unit[u].mapper.select_ram.g_block[j].block.memory[band], "bank 1",
                           dut.core.g_unit[u].mapper.select_ram.g_block[j].block.memory[4 + band]));
    end
  end
`endif

  always @(posedge reset_state[DOMAIN_CONTROL])
    if (copy_cycles != 0 || probe_copy_busy === 1'b1) copy_cut = 1'b1;

  // A copy counts for a write taken at time "at" when it was running after
  // time "since" and had ended by "at".
  function automatic bit copied_between(input real since, input real at);
    if (copy_rise_ps.size() > copy_fall_ps.size() && copy_rise_ps[$] <= at) return 1'b0;
    foreach (copy_fall_ps[i])
      if (copy_fall_ps[i] > since && copy_fall_ps[i] <= at) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit copy_running(input real at);
    if (copy_rise_ps.size() > copy_fall_ps.size()) return copy_rise_ps[$] <= at;
    foreach (copy_fall_ps[i])
      if (copy_rise_ps[i] <= at && at < copy_fall_ps[i]) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- flips
  int   flip_cycles;
  int   flip_window;
  bit   flip_open;
  bit   flip_cut;
  logic flip_done_before;
  logic bank_before;
  logic done_before;

  always @(posedge probe_core_clock)
    if (flip_open) flip_cycles <= flip_cycles + 1;

  always @(probe_mapper_bank) begin
    if (bank_before !== 1'bx && probe_mapper_bank !== 1'bx && probe_mapper_bank !== bank_before) begin
      flip_open        = 1'b1;
      flip_cut         = 1'b0;
      flip_cycles      = 0;
      flip_done_before = probe_done_toggle;
    end
    bank_before = probe_mapper_bank;
  end

  always @(posedge reset_state[DOMAIN_CORE])
    flip_cut = 1'b1;

  always @(probe_done_toggle) begin
    if (done_before !== 1'bx && probe_done_toggle !== 1'bx && flip_open) begin
      flip_open = 1'b0;
      if (!flip_cut && flip_window == 0) begin
        flip_window = flip_cycles;
        $display("[%t] resolver flip %0d core cycles after the mapper flip", $realtime, flip_cycles);
      end
    end
    done_before = probe_done_toggle;
  end

  // ---------------------------------------------------------------- probed reset
  task automatic probe_reset(input int frame, input int probe, input int cycle, input int window,
                             input int domain, input longint duration_ps, input int access,
                             input longint address, input longint argument, input longint expected);
    string text;
    real   limit_ps;
    real   released_ps;
    int    landed;
    bit    seen;
    logic  bank;

    text     = $sformatf("probed reset at frame %0d", frame);
    limit_ps = $realtime + window * FRAME_PS;
    seen     = 1'b0;
    bank     = probe_mapper_bank;

    // Event, then the given number of cycles of the probe's clock
    case (probe)
      PROBE_SELECT_COPY: begin
        copy_probed = 1'b1;
        if (probe_copy_busy === 1'b1)
          fail($sformatf("%s: a select copy-back was already running when the wait began", text));
        while (!seen && $realtime < limit_ps) begin
          @(posedge control_clock or posedge probe_copy_busy);
          seen = probe_copy_busy === 1'b1;
        end
        if (seen) repeat (cycle) @(posedge control_clock);
      end
      PROBE_MAPPER_FLIP: begin
        while (!seen && $realtime < limit_ps) begin
          @(probe_mapper_bank or posedge probe_core_clock);
          seen = probe_mapper_bank !== bank;
        end
        if (seen) repeat (cycle) @(posedge probe_core_clock);
      end
      default: fail($sformatf("%s: unknown probe %0d", text, probe));
    endcase
    if (!seen) begin
      fail($sformatf("%s: probe %0d saw no event within %0d frames", text, probe, window));
      return;
    end

    // The reset net is forced just after the edge, so the domain's logic
    // meets the reset at the next edge, and the request keeps it asserted
    // through the reset controller. Releasing the net halfway leaves the
    // synchronous release to the controller.
    #1;
    hold_reset_net(domain, 1'b1);
    case (probe)
      PROBE_SELECT_COPY: begin
        landed = copy_cycles;
        if (probe_copy_busy !== 1'b1)
          fail($sformatf("%s: the reset missed the select copy-back", text));
        else begin
          if (landed < $size(copy_cycle_hit)) copy_cycle_hit[landed] = 1'b1;
          $display("[%t] %s: control reset after %0d cycles of the select copy-back", $realtime, text,
                   landed);
        end
      end
      PROBE_MAPPER_FLIP: begin
        if (!flip_open || probe_done_toggle !== flip_done_before)
          fail($sformatf("%s: the core reset came after the resolver flip", text));
        else
          $display("[%t] %s: core reset %0d core cycles after the mapper flip, before the resolver flip",
                   $realtime, text, flip_cycles);
      end
      default: ;
    endcase
    if (access != 0) begin
      reset_with_access(domain, duration_ps, 1'b1, access, 16'(address), 32'(access >= 2 ? argument : 0),
                        ((expected >> 33) & 1) != 0, 32'(expected), access_mask(access, argument, expected),
                        int'(expected >> 34) - 1, text);
      return;
    end
    fork
      reset_domain(domain, duration_ps, 0, 0, 0, 0, 0, 0, -1);
      begin
        #(duration_ps / 2);
        hold_reset_net(domain, 1'b0);
      end
    join
  endtask

  // ---------------------------------------------------------------- retried write
  // After a reset that met a commit, a table write is refused with PENDING
  // until a copy-back that ran after the reset has ended, and is then taken
  // within a few cycles.
  task automatic retry_write(input string context_text, input logic [15:0] address, input logic [31:0] wdata,
                             input real since_ps);
    logic [7:0]  status;
    logic [31:0] rdata;
    bit          timed_out;
    int          attempts;

    for (attempts = 1; attempts <= RETRY_LIMIT; attempts++) begin
      host_access(1'b1, address, wdata, 0.0, status, rdata, timed_out);
      if (timed_out) begin
        fail($sformatf("%s: retried write of %04h got no reply", context_text, address));
        return;
      end
      if (status == STATUS_OK) break;
      if (status != STATUS_PENDING) begin
        fail($sformatf("%s: retried write of %04h refused with %02h, expected PENDING", context_text,
                       address, status));
        return;
      end
      if (copied_between(since_ps, port_taken_ps - RETRY_SLACK * FRAME_PS / 2.0)) begin
        fail($sformatf("%s: retried write of %04h still refused %0d control cycles after the copy-back ended",
                       context_text, address, RETRY_SLACK));
        return;
      end
    end
    if (attempts > RETRY_LIMIT)
      fail($sformatf("%s: write of %04h refused %0d times", context_text, address, RETRY_LIMIT));
    else if (copy_running(port_taken_ps))
      fail($sformatf("%s: write of %04h taken during the select copy-back", context_text, address));
    else if (!copied_between(since_ps, port_taken_ps))
      fail($sformatf("%s: write of %04h taken before a copy-back had run after the reset", context_text,
                     address));
    else
      $display("[%t] %s: write of %04h taken at attempt %0d, after the copy-back", $realtime, context_text,
               address, attempts);
  endtask

  // ---------------------------------------------------------------- coverage of the copy
  task automatic copy_coverage();
    int missing;
    int first_missing;
    if (!copy_probed) return;
    missing = 0;
    first_missing = -1;
    if (copy_length == 0)
      fail("no select copy-back ran to its end without a reset, so its length is unknown");
    for (int k = 0; k < copy_length && k < $size(copy_cycle_hit); k++)
      if (!copy_cycle_hit[k]) begin
        missing++;
        if (first_missing < 0) first_missing = k;
      end
    if (missing != 0)
      fail($sformatf("control resets met %0d of the %0d cycles of the select copy-back, first missed cycle %0d",
                     copy_length - missing, copy_length, first_missing));
    $display("select copy-back: %0d control cycles, %0d copies of which %0d cut by a reset", copy_length,
             copies, copies_cut);
  endtask

`ifndef TB_GATE
  // ---------------------------------------------------------------- status trace
  initial begin
    int period;
    if ($value$plusargs("trace_status=%d", period))
      forever begin
        #(period * FRAME_PS);
        $display("[%t] reset cl %b cr %b core %b ctl %b eth %b timing locked %b frame %0d links %b",
                 $realtime, dut.rst_capture_left, dut.rst_capture_right, dut.rst_core, dut.rst_control,
                 dut.rst_ethernet, dut.timing_locked, dut.frame_number, dut.link_locked);
      end
  end
`endif

  // ==========================================================================
  // Readout at the pins
  // ==========================================================================

  // Every datagram at the transmit pins that is not a register reply is
  // taken for a readout event. The events are matched in order with the
  // accepts sent, and each record is compared with the model's payloads and
  // decision of its frame. An accept whose event never comes fails, unless a
  // later event counts it as dropped, so a readout that does not answer
  // cannot pass.
  localparam int  EVENT_FRAME_BYTES  = 422;
  localparam int  RECORD_BYTES       = 72;
  localparam int  FIFO_SLOTS         = 32;
  localparam int  BUSY_EVENTS        = 5;
  localparam int  HOLD_TOLERANCE     = 1;
  localparam real ADMIT_DELAY_FRAMES = 3.0;
  localparam int  PAUSE_EFFECT_FRAMES = 40 + 112 + 22;
  localparam logic [47:0] HOST_MAC      = 48'h02_00_00_00_00_0A;
  localparam logic [31:0] HOST_IP       = 32'hC0_A8_01_0A;
  localparam logic [31:0] READOUT_PORTS = {16'd50003, 16'd50002};
  localparam logic [47:0] BOARD_MAC     = 48'h02_00_00_4C_31_54;
  localparam logic [31:0] BOARD_IP      = 32'hC0_A8_01_32;

  bit          readout_enabled;
  bit          readout_expect_drops;
  bit          readout_expect_busy;
  int          readout_pauses [$];
  int          accept_board [$];
  int          accept_frame [$];
  int          accept_type [$];
  bit          accept_ignored [$];
  logic [575:0] record_expected [int];
  bit          readout_counts_read;
  logic [31:0] readout_status_word;
  logic [31:0] accepts_ignored_word;
  logic [31:0] events_dropped_word;
  logic [31:0] datagrams_sent_word;

  task automatic read_readout_files(input string directory);
    int           handle;
    int           board;
    int           frame;
    int           kind;
    int           ignored;
    logic [575:0] bits;

    handle = $fopen({directory, "/accepts.txt"}, "r");
    if (handle == 0) begin
      fail("cannot open accepts.txt");
      return;
    end
    while ($fscanf(handle, "%d %d %d %d\n", board, frame, kind, ignored) == 4) begin
      accept_board.push_back(board);
      accept_frame.push_back(frame);
      accept_type.push_back(kind);
      accept_ignored.push_back(ignored != 0);
    end
    $fclose(handle);
    handle = $fopen({directory, "/records.txt"}, "r");
    if (handle == 0) begin
      fail("cannot open records.txt");
      return;
    end
    while ($fscanf(handle, "%d %h\n", frame, bits) == 2) record_expected[frame] = bits;
    $fclose(handle);
    $display("readout: %0d accepts, %0d records expected", accept_board.size(), record_expected.num());
  endtask

  // ---------------------------------------------------------------- counters
  localparam logic [15:0] ADDRESS_READOUT_STATUS  = 16'h0058;
  localparam logic [15:0] ADDRESS_ACCEPTS_IGNORED = 16'h0059;
  localparam logic [15:0] ADDRESS_EVENTS_DROPPED  = 16'h005A;
  localparam logic [15:0] ADDRESS_DATAGRAMS_SENT  = 16'h005B;

  task automatic read_readout_counts(input int frame);
    logic [7:0] status [4];
    bit         timed_out [4];
    host_access(1'b0, ADDRESS_READOUT_STATUS, 32'd0, 0.0, status[0], readout_status_word, timed_out[0]);
    host_access(1'b0, ADDRESS_ACCEPTS_IGNORED, 32'd0, 0.0, status[1], accepts_ignored_word, timed_out[1]);
    host_access(1'b0, ADDRESS_EVENTS_DROPPED, 32'd0, 0.0, status[2], events_dropped_word, timed_out[2]);
    host_access(1'b0, ADDRESS_DATAGRAMS_SENT, 32'd0, 0.0, status[3], datagrams_sent_word, timed_out[3]);
    readout_counts_read = 1'b1;
    for (int k = 0; k < 4; k++)
      if (timed_out[k] || status[k] != STATUS_OK) begin
        fail($sformatf("readout counters at frame %0d: read %0d returned status %02h%s", frame - preamble, k,
                       status[k], timed_out[k] ? ", no reply" : ""));
        readout_counts_read = 1'b0;
      end
    $display("[%t] readout counters: status %02h, accepts ignored %0d, events dropped %0d, datagrams sent %0d",
             $realtime, readout_status_word[7:0], accepts_ignored_word[15:0], events_dropped_word[15:0],
             datagrams_sent_word[15:0]);
  endtask

  // ---------------------------------------------------------------- helpers
  function automatic real board_frame_ps(input int board);
    return ORIGIN_PS + (board + preamble + 1) * FRAME_PS;
  endfunction

  function automatic int frame_field(input byte unsigned frame [$], input int first, input int count);
    longint value;
    value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | frame[first + i];
    return int'(value);
  endfunction

  // Events held at time t: admitted before t and not yet sent whole
  real event_admitted_ps [$];
  real event_sent_ps [$];

  function automatic int held_at(input real t);
    int count;
    count = 0;
    foreach (event_admitted_ps[i])
      if (event_admitted_ps[i] <= t && event_sent_ps[i] > t) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------- analysis
  task automatic readout_analysis();
    int            next;
    int            matched;
    int            drops;
    int            ignored;
    int            datagram_number;
    int            last_drop_count;
    int            busy_frames;
    int            record_faults;
    int            pause_sent;
    int            trailing;
    int            dropped_index [$];
    byte unsigned  frame [$];
    logic [575:0]  want;
    logic [575:0]  got;
    real           first_ps;
    real           last_ps;
    string         text;

    if (!readout_enabled) begin
      if (host.readout_frames.size() != 0)
        fail($sformatf("%0d datagrams other than register replies at the transmit pins, with the readout off",
                       host.readout_frames.size()));
      return;
    end
    ignored = 0;
    foreach (accept_ignored[i]) if (accept_ignored[i]) ignored++;
    next            = 0;
    matched         = 0;
    drops           = 0;
    last_drop_count = 0;
    record_faults   = 0;
    pause_sent      = 0;
    datagram_number = 0;

    for (int d = 0; d < host.readout_frames.size(); d++) begin
      int accepted;
      int kind;
      int skipped;
      int found;
      bit drop_flag;
      int drop_count;

      frame = host.readout_frames[d];
      text  = $sformatf("readout datagram %0d at %0.1f ns", d, host.readout_end_ps[d] / 1000.0);

      // Ethernet, IPv4 and UDP headers
      if (frame.size() != EVENT_FRAME_BYTES) begin
        fail($sformatf("%s: %0d bytes, expected %0d", text, frame.size(), EVENT_FRAME_BYTES));
        continue;
      end
      if (frame_field(frame, 0, 4) != HOST_MAC[47:16] || frame_field(frame, 4, 2) != HOST_MAC[15:0]
          || frame_field(frame, 6, 4) != BOARD_MAC[47:16] || frame_field(frame, 10, 2) != BOARD_MAC[15:0]
          || frame_field(frame, 16, 2) != 404 || frame_field(frame, 18, 2) != 0
          || frame_field(frame, 20, 2) != 16'h4000 || frame[22] != 8'd64 || frame[23] != 8'd17
          || frame_field(frame, 26, 4) != BOARD_IP || frame_field(frame, 30, 4) != HOST_IP
          || frame_field(frame, 34, 2) != READOUT_PORTS[15:0] || frame_field(frame, 36, 2) != READOUT_PORTS[31:16]
          || frame_field(frame, 38, 2) != 384 || frame_field(frame, 40, 2) != 0)
        fail($sformatf("%s: Ethernet, IPv4 or UDP header fields differ from the datagram format", text));

      // Event header
      if (frame[47] != 8'h00 || frame_field(frame, 52, 2) != 16'h0105 || frame_field(frame, 54, 2) != RECORD_BYTES
          || frame_field(frame, 56, 2) != 0 || (frame[46] & 8'h78) != 0)
        fail($sformatf("%s: event header format fields %02h %02h %04h %04h", text, frame[46], frame[47],
                       frame_field(frame, 52, 2), frame_field(frame, 54, 2)));
      if (frame_field(frame, 50, 2) != (datagram_number & 16'hFFFF))
        fail($sformatf("%s: datagram number %0d, expected %0d", text, frame_field(frame, 50, 2),
                       datagram_number));
      datagram_number = frame_field(frame, 50, 2) + 1;
      accepted   = frame_field(frame, 42, 4);
      kind       = frame[46] & 8'h07;
      drop_flag  = frame[46][7];
      drop_count = frame_field(frame, 48, 2);

      // No datagram may start while the host has paused the readout. The
      // write reaches the port about 25 frames after its launch and takes
      // effect 0.3 us later, and one datagram already offered to the
      // transmitter may wait behind its reply.
      for (int p = 0; p < readout_pauses.size(); p++)
        if (host.readout_start_ps[d] > board_frame_ps((readout_pauses[p] >> 16) + PAUSE_EFFECT_FRAMES)
            && host.readout_start_ps[d] < board_frame_ps(readout_pauses[p] & 16'hFFFF)) begin
          fail($sformatf("%s: started in board frame %0.1f, while READOUT_CONTROL was 0 from board frame %0d", text,
                         (host.readout_start_ps[d] - ORIGIN_PS) / FRAME_PS - preamble - 1.0,
                         readout_pauses[p] >> 16));
          pause_sent++;
        end

      // The next accept of the same frame and type, the ones skipped being dropped
      found = -1;
      for (int i = next; i < accept_board.size(); i++)
        if (!accept_ignored[i] && accept_frame[i] == accepted && accept_type[i] == kind) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("%s: frame %0d type %0d matches no accept sent after the last event", text, accepted, kind));
        continue;
      end
      skipped = 0;
      for (int i = next; i < found; i++)
        if (!accept_ignored[i]) begin
          skipped++;
          dropped_index.push_back(i);
        end
      drops += skipped;
      if (drop_flag != (skipped != 0))
        fail($sformatf("%s: drop flag %0d with %0d events dropped since the previous one", text, drop_flag, skipped));
      if (drop_count != ((last_drop_count + skipped) & 16'hFFFF))
        fail($sformatf("%s: drop count %0d, expected %0d", text, drop_count, last_drop_count + skipped));
      last_drop_count = drop_count;
      next = found + 1;
      matched++;
      event_admitted_ps.push_back(board_frame_ps(accept_board[found]) + ADMIT_DELAY_FRAMES * FRAME_PS);
      event_sent_ps.push_back(host.readout_end_ps[d]);

      // Records of frames A - 2 to A + 2. The busy bit of lane 0 is the one
      // that the lanes sent for the frame.
      for (int r = 0; r < 5; r++) begin
        int n;
        n = accepted - 2 + r;
        got = '0;
        for (int i = 0; i < RECORD_BYTES; i++) got[8 * i +: 8] = frame[58 + RECORD_BYTES * r + i];
        if (!record_expected.exists(n)) begin
          fail($sformatf("%s: no expected record for frame %0d", text, n));
          continue;
        end
        want = record_expected[n];
        if (fault_demo == "record" && d == 0 && r == 2) want[100] = ~want[100];
        if (n >= 0 && n < MAX_FRAMES) want[512 + 4] = decisions.busy_seen[n];
        if (got !== want) begin
          record_faults++;
          if (record_faults <= 10)
            fail($sformatf("%s: record of frame %0d differs from the model: got %0144h, model %0144h", text, n,
                           got, want));
        end
      end
    end

    // Accepts with no event after them. They were dropped only when
    // EVENTS_DROPPED counts them and the FIFO was full at each.
    trailing = 0;
    for (int i = next; i < accept_board.size(); i++)
      if (!accept_ignored[i]) trailing++;
    if (trailing != 0 && readout_counts_read && events_dropped_word[15:0] == 16'(drops + trailing)) begin
      for (int i = next; i < accept_board.size(); i++)
        if (!accept_ignored[i]) dropped_index.push_back(i);
      drops += trailing;
    end else
      for (int i = next; i < accept_board.size(); i++)
        if (!accept_ignored[i])
          fail($sformatf("accept of frame %0d type %0d in board frame %0d: no readout datagram came",
                         accept_frame[i], accept_type[i], accept_board[i]));

    // Drops only while the event FIFO was full
    foreach (dropped_index[k]) begin
      int  held;
      real t;
      t    = board_frame_ps(accept_board[dropped_index[k]]) + ADMIT_DELAY_FRAMES * FRAME_PS;
      held = held_at(t);
      if (held < FIFO_SLOTS - HOLD_TOLERANCE)
        fail($sformatf("accept of frame %0d in board frame %0d dropped while %0d events were held",
                       accept_frame[dropped_index[k]], accept_board[dropped_index[k]], held));
    end
    if (readout_expect_drops && drops == 0) fail("readout: the event FIFO never filled, no event was dropped");
    if (!readout_expect_drops && drops != 0) fail($sformatf("readout: %0d events dropped", drops));

    // Busy while 5 or more events are held, sampled when the decision is
    // written, 3 to 16 frames after the frame's own start
    busy_frames = 0;
    for (int n = 0; n < frames; n++) begin
      int  most;
      int  least;
      real t;
      if (!decisions.seen[n]) continue;
      most  = 0;
      least = FIFO_SLOTS;
      for (int k = 3; k <= LATENCY; k++) begin
        int held;
        t    = board_frame_ps(n + k);
        held = held_at(t);
        if (held > most) most = held;
        if (held < least) least = held;
      end
      if (decisions.busy_seen[n]) begin
        busy_frames++;
        if (most < BUSY_EVENTS - HOLD_TOLERANCE)
          fail($sformatf("frame %0d: readout busy sent while at most %0d events were held", n, most));
      end else if (least > BUSY_EVENTS - 1 + HOLD_TOLERANCE)
        fail($sformatf("frame %0d: readout busy clear while at least %0d events were held", n, least));
    end
    if (readout_expect_busy && busy_frames == 0) fail("readout: busy was never sent");

    // Counters
    if (!readout_counts_read)
      fail("readout: the counters were not read");
    else begin
      if (accepts_ignored_word[15:0] != 16'(ignored))
        fail($sformatf("ACCEPTS_IGNORED reads %0d, %0d accepts lay outside the ring", accepts_ignored_word[15:0],
                       ignored));
      if (events_dropped_word[15:0] != 16'(drops))
        fail($sformatf("EVENTS_DROPPED reads %0d, %0d events were dropped", events_dropped_word[15:0], drops));
    end

    // Throughput at the pins
    if (host.readout_frames.size() > 1) begin
      first_ps = host.readout_start_ps[0];
      last_ps  = host.readout_end_ps[host.readout_frames.size() - 1];
      $display("readout: %0d events in %0.3f ms, %0.2f MB/s of events, %0.2f MB/s on the wire, %0d dropped, %0d ignored, busy in %0d frames",
               matched, (last_ps - first_ps) / 1.0e9, 376.0 * matched / ((last_ps - first_ps) / 1.0e12) / 1.0e6,
               (EVENT_FRAME_BYTES + 20.0) * matched / ((last_ps - first_ps) / 1.0e12) / 1.0e6, drops, ignored,
               busy_frames);
    end else
      $display("readout: %0d events, %0d dropped, %0d ignored", matched, drops, ignored);
  endtask

  // ==========================================================================
  // Monitoring units at the pins
  // ==========================================================================

  localparam logic [15:0] ADDRESS_RATE_COUNT   = 16'h3000;
  localparam logic [15:0] ADDRESS_RATE_STATUS  = 16'h3801;
  localparam logic [15:0] ADDRESS_RATE_END     = 16'h3802;
  localparam logic [15:0] ADDRESS_SPY_PAYLOAD  = 16'h8000;
  localparam logic [15:0] ADDRESS_SPY_DECISION = 16'hA000;
  localparam logic [15:0] ADDRESS_SPY_STATUS   = 16'hBF02;
  localparam logic [15:0] ADDRESS_SPY_LAST     = 16'hBF03;
  localparam int          ROUND_FRAMES         = 24;
  localparam int          SPY_FRAMES           = 170;
  localparam int          SPY_SLOTS            = 256;

  task automatic monitor_read(input string text, input logic [15:0] address, output logic [31:0] data,
                              output bit ok);
    logic [7:0] status;
    bit         timed_out;
    host_access(1'b0, address, 32'd0, 0.0, status, data, timed_out);
    ok = !timed_out && status == STATUS_OK;
    if (!ok) fail($sformatf("%s: read of %04h returned status %02h%s", text, address, status,
                            timed_out ? ", no reply" : ""));
  endtask

  // ---------------------------------------------------------------- rate counters
  // Hits of receiver n, bit b in the window that ends at E: frames
  // E - 23 - W + 2e + h to E - 24 + 2e + h, e = n mod 11, h = 1 for b >= 7.
  function automatic int model_rate(input int n, input int b, input longint window_end, input int window_frames);
    longint first;
    int     count;
    first = window_end - 23 - window_frames + 2 * (n % 11) + (b >= 7 ? 1 : 0);
    count = 0;
    for (longint f = first; f < first + window_frames; f++)
      if (f + preamble >= 0 && f + preamble < MAX_FRAMES && n < DATA_LANES)
        count += int'(link_words[f + preamble][n][b]);
    return count;
  endfunction

  task automatic rate_check(input int frame, input longint rounds, input longint chips [7]);
    logic [31:0] status_word;
    logic [31:0] end_word;
    logic [31:0] count_word;
    bit          ok;
    string       text;
    int          window_frames;

    text = $sformatf("rate counters at frame %0d", frame - preamble);
    window_frames = ROUND_FRAMES * int'(rounds);
    monitor_read(text, ADDRESS_RATE_STATUS, status_word, ok);
    if (!ok) return;
    monitor_read(text, ADDRESS_RATE_END, end_word, ok);
    if (!ok) return;
    if (!status_word[31]) begin
      fail($sformatf("%s: RATE_STATUS %08h shows no complete window", text, status_word));
      return;
    end
    $display("[%t] %s: last complete window %0d ends at frame %0d", $realtime, text, status_word[29:0], end_word);
    foreach (chips[c]) begin
      int     n;
      int     b;
      int     delta;
      int     want;
      longint window_end;
      if (chips[c] < 0) continue;
      n = int'(chips[c]) / 16;
      b = int'(chips[c]) % 16;
      monitor_read(text, ADDRESS_RATE_COUNT + 16'(16 * n + b), count_word, ok);
      if (!ok) continue;

      // The count carries its window number mod 128
      delta = (int'(count_word[31:25]) - int'(status_word[6:0])) & 127;
      if (delta >= 64) delta -= 128;
      window_end = longint'(end_word) + delta * window_frames;
      want = model_rate(n, b, window_end, window_frames) + (fault_demo == "rate" ? 1 : 0);
      if (int'(count_word[24:0]) != want)
        fail($sformatf("%s: receiver %0d bit %0d counts %0d in window %0d, the model %0d", text, n, b,
                       count_word[24:0], count_word[31:25], want));
      else
        $display("[%t] %s: receiver %0d bit %0d counts %0d in window %0d, as the model", $realtime, text, n, b,
                 want, count_word[31:25]);
    end
  endtask

  // ---------------------------------------------------------------- spy RAM
  // The record holds frame S - j at ring index (I - j) mod 170. Each frame is
  // three chunk words of 180 bits, read in ten 18-bit halves, and its
  // decision sits at slot f mod 256.
  task automatic spy_read_word(input string text, input logic [15:0] base, input int halves,
                               output logic [179:0] word, output bit ok);
    logic [31:0] data;
    word = '0;
    ok   = 1'b1;
    for (int h = 0; h < halves && ok; h++) begin
      monitor_read(text, base + 16'(h), data, ok);
      word[18 * h +: 18] = data[17:0];
    end
  endtask

  task automatic spy_check(input int frame, input longint ages [7]);
    logic [31:0]  status_word;
    logic [31:0]  last_word;
    logic [179:0] word;
    logic [55:0]  lanes;
    bit           ok;
    int           index;
    int           held;
    string        text;

    text = $sformatf("spy at frame %0d", frame - preamble);
    monitor_read(text, ADDRESS_SPY_STATUS, status_word, ok);
    if (!ok) return;
    monitor_read(text, ADDRESS_SPY_LAST, last_word, ok);
    if (!ok) return;
    $display("[%t] %s: SPY_STATUS %08h, last frame held %0d", $realtime, text, status_word, last_word);
    if (status_word[1:0] != 2'd3 || status_word[2]) begin
      fail($sformatf("%s: SPY_STATUS %08h, expected stopped with frames held", text, status_word));
      return;
    end
    index = int'(status_word[31:24]);
    held  = status_word[16] ? SPY_FRAMES : index + 1;
    foreach (ages[a]) begin
      int n;
      int ring;
      if (ages[a] < 0) continue;
      if (ages[a] >= held) begin
        fail($sformatf("%s: frame S - %0d is not held, %0d frames are", text, ages[a], held));
        continue;
      end
      n    = int'(last_word) - int'(ages[a]);
      ring = (index - int'(ages[a]) + SPY_FRAMES) % SPY_FRAMES;
      for (int k = 0; k < 3; k++) begin
        spy_read_word(text, ADDRESS_SPY_PAYLOAD + 16'(16 * (3 * ring + k)), 10, word, ok);
        if (!ok) break;
        if (word[179:165] != 15'(n))
          fail($sformatf("%s: ring index %0d chunk %0d holds frame bits %04h, frame %0d expected", text, ring, k,
                         word[179:165], n));
        for (int m = 0; m < 11; m++) begin
          int          link;
          logic [13:0] want;
          link = 11 * k + m;
          want = link < DATA_LANES ? link_words[n + preamble][link][13:0] : 14'd0;
          if (word[14 * m +: 14] != want || word[154 + m] != (link < DATA_LANES))
            fail($sformatf("%s: frame %0d link %0d holds %04h locked %0d, the model %04h locked %0d", text, n,
                           link, word[14 * m +: 14], word[154 + m], want, link < DATA_LANES));
        end
      end
      spy_read_word(text, ADDRESS_SPY_DECISION + 16'(4 * (n % SPY_SLOTS)), 4, word, ok);
      if (!ok) continue;
      lanes = decisions.expected[n] ^ (fault_demo == "spy" ? 56'h1 : 56'h0);
      if (word[63:56] != 8'(n) || word[13:0] != lanes[55:42] || word[27:14] != lanes[41:28]
          || word[41:28] != lanes[27:14] || word[55:42] != lanes[13:0])
        fail($sformatf("%s: decision slot of frame %0d holds %016h, the model %014h for frame %0d", text, n,
                       word[63:0], lanes, n));
      else
        $display("[%t] %s: frame %0d (S - %0d) held as the model", $realtime, text, n, ages[a]);
    end
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  task automatic read_settings(input string path);
    int     handle;
    string  key;
    longint value;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(handle, "%s %d\n", key, value) == 2) begin
      case (key)
        "preamble":      preamble                = int'(value);
        "frames":        frames                  = int'(value);
        "stimulus":      stimulus_frames         = int'(value);
        "seed":          seed                    = int'(value);
        "resync_strict": decisions.resync_quiet  = value != 0;
        "readout":       readout_enabled         = value != 0;
        "readout_drops": readout_expect_drops    = value != 0;
        "readout_busy":  readout_expect_busy     = value != 0;
        "readout_pause": readout_pauses.push_back(int'(value));
        "phy_clock_ppm": begin
          phy_ppm     = real'(value);
          phy_half_ps = ETHERNET_PS / 2.0 / (1.0 + real'(value) * 1.0e-6);
        end
        "return_loss":   return_loss.push_back(int'(value));
        "return_back":   return_back.push_back(int'(value));
        "return_cycles": return_cycles.push_back(int'(value));
        "return_window": begin
          window_first.push_back(int'(value >> WINDOW_SHIFT));
          window_last.push_back(int'(value & ((64'd1 << WINDOW_SHIFT) - 1)));
          window_timed.push_back(0);
          window_timed_first.push_back(-1);
          window_timed_last.push_back(-1);
        end
        default:         fail($sformatf("unknown setting %s", key));
      endcase
    end
    $fclose(handle);
  endtask

  task automatic read_lanes(input string path);
    int     handle;
    int     lane;
    longint skew;
    longint amplitude;
    longint period;
    longint threshold;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(handle, "%d %d %d %d %d\n", lane, skew, amplitude, period, threshold) == 5) begin
      if (lane < 0 || lane >= INPUT_LANES) begin
        fail($sformatf("lane %0d out of range", lane));
        continue;
      end
      skew_ps[lane]             = real'(skew);
      drift_amplitude_ps[lane]  = real'(amplitude);
      drift_period_frames[lane] = real'(period);
      error_threshold[lane]     = 32'(threshold);
    end
    $fclose(handle);
  endtask

  // ---------------------------------------------------------------- actions
  // Each line holds a stimulus frame, an offset in picoseconds into that
  // frame, an action and eight numbers. Register accesses run in a stream
  // of their own, so that a long table write does not hold back lane,
  // reference or reset actions.
  function automatic bit register_action(input string action);
    return action == "write" || action == "read" || action == "probe_reset" || action == "status"
           || action == "drop" || action == "readout_counts" || action == "rate_check" || action == "spy_check";
  endfunction

  // ---------------------------------------------------------------- clock status
  // Left PLL and right PLL locked, reference present, timing receiver
  // locked and the start-up slip bit unchanged since configuration. The
  // start-up alignment leaves the timing word at bit offset 0 or 1, and a
  // later lock on the neighbouring eye moves it by one bit at most, across
  // the edge of the capture cycle too (0 to 3 or 3 to 0). After the timing
  // pair has been moved by whole bits the relock must find the word that
  // many bits later, or the run does not test what it states. The write
  // latency must not exceed L - 3 with a decision in the word being sent.
  localparam logic [15:0] ADDRESS_CLOCK_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_LATENCY      = 16'h0014;

  bit         status_first_taken;
  logic [7:0] status_first;
  bit         startup_offset_taken;
  int         startup_offset;

  task automatic status_readback(input int frame, input bit startup);
    logic [7:0]  status;
    logic [31:0] data;
    bit          timed_out;
    string       text;
    logic        start_record;

    text = $sformatf("status at frame %0d", frame - preamble);
    host_access(1'b0, ADDRESS_CLOCK_STATUS, 32'd0, 0.0, status, data, timed_out);
    if (timed_out || status != STATUS_OK)
      fail($sformatf("%s: CLOCK_STATUS read returned status %02h%s", text, status, timed_out ? ", no reply" : ""));
    else begin
      if (fault_demo == "status") data[6] = 1'b0;
      if (fault_demo == "startup_offset") data[5:4] = 2'd3;
      if (fault_demo == "relock_offset" && !startup) data[5:4] += 2'd2;
      $display("[%t] %s: CLOCK_STATUS %02h, timing word at bit offset %0d%s", $realtime, text, data[7:0],
               data[5:4], startup ? $sformatf(" after the start-up alignment, first found at %0d",
                                              data[7] ? (int'(data[5:4]) + 2) % 4 : int'(data[5:4])) : "");
      if (data[1:0] != 2'b11 || data[3] != 1'b0 || data[6] != 1'b1)
        fail($sformatf("%s: CLOCK_STATUS %02h, expected both PLLs locked, the reference present and the timing receiver locked",
                       text, data[7:0]));
      if (startup) begin
        if (data[5:4] > 2'd1)
          fail($sformatf("%s: timing word at bit offset %0d after the start-up alignment, 0 or 1 expected", text,
                         data[5:4]));
        start_record = start_at_end() ^ (fault_demo == "start_record");
        if (start_record !== 1'bx && start_record != (data[5:4] == 2'd0))
          fail($sformatf("%s: timing word at bit offset %0d after the start-up alignment, but the sequencer records %s",
                         text, data[5:4], start_record ? "an end at offset 0" : "no end at offset 0"));
        startup_offset_taken = 1'b1;
        startup_offset       = int'(data[5:4]);
      end else if (startup_offset_taken && timing_steps != 0) begin
        if (int'(data[5:4]) != ((startup_offset - timing_steps) % 4 + 4) % 4)
          fail($sformatf("%s: timing word at bit offset %0d after the timing pair moved %0d bit times later, %0d expected from the start-up offset %0d",
                         text, data[5:4], timing_steps, ((startup_offset - timing_steps) % 4 + 4) % 4,
                         startup_offset));
      end else if (startup_offset_taken && (int'(data[5:4]) - startup_offset + 4) % 4 == 2)
        fail($sformatf("%s: timing word at bit offset %0d, more than one bit from its start-up offset %0d", text,
                       data[5:4], startup_offset));
      if (!status_first_taken) begin
        status_first_taken = 1'b1;
        status_first       = data[7:0];
      end else if (data[7] != status_first[7])
        fail($sformatf("%s: the start-up slip bit changed from %0d to %0d", text, status_first[7], data[7]));
      else if (data[5:4] != status_first[5:4])
        $display("[%t] %s: timing word bit offset %0d differs from the first reading, %0d", $realtime, text,
                 data[5:4], status_first[5:4]);
    end

    host_access(1'b0, ADDRESS_LATENCY, 32'd0, 0.0, status, data, timed_out);
    if (timed_out || status != STATUS_OK)
      fail($sformatf("%s: LATENCY read returned status %02h%s", text, status, timed_out ? ", no reply" : ""));
    else begin
      $display("[%t] %s: LATENCY %03h, write latency %0d frames", $realtime, text, data[8:0], data[7:0]);
      if (data[8] != 1'b1 || data[7:0] > 8'(LATENCY - 3))
        fail($sformatf("%s: LATENCY %03h, expected a decision in the word being sent and a write latency of at most %0d",
                       text, data[8:0], LATENCY - 3));
    end
  endtask

  // ---------------------------------------------------------------- frames to drop
  // A frame that the register link must drop gets no reply, and the next
  // request in the session is executed.
  task automatic drop_check(input int frame, input int kind);
    request_fault_t fault;
    bit    answered;
    string name;
    int    error_byte;
    fault      = '{default: 0};
    error_byte = -1;
    case (kind)
      1: begin fault.corrupt_fcs         = 1'b1; name = "a wrong FCS"; end
      2: begin fault.corrupt_ip_checksum = 1'b1; name = "a wrong IPv4 header checksum"; end
      3: begin fault.wrong_port          = 1'b1; name = "another UDP port"; end
      4: begin error_byte = 44;                  name = "RX_ER in byte 44"; end
      default: begin fault.short_frame   = 1'b1; name = "60 bytes"; end
    endcase
    if (!host.session_held) open_session("drop check");
    host.send_faulty(fault, error_byte, answered);
    if (answered)
      fail($sformatf("frame %0d: the board answered a request frame with %s", frame - preamble, name));
    else
      $display("[%t] frame %0d: request frame with %s dropped", $realtime, frame - preamble, name);
  endtask

  bit register_stream_done;

  task automatic run_actions(input string path, input bit registers);
    int     handle;
    int     frame;
    longint offset;
    string  action;
    longint a [8];
    real    at_ps;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    // The register host opens its session once the Ethernet and control
    // domains have left their start-up resets.
    if (registers) begin
      #(ORIGIN_PS + SESSION_OPEN_FRAMES * FRAME_PS - $realtime);
      toggle_earliest_ps = 0.0;
      toggle_latest_ps   = 1.0e9;
      open_session("start");
      if (PROBES) calibrate_launch();
    end
    while ($fscanf(handle, "%d %d %s %d %d %d %d %d %d %d %d\n", frame, offset, action,
                   a[0], a[1], a[2], a[3], a[4], a[5], a[6], a[7]) == 11) begin
      if (register_action(action) != registers) continue;
      at_ps = ORIGIN_PS + frame * FRAME_PS + real'(offset);

      // A commit whose core cycle matters is aimed at the control cycle of
      // its offset, so its datagram leaves ahead of that time.
      if (action == "write" && a[3] != 0) begin
        register_access($sformatf("write at frame %0d", frame), 1'b1, 16'(a[0]), 32'(a[1]), a[2] != 0, 32'd0,
                        32'd0, -1, at_ps);
        continue;
      end
      if (at_ps > $realtime) #(at_ps - $realtime);
      case (action)
        "mode":      lane_mode[a[0]] = int'(a[1]);
        "errors":    error_threshold[a[0]] = 32'(a[1]);
        "skew":      skew_ps[a[0]] = real'(a[1]);
        "reference": begin
          reference_state = int'(a[0]) != REFERENCE_RUN && reference_stop != REFERENCE_RUN ? reference_stop
                                                                                           : int'(a[0]);
          $display("[%t] reference state %0d", $realtime, reference_state);
          if (int'(a[0]) != REFERENCE_RUN && standby_step_bits != 0)
            fork
              step_timing_on_standby(frame - preamble);
            join_none
        end
        "reset": begin
          automatic int     domain   = int'(a[0]);
          automatic longint duration = a[1];
          automatic int     access   = int'(a[2]);
          automatic longint address  = a[3];
          automatic longint argument = a[4];
          automatic longint expected = a[5];
          // Bits 31:0 of the last number hold the expected data, bit 33 the
          // expected error and bits 34 and up the cycle limit plus one.
          fork
            reset_domain(domain, duration, access, address, access >= 2 ? argument : 0,
                         (expected >> 33) & 1, expected & 64'hFFFF_FFFF, access_mask(access, argument, expected),
                         int'(expected >> 34) - 1);
          join_none
        end
        "probe_reset":
          probe_reset(frame, int'(a[0]), int'(a[1] & 16'hFFFF), int'(a[1] >> 16), int'(a[2]), a[3],
                      int'(a[4]), a[5], a[6], a[7]);
        "write":
          register_access($sformatf("write at frame %0d", frame), 1'b1, 16'(a[0]), 32'(a[1]),
                          a[2] != 0, 32'd0, 32'd0);
        "read":
          register_access($sformatf("read at frame %0d", frame), 1'b0, 16'(a[0]), 32'd0,
                          a[3] != 0, 32'(a[1]), 32'(a[2]));
        "status": status_readback(frame, a[0] != 0);
        "drop":   drop_check(frame, int'(a[0]));
        "readout_counts": read_readout_counts(frame);
        "rate_check":     rate_check(frame, a[0], '{a[1], a[2], a[3], a[4], a[5], a[6], a[7]});
        "spy_check":      spy_check(frame, '{a[1], a[2], a[3], a[4], a[5], a[6], a[7]});
        default: fail($sformatf("unknown action %s", action));
      endcase
    end
    $fclose(handle);
    if (registers) register_stream_done = 1'b1;
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    $timeformat(-9, 3, " ns", 14);
    failures        = 0;
    reference_stop  = REFERENCE_RUN;
    phy_ppm         = 0.0;
    seed            = 1;
    preamble        = 0;
    frames          = 0;
    stimulus_frames = 0;
    for (int k = 0; k < INPUT_LANES; k++) begin
      skew_ps[k]             = 0.0;
      drift_amplitude_ps[k]  = 0.0;
      drift_period_frames[k] = 0.0;
      error_threshold[k]     = 0;
      lane_mode[k]           = MODE_NORMAL;
    end
    for (int s = 0; s < MAX_FRAMES; s++) corrupted_lanes[s] = 32'd0;

    if (!$value$plusargs("scenario=%s", directory)) begin
      fail("no +scenario=<directory> given");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("name=%s", name)) name = directory;

    read_settings({directory, "/settings.txt"});
    read_lanes({directory, "/lanes.txt"});
    $readmemh({directory, "/links.hex"}, link_words);

    // Variants of one scenario move the timing word in whole bits, and may
    // stop the reference at the other level. Latencies are taken from the
    // first bit of the timing word as sent.
    if ($value$plusargs("timing_skew_bits=%d", skew_bits)) skew_ps[TIMING_LANE] += skew_bits * BIT_PS;
    if ($value$plusargs("timing_skew_ps=%d", skew_step_ps)) skew_ps[TIMING_LANE] += skew_step_ps;
    if (reference_phase_bad) fail($sformatf("+reference_phase_ps must lie from 0 to %.0f", REFERENCE_PS));
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = -1;
    if (!$value$plusargs("reset_timing_step_bits=%d", timing_step_bits)) timing_step_bits = 0;
    if (!$value$plusargs("standby_timing_step_bits=%d", standby_step_bits)) standby_step_bits = 0;
    if (!$value$plusargs("relock_cycle=%d", relock_cycle)) relock_cycle = -1;
    if (relock_cycle > 3) fail($sformatf("+relock_cycle=%0d names no capture cycle of a board frame", relock_cycle));
    if (reset_cycle > 3) fail($sformatf("+reset_cycle=%0d names no capture cycle of a board frame", reset_cycle));
    if (reference_phase_ps != 0 || skew_ps[TIMING_LANE] != 0.0)
      $display("reference delayed %0d ps, timing pair delayed %.0f ps", reference_phase_ps, skew_ps[TIMING_LANE]);
    if ($value$plusargs("reference_stop=%s", stop_text))
      case (stop_text)
        "high":  reference_stop = REFERENCE_STOP_HIGH;
        "low":   reference_stop = REFERENCE_STOP_LOW;
        default: fail($sformatf("+reference_stop=%s is neither high nor low", stop_text));
      endcase
    decisions.load(directory, ORIGIN_PS + skew_ps[TIMING_LANE], preamble, frames);
    if (return_loss.size() != window_first.size() || return_back.size() != window_first.size()
        || return_cycles.size() != window_first.size())
      fail("the settings do not give a loss, a return and a cycle range for every return window");
    foreach (return_loss[i]) begin
      decisions.add_return(decisions.frame_origin(return_loss[i]),
                           decisions.frame_origin(return_back[i] + RETURN_FRAMES),
                           (return_cycles[i] >> 8) - CYCLES_BIAS, (return_cycles[i] & 255) - CYCLES_BIAS);
      return_end_ps.push_back(decisions.frame_origin(window_last[i] + LATENCY + 1));
      $display("reference lost at frame %0d and back at frame %0d, the board may come back %0d to %0d capture cycles away",
               return_loss[i], return_back[i], decisions.return_cycles_min[i], decisions.return_cycles_max[i]);
    end
    decisions.ignore_busy = readout_enabled;
    if (readout_enabled) read_readout_files(directory);
    if (stimulus_frames <= preamble + frames + LATENCY || stimulus_frames > MAX_FRAMES)
      fail($sformatf("stimulus of %0d frames cannot cover %0d checked frames", stimulus_frames,
                     frames));
    $display("scenario %s: preamble %0d, checked frames %0d, stimulus frames %0d", name,
             preamble, frames, stimulus_frames);

    fork
      run_actions({directory, "/actions.txt"}, 1'b0);
      run_actions({directory, "/actions.txt"}, 1'b1);
    join_none

    #(ORIGIN_PS + (stimulus_frames - 1) * FRAME_PS - $realtime);
    copy_coverage();
    decisions.finish(0, frames - 1);
    timed_summary();
    while (return_watch.words.size() > 0) watch_word(return_watch.words.pop_front());
    return_summary();
    framing_summary();
    relock_summary();
    timing_word_summary();
    if (timing_steps != 0 && decisions.have_offset)
      $display("timing pair moved %0d bit times later: from the first bit of the timing word as now sent the latency reads %.4f frames, the run's %.4f less %0d bit times, with the decisions unchanged against the data lanes",
               timing_steps, (decisions.offset_ps - timing_steps * BIT_PS) / FRAME_PS + LATENCY,
               decisions.offset_ps / FRAME_PS + LATENCY, timing_steps);
    readout_analysis();
    if (!register_stream_done) fail("register actions were still running when the run ended");
    failures += decisions.failures + host.failures;
    $display("register host: %0d requests, %0d replies, %0d sessions opened, %0d frames at the transmit pins",
             host.requests_sent, host.replies_seen, host.opens, host.frames_seen);
    if (failures == 0) begin
      $display("scenario %s: PASS", name);
      $display("1 passed, 0 failed");
    end else begin
      $display("scenario %s: FAIL with %0d failures", name, failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
