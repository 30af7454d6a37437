// ============================================================================
// eth_pkg.sv  Frame constants and checksums of the register link
// ============================================================================

package eth_pkg;

  // ---------------------------------------------------------------- addresses
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } endpoint_t;

  localparam logic [47:0] BOARD_MAC_DEFAULT     = 48'h02_00_00_4C_31_54;
  localparam logic [31:0] BOARD_IP_DEFAULT      = 32'hC0_A8_01_32;   // 192.168.1.50
  localparam logic [15:0] REGISTER_PORT_DEFAULT = 16'd50001;

  // ---------------------------------------------------------------- frame
  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE      = 8'hD5;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam int          PAYLOAD_BYTES  = 16;
  localparam logic [15:0] IP_LENGTH      = 16'd20 + 16'd8 + 16'(PAYLOAD_BYTES);
  localparam logic [15:0] UDP_LENGTH     = 16'd8 + 16'(PAYLOAD_BYTES);
  localparam int          PAYLOAD_START  = 42;
  localparam int          FCS_START      = 60;   // two pad bytes reach the 60-byte minimum
  localparam int          FRAME_BYTES    = 64;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB20E3;

  // ---------------------------------------------------------------- checksums
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  function automatic logic [15:0] ones_complement_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'h0, sum[16]};
  endfunction

endpackage
