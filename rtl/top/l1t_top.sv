// ============================================================================
// l1t_top.sv  Track-multiplicity trigger image, every pin
// ============================================================================

module l1t_top
  import l1t_pkg::*;
  import core_pkg::*;
  import lane_banks_pkg::*;
  import road_geometry_pkg::MAX_WINDOW_WIDTH;
  import ctrl_pkg::*;
(
  input  logic        reference_clock,
  input  logic        timing_lane,
  input  logic        accept_lane,
  input  logic [29:0] link_lane,
  input  logic [2:0]  spare_lane,
  output logic [3:0]  output_lane,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_clock
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_ethernet;
  logic clk_monitor;
  logic ethernet_clock_good;
  logic standby_clock;
  logic standby_locked;
  logic reference_lost;
  logic on_standby;
  logic pll_input;
  logic reference_returned;

  logic       left_edge;
  logic       right_edge;
  logic       clk_core;
  logic       clk_control;
  logic       left_locked;
  logic       right_locked;
  logic [1:0] left_bank_edge;
  logic [1:0] right_bank_edge;
  logic       clk_capture_left;
  logic       clk_capture_right;
  logic       left_ready;
  logic       right_ready;
  logic       left_divider_slip;
  logic       left_capture_hold;
  logic       left_slipped;

  logic rst_frame_counter;
  logic rst_capture_left;
  logic rst_capture_right;
  logic rst_core;
  logic rst_control;
  logic rst_ethernet;

  logic board_reset_request;
  logic request_capture_left;
  logic request_capture_right;
  logic request_core;
  logic request_control;
  logic request_ethernet;

  assign clk_ethernet = rgmii_rxc;

  // ---------------------------------------------------------------- reference path
  // The monitor and the switch run on the on-chip oscillator and the standby
  // PLL on the PHY's free-running 125 MHz, so a reference loss is handled
  // whether or not the Ethernet link is up.
  monitor_clock oscillator (
    .clk_monitor (clk_monitor)
  );

  standby_pll standby (
    .phy_clock     (phy_clock),
    .standby_clock (standby_clock),
    .locked        (standby_locked)
  );

  reference_monitor monitor (
    .reference_clock (reference_clock),
    .clk_monitor     (clk_monitor),
    .reference_lost  (reference_lost)
  );

  reference_switch switch (
    .clk_monitor     (clk_monitor),
    .reference_lost  (reference_lost),
    .reference_clock (reference_clock),
    .standby_clock   (standby_clock),
    .standby_locked  (standby_locked),
    .pll_input       (pll_input),
    .on_standby      (on_standby),
    .returned        (reference_returned)
  );

  ethernet_clock_check receive_clock_check (
    .clk_ethernet        (clk_ethernet),
    .clk_monitor         (clk_monitor),
    .ethernet_clock_good (ethernet_clock_good)
  );

  // ---------------------------------------------------------------- PLLs
  main_pll #(.CORE_OUTPUTS(1'b1)) left_pll (
    .reference     (pll_input),
    .edge_clock    (left_edge),
    .core_clock    (clk_core),
    .control_clock (clk_control),
    .locked        (left_locked)
  );

  main_pll #(.CORE_OUTPUTS(1'b0)) right_pll (
    .reference     (pll_input),
    .edge_clock    (right_edge),
    .core_clock    (),
    .control_clock (),
    .locked        (right_locked)
  );

  // ---------------------------------------------------------------- edge clocks
  side_clocks left_clocks (
    .pll_edge_clock (left_edge),
    .pll_locked     (left_locked),
    .clk_sequencer  (clk_control),
    .divider_slip   (left_divider_slip),
    .edge_clock     (left_bank_edge),
    .capture_clock  (clk_capture_left),
    .ready          (left_ready)
  );

  side_clocks right_clocks (
    .pll_edge_clock (right_edge),
    .pll_locked     (right_locked),
    .clk_sequencer  (clk_control),
    .edge_clock     (right_bank_edge),
    .capture_clock  (clk_capture_right),
    .ready          (right_ready)
  );

  // ---------------------------------------------------------------- resets
  reset_controller resets (
    .clk_capture_left      (clk_capture_left),
    .clk_capture_right     (clk_capture_right),
    .clk_core              (clk_core),
    .clk_control           (clk_control),
    .clk_ethernet          (clk_ethernet),
    .left_ready            (left_ready),
    .right_ready           (right_ready),
    .capture_left_hold     (left_capture_hold),
    .board_reset           (board_reset_request),
    .reference_returned    (reference_returned),
    .request_capture_left  (request_capture_left),
    .request_capture_right (request_capture_right),
    .request_core          (request_core),
    .request_control       (request_control),
    .request_ethernet      (request_ethernet),
    .ethernet_clock_good   (ethernet_clock_good),
    .rst_frame_counter     (rst_frame_counter),
    .rst_capture_left      (rst_capture_left),
    .rst_capture_right     (rst_capture_right),
    .rst_core              (rst_core),
    .rst_control           (rst_control),
    .rst_ethernet          (rst_ethernet)
  );

  // ==========================================================================
  // Timing and accept words
  // ==========================================================================

  logic        timing_locked;
  logic        timing_word_valid;
  logic [15:0] timing_word;
  logic [1:0]  timing_word_frame;
  logic [3:0]  timing_bit_offset;
  logic        accept_locked;
  logic        accept_word_valid;
  logic [15:0] accept_word;

  logic [31:0] orbit_length;
  logic [31:0] frame_number;
  logic [31:0] frame_gray;
  logic [1:0]  frame_cycle;
  logic        frame_last;
  logic        frame_realign;
  logic        frame_aligned;
  logic [15:0] marker_error_count;
  logic        retrain_all_request;

  link_receiver #(.TIMING_LANE(1'b1)) timing_receiver (
    .clk_edge          (left_bank_edge[TIMING_LOWER_BANK]),
    .clk_capture       (clk_capture_left),
    .rst_capture       (rst_capture_left),
    .lane              (timing_lane),
    .retrain_request   (1'b0),
    .locked            (timing_locked),
    .slot_payload      (),
    .last_slot_gray    (),
    .word_valid        (timing_word_valid),
    .word              (timing_word),
    .word_frame        (timing_word_frame),
    .check_error_count (),
    .loss_count        (),
    .retrain_count     (),
    .delay_tap         (),
    .bit_offset        (timing_bit_offset)
  );

  link_receiver #(.TIMING_LANE(1'b1)) accept_receiver (
    .clk_edge          (left_bank_edge[ACCEPT_LOWER_BANK]),
    .clk_capture       (clk_capture_left),
    .rst_capture       (rst_capture_left),
    .lane              (accept_lane),
    .retrain_request   (1'b0),
    .locked            (accept_locked),
    .slot_payload      (),
    .last_slot_gray    (),
    .word_valid        (accept_word_valid),
    .word              (accept_word),
    .word_frame        (),
    .check_error_count (),
    .loss_count        (),
    .retrain_count     (),
    .delay_tap         (),
    .bit_offset        ()
  );

  logic       accept_valid;
  logic [2:0] accept_type;
  logic [9:0] accept_frame;

  logic lost_capture;

  cdc_sync standby_sync (
    .clk (clk_capture_left),
    .rst (rst_frame_counter),
    .in  (on_standby),
    .out (lost_capture)
  );

  // The counter runs on its own reset, so it keeps counting through a
  // capture reset and the output lanes keep their framing. On the standby
  // clock the timing lane drifts against the board, so a relock would move
  // the frame and a word taken near the eye's edge can pass its check with
  // wrong bits. The counter takes no timing word there and realigns once
  // after the return, when the return strobe has reset the timing receiver
  // and it locks again.
  //
  // A lock on the neighbouring eye can end a timing word that the start-up
  // alignment left at offset 0 one bit later, at offset 3 of the next
  // capture cycle. The counter then keeps the frame that the start-up chose.
  logic start_at_cycle_end;
  logic start_at_cycle_end_capture;

  cdc_sync start_offset_sync (
    .clk (clk_capture_left),
    .rst (rst_frame_counter),
    .in  (start_at_cycle_end),
    .out (start_at_cycle_end_capture)
  );

  frame_counter board_frame (
    .clk_capture         (clk_capture_left),
    .rst_capture         (rst_frame_counter),
    .standby             (lost_capture),
    .word_late           (start_at_cycle_end_capture && timing_bit_offset[1:0] == 2'd3),
    .timing_locked       (timing_locked),
    .timing_word_valid   (timing_word_valid),
    .timing_word         (timing_word),
    .timing_frame        (timing_word_frame),
    .accept_word_valid   (accept_word_valid && accept_locked),
    .accept_word         (accept_word),
    .orbit_length        (orbit_length),
    .frame_number        (frame_number),
    .frame_gray          (frame_gray),
    .frame_cycle         (frame_cycle),
    .frame_last          (frame_last),
    .realign             (frame_realign),
    .aligned             (frame_aligned),
    .marker_error_count  (marker_error_count),
    .board_reset_request (board_reset_request),
    .retrain_all_request (retrain_all_request),
    .accept_valid        (accept_valid),
    .accept_type         (accept_type),
    .accept_frame        (accept_frame)
  );

  // ---------------------------------------------------------------- capture phase
  capture_phase_align left_phase (
    .clk_sequencer       (clk_control),
    .clocks_ready        (left_ready),
    .timing_locked       (timing_locked),
    .word_in_first_half  (timing_bit_offset[1]),
    .word_at_cycle_end   (timing_bit_offset[1:0] == 2'd0),
    .divider_slip        (left_divider_slip),
    .capture_hold        (left_capture_hold),
    .slipped             (left_slipped),
    .start_at_cycle_end  (start_at_cycle_end)
  );

  // ==========================================================================
  // Data links
  // ==========================================================================

  logic [29:0][3:0][13:0] slot_payload;
  logic [29:0][1:0]       last_slot_gray;
  logic [29:0]            link_locked;
  logic [29:0][7:0]       check_error_count;
  logic [29:0][7:0]       loss_count;
  logic [29:0][7:0]       retrain_count;
  logic [29:0]            retrain_link;
  logic                   retrain_right;

  cdc_pulse retrain_all_crossing (
    .source_clk   (clk_capture_left),
    .source_rst   (rst_capture_left),
    .source_pulse (retrain_all_request),
    .source_busy  (),
    .target_clk   (clk_capture_right),
    .target_rst   (rst_capture_right),
    .target_pulse (retrain_right)
  );

  // ---------------------------------------------------------------- receiver groups
  // Each group shares one scan engine, so its lanes must sit on one side.
  localparam int NUM_GROUPS = 11;

  localparam int GROUP_SIZE [NUM_GROUPS] = '{3, 3, 3, 2, 2, 3, 3, 3, 3, 3, 2};

  // Three entries per group, unused ones 0
  localparam int GROUP_LINK [NUM_GROUPS * 3] = '{
     0,  1,  2,    6,  7,  8,   12, 13, 14,   18, 19,  0,   20, 24,  0,
     3,  4,  5,    9, 10, 11,   15, 16, 17,   21, 22, 23,   25, 26, 27,   28, 29,  0
  };

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    localparam int LANES = GROUP_SIZE[g];
    localparam bit LEFT  = LINK_ON_LEFT[GROUP_LINK[3 * g]];

    logic [LANES-1:0]            group_edge;
    logic [LANES-1:0]            group_lane;
    logic [LANES-1:0]            group_retrain;
    logic [LANES-1:0]            group_locked;
    logic [LANES-1:0][3:0][13:0] group_slot_payload;
    logic [LANES-1:0][1:0]       group_last_slot_gray;
    logic [LANES-1:0][7:0]       group_check_errors;
    logic [LANES-1:0][7:0]       group_loss_count;
    logic [LANES-1:0][7:0]       group_retrain_count;

    for (genvar i = 0; i < LANES; i++) begin : g_member
      localparam int N = GROUP_LINK[3 * g + i];

      if (LINK_ON_LEFT[N] != LEFT) begin : g_wrong_side
        $error("link %0d is not on the side of its receiver group", N);
      end

      assign group_edge[i]    = LEFT ? left_bank_edge[LINK_LOWER_BANK[N]] : right_bank_edge[LINK_LOWER_BANK[N]];
      assign group_lane[i]    = link_lane[N];
      assign group_retrain[i] = (LEFT ? retrain_all_request : retrain_right) || retrain_link[N];

      assign link_locked[N]       = group_locked[i];
      assign slot_payload[N]      = group_slot_payload[i];
      assign last_slot_gray[N]    = group_last_slot_gray[i];
      assign check_error_count[N] = group_check_errors[i];
      assign loss_count[N]        = group_loss_count[i];
      assign retrain_count[N]     = group_retrain_count[i];
    end

    if (LEFT) begin : g_left
      link_receiver_group #(.LANES(LANES)) receivers (
        .clk_edge          (group_edge),
        .clk_capture       (clk_capture_left),
        .rst_capture       (rst_capture_left),
        .lane              (group_lane),
        .retrain_request   (group_retrain),
        .locked            (group_locked),
        .slot_payload      (group_slot_payload),
        .last_slot_gray    (group_last_slot_gray),
        .word_valid        (),
        .word              (),
        .word_frame        (),
        .check_error_count (group_check_errors),
        .loss_count        (group_loss_count),
        .retrain_count     (group_retrain_count),
        .delay_tap         (),
        .bit_offset        ()
      );
    end else begin : g_right
      link_receiver_group #(.LANES(LANES)) receivers (
        .clk_edge          (group_edge),
        .clk_capture       (clk_capture_right),
        .rst_capture       (rst_capture_right),
        .lane              (group_lane),
        .retrain_request   (group_retrain),
        .locked            (group_locked),
        .slot_payload      (group_slot_payload),
        .last_slot_gray    (group_last_slot_gray),
        .word_valid        (),
        .word              (),
        .word_frame        (),
        .check_error_count (group_check_errors),
        .loss_count        (group_loss_count),
        .retrain_count     (group_retrain_count),
        .delay_tap         (),
        .bit_offset        ()
      );
    end
  end

  // ==========================================================================
  // Core
  // ==========================================================================

  logic                            commit_toggle;
  logic [31:0]                     commit_frame;
  logic [29:0][2:0]                shadow_link_map;
  logic [29:0][13:0][3:0]          shadow_permutation;
  logic [4:0][79:0][1:0]           shadow_ring_address;
  logic [4:0][79:0]                shadow_chip_mask;
  logic [7:0][4:0][2:0][1:0]       shadow_fine_shift;
  logic [2:0]                      shadow_threshold;
  logic [2:0]                      shadow_sharing;

  logic [7:0]                      select_port_enable;
  logic                            select_port_write;
  logic                            select_port_copy;
  logic [2:0]                      select_port_ebr;
  logic                            select_port_bank;
  logic [1:0]                      select_port_band;
  logic [17:0]                     select_port_wdata;
  logic [7:0][17:0]                select_port_rdata;
  logic                            select_active_bank;

  logic [29:0][1:0]  slot_age;
  logic [31:0]       core_frame;
  logic [1:0]        core_band;
  logic              core_running;
  unit_band_t [7:0]  unit_band;
  logic              play_active;
  logic              play_force_locked;
  logic [29:0][13:0] play_payload;
  logic              tap_write;
  logic [31:0]       tap_frame;
  logic [29:0][13:0] tap_payload;
  logic [29:0]       tap_locked;

  trigger_core core (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .board_frame_gray    (frame_gray),
    .slot_payload        (slot_payload),
    .link_locked         (link_locked),
    .last_slot_gray      (last_slot_gray),
    .commit_toggle       (commit_toggle),
    .commit_frame        (commit_frame),
    .shadow_link_map     (shadow_link_map),
    .shadow_permutation  (shadow_permutation),
    .shadow_ring_address (shadow_ring_address),
    .shadow_chip_mask    (shadow_chip_mask),
    .shadow_fine_shift   (shadow_fine_shift),
    .shadow_threshold    (shadow_threshold),
    .clk_control         (clk_control),
    .select_port_enable  (select_port_enable),
    .select_port_write   (select_port_write),
    .select_port_copy    (select_port_copy),
    .select_port_ebr     (select_port_ebr),
    .select_port_bank    (select_port_bank),
    .select_port_band    (select_port_band),
    .select_port_wdata   (select_port_wdata),
    .select_port_rdata   (select_port_rdata),
    .select_active_bank  (select_active_bank),
    .core_frame          (core_frame),
    .core_band           (core_band),
    .core_running        (core_running),
    .core_renumbered     (),
    .slot_age            (slot_age),
    .unit_band           (unit_band),
    .play_active         (play_active),
    .play_force_locked   (play_force_locked),
    .play_payload        (play_payload),
    .tap_write           (tap_write),
    .tap_frame           (tap_frame),
    .tap_payload         (tap_payload),
    .tap_locked          (tap_locked)
  );

  // ==========================================================================
  // Resolver and output lanes
  // ==========================================================================

  logic             decision_write;
  logic [2:0]       decision_index;
  logic [31:0]      decision_frame;
  logic [3:0][13:0] decision_payload;
  logic             commit_done_toggle;

  logic [NUM_UNITS-1:0]                                                          bundle_valid;
  logic [NUM_UNITS-1:0][core_pkg::BLOCK_ROWS-1:0][core_pkg::BLOCK_COLUMNS-1:0]       bundle_block_peak;
  logic [NUM_UNITS-1:0][core_pkg::BLOCK_ROWS-1:0][core_pkg::BLOCK_COLUMNS-1:0][1:0]  bundle_block_leader;
  logic [NUM_UNITS-1:0][core_pkg::BLOCK_ROWS-1:0][core_pkg::BLOCK_COLUMNS-1:0][1:0]  bundle_block_value;
  logic [NUM_UNITS-1:0][4:0][MAX_WINDOW_WIDTH-1:0]                               bundle_window;
  logic [NUM_UNITS-1:0][4:0][6:0]                                                bundle_origin;
  logic [NUM_UNITS-1:0][4:0][BAND_ROWS-1:0][1:0]                                 bundle_select;
  logic [NUM_UNITS-1:0]                                                          bundle_links_masked;
  logic                                                   readout_busy;

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_bundle
    assign bundle_valid[u]        = unit_band[u].valid;
    assign bundle_block_peak[u]   = unit_band[u].block_peak;
    assign bundle_block_leader[u] = unit_band[u].block_leader;
    assign bundle_block_value[u]  = unit_band[u].block_value;
    assign bundle_window[u]       = unit_band[u].window;
    assign bundle_origin[u]       = unit_band[u].origin;
    assign bundle_select[u]       = unit_band[u].select;
    assign bundle_links_masked[u] = unit_band[u].links_masked;
  end

  resolver resolve (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .bundle_valid        (bundle_valid),
    .bundle_frame        (unit_band[0].frame),
    .bundle_band         (unit_band[0].band),
    .bundle_block_peak   (bundle_block_peak),
    .bundle_block_leader (bundle_block_leader),
    .bundle_block_value  (bundle_block_value),
    .bundle_window       (bundle_window),
    .bundle_origin       (bundle_origin),
    .bundle_select       (bundle_select),
    .bundle_links_masked (bundle_links_masked),
    .readout_busy        (readout_busy),
    .commit_toggle       (commit_toggle),
    .commit_frame        (commit_frame),
    .shadow_sharing      (shadow_sharing),
    .commit_done_toggle  (commit_done_toggle),
    .slot_write_enable   (decision_write),
    .slot_write_index    (decision_index),
    .slot_write_tag      (decision_frame),
    .slot_write_data     (decision_payload)
  );

  logic             force_idle;
  logic [3:0][13:0] lane_payload;

  // ---------------------------------------------------------------- resync quiet
  // A resync renumbers every frame in flight, so the L frames after it are
  // sent as no-decision words. The first of them is loaded while the counter
  // still holds the old number, which is why the resync bit is taken from
  // the timing word here and not from the counter.
  localparam int RESYNC_BIT = 12;

  logic       resync_seen;
  logic [4:0] quiet_frames;

  always_ff @(posedge clk_capture_left or posedge rst_frame_counter) begin
    if (rst_frame_counter) begin
      resync_seen  <= 1'b0;
      quiet_frames <= '0;
    end else begin
      if (frame_last && resync_seen)
        quiet_frames <= 5'(LATENCY_FRAMES - 1);
      else if (frame_last && quiet_frames != '0)
        quiet_frames <= quiet_frames - 5'd1;

      if (timing_word_valid && !lost_capture && timing_word[RESYNC_BIT])
        resync_seen <= 1'b1;
      else if (frame_last)
        resync_seen <= 1'b0;
    end
  end

  // A realigned frame may skip numbers, so its slot lookup is not trusted.
  // Until the counter has taken its first timing word after a lock, its
  // frames run at the phase that it had before, so none of them is sent.
  assign force_idle = lost_capture || !timing_locked || !frame_aligned || frame_realign ||
                      resync_seen || quiet_frames != '0;

  // Output slot m is loaded in the last capture cycle of board frame m - 1.
  output_slot_buffer output_slots (
    .clk_core           (clk_core),
    .write_enable       (decision_write),
    .write_index        (decision_index),
    .write_output_frame (decision_frame),
    .write_payload      (decision_payload),
    .clk_capture        (clk_capture_left),
    .rst_capture        (rst_frame_counter),
    .read_enable        (frame_last),
    .read_output_frame  (frame_number + 32'd1),
    .force_idle         (force_idle),
    .read_payload       (lane_payload)
  );

  for (genvar k = 0; k < NUM_OUTPUT_LANES; k++) begin : g_output
    output_lane serializer (
      .clk_edge     (left_bank_edge[OUTPUT_LOWER_BANK[k]]),
      .clk_capture  (clk_capture_left),
      .rst_capture  (rst_frame_counter),
      .frame_mod4   (frame_number[1:0]),
      .frame_cycle  (frame_cycle),
      .payload      (lane_payload[k]),
      .lane         (output_lane[k])
    );
  end

  // ==========================================================================
  // Control and Ethernet
  // ==========================================================================

  logic             readout_enable;
  logic [5:0]       events_waiting;
  logic [15:0]      accepts_ignored;
  logic [15:0]      events_dropped;
  logic [15:0]      datagrams_sent;
  logic [47:0]      readout_mac;
  logic [31:0]      readout_ip;
  logic [31:0]      readout_ports;
  logic             readout_valid;
  logic             readout_ready;
  logic [7:0]       readout_data;
  logic             readout_last;
  logic [2:0]       monitor_request_valid;
  logic [2:0]       monitor_request_ready;
  logic             monitor_request_write;
  logic [15:0]      monitor_request_address;
  logic [31:0]      monitor_request_wdata;
  logic [2:0]       monitor_response_valid;
  logic [2:0][31:0] monitor_response_rdata;
  logic [2:0]       monitor_response_error;

  logic      request_valid;
  logic      request_ready;
  datagram_t request;
  logic      reply_valid;
  logic      reply_ready;
  datagram_t reply;
  logic [4:0] reset_request;
  logic [7:0] clock_status;
  logic [15:0] latency_status;
  logic       phy_mdio_out;
  logic       phy_mdio_drive;
  logic [29:0][15:0] wide_check_errors;

  for (genvar n = 0; n < NUM_DATA_LINKS; n++) begin : g_check_errors
    assign wide_check_errors[n] = {8'h00, check_error_count[n]};
  end

  // The divider phase is the timing word's bit position within the capture
  // cycle, which the start-up alignment leaves at 0 or 1.
  assign clock_status = {left_slipped, timing_locked, timing_bit_offset[1:0], reference_lost,
                         standby_locked, right_locked, left_locked};

  latency_monitor latency (
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .core_frame            (core_frame),
    .decision_write        (decision_write),
    .decision_output_frame (decision_frame),
    .decision_sent_valid   (lane_payload[0][3]),
    .latency_status        (latency_status)
  );

  assign request_capture_left  = reset_request[0];
  assign request_capture_right = reset_request[1];
  assign request_core          = reset_request[2];
  assign request_ethernet      = reset_request[3];
  assign request_control       = reset_request[4];

  control_block control (
    .clk_control         (clk_control),
    .rst_control         (rst_control),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request             (request),
    .reply_valid         (reply_valid),
    .reply_ready         (reply_ready),
    .reply               (reply),
    .domain_in_reset     ({rst_ethernet, rst_core, rst_capture_right, rst_capture_left}),
    .reset_request       (reset_request),
    .board_frame_gray    (frame_gray),
    .clock_status        (clock_status),
    .marker_error_count  (marker_error_count),
    .decision_frame      (decision_frame),
    .latency_status      (latency_status),
    .link_locked         (link_locked),
    .link_slot_age       (slot_age),
    .link_check_errors   (wide_check_errors),
    .link_loss_count     (loss_count),
    .link_retrain_count  (retrain_count),
    .orbit_length        (orbit_length),
    .shadow_fine_shift   (shadow_fine_shift),
    .shadow_link_map     (shadow_link_map),
    .shadow_permutation  (shadow_permutation),
    .shadow_ring_address (shadow_ring_address),
    .shadow_chip_mask    (shadow_chip_mask),
    .shadow_threshold    (shadow_threshold),
    .shadow_sharing      (shadow_sharing),
    .commit_toggle       (commit_toggle),
    .commit_frame        (commit_frame),
    .commit_done_toggle  (commit_done_toggle),
    .commit_pending      (),
    .select_port_enable  (select_port_enable),
    .select_port_write   (select_port_write),
    .select_port_copy    (select_port_copy),
    .select_port_ebr     (select_port_ebr),
    .select_port_bank    (select_port_bank),
    .select_port_band    (select_port_band),
    .select_port_wdata   (select_port_wdata),
    .select_port_rdata   (select_port_rdata),
    .select_active_bank  (select_active_bank),
    .session_open        (),
    .session_current     (),
    .standby_in_use      (on_standby),
    .phy_mdc             (phy_mdc),
    .phy_mdio_out        (phy_mdio_out),
    .phy_mdio_drive      (phy_mdio_drive),
    .phy_mdio_in         (phy_mdio),
    .phy_reset_n         (phy_reset_n),
    .readout_enable          (readout_enable),
    .readout_mac             (readout_mac),
    .readout_ip              (readout_ip),
    .readout_ports           (readout_ports),
    .readout_status          ({readout_busy, events_waiting}),
    .readout_accepts_ignored (accepts_ignored),
    .readout_events_dropped  (events_dropped),
    .readout_datagrams_sent  (datagrams_sent),
    .monitor_request_valid   (monitor_request_valid),
    .monitor_request_ready   (monitor_request_ready),
    .monitor_request_write   (monitor_request_write),
    .monitor_request_address (monitor_request_address),
    .monitor_request_wdata   (monitor_request_wdata),
    .monitor_response_valid  (monitor_response_valid),
    .monitor_response_rdata  (monitor_response_rdata),
    .monitor_response_error  (monitor_response_error)
  );

  // ---------------------------------------------------------------- Ethernet
  register_link ethernet (
    .clk_ethernet  (clk_ethernet),
    .rst_ethernet  (rst_ethernet),
    .clk_control   (clk_control),
    .rst_control   (rst_control),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .reply         (reply),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready),
    .readout_data  (readout_data),
    .readout_last  (readout_last),
    .dropped_count ()
  );

  // ---------------------------------------------------------------- PHY management
  assign phy_mdio = phy_mdio_drive ? phy_mdio_out : 1'bz;

  // ==========================================================================
  // Readout
  // ==========================================================================

  // Receivers 30 to 32 belong to the later change and read 0 until then.
  logic [32:0][13:0] record_payload;
  logic [32:0]       record_locked;
  logic              core_accept;
  logic [2:0]        core_accept_type;
  logic [9:0]        core_accept_frame;

  assign record_payload = {42'h0, tap_payload};
  assign record_locked  = {3'b000, tap_locked};

  readout event_readout (
    .clk_capture           (clk_capture_left),
    .rst_capture           (rst_capture_left),
    .accept_valid          (accept_valid),
    .accept_type           (accept_type),
    .accept_frame          (accept_frame),
    .board_frame           (frame_number[9:0]),
    .clk_core              (clk_core),
    .rst_core              (rst_core),
    .link_write            (tap_write),
    .link_frame            (tap_frame[15:0]),
    .link_payload          (record_payload),
    .link_locked           (record_locked),
    .decision_write        (decision_write),
    .decision_output_frame (decision_frame),
    .decision_payload      (decision_payload),
    .readout_busy          (readout_busy),
    .events_waiting        (events_waiting),
    .accepts_ignored       (accepts_ignored),
    .events_dropped        (events_dropped),
    .core_accept           (core_accept),
    .core_type             (core_accept_type),
    .core_frame            (core_accept_frame),
    .clk_control           (clk_control),
    .readout_enable        (readout_enable),
    .destination_mac       (readout_mac),
    .destination_ip        (readout_ip),
    .destination_port      (readout_ports[31:16]),
    .source_port           (readout_ports[15:0]),
    .clk_ethernet          (clk_ethernet),
    .rst_ethernet          (rst_ethernet),
    .readout_valid         (readout_valid),
    .readout_ready         (readout_ready),
    .readout_data          (readout_data),
    .readout_last          (readout_last),
    .datagrams_sent        (datagrams_sent)
  );

  // ==========================================================================
  // Monitoring
  // ==========================================================================

  monitor_block #(.LINKS(NUM_DATA_LINKS)) monitoring (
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
    .decision_output_frame (decision_frame),
    .decision_payload      (decision_payload),
    .accept_valid          (core_accept),
    .accept_type           (core_accept_type),
    .accept_frame          (core_accept_frame),
    .play_active           (play_active),
    .play_force_locked     (play_force_locked),
    .play_payload          (play_payload),
    .clk_control           (clk_control),
    .rst_control           (rst_control),
    .reg_request_valid     (monitor_request_valid),
    .reg_request_ready     (monitor_request_ready),
    .reg_request_write     ({3{monitor_request_write}}),
    .reg_request_address   ({3{monitor_request_address}}),
    .reg_request_wdata     ({3{monitor_request_wdata}}),
    .reg_response_valid    (monitor_response_valid),
    .reg_response_rdata    (monitor_response_rdata),
    .reg_response_error    (monitor_response_error)
  );

  // ---------------------------------------------------------------- constant inputs
  // The per-link retrain requests have no source in this image.
  assign retrain_link = '0;

endmodule
