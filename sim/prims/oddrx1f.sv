// ============================================================================
// oddrx1f.sv  Behavioural model of the ECP5 ODDRX1F, for simulation
// ============================================================================

`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  // ---------------------------------------------------------------- load
  reg first  = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  // ---------------------------------------------------------------- output
  // D0 leaves while SCLK is high and D1 while it is low, so a forwarded
  // clock made from D0 = 1 and D1 = 0 is edge-aligned with the data.
  assign Q = SCLK ? first : second;

endmodule
