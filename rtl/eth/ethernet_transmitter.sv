// ============================================================================
// ethernet_transmitter.sv  Register replies and readout datagrams to Ethernet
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

  input  logic       readout_valid,
  output logic       readout_ready,
  input  logic [7:0] readout_data,
  input  logic       readout_last,

  output logic       byte_valid,
  output logic [7:0] byte_data
);

  localparam int PREAMBLE_BYTES = 8;
  localparam int FCS_BYTES      = 4;
  localparam int GAP_BYTES      = 12;

  typedef enum logic [2:0] { IDLE, PREAMBLE, REPLY, STREAM, CHECK, GAP } state_t;

  state_t      state;
  logic [6:0]  index;
  logic [31:0] crc;
  datagram_t   held;
  endpoint_t   target;
  logic        reply_chosen;
  logic        last_was_reply;
  logic [7:0]  frame_byte;

  // ---------------------------------------------------------------- IPv4 header checksum
  // Every field but the target address is constant and folded here. The
  // target's two halves are added in a pipeline of one carry chain a stage,
  // started when the target is taken and done long before the checksum
  // bytes leave in position 24.
  function automatic logic [15:0] fixed_sum();
    logic [15:0] sum;
    sum = 16'h4500;
    sum = ones_complement_add(sum, IP_LENGTH);
    sum = ones_complement_add(sum, {8'd64, PROTOCOL_UDP});
    sum = ones_complement_add(sum, BOARD_IP[31:16]);
    sum = ones_complement_add(sum, BOARD_IP[15:0]);
    return sum;
  endfunction

  localparam logic [15:0] FIXED_SUM = fixed_sum();

  logic [16:0] sum_high;
  logic [17:0] sum_both;
  logic [16:0] sum_fold;
  logic [15:0] header_checksum;

  always_ff @(posedge clk_ethernet) begin
    sum_high        <= {1'b0, FIXED_SUM} + {1'b0, target.ip[31:16]};
    sum_both        <= {1'b0, sum_high} + {2'b00, target.ip[15:0]};
    sum_fold        <= {1'b0, sum_both[15:0]} + {15'h0, sum_both[17:16]};
    header_checksum <= ~(sum_fold[15:0] + {15'h0, sum_fold[16]});
  end

  // ---------------------------------------------------------------- reply bytes
  // A constant table gives the source of each byte position and, for the
  // constant bytes, the byte itself, so that the position needs no
  // arithmetic. Position 0 is the first byte after the start-of-frame
  // delimiter.
  typedef enum logic [2:0] {
    SOURCE_CONSTANT, SOURCE_MAC, SOURCE_IP, SOURCE_PORT, SOURCE_CHECKSUM, SOURCE_PAYLOAD
  } source_t;

  localparam int POSITIONS = 64;

  function automatic logic [POSITIONS*15-1:0] byte_table();
    logic [POSITIONS*15-1:0] entries;
    for (int position = 0; position < POSITIONS; position++) begin
      source_t     source;
      logic [3:0]  number;
      logic [7:0]  value;
      source   = SOURCE_CONSTANT;
      number   = 4'd0;
      value    = 8'h00;
      if (position < 6) begin
        source = SOURCE_MAC;      number = 4'(5 - position);
      end else if (position >= 6 && position < 12) begin
        value = BOARD_MAC[(11 - position) * 8 +: 8];
      end else if (position >= 26 && position < 30) begin
        value = BOARD_IP[(29 - position) * 8 +: 8];
      end else if (position >= 30 && position < 34) begin
        source = SOURCE_IP;       number = 4'(33 - position);
      end else if (position >= 36 && position < 38) begin
        source = SOURCE_PORT;     number = 4'(37 - position);
      end else if (position >= 24 && position < 26) begin
        source = SOURCE_CHECKSUM; number = 4'(25 - position);
      end else if (position >= PAYLOAD_START && position < PAYLOAD_START + PAYLOAD_BYTES) begin
        source = SOURCE_PAYLOAD;  number = 4'(PAYLOAD_START + PAYLOAD_BYTES - 1 - position);
      end else
        case (position)
          12: value = ETHERTYPE_IPV4[15:8];
          13: value = ETHERTYPE_IPV4[7:0];
          14: value = 8'h45;
          16: value = IP_LENGTH[15:8];
          17: value = IP_LENGTH[7:0];
          22: value = 8'd64;
          23: value = PROTOCOL_UDP;
          34: value = REGISTER_PORT[15:8];
          35: value = REGISTER_PORT[7:0];
          38: value = UDP_LENGTH[15:8];
          39: value = UDP_LENGTH[7:0];
          default: ;
        endcase
      entries[position*15 +: 15] = {source, number, value};
    end
    return entries;
  endfunction

  localparam logic [POSITIONS*15-1:0] BYTES = byte_table();

  source_t     byte_source;
  logic [3:0]  byte_number;
  logic [7:0]  byte_constant;
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] target_port;

  assign target_mac  = target.mac;
  assign target_ip   = target.ip;
  assign target_port = target.port;

  // The entry of the next position is looked up a cycle ahead, position 0
  // in the last preamble cycle. The look-up position runs one ahead of the
  // index in a counter of its own, so no adder precedes the table.
  logic [5:0] ahead;
  logic [5:0] lookup;

  assign lookup = state == REPLY ? ahead : 6'd0;

  always_ff @(posedge clk_ethernet) begin
    ahead <= state == REPLY ? ahead + 6'd1 : 6'd1;
    {byte_source, byte_number, byte_constant} <= BYTES[lookup*15 +: 15];
  end

  always_comb
    case (byte_source)
      SOURCE_MAC:      frame_byte = target_mac[byte_number[2:0]*8 +: 8];
      SOURCE_IP:       frame_byte = target_ip[byte_number[1:0]*8 +: 8];
      SOURCE_PORT:     frame_byte = byte_number[0] ? target_port[15:8] : target_port[7:0];
      SOURCE_CHECKSUM: frame_byte = byte_number[0] ? header_checksum[15:8] : header_checksum[7:0];
      SOURCE_PAYLOAD:  frame_byte = held[byte_number*8 +: 8];
      default:         frame_byte = byte_constant;
    endcase

  // ---------------------------------------------------------------- arbitration
  // The choice is made only between frames. When both wait, the source that
  // did not send last goes first, so neither waits for more than one frame
  // of the other.
  logic take_reply;
  logic take_readout;

  assign take_reply    = reply_valid && !(readout_valid && last_was_reply);
  assign take_readout  = readout_valid && !take_reply;
  assign reply_ready   = state == IDLE && !rst_ethernet && take_reply;
  assign readout_ready = state == STREAM && !rst_ethernet;

  // ---------------------------------------------------------------- frame check sequence
  // A byte is chosen into the early register and leaves through the output
  // register a cycle later. The CRC takes it from the early register, and the
  // check bytes go straight into the output register from the CRC, so neither
  // the byte table nor the output choice shares a cycle with the CRC.
  logic        early_valid;
  logic [7:0]  early_data;
  logic        early_check;
  logic [1:0]  check_index;
  logic        crc_take;

  always_ff @(posedge clk_ethernet) begin
    crc_take <= !rst_ethernet && (state == REPLY || (state == STREAM && readout_valid));
    if (state == PREAMBLE)
      crc <= 32'hFFFF_FFFF;
    else if (crc_take)
      crc <= crc32_byte(crc, early_data);

    byte_valid <= early_valid && !rst_ethernet;
    byte_data  <= early_check ? ~crc[check_index*8 +: 8] : early_data;
  end

  // ---------------------------------------------------------------- sender
  always_ff @(posedge clk_ethernet) begin
    // A reset may cut a frame on the wire, so the sender leaves it through
    // the interframe gap.
    if (rst_ethernet) begin
      state          <= GAP;
      index          <= 7'd0;
      early_valid    <= 1'b0;
      early_check    <= 1'b0;
      last_was_reply <= 1'b0;
    end else begin
      index <= index + 7'd1;

      case (state)
        IDLE: begin
          early_valid <= 1'b0;
          index       <= 7'd0;
          if (take_reply) begin
            held           <= reply;
            target         <= receiver;
            reply_chosen   <= 1'b1;
            last_was_reply <= 1'b1;
            state          <= PREAMBLE;
          end else if (take_readout) begin
            reply_chosen   <= 1'b0;
            last_was_reply <= 1'b0;
            state          <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          early_valid <= 1'b1;
          early_data  <= PREAMBLE_BYTE;
          if (index == 7'(PREAMBLE_BYTES - 1)) begin
            early_data <= SFD_BYTE;
            index      <= 7'd0;
            if (reply_chosen) state <= REPLY;
            else              state <= STREAM;
          end
        end

        REPLY: begin
          early_data <= frame_byte;
          if (index == 7'(FCS_START - 1)) begin
            index <= 7'd0;
            state <= CHECK;
          end
        end

        // The readout holds its bytes back-to-back while ready stays high.
        STREAM: begin
          early_valid <= readout_valid;
          early_data  <= readout_data;
          if (readout_valid && readout_last) begin
            index <= 7'd0;
            state <= CHECK;
          end
        end

        CHECK: begin
          early_data  <= 8'h00;
          early_check <= 1'b1;
          check_index <= index[1:0];
          if (index == 7'(FCS_BYTES - 1)) begin
            index <= 7'd0;
            state <= GAP;
          end
        end

        GAP: begin
          early_check <= 1'b0;
          early_valid <= 1'b0;
          early_data  <= 8'h00;
          if (index == 7'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
