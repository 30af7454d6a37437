// ============================================================================
// monitor_dev_tb.sv  Rate counter, spy and playback testbench
// ============================================================================

`timescale 1ps / 1ps

module monitor_dev_tb;

  import monitor_pkg::*;

  localparam int LINKS        = 30;
  localparam int LIVE_FRAMES  = 600;
  localparam int FIRST_FRAME  = 32'hFFFF_FC00;
  localparam int CORE_HALF    = 5249;
  localparam int CONTROL_HALF = 7874;
  localparam int RATE_PORT    = 0;
  localparam int PLAY_PORT    = 1;
  localparam int SPY_PORT     = 2;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [449:0] live [LIVE_FRAMES];
  logic [55:0]  live_lanes [LIVE_FRAMES];
  logic [461:0] pattern [RECORD_FRAMES];
  logic [55:0]  pattern_lanes [RECORD_FRAMES];
  int           pattern_length;
  int           dump;
  string        stimulus;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus");
    $readmemh({stimulus, "/live.hex"}, live);
    $readmemh({stimulus, "/live_lanes.hex"}, live_lanes);
    $readmemh({stimulus, "/pattern.hex"}, pattern);
    $readmemh({stimulus, "/pattern_lanes.hex"}, pattern_lanes);
    if (!$value$plusargs("pattern_length=%d", pattern_length)) pattern_length = 5;
    dump = $fopen({stimulus, "/dump.txt"}, "w");
  end

  function automatic int live_index(input logic [31:0] frame);
    return int'((frame - 32'(FIRST_FRAME)) % 32'(LIVE_FRAMES));
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core    = 1'b0;
  logic clk_control = 1'b0;
  logic rst_core    = 1'b1;
  logic rst_control = 1'b1;

  always #(CORE_HALF)    clk_core    = !clk_core;
  always #(CONTROL_HALF) clk_control = !clk_control;

  // ==========================================================================
  // Core frames
  // ==========================================================================

  // The frame and band run on without reset, as the core frame timer would
  // after it has started, and the running flag follows the core reset.
  logic [31:0] core_frame = 32'(FIRST_FRAME);
  logic [1:0]  core_band  = 2'd0;
  logic        core_running;

  always_ff @(posedge clk_core) begin
    core_band <= core_band == 2'd2 ? 2'd0 : core_band + 2'd1;
    if (core_band == 2'd2)
      core_frame <= core_frame + 32'd1;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)               core_running <= 1'b0;
    else if (core_band == 2'd2) core_running <= 1'b1;

  // ---------------------------------------------------------------- live slots
  // Data frame n is written into slot n mod 4 in core frame n, and the lock
  // flags of frame n are set at the end of band 0 of core frame n + 1, so
  // that the two synchronizer stages hand them to the slot read of frame n.
  logic [LINKS-1:0][3:0][13:0] live_slots;
  logic [LINKS-1:0]            live_locked;

  always_ff @(posedge clk_core) begin
    if (core_band == 2'd0) begin
      for (int n = 0; n < LINKS; n++)
        live_slots[n][core_frame[1:0]] <= live[live_index(core_frame)][14 * n +: 14];
      live_locked <= live[live_index(core_frame - 32'd1)][449:420];
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                     play_active;
  logic                     play_force_locked;
  logic [LINKS-1:0][13:0]   play_payload;
  logic [LINKS-1:0][13:0]   tap_payload;
  logic [LINKS-1:0]         tap_locked;
  logic                     tap_write;
  logic [31:0]              tap_frame;

  // The switch is the image's: the played word replaces the slot in the
  // ring assembly's slot read, whose register after it is the payload tap.
  logic [4:0][79:0] ring;
  logic [31:0]      ring_frame;
  logic             ring_valid;
  logic             ring_links_masked;

  ring_builder rings (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .frame               (core_frame),
    .band                (core_band),
    .running             (core_running),
    .slot_payload        (live_slots),
    .link_locked         (live_locked),
    .last_slot_gray      ('0),
    .play_active         (play_active),
    .play_force_locked   (play_force_locked),
    .play_payload        (play_payload),
    .commit_toggle       (1'b0),
    .commit_frame        (32'h0),
    .shadow_link_map     ('0),
    .shadow_permutation  ('0),
    .shadow_ring_address ('0),
    .shadow_chip_mask    ('0),
    .ring                (ring),
    .ring_frame          (ring_frame),
    .ring_valid          (ring_valid),
    .links_masked        (ring_links_masked),
    .slot_age            (),
    .tap_write           (tap_write),
    .tap_payload         (tap_payload),
    .tap_locked          (tap_locked)
  );

  assign tap_frame = ring_frame;

  // ---------------------------------------------------------------- decisions
  // The decision of data frame n is written in core frame n + 10 with the
  // model's lanes for the payload the slot read took. It is formed in band
  // decision_band and written in the cycle after, and a new band takes
  // effect at the end of a frame, so no frame is skipped or repeated.
  logic [63:0]       played;
  logic [63:0][7:0]  played_position;
  logic              run_open;
  logic [31:0]       run_first;
  logic              decision_write;
  logic [31:0]       decision_output_frame;
  logic [3:0][13:0]  decision_payload;

  always_ff @(posedge clk_core) begin
    if (core_band == 2'd0) begin
      played[6'(core_frame - 32'd2)] <= play_active;
      if (play_active) begin
        played_position[6'(core_frame - 32'd2)] <= run_open ? 8'((core_frame - 32'd2 - run_first) % 32'(pattern_length)) : 8'd0;
        if (!run_open) run_first <= core_frame - 32'd2;
      end
      run_open <= play_active;
    end
  end

  logic [1:0] decision_band         = 2'd0;
  logic [1:0] decision_band_request = 2'd0;

  always_ff @(posedge clk_core)
    if (core_band == 2'd2) decision_band <= decision_band_request;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      decision_write <= 1'b0;
    end else begin
      decision_write <= core_running && core_band == decision_band && !resolver_quiet;
      if (core_band == decision_band) begin
        decision_output_frame <= core_frame - 32'd10 + 32'd16;
        decision_payload      <= played[6'(core_frame - 32'd10)]
                                   ? pattern_lanes[played_position[6'(core_frame - 32'd10)]]
                                   : live_lanes[live_index(core_frame - 32'd10)];
      end
    end
  end

  // After a core reset the decisions resume once the pipeline is full again.
  logic       resolver_quiet;
  logic [4:0] quiet_frames;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                                  quiet_frames <= 5'd12;
    else if (core_band == 2'd2 && quiet_frames != 0) quiet_frames <= quiet_frames - 5'd1;

  assign resolver_quiet = quiet_frames != 5'd0;

  // ---------------------------------------------------------------- accepts
  logic       accept_valid = 1'b0;
  logic [2:0] accept_type  = 3'd0;
  logic [9:0] accept_frame = 10'd0;

  // ---------------------------------------------------------------- tap phase
  // Core cycles since the first cycle of the payload tap, dumped with every
  // decision and accept so that the check sees which phases a trigger met.
  logic [1:0] tap_count = 2'd0;
  logic [1:0] tap_phase;

  assign tap_phase = tap_write ? 2'd0 : tap_count;

  always_ff @(posedge clk_core)
    tap_count <= tap_phase == 2'd2 ? 2'd0 : tap_phase + 2'd1;

  // ---------------------------------------------------------------- monitor
  logic [2:0]       reg_request_valid;
  logic [2:0]       reg_request_ready;
  logic [2:0]       reg_request_write;
  logic [2:0][15:0] reg_request_address;
  logic [2:0][31:0] reg_request_wdata;
  logic [2:0]       reg_response_valid;
  logic [2:0][31:0] reg_response_rdata;
  logic [2:0]       reg_response_error;

  logic [MONITOR_LINKS-1:0][13:0] wide_payload;
  logic [MONITOR_LINKS-1:0]       wide_locked;

  monitor_block #(.LINKS(LINKS)) dut (
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .core_frame            (core_frame),
    .core_band             (core_band),
    .core_running          (core_running),
    .link_write            (tap_write),
    .link_frame            (tap_frame),
    .link_payload          (tap_payload),
    .link_locked           (tap_locked),
    .decision_write        (decision_write),
    .decision_output_frame (decision_output_frame),
    .decision_payload      (decision_payload),
    .accept_valid          (accept_valid),
    .accept_type           (accept_type),
    .accept_frame          (accept_frame),
    .play_active           (play_active),
    .play_force_locked     (play_force_locked),
    .play_payload          (play_payload),
    .clk_control           (clk_control),
    .rst_control           (rst_control),
    .reg_request_valid     (reg_request_valid),
    .reg_request_ready     (reg_request_ready),
    .reg_request_write     (reg_request_write),
    .reg_request_address   (reg_request_address),
    .reg_request_wdata     (reg_request_wdata),
    .reg_response_valid    (reg_response_valid),
    .reg_response_rdata    (reg_response_rdata),
    .reg_response_error    (reg_response_error)
  );

  // ==========================================================================
  // Dump
  // ==========================================================================

  always_comb begin
    wide_payload = '0;
    wide_locked  = '0;
    for (int n = 0; n < LINKS; n++) begin
      wide_payload[n] = tap_payload[n];
      wide_locked[n]  = tap_locked[n];
    end
  end

  always @(posedge clk_core) begin
    if (ring_valid)
      $fdisplay(dump, "ring %08x %0d %0100x", ring_frame, ring_links_masked, ring);
    if (tap_write)
      $fdisplay(dump, "tap %08x %0116x %09x", tap_frame, wide_payload, wide_locked);
    if (core_band == 2'd0 && play_active)
      $fdisplay(dump, "play %08x", core_frame - 32'd2);
    if (decision_write)
      $fdisplay(dump, "decision %08x %014x %08x %0d", decision_output_frame - 32'd16, decision_payload,
                core_frame, tap_phase);
    if (accept_valid)
      $fdisplay(dump, "accept %08x %0d %03x %0d", core_frame, accept_type, accept_frame, tap_phase);
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  initial begin
    reg_request_valid   = '0;
    reg_request_write   = '0;
    reg_request_address = '0;
    reg_request_wdata   = '0;
  end

  int accesses;
  int failures;
  // A request is held until it is taken, and the response is awaited with a
  // time-out, so a port that hangs fails the run instead of stalling it.
  task automatic access(input int port, input bit write, input logic [15:0] address,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    logic [31:0] requested;
    int          cycles;
    bit          taken;
    bit          answered;

    // Ready and the response are sampled on the falling edge, where they
    // hold the value the next rising edge acts on.
    @(negedge clk_control);
    requested = core_frame;
    reg_request_valid[port]   = 1'b1;
    reg_request_write[port]   = write;
    reg_request_address[port] = address;
    reg_request_wdata[port]   = wdata;
    cycles = 0;
    forever begin
      taken = reg_request_ready[port] === 1'b1;
      @(posedge clk_control);
      cycles++;
      if (taken || cycles >= 4000) break;
      @(negedge clk_control);
    end
    #1;
    reg_request_valid[port] = 1'b0;
    cycles   = 0;
    answered = 1'b0;
    while (taken && !answered && !rst_control && cycles < 4000) begin
      @(negedge clk_control);
      answered = reg_response_valid[port] === 1'b1;
      cycles++;
    end
    accesses++;
    if (rst_control) begin
      rdata = 32'h0;
      error = 1'b1;
      $fdisplay(dump, "access %0d %0d %04x %08x %08x 2 %08x %08x", port, write, address, wdata,
                rdata, requested, core_frame);
      @(negedge rst_control);
      return;
    end else if (!answered) begin
      $display("FAIL port %0d address %04x: no response", port, address);
      failures++;
      rdata = 32'hDEAD_DEAD;
      error = 1'b1;
    end else begin
      rdata = reg_response_rdata[port];
      error = reg_response_error[port];
    end
    $fdisplay(dump, "access %0d %0d %04x %08x %08x %0d %08x %08x", port, write, address, wdata,
              rdata, error, requested, core_frame);
  endtask

  task automatic write_register(input int port, input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    access(port, 1'b1, address, wdata, rdata, error);
    if (error) begin
      $display("FAIL port %0d write %04x = %08x: status %02x", port, address, wdata, rdata[7:0]);
      failures++;
    end
  endtask

  task automatic read_register(input int port, input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    access(port, 1'b0, address, 32'h0, rdata, error);
  endtask

  task automatic mark(input string name);
    $fdisplay(dump, "mark %s %08x", name, core_frame);
  endtask

  task automatic wait_frames(input int frames);
    repeat (3 * frames) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  // ---------------------------------------------------------------- rate counters
  // Reads of every chip are spread over the windows, and some are made just
  // after the window number has changed.
  task automatic rate_reads(input int reads, input int seed);
    logic [31:0] rdata;
    logic [31:0] status;
    int          link;
    int          chip;
    int          state;
    state = seed;
    for (int i = 0; i < reads; i++) begin
      state = state * 1103515245 + 12345;
      link  = int'(unsigned'(state) >> 8) % MONITOR_LINKS;
      chip  = int'(unsigned'(state) >> 20) % PAYLOAD_BITS;
      if (i % 16 == 0) begin
        read_register(RATE_PORT, RATE_STATUS, status);
        read_register(RATE_PORT, RATE_END, rdata);
        read_register(RATE_PORT, RATE_STATUS, rdata);
        if (i % 32 == 0) begin
          do read_register(RATE_PORT, RATE_STATUS, rdata);
          while (rdata == status && rdata[31]);
        end
      end
      read_register(RATE_PORT, RATE_BASE + 16'(16 * link + chip), rdata);
    end
  endtask

  // ---------------------------------------------------------------- spy
  task automatic spy_read_out();
    logic [31:0] status;
    logic [31:0] rdata;
    int          cycles;
    cycles = 0;
    do begin
      read_register(SPY_PORT, SPY_STATUS, status);
      cycles++;
    end while (status[1:0] != 2'd3 && cycles < 2000);
    read_register(SPY_PORT, SPY_LAST, rdata);
    read_register(SPY_PORT, SPY_CONFIG, rdata);
    for (int w = 0; w < 3 * RECORD_FRAMES; w++)
      for (int h = 0; h < 10; h++)
        read_register(SPY_PORT, SPY_BASE + 16'(16 * w + h), rdata);
    for (int f = 0; f < 256; f++)
      for (int h = 0; h < 4; h++)
        read_register(SPY_PORT, SPY_DECISIONS + 16'(4 * f + h), rdata);
  endtask

  // ---------------------------------------------------------------- spy phases
  // An arm write is served within about five frames, and the decisions that
  // can arrive meanwhile must stay at or below the limit, or the frame that
  // fires would depend on when the arm took effect. Their highest
  // multiplicity must reach peak, so that the spy can be armed among tracks.
  function automatic bit quiet_ahead(input logic [31:0] frame, input int limit, input int peak);
    int highest;
    highest = 0;
    for (int k = -11; k <= -2; k++)
      if (int'(live_lanes[live_index(frame + 32'(k))][13:9]) > highest)
        highest = int'(live_lanes[live_index(frame + 32'(k))][13:9]);
    return highest <= limit && highest >= peak;
  endfunction

  task automatic spy_multiplicity_phase(input int band, input int limit, input int peak, input int post);
    decision_band_request = 2'(band);
    write_register(SPY_PORT, SPY_CONFIG, {8'(post), 3'd0, 5'(limit), 8'h00, 5'd0, 3'b100});
    wait_frames(2);
    do @(negedge clk_core);
    while (!quiet_ahead(core_frame, limit, peak));
    write_register(SPY_PORT, SPY_CONTROL, 32'd1);
    spy_read_out();
  endtask

  // The accept signals change on the falling edge, so the accept of type 5
  // is seen in band accept_band exactly.
  task automatic spy_accept_phase(input int accept_band, input int post);
    write_register(SPY_PORT, SPY_CONFIG, {8'(post), 3'd0, 5'd0, 8'h20, 5'd0, 3'b010});
    write_register(SPY_PORT, SPY_CONTROL, 32'd1);
    wait_frames(60);
    @(negedge clk_core);
    accept_valid = 1'b1;
    accept_type  = 3'd2;
    accept_frame = 10'(core_frame - 32'd25);
    @(negedge clk_core);
    accept_valid = 1'b0;
    wait_frames(3);
    @(negedge clk_core iff core_band == 2'(accept_band));
    accept_valid = 1'b1;
    accept_type  = 3'd5;
    accept_frame = 10'(core_frame - 32'd25);
    @(negedge clk_core);
    accept_valid = 1'b0;
    spy_read_out();
  endtask

  // ---------------------------------------------------------------- playback
  task automatic load_pattern();
    for (int i = 0; i < pattern_length; i++)
      for (int n = 0; n < MONITOR_LINKS; n++)
        write_register(PLAY_PORT, PLAY_BASE + 16'(16 * (3 * i + n / CHUNK_LINKS) + n % CHUNK_LINKS),
                       {18'h0, pattern[i][14 * n +: 14]});
  endtask

  task automatic wait_play_idle();
    logic [31:0] status;
    int          cycles;
    cycles = 0;
    do begin
      read_register(PLAY_PORT, PLAY_STATUS, status);
      cycles++;
    end while (status[1:0] != 2'd0 && cycles < 2000);
  endtask

  logic [31:0] scratch;
  bit          scratch_error;
  int          phase_post [3] = '{10, 17, 30};

  // ---------------------------------------------------------------- side processes
  event start_reader;
  event start_core_reset;
  event start_control_reset;
  bit   reader_busy        = 1'b0;
  bit   core_reset_busy    = 1'b0;
  bit   control_reset_busy = 1'b0;

  initial forever begin
    @(start_reader);
    reader_busy = 1'b1;
    rate_reads(60, 51);
    reader_busy = 1'b0;
  end

  initial forever begin
    @(start_core_reset);
    core_reset_busy = 1'b1;
    wait_frames(5);
    @(posedge clk_core);
    rst_core = 1'b1;
    $fdisplay(dump, "event core_reset_assert %08x", core_frame);
    wait_frames(20);
    @(posedge clk_core);
    rst_core = 1'b0;
    $fdisplay(dump, "event core_reset_release %08x", core_frame);
    core_reset_busy = 1'b0;
  end

  initial forever begin
    @(start_control_reset);
    control_reset_busy = 1'b1;
    repeat (3) @(posedge clk_control);
    rst_control = 1'b1;
    repeat (4) @(posedge clk_control);
    rst_control = 1'b0;
    control_reset_busy = 1'b0;
  end

  initial begin
    accesses = 0;
    failures = 0;
    #1;
    repeat (20) @(posedge clk_core);

    // Control reset ends first, with an access in its first cycle, while
    // the core is still in reset.
    @(posedge clk_control);
    rst_control = 1'b0;
    mark("control_release");
    access(RATE_PORT, 1'b0, RATE_WINDOW, 32'h0, scratch, scratch_error);
    access(PLAY_PORT, 1'b0, PLAY_STATUS, 32'h0, scratch, scratch_error);
    access(SPY_PORT, 1'b0, SPY_STATUS, 32'h0, scratch, scratch_error);
    repeat (10) @(posedge clk_control);
    @(posedge clk_core);
    rst_core = 1'b0;
    mark("core_release");
    access(RATE_PORT, 1'b0, RATE_STATUS, 32'h0, scratch, scratch_error);
    access(SPY_PORT, 1'b0, SPY_STATUS, 32'h0, scratch, scratch_error);
    wait_frames(40);

    // Windows of 3 rounds, then of 1 and of 5 rounds
    mark("rate_window_3");
    write_register(RATE_PORT, RATE_WINDOW, 32'd3);
    rate_reads(300, 11);
    mark("rate_window_1");
    write_register(RATE_PORT, RATE_WINDOW, 32'd1);
    rate_reads(200, 23);
    mark("rate_window_5");
    write_register(RATE_PORT, RATE_WINDOW, 32'd5);
    rate_reads(200, 37);

    // Spy on a register command
    mark("spy_command");
    write_register(SPY_PORT, SPY_CONFIG, {8'd20, 3'd0, 5'd0, 8'h00, 5'd0, 3'b001});
    write_register(SPY_PORT, SPY_CONTROL, 32'd1);
    wait_frames(200);
    write_register(SPY_PORT, SPY_CONTROL, 32'd4);
    spy_read_out();

    // Spy on an accept of type 5, after one of type 2
    mark("spy_accept");
    write_register(SPY_PORT, SPY_CONFIG, {8'd30, 3'd0, 5'd0, 8'h20, 5'd0, 3'b010});
    write_register(SPY_PORT, SPY_CONTROL, 32'd1);
    wait_frames(300);
    @(posedge clk_core);
    accept_valid <= 1'b1;
    accept_type  <= 3'd2;
    accept_frame <= 10'(core_frame - 32'd90);
    @(posedge clk_core);
    accept_valid <= 1'b0;
    wait_frames(3);
    @(posedge clk_core);
    accept_valid <= 1'b1;
    accept_type  <= 3'd5;
    accept_frame <= 10'(core_frame - 32'd120);
    @(posedge clk_core);
    accept_valid <= 1'b0;
    spy_read_out();

    // Spy on a decision of multiplicity above 2
    mark("spy_multiplicity");
    write_register(SPY_PORT, SPY_CONFIG, {8'd10, 3'd0, 5'd2, 8'h00, 5'd0, 3'b100});
    write_register(SPY_PORT, SPY_CONTROL, 32'd1);
    spy_read_out();

    // Triggers in every phase against the payload tap, at limit 1 from a
    // stretch without tracks and at limit 2 among tracks
    for (int band = 0; band < 3; band++) begin
      mark($sformatf("spy_phase_multiplicity_1_%0d", band));
      spy_multiplicity_phase(band, 1, 0, phase_post[band]);
      mark($sformatf("spy_phase_multiplicity_2_%0d", band));
      spy_multiplicity_phase(band, 2, 2, phase_post[(band + 1) % 3]);
      mark($sformatf("spy_phase_accept_%0d", band));
      spy_accept_phase(band, phase_post[(band + 2) % 3]);
    end
    decision_band_request = 2'd0;
    wait_frames(2);

    // Playback of a counted pattern, recorded by the spy and counted
    mark("play_count");
    write_register(RATE_PORT, RATE_WINDOW, 32'd2);
    load_pattern();
    write_register(PLAY_PORT, PLAY_CONFIG, {16'd12, 8'd0, 8'(pattern_length)});
    write_register(SPY_PORT, SPY_CONFIG, {8'd60, 3'd0, 5'd0, 8'h00, 5'd0, 3'b001});
    write_register(SPY_PORT, SPY_CONTROL, 32'd1);
    write_register(PLAY_PORT, PLAY_START, core_frame + 32'd60);
    -> start_reader;
    wait_play_idle();
    wait (!reader_busy);
    read_register(PLAY_PORT, PLAY_START, scratch);
    read_register(PLAY_PORT, PLAY_STATUS, scratch);
    write_register(SPY_PORT, SPY_CONTROL, 32'd4);
    spy_read_out();

    // Playback in a loop, started from a frame already passed, then stopped
    mark("play_loop");
    write_register(PLAY_PORT, PLAY_CONFIG, {16'd0, 8'd0, 8'(pattern_length)});
    write_register(PLAY_PORT, PLAY_START, core_frame - 32'd10);
    wait_frames(37);
    write_register(PLAY_PORT, PLAY_STOP, 32'd1);
    wait_play_idle();
    read_register(PLAY_PORT, PLAY_START, scratch);
    read_register(PLAY_PORT, PLAY_STATUS, scratch);
    rate_reads(80, 61);

    // Core reset in mid-traffic with reads in flight, and an access in the
    // first cycle after it ends
    mark("core_reset");
    -> start_core_reset;
    rate_reads(6, 71);
    wait (!core_reset_busy);
    access(RATE_PORT, 1'b0, RATE_STATUS, 32'h0, scratch, scratch_error);
    rate_reads(120, 83);

    // Control reset in mid-access, and an access in its first cycle after
    mark("control_reset");
    -> start_control_reset;
    access(RATE_PORT, 1'b0, RATE_BASE + 16'h0105, 32'h0, scratch, scratch_error);
    wait (!control_reset_busy);
    access(RATE_PORT, 1'b0, RATE_BASE + 16'h0106, 32'h0, scratch, scratch_error);
    access(SPY_PORT, 1'b0, SPY_STATUS, 32'h0, scratch, scratch_error);
    access(PLAY_PORT, 1'b0, PLAY_STATUS, 32'h0, scratch, scratch_error);
    rate_reads(60, 97);

    // Refusals
    mark("refusals");
    access(RATE_PORT, 1'b1, RATE_BASE, 32'h1, scratch, scratch_error);
    access(RATE_PORT, 1'b1, RATE_WINDOW, 32'h0, scratch, scratch_error);
    access(RATE_PORT, 1'b0, RATE_BASE + 16'h000E, 32'h0, scratch, scratch_error);
    access(RATE_PORT, 1'b0, 16'h3803, 32'h0, scratch, scratch_error);
    access(PLAY_PORT, 1'b0, PLAY_BASE, 32'h0, scratch, scratch_error);
    access(PLAY_PORT, 1'b1, PLAY_BASE, 32'h4000, scratch, scratch_error);
    access(PLAY_PORT, 1'b1, PLAY_CONFIG, 32'd171, scratch, scratch_error);
    access(SPY_PORT, 1'b1, SPY_CONTROL, 32'd3, scratch, scratch_error);
    access(SPY_PORT, 1'b1, SPY_CONTROL, 32'd1, scratch, scratch_error);
    access(SPY_PORT, 1'b0, SPY_BASE, 32'h0, scratch, scratch_error);
    access(SPY_PORT, 1'b1, SPY_CONFIG, 32'h0, scratch, scratch_error);
    mark("end");

    $fclose(dump);
    $display("%0d accesses, %0d failures", accesses, failures);
    if (failures != 0) $fatal(1, "bench failures");
    $finish;
  end

endmodule
