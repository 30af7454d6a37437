// ============================================================================
// tb_loopback.sv  Lane driver, decoder and checker on ideal lanes
// ============================================================================

`timescale 1ps / 1fs

module tb_loopback;

  import tb_pkg::*;

  localparam real ORIGIN_PS = 100.0 * REFERENCE_PS;

  logic [55:0] expected [MAX_FRAMES];
  logic [15:0] lane_words [MAX_FRAMES][4];

  string directory;
  string device;
  int    preamble;
  int    frames;
  int    stimulus_frames;
  int    late_frames;
  int    invalid_frame;
  real   offset_frames;
  int    request_frame [4];
  logic  output_lane [4];
  logic [3:0] lanes;

  // ---------------------------------------------------------------- ideal lanes
  // Lane words are sent as if by a device with the specified latency, from
  // the expectation of +device=<directory>. Plusargs can delay them by whole
  // frames or spoil one decision.
  for (genvar k = 0; k < 4; k++) begin : lane
    serial_lane_driver #(.LANE(k)) driver (
      .origin_ps           (ORIGIN_PS + offset_frames * FRAME_PS),
      .skew_ps             (0.0),
      .drift_amplitude_ps  (0.0),
      .drift_period_frames (0.0),
      .error_threshold     (0),
      .mode                (MODE_NORMAL),
      .seed                (1),
      .request_frame       (request_frame[k]),
      .word                (lane_words[request_frame[k] % MAX_FRAMES][k]),
      .lane                (output_lane[k])
    );
    assign lanes[k] = output_lane[k];
  end

  decision_checker decisions (
    .output_lane (lanes)
  );

  task automatic read_settings(input string path);
    int     handle;
    string  key;
    longint value;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%s %d\n", key, value) == 2)
      case (key)
        "preamble": preamble        = int'(value);
        "frames":   frames          = int'(value);
        "stimulus": stimulus_frames = int'(value);
        default: ;
      endcase
    $fclose(handle);
  endtask

  initial begin
    logic [55:0] decision;
    int          source;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("scenario=%s", directory)) $fatal(1, "no +scenario=<directory> given");
    if (!$value$plusargs("late_frames=%d", late_frames)) late_frames = 0;
    if (!$value$plusargs("invalid_frame=%d", invalid_frame)) invalid_frame = -MAX_FRAMES;
    offset_frames = 1.25;
    if (!$value$plusargs("device=%s", device)) device = directory;
    read_settings({directory, "/settings.txt"});
    $readmemh({device, "/expected.hex"}, expected, 0, frames - 1);
    for (int s = 0; s < MAX_FRAMES; s++) corrupted_lanes[s] = 32'd0;

    // Board frame m = s - preamble carries the decision of m - 16
    for (int s = 0; s < stimulus_frames; s++) begin
      source   = s - preamble - LATENCY - late_frames;
      decision = (source >= 0 && source < frames)
               ? expected[source] : {NO_DECISION_LANE0, EMPTY_ROAD, EMPTY_ROAD, EMPTY_ROAD};
      if (source == invalid_frame) decision[55:42] = 14'h0010;
      for (int k = 0; k < 4; k++)
        lane_words[s][k] = frame_word(decision[55 - 14 * k -: 14], 2'(s));
    end

    decisions.load(directory, ORIGIN_PS, preamble, frames);
    #(ORIGIN_PS + (stimulus_frames - 1) * FRAME_PS);
    decisions.finish(0, frames - 1);
    if (decisions.failures == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
