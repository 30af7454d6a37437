// ============================================================================
// trigger_core.sv  Core front end from slots to unit bundles
// ============================================================================

module trigger_core
  import l1t_pkg::NUM_UNITS, l1t_pkg::BAND_ROWS, l1t_pkg::UNIT_COLUMNS;
  import core_pkg::unit_band_t;
(
  input  logic                              clk_core,
  input  logic                              rst_core,

  input  logic [31:0]                       board_frame_gray,
  input  logic [29:0][3:0][13:0]            slot_payload,
  input  logic [29:0]                       link_locked,
  input  logic [29:0][1:0]                  last_slot_gray,

  input  logic                              commit_toggle,
  input  logic [31:0]                       commit_frame,
  input  logic [29:0][2:0]                  shadow_link_map,
  input  logic [29:0][13:0][3:0]            shadow_permutation,
  input  logic [4:0][79:0][1:0]             shadow_ring_address,
  input  logic [4:0][79:0]                  shadow_chip_mask,
  input  logic [7:0][4:0][33:0][1:0][2:0]   shadow_window_mask,
  input  logic [7:0][4:0][2:0][1:0]         shadow_fine_shift,
  input  logic [2:0]                        shadow_threshold,

  output logic [31:0]                       core_frame,
  output logic [1:0]                        core_band,
  output logic                              core_running,
  output logic                              core_renumbered,
  output logic [29:0][1:0]                  slot_age,
  output unit_band_t [7:0]                  unit_band
);

  // ---------------------------------------------------------------- frame timer
  core_frame_timer timer (
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .board_frame_gray (board_frame_gray),
    .frame            (core_frame),
    .band             (core_band),
    .running          (core_running),
    .renumbered       (core_renumbered)
  );

  // ---------------------------------------------------------------- rings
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
    .slot_payload        (slot_payload),
    .link_locked         (link_locked),
    .last_slot_gray      (last_slot_gray),
    .commit_toggle       (commit_toggle),
    .commit_frame        (commit_frame),
    .shadow_link_map     (shadow_link_map),
    .shadow_permutation  (shadow_permutation),
    .shadow_ring_address (shadow_ring_address),
    .shadow_chip_mask    (shadow_chip_mask),
    .ring                (ring),
    .ring_frame          (ring_frame),
    .ring_valid          (ring_valid),
    .links_masked        (ring_links_masked),
    .slot_age            (slot_age)
  );

  // ---------------------------------------------------------------- units
  logic [7:0][11:0][19:0][1:0] strength;
  logic [7:0][1:0]             strength_threshold;
  logic [7:0]                  strength_valid;
  logic [7:0][31:0]            strength_frame;
  logic [7:0][1:0]             strength_band;
  logic [7:0]                  strength_links_masked;
  logic [7:0][11:0]            clear_to_right;
  logic [7:0]                  top_clear_to_left;

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    localparam int LEFT  = (u + NUM_UNITS - 1) % NUM_UNITS;
    localparam int RIGHT = (u + 1) % NUM_UNITS;

    logic [11:0][1:0] right_strength;

    always_comb
      for (int kr = 0; kr < BAND_ROWS; kr++)
        right_strength[kr] = strength[RIGHT][kr][0];

    road_mapper_unit #(.UNIT(u)) mapper (
      .clk_core              (clk_core),
      .rst_core              (rst_core),
      .ring                  (ring),
      .ring_frame            (ring_frame),
      .ring_valid            (ring_valid),
      .ring_links_masked     (ring_links_masked),
      .commit_toggle         (commit_toggle),
      .commit_frame          (commit_frame),
      .shadow_window_mask    (shadow_window_mask[u]),
      .shadow_fine_shift     (shadow_fine_shift[u]),
      .shadow_threshold      (shadow_threshold),
      .strength              (strength[u]),
      .strength_threshold    (strength_threshold[u]),
      .strength_valid        (strength_valid[u]),
      .strength_frame        (strength_frame[u]),
      .strength_band         (strength_band[u]),
      .strength_links_masked (strength_links_masked[u]),
      .bundle_window         (unit_band[u].window),
      .bundle_origin         (unit_band[u].origin),
      .bundle_mask           (unit_band[u].mask)
    );

    peak_finder #(.UNIT(u)) peaks (
      .clk_core              (clk_core),
      .rst_core              (rst_core),
      .strength              (strength[u]),
      .strength_threshold    (strength_threshold[u]),
      .strength_valid        (strength_valid[u]),
      .strength_frame        (strength_frame[u]),
      .strength_band         (strength_band[u]),
      .strength_links_masked (strength_links_masked[u]),
      .right_strength        (right_strength),
      .left_top_strength     (strength[LEFT][0][UNIT_COLUMNS - 1]),
      .left_clear            (clear_to_right[LEFT]),
      .right_top_clear       (top_clear_to_left[RIGHT]),
      .clear_to_right        (clear_to_right[u]),
      .top_clear_to_left     (top_clear_to_left[u]),
      .peak                  (unit_band[u].peak),
      .peak_valid            (unit_band[u].valid),
      .peak_frame            (unit_band[u].frame),
      .peak_band             (unit_band[u].band),
      .peak_links_masked     (unit_band[u].links_masked)
    );
  end

endmodule
