// ============================================================================
// link_receiver_logic.sv  Word alignment, frame check and slots of one lane
// ============================================================================

module link_receiver_logic #(
  parameter bit TIMING_LANE  = 1'b0,
  parameter int LOCK_WORDS   = 32,
  parameter int QUIET_CYCLES = 12
) (
  input  logic             clk_capture,
  input  logic             rst_capture,
  input  logic [3:0]       sample,
  input  logic             retrain_request,
  input  logic [1:0]       cycle_phase,

  output logic             scan_request,
  input  logic             scan_grant,
  input  logic             parked,
  input  logic             scan_done,
  input  logic             scan_found,
  input  logic [3:0]       scan_offset,
  input  logic [6:0]       scan_tap,

  output logic             locked,
  output logic [3:0][13:0] slot_payload,
  output logic [1:0]       last_slot_gray,
  output logic             word_valid,
  output logic [15:0]      word,
  output logic [1:0]       word_frame,

  output logic [7:0]       check_error_count,
  output logic [7:0]       loss_count,
  output logic [7:0]       retrain_count,
  output logic [6:0]       delay_tap,
  output logic [3:0]       bit_offset
);

  // ==========================================================================
  // Word at the chosen offset
  // ==========================================================================

  // Each nibble is shifted by the chosen bit before it enters the word, so
  // only four bits pass through a multiplexer.
  logic [2:0]  sample_before;
  logic [6:0]  joined;
  logic [3:0]  aligned;
  logic [11:0] word_head;
  logic [15:0] window;

  assign joined = {sample_before, sample};
  assign window = {word_head, aligned};

  always_ff @(posedge clk_capture) begin
    sample_before <= sample[2:0];
    aligned       <= joined[{1'b0, bit_offset[1:0]} +: 4];
    word_head     <= window[11:0];
  end

  // Both parity groups are summed a cycle early from the bits that will
  // shift into place.
  logic       parity_low_next;
  logic       parity_high_next;
  logic       aligned_parity_next;
  logic [1:0] decoded_next;
  logic       head_parity_low;
  logic       head_parity_high;
  logic       aligned_parity;
  logic [1:0] decoded_frame;
  logic       word_taken;

  assign parity_low_next     = ^window[10:3];
  assign parity_high_next    = window[11] ^ (^window[2:0]);
  assign aligned_parity_next = ^joined[{1'b0, bit_offset[1:0]} +: 4];
  assign decoded_next        = {parity_high_next ^ aligned_parity_next, parity_low_next};

  always_ff @(posedge clk_capture) begin
    head_parity_low  <= parity_low_next;
    head_parity_high <= parity_high_next;
    aligned_parity   <= aligned_parity_next;
  end

  assign decoded_frame = {head_parity_high ^ aligned_parity, head_parity_low};

  // A capture cycle is quiet when its four bits equal the bit before them.
  // Twelve quiet cycles are 49 to 52 bit times without an edge, against the
  // 38 of the longest run on a live lane.
  logic       last_bit;
  logic       transition;
  logic [3:0] quiet_cycles;
  logic       quiet;

  assign transition = (sample != 4'b0000 || last_bit) && (sample != 4'b1111 || !last_bit);
  assign quiet      = quiet_cycles == 4'(QUIET_CYCLES);

  always_ff @(posedge clk_capture) last_bit <= sample[0];

  // ==========================================================================
  // Lock state machine
  // ==========================================================================

  typedef enum logic [1:0] {
    HOLD,
    SCAN,
    LOCKING,
    LOCKED
  } state_t;

  state_t     state;
  logic       first_scan;
  logic       grant_seen;
  logic [1:0] expected_frame;
  logic       frame_error;
  logic [4:0] lock_run;
  logic [7:0] error_window;
  logic [2:0] recent_errors;
  logic [2:0] window_errors;
  logic       lost;

  // The phase compare and the parking flag are registered a cycle ahead, so
  // the word strobe is a two-input gate.
  logic take_next;
  logic take_armed;

  assign take_next  = cycle_phase + 2'd1 == bit_offset[3:2] && !parked;
  assign word_taken = take_armed && (state == LOCKING || state == LOCKED);

  // The frame check is formed a cycle ahead from the next decoded and
  // expected frames, because it clears the slots and steers the state in the
  // cycle of the take. A locked lane steps the expected frame on whatever
  // arrives, so a damaged word costs one check error and never moves a
  // payload to another slot.
  logic [1:0] expected_next;

  always_comb begin
    expected_next = expected_frame;
    if (word_taken && state == LOCKING) expected_next = decoded_frame + 2'd1;
    if (word_taken && state == LOCKED)  expected_next = expected_frame + 2'd1;
  end

  always_ff @(posedge clk_capture) begin
    take_armed  <= take_next;
    frame_error <= decoded_next != expected_next;
  end

  // Errors among the last eight words, kept as a running count
  assign window_errors = recent_errors + 3'(frame_error) - 3'(error_window[7]);

  assign scan_request = state == SCAN;
  assign locked       = state == LOCKED;

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      state             <= SCAN;
      first_scan        <= 1'b1;
      grant_seen        <= 1'b0;
      expected_frame    <= '0;
      bit_offset        <= '0;
      delay_tap         <= '0;
      check_error_count <= '0;
      loss_count        <= '0;
      lost              <= 1'b0;
      retrain_count     <= '0;
    end else begin
      grant_seen     <= scan_grant;
      expected_frame <= expected_next;
      if (scan_grant && !grant_seen) begin
        first_scan <= 1'b0;
        if (!first_scan && retrain_count != 8'hFF) retrain_count <= retrain_count + 8'd1;
      end

      unique case (state)

        HOLD: begin
          if (!retrain_request) state <= SCAN;
        end

        SCAN: begin
          if (scan_grant && scan_done && scan_found) begin
            bit_offset <= scan_offset;
            delay_tap  <= scan_tap;
            state      <= LOCKING;
          end
        end

        // A lock attempt gives up under the loss rule of a locked lane
        LOCKING: begin
          if (word_taken) begin
            if (!frame_error && lock_run == 5'(LOCK_WORDS - 1)) begin
              state <= LOCKED;
            end else if (window_errors[2]) begin
              state <= SCAN;
            end
          end
        end

        LOCKED: begin
          if (word_taken && frame_error && check_error_count != 8'hFF)
            check_error_count <= check_error_count + 8'd1;
          if ((word_taken && window_errors[2]) || quiet) state <= SCAN;
        end

        default: state <= SCAN;

      endcase

      if (retrain_request) state <= HOLD;

      // The loss is counted a cycle late, because the count is placed near
      // its status readers and the frame check cannot reach it in one cycle.
      lost <= state == LOCKED && ((word_taken && window_errors[2]) || quiet);
      if (lost && loss_count != 8'hFF) loss_count <= loss_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------- counts
  // These start again on every lock attempt, so they carry no reset. The
  // error window needs no clear at lock, because the 32 words before it
  // were all good.
  always_ff @(posedge clk_capture) begin
    if (state == SCAN) begin
      lock_run      <= '0;
      error_window  <= '0;
      recent_errors <= '0;
    end else if (word_taken) begin
      error_window  <= {error_window[6:0], frame_error};
      recent_errors <= window_errors;
      if (frame_error) lock_run <= '0;
      else             lock_run <= lock_run + 5'd1;
    end

    if (transition || state != LOCKED) quiet_cycles <= '0;
    else if (!quiet)                   quiet_cycles <= quiet_cycles + 4'd1;
  end

  // ==========================================================================
  // Word output and slot buffer
  // ==========================================================================

  logic damaged;

  assign damaged = state == LOCKED && frame_error;

  if (TIMING_LANE) begin : words
    // A damaged word leaves with a zero payload and the expected frame, so a
    // timing word with a bit error carries no command.
    always_ff @(posedge clk_capture or posedge rst_capture) begin
      if (rst_capture) begin
        word_valid <= 1'b0;
        word       <= '0;
        word_frame <= '0;
      end else begin
        word_valid <= word_taken && state == LOCKED;
        if (word_taken) begin
          word       <= damaged ? {expected_frame, 14'h0000} : window;
          word_frame <= expected_frame;
        end
      end
    end

    assign slot_payload   = '0;
    assign last_slot_gray = '0;
  end else begin : slots
    assign word_valid = 1'b0;
    assign word       = '0;
    assign word_frame = '0;

    // The slots have no reset, so that a damaged word is cleared through the
    // synchronous reset of the flip-flops instead of a gate on every bit. A
    // lane masks its slots until it locks, and words are written while
    // locking, so the slots hold good payloads when locked rises.
    for (genvar i = 0; i < 4; i++) begin : slot
      logic written;

      assign written = word_taken && expected_frame == 2'(i);

      always_ff @(posedge clk_capture) begin
        if (written && damaged) slot_payload[i] <= '0;
        else if (written)       slot_payload[i] <= window[13:0];
      end
    end

    always_ff @(posedge clk_capture or posedge rst_capture) begin
      if (rst_capture)     last_slot_gray <= '0;
      else if (word_taken) last_slot_gray <= expected_frame ^ (expected_frame >> 1);
    end
  end

endmodule
