// ============================================================================
// async_fifo.sv  Gray-pointer FIFO between two clock domains
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             clk_write,
  input  logic             rst_write,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             clk_read,
  input  logic             rst_read,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] storage [DEPTH];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [DEPTH_LOG2:0] write_pointer, write_gray;
  logic [DEPTH_LOG2:0] read_pointer, read_gray;

  // ---------------------------------------------------------------- write side
  logic [DEPTH_LOG2:0] read_gray_meta, read_gray_seen;

  always_ff @(posedge clk_write) begin
    read_gray_meta <= read_gray;
    read_gray_seen <= read_gray_meta;
  end

  assign write_ready = !rst_write &&
    (write_gray != {~read_gray_seen[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_seen[DEPTH_LOG2-2:0]});

  always_ff @(posedge clk_write) begin
    if (rst_write) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_valid && write_ready) begin
      storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // ---------------------------------------------------------------- read side
  logic [DEPTH_LOG2:0] write_gray_meta, write_gray_seen;

  always_ff @(posedge clk_read) begin
    write_gray_meta <= write_gray;
    write_gray_seen <= write_gray_meta;
  end

  assign read_valid = !rst_read && (read_gray != write_gray_seen);
  assign read_data  = storage[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk_read) begin
    if (rst_read) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_valid && read_ready) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule
