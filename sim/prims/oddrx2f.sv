// ============================================================================
// oddrx2f.sv  Behavioural model of the ECP5 ODDRX2F, for simulation
// ============================================================================

`timescale 1ns / 1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  // ---------------------------------------------------------------- load
  reg [3:0] loaded     = 4'b0000;
  reg       load_count = 1'b0;
  reg       seen_count = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      loaded <= 4'b0000;
    end else begin
      loaded     <= {D3, D2, D1, D0};
      load_count <= ~load_count;
    end
  end

  // ---------------------------------------------------------------- shift
  // A new word starts on the first falling ECLK edge after SCLK rose, when
  // SCLK is stable, so the model does not race the divider. D0 leaves first.
  reg [3:0] shifter  = 4'b0000;
  integer   position = 4;

  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q        <= 1'b0;
      position <= 4;
    end else if (!ECLK && load_count != seen_count) begin
      seen_count <= load_count;
      shifter    <= loaded;
      Q          <= loaded[0];
      position   <= 1;
    end else if (position < 4) begin
      Q        <= shifter[position];
      position <= position + 1;
    end
  end

endmodule
