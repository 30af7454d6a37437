// ============================================================================
// peak_finder.sv  Neighbour suppression over one unit's band
// ============================================================================

module peak_finder
  import l1t_pkg::BAND_ROWS, l1t_pkg::UNIT_COLUMNS, l1t_pkg::NUM_UNITS;
#(
  parameter int UNIT = 0
) (
  input  logic                      clk_core,
  input  logic                      rst_core,

  input  logic [11:0][19:0][1:0]    strength,
  input  logic [1:0]                strength_threshold,
  input  logic                      strength_valid,
  input  logic [31:0]               strength_frame,
  input  logic [1:0]                strength_band,
  input  logic                      strength_links_masked,

  input  logic [11:0][1:0]          right_strength,
  input  logic [1:0]                left_top_strength,
  input  logic [11:0]               left_clear,
  input  logic                      right_top_clear,
  output logic [11:0]               clear_to_right,
  output logic                      top_clear_to_left,

  output logic [11:0][19:0]         peak,
  output logic                      peak_valid,
  output logic [31:0]               peak_frame,
  output logic [1:0]                peak_band,
  output logic                      peak_links_masked
);

  localparam int ROWS    = BAND_ROWS;
  localparam int COLUMNS = UNIT_COLUMNS;
  localparam int LAST    = COLUMNS - 1;
  localparam bit WRAP    = UNIT == NUM_UNITS - 1;

  // Each pair result is earlier >= later. The earlier road stays clear when it
  // is set, the later road when it is clear.

  // ---------------------------------------------------------------- previous band
  logic [19:0][1:0] previous;

  // ---------------------------------------------------------------- pair compares
  logic [11:0][18:0] horizontal;
  logic [10:0][19:0] vertical;
  logic [10:0][18:0] down_right;
  logic [10:0][19:1] down_left;
  logic [11:0]       edge_horizontal;
  logic [10:0]       edge_down_right;
  logic [10:0]       edge_up_right;
  logic [19:0]       band_vertical;
  logic [19:0]       band_down_right;
  logic [19:0]       band_down_left;

  always_comb begin
    for (int kr = 0; kr < ROWS; kr++)
      for (int cc = 0; cc < LAST; cc++)
        horizontal[kr][cc] = strength[kr][cc] >= strength[kr][cc + 1];

    for (int kr = 0; kr < ROWS - 1; kr++) begin
      for (int cc = 0; cc < COLUMNS; cc++)
        vertical[kr][cc] = strength[kr][cc] >= strength[kr + 1][cc];
      for (int cc = 0; cc < LAST; cc++)
        down_right[kr][cc] = strength[kr][cc] >= strength[kr + 1][cc + 1];
      for (int cc = 1; cc < COLUMNS; cc++)
        down_left[kr][cc] = strength[kr][cc] >= strength[kr + 1][cc - 1];
    end

    // Column 0 comes first in scan order, so across the phi wrap the right
    // unit's road is the earlier one of a horizontal pair.
    for (int kr = 0; kr < ROWS; kr++)
      edge_horizontal[kr] = WRAP ? right_strength[kr] >= strength[kr][LAST]
                                 : strength[kr][LAST] >= right_strength[kr];
    for (int kr = 0; kr < ROWS - 1; kr++) begin
      edge_down_right[kr] = strength[kr][LAST] >= right_strength[kr + 1];
      edge_up_right[kr]   = right_strength[kr] >= strength[kr + 1][LAST];
    end

    for (int cc = 0; cc < COLUMNS; cc++)
      band_vertical[cc] = previous[cc] >= strength[0][cc];
    for (int cc = 0; cc < LAST; cc++)
      band_down_right[cc] = previous[cc] >= strength[0][cc + 1];
    band_down_right[LAST] = previous[LAST] >= right_strength[0];
    for (int cc = 1; cc < COLUMNS; cc++)
      band_down_left[cc] = previous[cc] >= strength[0][cc - 1];
    band_down_left[0] = previous[0] >= left_top_strength;
  end

  // ---------------------------------------------------------------- own roads
  // Row 11 still misses its three neighbours in the next band, and column 0
  // its neighbours in the left unit.
  logic [11:0][19:0] clear;

  always_comb begin
    for (int kr = 0; kr < ROWS; kr++)
      for (int cc = 0; cc < COLUMNS; cc++) begin
        clear[kr][cc] = strength[kr][cc] >= strength_threshold;

        if (kr > 0) begin
          clear[kr][cc] &= ~vertical[kr - 1][cc];
          if (cc > 0)    clear[kr][cc] &= ~down_right[kr - 1][cc - 1];
          if (cc < LAST) clear[kr][cc] &= ~down_left[kr - 1][cc + 1];
          else           clear[kr][cc] &= ~edge_up_right[kr - 1];
        end else begin
          clear[kr][cc] &= ~band_vertical[cc];
          if (cc > 0)    clear[kr][cc] &= ~band_down_right[cc - 1];
          if (cc < LAST) clear[kr][cc] &= ~band_down_left[cc + 1];
        end

        if (cc > 0)      clear[kr][cc] &= ~horizontal[kr][cc - 1];
        if (cc < LAST)   clear[kr][cc] &= horizontal[kr][cc];
        else             clear[kr][cc] &= WRAP ? ~edge_horizontal[kr] : edge_horizontal[kr];

        if (kr < ROWS - 1) begin
          clear[kr][cc] &= vertical[kr][cc];
          if (cc < LAST) clear[kr][cc] &= down_right[kr][cc];
          else           clear[kr][cc] &= edge_down_right[kr];
          if (cc > 0)    clear[kr][cc] &= down_left[kr][cc];
        end
      end
  end

  // ---------------------------------------------------------------- neighbour units
  logic [11:0] right_clear;

  always_comb begin
    for (int kr = 0; kr < ROWS; kr++) begin
      right_clear[kr] = WRAP ? edge_horizontal[kr] : ~edge_horizontal[kr];
      if (kr > 0)        right_clear[kr] &= ~edge_down_right[kr - 1];
      else               right_clear[kr] &= ~band_down_right[LAST];
      if (kr < ROWS - 1) right_clear[kr] &= edge_up_right[kr];
    end
  end

  // ---------------------------------------------------------------- stage 1
  logic [11:0][19:0] partial;
  logic              partial_valid;
  logic [31:0]       partial_frame;
  logic [1:0]        partial_band;
  logic              partial_links_masked;

  // Rows do not wrap, so band 0 sees an empty row above it.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      previous          <= '0;
      clear_to_right    <= '0;
      top_clear_to_left <= 1'b0;
      partial           <= '0;
      partial_valid     <= 1'b0;
    end else begin
      previous          <= (strength_band == 2'd2) ? '0 : strength[ROWS - 1];
      clear_to_right    <= right_clear;
      top_clear_to_left <= ~band_down_left[0];
      partial           <= clear;
      partial_valid     <= strength_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    partial_frame        <= strength_frame;
    partial_band         <= strength_band;
    partial_links_masked <= strength_links_masked;
  end

  // ---------------------------------------------------------------- stage 2
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      peak       <= '0;
      peak_valid <= 1'b0;
    end else begin
      for (int kr = 0; kr < ROWS; kr++)
        for (int cc = 0; cc < COLUMNS; cc++) begin
          automatic logic road = partial[kr][cc];
          if (cc == 0)
            road &= left_clear[kr];
          if (kr == 0 && cc == LAST)
            road &= right_top_clear;
          if (kr == ROWS - 1)
            road &= band_vertical[cc] & band_down_right[cc] & band_down_left[cc];
          peak[kr][cc] <= road;
        end
      peak_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    peak_frame        <= partial_frame;
    peak_band         <= partial_band;
    peak_links_masked <= partial_links_masked;
  end

endmodule
