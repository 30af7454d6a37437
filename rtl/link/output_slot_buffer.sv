// ============================================================================
// output_slot_buffer.sv  Decision slots from core to output lanes
// ============================================================================

module output_slot_buffer
  import l1t_pkg::*;
(
  input  logic                 clk_core,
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
  // A core reset keeps the decisions already in the slots. The write is
  // taken through registers without reset, so a reset that cuts the write
  // strobe leaves a whole write or none. The strobe then has one core cycle
  // to settle. The filled flags start clear from configuration and keep the
  // power-up contents of the store from matching frame 0.
  logic [55:0] payload_store [OUTPUT_SLOT_DEPTH];
  logic [31:0] frame_tag     [OUTPUT_SLOT_DEPTH];
  logic [OUTPUT_SLOT_DEPTH-1:0] filled;

  initial filled = '0;

  logic        store_enable;
  logic [2:0]  store_index;
  logic [31:0] store_frame;
  logic [55:0] store_payload;

  always_ff @(posedge clk_core) begin
    store_enable  <= write_enable;
    store_index   <= write_index;
    store_frame   <= write_output_frame;
    store_payload <= write_payload;

    if (store_enable) begin
      payload_store[store_index] <= store_payload;
      frame_tag[store_index]     <= store_frame;
      filled[store_index]        <= 1'b1;
    end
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
