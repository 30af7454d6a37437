// ============================================================================
// request_sequencer.sv  Session and sequence rules of register datagrams
// ============================================================================

module request_sequencer
  import ctrl_pkg::*;
(
  input  logic         clk_control,
  input  logic         rst_control,

  input  logic         request_valid,
  output logic         request_ready,
  input  datagram_t    request,

  output logic         reply_valid,
  input  logic         reply_ready,
  output datagram_t    reply,

  output logic         reg_request_valid,
  input  logic         reg_request_ready,
  output logic         reg_request_write,
  output logic [15:0]  reg_request_address,
  output logic [31:0]  reg_request_wdata,
  input  logic         reg_response_valid,
  input  logic [31:0]  reg_response_rdata,
  input  logic         reg_response_error,

  output logic         session_open,
  output logic [15:0]  session_current
);

  typedef enum logic [1:0] { IDLE, ISSUE, WAIT, SEND } state_t;

  state_t      state;
  datagram_t   held;
  datagram_t   stored;
  logic        stored_valid;
  logic [31:0] last_sequence;
  logic [31:0] open_nonce;

  // The session number is kept through a control reset and starts at zero only
  // at configuration, so datagrams of a session closed by the reset can never
  // match a later one.
  logic [15:0] session;

  initial session = 16'd0;

  assign session_current = session;
  assign request_ready   = (state == IDLE) && !rst_control;

  // ---------------------------------------------------------------- decisions
  logic        is_open;
  logic        is_access;
  logic        same_session;
  logic        next_in_order;
  logic        repeated;
  logic        reopen_same_host;

  assign is_open          = (request.opcode == OPCODE_OPEN);
  assign is_access        = (request.opcode == OPCODE_READ) || (request.opcode == OPCODE_WRITE);
  assign same_session     = session_open && (request.session == session);
  assign next_in_order    = (request.sequence_number == last_sequence + 32'd1);
  assign repeated         = (request.sequence_number == last_sequence) && stored_valid;
  assign reopen_same_host = session_open && (request.data == open_nonce);

  function automatic datagram_t answer(input datagram_t from, input logic [7:0] status,
                                       input logic [31:0] data);
    datagram_t result;
    result          = from;
    result.opcode   = from.opcode | OPCODE_REPLY;
    result.status   = status;
    result.reserved = 16'h0000;
    result.data     = data;
    return result;
  endfunction

  // ---------------------------------------------------------------- session
  always_ff @(posedge clk_control) begin
    if (request_ready && request_valid && is_open && !reopen_same_host)
      session <= session + 16'd1;
  end

  // ---------------------------------------------------------------- sequencer
  always_ff @(posedge clk_control) begin
    if (rst_control) begin
      state        <= IDLE;
      session_open <= 1'b0;
      stored_valid <= 1'b0;
      reply_valid  <= 1'b0;
    end else begin
      case (state)
        IDLE: if (request_valid) begin
          held <= request;
          if (is_open) begin
            reply_valid <= 1'b1;
            state       <= SEND;
            if (reopen_same_host) begin
              reply         <= answer(request, STATUS_OK, request.data);
              reply.session <= session;
              reply.sequence_number <= last_sequence;
            end else begin
              session_open  <= 1'b1;
              open_nonce    <= request.data;
              last_sequence <= request.sequence_number;
              stored_valid  <= 1'b0;
              reply         <= answer(request, STATUS_OK, request.data);
              reply.session <= session + 16'd1;
            end
          end else if (!is_access) begin
            reply       <= answer(request, STATUS_OPCODE, 32'h0);
            reply_valid <= 1'b1;
            state       <= SEND;
          end else if (!same_session) begin
            reply       <= answer(request, STATUS_SESSION, {15'h0, session_open, session});
            reply_valid <= 1'b1;
            state       <= SEND;
          end else if (next_in_order) begin
            state <= ISSUE;
          end else if (repeated) begin
            reply       <= stored;
            reply_valid <= 1'b1;
            state       <= SEND;
          end else begin
            reply       <= answer(request, STATUS_SEQUENCE, last_sequence + 32'd1);
            reply_valid <= 1'b1;
            state       <= SEND;
          end
        end

        ISSUE: if (reg_request_ready) state <= WAIT;

        WAIT: if (reg_response_valid) begin
          if (reg_response_error) begin
            reply  <= answer(held, reg_response_rdata[7:0], 32'h0);
            stored <= answer(held, reg_response_rdata[7:0], 32'h0);
          end else begin
            reply  <= answer(held, STATUS_OK, reg_response_rdata);
            stored <= answer(held, STATUS_OK, reg_response_rdata);
          end
          stored_valid  <= 1'b1;
          last_sequence <= held.sequence_number;
          reply_valid   <= 1'b1;
          state         <= SEND;
        end

        SEND: if (reply_ready) begin
          reply_valid <= 1'b0;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------- register port
  assign reg_request_valid   = (state == ISSUE);
  assign reg_request_write   = (held.opcode == OPCODE_WRITE);
  assign reg_request_address = held.address;
  assign reg_request_wdata   = held.data;

endmodule
