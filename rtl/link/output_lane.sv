// ============================================================================
// output_lane.sv  Framed decision word out through ODDRX2F
// ============================================================================

module output_lane (
  input  logic        clk_edge,
  input  logic        clk_capture,
  input  logic        rst_capture,
  input  logic [1:0]  frame_mod4,
  input  logic [1:0]  frame_cycle,
  input  logic [13:0] payload,
  output logic        lane
);

  // ---------------------------------------------------------------- framing
  // The word of frame m is framed with f = m mod 4 and leaves MSB first, one
  // nibble per capture cycle, so D0 carries the earliest bit of each nibble.
  logic [15:0] word;
  logic [3:0]  nibble;

  assign word   = l1t_pkg::make_word(payload, frame_mod4);
  assign nibble = word[15 - 4 * frame_cycle -: 4];

  // ---------------------------------------------------------------- pad cell
  ODDRX2F output_gearing (
    .SCLK (clk_capture),
    .ECLK (clk_edge),
    .RST  (rst_capture),
    .D0   (nibble[3]),
    .D1   (nibble[2]),
    .D2   (nibble[1]),
    .D3   (nibble[0]),
    .Q    (lane)
  );

endmodule
