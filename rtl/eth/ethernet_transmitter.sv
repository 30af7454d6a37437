// ============================================================================
// ethernet_transmitter.sv  Register replies into UDP, IPv4 and Ethernet
// ============================================================================

module ethernet_transmitter
  import eth_pkg::*;
  import ctrl_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC     = BOARD_MAC_DEFAULT,
  parameter logic [31:0] BOARD_IP      = BOARD_IP_DEFAULT,
  parameter logic [15:0] REGISTER_PORT = REGISTER_PORT_DEFAULT
) (
  input  logic       clk_ethernet,
  input  logic       rst_ethernet,

  input  logic       reply_valid,
  output logic       reply_ready,
  input  datagram_t  reply,
  input  endpoint_t  receiver,

  output logic       byte_valid,
  output logic [7:0] byte_data
);

  localparam int PREAMBLE_BYTES = 8;
  localparam int GAP_BYTES      = 12;
  localparam int LAST_INDEX     = PREAMBLE_BYTES + FRAME_BYTES + GAP_BYTES - 1;

  typedef enum logic { IDLE, SEND } state_t;

  state_t      state;
  logic [6:0]  index;
  logic [31:0] crc;
  datagram_t   held;
  endpoint_t   target;
  logic [15:0] header_checksum;
  logic [7:0]  frame_byte;

  // ---------------------------------------------------------------- IPv4 header
  function automatic logic [15:0] ip_checksum(input logic [31:0] source_ip, input logic [31:0] target_ip);
    logic [15:0] sum;
    sum = 16'h4500;
    sum = ones_complement_add(sum, IP_LENGTH);
    sum = ones_complement_add(sum, {8'd64, PROTOCOL_UDP});
    sum = ones_complement_add(sum, source_ip[31:16]);
    sum = ones_complement_add(sum, source_ip[15:0]);
    sum = ones_complement_add(sum, target_ip[31:16]);
    sum = ones_complement_add(sum, target_ip[15:0]);
    return ~sum;
  endfunction

  // ---------------------------------------------------------------- frame bytes
  // Position 0 is the first byte after the start-of-frame delimiter.
  always_comb begin
    logic [6:0] position;
    position   = index - 7'(PREAMBLE_BYTES);
    frame_byte = 8'h00;
    case (position)
      7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5:
        frame_byte = 8'(target.mac >> ((7'd5 - position) * 7'd8));
      7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11:
        frame_byte = 8'(BOARD_MAC >> ((7'd11 - position) * 7'd8));
      7'd12: frame_byte = ETHERTYPE_IPV4[15:8];
      7'd13: frame_byte = ETHERTYPE_IPV4[7:0];
      7'd14: frame_byte = 8'h45;
      7'd16: frame_byte = IP_LENGTH[15:8];
      7'd17: frame_byte = IP_LENGTH[7:0];
      7'd22: frame_byte = 8'd64;
      7'd23: frame_byte = PROTOCOL_UDP;
      7'd24: frame_byte = header_checksum[15:8];
      7'd25: frame_byte = header_checksum[7:0];
      7'd26, 7'd27, 7'd28, 7'd29:
        frame_byte = 8'(BOARD_IP >> ((7'd29 - position) * 7'd8));
      7'd30, 7'd31, 7'd32, 7'd33:
        frame_byte = 8'(target.ip >> ((7'd33 - position) * 7'd8));
      7'd34: frame_byte = REGISTER_PORT[15:8];
      7'd35: frame_byte = REGISTER_PORT[7:0];
      7'd36: frame_byte = target.port[15:8];
      7'd37: frame_byte = target.port[7:0];
      7'd38: frame_byte = UDP_LENGTH[15:8];
      7'd39: frame_byte = UDP_LENGTH[7:0];
      7'd60, 7'd61, 7'd62, 7'd63:
        frame_byte = ~8'(crc >> ((position - 7'd60) * 7'd8));
      default:
        if (position >= 7'(PAYLOAD_START) && position < 7'(PAYLOAD_START + PAYLOAD_BYTES))
          frame_byte = 8'(held >> ((7'(PAYLOAD_START + PAYLOAD_BYTES - 1) - position) * 7'd8));
    endcase
  end

  // ---------------------------------------------------------------- sender
  assign reply_ready = (state == IDLE) && !rst_ethernet;

  always_ff @(posedge clk_ethernet) begin
    if (rst_ethernet) begin
      state      <= IDLE;
      byte_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: if (reply_valid) begin
          held            <= reply;
          target          <= receiver;
          header_checksum <= ip_checksum(BOARD_IP, receiver.ip);
          index           <= 7'd0;
          state           <= SEND;
        end

        SEND: begin
          index <= index + 7'd1;
          if (index < 7'(PREAMBLE_BYTES - 1)) begin
            byte_valid <= 1'b1;
            byte_data  <= PREAMBLE_BYTE;
            crc        <= 32'hFFFF_FFFF;
          end else if (index == 7'(PREAMBLE_BYTES - 1)) begin
            byte_valid <= 1'b1;
            byte_data  <= SFD_BYTE;
          end else if (index < 7'(PREAMBLE_BYTES + FRAME_BYTES)) begin
            byte_valid <= 1'b1;
            byte_data  <= frame_byte;
            if (index < 7'(PREAMBLE_BYTES + FCS_START)) crc <= crc32_byte(crc, frame_byte);
          end else begin
            byte_valid <= 1'b0;
            byte_data  <= 8'h00;
            if (index == 7'(LAST_INDEX)) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
