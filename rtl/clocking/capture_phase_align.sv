// ============================================================================
// capture_phase_align.sv  Start-up choice of the left capture clock phase
// ============================================================================

module capture_phase_align (
  input  logic clk_sequencer,
  input  logic clocks_ready,
  input  logic timing_locked,
  input  logic word_in_first_half,
  input  logic word_at_cycle_end,
  output logic divider_slip,
  output logic capture_hold,
  output logic slipped,
  output logic start_at_cycle_end
);

  typedef enum logic [2:0] {
    WAIT_TIMING,
    HOLD_CAPTURE,
    SLIP_DIVIDER,
    RELEASE_CAPTURE,
    ALIGNED
  } align_state_t;

  localparam int MAX_SLIPS = 3;

  align_state_t state;
  logic [3:0]   wait_count;
  logic [1:0]   slip_count;

  (* ASYNC_REG = "TRUE" *) logic [1:0] locked_sync;
  (* ASYNC_REG = "TRUE" *) logic [1:0] half_sync;
  (* ASYNC_REG = "TRUE" *) logic [1:0] end_sync;

  initial begin
    state        = WAIT_TIMING;
    wait_count   = '0;
    slip_count   = '0;
    divider_slip = 1'b0;
    capture_hold = 1'b0;
    slipped      = 1'b0;
    start_at_cycle_end = 1'b0;
    locked_sync  = '0;
    half_sync    = '0;
    end_sync     = '0;
  end

  // ---------------------------------------------------------------- timing lane
  // The inputs come from the left capture domain. The offset is static
  // while the timing receiver stays locked, and it is read only after the
  // lock has been seen for 16 cycles.
  always_ff @(posedge clk_sequencer) begin
    locked_sync <= {locked_sync[0], timing_locked};
    half_sync   <= {half_sync[0], word_in_first_half};
    end_sync    <= {end_sync[0], word_at_cycle_end};
  end

  // ---------------------------------------------------------------- phase choice
  // The divider starts in either of two phases and the pins follow it. A
  // timing word that ends in the first half of a capture cycle (bit offset 2
  // or 3) slips the divider by one edge clock period, with the left
  // receivers held in reset, so the word ends at offset 0 or 1. The offset
  // is read again after each slip, because the relock can take the other
  // eye. A word left at offset 0 is flagged, so that the board frame counter
  // keeps the chosen capture cycle when a later lock on the neighbouring eye
  // ends the word a bit later, in the next cycle.
  always_ff @(posedge clk_sequencer) begin
    wait_count <= wait_count + 1'b1;
    unique case (state)
      WAIT_TIMING:
        if (!clocks_ready || !locked_sync[1]) begin
          wait_count <= '0;
        end else if (wait_count == '1 && half_sync[1] && slip_count != 2'(MAX_SLIPS)) begin
          capture_hold <= 1'b1;
          state        <= HOLD_CAPTURE;
        end else if (wait_count == '1) begin
          start_at_cycle_end <= end_sync[1];
          state              <= ALIGNED;
        end
      HOLD_CAPTURE:
        if (wait_count == '1) begin
          divider_slip <= 1'b1;
          slipped      <= 1'b1;
          slip_count   <= slip_count + 2'd1;
          state        <= SLIP_DIVIDER;
        end
      SLIP_DIVIDER:
        if (wait_count == '1) begin
          divider_slip <= 1'b0;
          state        <= RELEASE_CAPTURE;
        end
      RELEASE_CAPTURE:
        if (wait_count == '1) begin
          capture_hold <= 1'b0;
          state        <= WAIT_TIMING;
        end
      default: ;
    endcase
  end

endmodule
