// ============================================================================
// decision_checker.sv  Output lane decisions compared with the model
// ============================================================================

`timescale 1ps / 1fs

module decision_checker #(
  parameter real TOLERANCE_PS = 0.5 * tb_pkg::BIT_PS
) (
  input logic [3:0] output_lane
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- policies
  localparam int POLICY_STRICT          = 0;
  localparam int POLICY_NODEC_REQUIRED  = 1;
  localparam int POLICY_NODEC_ALLOWED   = 2;
  localparam int POLICY_MASK_ALLOWED    = 3;
  localparam int POLICY_MASK_REQUIRED   = 4;
  localparam int POLICY_MASK_EXCUSED    = 5;
  localparam int POLICY_ANY             = 6;
  localparam int POLICY_NODEC_OR_MASK   = 7;
  localparam int POLICY_UNCHECKED       = 15;
  localparam int FLAG_FRAME_JUMP        = 16;
  localparam int FLAG_TIMING_FREE       = 32;
  localparam int FLAG_NO_CORRUPT_EXCUSE = 64;

  localparam logic [55:0] NO_DECISION = {NO_DECISION_LANE0, EMPTY_ROAD, EMPTY_ROAD, EMPTY_ROAD};
  localparam int MAX_VARIANTS = 8;
  localparam int MAX_REPORTS  = 25;

  // Words are grouped this late, so that a framing break has ended in a
  // relock and its words are known before they are judged.
  localparam real GROUP_DELAY_FRAMES = 64.0;

  // ---------------------------------------------------------------- expectations
  logic [55:0] expected      [MAX_FRAMES];
  logic [7:0]  policy        [MAX_FRAMES];
  logic [55:0] variant       [MAX_FRAMES][MAX_VARIANTS];
  int          variant_count [MAX_FRAMES];
  bit          seen          [MAX_FRAMES];

  real origin_ps;
  int  preamble;
  int  frames;
  bit  resync_quiet;

  // With the readout in the image, lane 0 carries the readout busy bit,
  // which the model does not decide. It is then left out of the compare
  // and kept per frame for the readout checks.
  bit  ignore_busy;
  bit  busy_seen [MAX_FRAMES];

  // Checks seen to fail on purpose (+fault_demo=name)
  string fault_demo;

  initial if (!$value$plusargs("fault_demo=%s", fault_demo)) fault_demo = "";

  // ---------------------------------------------------------------- results
  int  groups;
  int  failures;
  int  reports;
  int  valid_decisions;
  int  no_decisions;
  int  masked_decisions;
  int  excused;
  int  missing_words;
  int  orphan_words;
  bit  have_offset;
  real offset_ps;
  real offset_min_ps;
  real offset_max_ps;
  int  previous_frame;
  int  first_valid;
  int  last_masked;

  // Timing-free window
  bit  in_window;
  int  window_first;
  int  window_last;
  real window_start_ps;

  // Reference returns: the loss, the switch back and the capture cycles by
  // which the board may come back away from the timing words
  real return_loss_ps [$];
  real return_switch_ps [$];
  int  return_cycles_min [$];
  int  return_cycles_max [$];
  int  realignments;
  int  break_words;

  lane_word_t pending [4][$];

  for (genvar k = 0; k < 4; k++) begin : lane
    logic        locked;
    int          word_count;
    logic [1:0]  word_f;
    logic [13:0] word_payload;
    real         word_start_ps;
    int          framing_errors;
    int          losses;
    int          glitches;

    serial_lane_decoder #(.LANE(k)) decoder (
      .lane           (output_lane[k]),
      .locked         (locked),
      .word_count     (word_count),
      .word_f         (word_f),
      .word_payload   (word_payload),
      .word_start_ps  (word_start_ps),
      .framing_errors (framing_errors),
      .losses         (losses),
      .glitches       (glitches)
    );
  end

  // ---------------------------------------------------------------- loading
  task automatic load(input string directory, input real origin, input int preamble_frames,
                      input int checked_frames);
    int    handle;
    int    count;
    int    frame;
    logic [55:0] word;
    string path;

    origin_ps = origin;
    preamble  = preamble_frames;
    frames    = checked_frames;
    for (int n = 0; n < MAX_FRAMES; n++) begin
      policy[n]        = 8'(POLICY_UNCHECKED);
      variant_count[n] = 0;
      seen[n]          = 1'b0;
    end
    $readmemh({directory, "/expected.hex"}, expected, 0, frames - 1);
    $readmemh({directory, "/policy.hex"}, policy, 0, frames - 1);

    path   = {directory, "/variants.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(handle)) begin
      count = $fscanf(handle, "%d %h\n", frame, word);
      if (count != 2) break;
      if (frame < 0 || frame >= MAX_FRAMES || variant_count[frame] == MAX_VARIANTS) begin
        fail($sformatf("bad variant line for frame %0d", frame));
        continue;
      end
      variant[frame][variant_count[frame]] = word;
      variant_count[frame]++;
    end
    $fclose(handle);
  endtask

  // ---------------------------------------------------------------- reporting
  function automatic void fail(input string message);
    failures++;
    if (reports < MAX_REPORTS) $display("[%t] FAIL %s", $realtime, message);
    else if (reports == MAX_REPORTS) $display("further failures not shown");
    reports++;
  endfunction

  // Framing verdicts of a window are few, so each is shown whatever the
  // number of failures before it.
  function automatic void fail_framing(input string message);
    failures++;
    $display("[%t] FAIL %s", $realtime, message);
  endfunction

  function automatic string show(input logic [55:0] word);
    return $sformatf("%04h %04h %04h %04h", word[55:42], word[41:28], word[27:14], word[13:0]);
  endfunction

  function automatic real frame_origin(input int board_frame);
    return origin_ps + (board_frame + preamble) * FRAME_PS;
  endfunction

  function automatic bit corrupted(input int frame);
    for (int s = frame + preamble - 1; s <= frame + preamble + 3; s++)
      if (s >= 0 && s < MAX_FRAMES && corrupted_lanes[s] != 32'd0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit matches_variant(input int frame, input logic [55:0] word);
    for (int v = 0; v < variant_count[frame]; v++)
      if (variant[frame][v] == word) return 1'b1;
    return 1'b0;
  endfunction

  // A decision that belongs to a nearby frame points at a latency step.
  function automatic string nearby(input int frame, input logic [55:0] word);
    for (int k = -4; k <= 4; k++)
      if (k != 0 && frame + k >= 0 && frame + k < frames && expected[frame + k] == word)
        return $sformatf(" (equal to the model decision of frame %0d)", frame + k);
    return "";
  endfunction

  // ---------------------------------------------------------------- framing
  function automatic void lane_breaks(input int k, output lane_break_t list [$]);
    case (k)
      0:       list = lane[0].decoder.breaks;
      1:       list = lane[1].decoder.breaks;
      2:       list = lane[2].decoder.breaks;
      default: list = lane[3].decoder.breaks;
    endcase
  endfunction

  // Board frame of a word from its start and f, and its distance from the
  // run's latency. Both hold within about two frames either side.
  function automatic int word_board(input real start_ps, input logic [1:0] f);
    int latest;
    latest = $floor((start_ps - origin_ps) / FRAME_PS) - preamble;
    return latest - ((latest - int'(f)) & 3);
  endfunction

  function automatic real grid_offset(input real start_ps, input logic [1:0] f);
    return start_ps - frame_origin(word_board(start_ps, f)) - offset_ps;
  endfunction

  // A word cut by the move of the word boundary is told from the last word
  // of the old run only where its f fails, so a break is placed within a
  // bracket of board frames: the last word of the old run is at most the
  // last good one, and at least the one before the first word of the run
  // that the lane resumed on.
  function automatic void break_bracket(input lane_break_t br, output int last_old, output int first_new);
    last_old  = word_board(br.good_ps, br.good_f);
    first_new = word_board(br.resume_ps, br.resume_f) - int'($floor((br.resume_ps - br.run_ps) / FRAME_PS + 0.5));
  endfunction

  // Words from the first that may have been cut up to the resumed one are
  // only judged with the break itself.
  function automatic bit within_break(input real start_ps);
    lane_break_t list [$];
    int          last_old;
    int          first_new;
    real         from_ps;
    for (int k = 0; k < 4; k++) begin
      lane_breaks(k, list);
      for (int b = list.size() - 1; b >= 0 && list[b].good_ps >= window_start_ps - 8.0 * FRAME_PS; b--) begin
        from_ps = list[b].good_ps;
        if (list[b].ended) begin
          break_bracket(list[b], last_old, first_new);
          if (last_old - first_new + 1 >= 0 && last_old - first_new + 1 <= 8)
            from_ps = list[b].good_ps - (last_old - first_new + 1) * FRAME_PS;
        end
        if (start_ps > from_ps + BIT_PS / 2.0 && (!list[b].ended || start_ps < list[b].resume_ps - BIT_PS / 2.0))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string cycle_range(input int r);
    if (return_cycles_min[r] == return_cycles_max[r]) return $sformatf("%0d", return_cycles_min[r]);
    return $sformatf("%0d to %0d", return_cycles_min[r], return_cycles_max[r]);
  endfunction

  function automatic void add_return(input real loss_ps, input real switch_ps, input int cycles_min,
                                     input int cycles_max);
    return_loss_ps.push_back(loss_ps);
    return_switch_ps.push_back(switch_ps);
    return_cycles_min.push_back(cycles_min);
    return_cycles_max.push_back(cycles_max);
  endfunction

  // The latency is not held in a timing-free window, which covers a
  // reference loss and both clock switches, but every word in it must still
  // be framed. The window spans the words of its first frame to those of
  // the first frame after it.
  function automatic void open_window(input int frame, input real start_ps);
    in_window       = 1'b1;
    window_first    = frame;
    window_start_ps = start_ps;
  endfunction

  // Only the realignment after a return may break the framing, once on
  // every lane in the same frame. It lengthens one word by the capture
  // cycles that the board came back away from the timing words, and the
  // words after it are on the run's grid again. A board that came back 1
  // to 3 cycles behind lengthens the word by 4 less that number, so the
  // new run skips exactly one frame number.
  function automatic int skipped_numbers(input int cycles);
    return (cycles >= -3 && cycles <= -1) ? 1 : 0;
  endfunction

  function automatic void close_window(input real end_ps);
    lane_break_t list [$];
    int          taken [$];
    int          frame_low [$];
    int          frame_high [$];
    int          cycles_at [$];
    int          lanes_at [$];
    int          r;
    int          board;
    int          cycles;
    int          skip;
    int          last_old;
    int          first_new;
    real         offset_before;
    real         offset_after;
    string       where;
    string       lost_text;
    string       skip_text;

    in_window = 1'b0;
    lost_text = ", word lock lost";
    foreach (return_switch_ps[i]) begin
      taken.push_back(0);
      frame_low.push_back(-1000000000);
      frame_high.push_back(1000000000);
      cycles_at.push_back(0);
      lanes_at.push_back(0);
    end
    for (int k = 0; k < 4; k++) begin
      lane_breaks(k, list);
      if (fault_demo == "break_twice" && k == 0 && list.size() != 0) list.push_back(list[list.size() - 1]);
      foreach (list[b]) begin
        if (list[b].first_ps < window_start_ps || list[b].first_ps >= end_ps || fault_demo == "no_break") continue;
        board = word_board(list[b].good_ps, list[b].good_f);
        where = $sformatf("frames %0d to %0d: output lane %0d lost its framing after the word of board frame %0d",
                          window_first, window_last, k, board);

        // The latest switch back before the break, with no loss after it
        r = -1;
        foreach (return_switch_ps[i])
          if (return_switch_ps[i] <= list[b].first_ps
              && (i + 1 >= return_loss_ps.size() || return_loss_ps[i + 1] > list[b].first_ps)) r = i;
        if (r < 0) begin
          fail_framing($sformatf("%s before the switch back%s", where, list[b].lost ? lost_text : ""));
          continue;
        end
        if (taken[r] != 0) begin
          fail_framing($sformatf("%s, the second break since the switch back", where));
          continue;
        end
        taken[r] = 1;
        if (!list[b].ended) begin
          fail_framing($sformatf("%s and had not regained it at the end of the window", where));
          continue;
        end

        // Capture cycles away, within the range taken modulo a frame
        offset_before = grid_offset(list[b].good_ps, list[b].good_f);
        offset_after  = grid_offset(list[b].resume_ps, list[b].resume_f);
        cycles = -int'($floor(offset_before / REFERENCE_PS + 0.5));
        if (offset_before + cycles * REFERENCE_PS > TOLERANCE_PS || offset_before + cycles * REFERENCE_PS < -TOLERANCE_PS) begin
          fail_framing($sformatf("%s, %.1f ps from the run's latency before it, not a whole number of capture cycles",
                         where, offset_before));
          continue;
        end
        for (int c = return_cycles_min[r]; c <= return_cycles_max[r]; c++)
          if (((c - cycles) % 4 + 4) % 4 == 0) cycles = c;
        if (fault_demo == "break_cycles") cycles += 4;
        break_bracket(list[b], last_old, first_new);
        if (fault_demo == "break_frame" && k == 3) begin
          last_old  += 4;
          first_new += 4;
        end
        if (fault_demo == "break_skip") first_new += 1;
        if (fault_demo == "break_no_skip") first_new -= 1;

        // The lengthened word lies from the word before the new run, or the
        // one before the skipped number, up to the last good word.
        skip = skipped_numbers(cycles);
        skip_text = skip != 0 ? $sformatf(", where a board back %0d capture cycles behind skips one number", -cycles) : "";
        if (cycles < return_cycles_min[r] || cycles > return_cycles_max[r] || cycles % 4 == 0)
          fail_framing($sformatf("%s, %.1f ps from the run's latency before it, where the board may come back %s capture cycles away and not 0",
                         where, offset_before, cycle_range(r)));
        else if (offset_after > TOLERANCE_PS || offset_after < -TOLERANCE_PS)
          fail_framing($sformatf("%s, %.1f ps from the run's latency after it", where, offset_after));
        else if (first_new - 1 - skip > last_old)
          fail_framing($sformatf("%s, renumbered: the old run ends by board frame %0d and the new one begins at %0d%s", where,
                         last_old, first_new, skip_text));
        else begin
          if (first_new - 1 - skip > frame_low[r]) frame_low[r] = first_new - 1 - skip;
          if (last_old < frame_high[r]) frame_high[r] = last_old;
          cycles_at[r] = cycles;
          lanes_at[r]++;
        end
      end
      for (int i = 0; i < taken.size(); i++) taken[i] = 0;
    end

    // A board that came back away from the timing words must realign in
    // the window, on every lane in one frame. A good word of the skipped
    // number on all four lanes leaves the skip undecided, and that fails.
    foreach (return_switch_ps[i]) begin
      if (return_switch_ps[i] < window_start_ps || return_switch_ps[i] >= end_ps) continue;
      skip = skipped_numbers(cycles_at[i]);
      if (lanes_at[i] == 4 && skip != 0 && frame_low[i] < frame_high[i])
        fail_framing($sformatf("frames %0d to %0d: at the realignment after the reference return every output lane sent a good word of board frame %0d, the number before the new run, which a board back %0d capture cycles behind skips",
                       window_first, window_last, frame_low[i] + 1, -cycles_at[i]));
      else if (lanes_at[i] == 4 && frame_low[i] <= frame_high[i]) begin
        realignments++;
        $display("[%t] frames %0d to %0d: realignment after the reference return, the word of board frame %0d%s lengthened by %0d capture cycles on every output lane%s",
                 $realtime, window_first, window_last, frame_low[i],
                 frame_high[i] > frame_low[i] ? $sformatf(" (or up to %0d)", frame_high[i]) : "",
                 ((cycles_at[i] % 4) + 4) % 4,
                 skip != 0 ? $sformatf(", board frame %0d skipped", frame_low[i] + 1) : "");
      end else if (lanes_at[i] == 4)
        fail_framing($sformatf("frames %0d to %0d: the output lanes broke their framing in different frames at the realignment after the reference return",
                       window_first, window_last));
      else if (lanes_at[i] == 0 && (return_cycles_min[i] > 0 || return_cycles_max[i] < 0))
        fail_framing($sformatf("frames %0d to %0d: no realignment after the reference return, where the board comes back %s capture cycles away",
                       window_first, window_last, cycle_range(i)));
      else if (lanes_at[i] != 0)
        fail_framing($sformatf("frames %0d to %0d: the realignment after the reference return broke the framing of %0d output lanes, not all 4",
                       window_first, window_last, lanes_at[i]));
    end
  endfunction

  // ---------------------------------------------------------------- grouping
  // Lane 0 words anchor each group. Lanes 1 to 3 must start within half a
  // frame of them.
  task automatic group_oldest();
    lane_word_t  anchor;
    lane_word_t  word;
    logic [55:0] decision;
    logic [1:0]  f [4];
    bit          complete;

    anchor = pending[0].pop_front();
    decision[55:42] = anchor.payload;
    f[0] = anchor.f;
    complete = 1'b1;
    for (int k = 1; k < 4; k++) begin
      while (pending[k].size() > 0 && pending[k][0].start_ps < anchor.start_ps - FRAME_PS / 2.0) begin
        void'(pending[k].pop_front());
        orphan_words++;
      end
      if (pending[k].size() > 0 && pending[k][0].start_ps < anchor.start_ps + FRAME_PS / 2.0) begin
        word = pending[k].pop_front();
        decision[55 - 14 * k -: 14] = word.payload;
        f[k] = word.f;
      end else begin
        decision[55 - 14 * k -: 14] = 14'hxxxx;
        f[k] = 2'bxx;
        complete = 1'b0;
      end
    end
    evaluate(anchor.start_ps, f, decision, complete);
  endtask

  // ---------------------------------------------------------------- evaluation
  task automatic evaluate(input real start_ps, input logic [1:0] f [4], input logic [55:0] decision,
                          input bit complete);
    int  latest;
    int  board_frame;
    int  frame;
    int  rule;
    real offset;
    bit  valid;
    bit  masked;
    bit  no_decision;
    bit  strict_match;

    latest      = $floor((start_ps - origin_ps) / FRAME_PS) - preamble;
    board_frame = latest - ((latest - int'(f[0])) & 3);
    offset      = start_ps - frame_origin(board_frame);
    frame       = board_frame - LATENCY;

    // Board frames 0 to L - 1 after the startup resync carry the frames that
    // it renumbered.
    if (resync_quiet && frame >= -LATENCY && frame < 0) begin
      if (complete && decision != NO_DECISION)
        fail($sformatf("board frame %0d after the resync: got %s, no-decision word required",
                       board_frame, show(decision)));
      return;
    end
    if (frame < 0 || frame >= frames) return;
    rule = int'(policy[frame]);
    if ((rule & 15) == POLICY_UNCHECKED) return;
    groups++;

    if ((rule & FLAG_TIMING_FREE) != 0) begin
      if (!in_window) open_window(frame, start_ps);
      window_last = frame;
    end else if (in_window) begin
      close_window(start_ps);
    end
    if (in_window && within_break(start_ps)) begin
      break_words++;
      return;
    end

    // Framing and timing
    if (!complete) begin
      missing_words++;
      fail($sformatf("frame %0d: a lane word is missing (%s)", frame, show(decision)));
      return;
    end
    for (int k = 1; k < 4; k++)
      if (f[k] != f[0]) fail($sformatf("frame %0d: lane %0d frame number %0d, lane 0 has %0d",
                                       frame, k, f[k], f[0]));
    if ((rule & FLAG_TIMING_FREE) == 0) begin
      if (!have_offset) begin
        have_offset   = 1'b1;
        offset_ps     = offset;
        offset_min_ps = offset;
        offset_max_ps = offset;
      end
      if (offset < offset_min_ps) offset_min_ps = offset;
      if (offset > offset_max_ps) offset_max_ps = offset;
      if (offset > offset_ps + TOLERANCE_PS || offset < offset_ps - TOLERANCE_PS)
        fail($sformatf("frame %0d: latency %.1f ps, first measured %.1f ps", frame,
                       offset + LATENCY * FRAME_PS, offset_ps + LATENCY * FRAME_PS));
      if (seen[frame]) fail($sformatf("frame %0d: decision sent twice", frame));
      if (previous_frame >= 0 && frame != previous_frame + 1 && (rule & FLAG_FRAME_JUMP) == 0)
        fail($sformatf("frame %0d: follows frame %0d on the output lanes", frame, previous_frame));
      seen[frame]    = 1'b1;
      previous_frame = frame;
    end else begin
      previous_frame = -1;
    end

    // Decision content
    busy_seen[frame] = decision[42 + 4];
    if (ignore_busy) decision[42 + 4] = 1'b0;
    valid       = decision[42 + 3];
    masked      = decision[42 + 5];
    no_decision = decision == NO_DECISION;
    strict_match = valid && decision == expected[frame];
    if (valid) valid_decisions++;
    if (no_decision) no_decisions++;
    if (valid && masked) begin
      masked_decisions++;
      last_masked = frame;
    end
    if (valid && first_valid < 0) first_valid = frame;
    // The output is not defined between a reference loss and its detection.
    if ((rule & 15) == POLICY_ANY) begin
      excused++;
      return;
    end
    if (!valid && !no_decision) begin
      fail($sformatf("frame %0d: decision valid clear but word is %s", frame, show(decision)));
      return;
    end

    if ((rule & FLAG_NO_CORRUPT_EXCUSE) == 0 && corrupted(frame) && !strict_match
        && (rule & 15) != POLICY_NODEC_REQUIRED) begin
      excused++;
      return;
    end

    case (rule & 15)
      POLICY_STRICT:
        if (!strict_match) fail($sformatf("frame %0d: got %s, model %s%s", frame, show(decision),
                                          show(expected[frame]), nearby(frame, decision)));
      POLICY_NODEC_REQUIRED:
        if (!no_decision) fail($sformatf("frame %0d: got %s, no-decision word required", frame,
                                         show(decision)));
      POLICY_NODEC_ALLOWED:
        if (!no_decision && !strict_match)
          fail($sformatf("frame %0d: got %s, model %s or no-decision", frame, show(decision),
                         show(expected[frame])));
      POLICY_MASK_ALLOWED:
        if (!strict_match && !(valid && masked && matches_variant(frame, decision)))
          fail($sformatf("frame %0d: got %s, model %s or a masked variant", frame, show(decision),
                         show(expected[frame])));
      POLICY_MASK_REQUIRED:
        if (!(valid && masked && matches_variant(frame, decision)))
          fail($sformatf("frame %0d: got %s, masked variant required (unmasked model %s)", frame,
                         show(decision), show(expected[frame])));
      POLICY_MASK_EXCUSED:
        if (valid && masked) excused++;
        else if (!strict_match)
          fail($sformatf("frame %0d: got %s, model %s or a masked decision", frame, show(decision),
                         show(expected[frame])));
      POLICY_NODEC_OR_MASK:
        if (valid && masked) excused++;
        else if (!no_decision && !strict_match)
          fail($sformatf("frame %0d: got %s, model %s, no-decision or a masked decision", frame,
                         show(decision), show(expected[frame])));
      default:
        fail($sformatf("frame %0d: unknown policy %0d", frame, rule));
    endcase
  endtask

  // ---------------------------------------------------------------- collection
  initial begin
    groups           = 0;
    failures         = 0;
    reports          = 0;
    valid_decisions  = 0;
    no_decisions     = 0;
    masked_decisions = 0;
    excused          = 0;
    missing_words    = 0;
    orphan_words     = 0;
    have_offset      = 1'b0;
    offset_ps        = 0.0;
    previous_frame   = -1;
    first_valid      = -1;
    last_masked      = -1;
    in_window        = 1'b0;
    realignments     = 0;
    break_words      = 0;
    window_first     = -1;
    window_last      = -1;
    forever begin
      #(FRAME_PS);
      while (lane[0].decoder.words.size() > 0) pending[0].push_back(lane[0].decoder.words.pop_front());
      while (lane[1].decoder.words.size() > 0) pending[1].push_back(lane[1].decoder.words.pop_front());
      while (lane[2].decoder.words.size() > 0) pending[2].push_back(lane[2].decoder.words.pop_front());
      while (lane[3].decoder.words.size() > 0) pending[3].push_back(lane[3].decoder.words.pop_front());
      while (pending[0].size() > 0 && pending[0][0].start_ps < $realtime - GROUP_DELAY_FRAMES * FRAME_PS)
        group_oldest();
    end
  end

  // ---------------------------------------------------------------- closing
  task automatic flush();
    while (lane[0].decoder.words.size() > 0) pending[0].push_back(lane[0].decoder.words.pop_front());
    while (lane[1].decoder.words.size() > 0) pending[1].push_back(lane[1].decoder.words.pop_front());
    while (lane[2].decoder.words.size() > 0) pending[2].push_back(lane[2].decoder.words.pop_front());
    while (lane[3].decoder.words.size() > 0) pending[3].push_back(lane[3].decoder.words.pop_front());
    while (pending[0].size() > 0 && pending[0][0].start_ps < $realtime - FRAME_PS) group_oldest();
  endtask

  task automatic finish(input int expect_first, input int expect_last);
    int unseen;
    unseen = 0;
    flush();
    if (in_window) close_window(1.0e18);
    for (int n = expect_first; n <= expect_last && n < frames; n++)
      if ((int'(policy[n]) & 15) != POLICY_UNCHECKED && (int'(policy[n]) & FLAG_TIMING_FREE) == 0
          && !seen[n]) begin
        if (unseen < 5) fail($sformatf("frame %0d: no decision seen on the output lanes", n));
        unseen++;
      end
    if (unseen > 5) fail($sformatf("%0d checked frames in all had no decision", unseen));
    if (!have_offset) fail("no output word was timed");
    $display("checker: %0d frames checked, %0d valid, %0d no-decision, %0d masked, %0d excused, %0d in a framing break",
             groups, valid_decisions, no_decisions, masked_decisions, excused, break_words);
    $display("checker: first valid decision for frame %0d, last masked decision for frame %0d",
             first_valid, last_masked);
    if (return_switch_ps.size() != 0)
      $display("checker: %0d realignments with a framing break after %0d reference returns", realignments,
               return_switch_ps.size());
    if (have_offset)
      $display("latency_ps %.1f spread_ps %.1f frames %.4f", offset_ps + LATENCY * FRAME_PS,
               offset_max_ps - offset_min_ps, (offset_ps + LATENCY * FRAME_PS) / FRAME_PS);
    $display("checker: lane 0 words %0d, framing errors %0d, losses %0d, glitches %0d",
             lane[0].word_count, lane[0].framing_errors, lane[0].losses, lane[0].glitches);
    $display("checker: lane 1 words %0d, framing errors %0d, losses %0d, glitches %0d",
             lane[1].word_count, lane[1].framing_errors, lane[1].losses, lane[1].glitches);
    $display("checker: lane 2 words %0d, framing errors %0d, losses %0d, glitches %0d",
             lane[2].word_count, lane[2].framing_errors, lane[2].losses, lane[2].glitches);
    $display("checker: lane 3 words %0d, framing errors %0d, losses %0d, glitches %0d",
             lane[3].word_count, lane[3].framing_errors, lane[3].losses, lane[3].glitches);
    $display("checker: %0d failures", failures);
  endtask

endmodule
