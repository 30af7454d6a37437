// ============================================================================
// resolver_pkg.sv  Candidate records and pair tables of the resolver
// ============================================================================

package resolver_pkg;

  import l1t_pkg::*;

  // ---------------------------------------------------------------- sizes
  localparam int PLACES         = CANDIDATES;
  localparam int PAIRS          = 40;
  localparam int LEVELS         = 4;
  localparam int ROW_PAIRS      = BAND_ROWS / 2;
  localparam int COLUMN_PAIRS   = UNIT_COLUMNS / 2;
  localparam int BLOCKS         = ROW_PAIRS * COLUMN_PAIRS;
  localparam int POSITION_BITS  = 7;
  localparam int UNIT_CHIPS     = UNIT_COLUMNS / 2;

  // ---------------------------------------------------------------- records
  typedef struct packed {
    logic [POSITION_BITS-1:0] position;
    logic [2:0]               hits;
  } layer_record_t;

  typedef struct packed {
    logic [7:0]                     column;
    logic [5:0]                     row;
    logic [1:0]                     strength;
    layer_record_t [NUM_LAYERS-1:0] layer;
  } candidate_t;

  typedef logic [13:0] road_word_t;

  // ---------------------------------------------------------------- pairs
  // Pairs 0 to 7 join the two places of unit u. Pair 8 + 4 u + 2 e + f joins
  // place 2 u + e with place 2 (u + 1 mod 8) + f.
  function automatic int pair_first(input int pair);
    if (pair < NUM_UNITS) return 2 * pair;
    return 2 * ((pair - NUM_UNITS) / 4) + ((pair - NUM_UNITS) / 2) % 2;
  endfunction

  function automatic int pair_second(input int pair);
    if (pair < NUM_UNITS) return 2 * pair + 1;
    return 2 * (((pair - NUM_UNITS) / 4 + 1) % NUM_UNITS) + (pair - NUM_UNITS) % 2;
  endfunction

  function automatic int pair_index(input int place, input int other);
    for (int pair = 0; pair < PAIRS; pair++)
      if ((pair_first(pair) == place && pair_second(pair) == other) ||
          (pair_first(pair) == other && pair_second(pair) == place))
        return pair;
    return -1;
  endfunction

  // ---------------------------------------------------------------- chip sharing
  // Positions are signed and relative to the first chip 10 u of the candidate's
  // own unit. A place of unit u + 1 therefore sits 10 chips further on, which the
  // caller passes as unit_step. This is exact while every window origin lies
  // within 40 chips of 10 u, and a legal origin lies within 7.
  function automatic logic signed [POSITION_BITS:0] distance_of(input logic [POSITION_BITS-1:0] first,
                                                               input logic [POSITION_BITS-1:0] second);
    return $signed({first[POSITION_BITS-1], first}) - $signed({second[POSITION_BITS-1], second});
  endfunction

  function automatic logic shares_chip(input logic signed [POSITION_BITS:0] distance,
                                       input logic [2:0] first_hits, input logic [2:0] second_hits,
                                       input int unit_step);
    logic shared;
    shared = 1'b0;
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        if (distance == 8'(unit_step + j - i))
          shared = shared | (first_hits[i] & second_hits[j]);
    return shared;
  endfunction

  // ---------------------------------------------------------------- strength
  function automatic logic [1:0] strength_of(input layer_record_t [NUM_LAYERS-1:0] layers);
    logic [2:0] votes;
    votes = '0;
    for (int layer = 0; layer < NUM_LAYERS; layer++)
      votes = votes + 3'(|layers[layer].hits);
    return (votes >= 3'd3) ? 2'(votes - 3'd2) : 2'd0;
  endfunction

endpackage
