// ============================================================================
// iddrx1f.sv  Behavioural model of the ECP5 IDDRX1F, for simulation
// ============================================================================

`timescale 1ns / 1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  // ---------------------------------------------------------------- sampling
  reg rising_sample  = 1'b0;
  reg falling_sample = 1'b0;

  initial {Q1, Q0} = 2'b00;

  always @(posedge SCLK) rising_sample  <= D;
  always @(negedge SCLK) falling_sample <= D;

  // ---------------------------------------------------------------- output
  // Q0 holds the bit taken on a rising edge and Q1 the bit of the falling
  // edge that follows it, both presented on the next rising edge.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q1, Q0} <= 2'b00;
    end else begin
      Q0 <= rising_sample;
      Q1 <= falling_sample;
    end
  end

endmodule
