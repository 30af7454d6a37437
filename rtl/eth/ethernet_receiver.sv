// ============================================================================
// ethernet_receiver.sv  Register datagrams out of Ethernet, IPv4 and UDP
// ============================================================================

module ethernet_receiver
  import eth_pkg::*;
  import ctrl_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC     = BOARD_MAC_DEFAULT,
  parameter logic [31:0] BOARD_IP      = BOARD_IP_DEFAULT,
  parameter logic [15:0] REGISTER_PORT = REGISTER_PORT_DEFAULT
) (
  input  logic       clk_ethernet,
  input  logic       rst_ethernet,

  input  logic       byte_valid,
  input  logic       byte_error,
  input  logic [7:0] byte_data,

  input  logic       hold,
  output logic       datagram_valid,
  input  logic       datagram_ready,
  output datagram_t  datagram,
  output endpoint_t  sender,

  output logic [15:0] dropped_count
);

  typedef enum logic [1:0] { IDLE, PREAMBLE, FRAME, DROP } state_t;

  state_t      state;
  logic [6:0]  index;
  logic [31:0] crc;
  logic [15:0] header_sum;
  logic [7:0]  high_byte;
  logic        header_ok;
  logic        errored;
  logic [PAYLOAD_BYTES*8-1:0] payload;
  endpoint_t   source;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;

  // ---------------------------------------------------------------- field checks
  // Each header byte is compared as it arrives. header_ok falls at the first
  // mismatch, and the frame is dropped at its end.
  function automatic logic byte_expected(input logic [6:0] position, input logic [7:0] value);
    case (position)
      7'd12: return value == ETHERTYPE_IPV4[15:8];
      7'd13: return value == ETHERTYPE_IPV4[7:0];
      7'd14: return value == 8'h45;
      7'd16: return value == IP_LENGTH[15:8];
      7'd17: return value == IP_LENGTH[7:0];
      7'd20: return value[5:0] == 6'h00;
      7'd21: return value == 8'h00;
      7'd23: return value == PROTOCOL_UDP;
      7'd36: return value == REGISTER_PORT[15:8];
      7'd37: return value == REGISTER_PORT[7:0];
      7'd38: return value == UDP_LENGTH[15:8];
      7'd39: return value == UDP_LENGTH[7:0];
      default: return 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------- fields
  // The field of each byte position comes from a constant table, so that
  // the position needs no compare chains.
  typedef enum logic [2:0] {
    FIELD_NONE, FIELD_DESTINATION_MAC, FIELD_SOURCE_MAC, FIELD_SOURCE_IP,
    FIELD_DESTINATION_IP, FIELD_SOURCE_PORT, FIELD_PAYLOAD
  } field_t;

  function automatic logic [128*4-1:0] field_table();
    logic [128*4-1:0] fields;
    for (int position = 0; position < 128; position++) begin
      field_t field;
      logic   summed;
      if (position < 6)                         field = FIELD_DESTINATION_MAC;
      else if (position < 12)                   field = FIELD_SOURCE_MAC;
      else if (position >= 26 && position < 30) field = FIELD_SOURCE_IP;
      else if (position >= 30 && position < 34) field = FIELD_DESTINATION_IP;
      else if (position >= 34 && position < 36) field = FIELD_SOURCE_PORT;
      else if (position >= PAYLOAD_START && position < PAYLOAD_START + PAYLOAD_BYTES)
                                                field = FIELD_PAYLOAD;
      else                                      field = FIELD_NONE;
      summed = position >= 14 && position < 34 && position % 2 == 1;
      fields[position*4 +: 4] = {summed, field};
    end
    return fields;
  endfunction

  localparam logic [128*4-1:0] FIELDS = field_table();

  field_t byte_field;
  logic   byte_summed;

  assign {byte_summed, byte_field} = FIELDS[index*4 +: 4];

  // ---------------------------------------------------------------- frame
  always_ff @(posedge clk_ethernet) begin
    if (rst_ethernet) begin
      state          <= IDLE;
      datagram_valid <= 1'b0;
      dropped_count  <= 16'h0;
    end else begin
      if (datagram_valid && datagram_ready) datagram_valid <= 1'b0;

      case (state)
        // A receive error in the preamble or the start delimiter drops the
        // frame as an error in its data does.
        IDLE:
          if (byte_valid && byte_data == PREAMBLE_BYTE) begin
            state   <= PREAMBLE;
            errored <= byte_error;
          end else if (byte_valid) begin
            state <= DROP;
            if (byte_error) dropped_count <= dropped_count + 16'd1;
          end

        PREAMBLE:
          if (!byte_valid) state <= IDLE;
          else if (byte_data == SFD_BYTE) begin
            state      <= FRAME;
            index      <= 7'd0;
            crc        <= 32'hFFFF_FFFF;
            header_sum <= 16'h0000;
            header_ok  <= 1'b1;
            errored    <= errored || byte_error;
          end else if (byte_data != PREAMBLE_BYTE) begin
            state <= DROP;
            if (errored || byte_error) dropped_count <= dropped_count + 16'd1;
          end else if (byte_error)
            errored <= 1'b1;

        FRAME:
          if (byte_valid) begin
            crc       <= crc32_byte(crc, byte_data);
            high_byte <= byte_data;
            if (index != 7'h7F) index <= index + 7'd1;
            if (byte_error) errored <= 1'b1;
            if (!byte_expected(index, byte_data)) header_ok <= 1'b0;
            if (byte_summed)
              header_sum <= ones_complement_add(header_sum, {high_byte, byte_data});

            case (byte_field)
              FIELD_DESTINATION_MAC: destination_mac <= {destination_mac[39:0], byte_data};
              FIELD_SOURCE_MAC:      source.mac      <= {source.mac[39:0], byte_data};
              FIELD_SOURCE_IP:       source.ip       <= {source.ip[23:0], byte_data};
              FIELD_DESTINATION_IP:  destination_ip  <= {destination_ip[23:0], byte_data};
              FIELD_SOURCE_PORT:     source.port     <= {source.port[7:0], byte_data};
              FIELD_PAYLOAD:         payload         <= {payload[PAYLOAD_BYTES*8-9:0], byte_data};
              default: ;
            endcase
          end else begin
            state <= IDLE;
            if (header_ok && !errored && crc == CRC_RESIDUE && index >= 7'(FRAME_BYTES)
                && header_sum == 16'hFFFF && destination_mac == BOARD_MAC
                && destination_ip == BOARD_IP && !datagram_valid && !hold) begin
              datagram_valid <= 1'b1;
              sender         <= source;
              datagram       <= payload;
            end else
              dropped_count <= dropped_count + 16'd1;
          end

        DROP: if (!byte_valid) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

endmodule
