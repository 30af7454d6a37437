// ============================================================================
// register_link.sv  Ethernet register datagrams to the control block
// ============================================================================

module register_link
  import ctrl_pkg::*;
  import eth_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC     = BOARD_MAC_DEFAULT,
  parameter logic [31:0] BOARD_IP      = BOARD_IP_DEFAULT,
  parameter logic [15:0] REGISTER_PORT = REGISTER_PORT_DEFAULT
) (
  input  logic        clk_ethernet,
  input  logic        rst_ethernet,
  input  logic        clk_control,
  input  logic        rst_control,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  output logic        request_valid,
  input  logic        request_ready,
  output datagram_t   request,
  input  logic        reply_valid,
  output logic        reply_ready,
  input  datagram_t   reply,

  output logic [15:0] dropped_count
);

  localparam int ENTRY_WIDTH = $bits(datagram_t) + $bits(endpoint_t);

  // ---------------------------------------------------------------- receive
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;
  logic       received_valid, received_ready;
  datagram_t  received;
  endpoint_t  sender;

  rgmii_receive receive_pins (
    .clk_ethernet, .rst_ethernet,
    .rgmii_rx_ctl, .rgmii_rxd,
    .byte_valid (rx_valid), .byte_error (rx_error), .byte_data (rx_data)
  );

  ethernet_receiver #(.BOARD_MAC(BOARD_MAC), .BOARD_IP(BOARD_IP), .REGISTER_PORT(REGISTER_PORT)) receiver (
    .clk_ethernet, .rst_ethernet,
    .byte_valid (rx_valid), .byte_error (rx_error), .byte_data (rx_data),
    .datagram_valid (received_valid), .datagram_ready (received_ready),
    .datagram (received), .sender, .dropped_count
  );

  // ---------------------------------------------------------------- crossings
  // A reset of either side alone can lose or repeat an entry, which the
  // sequence rules treat like a lost or duplicated datagram.
  logic [ENTRY_WIDTH-1:0] request_entry, reply_entry, reply_out;
  endpoint_t              request_sender, reply_target;
  logic                   waiting_reply;
  logic                   reply_out_valid, reply_out_ready;

  async_fifo #(.WIDTH(ENTRY_WIDTH)) request_fifo (
    .clk_write (clk_ethernet), .rst_write (rst_ethernet),
    .write_valid (received_valid), .write_ready (received_ready),
    .write_data ({received, sender}),
    .clk_read (clk_control), .rst_read (rst_control),
    .read_valid (request_valid), .read_ready (request_ready && !waiting_reply),
    .read_data (request_entry)
  );

  assign request        = request_entry[ENTRY_WIDTH-1 -: $bits(datagram_t)];
  assign request_sender = request_entry[$bits(endpoint_t)-1:0];

  // One request is in the control block at a time, so the sender of the
  // request taken last is the target of the next reply.
  always_ff @(posedge clk_control) begin
    if (rst_control) waiting_reply <= 1'b0;
    else if (request_valid && request_ready && !waiting_reply) begin
      waiting_reply <= 1'b1;
      reply_target  <= request_sender;
    end else if (reply_valid && reply_ready) waiting_reply <= 1'b0;
  end

  assign reply_entry = {reply, reply_target};

  async_fifo #(.WIDTH(ENTRY_WIDTH)) reply_fifo (
    .clk_write (clk_control), .rst_write (rst_control),
    .write_valid (reply_valid), .write_ready (reply_ready),
    .write_data (reply_entry),
    .clk_read (clk_ethernet), .rst_read (rst_ethernet),
    .read_valid (reply_out_valid), .read_ready (reply_out_ready),
    .read_data (reply_out)
  );

  // ---------------------------------------------------------------- transmit
  logic       tx_valid;
  logic [7:0] tx_data;

  ethernet_transmitter #(.BOARD_MAC(BOARD_MAC), .BOARD_IP(BOARD_IP), .REGISTER_PORT(REGISTER_PORT)) transmitter (
    .clk_ethernet, .rst_ethernet,
    .reply_valid (reply_out_valid), .reply_ready (reply_out_ready),
    .reply (reply_out[ENTRY_WIDTH-1 -: $bits(datagram_t)]),
    .receiver (reply_out[$bits(endpoint_t)-1:0]),
    .byte_valid (tx_valid), .byte_data (tx_data)
  );

  rgmii_transmit transmit_pins (
    .clk_ethernet, .rst_ethernet,
    .byte_valid (tx_valid), .byte_data (tx_data),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

endmodule
