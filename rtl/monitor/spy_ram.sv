// ============================================================================
// spy_ram.sv  Payloads and decisions of the frames around a freeze
// ============================================================================

module spy_ram
  import monitor_pkg::*;
  import ctrl_pkg::STATUS_ADDRESS, ctrl_pkg::STATUS_ACCESS, ctrl_pkg::STATUS_VALUE;
  import ctrl_pkg::STATUS_PENDING;
(
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   chunk_valid,
  input  logic [1:0]             chunk_index,
  input  logic [31:0]            chunk_frame,
  input  logic [CHUNK_BITS-1:0]  chunk,
  input  logic [CHUNK_LINKS-1:0] chunk_locked,
  input  logic                   decision_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            decision_output_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][13:0]       decision_payload,
  input  logic                   accept_valid,
  input  logic [2:0]             accept_type,
  input  logic [9:0]             accept_frame,

  input  logic                   clk_control,
  input  logic                   rst_control,
  input  logic                   reg_request_valid,
  output logic                   reg_request_ready,
  input  logic                   reg_request_write,
  input  logic [15:0]            reg_request_address,
  input  logic [31:0]            reg_request_wdata,
  output logic                   reg_response_valid,
  output logic [31:0]            reg_response_rdata,
  output logic                   reg_response_error
);

  localparam int FRAMES   = RECORD_FRAMES;
  localparam int MAX_AGE  = 24;

  typedef enum logic [1:0] {IDLE, RECORDING, TRIGGERED, STOPPED} state_t;

  function automatic logic [31:0] code(input logic [7:0] status);
    return {24'h0, status};
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        bridge_idle;
  logic        bridge_start;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_respond;
  logic [31:0] core_rdata;
  logic        core_error;

  monitor_port port (
    .clk_control         (clk_control),
    .rst_control         (rst_control),
    .reg_request_valid   (reg_request_valid),
    .reg_request_ready   (reg_request_ready),
    .reg_request_write   (reg_request_write),
    .reg_request_address (reg_request_address),
    .reg_request_wdata   (reg_request_wdata),
    .reg_response_valid  (reg_response_valid),
    .reg_response_rdata  (reg_response_rdata),
    .reg_response_error  (reg_response_error),
    .unit_ready          (bridge_idle),
    .access_start        (access_start),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_error        (access_error)
  );

  core_bridge bridge (
    .clk_control  (clk_control),
    .rst_control  (rst_control),
    .start        (bridge_start),
    .write        (access_write),
    .address      (access_address),
    .wdata        (access_wdata),
    .idle         (bridge_idle),
    .done         (bridge_done),
    .rdata        (bridge_rdata),
    .error        (bridge_error),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .core_request (core_request),
    .core_write   (core_write),
    .core_address (core_address),
    .core_wdata   (core_wdata),
    .core_respond (core_respond),
    .core_rdata   (core_rdata),
    .core_error   (core_error)
  );

  // ==========================================================================
  // Record RAMs
  // ==========================================================================

  // The register side reads 18-bit halves. RAMs not addressed are held at
  // zero by their read reset, so one OR gathers the half read.
  localparam int PAYLOAD_RAMS  = 5;
  localparam int DECISION_RAMS = 2;
  localparam int RAMS          = PAYLOAD_RAMS + DECISION_RAMS;

  logic [PAYLOAD_RAMS*36-1:0]  payload_word;
  logic [DECISION_RAMS*36-1:0] decision_word;
  logic                        payload_store;
  logic [8:0]                  payload_address;
  logic                        decision_store;
  logic [7:0]                  decision_address;
  logic [9:0]                  read_address;
  logic [RAMS-1:0]             read_zero;
  logic [RAMS-1:0][17:0]       read_half;

  for (genvar r = 0; r < RAMS; r++) begin : g_ram
    (* ram_style = "block" *) logic [17:0] halves [1024];

    if (r < PAYLOAD_RAMS) begin : g_payload
      always_ff @(posedge clk_core)
        if (payload_store) begin
          halves[{payload_address, 1'b0}] <= payload_word[36 * r +: 18];
          halves[{payload_address, 1'b1}] <= payload_word[36 * r + 18 +: 18];
        end
    end else begin : g_decision
      always_ff @(posedge clk_core)
        if (decision_store) begin
          halves[{1'b0, decision_address, 1'b0}] <= decision_word[36 * (r - PAYLOAD_RAMS) +: 18];
          halves[{1'b0, decision_address, 1'b1}] <= decision_word[36 * (r - PAYLOAD_RAMS) + 18 +: 18];
        end
    end

    always_ff @(posedge clk_control)
      if (read_zero[r]) read_half[r] <= '0;
      else              read_half[r] <= halves[read_address];
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  state_t      state;
  logic [2:0]  trigger_enable;
  logic [7:0]  type_mask;
  logic [4:0]  multiplicity_limit;
  logic [7:0]  post_frames;
  logic [2:0]  event_kind;
  logic [9:0]  event_age;
  logic [31:0] current_frame;
  logic [7:0]  current_index;
  logic [8:0]  payload_pointer;
  logic        full;
  logic        empty;
  logic [7:0]  frames_to_write;
  logic [3:0]  settle;
  logic        arm;
  logic        disarm;
  logic        freeze_command;

  initial begin
    trigger_enable     = 3'b001;
    type_mask          = 8'h00;
    multiplicity_limit = 5'd0;
    post_frames        = 8'd16;
  end

  // ---------------------------------------------------------------- payload writes
  // A frame out of sequence in bits 3:0 starts again at word 0.
  // take_allowed is kept equal to state == RECORDING || (state == TRIGGERED
  // && frames_to_write != 0). This keeps the count compare out of
  // take_frame, which selects the frame that both ages count from.
  logic       frame_start;
  logic       consecutive;
  logic       take_allowed;
  logic       take_frame;
  logic       writing;
  logic       writing_chunk;
  logic [8:0] chunk_address;

  assign frame_start   = chunk_valid && chunk_index == 2'd0;
  assign consecutive   = chunk_frame[3:0] == current_frame[3:0] + 4'd1 && !empty;
  assign take_frame    = frame_start && take_allowed;
  assign writing_chunk = take_frame || (writing && chunk_valid && chunk_index != 2'd0);
  assign chunk_address = frame_start && !consecutive ? 9'd0 : payload_pointer;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      writing       <= 1'b0;
      payload_store <= 1'b0;
    end else begin
      payload_store <= writing_chunk;
      if (take_frame)
        writing <= 1'b1;
      else if (frame_start || (chunk_valid && chunk_index == 2'd2))
        writing <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    payload_address <= chunk_address;
    payload_word    <= {chunk_frame[14:0], chunk_locked, chunk};
    if (writing_chunk)
      payload_pointer <= chunk_address == 9'(3 * FRAMES - 1) ? 9'd0 : chunk_address + 9'd1;
  end

  // ---------------------------------------------------------------- decision writes
  // Ages count from the newest frame held, which is the frame being taken
  // in its own cycle. The age is formed on five bits, so ages 24 to 31 stand
  // for frames not taken yet, and those decisions are not stored.
  logic [9:0]  newest_frame;
  logic [4:0]  decided_age;
  logic [7:0]  decided_frame;

  assign newest_frame  = take_frame ? chunk_frame[9:0] : current_frame[9:0];
  assign decided_frame = {decision_output_frame[7:4] - 4'd1, decision_output_frame[3:0]};
  assign decided_age   = newest_frame[4:0] - decided_frame[4:0];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) decision_store <= 1'b0;
    else          decision_store <= decision_write && decided_age < 5'(MAX_AGE)
                                 && (state == RECORDING || state == TRIGGERED);

  always_ff @(posedge clk_core) begin
    decision_address <= decided_frame;
    decision_word    <= {8'h0, decided_frame, decision_payload};
  end

  // ---------------------------------------------------------------- triggers

  logic       accept_hit;
  logic       multiplicity_hit;
  logic       command_hit;
  logic       triggered;

  assign accept_hit       = trigger_enable[1] && accept_valid && type_mask[accept_type];
  assign multiplicity_hit = trigger_enable[2] && decision_write
                         && decision_payload[0][13:9] > multiplicity_limit;
  assign command_hit      = trigger_enable[0] && freeze_command;
  assign triggered        = state == RECORDING && (command_hit || accept_hit || multiplicity_hit);

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state           <= IDLE;
      take_allowed    <= 1'b0;
      empty           <= 1'b1;
      full            <= 1'b0;
      current_index   <= 8'd0;
      current_frame   <= 32'h0;
      event_kind      <= 3'b000;
      event_age       <= 10'd0;
      frames_to_write <= 8'd0;
      settle          <= 4'd0;
    end else begin
      if (take_frame) begin
        empty <= 1'b0;
        if (!consecutive) begin
          current_index <= 8'd0;
          full          <= 1'b0;
        end else if (current_index == 8'(FRAMES - 1)) begin
          current_index <= 8'd0;
          full          <= 1'b1;
        end else
          current_index <= current_index + 8'd1;
        current_frame <= chunk_frame;
        if (state == TRIGGERED)
          frames_to_write <= frames_to_write - 8'd1;
      end

      if (arm) begin
        state        <= RECORDING;
        take_allowed <= 1'b1;
        empty        <= 1'b1;
        full         <= 1'b0;
        event_kind   <= 3'b000;
      end else if (disarm) begin
        state        <= IDLE;
        take_allowed <= 1'b0;
      end else if (triggered) begin
        state           <= TRIGGERED;
        take_allowed    <= post_frames != 8'd0;
        event_kind      <= command_hit ? 3'b001 : accept_hit ? 3'b010 : 3'b100;
        event_age       <= command_hit ? 10'd0 : accept_hit ? newest_frame - accept_frame
                                                            : {5'd0, decided_age};
        frames_to_write <= post_frames;
        settle          <= 4'd15;
      end else if (take_frame && state == TRIGGERED) begin
        take_allowed <= frames_to_write != 8'd1;
      end else if (state == TRIGGERED && frame_start && !take_frame) begin
        // Decisions of the last frame held arrive within the latency.
        settle <= settle - 4'd1;
        if (settle == 4'd0)
          state <= STOPPED;
      end
    end
  end

  // ---------------------------------------------------------------- registers
  // Only address bits 1:0 are decoded, since the port passes on the page
  // 0xBF00 to 0xBFFF alone, and bits 7:2 must be zero.
  always_ff @(posedge clk_core) begin
    arm            <= 1'b0;
    disarm         <= 1'b0;
    freeze_command <= 1'b0;
    core_respond   <= core_request;
    if (core_request) begin
      core_error <= 1'b1;
      core_rdata <= code(STATUS_ADDRESS);
      if (core_address[7:2] == 6'h0)
        case (core_address[1:0])
          SPY_CONTROL[1:0]:
            if (!core_write)
              core_rdata <= code(STATUS_ACCESS);
            else if (core_wdata != 32'd1 && core_wdata != 32'd2 && core_wdata != 32'd4)
              core_rdata <= code(STATUS_VALUE);
            else begin
              core_error     <= 1'b0;
              core_rdata     <= 32'h0;
              arm            <= core_wdata[0];
              disarm         <= core_wdata[1];
              freeze_command <= core_wdata[2];
            end
          SPY_CONFIG[1:0]:
            if (!core_write) begin
              core_error <= 1'b0;
              core_rdata <= {post_frames, 3'h0, multiplicity_limit, type_mask, 5'h0, trigger_enable};
            end else if (state == RECORDING || state == TRIGGERED)
              core_rdata <= code(STATUS_PENDING);
            else if (core_wdata[23:21] != 3'h0 || core_wdata[7:3] != 5'h0
                     || core_wdata[31:24] >= 8'(FRAMES))
              core_rdata <= code(STATUS_VALUE);
            else begin
              core_error         <= 1'b0;
              core_rdata         <= 32'h0;
              trigger_enable     <= core_wdata[2:0];
              type_mask          <= core_wdata[15:8];
              multiplicity_limit <= core_wdata[20:16];
              post_frames        <= core_wdata[31:24];
            end
          default:
            if (core_write)
              core_rdata <= code(STATUS_ACCESS);
            else begin
              core_error <= 1'b0;
              core_rdata <= core_address[0] ? current_frame
                          : {current_index, 7'h0, full, event_age, event_kind, empty, state};
            end
        endcase
    end
  end

  // ==========================================================================
  // Control side
  // ==========================================================================

  // No RAM is written while stopped, so the record is read without a hold.
  (* async_reg = "true" *) logic stopped_meta;
  (* async_reg = "true" *) logic stopped_sync;

  always_ff @(posedge clk_control) begin
    stopped_meta <= state == STOPPED;
    stopped_sync <= stopped_meta;
  end

  // Payload halves at 0x8000 + 16 w + h (RAM word w, half h of 10), and
  // decision halves at 0xA000 + 4 f + h (frame f mod 256, half h of 4).
  logic        payload_access;
  logic        decision_access;
  logic [8:0]  access_word;
  logic [3:0]  access_half;
  logic [2:0]  access_ram;
  logic        reading;
  logic        read_wait;
  logic [17:0] gathered_half;

  always_comb begin
    gathered_half = '0;
    for (int r = 0; r < RAMS; r++)
      gathered_half = gathered_half | read_half[r];
  end

  assign payload_access  = access_address[15:13] == 3'b100 && access_address[12:4] < 9'(3 * FRAMES)
                        && access_address[3:0] < 4'(2 * PAYLOAD_RAMS);
  assign decision_access = access_address[15:10] == 6'b101000;
  assign access_word     = payload_access ? access_address[12:4] : {1'b0, access_address[9:2]};
  assign access_half     = payload_access ? access_address[3:0] : {2'b0, access_address[1:0]};
  assign access_ram      = payload_access ? 3'(access_half[3:1]) : 3'(PAYLOAD_RAMS) + 3'(access_half[1]);
  assign bridge_start    = access_start && access_address[15:8] == SPY_CONTROL[15:8];

  always_ff @(posedge clk_control) begin
    read_address <= {access_word, access_half[0]};
    for (int r = 0; r < RAMS; r++)
      read_zero[r] <= access_ram != 3'(r);
  end

  always_ff @(posedge clk_control) begin
    access_done <= 1'b0;
    if (rst_control) begin
      reading   <= 1'b0;
      read_wait <= 1'b0;
    end else if (access_start && !bridge_start) begin
      access_error <= 1'b1;
      if (!payload_access && !decision_access) begin
        access_done  <= 1'b1;
        access_rdata <= code(STATUS_ADDRESS);
      end else if (access_write) begin
        access_done  <= 1'b1;
        access_rdata <= code(STATUS_ACCESS);
      end else if (!stopped_sync) begin
        access_done  <= 1'b1;
        access_rdata <= code(STATUS_PENDING);
      end else
        reading <= 1'b1;
    end else if (reading) begin
      reading   <= 1'b0;
      read_wait <= 1'b1;
    end else if (read_wait) begin
      read_wait    <= 1'b0;
      access_done  <= 1'b1;
      access_error <= 1'b0;
      access_rdata <= {14'h0, gathered_half};
    end else if (bridge_done) begin
      access_done  <= 1'b1;
      access_error <= bridge_error;
      access_rdata <= bridge_rdata;
    end
  end

endmodule
