// ============================================================================
// ctrl_dev_tb.sv  Datagram cases replayed against the control block
// ============================================================================

`timescale 1ns / 1ps

module ctrl_dev_tb;
  import ctrl_pkg::*;

  // ---------------------------------------------------------------- clock and reset
  logic clk_control = 1'b0;
  logic rst_control = 1'b1;

  always #8 clk_control = ~clk_control;

  // ---------------------------------------------------------------- device
  logic        request_valid = 1'b0;
  logic        request_ready;
  datagram_t   request;
  logic        reply_valid;
  logic        reply_ready = 1'b1;
  datagram_t   reply;

  logic [3:0]  domain_in_reset = 4'h0;
  logic [4:0]  reset_request;
  logic [31:0] board_frame = 32'd0;
  logic [31:0] board_frame_gray;
  logic [7:0]  clock_status = 8'h17;
  logic [15:0] marker_error_count = 16'h0005;
  logic [31:0] decision_frame = 32'h0000_1234;
  logic [15:0] latency_status = 16'h0110;
  logic [29:0] link_locked;
  logic [29:0][1:0]  link_slot_age;
  logic [29:0][15:0] link_check_errors;
  logic [29:0][7:0]  link_loss_count;
  logic [29:0][7:0]  link_retrain_count;

  logic [31:0] orbit_length;
  logic [WINDOW_MASK_ENTRIES*3-1:0]  shadow_window_mask;
  logic [FINE_SHIFT_ENTRIES*2-1:0]   shadow_fine_shift;
  logic [LINK_MAP_ENTRIES*3-1:0]     shadow_link_map;
  logic [PERMUTATION_ENTRIES*4-1:0]  shadow_permutation;
  logic [RING_ADDRESS_ENTRIES*2-1:0] shadow_ring_address;
  logic [CHIP_MASK_ENTRIES-1:0]      shadow_chip_mask;
  logic [2:0]  shadow_threshold;
  logic [2:0]  shadow_sharing;
  logic        commit_toggle;
  logic [31:0] commit_frame;
  logic        commit_done_toggle = 1'b0;
  logic        commit_pending;
  logic        session_open;
  logic [15:0] session_current;

  assign board_frame_gray = board_frame ^ (board_frame >> 1);

  initial
    for (int n = 0; n < 30; n++) begin
      link_locked[n]        = n[0];
      link_slot_age[n]      = 2'(n % 4);
      link_check_errors[n]  = 16'(16'h0100 + n);
      link_loss_count[n]    = 8'(n);
      link_retrain_count[n] = 8'(8'h40 + n);
    end

  control_block device (.*);

  // ---------------------------------------------------------------- checking
  int passed = 0;
  int failed = 0;
  int cases  = 0;
  logic [15:0] session_latest = 16'h0;
  logic [15:0] session_noted  = 16'h0;
  string case_name;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) passed++;
    else begin
      failed++;
      $display("FAIL %s: %s is %h, expected %h", case_name, what, seen, expected);
    end
  endtask

  // Session tokens: S is the session of the latest open reply, O the noted
  // one and N the one after it, anything else is hexadecimal.
  function automatic logic [31:0] value_of(input string token);
    logic [31:0] value;
    if (token == "S") return {16'h0, session_latest};
    if (token == "O") return {16'h0, session_noted};
    if (token == "N") return {16'h0, session_noted + 16'd1};
    if (token == "OPEN_S") return {15'h0, 1'b1, session_latest};
    if (token == "CLOSED_S") return {15'h0, 1'b0, session_latest};
    void'($sscanf(token, "%h", value));
    return value;
  endfunction

  logic present_now = 1'b0;

  task automatic exchange(input datagram_t sent, output datagram_t received);
    int guard;
    if (!present_now) @(negedge clk_control);
    present_now   = 1'b0;
    request       = sent;
    request_valid = 1'b1;
    guard = 0;
    do begin
      @(posedge clk_control);
      guard++;
    end while (!request_ready && guard < 1000);
    @(negedge clk_control);
    request_valid = 1'b0;
    guard = 0;
    while (!reply_valid && guard < 1000) begin
      @(posedge clk_control);
      guard++;
    end
    received = reply;
    if (!reply_valid) begin
      failed++;
      $display("FAIL %s: no reply", case_name);
    end
    @(posedge clk_control);
  endtask

  task automatic run_case(input string path);
    int fd;
    int code;
    string word;
    string tokens [11];
    datagram_t sent, received;
    logic [31:0] expected_data;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      failed++;
      $display("FAIL %s: cannot open", path);
      return;
    end
    case_name = path;
    cases++;

    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", word);
      if (code != 1) break;
      if (word.substr(0, 0) == "#") begin
        void'($fgets(word, fd));
        continue;
      end

      if (word == "request") begin
        for (int i = 0; i < 11; i++) begin
          void'($fscanf(fd, "%s", word));
          tokens[i] = word;
        end
        if (tokens[5] != "expect") begin
          failed++;
          $display("FAIL %s: malformed request line", path);
          break;
        end
        sent = '0;
        sent.opcode          = 8'(value_of(tokens[0]));
        sent.session         = 16'(value_of(tokens[1]));
        sent.sequence_number = value_of(tokens[2]);
        sent.address         = 16'(value_of(tokens[3]));
        sent.data            = value_of(tokens[4]);
        exchange(sent, received);

        if (received.opcode == (OPCODE_OPEN | OPCODE_REPLY) && received.status == STATUS_OK)
          session_latest = received.session;

        check("reply opcode", {24'h0, received.opcode}, value_of(tokens[6]));
        check("reply status", {24'h0, received.status}, value_of(tokens[7]));
        check("reply session", {16'h0, received.session}, value_of(tokens[8]));
        check("reply sequence", received.sequence_number, value_of(tokens[9]));
        if (tokens[10] != "*") begin
          expected_data = value_of(tokens[10]);
          check("reply data", received.data, expected_data);
        end
      end else if (word == "control_reset") begin
        @(negedge clk_control) rst_control = 1'b1;
        repeat (3) @(negedge clk_control);
        rst_control = 1'b0;
      end else if (word == "control_reset_then") begin
        // the next request is presented in the first cycle after the release
        @(negedge clk_control) rst_control = 1'b1;
        repeat (3) @(negedge clk_control);
        rst_control = 1'b0;
        present_now = 1'b1;
      end else if (word == "reset_during") begin
        for (int i = 0; i < 6; i++) begin
          void'($fscanf(fd, "%s", word));
          tokens[i] = word;
        end
        sent = '0;
        sent.opcode          = 8'(value_of(tokens[0]));
        sent.session         = 16'(value_of(tokens[1]));
        sent.sequence_number = value_of(tokens[2]);
        sent.address         = 16'(value_of(tokens[3]));
        sent.data            = value_of(tokens[4]);
        @(negedge clk_control);
        request       = sent;
        request_valid = 1'b1;
        @(negedge clk_control);
        request_valid = 1'b0;
        repeat (int'(value_of(tokens[5]))) @(negedge clk_control);
        check("reply before the reset", {31'h0, reply_valid}, 32'h0);
        rst_control = 1'b1;
        repeat (3) @(negedge clk_control);
        rst_control = 1'b0;
        repeat (4) @(negedge clk_control);
        check("reply after the reset", {31'h0, reply_valid}, 32'h0);
      end else if (word == "domains") begin
        void'($fscanf(fd, "%s", word));
        @(negedge clk_control) domain_in_reset = 4'(value_of(word));
      end else if (word == "frame") begin
        void'($fscanf(fd, "%s", word));
        @(negedge clk_control) board_frame = value_of(word);
      end else if (word == "core_done") begin
        @(negedge clk_control) commit_done_toggle = commit_toggle;
      end else if (word == "note_session") begin
        session_noted = session_latest;
      end else if (word == "wait") begin
        void'($fscanf(fd, "%s", word));
        repeat (int'(value_of(word))) @(posedge clk_control);
      end else if (word == "expect_pending") begin
        void'($fscanf(fd, "%s", word));
        check("commit pending", {31'h0, commit_pending}, value_of(word));
      end else if (word == "expect_threshold") begin
        void'($fscanf(fd, "%s", word));
        check("shadow threshold", {29'h0, shadow_threshold}, value_of(word));
      end else if (word == "expect_commit_frame") begin
        void'($fscanf(fd, "%s", word));
        check("commit frame", commit_frame, value_of(word));
      end else if (word == "expect_reset_request") begin
        void'($fscanf(fd, "%s", word));
        check("reset request", {27'h0, reset_request}, value_of(word));
      end else begin
        failed++;
        $display("FAIL %s: unknown command '%s'", path, word);
        break;
      end
    end
    $fclose(fd);
  endtask

  // ---------------------------------------------------------------- cases
  initial begin
    string list_path;
    string path;
    int list;

    if (!$value$plusargs("cases=%s", list_path)) list_path = "tests/cases/register_protocol/cases.list";
    repeat (4) @(posedge clk_control);
    rst_control = 1'b0;

    list = $fopen(list_path, "r");
    if (list == 0) begin
      $display("FAIL cannot open %s", list_path);
      failed++;
    end else begin
      while ($fscanf(list, "%s", path) == 1) begin
        run_case(path);
        @(negedge clk_control) rst_control = 1'b1;
        domain_in_reset = 4'h0;
        repeat (3) @(negedge clk_control);
        rst_control = 1'b0;
      end
      $fclose(list);
    end

    if (cases == 0) failed++;
    $display("%0d cases, %0d passed, %0d failed", cases, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ctrl_dev_tb failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "ctrl_dev_tb timed out");
  end

endmodule
