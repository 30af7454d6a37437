// ============================================================================
// rgmii_host.sv  Register host and readout receiver at the RGMII pins
// ============================================================================

`timescale 1ps / 1fs

module rgmii_host #(
  parameter logic [47:0] BOARD_MAC     = 48'h02_00_00_4C_31_54,
  parameter logic [31:0] BOARD_IP      = 32'hC0_A8_01_32,
  parameter logic [15:0] REGISTER_PORT = 16'd50001,
  parameter logic [47:0] HOST_MAC      = 48'h02_00_00_00_00_0A,
  parameter logic [31:0] HOST_IP       = 32'hC0_A8_01_0A,
  parameter logic [15:0] HOST_PORT     = 16'd40001,
  parameter real         CLOCK_PS      = 8000.0
) (
  input  logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  localparam logic [7:0] OPCODE_OPEN  = 8'h01;
  localparam logic [7:0] OPCODE_READ  = 8'h02;
  localparam logic [7:0] OPCODE_WRITE = 8'h03;
  localparam logic [7:0] STATUS_OK      = 8'h00;
  localparam logic [7:0] STATUS_SESSION = 8'h01;

  localparam int REQUEST_BYTES   = 64;
  localparam int GAP_BYTES       = 12;
  localparam int READOUT_BYTES   = 418;
  localparam real REPLY_WAIT_PS  = 24.0e6;
  localparam real DROP_WAIT_PS   = 4.0e6;

  import tb_pkg::*;

  typedef byte unsigned frame_t [$];

  // Checks seen to fail on purpose: 1 flips a bit of every frame at the
  // transmit pins, 2 flips a bit of the IPv4 header and mends the FCS, 3
  // sends the frames meant to be dropped without their fault, 4 loses every
  // register reply.
  int fault_demo;

  initial if (!$value$plusargs("host_fault_demo=%d", fault_demo)) fault_demo = 0;

  // ---------------------------------------------------------------- counters
  int  failures;
  int  requests_sent;
  int  replies_seen;
  int  replies_dropped;
  int  frames_seen;
  bit  busy;
  real launched_ps;
  real replied_ps;

  logic [15:0] session;
  logic [31:0] last_sequence;
  logic [31:0] nonce;
  bit          session_held;
  int          opens;

  // Other datagrams seen at the transmit pins, kept for the readout checker
  frame_t readout_frames [$];
  real    readout_start_ps [$];
  real    readout_end_ps [$];
  int     readout_bad;

  function automatic void fail(input string message);
    failures++;
    $display("[%t] FAIL host: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Checksums
  // ==========================================================================

  function automatic logic [31:0] crc32(input frame_t data, input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_sum(input frame_t data, input int first);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {data[first + i], data[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic int field(input frame_t data, input int first, input int count);
    longint value;
    value = 0;
    for (int i = 0; i < count; i++) value = (value << 8) | data[first + i];
    return int'(value);
  endfunction

  function automatic void put(ref frame_t data, input int first, input int count, input longint value);
    for (int i = 0; i < count; i++) data[first + i] = byte'(value >> (8 * (count - 1 - i)));
  endfunction

  // ==========================================================================
  // Request frames
  // ==========================================================================

  function automatic frame_t request_frame(input logic [7:0] opcode, input logic [15:0] number,
                                           input logic [31:0] sequence_number, input logic [15:0] address,
                                           input logic [31:0] data, input request_fault_t fault_in);
    frame_t         frame;
    logic [15:0]    checksum;
    logic [31:0]    fcs;
    request_fault_t fault;

    fault = fault_demo == 3 ? '{default: 0} : fault_in;
    frame = {};
    repeat (REQUEST_BYTES - 4) frame.push_back(8'h00);

    // Ethernet, IPv4 and UDP headers
    put(frame, 0, 6, BOARD_MAC);
    put(frame, 6, 6, HOST_MAC);
    put(frame, 12, 2, 16'h0800);
    put(frame, 14, 2, 16'h4500);
    put(frame, 16, 2, 16'd44);
    put(frame, 18, 2, 16'h0000);
    put(frame, 20, 2, 16'h4000);
    put(frame, 22, 2, {8'd64, 8'd17});
    put(frame, 26, 4, HOST_IP);
    put(frame, 30, 4, BOARD_IP);
    checksum = ~ip_sum(frame, 14);
    if (fault.corrupt_ip_checksum) checksum ^= 16'h0100;
    put(frame, 24, 2, checksum);
    put(frame, 34, 2, HOST_PORT);
    put(frame, 36, 2, fault.wrong_port ? REGISTER_PORT + 16'd1 : REGISTER_PORT);
    put(frame, 38, 2, 16'd24);

    // Request
    put(frame, 42, 1, opcode);
    put(frame, 44, 2, number);
    put(frame, 46, 4, sequence_number);
    put(frame, 50, 2, address);
    put(frame, 54, 4, data);

    // A short frame keeps a valid FCS, so that only its length is wrong
    if (fault.short_frame) frame = frame[0:55];
    fcs = crc32(frame, 0, frame.size());
    if (fault.corrupt_fcs) fcs ^= 32'h0000_0400;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  // ---------------------------------------------------------------- receive pins
  // The PHY delays RXC inside (RGMII-ID), so the data reaches the pins
  // centred between clock edges: the low nibble and RX_DV are set 2 ns after
  // a falling edge, the high nibble and RX_DV xor RX_ER 2 ns after the
  // rising edge that takes the low one.
  initial begin
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
  end

  task automatic drive_frame(input frame_t frame, input int error_byte = -1);
    byte unsigned wire_bytes [$];
    wire_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) wire_bytes.push_back(frame[i]);

    @(negedge rgmii_rxc);
    launched_ps = $realtime;
    #(CLOCK_PS / 4.0);
    rgmii_rxd    = wire_bytes[0][3:0];
    rgmii_rx_ctl = 1'b1;
    foreach (wire_bytes[i]) begin
      @(posedge rgmii_rxc);
      #(CLOCK_PS / 4.0);
      rgmii_rxd    = wire_bytes[i][7:4];
      rgmii_rx_ctl = (error_byte >= 0 && i == error_byte + 8) ? 1'b0 : 1'b1;
      @(negedge rgmii_rxc);
      #(CLOCK_PS / 4.0);
      if (i + 1 < wire_bytes.size()) begin
        rgmii_rxd    = wire_bytes[i + 1][3:0];
        rgmii_rx_ctl = 1'b1;
      end else begin
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
      end
    end
    repeat (GAP_BYTES) @(posedge rgmii_rxc);
  endtask

  // ==========================================================================
  // Transmit pins
  // ==========================================================================

  // TXC is edge-aligned with the data, so each half of the byte is sampled
  // a quarter period after the clock edge that launched it.
  frame_t reply_queue [$];
  real    reply_time [$];
  event   reply_seen;

  task automatic take_frame(input byte unsigned wire_bytes [$], input real start_ps);
    frame_t frame;
    int     preamble;
    int     length;
    logic [31:0] fcs;

    frames_seen++;

    // Preamble and delimiter
    preamble = 0;
    while (preamble < wire_bytes.size() && wire_bytes[preamble] == 8'h55) preamble++;
    if (preamble != 7 || preamble >= wire_bytes.size() || wire_bytes[preamble] != 8'hD5) begin
      fail($sformatf("transmitted frame at %0.1f ns has %0d preamble bytes and delimiter %02h", start_ps / 1000.0,
                     preamble, preamble < wire_bytes.size() ? wire_bytes[preamble] : 0));
      return;
    end
    frame = wire_bytes[preamble + 1:$];
    length = frame.size();
    if (fault_demo == 1 && length > 20) frame[20] ^= 8'h04;
    if (fault_demo == 2 && length >= 64) begin
      frame[25] ^= 8'h10;
      fcs = crc32(frame, 0, length - 4);
      for (int i = 0; i < 4; i++) frame[length - 4 + i] = fcs[8 * i +: 8];
    end
    if (length < 64) begin
      fail($sformatf("transmitted frame at %0.1f ns holds %0d bytes, fewer than 64", start_ps / 1000.0, length));
      return;
    end

    // Frame check sequence and IPv4 header
    fcs = crc32(frame, 0, length - 4);
    if (fcs != {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]}) begin
      fail($sformatf("transmitted frame at %0.1f ns: FCS %02h%02h%02h%02h, computed %08h", start_ps / 1000.0,
                     frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4], fcs));
      return;
    end
    if (field(frame, 12, 2) != 16'h0800 || frame[14] != 8'h45) begin
      fail($sformatf("transmitted frame at %0.1f ns is not IPv4 with a 20-byte header", start_ps / 1000.0));
      return;
    end
    if (ip_sum(frame, 14) != 16'hFFFF) begin
      fail($sformatf("transmitted frame at %0.1f ns: IPv4 header checksum %04h does not verify",
                     start_ps / 1000.0, field(frame, 24, 2)));
      return;
    end

    // Register replies come from the register port and are 24 UDP bytes long
    if (field(frame, 34, 2) == REGISTER_PORT && field(frame, 38, 2) == 24) begin
      if (fault_demo == 4) return;
      reply_queue.push_back(frame);
      reply_time.push_back($realtime);
      -> reply_seen;
    end else begin
      readout_frames.push_back(frame);
      readout_start_ps.push_back(start_ps);
      readout_end_ps.push_back($realtime);
    end
  endtask

  initial begin
    byte unsigned wire_bytes [$];
    logic [3:0]   low;
    logic         low_valid;
    real          start_ps;
    wire_bytes = {};
    forever begin
      @(posedge rgmii_txc);
      #(CLOCK_PS / 4.0);
      low       = rgmii_txd;
      low_valid = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #(CLOCK_PS / 4.0);
      if (low_valid !== rgmii_tx_ctl && (low_valid === 1'b1 || rgmii_tx_ctl === 1'b1))
        fail("TX_ER signalled on the transmit pins");
      if (low_valid === 1'b1) begin
        if (wire_bytes.size() == 0) start_ps = $realtime;
        wire_bytes.push_back({rgmii_txd, low});
      end else if (wire_bytes.size() != 0) begin
        take_frame(wire_bytes, start_ps);
        wire_bytes = {};
      end
    end
  end

  // ==========================================================================
  // Replies
  // ==========================================================================

  // The fields of a reply other than status and data are checked against
  // the request it answers. A reply that matches nothing outstanding is
  // dropped, as the host rules require, and counted as a failure because
  // this host never has two requests in flight.
  function automatic bit reply_matches(input frame_t frame, input logic [7:0] opcode, input logic [15:0] number,
                                       input logic [31:0] sequence_number, input bit any_session);
    return frame[42] == (opcode | 8'h80) && (any_session || field(frame, 44, 2) == number)
           && field(frame, 46, 4) == sequence_number;
  endfunction

  function automatic void check_reply_frame(input frame_t frame, input logic [15:0] address);
    string problems;
    problems = "";
    if (frame.size() != 64)                        problems = {problems, $sformatf(" length %0d", frame.size())};
    if (field(frame, 0, 4) != HOST_MAC[47:16] || field(frame, 4, 2) != HOST_MAC[15:0])
      problems = {problems, " destination MAC"};
    if (field(frame, 6, 4) != BOARD_MAC[47:16] || field(frame, 10, 2) != BOARD_MAC[15:0])
      problems = {problems, " source MAC"};
    if (field(frame, 16, 2) != 44)                 problems = {problems, " IPv4 length"};
    if (frame[22] != 8'd64)                        problems = {problems, " TTL"};
    if (frame[23] != 8'd17)                        problems = {problems, " protocol"};
    if (field(frame, 26, 4) != BOARD_IP)           problems = {problems, " source IP"};
    if (field(frame, 30, 4) != HOST_IP)            problems = {problems, " destination IP"};
    if (field(frame, 36, 2) != HOST_PORT)          problems = {problems, " destination port"};
    if (field(frame, 40, 2) != 0)                  problems = {problems, " UDP checksum"};
    if (frame[43] == 8'h00 && field(frame, 50, 2) != address)
      problems = {problems, " word address"};
    if (field(frame, 52, 2) != 0)                  problems = {problems, " reserved bytes"};
    if (frame[58] != 0 || frame[59] != 0)          problems = {problems, " pad bytes"};
    if (problems != "") fail({"reply fields wrong:", problems});
  endfunction

  // One request and its reply, sent again once after a time-out
  task automatic transact(input logic [7:0] opcode, input logic [15:0] number, input logic [31:0] sequence_number,
                          input logic [15:0] address, input logic [31:0] data, input request_fault_t fault,
                          input real aim_launch_ps, input int error_byte, input real wait_ps,
                          output logic [7:0] status, output logic [31:0] reply_data,
                          output logic [15:0] reply_session, output logic [31:0] reply_sequence,
                          output bit timed_out);
    frame_t frame;
    real    deadline;
    bit     answered;

    frame = request_frame(opcode, number, sequence_number, address, data, fault);
    timed_out = 1'b0;
    status = 8'hFF;
    reply_data = 0;
    reply_session = 0;
    reply_sequence = 0;
    answered = 1'b0;

    for (int attempt = 0; attempt < 2 && !answered; attempt++) begin
      reply_queue.delete();
      reply_time.delete();
      if (attempt == 0 && aim_launch_ps > $realtime + 1.0) #(aim_launch_ps - 1.0 - $realtime);
      requests_sent++;
      drive_frame(frame, (attempt == 0 && fault_demo != 3) ? error_byte : -1);
      deadline = $realtime + wait_ps;
      while (!answered && $realtime < deadline) begin
        fork
          begin
            fork
              @(reply_seen);
              #(deadline - $realtime);
            join_any
            disable fork;
          end
        join
        while (reply_queue.size() != 0) begin
          frame_t reply;
          reply = reply_queue.pop_front();
          void'(reply_time.pop_front());
          replies_seen++;
          if (reply_matches(reply, opcode, number, sequence_number, opcode == OPCODE_OPEN)) begin
            check_reply_frame(reply, address);
            status         = reply[43];
            reply_data     = field(reply, 54, 4);
            reply_session  = field(reply, 44, 2);
            reply_sequence = field(reply, 46, 4);
            replied_ps     = $realtime;
            answered       = 1'b1;
          end else begin
            replies_dropped++;
            fail($sformatf("reply opcode %02h session %0d sequence %0d matches no outstanding request",
                           reply[42], field(reply, 44, 2), field(reply, 46, 4)));
          end
        end
      end
      if (!answered && attempt == 0 && (fault.corrupt_fcs || fault.corrupt_ip_checksum || fault.wrong_port
                                        || fault.short_frame || error_byte >= 0))
        break;
    end
    timed_out = !answered;
  endtask

  // ==========================================================================
  // Session
  // ==========================================================================

  task automatic open_session(output bit ok);
    logic [7:0]  status;
    logic [31:0] reply_data;
    logic [15:0] reply_session;
    logic [31:0] reply_sequence;
    logic [31:0] first;
    bit          timed_out;
    request_fault_t clean;

    while (busy) #1000;
    busy = 1'b1;
    clean = '{default: 0};
    opens++;
    nonce = 32'h4E00_0000 + 32'(opens) * 32'h0001_0003;
    first = 32'(opens) * 32'h0010_0000;
    transact(OPCODE_OPEN, 16'h0000, first, 16'h0000, nonce, clean, 0.0, -1, REPLY_WAIT_PS, status, reply_data, reply_session,
             reply_sequence, timed_out);
    ok = 1'b0;
    if (timed_out)
      fail("session open got no reply");
    else if (status != STATUS_OK || reply_data != nonce || reply_sequence != first)
      fail($sformatf("session open replied status %02h data %08h sequence %0d, expected 00, nonce %08h, %0d",
                     status, reply_data, reply_sequence, nonce, first));
    else if (session_held && reply_session != session + 16'd1 && opens > 1)
      fail($sformatf("session open gave session %0d after session %0d", reply_session, session));
    else begin
      ok = 1'b1;
      $display("[%t] host: session %0d opened, nonce %08h", $realtime, reply_session, nonce);
    end
    if (ok) begin
      session       = reply_session;
      last_sequence = first;
      session_held  = 1'b1;
    end
    busy = 1'b0;
  endtask

  // A read or write in the open session. status is 8'hFF when nothing came
  // back. A refusal by sequence number means that the host and the board
  // disagree, which this host never provokes.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        input real aim_launch_ps, output logic [7:0] status, output logic [31:0] rdata,
                        output bit timed_out);
    logic [15:0] reply_session;
    logic [31:0] reply_sequence;
    logic [31:0] sequence_number;
    request_fault_t clean;

    while (busy) #1000;
    busy = 1'b1;
    clean = '{default: 0};
    sequence_number = last_sequence + 32'd1;
    transact(write ? OPCODE_WRITE : OPCODE_READ, session, sequence_number, address, wdata, clean, aim_launch_ps,
             -1, REPLY_WAIT_PS, status, rdata, reply_session, reply_sequence, timed_out);
    if (!timed_out && status != STATUS_SESSION && status != 8'h02 && status != 8'h03)
      last_sequence = sequence_number;
    if (!timed_out && status == 8'h02)
      fail($sformatf("%s of %04h with sequence %0d refused by sequence, expected %0d", write ? "write" : "read",
                     address, sequence_number, rdata));
    if (!timed_out && status == STATUS_SESSION) session_held = 1'b0;
    busy = 1'b0;
  endtask

  // A request that the board must drop: no reply may come back.
  task automatic send_faulty(input request_fault_t fault, input int error_byte, output bit answered);
    logic [7:0]  status;
    logic [31:0] rdata;
    logic [15:0] reply_session;
    logic [31:0] reply_sequence;
    bit          timed_out;

    while (busy) #1000;
    busy = 1'b1;
    transact(OPCODE_READ, session, last_sequence + 32'd1, 16'h0000, 32'd0, fault, 0.0, error_byte, DROP_WAIT_PS,
             status, rdata,
             reply_session, reply_sequence, timed_out);
    answered = !timed_out;
    if (answered && status == STATUS_OK) last_sequence = last_sequence + 32'd1;
    busy = 1'b0;
  endtask

  initial begin
    failures        = 0;
    requests_sent   = 0;
    replies_seen    = 0;
    replies_dropped = 0;
    frames_seen     = 0;
    busy            = 1'b0;
    session         = 16'h0000;
    last_sequence   = 32'd0;
    session_held    = 1'b0;
    opens           = 0;
    readout_bad     = 0;
  end

endmodule
