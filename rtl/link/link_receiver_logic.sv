// ============================================================================
// link_receiver_logic.sv  Eye scan, word alignment and frame check
// ============================================================================

module link_receiver_logic #(
  parameter bit TIMING_LANE   = 1'b0,
  parameter int SCAN_STEP     = 6,
  parameter int SCAN_POINTS   = 22,
  parameter int MIN_EYE       = 2,
  parameter int DEAD_LIMIT    = 3,
  parameter int DWELL_WORDS   = 6,
  parameter int SETTLE_CYCLES = 12,
  parameter int LOCK_WORDS    = 32
) (
  input  logic                 clk_capture,
  input  logic                 rst_capture,
  input  logic [3:0]           sample,
  input  logic                 retrain_request,

  output logic                 delay_loadn,
  output logic                 delay_move,
  output logic                 delay_direction,

  output logic                 locked,
  output logic [3:0][13:0]     slot_payload,
  output logic [1:0]           last_slot_gray,
  output logic                 word_valid,
  output logic [15:0]          word,
  output logic [1:0]           word_frame,

  output logic [15:0]          check_error_count,
  output logic [7:0]           loss_count,
  output logic [7:0]           retrain_count,
  output logic [6:0]           delay_tap,
  output logic [3:0]           bit_offset
);

  // ==========================================================================
  // Sample history and frame decode
  // ==========================================================================

  // sample[3] is the oldest bit of the capture cycle. Offset {phase, k} is
  // the word that ends k bits before the newest bit in cycle phase.
  logic [18:0] history;
  logic [1:0]  cycle_phase;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      history     <= '0;
      cycle_phase <= '0;
    end else begin
      history     <= {history[14:0], sample};
      cycle_phase <= cycle_phase + 2'd1;
    end
  end

  logic [3:0][15:0] window;
  logic [3:0][1:0]  frame_now;
  logic [3:0][1:0]  frame_before;
  logic [3:0]       counts_up;

  // The frame decoded four cycles ago at the same bit is that of the word before.
  logic [3:0][3:0][1:0] frame_delay;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window[k]       = history[k +: 16];
      frame_now[k]    = l1t_pkg::word_frame(history[k +: 16]);
      frame_before[k] = frame_delay[3][k];
      counts_up[k]    = frame_now[k] == frame_before[k] + 2'd1;
    end
  end

  always_ff @(posedge clk_capture) frame_delay <= {frame_delay[2:0], frame_now};

  // The decode is registered once, so the state machine sees the words of
  // offset {phase, k} one cycle later than they complete.
  logic [3:0]  counts_up_late;
  logic [1:0]  cycle_phase_late;
  logic [15:0] selected_window;
  logic [1:0]  selected_frame;
  logic [1:0]  selected_bit;

  always_ff @(posedge clk_capture) begin
    counts_up_late   <= counts_up;
    cycle_phase_late <= cycle_phase;
    selected_window  <= window[selected_bit];
    selected_frame   <= frame_now[selected_bit];
  end

  // Line transitions, counted per capture cycle including the bit before it
  logic       last_bit;
  logic       transition;
  logic [3:0] quiet_cycles;
  logic       quiet;

  assign transition = (sample != 4'b0000 || last_bit) && (sample != 4'b1111 || !last_bit);
  assign quiet      = quiet_cycles == 4'd8;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      last_bit     <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      last_bit <= sample[0];
      if (transition)  quiet_cycles <= '0;
      else if (!quiet) quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  // ==========================================================================
  // Training and lock state machine
  // ==========================================================================

  typedef enum logic [2:0] {
    TAP_RESET,
    SETTLE,
    DWELL,
    STEP,
    CHOOSE,
    CENTRE,
    LOCKING,
    LOCKED
  } state_t;

  localparam int LAST_POINT   = SCAN_POINTS - 1;
  localparam int DWELL_CYCLES = 4 * DWELL_WORDS;

  localparam int TIMER_BITS   = $clog2((DWELL_CYCLES > SETTLE_CYCLES ? DWELL_CYCLES : SETTLE_CYCLES) + 1);

  state_t                state;
  logic                  scanning;
  logic [TIMER_BITS-1:0] timer;
  logic [6:0]            moves_left;
  logic                  move_high;
  logic [4:0]            point;
  logic                  first_scan;
  logic [4:0]            leading_dead;
  logic                  rescanned;

  // Scan trackers, set by the first word of an offset that fails to count up
  logic [15:0]      failures;
  logic [15:0]      failing_now;
  logic [15:0]      passing;
  logic [3:0]       first_passing;
  logic             any_passing;

  // Eye runs in scan points
  logic [3:0] run_offset,  best_offset;
  logic [4:0] run_start,   best_start;
  logic [5:0] run_length,  best_length;
  logic [6:0] centre_tap;

  // Lock and loss tracking
  logic [1:0] selected_phase;
  logic       selected_word;
  logic       selected_counts_up;
  logic [5:0] lock_run;
  logic [6:0] lock_wait;
  logic [7:0] error_window;
  logic [3:0] window_errors;

  always_comb begin
    for (int p = 0; p < 4; p++)
      failing_now[4 * p +: 4] = (cycle_phase_late == 2'(p)) ? ~counts_up_late : 4'b0000;
  end

  always_comb begin
    passing = ~failures;
    any_passing   = |passing;
    first_passing = '0;
    for (int o = 15; o >= 0; o--) if (passing[o]) first_passing = 4'(o);
  end

  // Centre of the widest eye in taps, built from shifts and adds so that
  // synthesis places no multiplier. The run comparison, the centre and the
  // way back to it are registered, and CENTRE waits for them.
  logic [7:0] eye_span;
  logic [7:0] eye_span_taps;
  logic       centre_from_zero;
  logic [6:0] centre_distance;
  logic [2:0] centre_wait;
  logic       run_longer;

  always_ff @(posedge clk_capture) eye_span <= 8'({best_start, 1'b0}) + 8'(best_length) - 8'd1;

  always_comb begin
    eye_span_taps = '0;
    for (int i = 0; i < 4; i++)
      if (SCAN_STEP[i]) eye_span_taps = eye_span_taps + (eye_span << i);
  end

  always_ff @(posedge clk_capture) begin
    run_longer       <= run_length > best_length;
    centre_tap       <= eye_span_taps[7:1];
    centre_from_zero <= centre_tap < delay_tap / 2;
    centre_distance  <= delay_tap - centre_tap;
  end

  assign selected_word      = cycle_phase_late == selected_phase;
  assign selected_counts_up = counts_up_late[selected_bit];

  // Errors among the last eight words, kept as a running count
  logic [3:0] recent_errors;

  assign window_errors = recent_errors + 4'(!selected_counts_up) - 4'(error_window[7]);

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      state             <= TAP_RESET;
      scanning          <= 1'b1;
      timer             <= '0;
      moves_left        <= '0;
      move_high         <= 1'b0;
      point             <= '0;
      first_scan        <= 1'b1;
      leading_dead      <= '0;
      rescanned         <= 1'b0;
      centre_wait       <= '0;
      failures          <= '0;
      run_offset        <= '0;
      run_start         <= '0;
      run_length        <= '0;
      best_offset       <= '0;
      best_start        <= '0;
      best_length       <= '0;
      selected_phase    <= '0;
      selected_bit      <= '0;
      lock_run          <= '0;
      lock_wait         <= '0;
      error_window      <= '0;
      recent_errors     <= '0;
      delay_loadn       <= 1'b1;
      delay_move        <= 1'b0;
      delay_direction   <= 1'b0;
      delay_tap         <= '0;
      check_error_count <= '0;
      loss_count        <= '0;
      retrain_count     <= '0;
    end else begin
      delay_loadn <= 1'b1;

      // Tap moves, one DELAYF step per two capture cycles
      if (moves_left != 0) begin
        move_high  <= !move_high;
        delay_move <= !move_high;
        if (move_high) begin
          moves_left <= moves_left - 7'd1;
          delay_tap  <= delay_direction ? delay_tap - 7'd1 : delay_tap + 7'd1;
        end
      end else begin
        move_high  <= 1'b0;
        delay_move <= 1'b0;
      end

      unique case (state)

        TAP_RESET: begin
          delay_loadn <= 1'b0;
          delay_tap   <= '0;
          moves_left  <= '0;
          point        <= '0;
          leading_dead <= '0;
          run_length   <= '0;
          best_length <= '0;
          scanning    <= 1'b1;
          timer       <= TIMER_BITS'(SETTLE_CYCLES);
          if (!retrain_request) begin
            first_scan <= 1'b0;
            if (!first_scan && retrain_count != 8'hFF) retrain_count <= retrain_count + 8'd1;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (moves_left == 0) begin
            if (timer != 0) begin
              timer <= timer - 1'b1;
            end else if (scanning) begin
              failures <= '0;
              timer    <= TIMER_BITS'(DWELL_CYCLES - 1);
              state    <= DWELL;
            end else begin
              lock_run      <= '0;
              lock_wait     <= '0;
              error_window  <= '0;
              recent_errors <= '0;
              state         <= LOCKING;
            end
          end
        end

        DWELL: begin
          failures <= failures | failing_now;
          if (timer != 0) begin
            timer <= timer - 1'b1;
          end else begin
            if (point == 5'(LAST_POINT)) state <= CHOOSE;
            else                         state <= STEP;
          end
        end

        // Extend the open run or close it and open the next one
        STEP, CHOOSE: begin
          if (!any_passing && leading_dead == point) leading_dead <= leading_dead + 5'd1;
          if (run_length != 0 && passing[run_offset]) begin
            run_length <= run_length + 6'd1;
          end else begin
            if (run_longer) begin
              best_offset <= run_offset;
              best_start  <= run_start;
              best_length <= run_length;
            end
            run_offset <= first_passing;
            run_start  <= point;
            run_length <= any_passing ? 6'd1 : 6'd0;
          end
          if (state == STEP) begin
            point           <= point + 5'd1;
            delay_direction <= 1'b0;
            moves_left      <= 7'(SCAN_STEP);
            timer           <= TIMER_BITS'(SETTLE_CYCLES);
            state           <= SETTLE;
          end else begin
            centre_wait <= '0;
            state       <= CENTRE;
          end
        end

        // Close the last run first. An eye that starts right after a dead start
        // of the scan may be cut short by a lane that came back mid-scan, so
        // it is scanned once more. Otherwise return to its centre from tap 0
        // or from here.
        CENTRE: begin
          if (centre_wait == 3'd1 && run_longer) begin
            best_offset <= run_offset;
            best_start  <= run_start;
            best_length <= run_length;
            run_length  <= '0;
            centre_wait <= '0;
          end else if (centre_wait != 3'd5) begin
            centre_wait <= centre_wait + 3'd1;
          end else if (best_length < 6'(MIN_EYE)) begin
            state <= TAP_RESET;
          end else if (leading_dead >= 5'(DEAD_LIMIT) && best_start == leading_dead && !rescanned) begin
            rescanned <= 1'b1;
            state     <= TAP_RESET;
          end else begin
            selected_phase <= best_offset[3:2];
            selected_bit   <= best_offset[1:0];
            scanning       <= 1'b0;
            timer          <= TIMER_BITS'(SETTLE_CYCLES);
            state          <= SETTLE;
            if (centre_from_zero) begin
              delay_loadn     <= 1'b0;
              delay_tap       <= '0;
              delay_direction <= 1'b0;
              moves_left      <= centre_tap;
            end else begin
              delay_direction <= 1'b1;
              moves_left      <= centre_distance;
            end
          end
        end

        // A lock attempt on a lane that fails the loss rule gives up at once
        LOCKING: begin
          if (selected_word) begin
            lock_wait     <= lock_wait + 7'd1;
            error_window  <= {error_window[6:0], !selected_counts_up};
            recent_errors <= window_errors;
            if (selected_counts_up) lock_run <= lock_run + 6'd1;
            else                    lock_run <= '0;
            if (selected_counts_up && lock_run == 6'(LOCK_WORDS - 1)) begin
              error_window  <= '0;
              recent_errors <= '0;
              rescanned     <= 1'b0;
              state         <= LOCKED;
            end else if (window_errors >= 4'd4 || lock_wait == 7'(2 * LOCK_WORDS - 1)) begin
              state <= TAP_RESET;
            end
          end
        end

        LOCKED: begin
          if (selected_word) begin
            error_window  <= {error_window[6:0], !selected_counts_up};
            recent_errors <= window_errors;
            if (!selected_counts_up && check_error_count != 16'hFFFF)
              check_error_count <= check_error_count + 16'd1;
          end
          if ((selected_word && window_errors >= 4'd4) || quiet) begin
            if (loss_count != 8'hFF) loss_count <= loss_count + 8'd1;
            state <= TAP_RESET;
          end
        end

        default: state <= TAP_RESET;

      endcase

      if (retrain_request) state <= TAP_RESET;
    end
  end

  assign locked     = state == LOCKED;
  assign bit_offset = {selected_phase, selected_bit};

  // ==========================================================================
  // Word output and slot buffer
  // ==========================================================================

  logic capture_word;

  assign capture_word = selected_word && (state == LOCKING || state == LOCKED);

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      word_valid <= 1'b0;
      word       <= '0;
      word_frame <= '0;
    end else begin
      word_valid <= capture_word && state == LOCKED;
      if (capture_word) begin
        word       <= selected_window;
        word_frame <= selected_frame;
      end
    end
  end

  if (TIMING_LANE) begin : no_slots
    assign slot_payload   = '0;
    assign last_slot_gray = '0;
  end else begin : slots
    // Every word at the chosen offset is written while locking, so the slots
    // already hold good payloads when locked rises.
    always_ff @(posedge clk_capture or posedge rst_capture) begin
      if (rst_capture) begin
        slot_payload   <= '0;
        last_slot_gray <= '0;
      end else if (capture_word) begin
        slot_payload[selected_frame] <= selected_window[13:0];
        last_slot_gray               <= selected_frame ^ (selected_frame >> 1);
      end
    end
  end

endmodule
