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

  // A break opens at the first bad word or loss after a good word, and
  // closes at a relock or after eight good words in a row. Every bit
  // offset keeps the start of its current run of words in frame order, so
  // that a break records where the run that it resumed on began.
  lane_break_t breaks [$];
  logic [1:0]  steady_f [16];
  real         steady_since [16];
  bit          in_break;
  bit          have_good;
  real         good_ps;
  logic [1:0]  good_f;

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
    in_break       = 1'b0;
    have_good      = 1'b0;
    good_ps        = 0.0;
    good_f         = 2'd0;
    for (int o = 0; o < 16; o++) begin
      run_length[o] = 0;
      last_f[o]     = 2'd0;
      bit_start[o]  = 0.0;
      steady_f[o]     = 2'd0;
      steady_since[o] = 0.0;
    end
  end

  // ---------------------------------------------------------------- breaks
  function automatic void open_break(input real at_ps, input bit lost);
    if (in_break) begin
      if (lost) breaks[breaks.size() - 1].lost = 1'b1;
      return;
    end
    if (!have_good) return;
    in_break = 1'b1;
    breaks.push_back('{first_ps: at_ps, good_ps: good_ps, good_f: good_f, resume_ps: 0.0, resume_f: 2'd0,
                       run_ps: 0.0, lost: lost, ended: 1'b0});
  endfunction

  function automatic void good_word(input real at_ps, input logic [1:0] f);
    if (in_break && error_history == 8'd0) begin
      breaks[breaks.size() - 1].resume_ps = at_ps;
      breaks[breaks.size() - 1].resume_f  = f;
      breaks[breaks.size() - 1].run_ps    = steady_since[lock_offset];
      breaks[breaks.size() - 1].ended     = 1'b1;
      in_break = 1'b0;
    end
    if (!in_break) begin
      have_good = 1'b1;
      good_ps   = at_ps;
      good_f    = f;
    end
  endfunction

  // ---------------------------------------------------------------- word search
  task automatic take_bit(input logic value, input real start_ps);
    int         offset;
    logic [1:0] f;

    shift = {shift[14:0], value};
    bit_start[bit_index % 16] = start_ps;
    bit_index++;
    offset = bit_index % 16;
    f = word_frame(shift);
    if (f != steady_f[offset] + 2'd1) steady_since[offset] = bit_start[bit_index % 16];
    steady_f[offset] = f;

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
      if (error_history[0]) open_break(word_start_ps, 1'b0);
      else                  good_word(word_start_ps, f);
      if ($countones(error_history) >= 4) begin
        locked = 1'b0;
        losses++;
        open_break(word_start_ps, 1'b1);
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
          if (locked) begin
            losses++;
            open_break(last_edge_ps, 1'b1);
          end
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
