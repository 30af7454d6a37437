// ============================================================================
// clock_source_tb.sv  Reference loss with and without the Ethernet link
// ============================================================================

`timescale 1ns / 1ps

module clock_source_tb;
  import l1t_pkg::*;
  import tb_pkg::lane_word_t;

  localparam real REFERENCE_PERIOD = 7.874;
  localparam real FRAME_NS         = 4.0 * REFERENCE_PERIOD;
  localparam real PHY_PERIOD       = 8.0;

  int failures = 0;
  int checks   = 0;
  string phase_name = "start";

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0.3f us, %s: %s", $realtime / 1000.0, phase_name, message);
    end
  endtask

  // ==========================================================================
  // Board clocks
  // ==========================================================================

  // The reference stops at a chosen level. The PHY's 125 MHz output and the
  // receive clock are set apart, because the receive clock is the one that
  // stops without a link or runs at 25 MHz at 100 Mb/s.
  bit   reference_on    = 1'b1;
  logic reference_stop  = 1'b0;
  logic reference_clock = 1'b0;
  bit   phy_on          = 1'b1;
  logic phy_clock       = 1'b0;
  real  receive_period  = PHY_PERIOD;
  bit   receive_on      = 1'b1;
  logic rgmii_rxc       = 1'b0;

  initial forever begin
    #(REFERENCE_PERIOD / 2.0);
    reference_clock = reference_on ? ~reference_clock : reference_stop;
  end

  initial begin
    #1.3;
    forever begin
      #(PHY_PERIOD / 2.0);
      phy_clock = phy_on ? ~phy_clock : 1'b0;
    end
  end

  initial begin
    #2.1;
    forever begin
      #(receive_period / 2.0);
      rgmii_rxc = receive_on ? ~rgmii_rxc : 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic clk_monitor;
  logic standby_clock, standby_locked;
  logic reference_lost, on_standby, reference_returned;
  logic pll_input;
  logic ethernet_clock_good;
  logic left_edge, clk_core, clk_control, left_locked;
  logic [1:0] bank_edge;
  logic clk_capture, left_ready;
  logic rst_frame_counter, rst_capture_left, rst_capture_right, rst_core, rst_control, rst_ethernet;

  monitor_clock oscillator (.clk_monitor (clk_monitor));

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
    .clk_ethernet        (rgmii_rxc),
    .clk_monitor         (clk_monitor),
    .ethernet_clock_good (ethernet_clock_good)
  );

  main_pll #(.CORE_OUTPUTS (1'b1)) left_pll (
    .reference     (pll_input),
    .edge_clock    (left_edge),
    .core_clock    (clk_core),
    .control_clock (clk_control),
    .locked        (left_locked)
  );

  side_clocks left_clocks (
    .pll_edge_clock (left_edge),
    .pll_locked     (left_locked),
    .clk_sequencer  (clk_control),
    .divider_slip   (1'b0),
    .edge_clock     (bank_edge),
    .capture_clock  (clk_capture),
    .ready          (left_ready)
  );

  reset_controller resets (
    .clk_capture_left      (clk_capture),
    .clk_capture_right     (clk_capture),
    .clk_core              (clk_core),
    .clk_control           (clk_control),
    .clk_ethernet          (rgmii_rxc),
    .left_ready            (left_ready),
    .right_ready           (left_ready),
    .capture_left_hold     (1'b0),
    .board_reset           (1'b0),
    .reference_returned    (reference_returned),
    .request_capture_left  (1'b0),
    .request_capture_right (1'b0),
    .request_core          (1'b0),
    .request_control       (1'b0),
    .request_ethernet      (1'b0),
    .ethernet_clock_good   (ethernet_clock_good),
    .rst_frame_counter     (rst_frame_counter),
    .rst_capture_left      (rst_capture_left),
    .rst_capture_right     (rst_capture_right),
    .rst_core              (rst_core),
    .rst_control           (rst_control),
    .rst_ethernet          (rst_ethernet)
  );

  // ==========================================================================
  // Output path of lane 0
  // ==========================================================================

  // The board frame counter steps every four capture cycles, as it does
  // before the timing receiver locks, and the core writes a valid decision
  // for every frame two frames ahead, so that each lane 0 word shows whether
  // the output slot read was forced to the no-decision word.
  logic [31:0] frame_number;
  logic [1:0]  frame_cycle;
  logic        frame_last;

  always_ff @(posedge clk_capture or posedge rst_frame_counter)
    if (rst_frame_counter) begin
      frame_number <= '0;
      frame_cycle  <= '0;
    end else begin
      frame_cycle <= frame_cycle + 2'd1;
      if (frame_cycle == 2'd3) frame_number <= frame_number + 32'd1;
    end

  assign frame_last = frame_cycle == 2'd3;

  logic [31:0]      write_frame;
  logic [3:0][13:0] write_payload;
  logic             lost_capture;
  logic [3:0][13:0] lane_payload;
  logic             lane;

  assign write_frame   = frame_number + 32'd3;
  assign write_payload = {14'h3FFF, 14'h3FFF, 14'h3FFF, {5'(write_frame), 5'h0, 4'h8}};

  cdc_sync standby_crossing (
    .clk (clk_capture),
    .rst (rst_frame_counter),
    .in  (on_standby),
    .out (lost_capture)
  );

  output_slot_buffer output_slots (
    .clk_core           (clk_core),
    .write_enable       (!rst_core),
    .write_index        (write_frame[2:0]),
    .write_output_frame (write_frame),
    .write_payload      (write_payload),
    .clk_capture        (clk_capture),
    .rst_capture        (rst_frame_counter),
    .read_enable        (frame_last),
    .read_output_frame  (frame_number + 32'd1),
    .force_idle         (lost_capture),
    .read_payload       (lane_payload)
  );

  output_lane lane_zero (
    .clk_edge    (bank_edge[0]),
    .clk_capture (clk_capture),
    .rst_capture (rst_frame_counter),
    .frame_mod4  (frame_number[1:0]),
    .frame_cycle (frame_cycle),
    .payload     (lane_payload[0]),
    .lane        (lane)
  );

  logic lane_locked;
  int   word_count, framing_errors, lane_losses, glitches;

  serial_lane_decoder #(.LANE (0)) decoder (
    .lane           (lane),
    .locked         (lane_locked),
    .word_count     (word_count),
    .word_f         (),
    .word_payload   (),
    .word_start_ps  (),
    .framing_errors (framing_errors),
    .losses         (lane_losses),
    .glitches       (glitches)
  );

  // ==========================================================================
  // Observers
  // ==========================================================================

  // ---------------------------------------------------------------- lane words
  int valid_words = 0;
  int idle_words  = 0;
  int other_words = 0;

  initial forever begin
    lane_word_t word;
    #5;
    while (decoder.words.size() != 0) begin
      word = decoder.words.pop_front();
      if (word.payload == NO_DECISION_LANE0) idle_words++;
      else if (word.payload[3])            valid_words++;
      else                                 other_words++;
    end
  end

  task automatic clear_words();
    #10;
    valid_words = 0;
    idle_words  = 0;
    other_words = 0;
  endtask

  // ---------------------------------------------------------------- PLL input pulses
  // Shortest high and low time of the switched PLL input while it toggles.
  real input_rise = -1.0, input_fall = -1.0;
  real shortest_pulse = 1.0e9;

  always @(posedge pll_input) begin
    if (input_fall >= 0.0 && $realtime - input_fall < shortest_pulse) shortest_pulse = $realtime - input_fall;
    input_rise = $realtime;
  end

  always @(negedge pll_input) begin
    if (input_rise >= 0.0 && $realtime - input_rise < shortest_pulse) shortest_pulse = $realtime - input_rise;
    input_fall = $realtime;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_frames(input int frames);
    #(frames * FRAME_NS);
  endtask

  // Waits until the condition holds or the frames have passed, and leaves
  // the frames waited in the variable given.
  `define WAIT_FOR(what, condition, frames, waited) \
    begin \
      real begun; \
      begun = $realtime; \
      while (!(condition) && $realtime - begun < (frames) * FRAME_NS) #1; \
      waited = ($realtime - begun) / FRAME_NS; \
      check(condition, $sformatf("%s not seen within %0d frames", what, frames)); \
    end

  // Running on the reference: valid decisions, framed, no loss declared.
  task automatic expect_running(input int frames);
    int errors_before;
    errors_before = framing_errors;
    clear_words();
    wait_frames(frames);
    check(!reference_lost, "loss declared with the reference present");
    check(lane_locked, "lane 0 decoder not locked");
    check(framing_errors == errors_before, $sformatf("%0d framing errors", framing_errors - errors_before));
    check(valid_words >= frames - 4 && idle_words == 0 && other_words == 0,
          $sformatf("%0d valid, %0d no-decision, %0d other words in %0d frames",
                    valid_words, idle_words, other_words, frames));
  endtask

  // Loss, standby and return, with every word framed and a no-decision word
  // from the loss until the return.
  task automatic loss_and_return(input string name, input logic stop_level, input bit standby_late);
    real  stopped;
    real  waited;
    int   errors_before;
    int   losses_before;

    phase_name = name;
    expect_running(64);

    // The PHY clock stops well before the loss, as in a PHY reset pulse, so
    // that the standby PLL has dropped its lock when the loss is declared.
    if (standby_late) begin
      phy_on = 1'b0;
      wait_frames(100);
      check(!standby_locked, "standby PLL still locked without the PHY clock");
    end

    errors_before  = framing_errors;
    losses_before  = lane_losses;
    shortest_pulse = 1.0e9;
    reference_stop = stop_level;
    reference_on   = 1'b0;
    stopped        = $realtime;

    `WAIT_FOR("reference loss", reference_lost === 1'b1, 16, waited);
    $display("%s: loss declared %0.2f frames after the reference stopped", name, waited);
    check(waited <= 16.0, $sformatf("loss declared after %0.2f frames", waited));

    // One frame for the crossing into the capture domain and one for the
    // word already loaded.
    `WAIT_FOR("standby state", on_standby === 1'b1, 4, waited);
    wait_frames(3);
    clear_words();

    if (standby_late) begin
      wait_frames(200);
      check(!switch.select_standby, "standby selected without a locked standby PLL");
      check(!pll_input, "PLL input not held low without a standby clock");
      phy_on = 1'b1;
      `WAIT_FOR("standby lock", standby_locked === 1'b1, 200, waited);
      $display("%s: standby PLL locked %0.1f frames after the PHY clock started", name, waited);
    end

    `WAIT_FOR("left PLL lock on standby", left_locked === 1'b1, 300, waited);
    $display("%s: left PLL locked on the standby clock %0.1f frames later", name, waited);
    wait_frames(100);
    if (!standby_late) begin
      check(framing_errors == errors_before,
            $sformatf("%0d framing errors through the switch", framing_errors - errors_before));
      check(lane_losses == losses_before, "lane 0 lost its framing through the switch");
    end
    // Without any clock at the PLL input the lanes are not framed, so only
    // the absence of decisions is required then.
    if (standby_late)
      check(valid_words == 0, $sformatf("on standby: %0d valid words", valid_words));
    else
      check(valid_words == 0 && other_words == 0 && idle_words >= 90,
            $sformatf("on standby: %0d valid, %0d no-decision, %0d other words",
                      valid_words, idle_words, other_words));
    $display("%s: on standby %0d no-decision, %0d valid, %0d misframed words",
             name, idle_words, valid_words, other_words);

    // Once the main PLLs have locked on the late standby clock, the lanes are
    // framed again.
    if (standby_late) begin
      errors_before = framing_errors;
      clear_words();
      wait_frames(64);
      check(framing_errors == errors_before && valid_words == 0 && other_words == 0 && idle_words >= 60,
            $sformatf("locked on the late standby: %0d framing errors, %0d no-decision, %0d other words",
                      framing_errors - errors_before, idle_words, other_words));
    end
    check(shortest_pulse > 3.5, $sformatf("PLL input pulse of %0.3f ns", shortest_pulse));

    // Return after 1,024 frames of reference
    errors_before  = framing_errors;
    shortest_pulse = 1.0e9;
    reference_on   = 1'b1;
    `WAIT_FOR("reference return", reference_lost === 1'b0, 1100, waited);
    $display("%s: return declared %0.1f frames after the reference restarted", name, waited);
    check(waited >= 1000.0, $sformatf("return declared after %0.1f frames", waited));
    `WAIT_FOR("switch back", on_standby === 1'b0, 16, waited);
    `WAIT_FOR("left PLL lock on the reference", left_locked === 1'b1, 300, waited);
    wait_frames(100);
    check(shortest_pulse > 3.5, $sformatf("PLL input pulse of %0.3f ns at the return", shortest_pulse));
    if (!standby_late)
      check(framing_errors == errors_before,
            $sformatf("%0d framing errors through the return", framing_errors - errors_before));
    expect_running(64);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : sequence_process
    real waited;

    phase_name = "start-up";
    `WAIT_FOR("start-up", left_ready === 1'b1, 400, waited);
    `WAIT_FOR("lane 0 framing", lane_locked === 1'b1, 100, waited);
    wait_frames(300);
    check(ethernet_clock_good && !rst_ethernet, "Ethernet domain held with a 125 MHz receive clock");
    expect_running(300);

    // Link up
    loss_and_return("link up, reference stopped low", 1'b0, 1'b0);

    // Link down: the receive clock stops and the Ethernet domain is held
    phase_name = "link down";
    receive_on = 1'b0;
    wait_frames(300);
    check(!ethernet_clock_good && rst_ethernet, "Ethernet domain not held with the receive clock stopped");
    loss_and_return("link down, reference stopped high", 1'b1, 1'b0);
    check(rst_ethernet, "Ethernet domain released without a receive clock");

    // 100 Mb/s: the receive clock runs at 25 MHz
    phase_name = "100 Mb/s";
    receive_period = 40.0;
    receive_on     = 1'b1;
    wait_frames(300);
    check(!ethernet_clock_good && rst_ethernet, "Ethernet domain not held with a 25 MHz receive clock");
    loss_and_return("100 Mb/s, reference stopped low", 1'b0, 1'b0);

    // Link up again
    phase_name = "link up again";
    receive_period = PHY_PERIOD;
    wait_frames(300);
    check(ethernet_clock_good && !rst_ethernet, "Ethernet domain not released at 125 MHz");

    // Reference lost while the PHY clock is absent, the PHY in its reset
    loss_and_return("PHY clock absent at the loss", 1'b0, 1'b1);

    $display("clock_source_tb: %0d checks, %0d failures", checks, failures);
    if (failures != 0) $fatal(1, "clock_source_tb: %0d failures", failures);
    $display("clock_source_tb: pass");
    $finish;
  end

  initial begin
    #25ms;
    $fatal(1, "clock_source_tb: time-out");
  end

endmodule
