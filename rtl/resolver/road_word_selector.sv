// ============================================================================
// road_word_selector.sv  First three kept roads in rank order
// ============================================================================

module road_word_selector
  import l1t_pkg::*;
  import resolver_pkg::*;
(
  input  logic                        clk_core,

  input  logic                        start,
  input  logic [LEVELS-1:0][PLACES-1:0] kept_at_level,
  input  road_word_t [PLACES-1:0]     place_word,

  output logic [4:0]                  multiplicity,
  output road_word_t [2:0]            road_word
);

  // One road is picked per cycle, from the three cycles after start. The place
  // words must hold from start + 1 to start + 3.

  // ---------------------------------------------------------------- rank pick
  logic [LEVELS-1:0][PLACES-1:0] remaining;
  logic [LEVELS-1:0][PLACES-1:0] source;
  logic [LEVELS-1:0][PLACES-1:0] first;
  logic [PLACES-1:0]             picked;
  logic [PLACES-1:0]             pick;

  assign source = start ? kept_at_level : remaining;

  always_comb begin
    picked = '0;
    for (int level = 0; level < LEVELS; level++) begin
      first[level] = source[level] & (~source[level] + 1'b1);
      if (source[level] != '0)
        picked = first[level];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int level = 0; level < LEVELS; level++)
      remaining[level] <= source[level] & ~picked;
    pick <= picked;
  end

  // ---------------------------------------------------------------- multiplicity
  // Counted a cycle after start to keep the count off the pick path
  logic [PLACES-1:0] kept;
  logic              count_now;

  always_ff @(posedge clk_core) begin
    count_now <= start;
    if (start)
      kept <= kept_at_level[3] | kept_at_level[2] | kept_at_level[1] | kept_at_level[0];
    if (count_now)
      multiplicity <= 5'($countones(kept));
  end

  // ---------------------------------------------------------------- word mux
  road_word_t chosen;

  always_comb begin
    chosen = '0;
    for (int place = 0; place < PLACES; place++)
      chosen = chosen | (place_word[place] & {14{pick[place]}});
    if (pick == '0)
      chosen = EMPTY_ROAD_WORD;
  end

  always_ff @(posedge clk_core)
    road_word <= {chosen, road_word[2:1]};

endmodule
