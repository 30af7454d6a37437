// ============================================================================
// register_file.sv  Control registers, status reads, table shadows, commit
// ============================================================================

module register_file
  import ctrl_pkg::*;
#(
  parameter logic [WINDOW_MASK_ENTRIES*3-1:0] WINDOW_MASK_DEFAULT = '1
) (
  input  logic         clk_control,
  input  logic         rst_control,

  // ---------------------------------------------------------------- register port
  input  logic         reg_request_valid,
  output logic         reg_request_ready,
  input  logic         reg_request_write,
  input  logic [15:0]  reg_request_address,
  input  logic [31:0]  reg_request_wdata,
  output logic         reg_response_valid,
  output logic [31:0]  reg_response_rdata,
  output logic         reg_response_error,

  // ---------------------------------------------------------------- domains
  input  logic [3:0]   domain_in_reset,
  output logic [4:0]   reset_request,

  // ---------------------------------------------------------------- status sources
  input  logic [31:0]  board_frame_gray,
  input  logic [7:0]   clock_status,
  input  logic [15:0]  marker_error_count,
  input  logic [31:0]  decision_frame,
  input  logic [15:0]  latency_status,
  input  logic [29:0]  link_locked,
  input  logic [29:0][1:0]  link_slot_age,
  input  logic [29:0][15:0] link_check_errors,
  input  logic [29:0][7:0]  link_loss_count,
  input  logic [29:0][7:0]  link_retrain_count,

  // ---------------------------------------------------------------- tables
  output logic [31:0]  orbit_length,
  output logic [WINDOW_MASK_ENTRIES*3-1:0]  shadow_window_mask,
  output logic [FINE_SHIFT_ENTRIES*2-1:0]   shadow_fine_shift,
  output logic [LINK_MAP_ENTRIES*3-1:0]     shadow_link_map,
  output logic [PERMUTATION_ENTRIES*4-1:0]  shadow_permutation,
  output logic [RING_ADDRESS_ENTRIES*2-1:0] shadow_ring_address,
  output logic [CHIP_MASK_ENTRIES-1:0]      shadow_chip_mask,
  output logic [2:0]   shadow_threshold,
  output logic [2:0]   shadow_sharing,

  // ---------------------------------------------------------------- commit
  output logic         commit_toggle,
  output logic [31:0]  commit_frame,
  input  logic         commit_done_toggle,
  output logic         commit_pending
);

  // ---------------------------------------------------------------- defaults
  function automatic logic [LINK_MAP_ENTRIES*3-1:0] link_map_identity();
    logic [LINK_MAP_ENTRIES*3-1:0] map;
    for (int link = 0; link < LINK_MAP_ENTRIES; link++)
      map[link*3 +: 3] = 3'(link_group_index(link));
    return map;
  endfunction

  function automatic logic [PERMUTATION_ENTRIES*4-1:0] permutation_identity();
    logic [PERMUTATION_ENTRIES*4-1:0] permutation;
    for (int entry = 0; entry < PERMUTATION_ENTRIES; entry++)
      permutation[entry*4 +: 4] = 4'(entry % 14);
    return permutation;
  endfunction

  localparam logic [LINK_MAP_ENTRIES*3-1:0]    LINK_MAP_DEFAULT    = link_map_identity();
  localparam logic [PERMUTATION_ENTRIES*4-1:0] PERMUTATION_DEFAULT = permutation_identity();

  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary[31] = gray[31];
    for (int i = 30; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // ---------------------------------------------------------------- synchronizers
  logic [3:0]  in_reset_meta, in_reset;
  logic [31:0] frame_meta, frame_gray, frame_seen;
  logic [1:0]  done_sync;

  always_ff @(posedge clk_control) begin
    in_reset_meta <= domain_in_reset;
    in_reset      <= in_reset_meta;
    frame_meta    <= board_frame_gray;
    frame_gray <= frame_meta;
    frame_seen <= gray_to_binary(frame_gray);
    done_sync <= {done_sync[0], commit_done_toggle};
  end

  // ---------------------------------------------------------------- request
  // A request is captured when taken, decoded in the next cycle and executed
  // in the cycle after, so that the address decode has a cycle of its own.
  // The domain resets and the commit state are sampled when the request is
  // taken, which is the moment the outcomes of the interface document refer to.
  logic [15:0] req_address;
  logic [31:0] req_wdata;
  logic        req_write;
  logic [3:0]  req_in_reset;
  logic        req_pending;

  // ---------------------------------------------------------------- decode
  table_t      table_select;
  logic [11:0] table_offset;
  logic [3:0]  table_limit;
  logic        table_value_ok;
  logic [11:0] mirror_index;

  always_comb begin
    logic [15:0] address;
    address        = req_address;
    table_select   = TABLE_NONE;
    table_offset   = 12'h000;
    table_limit    = 4'd0;
    mirror_index   = 12'h000;

    if (address >= WINDOW_MASK_BASE && address < WINDOW_MASK_BASE + 16'(WINDOW_MASK_ENTRIES)) begin
      table_select = TABLE_WINDOW_MASK;
      table_offset = 12'(address - WINDOW_MASK_BASE);
      table_limit  = 4'd7;
      mirror_index = 12'(WINDOW_MASK_MIRROR) + table_offset;
    end else if (address >= FINE_SHIFT_BASE && address < FINE_SHIFT_BASE + 16'(FINE_SHIFT_ENTRIES)) begin
      table_select = TABLE_FINE_SHIFT;
      table_offset = 12'(address - FINE_SHIFT_BASE);
      table_limit  = 4'd3;
      mirror_index = 12'(FINE_SHIFT_MIRROR) + table_offset;
    end else if (address >= LINK_MAP_BASE && address < LINK_MAP_BASE + 16'(LINK_MAP_ENTRIES)) begin
      table_select = TABLE_LINK_MAP;
      table_offset = 12'(address - LINK_MAP_BASE);
      table_limit  = 4'(link_group_size(int'(table_offset)) - 1);
      mirror_index = 12'(LINK_MAP_MIRROR) + table_offset;
    end else if (address >= PERMUTATION_BASE && address < PERMUTATION_BASE + 16'(PERMUTATION_ENTRIES)) begin
      table_select = TABLE_PERMUTATION;
      table_offset = 12'(address - PERMUTATION_BASE);
      table_limit  = 4'd15;
      mirror_index = 12'(PERMUTATION_MIRROR) + table_offset;
    end else if (address >= RING_ADDRESS_BASE && address < RING_ADDRESS_BASE + 16'(RING_ADDRESS_ENTRIES)) begin
      table_select = TABLE_RING_ADDRESS;
      table_offset = 12'(address - RING_ADDRESS_BASE);
      table_limit  = 4'd3;
      mirror_index = 12'(RING_ADDRESS_MIRROR) + table_offset;
    end else if (address >= CHIP_MASK_BASE && address < CHIP_MASK_BASE + 16'(CHIP_MASK_ENTRIES)) begin
      table_select = TABLE_CHIP_MASK;
      table_offset = 12'(address - CHIP_MASK_BASE);
      table_limit  = 4'd1;
      mirror_index = 12'(CHIP_MASK_MIRROR) + table_offset;
    end

    // Fine shift 2'b10 has no meaning and is refused.
    table_value_ok = (req_wdata[31:4] == 28'h0) && (req_wdata[3:0] <= table_limit)
                  && !(table_select == TABLE_FINE_SHIFT && req_wdata[1:0] == 2'b10);
  end

  // ---------------------------------------------------------------- status words
  function automatic logic is_link_address(input logic [15:0] address);
    return (address >= ADDRESS_LINK_BASE) && (address < ADDRESS_LINK_BASE + 16'd120);
  endfunction

  function automatic logic [4:0] link_of(input logic [15:0] address);
    return 5'((address - ADDRESS_LINK_BASE) >> 2);
  endfunction

  function automatic int status_domain_of(input logic [15:0] address);
    case (address)
      ADDRESS_MARKER_ERRORS, ADDRESS_BOARD_FRAME: return DOMAIN_CAPTURE_LEFT;
      ADDRESS_DECISION_FRAME, ADDRESS_LATENCY:    return DOMAIN_CORE;
      default:
        if (is_link_address(address))
          return link_on_right(int'(link_of(address))) ? DOMAIN_CAPTURE_RIGHT : DOMAIN_CAPTURE_LEFT;
    endcase
    return -1;
  endfunction

  logic [15:0] held_address;
  logic [4:0]  held_link;
  logic [31:0] status_word;
  logic        status_select;
  int          status_domain;

  assign status_select = (req_address == ADDRESS_CLOCK_STATUS)
                      || (status_domain_of(req_address) >= 0);
  assign status_domain = status_domain_of(req_address);
  assign held_link     = link_of(held_address);

  always_comb begin
    status_word = 32'h0;
    case (held_address)
      ADDRESS_CLOCK_STATUS:   status_word = {24'h0, clock_status};
      ADDRESS_MARKER_ERRORS:  status_word = {16'h0, marker_error_count};
      ADDRESS_BOARD_FRAME:    status_word = frame_seen;
      ADDRESS_DECISION_FRAME: status_word = decision_frame;
      ADDRESS_LATENCY:        status_word = {16'h0, latency_status};
      default:
        if (is_link_address(held_address))
          case (held_address[1:0])
            2'd0: status_word = {29'h0, link_slot_age[held_link], link_locked[held_link]};
            2'd1: status_word = {16'h0, link_check_errors[held_link]};
            2'd2: status_word = {24'h0, link_loss_count[held_link]};
            2'd3: status_word = {24'h0, link_retrain_count[held_link]};
          endcase
    endcase
  end

  // ---------------------------------------------------------------- shadows
  logic [WINDOW_MASK_ENTRIES*3-1:0]  window_mask;
  logic [FINE_SHIFT_ENTRIES*2-1:0]   fine_shift;
  logic [LINK_MAP_ENTRIES*3-1:0]     link_map;
  logic [PERMUTATION_ENTRIES*4-1:0]  permutation;
  logic [RING_ADDRESS_ENTRIES*2-1:0] ring_address;
  logic [CHIP_MASK_ENTRIES-1:0]      chip_mask;
  logic [2:0]                        threshold;
  logic [2:0]                        sharing;
  logic [31:0]                       orbit;

  // Tables, the orbit length and the commit handshake take their values at
  // configuration and carry no reset, so a control reset leaves them and a
  // commit in flight untouched.
  initial begin
    window_mask  = WINDOW_MASK_DEFAULT;
    fine_shift   = '0;
    link_map     = LINK_MAP_DEFAULT;
    permutation  = PERMUTATION_DEFAULT;
    ring_address = '0;
    chip_mask    = '0;
    threshold    = 3'd4;
    sharing      = 3'd2;
    orbit        = ORBIT_LENGTH_DEFAULT;
  end

  assign shadow_window_mask  = window_mask;
  assign shadow_fine_shift   = fine_shift;
  assign shadow_link_map     = link_map;
  assign shadow_permutation  = permutation;
  assign shadow_ring_address = ring_address;
  assign shadow_chip_mask    = chip_mask;
  assign shadow_threshold    = threshold;
  assign shadow_sharing      = sharing;
  assign orbit_length        = orbit;

  // ---------------------------------------------------------------- readback memory
  logic [3:0] mirror [4096];
  logic [3:0] mirror_data;

  initial begin
    for (int i = 0; i < WINDOW_MASK_ENTRIES; i++)
      mirror[WINDOW_MASK_MIRROR + i] = {1'b0, WINDOW_MASK_DEFAULT[i*3 +: 3]};
    for (int i = 0; i < FINE_SHIFT_ENTRIES; i++)
      mirror[FINE_SHIFT_MIRROR + i] = 4'h0;
    for (int i = 0; i < LINK_MAP_ENTRIES; i++)
      mirror[LINK_MAP_MIRROR + i] = {1'b0, LINK_MAP_DEFAULT[i*3 +: 3]};
    for (int i = 0; i < PERMUTATION_ENTRIES; i++)
      mirror[PERMUTATION_MIRROR + i] = PERMUTATION_DEFAULT[i*4 +: 4];
    for (int i = 0; i < RING_ADDRESS_ENTRIES; i++)
      mirror[RING_ADDRESS_MIRROR + i] = 4'h0;
    for (int i = 0; i < CHIP_MASK_ENTRIES; i++)
      mirror[CHIP_MASK_MIRROR + i] = 4'h0;
  end

  // ---------------------------------------------------------------- commit state
  logic           commit_toggle_register;
  logic [31:0]    commit_frame_register;
  commit_result_t commit_result;
  logic           commit_reset_seen;
  logic           pending_before;
  logic [31:0]    commit_distance;

  initial begin
    commit_toggle_register = 1'b0;
    commit_frame_register  = 32'h0;
    commit_result          = COMMIT_NONE;
    commit_reset_seen      = 1'b0;
    pending_before         = 1'b0;
    done_sync              = 2'b00;
  end

  assign commit_toggle   = commit_toggle_register;
  assign commit_frame    = commit_frame_register;
  assign commit_pending  = commit_toggle_register ^ done_sync[1];
  assign commit_distance = req_wdata - frame_seen;

  // ---------------------------------------------------------------- access
  typedef enum logic [2:0] { READY, DECODE, EXECUTE, TABLE_READ, STATUS_SETTLE, RESPOND } state_t;

  state_t      state;
  logic        accept;
  logic [31:0] sample [3];
  logic [3:0]  settle_count;
  logic [3:0]  reset_stretch [5];
  logic        execute;

  assign reg_request_ready = (state == READY) && !rst_control;
  assign accept            = reg_request_valid && reg_request_ready;
  assign execute           = state == EXECUTE;

  always_ff @(posedge clk_control) begin
    if (accept) begin
      req_address  <= reg_request_address;
      req_wdata    <= reg_request_wdata;
      req_write    <= reg_request_write;
      req_in_reset <= in_reset;
      req_pending  <= commit_pending;
    end
  end

  // Decode registered in the DECODE state
  table_t      decoded_select;
  logic [11:0] decoded_offset;
  logic [11:0] decoded_mirror;
  logic        decoded_value_ok;
  logic        decoded_status;
  logic        decoded_domain_valid;
  logic [1:0]  decoded_domain;

  always_ff @(posedge clk_control) begin
    decoded_select       <= table_select;
    decoded_offset       <= table_offset;
    decoded_mirror       <= mirror_index;
    decoded_value_ok     <= table_value_ok;
    decoded_status       <= status_select;
    decoded_domain_valid <= status_domain >= 0;
    decoded_domain       <= 2'(status_domain);
  end

  logic table_write;
  assign table_write = execute && req_write && decoded_select != TABLE_NONE
                    && decoded_value_ok && !req_pending;

  // A table write is applied one cycle after its request is taken, so that
  // the address decode does not sit in front of the enables of every shadow
  // bit. The port takes no request in that cycle, because the state machine
  // is then in RESPOND, so no read or commit can see the shadow before it.
  logic        write_armed;

  initial write_armed = 1'b0;
  table_t      write_select;
  logic [11:0] write_offset;
  logic [11:0] write_mirror;
  logic [3:0]  write_value;

  always_ff @(posedge clk_control) begin
    write_armed  <= table_write;
    write_select <= decoded_select;
    write_offset <= decoded_offset;
    write_mirror <= decoded_mirror;
    write_value  <= req_wdata[3:0];

    if (write_armed) begin
      mirror[write_mirror] <= write_value;
      case (write_select)
        TABLE_WINDOW_MASK:  window_mask[write_offset*3 +: 3]  <= write_value[2:0];
        TABLE_FINE_SHIFT:   fine_shift[write_offset*2 +: 2]   <= write_value[1:0];
        TABLE_LINK_MAP:     link_map[write_offset*3 +: 3]     <= write_value[2:0];
        TABLE_PERMUTATION:  permutation[write_offset*4 +: 4]  <= write_value;
        TABLE_RING_ADDRESS: ring_address[write_offset*2 +: 2] <= write_value[1:0];
        TABLE_CHIP_MASK:    chip_mask[9'(write_offset)]       <= write_value[0];
        default: ;
      endcase
    end
    mirror_data <= mirror[decoded_mirror];
  end

  always_ff @(posedge clk_control) begin
    pending_before <= commit_pending;
    if (pending_before && !commit_pending)
      commit_result <= COMMIT_LOADED;
    if (commit_pending && in_reset[DOMAIN_CORE])
      commit_reset_seen <= 1'b1;

    if (execute && req_write) begin
      case (req_address)
        ADDRESS_ORBIT_LENGTH:
          if (req_wdata != 32'h0) orbit <= req_wdata;
        ADDRESS_THRESHOLD:
          if (!req_pending && req_wdata >= 32'd3 && req_wdata <= 32'd5)
            threshold <= req_wdata[2:0];
        ADDRESS_SHARING:
          if (!req_pending && req_wdata >= 32'd2 && req_wdata <= 32'd5)
            sharing <= req_wdata[2:0];
        ADDRESS_COMMIT_FRAME:
          if (req_pending)
            commit_result <= COMMIT_REFUSED_PENDING;
          else if (req_in_reset[DOMAIN_CORE] || req_in_reset[DOMAIN_CAPTURE_LEFT])
            commit_result <= COMMIT_REFUSED_RESET;
          else if (commit_distance < COMMIT_MIN_AHEAD || commit_distance > COMMIT_MAX_AHEAD)
            commit_result <= COMMIT_REFUSED_RANGE;
          else begin
            commit_toggle_register <= ~commit_toggle_register;
            commit_frame_register  <= req_wdata;
            commit_result          <= COMMIT_ACCEPTED;
            commit_reset_seen      <= 1'b0;
          end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------- response
  function automatic logic [31:0] code(input logic [7:0] status);
    return {24'h0, status};
  endfunction

  always_ff @(posedge clk_control) begin
    sample[0] <= status_word;
    sample[1] <= sample[0];
    sample[2] <= sample[1];

    if (rst_control) begin
      state              <= READY;
      reg_response_valid <= 1'b0;
      reg_response_error <= 1'b0;
      reg_response_rdata <= 32'h0;
      for (int i = 0; i < 5; i++) reset_stretch[i] <= 4'd0;
    end else begin
      reg_response_valid <= 1'b0;
      for (int i = 0; i < 5; i++)
        if (reset_stretch[i] != 4'd0) reset_stretch[i] <= reset_stretch[i] - 4'd1;

      case (state)
        READY: if (accept) state <= DECODE;

        DECODE: state <= EXECUTE;

        EXECUTE: begin
          held_address       <= req_address;
          state              <= RESPOND;
          reg_response_error <= 1'b0;
          reg_response_rdata <= 32'h0;

          if (decoded_select != TABLE_NONE) begin
            if (!req_write) state <= TABLE_READ;
            else if (req_pending) begin
              reg_response_error <= 1'b1;
              reg_response_rdata <= code(STATUS_PENDING);
            end else if (!decoded_value_ok) begin
              reg_response_error <= 1'b1;
              reg_response_rdata <= code(STATUS_VALUE);
            end
          end else if (decoded_status) begin
            if (req_write) begin
              reg_response_error <= 1'b1;
              reg_response_rdata <= code(STATUS_ACCESS);
            end else if (decoded_domain_valid && req_in_reset[decoded_domain]) begin
              reg_response_error <= 1'b1;
              reg_response_rdata <= code(STATUS_IN_RESET);
            end else begin
              settle_count <= 4'd0;
              state        <= STATUS_SETTLE;
            end
          end else begin
            case (req_address)
              ADDRESS_ID:            if (!req_write) reg_response_rdata <= ID_VALUE;
              ADDRESS_VERSION:       if (!req_write) reg_response_rdata <= VERSION_VALUE;
              ADDRESS_DOMAIN_STATE:  if (!req_write) reg_response_rdata <= {28'h0, req_in_reset};
              ADDRESS_ORBIT_LENGTH:  reg_response_rdata <= req_write ? 32'h0 : orbit;
              ADDRESS_THRESHOLD:     reg_response_rdata <= req_write ? 32'h0 : {29'h0, threshold};
              ADDRESS_SHARING:       reg_response_rdata <= req_write ? 32'h0 : {29'h0, sharing};
              ADDRESS_COMMIT_FRAME:  reg_response_rdata <= req_write ? 32'h0 : commit_frame_register;
              ADDRESS_COMMIT_STATUS: if (!req_write)
                reg_response_rdata <= {27'h0, commit_reset_seen, commit_result, req_pending};
              ADDRESS_RESET_REQUEST: if (!req_write) reg_response_rdata <= 32'h0;
              default: begin
                reg_response_error <= 1'b1;
                reg_response_rdata <= code(STATUS_ADDRESS);
              end
            endcase

            if (req_write) begin
              case (req_address)
                ADDRESS_ID, ADDRESS_VERSION, ADDRESS_DOMAIN_STATE, ADDRESS_COMMIT_STATUS: begin
                  reg_response_error <= 1'b1;
                  reg_response_rdata <= code(STATUS_ACCESS);
                end
                ADDRESS_ORBIT_LENGTH: if (req_wdata == 32'h0) begin
                  reg_response_error <= 1'b1;
                  reg_response_rdata <= code(STATUS_VALUE);
                end
                ADDRESS_THRESHOLD, ADDRESS_SHARING:
                  if (req_pending) begin
                    reg_response_error <= 1'b1;
                    reg_response_rdata <= code(STATUS_PENDING);
                  end else if (req_wdata > 32'd5 ||
                               req_wdata < ((req_address == ADDRESS_THRESHOLD) ? 32'd3 : 32'd2)) begin
                    reg_response_error <= 1'b1;
                    reg_response_rdata <= code(STATUS_VALUE);
                  end
                ADDRESS_COMMIT_FRAME:
                  if (req_pending) begin
                    reg_response_error <= 1'b1;
                    reg_response_rdata <= code(STATUS_PENDING);
                  end else if (req_in_reset[DOMAIN_CORE] || req_in_reset[DOMAIN_CAPTURE_LEFT]) begin
                    reg_response_error <= 1'b1;
                    reg_response_rdata <= code(STATUS_IN_RESET);
                  end else if (commit_distance < COMMIT_MIN_AHEAD || commit_distance > COMMIT_MAX_AHEAD) begin
                    reg_response_error <= 1'b1;
                    reg_response_rdata <= code(STATUS_FRAME_RANGE);
                  end
                ADDRESS_RESET_REQUEST:
                  if (req_wdata[31:5] != 27'h0) begin
                    reg_response_error <= 1'b1;
                    reg_response_rdata <= code(STATUS_VALUE);
                  end else begin
                    for (int i = 0; i < 5; i++)
                      if (req_wdata[i]) reset_stretch[i] <= 4'd15;
                  end
                default: ;
              endcase
            end
          end
        end

        TABLE_READ: begin
          reg_response_rdata <= {28'h0, mirror_data};
          state              <= RESPOND;
        end

        // Status crosses from other clocks untimed, so a word is accepted only
        // after two successive samples agree.
        STATUS_SETTLE: begin
          settle_count <= settle_count + 4'd1;
          if (settle_count >= 4'd3 && sample[1] == sample[2]) begin
            reg_response_rdata <= sample[2];
            state              <= RESPOND;
          end else if (settle_count == 4'd15) begin
            reg_response_error <= 1'b1;
            reg_response_rdata <= code(STATUS_UNSTABLE);
            state              <= RESPOND;
          end
        end

        RESPOND: begin
          reg_response_valid <= 1'b1;
          state              <= READY;
        end

        default: state <= READY;
      endcase
    end
  end

  always_comb
    for (int i = 0; i < 5; i++) reset_request[i] = (reset_stretch[i] != 4'd0);

endmodule
