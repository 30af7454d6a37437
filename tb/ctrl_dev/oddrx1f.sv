// ============================================================================
// oddrx1f.sv  Behavioural model of the ECP5 ODDRX1F cell
// ============================================================================

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first, second;

  always_ff @(posedge SCLK) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule
