// ============================================================================
// candidate_extractor.sv  Per-unit peak collection and candidate records
// ============================================================================

module candidate_extractor
  import l1t_pkg::*;
  import road_geometry_pkg::*;
  import resolver_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                                        clk_core,
  input  logic                                        rst_core,

  input  logic                                        bundle_valid,
  input  logic [1:0]                                  bundle_band,
  input  logic [BAND_ROWS-1:0][UNIT_COLUMNS-1:0]      bundle_peak,
  input  logic [NUM_LAYERS-1:0][MAX_WINDOW_WIDTH-1:0] bundle_window,
  input  logic [NUM_LAYERS-1:0][6:0]                  bundle_origin,
  input  logic [NUM_LAYERS-1:0][BAND_ROWS-1:0][1:0][2:0] bundle_mask,

  output candidate_t [1:0]                            place_record,
  output logic [1:0]                                  place_valid,
  output logic                                        overflow
);

  typedef struct packed {
    logic [2:0] row_pair;
    logic [3:0] column_pair;
    logic       row_in_block;
    logic       column_in_block;
  } block_t;

  typedef struct packed {
    logic [1:0] count;
    block_t     first;
    block_t     second;
  } scan_t;

  localparam int SCAN_LEAVES = 64;
  localparam int SCAN_SPLIT  = 4;

  if (BLOCKS > SCAN_LEAVES) begin : g_scan_size
    $error("block scan is too small for %0d blocks", BLOCKS);
  end
  localparam int SCAN_DEPTH  = 6;

  // ==========================================================================
  // Block scan
  // ==========================================================================

  // Merge two scan results, the left one earlier in block order
  function automatic scan_t merge(input scan_t left, input scan_t right);
    scan_t result;
    result.count  = (left.count + right.count > 3) ? 2'd3 : left.count + right.count;
    result.first  = (left.count != 0) ? left.first : right.first;
    result.second = (left.count >= 2) ? left.second :
                    (left.count == 1) ? right.first : right.second;
    return result;
  endfunction

  logic [BLOCKS-1:0]      occupied;
  logic [BLOCKS-1:0][1:0] corner;
  scan_t                  scan_node [SCAN_DEPTH+1][SCAN_LEAVES];

  // A block takes its first peak in scan order
  always_comb
    for (int row_pair = 0; row_pair < ROW_PAIRS; row_pair++)
      for (int column_pair = 0; column_pair < COLUMN_PAIRS; column_pair++) begin
        occupied[row_pair*COLUMN_PAIRS+column_pair] =
          |{bundle_peak[2*row_pair][2*column_pair +: 2], bundle_peak[2*row_pair+1][2*column_pair +: 2]};
        corner[row_pair*COLUMN_PAIRS+column_pair] =
          {~(bundle_peak[2*row_pair][2*column_pair] | bundle_peak[2*row_pair][2*column_pair+1]),
           ~bundle_peak[2*row_pair][2*column_pair] &
           (bundle_peak[2*row_pair][2*column_pair+1] | ~bundle_peak[2*row_pair+1][2*column_pair])};
      end

  // The lower levels of the scan tree run in the band cycle, the upper ones
  // in the next cycle together with the quota.
  scan_t                                       split_node [SCAN_LEAVES >> SCAN_SPLIT];
  logic                                        split_valid;
  logic [1:0]                                  split_band;
  logic [NUM_LAYERS-1:0][MAX_WINDOW_WIDTH-1:0] split_window;
  logic [NUM_LAYERS-1:0][6:0]                  split_origin;
  logic [NUM_LAYERS-1:0][BAND_ROWS-1:0][1:0][2:0] split_mask;

  always_comb begin
    for (int leaf = 0; leaf < SCAN_LEAVES; leaf++) begin
      scan_node[0][leaf] = '0;
      if (leaf < BLOCKS) begin
        scan_node[0][leaf].count             = {1'b0, occupied[leaf]};
        scan_node[0][leaf].first.row_pair    = 3'(leaf / COLUMN_PAIRS);
        scan_node[0][leaf].first.column_pair = 4'(leaf % COLUMN_PAIRS);
        {scan_node[0][leaf].first.row_in_block, scan_node[0][leaf].first.column_in_block} = corner[leaf];
      end
    end

    for (int depth = 1; depth <= SCAN_DEPTH; depth++)
      for (int node = 0; node < SCAN_LEAVES; node++)
        if (depth == SCAN_SPLIT && node < (SCAN_LEAVES >> depth))
          scan_node[depth][node] = split_node[node];
        else if (node < (SCAN_LEAVES >> depth))
          scan_node[depth][node] = merge(scan_node[depth-1][2*node], scan_node[depth-1][2*node+1]);
        else
          scan_node[depth][node] = '0;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) split_valid <= 1'b0;
    else          split_valid <= bundle_valid;

  always_ff @(posedge clk_core) begin
    for (int node = 0; node < (SCAN_LEAVES >> SCAN_SPLIT); node++)
      split_node[node] <= merge(scan_node[SCAN_SPLIT-1][2*node], scan_node[SCAN_SPLIT-1][2*node+1]);
    split_band   <= bundle_band;
    split_window <= bundle_window;
    split_origin <= bundle_origin;
    split_mask   <= bundle_mask;
  end

  // ==========================================================================
  // Quota
  // ==========================================================================

  scan_t      scan;
  logic [1:0] taken;
  logic [1:0] taken_before;
  logic [2:0] taken_total;

  assign scan         = scan_node[SCAN_DEPTH][0];
  assign taken_before = (split_band == 2'd0) ? 2'd0 : taken;
  assign taken_total  = 3'(taken_before) + 3'(scan.count);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)          taken <= 2'd0;
    else if (split_valid) taken <= (taken_total >= 3'd2) ? 2'd2 : taken_total[1:0];

  // ---------------------------------------------------------------- unit-relative origin
  // The origin minus 10 u, taken modulo 80 into -40 to 39
  function automatic logic [6:0] relative_origin(input logic [6:0] origin);
    logic signed [7:0] offset;
    offset = 8'(origin) - 8'(UNIT * UNIT_CHIPS);
    if (offset >= 8'sd40)
      offset = offset - 8'(RING_SIZE);
    else if (offset < -8'sd40)
      offset = offset + 8'(RING_SIZE);
    return offset[6:0];
  endfunction

  // ---------------------------------------------------------------- quota register
  logic                                        quota_valid;
  logic [1:0]                                  quota_band;
  logic [1:0]                                  quota_take;
  block_t                                      quota_block [2];
  logic                                        quota_overflow;
  logic [NUM_LAYERS-1:0][MAX_WINDOW_WIDTH-1:0] quota_window;
  logic [NUM_LAYERS-1:0][6:0]                  quota_origin;
  logic [NUM_LAYERS-1:0][BAND_ROWS-1:0][1:0][2:0] quota_mask;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) quota_valid <= 1'b0;
    else          quota_valid <= split_valid;

  always_ff @(posedge clk_core) begin
    quota_band     <= split_band;
    quota_take[0]  <= split_valid && taken_before == 2'd0 && scan.count >= 2'd1;
    quota_take[1]  <= split_valid && ((taken_before == 2'd0 && scan.count >= 2'd2) ||
                                       (taken_before == 2'd1 && scan.count >= 2'd1));
    quota_block[0] <= scan.first;
    quota_block[1] <= (taken_before == 2'd0) ? scan.second : scan.first;
    quota_overflow <= split_valid && taken_total >= 3'd3;
    quota_window   <= split_window;
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      quota_origin[layer] <= relative_origin(split_origin[layer]);
    quota_mask     <= split_mask;
  end

  // ==========================================================================
  // Record extraction
  // ==========================================================================

  logic [5:0] band_first_row;

  always_comb
    case (quota_band)
      2'd1:    band_first_row = 6'(BAND_ROWS);
      2'd2:    band_first_row = 6'(2 * BAND_ROWS);
      default: band_first_row = 6'd0;
    endcase

  // ---------------------------------------------------------------- window index and mask
  logic                                        select_valid;
  logic [1:0]                                  select_band;
  logic [1:0]                                  select_take;
  logic                                        select_overflow;
  logic [NUM_LAYERS-1:0][MAX_WINDOW_WIDTH-1:0] select_window;
  logic [NUM_LAYERS-1:0][6:0]                  select_origin;
  logic [1:0][7:0]                             select_column;
  logic [1:0][5:0]                             select_row;
  logic [1:0][NUM_LAYERS-1:0][3:0]             select_start;
  logic [1:0][NUM_LAYERS-1:0][2:0]             select_mask;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) select_valid <= 1'b0;
    else          select_valid <= quota_valid;

  always_ff @(posedge clk_core) begin
    select_band     <= quota_band;
    select_take     <= quota_take;
    select_overflow <= quota_overflow;
    select_window   <= quota_window;
    select_origin   <= quota_origin;
  end

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    block_t     block;
    logic [3:0] band_row;
    logic       parity;

    assign block    = quota_block[engine];
    assign band_row = {block.row_pair, block.row_in_block};
    assign parity   = block.column_in_block;

    always_ff @(posedge clk_core) begin
      select_column[engine] <= 8'(UNIT * UNIT_COLUMNS) + 8'({block.column_pair, parity});
      select_row[engine]    <= band_first_row + 6'(band_row);
      for (int layer = 0; layer < NUM_LAYERS; layer++) begin
        select_start[engine][layer] <= block.column_pair + 4'(REL_OFFSET[layer][band_row][parity]);
        select_mask[engine][layer]  <= quota_mask[layer][band_row][parity];
      end
    end
  end

  // ---------------------------------------------------------------- hits and positions
  candidate_t [1:0] extracted;

  for (genvar engine = 0; engine < 2; engine++) begin : g_record
    assign extracted[engine].column   = select_column[engine];
    assign extracted[engine].row      = select_row[engine];
    assign extracted[engine].strength = 2'd0;

    for (genvar layer = 0; layer < NUM_LAYERS; layer++) begin : g_layer
      logic [WINDOW_WIDTH[layer]-1:0] window;
      logic [2:0]                    slice;

      assign window = select_window[layer][WINDOW_WIDTH[layer]-1:0];
      assign slice  = 3'(window >> select_start[engine][layer]);

      assign extracted[engine].layer[layer].hits     = slice & select_mask[engine][layer];
      assign extracted[engine].layer[layer].position = select_origin[layer] + 7'(select_start[engine][layer]);
    end
  end

  // ==========================================================================
  // Places
  // ==========================================================================

  for (genvar e = 0; e < 2; e++) begin : g_place
    always_ff @(posedge clk_core)
      if (select_take[e])
        place_record[e] <= extracted[e];

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core)
        place_valid[e] <= 1'b0;
      else if (select_valid)
        place_valid[e] <= select_take[e] | (place_valid[e] & (select_band != 2'd0));
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      overflow <= 1'b0;
    else if (select_valid)
      overflow <= select_overflow | (overflow & (select_band != 2'd0));

endmodule
