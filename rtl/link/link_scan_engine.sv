// ============================================================================
// link_scan_engine.sv  Delay-tap scan and eye centring shared by lanes
// ============================================================================

module link_scan_engine #(
  parameter int LANES         = 1,
  parameter int SCAN_STEP     = 12,
  parameter int SCAN_POINTS   = 11,
  parameter int MIN_EYE       = 2,
  parameter int DEAD_LIMIT    = 3,
  parameter int DWELL_WORDS   = 6,
  parameter int SETTLE_CYCLES = 12
) (
  input  logic                  clk_capture,
  input  logic                  rst_capture,
  input  logic [LANES-1:0][3:0] sample,
  input  logic [LANES-1:0]      scan_request,

  output logic [1:0]            cycle_phase,
  output logic [LANES-1:0]      scan_grant,
  output logic                  delay_loadn,
  output logic                  delay_move,
  output logic                  delay_direction,
  output logic                  scan_done,
  output logic                  scan_found,
  output logic [3:0]            scan_offset,
  output logic [6:0]            scan_tap,

  output logic [LANES-1:0]      park_select,
  output logic                  park_loadn,
  output logic                  park_move,
  output logic                  park_direction
);

  localparam int INDEX_BITS = LANES > 1 ? $clog2(LANES) : 1;

  // The lane sees a word one cycle before the engine does, because of the
  // sample register below, so its phase is one less.
  localparam logic [1:0] LANE_PHASE_SHIFT = 2'd3;

  // ==========================================================================
  // Lane selection
  // ==========================================================================

  logic [INDEX_BITS-1:0] current;
  logic [INDEX_BITS-1:0] next_lane;
  logic                  any_request;
  logic                  busy;
  logic [3:0]            lane_sample;
  logic [LANES-1:0]      waiting;

  // Requests are registered before arbitration. A lane that has just been
  // scanned is parked by then, so its stale request is never served.
  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) waiting <= '0;
    else             waiting <= scan_request & ~park_select;
  end

  // Round robin, starting after the lane served last
  always_comb begin
    logic [INDEX_BITS-1:0] candidate;
    next_lane   = current;
    any_request = 1'b0;
    for (int i = LANES; i >= 1; i--) begin
      candidate = INDEX_BITS'((int'(current) + i) % LANES);
      if (waiting[candidate]) begin
        next_lane   = candidate;
        any_request = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_capture) lane_sample <= sample[current];

  always_comb begin
    scan_grant = '0;
    scan_grant[current] = busy;
  end

  // ==========================================================================
  // Sample history and frame decode
  // ==========================================================================

  // sample[3] is the oldest bit of the capture cycle. Offset {phase, k} is
  // the word that ends k bits before the newest bit in cycle phase.
  logic [18:0] history;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      history     <= '0;
      cycle_phase <= '0;
    end else begin
      history     <= {history[14:0], lane_sample};
      cycle_phase <= cycle_phase + 2'd1;
    end
  end

  logic [3:0][1:0]      frame_now;
  logic [3:0]           counts_up;
  logic [3:0][3:0][1:0] frame_delay;

  // The frame decoded four cycles ago at the same bit is that of the word before
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      frame_now[k] = l1t_pkg::word_frame(history[k +: 16]);
      counts_up[k] = frame_now[k] == frame_delay[3][k] + 2'd1;
    end
  end

  always_ff @(posedge clk_capture) frame_delay <= {frame_delay[2:0], frame_now};

  logic [3:0] counts_up_late;
  logic [1:0] cycle_phase_late;

  always_ff @(posedge clk_capture) begin
    counts_up_late   <= counts_up;
    cycle_phase_late <= cycle_phase;
  end

  // ==========================================================================
  // Scan state machine
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    TAP_RESET,
    SETTLE,
    DWELL,
    STEP,
    CENTRE,
    RELEASE
  } state_t;

  // The defaults scan 11 points 12 taps apart, about 1.5 UI at 25 ps a tap,
  // in about 170 frames. A three-lane group then relocks whole in about 600
  // frames, which leaves room at start-up for the retrain after a capture
  // phase slip.
  localparam int LAST_POINT   = SCAN_POINTS - 1;
  localparam int END_TAP      = LAST_POINT * SCAN_STEP;
  localparam int DWELL_CYCLES = 4 * DWELL_WORDS;
  localparam int TIMER_BITS   = $clog2((DWELL_CYCLES > SETTLE_CYCLES ? DWELL_CYCLES : SETTLE_CYCLES) + 1);

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic [6:0]            moves_left;
  logic                  move_high;
  logic [4:0]            point;
  logic                  judge;
  logic                  run_seen;
  logic [LANES-1:0]      ended_late;

  // Parking mover
  logic                  parking;
  logic [INDEX_BITS-1:0] park_lane;
  logic [6:0]            park_moves;
  logic                  park_high;
  logic [TIMER_BITS-1:0] park_timer;
  logic                  park_start;

  // Offsets that failed to count up at least once during the dwell
  logic [15:0] failures;
  logic [15:0] failing_now;
  logic [3:0]  first_passing;
  logic        any_passing;
  logic        run_passing;
  logic        run_open;
  logic        late_ready;

  // Eye runs in scan points
  logic [3:0] run_offset,  best_offset;
  logic [4:0] run_start,   best_start;
  logic [5:0] run_length,  best_length;

  always_comb begin
    for (int p = 0; p < 4; p++)
      failing_now[4 * p +: 4] = (cycle_phase_late == 2'(p)) ? ~counts_up_late : 4'b0000;
  end

  // The dwell result and the state of the open run are registered in STEP
  // and judged in the cycle after, while the taps already move on.
  always_ff @(posedge clk_capture) begin
    run_passing <= !failures[run_offset];
    any_passing <= !(&failures);
    run_open    <= run_length != 0;
    late_ready  <= run_length == 6'd1 && !run_seen && run_start >= 5'(DEAD_LIMIT) && !ended_late[current];
    for (int o = 15; o >= 0; o--) if (!failures[o]) first_passing <= 4'(o);
  end

  // Centre of the widest eye in taps, built from shifts and adds so that
  // synthesis places no multiplier. Every term is registered, and CENTRE
  // waits for them to settle.
  logic [7:0] eye_span;
  logic [7:0] eye_span_taps;
  logic [6:0] centre_tap;
  logic       centre_from_zero;
  logic [6:0] centre_moves;
  logic [2:0] centre_wait;
  logic       run_longer;
  logic       eye_too_small;
  logic       withdrawn;

  always_ff @(posedge clk_capture) eye_span <= 8'({best_start, 1'b0}) + 8'(best_length) - 8'd1;

  always_comb begin
    eye_span_taps = '0;
    for (int i = 0; i < 4; i++)
      if (SCAN_STEP[i]) eye_span_taps = eye_span_taps + (eye_span << i);
  end

  always_ff @(posedge clk_capture) begin
    run_longer       <= run_length > best_length;
    eye_too_small    <= best_length < 6'(MIN_EYE);
    centre_tap       <= eye_span_taps[7:1];
    centre_from_zero <= centre_tap < 7'(END_TAP / 2);
    centre_moves     <= centre_from_zero ? centre_tap : 7'(END_TAP) - centre_tap;
  end

  // Conditions shared by the control and data registers below
  logic moving;
  logic dwell_over;
  logic last_point;
  logic extend_run;
  logic close_last_run;
  logic centre_ready;
  logic late_start;

  assign moving         = moves_left != 0;
  assign dwell_over     = timer == 0;
  assign last_point     = point == 5'(LAST_POINT);
  assign extend_run     = run_open && run_passing;
  assign close_last_run = centre_wait == 3'd1 && run_longer;
  assign centre_ready   = centre_wait == 3'd5;
  assign late_start     = judge && run_passing && late_ready;

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      state           <= IDLE;
      busy            <= 1'b0;
      current         <= '0;
      timer           <= '0;
      moves_left      <= '0;
      move_high       <= 1'b0;
      judge           <= 1'b0;
      delay_loadn     <= 1'b1;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      scan_done       <= 1'b0;
      ended_late      <= '0;
      withdrawn       <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      scan_done   <= 1'b0;
      withdrawn   <= busy && !scan_request[current];
      judge       <= state == STEP;

      // Tap moves, one DELAYF step per two capture cycles
      if (moving) begin
        move_high  <= !move_high;
        delay_move <= !move_high;
        if (move_high) moves_left <= moves_left - 7'd1;
      end else begin
        move_high  <= 1'b0;
        delay_move <= 1'b0;
      end

      unique case (state)

        IDLE: begin
          busy <= 1'b0;
          if (any_request) begin
            current <= next_lane;
            busy    <= 1'b1;
            state   <= TAP_RESET;
          end
        end

        TAP_RESET: begin
          delay_loadn <= 1'b0;
          moves_left  <= '0;
          timer       <= TIMER_BITS'(SETTLE_CYCLES);
          state       <= SETTLE;
        end

        SETTLE: begin
          if (!moving) begin
            if (timer != 0) begin
              timer <= timer - 1'b1;
            end else begin
              timer <= TIMER_BITS'(DWELL_CYCLES - 1);
              state <= DWELL;
            end
          end
        end

        DWELL: begin
          if (!dwell_over) timer <= timer - 1'b1;
          else             state <= STEP;
        end

        STEP: begin
          if (last_point) begin
            state <= CENTRE;
          end else begin
            delay_direction <= 1'b0;
            moves_left      <= 7'(SCAN_STEP);
            timer           <= TIMER_BITS'(SETTLE_CYCLES);
            state           <= SETTLE;
          end
        end

        // The lane is handed to the parking mover, which returns it to the
        // centre while the engine scans the next lane.
        CENTRE: begin
          if (centre_ready && !parking) begin
            ended_late[current] <= 1'b0;
            scan_done           <= 1'b1;
            state               <= RELEASE;
          end
        end

        RELEASE: begin
          busy  <= 1'b0;
          state <= IDLE;
        end

        default: state <= IDLE;

      endcase

      // A first eye after a dead start means that the lane came back during
      // the scan. The scan ends there and the lane waits for its next turn,
      // so that a lane that comes and goes never holds the engine. Two
      // passing points in a row are needed, because noise passes a single
      // point now and then. A lane whose next scan starts dead again keeps
      // that scan.
      if (late_start) begin
        ended_late[current] <= 1'b1;
        moves_left          <= '0;
        scan_done           <= 1'b1;
        state               <= RELEASE;
      end

      // A lane that withdraws its request gives the engine up at once
      if (withdrawn && state != IDLE) begin
        busy       <= 1'b0;
        moves_left <= '0;
        state      <= IDLE;
      end
    end
  end

  // ---------------------------------------------------------------- parking
  // Returns the last scanned lane to the centre of its eye from tap 0 or
  // from the end of the scan, then lets it settle before words are taken.
  assign park_start = state == CENTRE && centre_ready && !parking && !eye_too_small && !withdrawn;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      parking        <= 1'b0;
      park_lane      <= '0;
      park_moves     <= '0;
      park_high      <= 1'b0;
      park_timer     <= '0;
      park_loadn     <= 1'b1;
      park_move      <= 1'b0;
      park_direction <= 1'b0;
    end else begin
      park_loadn <= 1'b1;
      if (park_start) begin
        parking        <= 1'b1;
        park_lane      <= current;
        park_moves     <= centre_moves;
        park_timer     <= TIMER_BITS'(SETTLE_CYCLES);
        park_loadn     <= !centre_from_zero;
        park_direction <= !centre_from_zero;
      end else if (park_moves != 0) begin
        park_high <= !park_high;
        park_move <= !park_high;
        if (park_high) park_moves <= park_moves - 7'd1;
      end else begin
        park_high <= 1'b0;
        park_move <= 1'b0;
        if (park_timer != 0) park_timer <= park_timer - 1'b1;
        else                 parking    <= 1'b0;
      end
    end
  end

  always_comb begin
    park_select = '0;
    park_select[park_lane] = parking;
  end

  // ---------------------------------------------------------------- scan data
  // These registers are set up by TAP_RESET before every scan, so they carry
  // no reset and their clears can use the flip-flop's synchronous reset.
  always_ff @(posedge clk_capture) begin
    unique case (state)

      TAP_RESET: begin
        scan_found  <= 1'b0;
        point       <= '0;
        run_seen    <= 1'b0;
        run_length  <= '0;
        best_length <= '0;
      end

      SETTLE: failures <= '0;

      DWELL: failures <= failures | failing_now;

      STEP: centre_wait <= '1;

      // The last run is closed first
      CENTRE: begin
        if (close_last_run) begin
          best_offset <= run_offset;
          best_start  <= run_start;
          best_length <= run_length;
          run_length  <= '0;
          centre_wait <= '0;
        end else if (!centre_ready) begin
          centre_wait <= centre_wait + 3'd1;
        end else begin
          scan_found  <= !eye_too_small;
          scan_tap    <= centre_tap;
          scan_offset <= {best_offset[3:2] + LANE_PHASE_SHIFT, best_offset[1:0]};
        end
      end

      default: ;

    endcase

    // Extend the open run or close it and open the next one
    if (judge) begin
      if (extend_run) begin
        run_length <= run_length + 6'd1;
        run_seen   <= 1'b1;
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
      point <= point + 5'd1;
    end
  end

endmodule
