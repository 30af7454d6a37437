// ============================================================================
// output_slot_buffer.sv  Decision slots from core to output lanes
// ============================================================================

module output_slot_buffer
  import l1t_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core,
  input  logic                 write_enable,
  input  logic [2:0]           write_index,
  input  logic [31:0]          write_output_frame,
  input  logic [3:0][13:0]     write_payload,

  input  logic                 clk_capture,
  input  logic                 rst_capture,
  input  logic                 read_enable,
  input  logic [31:0]          read_output_frame,
  input  logic                 force_idle,
  output logic [3:0][13:0]     read_payload
);

  // ---------------------------------------------------------------- storage
  logic [55:0] payload_store [OUTPUT_SLOT_DEPTH];
  logic [31:0] frame_tag     [OUTPUT_SLOT_DEPTH];
  logic [OUTPUT_SLOT_DEPTH-1:0] filled;

  always_ff @(posedge clk_core) begin
    if (write_enable) begin
      payload_store[write_index] <= write_payload;
      frame_tag[write_index]     <= write_output_frame;
    end
  end

  // The filled flags keep power-up contents of the store from matching frame 0.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)          filled <= '0;
    else if (write_enable) filled[write_index] <= 1'b1;
  end

  // ---------------------------------------------------------------- read
  // The entry for frame m is written at least one frame before it is read
  // here, so the read needs no synchronizer. An entry is used only when its
  // tag is exactly m. The frame number is registered, the entry read and
  // then compared in three steps, and the result is taken at read_enable.
  // This holds because no frame is shorter than four cycles and m does not
  // change within one.
  logic [31:0] read_frame;
  logic [31:0] read_tag;
  logic        read_filled;
  logic        hit;
  logic [55:0] looked_up;

  always_ff @(posedge clk_capture) begin
    read_frame  <= read_output_frame;
    read_tag    <= frame_tag[read_frame[2:0]];
    read_filled <= filled[read_frame[2:0]];
    looked_up   <= payload_store[read_frame[2:0]];
    hit         <= read_filled && read_tag == read_frame;
  end

  always_ff @(posedge clk_capture or posedge rst_capture) begin
    if (rst_capture) begin
      read_payload <= {EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, NO_DECISION_LANE0};
    end else if (read_enable) begin
      if (hit && !force_idle) read_payload <= looked_up;
      else                    read_payload <= {EMPTY_ROAD_WORD, EMPTY_ROAD_WORD, EMPTY_ROAD_WORD,
                                               NO_DECISION_LANE0};
    end
  end

endmodule
