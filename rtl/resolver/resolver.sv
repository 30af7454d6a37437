// ============================================================================
// resolver.sv  Candidate resolution, multiplicity and decision write
// ============================================================================

module resolver
  import l1t_pkg::*;
  import road_geometry_pkg::*;
  import resolver_pkg::*;
(
  input  logic                                                      clk_core,
  input  logic                                                      rst_core,

  // Unit bundles, one band per core cycle
  input  logic [NUM_UNITS-1:0]                                      bundle_valid,
  input  frame_number_t                                             bundle_frame,
  input  logic [1:0]                                                bundle_band,
  input  logic [NUM_UNITS-1:0][BAND_ROWS-1:0][UNIT_COLUMNS-1:0]     bundle_peak,
  input  logic [NUM_UNITS-1:0][NUM_LAYERS-1:0][MAX_WINDOW_WIDTH-1:0] bundle_window,
  input  logic [NUM_UNITS-1:0][NUM_LAYERS-1:0][6:0]                 bundle_origin,
  input  logic [NUM_UNITS-1:0][NUM_LAYERS-1:0][BAND_ROWS-1:0][1:0][2:0] bundle_mask,
  input  logic [NUM_UNITS-1:0]                                      bundle_links_masked,

  input  logic                                                      readout_busy,

  // Sharing threshold commit
  input  logic                                                      commit_toggle,
  input  frame_number_t                                             commit_frame,
  input  logic [2:0]                                                shadow_sharing,
  output logic                                                      commit_done_toggle,

  // Output slot buffer write
  output logic                                                      slot_write_enable,
  output logic [2:0]                                                slot_write_index,
  output frame_number_t                                             slot_write_tag,
  output logic [NUM_OUTPUT_LANES*14-1:0]                            slot_write_data
);

  // Cycle numbers below count from the core cycle that presents band 0.
  localparam int KEEP_STAGES = 11;

  typedef struct packed {
    logic          complete;
    frame_number_t frame;
    logic          links_masked;
    logic          overflow;
  } frame_info_t;

  // ==========================================================================
  // Extraction (cycles 0 to 5)
  // ==========================================================================

  candidate_t [PLACES-1:0] place_record;
  logic [PLACES-1:0]       place_valid;
  logic [NUM_UNITS-1:0]    unit_overflow;

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    candidate_extractor #(.UNIT(u)) extractor (
      .clk_core      (clk_core),
      .rst_core      (rst_core),
      .bundle_valid  (bundle_valid[u]),
      .bundle_band   (bundle_band),
      .bundle_peak   (bundle_peak[u]),
      .bundle_window (bundle_window[u]),
      .bundle_origin (bundle_origin[u]),
      .bundle_mask   (bundle_mask[u]),
      .place_record  (place_record[2*u +: 2]),
      .place_valid   (place_valid[2*u +: 2]),
      .overflow      (unit_overflow[u])
    );
  end

  // ---------------------------------------------------------------- frame tracking
  // The three delay stages match the scan, quota and select registers of the extractors.
  logic [2:0]               track_valid;
  logic [2:0][1:0]          track_band;
  frame_number_t [2:0]      track_frame;
  logic [2:0]               track_links_masked;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) track_valid <= '0;
    else          track_valid <= {track_valid[1:0], &bundle_valid};

  always_ff @(posedge clk_core) begin
    track_band         <= {track_band[1:0], bundle_band};
    track_frame        <= {track_frame[1:0], bundle_frame};
    track_links_masked <= {track_links_masked[1:0], |bundle_links_masked};
  end

  logic          gather_ok;
  logic [1:0]    gather_band;
  frame_number_t gather_frame;
  logic          gather_links_masked;
  logic          records_ready;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      gather_ok     <= 1'b0;
      gather_band   <= 2'd0;
      records_ready <= 1'b0;
    end else begin
      records_ready <= track_valid[2] && track_band[2] == 2'd2;
      if (track_valid[2]) gather_band <= track_band[2];
      if (track_band[2] == 2'd0)
        gather_ok <= track_valid[2];
      else
        gather_ok <= gather_ok && track_valid[2] && track_band[2] == gather_band + 2'd1 &&
                     track_frame[2] == gather_frame;
    end

  always_ff @(posedge clk_core) begin
    if (track_band[2] == 2'd0) begin
      gather_frame        <= track_frame[2];
      gather_links_masked <= track_links_masked[2];
    end else begin
      gather_links_masked <= gather_links_masked | track_links_masked[2];
    end
  end

  // ==========================================================================
  // Sharing threshold
  // ==========================================================================

  // The commit state is outside the core reset, so a commit pending across a
  // core reset completes at the first complete frame at or after its frame F.
  (* async_reg = "true" *) logic [1:0] commit_sync;
  logic [2:0] active_sharing;
  logic       commit_due;
  logic [2:0] frame_sharing;

  // Configuration values
  initial begin
    commit_sync        = '0;
    active_sharing     = 3'd2;
    commit_done_toggle = 1'b0;
  end

  always_ff @(posedge clk_core)
    commit_sync <= {commit_sync[0], commit_toggle};

  assign commit_due    = commit_sync[1] != commit_done_toggle && $signed(gather_frame - commit_frame) >= 0;
  assign frame_sharing = commit_due ? shadow_sharing : active_sharing;

  always_ff @(posedge clk_core)
    if (records_ready && gather_ok && commit_due) begin
      active_sharing     <= shadow_sharing;
      commit_done_toggle <= ~commit_done_toggle;
    end

  // ==========================================================================
  // Frame banks
  // ==========================================================================

  // Bank k is loaded at the end of cycle 6 + 3 k and holds a frame for the three cycles after.
  localparam int BANKS = 7;
  localparam int WORD_BANK = 5;

  localparam int SELECT_START = 5 + KEEP_STAGES;
  localparam int WRITE_PULSE  = SELECT_START + 3;

  logic [WRITE_PULSE:0] pulse;

  assign pulse[0] = records_ready;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) pulse[WRITE_PULSE:1] <= '0;
    else          pulse[WRITE_PULSE:1] <= pulse[WRITE_PULSE-1:0];

  frame_info_t             info      [BANKS];
  road_word_t [PLACES-1:0] word_bank [WORD_BANK+1];
  road_word_t [PLACES-1:0] word_late;
  logic [PLACES-1:0]       bank_valid    [2];
  logic [PLACES-1:0][1:0]  bank_strength [2];
  logic [2:0]              bank_sharing  [2];

  always_ff @(posedge clk_core) begin
    if (pulse[0]) begin
      info[0].complete     <= gather_ok;
      info[0].frame        <= gather_frame;
      info[0].links_masked <= gather_links_masked;
      info[0].overflow     <= |unit_overflow;
      bank_sharing[0]      <= frame_sharing;
      for (int place = 0; place < PLACES; place++) begin
        word_bank[0][place]     <= {place_record[place].column, place_record[place].row};
        bank_strength[0][place] <= strength_of(place_record[place].layer);
      end
      bank_valid[0] <= place_valid;
    end

    if (pulse[3]) begin
      bank_valid[1]    <= bank_valid[0];
      bank_strength[1] <= bank_strength[0];
      bank_sharing[1]  <= bank_sharing[0];
    end

    for (int k = 1; k < BANKS; k++)
      if (pulse[3*k])
        info[k] <= info[k-1];

    for (int k = 1; k <= WORD_BANK; k++)
      if (pulse[3*k])
        word_bank[k] <= word_bank[k-1];

    word_late <= word_bank[WORD_BANK];
  end

  // ==========================================================================
  // Duplicates (cycles 6 to 10)
  // ==========================================================================

  layer_record_t [PLACES-1:0][NUM_LAYERS-1:0] place_layers;
  logic                                       duplicate_valid;
  logic [PAIRS-1:0]                           duplicate;

  for (genvar place = 0; place < PLACES; place++) begin : g_layers
    assign place_layers[place] = place_record[place].layer;
  end

  duplicate_tester duplicates (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .load            (pulse[0]),
    .layers          (place_layers),
    .sharing         (bank_sharing[1]),
    .duplicate_valid (duplicate_valid),
    .duplicate       (duplicate)
  );

  // ==========================================================================
  // Keep and road words (cycles 11 to 25)
  // ==========================================================================

  logic [LEVELS-1:0][PLACES-1:0] kept_at_level;
  logic [4:0]                    multiplicity;
  road_word_t [2:0]              road_word;

  keep_chain #(.STAGES(KEEP_STAGES)) keeper (
    .clk_core        (clk_core),
    .candidate_valid (bank_valid[1] & {PLACES{duplicate_valid}}),
    .strength        (bank_strength[1]),
    .duplicate       (duplicate),
    .kept_at_level   (kept_at_level)
  );

  road_word_selector selector (
    .clk_core      (clk_core),
    .start         (pulse[SELECT_START]),
    .kept_at_level (kept_at_level),
    .place_word    (word_late),
    .multiplicity  (multiplicity),
    .road_word     (road_word)
  );

  // ==========================================================================
  // Decision write (cycle 26)
  // ==========================================================================

  lane0_t     lane0;
  logic [1:0] capped;

  assign capped = (multiplicity >= 5'd3) ? 2'd3 : multiplicity[1:0];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) slot_write_enable <= 1'b0;
    else          slot_write_enable <= pulse[WRITE_PULSE] && info[BANKS-1].complete;

  always_ff @(posedge clk_core)
    if (pulse[WRITE_PULSE]) begin
      lane0.multiplicity <= multiplicity;
      lane0.saturating   <= capped;
      lane0.overflow     <= info[BANKS-1].overflow;
      lane0.links_masked <= info[BANKS-1].links_masked;
      lane0.readout_busy <= readout_busy;
      lane0.valid        <= 1'b1;
      lane0.road_count   <= {1'b0, capped};
      slot_write_index   <= info[BANKS-1].frame[2:0];
      slot_write_tag     <= info[BANKS-1].frame + frame_number_t'(LATENCY_FRAMES);
    end

  assign slot_write_data = {road_word[2], road_word[1], road_word[0], lane0};

endmodule
