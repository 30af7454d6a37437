// ============================================================================
// cdc_gray_sync.sv  Gray-coded counter crossing with binary output
// ============================================================================

module cdc_gray_sync #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] gray_out,
  output logic [WIDTH-1:0] binary_out
);

  import cdc_gray_pkg::*;

  logic [31:0] gray_wide;

  cdc_sync #(.WIDTH(WIDTH), .STAGES(STAGES)) sync (
    .clk (clk),
    .rst (rst),
    .in  (gray_in),
    .out (gray_out)
  );

  // Unused upper bits are zero, which leaves the low bits of the decode intact.
  assign gray_wide  = 32'(gray_out);
  assign binary_out = WIDTH'(gray_to_binary(gray_wide));

endmodule
