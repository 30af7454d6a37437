// ============================================================================
// keep_chain.sv  Greedy keep of candidates in rank order
// ============================================================================

module keep_chain
  import l1t_pkg::*;
  import resolver_pkg::*;
#(
  parameter int STAGES = 11
) (
  input  logic                        clk_core,

  input  logic [PLACES-1:0]           candidate_valid,
  input  logic [PLACES-1:0][1:0]      strength,
  input  logic [PAIRS-1:0]            duplicate,

  output logic [LEVELS-1:0][PLACES-1:0] kept_at_level
);

  // Rank order is strength 3 down to 1, then place. Step 8 (3 - strength) + u
  // decides the two places of unit u at that strength. A place decided later
  // reads 0, so only candidates ranked earlier can block it. A peak always has
  // at least three votes, so strength 0 is not ranked and such a place is never kept.
  localparam int STEPS = (LEVELS - 1) * NUM_UNITS;

  // Longer stages come first, so the last stage has room to split its result by strength
  function automatic int stage_begin(input int stage);
    return (stage * STEPS + STAGES - 1) / STAGES;
  endfunction

  function automatic logic [PLACES-1:0] keep_step(
    input logic [PLACES-1:0]      state,
    input logic [PLACES-1:0]      valid,
    input logic [PLACES-1:0][1:0] level,
    input logic [PAIRS-1:0]       pairs,
    input int                     step
  );
    logic [PLACES-1:0] result;
    logic              blocked;
    int                unit;
    int                place;
    int                pair;
    unit   = step % NUM_UNITS;
    result = state;
    for (int e = 0; e < 2; e++) begin
      place   = 2 * unit + e;
      blocked = 1'b0;
      for (int other = 0; other < PLACES; other++) begin
        pair = pair_index(place, other);
        if (pair >= 0)
          blocked = blocked | (result[other] & pairs[pair]);
      end
      if (valid[place] && int'(level[place]) == LEVELS - 1 - step / NUM_UNITS && !blocked)
        result[place] = 1'b1;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- stages
  logic [PLACES-1:0]      stage_kept     [STAGES];
  logic [PLACES-1:0]      stage_valid    [STAGES];
  logic [PLACES-1:0][1:0] stage_strength [STAGES];
  logic [PAIRS-1:0]       stage_pairs    [STAGES];

  assign stage_kept[0]     = '0;
  assign stage_valid[0]    = candidate_valid;
  assign stage_strength[0] = strength;
  assign stage_pairs[0]    = duplicate;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [PLACES-1:0] decided;

    always_comb begin
      decided = stage_kept[stage];
      for (int step = stage_begin(stage); step < stage_begin(stage + 1); step++)
        decided = keep_step(decided, stage_valid[stage], stage_strength[stage], stage_pairs[stage], step);
    end

    if (stage < STAGES - 1) begin : g_inner
      always_ff @(posedge clk_core) begin
        stage_kept[stage+1]     <= decided;
        stage_valid[stage+1]    <= stage_valid[stage];
        stage_strength[stage+1] <= stage_strength[stage];
        stage_pairs[stage+1]    <= stage_pairs[stage];
      end
    end else begin : g_last
      always_ff @(posedge clk_core)
        for (int level = 0; level < LEVELS; level++)
          for (int place = 0; place < PLACES; place++)
            kept_at_level[level][place] <= decided[place] && stage_strength[stage][place] == 2'(level);
    end
  end

endmodule
