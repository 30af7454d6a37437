// ============================================================================
// iddrx2f.sv  Behavioural model of the ECP5 IDDRX2F, for simulation
// ============================================================================

`timescale 1ns / 1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  // ---------------------------------------------------------------- window
  // The setup and hold figures are assumed, not taken from the datasheet.
  // A bit whose input changed inside the window is sampled as a random value.
  real setup_ns = 0.080;
  real hold_ns  = 0.080;
  real last_change_ns;

  initial begin
    integer picoseconds;
    if ($value$plusargs("iddr_setup_ps=%d", picoseconds)) setup_ns = picoseconds / 1000.0;
    if ($value$plusargs("iddr_hold_ps=%d", picoseconds))  hold_ns  = picoseconds / 1000.0;
    if (hold_ns < 0.001) hold_ns = 0.001;
    last_change_ns = 0.0;
    {Q3, Q2, Q1, Q0} = 4'b0000;
  end

  always @(D) last_change_ns = $realtime;

  // ---------------------------------------------------------------- sampling
  // Every edge is evaluated one hold time late, which also keeps the sample
  // of the edge that coincides with SCLK out of that SCLK's word.
  reg [7:0] history = 8'h00;

  function automatic reg sample_bit(input reg value, input real changed_ns, input real edge_ns);
    if (edge_ns - changed_ns < setup_ns + hold_ns && changed_ns > 0.0)
      return 1'($urandom % 2);
    return value;
  endfunction

  always @(posedge ECLK) begin : rising_sample
    real edge_ns;
    edge_ns = $realtime + hold_ns;
    #(hold_ns);
    history = {history[6:0], sample_bit(D, last_change_ns, edge_ns)};
  end

  always @(negedge ECLK) begin : falling_sample
    real edge_ns;
    edge_ns = $realtime + hold_ns;
    #(hold_ns);
    history = {history[6:0], sample_bit(D, last_change_ns, edge_ns)};
  end

  // ---------------------------------------------------------------- word slip
  // ALIGNWD moves the word boundary one bit later per SCLK cycle asserted.
  // The project ties it low and aligns words in the fabric.
  integer slip = 0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip <= 0;
      {Q3, Q2, Q1, Q0} <= 4'b0000;
    end else begin
      if (ALIGNWD) slip <= (slip + 1) % 4;
      Q0 <= history[3 + slip];
      Q1 <= history[2 + slip];
      Q2 <= history[1 + slip];
      Q3 <= history[0 + slip];
    end
  end

endmodule
