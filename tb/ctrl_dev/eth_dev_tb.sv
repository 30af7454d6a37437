// ============================================================================
// eth_dev_tb.sv  Register frames through RGMII pins and the control block
// ============================================================================

`timescale 1ns / 1ps

module eth_dev_tb;
  import ctrl_pkg::*;
  import eth_pkg::*;

  // ---------------------------------------------------------------- clocks
  logic clk_ethernet = 1'b0;
  logic clk_control  = 1'b0;
  logic rst_ethernet = 1'b1;
  logic rst_control  = 1'b1;

  always #4     clk_ethernet = ~clk_ethernet;
  always #7.874 clk_control  = ~clk_control;

  // ---------------------------------------------------------------- device
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd    = 4'h0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        request_valid, request_ready, reply_valid, reply_ready;
  datagram_t   request, reply;
  logic [15:0] dropped_count;

  register_link link (.*);

  logic [FINE_SHIFT_ENTRIES*2-1:0]   shadow_fine_shift;
  logic [LINK_MAP_ENTRIES*3-1:0]     shadow_link_map;
  logic [PERMUTATION_ENTRIES*4-1:0]  shadow_permutation;
  logic [RING_ADDRESS_ENTRIES*2-1:0] shadow_ring_address;
  logic [CHIP_MASK_ENTRIES-1:0]      shadow_chip_mask;
  logic [2:0]  shadow_threshold, shadow_sharing;
  logic [31:0] orbit_length, commit_frame;
  logic [4:0]  reset_request;
  logic        commit_toggle, commit_pending, session_open;
  logic [15:0] session_current;

  control_block control (
    .clk_control, .rst_control,
    .request_valid, .request_ready, .request,
    .reply_valid, .reply_ready, .reply,
    .domain_in_reset (4'h0), .reset_request,
    .board_frame_gray (32'h0), .clock_status (8'h0), .marker_error_count (16'h0),
    .decision_frame (32'h0), .latency_status (16'h0),
    .link_locked ('0), .link_slot_age ('0), .link_check_errors ('0),
    .link_loss_count ('0), .link_retrain_count ('0),
    .orbit_length, .shadow_fine_shift, .shadow_link_map,
    .shadow_permutation, .shadow_ring_address, .shadow_chip_mask,
    .shadow_threshold, .shadow_sharing,
    .commit_toggle, .commit_frame, .commit_done_toggle (1'b0), .commit_pending,
    .select_port_enable (), .select_port_write (), .select_port_copy (), .select_port_ebr (),
    .select_port_bank (), .select_port_band (), .select_port_wdata (),
    .select_port_rdata ('0), .select_active_bank (1'b0),
    .session_open, .session_current,
    .standby_in_use (1'b0), .phy_mdc (), .phy_mdio_out (), .phy_mdio_drive (),
    .phy_mdio_in (1'b1), .phy_reset_n (),
    .readout_enable (), .readout_mac (), .readout_ip (), .readout_ports (),
    .readout_status (7'h0), .readout_accepts_ignored (16'h0), .readout_events_dropped (16'h0),
    .readout_datagrams_sent (16'h0),
    .monitor_request_valid (), .monitor_request_ready (3'b000), .monitor_request_write (),
    .monitor_request_address (), .monitor_request_wdata (), .monitor_response_valid (3'b000),
    .monitor_response_rdata ('0), .monitor_response_error (3'b000)
  );

  // ---------------------------------------------------------------- readout source
  // Offers datagrams as the readout does: the first byte is held until it is
  // taken and every later byte follows in the next cycle. With repeat set the
  // next datagram is offered two cycles after the last byte of one.
  localparam int STREAM_BYTES = 418;
  localparam int          STREAM_WIRE_LENGTH = 8 + STREAM_BYTES + 4;
  localparam logic [63:0] STREAM_WIRE_BYTES  = 64'(STREAM_WIRE_LENGTH);

  logic       readout_valid = 1'b0;
  logic       readout_ready;
  logic [7:0] readout_data  = 8'h00;
  logic       readout_last  = 1'b0;
  int         stream_position = 0;
  int         stream_gaps     = 0;
  int         stream_offered  = 0;
  logic [7:0] stream_seed     = 8'h00;
  logic       stream_repeat   = 1'b0;
  int         stream_pause    = 0;

  function automatic logic [7:0] stream_byte(input logic [7:0] seed, input int position);
    return seed + 8'(position * 37);
  endfunction

  // The readout offers a datagram cut by an Ethernet reset again from its
  // first byte, at the earliest in the first cycle after the reset.
  always @(posedge clk_ethernet) begin
    if (rst_ethernet) begin
      if (readout_valid) begin
        readout_valid   <= 1'b0;
        readout_last    <= 1'b0;
        stream_position <= 0;
        stream_pause    <= 1;
      end
    end else if (readout_valid && readout_ready) begin
      if (readout_last) begin
        readout_valid   <= 1'b0;
        readout_last    <= 1'b0;
        stream_position <= 0;
        stream_pause    <= stream_repeat ? 2 : 0;
      end else begin
        readout_data    <= stream_byte(stream_seed, stream_position + 1);
        readout_last    <= stream_position + 1 == STREAM_BYTES - 1;
        stream_position <= stream_position + 1;
      end
    end else if (readout_valid && stream_position != 0) begin
      stream_gaps <= stream_gaps + 1;
    end else if (!readout_valid && stream_pause != 0) begin
      stream_pause <= stream_pause - 1;
      if (stream_pause == 1) begin
        readout_valid  <= 1'b1;
        readout_data   <= stream_byte(stream_seed, 0);
        stream_offered <= stream_offered + 1;
      end
    end
  end

  task automatic offer_stream(input logic [7:0] seed);
    @(negedge clk_ethernet);
    stream_seed    = seed;
    readout_data   = stream_byte(seed, 0);
    readout_last   = 1'b0;
    readout_valid  = 1'b1;
    stream_offered = stream_offered + 1;
  endtask

  // ---------------------------------------------------------------- interframe gap
  // Every stretch of idle line between two frames on the transmit pins must
  // last 96 bit times, 96 ns at 1 Gb/s (IEEE 802.3, clause 4).
  localparam realtime GAP_MINIMUM = 96.0;

  logic    tx_previous   = 1'b0;
  bit      tx_ended      = 1'b0;
  realtime tx_end_time   = 0.0;
  realtime gap_shortest  = 1.0e9;
  int      gaps_seen     = 0;
  int      gaps_short    = 0;

  always @(rgmii_tx_ctl) begin
    if (tx_previous === 1'b1 && rgmii_tx_ctl === 1'b0) begin
      tx_ended    = 1'b1;
      tx_end_time = $realtime;
    end else if (tx_previous === 1'b0 && rgmii_tx_ctl === 1'b1 && tx_ended) begin
      gaps_seen++;
      if ($realtime - tx_end_time < gap_shortest) gap_shortest = $realtime - tx_end_time;
      if ($realtime - tx_end_time < GAP_MINIMUM) begin
        gaps_short++;
        $display("FAIL interframe gap of %0.1f ns before the frame starting at %0.1f ns",
                 $realtime - tx_end_time, $realtime);
      end
    end
    tx_previous = rgmii_tx_ctl;
  end

  // ---------------------------------------------------------------- host
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP   = 32'hC0_A8_01_0A;
  localparam logic [15:0] HOST_PORT = 16'd40000;

  int passed = 0;
  int failed = 0;
  logic [7:0] frame [$];
  logic [7:0] seen [$];

  task automatic check(input string what, input logic [63:0] value, input logic [63:0] expected);
    if (value === expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: %h, expected %h", what, value, expected);
    end
  endtask

  function automatic void push_bytes(input logic [127:0] value, input int count);
    // value holds count bytes in its low bits, first byte highest
    for (int i = count - 1; i >= 0; i--) frame.push_back(value[i*8 +: 8]);
  endfunction

  task automatic build_frame(input datagram_t datagram, input logic [15:0] port, input logic corrupt);
    logic [15:0] sum;
    logic [31:0] crc;
    frame.delete();
    push_bytes(128'(BOARD_MAC_DEFAULT), 6);
    push_bytes(128'(HOST_MAC), 6);
    push_bytes(128'(ETHERTYPE_IPV4), 2);
    sum = 16'h4500;
    sum = ones_complement_add(sum, IP_LENGTH);
    sum = ones_complement_add(sum, 16'h4011);
    sum = ones_complement_add(sum, HOST_IP[31:16]);
    sum = ones_complement_add(sum, HOST_IP[15:0]);
    sum = ones_complement_add(sum, BOARD_IP_DEFAULT[31:16]);
    sum = ones_complement_add(sum, BOARD_IP_DEFAULT[15:0]);
    push_bytes(128'({8'h45, 8'h00, IP_LENGTH, 16'h0000, 16'h0000, 8'h40, 8'h11, ~sum}), 12);
    push_bytes(128'(HOST_IP), 4);
    push_bytes(128'(BOARD_IP_DEFAULT), 4);
    push_bytes(128'({HOST_PORT, port, UDP_LENGTH, 16'h0000}), 8);
    push_bytes(datagram, 16);
    push_bytes(128'(16'h0000), 2);
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    if (corrupt) crc[0] = ~crc[0];
    for (int i = 0; i < 4; i++) frame.push_back(crc[i*8 +: 8]);
  endtask

  // Byte error_byte of the wire bytes (0 is the first preamble byte) carries
  // a receive error, RX_CTL high at the rising and low at the falling edge.
  task automatic send_frame_error(input int error_byte);
    logic [7:0] wire_bytes [$];
    logic [7:0] value;
    wire_bytes = frame;
    for (int i = 0; i < 7; i++) wire_bytes.push_front(PREAMBLE_BYTE);
    wire_bytes.insert(7, SFD_BYTE);
    foreach (wire_bytes[i]) begin
      value = wire_bytes[i];
      @(negedge clk_ethernet);
      #2;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = value[3:0];
      @(posedge clk_ethernet);
      #2;
      rgmii_rxd    = value[7:4];
      if (i == error_byte) rgmii_rx_ctl = 1'b0;
    end
    @(negedge clk_ethernet);
    #2;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
  endtask

  task automatic send_frame();
    send_frame_error(-1);
  endtask

  // Replies are decoded from the pins: low nibble in the high phase of TXC,
  // high nibble in the low phase.
  task automatic receive_frame(output logic received);
    int idle;
    logic [7:0] value;
    seen.delete();
    idle = 0;
    received = 1'b0;
    while (idle < 400) begin
      @(posedge clk_ethernet);
      #2;
      if (rgmii_tx_ctl) begin
        value[3:0] = rgmii_txd;
        @(negedge clk_ethernet);
        #2;
        value[7:4] = rgmii_txd;
        seen.push_back(value);
        received = 1'b1;
        idle = 0;
      end else if (received) break;
      else idle++;
    end
  endtask

  task automatic exchange(input string name, input datagram_t sent, input logic [15:0] port,
                          input logic corrupt, input logic reply_expected, input datagram_t expected);
    logic received;
    logic [31:0] crc;
    datagram_t payload;
    build_frame(sent, port, corrupt);
    fork
      send_frame();
      receive_frame(received);
    join
    if (!reply_expected) begin
      check({name, " no reply"}, {63'h0, received}, 64'h0);
      return;
    end
    check({name, " reply seen"}, {63'h0, received}, 64'h1);
    if (!received) return;
    check({name, " reply length"}, 64'(seen.size()), 64'(8 + FRAME_BYTES));
    if (seen.size() != 8 + FRAME_BYTES) return;
    check({name, " preamble"}, 64'({seen[0], seen[7]}), 64'({PREAMBLE_BYTE, SFD_BYTE}));
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < 8 + FRAME_BYTES; i++) crc = crc32_byte(crc, seen[i]);
    check({name, " frame check sequence"}, 64'(crc), 64'(CRC_RESIDUE));
    check({name, " destination MAC"}, 64'({seen[8], seen[9], seen[10], seen[11], seen[12], seen[13]}), 64'(HOST_MAC));
    check({name, " destination IP"}, 64'({seen[8+30], seen[8+31], seen[8+32], seen[8+33]}), 64'(HOST_IP));
    check({name, " destination port"}, 64'({seen[8+36], seen[8+37]}), 64'(HOST_PORT));
    for (int i = 0; i < 16; i++) payload[(15 - i) * 8 +: 8] = seen[8 + PAYLOAD_START + i];
    check({name, " reply upper"}, payload[127:64], expected[127:64]);
    check({name, " reply lower"}, payload[63:0], expected[63:0]);
  endtask

  task automatic check_stream(input string name, input logic received, input logic [7:0] seed);
    logic [31:0] crc;
    int          wrong;
    check({name, " seen"}, {63'h0, received}, 64'h1);
    check({name, " length"}, 64'(seen.size()), STREAM_WIRE_BYTES);
    if (seen.size() != 8 + STREAM_BYTES + 4) return;
    check({name, " preamble"}, 64'({seen[0], seen[7]}), 64'({PREAMBLE_BYTE, SFD_BYTE}));
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < 8 + STREAM_BYTES + 4; i++) crc = crc32_byte(crc, seen[i]);
    check({name, " frame check sequence"}, 64'(crc), 64'(CRC_RESIDUE));
    wrong = 0;
    for (int i = 0; i < STREAM_BYTES; i++) if (seen[8 + i] !== stream_byte(seed, i)) wrong++;
    check({name, " bytes"}, 64'(wrong), 64'd0);
  endtask

  task automatic check_reply(input string name, input logic received, input datagram_t expected);
    logic [31:0] crc;
    datagram_t   payload;
    check({name, " seen"}, {63'h0, received}, 64'h1);
    check({name, " length"}, 64'(seen.size()), 64'(8 + FRAME_BYTES));
    if (seen.size() != 8 + FRAME_BYTES) return;
    crc = 32'hFFFF_FFFF;
    for (int i = 8; i < 8 + FRAME_BYTES; i++) crc = crc32_byte(crc, seen[i]);
    check({name, " frame check sequence"}, 64'(crc), 64'(CRC_RESIDUE));
    for (int i = 0; i < 16; i++) payload[(15 - i) * 8 +: 8] = seen[8 + PAYLOAD_START + i];
    check({name, " reply upper"}, payload[127:64], expected[127:64]);
    check({name, " reply lower"}, payload[63:0], expected[63:0]);
  endtask

  function automatic datagram_t make(input logic [7:0] opcode, input logic [7:0] status,
                                     input logic [15:0] session, input logic [31:0] number,
                                     input logic [15:0] address, input logic [31:0] data);
    datagram_t d;
    d = '0;
    d.opcode = opcode;
    d.status = status;
    d.session = session;
    d.sequence_number = number;
    d.address = address;
    d.data = data;
    return d;
  endfunction

  // Frames are collected by a process of their own, so the sequence below
  // sends a request while frames arrive without a fork.
  event       collect_start;
  event       collect_done;
  int         collect_count = 0;
  logic [7:0] collected [4][512];
  int         collected_size [4];
  logic       collected_seen [4];

  initial forever begin
    @(collect_start);
    for (int i = 0; i < collect_count; i++) begin
      receive_frame(collected_seen[i]);
      collected_size[i] = seen.size();
      for (int j = 0; j < seen.size() && j < 512; j++) collected[i][j] = seen[j];
    end
    -> collect_done;
  end

  task automatic collect_frames(input int count);
    collect_count = count;
    -> collect_start;
  endtask

  task automatic check_collected(input int i, input string name, input logic [7:0] seed,
                                 input datagram_t reply_expected, output int kind);
    seen.delete();
    for (int j = 0; j < collected_size[i] && j < 512; j++) seen.push_back(collected[i][j]);
    kind = seen.size() == 8 + FRAME_BYTES ? 1 : seen.size() == STREAM_WIRE_LENGTH ? 2 : 0;
    if (kind == 1) check_reply({name, " reply"}, collected_seen[i], reply_expected);
    else           check_stream({name, " datagram"}, collected_seen[i], seed);
  endtask



  // ---------------------------------------------------------------- Ethernet reset in a frame
  int cut_points [4]    = '{3, 200, 427, 431};
  int reset_lengths [3] = '{1, 3, 6};

  // The reset is asserted cut cycles after TX_CTL rises for a datagram, for
  // length cycles. With the stream repeating, the frames after the reset
  // are the cut datagram whole, then the next one.
  task automatic cut_stream(input string name, input logic [7:0] seed, input int cut, input int length,
                            input int first_kind);
    int kinds [3];
    int kind;
    stream_repeat = 1'b1;
    collect_frames(3);
    offer_stream(seed);
    @(posedge rgmii_tx_ctl);
    repeat (cut) @(posedge clk_ethernet);
    @(negedge clk_ethernet) rst_ethernet = 1'b1;
    repeat (length) @(negedge clk_ethernet);
    rst_ethernet = 1'b0;
    @(collect_done);
    stream_repeat = 1'b0;
    seen.delete();
    for (int j = 0; j < collected_size[0] && j < 512; j++) seen.push_back(collected[0][j]);
    kinds[0] = seen.size() == STREAM_WIRE_LENGTH ? 2 : 0;
    if (first_kind == 2) check_stream({name, " datagram before the reset"}, collected_seen[0], seed);
    // The kind passes through a scalar, because Icarus crashes on an element
    // of an automatic array given as an output argument.
    for (int i = 1; i < 3; i++) begin
      check_collected(i, $sformatf("%s, frame %0d", name, i), seed, '0, kind);
      kinds[i] = kind;
    end
    check({name, " frames"}, 64'({16'(kinds[0]), 16'(kinds[1]), 16'(kinds[2])}),
          64'({16'(first_kind), 16'd2, 16'd2}));
    wait (!readout_valid && stream_pause == 0);
    repeat (40) @(posedge clk_ethernet);
  endtask

  // ---------------------------------------------------------------- receive error
  // A write whose wire byte error_byte carries a receive error, then 12 byte
  // times later the same sequence number with another value. Only the second
  // may be executed, and the first is counted as dropped.
  task automatic errored_write(input string name, input int error_byte, input logic [15:0] session,
                               input logic [31:0] number, input logic [31:0] errored_value,
                               input logic [31:0] value);
    logic [15:0] dropped_before;
    int          replies;
    dropped_before = dropped_count;
    collect_frames(2);
    build_frame(make(8'h03, 8'h00, session, number, ADDRESS_ORBIT_LENGTH, errored_value),
                REGISTER_PORT_DEFAULT, 1'b0);
    send_frame_error(error_byte);
    repeat (11) @(negedge clk_ethernet);
    build_frame(make(8'h03, 8'h00, session, number, ADDRESS_ORBIT_LENGTH, value), REGISTER_PORT_DEFAULT, 1'b0);
    send_frame();
    @(collect_done);
    replies = 0;
    for (int i = 0; i < 2; i++)
      if (collected_seen[i]) begin
        replies++;
        seen.delete();
        for (int j = 0; j < collected_size[i] && j < 512; j++) seen.push_back(collected[i][j]);
        check_reply($sformatf("%s, reply %0d", name, i), 1'b1,
                    make(8'h83, 8'h00, session, number, ADDRESS_ORBIT_LENGTH, 32'h0));
      end
    check({name, " replies"}, 64'(replies), 64'd1);
    check({name, " orbit length"}, 64'(orbit_length), 64'(value));
    check({name, " dropped"}, 64'(dropped_count - dropped_before), 64'd1);
  endtask

  // ---------------------------------------------------------------- cases
  initial begin
    logic [15:0] dropped_before;
    logic [31:0] crc;
    logic [15:0] sum;
    logic [15:0] header [10];
    logic        received;
    int          kinds [4];
    logic [15:0] session_new;

    // Known vectors, so that a fault shared by the device and this bench shows
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++) crc = crc32_byte(crc, 8'h31 + 8'(i));
    check("crc of 123456789", {32'h0, ~crc}, 64'hCBF43926);
    header = '{16'h4500, 16'h0073, 16'h0000, 16'h4000, 16'h4011, 16'h0000, 16'hC0A8, 16'h0001, 16'hC0A8, 16'h00C7};
    sum = 16'h0000;
    foreach (header[i]) sum = ones_complement_add(sum, header[i]);
    check("ipv4 header checksum", {48'h0, ~sum}, 64'hB861);

    repeat (10) @(posedge clk_control);
    rst_control = 1'b0;
    @(posedge clk_ethernet) rst_ethernet = 1'b0;
    repeat (10) @(posedge clk_control);

    exchange("open", make(8'h01, 8'h00, 16'h0, 32'd0, 16'h0, 32'h1234), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h81, 8'h00, 16'h1, 32'd0, 16'h0, 32'h1234));
    exchange("read id", make(8'h02, 8'h00, 16'h1, 32'd1, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h82, 8'h00, 16'h1, 32'd1, ADDRESS_ID, ID_VALUE));

    dropped_before = dropped_count;
    exchange("bad crc", make(8'h03, 8'h00, 16'h1, 32'd2, ADDRESS_THRESHOLD, 32'd5), REGISTER_PORT_DEFAULT, 1'b1, 1'b0, '0);
    check("bad crc dropped", 64'(dropped_count - dropped_before), 64'd1);
    exchange("wrong port", make(8'h03, 8'h00, 16'h1, 32'd2, ADDRESS_THRESHOLD, 32'd5), 16'd50002, 1'b0, 1'b0, '0);

    exchange("write", make(8'h03, 8'h00, 16'h1, 32'd2, ADDRESS_THRESHOLD, 32'd5), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h83, 8'h00, 16'h1, 32'd2, ADDRESS_THRESHOLD, 32'd0));
    exchange("read back", make(8'h02, 8'h00, 16'h1, 32'd3, ADDRESS_THRESHOLD, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h82, 8'h00, 16'h1, 32'd3, ADDRESS_THRESHOLD, 32'd5));
    exchange("repeat", make(8'h02, 8'h00, 16'h1, 32'd3, ADDRESS_THRESHOLD, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h82, 8'h00, 16'h1, 32'd3, ADDRESS_THRESHOLD, 32'd5));
    check("threshold", 64'(shadow_threshold), 64'd5);

    // A reset of either side at any point of an exchange may lose the reply,
    // and the next request is still served. The same number is used again,
    // so a request executed before the reset is answered from the store.
    for (int delay = 0; delay < 48; delay += 3) begin
      build_frame(make(8'h02, 8'h00, 16'h1, 32'd4, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0);
      send_frame();
      repeat (delay) @(posedge clk_ethernet);
      @(negedge clk_ethernet) rst_ethernet = 1'b1;
      repeat (6) @(negedge clk_ethernet);
      rst_ethernet = 1'b0;
      repeat (120) @(posedge clk_ethernet);
      exchange($sformatf("after an ethernet reset %0d cycles after a request", delay),
               make(8'h02, 8'h00, 16'h1, 32'd4, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
               make(8'h82, 8'h00, 16'h1, 32'd4, ADDRESS_ID, ID_VALUE));
    end

    for (int delay = 0; delay < 48; delay += 3) begin
      build_frame(make(8'h02, 8'h00, 16'h1, 32'd5, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0);
      send_frame();
      repeat (delay) @(posedge clk_ethernet);
      @(negedge clk_control) rst_control = 1'b1;
      repeat (3) @(negedge clk_control);
      rst_control = 1'b0;
      repeat (120) @(posedge clk_ethernet);
      exchange($sformatf("after a control reset %0d cycles after a request", delay),
               make(8'h02, 8'h00, 16'h1, 32'd5, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
               make(8'h82, 8'h01, 16'h1, 32'd5, ADDRESS_ID, 32'h0000_0001));
    end

    // A readout datagram alone, then one offered with a request, then a
    // request among datagrams offered back to back. The transmitter must
    // send every frame whole, and a reply must wait for at most one datagram.
    // The session is closed since the control resets, so the replies are
    // refusals, which serve as well.
    offer_stream(8'h11);
    receive_frame(received);
    check_stream("datagram alone", received, 8'h11);

    collect_frames(2);
    offer_stream(8'h22);
    build_frame(make(8'h02, 8'h00, 16'h1, 32'd6, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0);
    send_frame();
    @(collect_done);
    for (int i = 0; i < 2; i++)
      check_collected(i, $sformatf("beside a request, frame %0d", i), 8'h22,
                      make(8'h82, 8'h01, 16'h1, 32'd6, ADDRESS_ID, 32'h0000_0001), kinds[i]);
    check("frames beside a request", 64'({16'(kinds[0]), 16'(kinds[1])}), 64'({16'd2, 16'd1}));

    // The request arrives while the first datagram is sent, so its reply
    // goes out between the first and the second.
    stream_repeat = 1'b1;
    collect_frames(4);
    offer_stream(8'h33);
    build_frame(make(8'h02, 8'h00, 16'h1, 32'd7, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0);
    repeat (60) @(posedge clk_ethernet);
    send_frame();
    @(collect_done);
    stream_repeat = 1'b0;
    for (int i = 0; i < 4; i++)
      check_collected(i, $sformatf("among datagrams, frame %0d", i), 8'h33,
                      make(8'h82, 8'h01, 16'h1, 32'd7, ADDRESS_ID, 32'h0000_0001), kinds[i]);
    check("frames among datagrams", 64'({16'(kinds[0]), 16'(kinds[1]), 16'(kinds[2]), 16'(kinds[3])}),
          64'({16'd2, 16'd1, 16'd2, 16'd2}));
    wait (!readout_valid);
    check("no gap inside a datagram", 64'(stream_gaps), 64'd0);
    repeat (40) @(posedge clk_ethernet);

    // Ethernet resets of 1, 3 and 6 cycles in the preamble, the data, the
    // frame check sequence and the gap after a datagram
    foreach (cut_points[c])
      foreach (reset_lengths[r])
        cut_stream($sformatf("reset of %0d cycles %0d cycles into a datagram", reset_lengths[r], cut_points[c]),
                   8'(8'h40 + 8'(4 * c + r)), cut_points[c], reset_lengths[r], cut_points[c] < 430 ? 0 : 2);

    // A reply waits while a datagram is sent, and an Ethernet reset cuts the
    // datagram. The reply leaves first after the reset, then the datagram.
    foreach (reset_lengths[r]) begin
      collect_frames(3);
      offer_stream(8'h66);
      build_frame(make(8'h02, 8'h00, 16'h1, 32'd8, ADDRESS_ID, 32'h0), REGISTER_PORT_DEFAULT, 1'b0);
      repeat (60) @(posedge clk_ethernet);
      send_frame();
      repeat (150) @(posedge clk_ethernet);
      @(negedge clk_ethernet) rst_ethernet = 1'b1;
      repeat (reset_lengths[r]) @(negedge clk_ethernet);
      rst_ethernet = 1'b0;
      @(collect_done);
      kinds[0] = collected_size[0] < STREAM_WIRE_LENGTH ? 0 : 2;
      for (int i = 1; i < 3; i++)
        check_collected(i, $sformatf("reply waiting at a reset of %0d cycles, frame %0d", reset_lengths[r], i),
                        8'h66, make(8'h82, 8'h01, 16'h1, 32'd8, ADDRESS_ID, 32'h0000_0001), kinds[i]);
      check($sformatf("reply waiting at a reset of %0d cycles, frames", reset_lengths[r]),
            64'({16'(kinds[0]), 16'(kinds[1]), 16'(kinds[2])}), 64'({16'd0, 16'd1, 16'd2}));
      wait (!readout_valid && stream_pause == 0);
      repeat (40) @(posedge clk_ethernet);
    end

    // Receive errors in the third preamble byte and in the start delimiter,
    // in a session of their own
    session_new = session_current + 16'd1;
    exchange("open for receive errors", make(8'h01, 8'h00, 16'h0, 32'd100, 16'h0, 32'h5EED), REGISTER_PORT_DEFAULT,
             1'b0, 1'b1, make(8'h81, 8'h00, session_new, 32'd100, 16'h0, 32'h5EED));
    errored_write("receive error in the preamble", 2, session_new, 32'd101, 32'd9999, 32'd5000);
    exchange("read back after a receive error in the preamble",
             make(8'h02, 8'h00, session_new, 32'd102, ADDRESS_ORBIT_LENGTH, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h82, 8'h00, session_new, 32'd102, ADDRESS_ORBIT_LENGTH, 32'd5000));
    errored_write("receive error in the start delimiter", 7, session_new, 32'd103, 32'd7777, 32'd4000);
    exchange("read back after a receive error in the start delimiter",
             make(8'h02, 8'h00, session_new, 32'd104, ADDRESS_ORBIT_LENGTH, 32'h0), REGISTER_PORT_DEFAULT, 1'b0, 1'b1,
             make(8'h82, 8'h00, session_new, 32'd104, ADDRESS_ORBIT_LENGTH, 32'd4000));

    $display("%0d interframe gaps, shortest %0.1f ns", gaps_seen, gap_shortest);
    check("interframe gaps seen", 64'(gaps_seen > 40), 64'd1);
    check("interframe gaps shorter than 96 ns", 64'(gaps_short), 64'd0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eth_dev_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "eth_dev_tb timed out");
  end

endmodule
