// ============================================================================
// serial_lane_decoder.sv  Output lane word recovery by check bits
// ============================================================================

`timescale 1ps / 1fs

module serial_lane_decoder #(
  parameter int LANE       = 0,
  parameter int LOCK_WORDS = 32,
  parameter int MAX_RUN    = 64
) (
  input  logic        lane,
  output logic        locked,
  output int          word_count,
  output logic [1:0]  word_f,
  output logic [13:0] word_payload,
  output real         word_start_ps,
  output int          framing_errors,
  output int          losses,
  output int          glitches
);

  import tb_pkg::*;

  logic        level;
  real         last_edge_ps;
  logic [15:0] shift;
  real         bit_start [16];
  int unsigned bit_index;
  int          run_length [16];
  logic [1:0]  last_f [16];
  int          lock_offset;
  logic [1:0]  previous_f;
  logic [7:0]  error_history;

  // Several words can end at one edge, so they are queued here rather than
  // signalled by a strobe.
  lane_word_t  words [$];

  initial begin
    locked         = 1'b0;
    word_count     = 0;
    word_f         = 2'd0;
    word_payload   = 14'd0;
    word_start_ps  = 0.0;
    framing_errors = 0;
    losses         = 0;
    glitches       = 0;
    level          = 1'bx;
    last_edge_ps   = -1.0;
    shift          = 16'd0;
    bit_index      = 0;
    lock_offset    = 0;
    previous_f     = 2'd0;
    error_history  = 8'd0;
    for (int o = 0; o < 16; o++) begin
      run_length[o] = 0;
      last_f[o]     = 2'd0;
      bit_start[o]  = 0.0;
    end
  end

  // ---------------------------------------------------------------- word search
  task automatic take_bit(input logic value, input real start_ps);
    int         offset;
    logic [1:0] f;

    shift = {shift[14:0], value};
    bit_start[bit_index % 16] = start_ps;
    bit_index++;
    offset = bit_index % 16;
    f = word_frame(shift);

    if (!locked) begin
      run_length[offset] = (f == last_f[offset] + 2'd1) ? run_length[offset] + 1 : 1;
      last_f[offset] = f;
      if (run_length[offset] >= LOCK_WORDS) begin
        locked        = 1'b1;
        lock_offset   = offset;
        previous_f    = f - 2'd1;
        error_history = 8'd0;
      end
    end

    if (locked && offset == lock_offset) begin
      error_history = {error_history[6:0], f != previous_f + 2'd1};
      if (f != previous_f + 2'd1) framing_errors++;
      previous_f    = f;
      word_f        = f;
      word_payload  = shift[13:0];
      word_start_ps = bit_start[bit_index % 16];
      word_count++;
      words.push_back('{word_start_ps, f, shift[13:0]});
      if ($countones(error_history) >= 4) begin
        locked = 1'b0;
        losses++;
        for (int o = 0; o < 16; o++) run_length[o] = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------- run lengths
  // Bits are recovered from the spacing of transitions, so a run is decoded
  // only at the edge that ends it and frequency offsets spread evenly.
  always @(lane) begin
    real span;
    int  bits;

    if (last_edge_ps >= 0.0 && level !== 1'bx) begin
      span = $realtime - last_edge_ps;
      bits = int'(span / BIT_PS);
      if (bits == 0) begin
        glitches++;
      end else begin
        if (bits > MAX_RUN) begin
          if (locked) losses++;
          locked = 1'b0;
          for (int o = 0; o < 16; o++) run_length[o] = 0;
          bits = MAX_RUN;
        end
        for (int k = 0; k < bits; k++)
          take_bit(level, last_edge_ps + k * span / bits);
      end
    end
    level        = lane;
    last_edge_ps = $realtime;
  end

endmodule
