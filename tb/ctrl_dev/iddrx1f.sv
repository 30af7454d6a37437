// ============================================================================
// iddrx1f.sv  Behavioural model of the ECP5 IDDRX1F cell
// ============================================================================

module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rising_sample, falling_sample;

  always_ff @(posedge SCLK) rising_sample <= D;
  always_ff @(negedge SCLK) falling_sample <= D;

  always_ff @(posedge SCLK) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rising_sample;
      Q1 <= falling_sample;
    end
  end

endmodule
