// ============================================================================
// road_mapper_unit.sv  Band windows, layer votes and road strength
// ============================================================================

module road_mapper_unit
  import l1t_pkg::NUM_LAYERS, l1t_pkg::NUM_BANDS, l1t_pkg::NUM_ROWS, l1t_pkg::BAND_ROWS;
  import l1t_pkg::UNIT_COLUMNS, l1t_pkg::RING_SIZE;
  import road_geometry_pkg::WINDOW_WIDTH, road_geometry_pkg::MAX_WINDOW_WIDTH;
  import road_geometry_pkg::BAND_SHIFT, road_geometry_pkg::REL_OFFSET;
  import default_tables_pkg::DEFAULT_WINDOW_MASK, default_tables_pkg::DEFAULT_FINE_SHIFT;
  import default_tables_pkg::DEFAULT_THRESHOLD;
#(
  parameter int UNIT = 0
) (
  input  logic                                 clk_core,
  input  logic                                 rst_core,

  input  logic [4:0][79:0]                     ring,
  input  logic [31:0]                          ring_frame,
  input  logic                                 ring_valid,
  input  logic                                 ring_links_masked,

  input  logic                                 commit_toggle,
  input  logic [31:0]                          commit_frame,
  input  logic [4:0][33:0][1:0][2:0]           shadow_window_mask,
  input  logic [4:0][2:0][1:0]                 shadow_fine_shift,
  input  logic [2:0]                           shadow_threshold,

  output logic [11:0][19:0][1:0]               strength,
  output logic [1:0]                           strength_threshold,
  output logic                                 strength_valid,
  output logic [31:0]                          strength_frame,
  output logic [1:0]                           strength_band,
  output logic                                 strength_links_masked,

  output logic [4:0][MAX_WINDOW_WIDTH-1:0]     bundle_window,
  output logic [4:0][6:0]                      bundle_origin,
  output logic [4:0][11:0][1:0][2:0]           bundle_mask
);

  // ---------------------------------------------------------------- window geometry
  typedef int layer_table_t [NUM_LAYERS];

  function automatic layer_table_t lowest_shift();
    layer_table_t low;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      low[l] = BAND_SHIFT[l][0];
      for (int b = 1; b < NUM_BANDS; b++)
        if (BAND_SHIFT[l][b] < low[l])
          low[l] = BAND_SHIFT[l][b];
    end
    return low;
  endfunction

  // Local copy spans every band window plus one chip either side for r.
  function automatic layer_table_t local_widths();
    layer_table_t width;
    for (int l = 0; l < NUM_LAYERS; l++) begin
      width[l] = WINDOW_WIDTH[l] + 2;
      for (int b = 0; b < NUM_BANDS; b++)
        if (BAND_SHIFT[l][b] - lowest_shift()[l] + WINDOW_WIDTH[l] + 2 > width[l])
          width[l] = BAND_SHIFT[l][b] - lowest_shift()[l] + WINDOW_WIDTH[l] + 2;
    end
    return width;
  endfunction

  localparam layer_table_t  SHIFT_LOW   = lowest_shift();
  localparam layer_table_t  LOCAL_WIDTH = local_widths();

  // ---------------------------------------------------------------- commit
  logic load_tables;
  logic load_threshold;

  commit_tracker commit (
    .clk_core      (clk_core),
    .commit_toggle (commit_toggle),
    .commit_frame  (commit_frame),
    .frame_start   (ring_valid),
    .frame         (ring_frame),
    .load          (load_tables)
  );

  always_ff @(posedge clk_core)
    load_threshold <= load_tables;

  // ---------------------------------------------------------------- active tables
  // Active tables are outside the core reset and start from the defaults.
  logic [4:0][33:0][1:0][2:0] window_mask;
  logic [4:0][2:0][1:0]       fine_shift;
  logic [1:0]                 threshold_code;

  initial begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      for (int k = 0; k < NUM_ROWS; k++)
        for (int q = 0; q < 2; q++)
          window_mask[l][k][q] = DEFAULT_WINDOW_MASK[UNIT][l][k][q];
      for (int b = 0; b < NUM_BANDS; b++)
        fine_shift[l][b] = DEFAULT_FINE_SHIFT[UNIT][l][b];
    end
    threshold_code = 2'(DEFAULT_THRESHOLD - 3'd2);
    load_threshold = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (load_tables) begin
      window_mask <= shadow_window_mask;
      fine_shift  <= shadow_fine_shift;
    end
  end

  // The threshold switches one cycle after the masks, when band 0 of the
  // committed frame reaches the vote stage. It is held as T - 2 and goes
  // with the strength to the peak finder, where s >= T - 2 equals n >= T for
  // the legal values 3 to 5.
  always_ff @(posedge clk_core)
    if (load_threshold)
      threshold_code <= 2'(shadow_threshold - 3'd2);

  // ---------------------------------------------------------------- band sequence
  logic [31:0] sequence_frame;
  logic        sequence_links_masked;
  logic [1:0]  sequence_band;
  logic        sequence_valid;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      sequence_band  <= 2'd0;
      sequence_valid <= 1'b0;
    end else if (ring_valid) begin
      sequence_band  <= 2'd0;
      sequence_valid <= 1'b1;
    end else if (sequence_band == 2'd2) begin
      sequence_valid <= 1'b0;
    end else begin
      sequence_band <= sequence_band + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ring_valid) begin
      sequence_frame        <= ring_frame;
      sequence_links_masked <= ring_links_masked;
    end
  end

  // ---------------------------------------------------------------- windows
  // Every group of four rows reads its own window copy, to cut the fan-out
  // of each window bit from about seventy slots to about twenty.
  localparam int ROW_GROUPS = 3;

  logic [4:0][MAX_WINDOW_WIDTH-1:0]                  window_next;
  logic [ROW_GROUPS-1:0][4:0][MAX_WINDOW_WIDTH-1:0]  window_copy;
  logic [4:0][6:0]                                   origin;

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_row_group
    replica_register #(.WIDTH(NUM_LAYERS * MAX_WINDOW_WIDTH)) copy (
      .clk    (clk_core),
      .enable (1'b1),
      .d      (window_next),
      .q      (window_copy[g])
    );
  end

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
    localparam int WIDTH = WINDOW_WIDTH[l];
    localparam int BASE  = UNIT_COLUMNS / 2 * UNIT + 2 * RING_SIZE;
    localparam int FIRST = BASE + SHIFT_LOW[l] - 1;

    // Neighbouring units hold the same ring bits, so each unit's copy sits in
    // its own replica register, which synthesis keeps apart.
    logic [LOCAL_WIDTH[l]-1:0] ring_slice;
    logic [LOCAL_WIDTH[l]-1:0] local_ring;

    always_comb
      for (int i = 0; i < LOCAL_WIDTH[l]; i++)
        ring_slice[i] = ring[l][(FIRST + i) % RING_SIZE];

    replica_register #(.WIDTH(LOCAL_WIDTH[l])) ring_copy (
      .clk    (clk_core),
      .enable (ring_valid),
      .d      (ring_slice),
      .q      (local_ring)
    );

    // band select
    logic [WIDTH+1:0] banded;
    logic [1:0]       fine;

    always_comb begin
      banded = '0;
      for (int b = 0; b < NUM_BANDS; b++)
        if (int'(sequence_band) == b)
          banded = local_ring[BAND_SHIFT[l][b] - SHIFT_LOW[l] +: WIDTH + 2];
      fine = fine_shift[l][sequence_band];
    end

    // fine shift
    logic [WIDTH-1:0] shifted;

    always_comb
      case (fine)
        2'b01:   shifted = banded[WIDTH+1:2];
        2'b11:   shifted = banded[WIDTH-1:0];
        default: shifted = banded[WIDTH:1];
      endcase

    assign window_next[l] = MAX_WINDOW_WIDTH'(shifted);

    always_ff @(posedge clk_core) begin
      origin[l] <= '0;
      for (int b = 0; b < NUM_BANDS; b++)
        if (int'(sequence_band) == b)
          case (fine)
            2'b01:   origin[l] <= 7'((BASE + BAND_SHIFT[l][b] + 1) % RING_SIZE);
            2'b11:   origin[l] <= 7'((BASE + BAND_SHIFT[l][b] - 1) % RING_SIZE);
            default: origin[l] <= 7'((BASE + BAND_SHIFT[l][b]) % RING_SIZE);
          endcase
    end
  end

  // ---------------------------------------------------------------- band masks
  // Rows 34 and 35 do not exist, so their masks read 0 and they never vote.
  logic [4:0][11:0][1:0][2:0] mask;
  logic [31:0]                window_frame;
  logic [1:0]                 window_band;
  logic                       window_valid;
  logic                       window_links_masked;

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < NUM_LAYERS; l++)
      for (int kr = 0; kr < BAND_ROWS; kr++)
        for (int q = 0; q < 2; q++) begin
          mask[l][kr][q] <= '0;
          for (int b = 0; b < NUM_BANDS; b++)
            if (int'(sequence_band) == b && BAND_ROWS * b + kr < NUM_ROWS)
              mask[l][kr][q] <= window_mask[l][BAND_ROWS * b + kr][q];
        end
    window_frame        <= sequence_frame;
    window_band         <= sequence_band;
    window_links_masked <= sequence_links_masked;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      window_valid <= 1'b0;
    else
      window_valid <= sequence_valid;
  end

  // ---------------------------------------------------------------- votes and strength
  logic [11:0][19:0][1:0] road_strength;

  for (genvar kr = 0; kr < BAND_ROWS; kr++) begin : g_row
    for (genvar cc = 0; cc < UNIT_COLUMNS; cc++) begin : g_column
      logic [4:0][2:0] candidates;
      logic [4:0][2:0] candidate_mask;

      for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
        assign candidates[l]     = window_copy[kr / 4][l][cc / 2 + REL_OFFSET[l][kr][cc % 2] +: 3];
        assign candidate_mask[l] = mask[l][kr][cc % 2];
      end

      road_vote_slot slot (
        .window   (candidates),
        .mask     (candidate_mask),
        .strength (road_strength[kr][cc])
      );
    end
  end

  always_ff @(posedge clk_core) begin
    strength              <= road_strength;
    strength_threshold    <= threshold_code;
    strength_frame        <= window_frame;
    strength_band         <= window_band;
    strength_links_masked <= window_links_masked;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      strength_valid <= 1'b0;
    else
      strength_valid <= window_valid;
  end

  // ---------------------------------------------------------------- bundle alignment
  // Window, origin and mask wait three cycles for the peak finder's result.
  logic [2:0][4:0][MAX_WINDOW_WIDTH-1:0] window_delay;
  logic [2:0][4:0][6:0]                  origin_delay;
  logic [2:0][4:0][11:0][1:0][2:0]       mask_delay;

  always_ff @(posedge clk_core) begin
    window_delay <= {window_delay[1:0], window_copy[0]};
    origin_delay <= {origin_delay[1:0], origin};
    mask_delay   <= {mask_delay[1:0], mask};
  end

  assign bundle_window = window_delay[2];
  assign bundle_origin = origin_delay[2];
  assign bundle_mask   = mask_delay[2];

endmodule
