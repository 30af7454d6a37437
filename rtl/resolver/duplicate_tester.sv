// ============================================================================
// duplicate_tester.sv  Chip sharing of neighbouring candidates, two layers per cycle
// ============================================================================

module duplicate_tester
  import l1t_pkg::*;
  import resolver_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        rst_core,

  input  logic                                        load,
  input  layer_record_t [PLACES-1:0][NUM_LAYERS-1:0]  layers,
  input  logic [2:0]                                  sharing,

  output logic                                        duplicate_valid,
  output logic [PAIRS-1:0]                            duplicate
);

  localparam int LANES = 2;

  // ---------------------------------------------------------------- step strobes
  // Bit k is set k + 1 cycles after a load.
  logic [3:0] step;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) step <= '0;
    else          step <= {step[2:0], load};

  // ---------------------------------------------------------------- layer lanes
  // Layers 0 and 1 are tested in the first cycle, 2 and 3 in the second, 4 in the third.
  layer_record_t [PLACES-1:0][NUM_LAYERS-1:0] lane;

  always_ff @(posedge clk_core)
    for (int place = 0; place < PLACES; place++)
      if (load)
        lane[place] <= layers[place];
      else
        lane[place] <= {{2{10'd0}}, lane[place][NUM_LAYERS-1:LANES]};

  // ---------------------------------------------------------------- pair tests
  logic [PAIRS-1:0][LANES-1:0] shared;

  always_ff @(posedge clk_core)
    for (int pair = 0; pair < PAIRS; pair++)
      for (int k = 0; k < LANES; k++)
        shared[pair][k] <= shares_chip(distance_of(lane[pair_first(pair)][k].position,
                                                   lane[pair_second(pair)][k].position),
                                       lane[pair_first(pair)][k].hits, lane[pair_second(pair)][k].hits,
                                       (pair < NUM_UNITS) ? 0 : UNIT_CHIPS);

  // ---------------------------------------------------------------- layer counts
  logic [PAIRS-1:0][2:0] count;
  logic [PAIRS-1:0][2:0] total;

  always_comb
    for (int pair = 0; pair < PAIRS; pair++)
      total[pair] = (step[1] ? 3'd0 : count[pair]) + 3'(shared[pair][0]) + 3'(shared[pair][1]);

  always_ff @(posedge clk_core)
    count <= total;

  always_ff @(posedge clk_core)
    for (int pair = 0; pair < PAIRS; pair++)
      duplicate[pair] <= total[pair] >= sharing;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) duplicate_valid <= 1'b0;
    else          duplicate_valid <= step[3];

endmodule
