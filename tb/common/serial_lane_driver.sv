// ============================================================================
// serial_lane_driver.sv  508 Mb/s serial lane with skew and faults
// ============================================================================

`timescale 1ps / 1fs

module serial_lane_driver #(
  parameter int LANE = 0
) (
  input  real         origin_ps,
  input  real         skew_ps,
  input  real         drift_amplitude_ps,
  input  real         drift_period_frames,
  input  int unsigned error_threshold,
  input  int          mode,
  input  int unsigned seed,
  output int          request_frame,
  input  logic [15:0] word,
  output logic        lane
);

  import tb_pkg::*;

  int          frame;
  int          frozen_frame;
  logic [15:0] frozen_word;
  logic [15:0] sent;
  logic [31:0] random_state;
  real         start_ps;
  real         bit_ps;

  function automatic real frame_start(input int s);
    real drift;
    drift = 0.0;
    if (drift_period_frames > 0.0)
      drift = drift_amplitude_ps * $sin(2.0 * 3.14159265358979 * s / drift_period_frames);
    return origin_ps + s * FRAME_PS + skew_ps + drift;
  endfunction

  function automatic logic next_random_bit(input int unsigned threshold);
    random_state = xorshift(random_state);
    return random_state < threshold;
  endfunction

  initial begin
    lane          = 1'b0;
    request_frame = 0;
    frozen_frame  = -1;
    frozen_word   = 16'h0000;
    #1;
    random_state  = seed ^ (32'h0100_0193 * (LANE + 1));

    // Stimulus frames
    for (frame = 0; frame < MAX_FRAMES; frame++) begin
      start_ps = frame_start(frame);
      if (start_ps < $realtime) continue;
      #(start_ps - $realtime);

      sent = word;
      request_frame = frame + 1;

      // Fault injection
      if (mode != MODE_ONE_IN_FOUR) frozen_frame = -1;
      case (mode)
        MODE_NOISE: begin
          for (int b = 0; b < 16; b++) sent[b] = next_random_bit(32'h8000_0000);
        end
        MODE_STUCK_LOW:  sent = 16'h0000;
        MODE_STUCK_HIGH: sent = 16'hFFFF;
        MODE_ONE_IN_FOUR: begin
          if (frozen_frame < 0) begin
            frozen_frame = frame;
            frozen_word  = word;
          end
          sent = frozen_word;
        end
        default: ;
      endcase
      if (error_threshold != 0)
        for (int b = 0; b < 16; b++)
          if (next_random_bit(error_threshold)) sent[b] = ~sent[b];
      if (sent != word) corrupted_lanes[frame][LANE] = 1'b1;

      // Serialization, most significant bit first
      bit_ps = (frame_start(frame + 1) - start_ps) / 16.0;
      for (int b = 15; b >= 0; b--) begin
        lane = sent[b];
        if (b > 0) #(start_ps + (16 - b) * bit_ps - $realtime);
      end
    end
  end

endmodule
