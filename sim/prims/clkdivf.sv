// ============================================================================
// clkdivf.sv  Behavioural model of the ECP5 CLKDIVF, for simulation
// ============================================================================

`timescale 1ns / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  localparam integer HALF = (DIV == "2.0") ? 1 : (DIV == "4.0") ? 2 : 0;

  // ---------------------------------------------------------------- start phase
  // The first rising output edge falls on the first or the second CLKI edge
  // after reset, as on the device. The phase comes from +clkdivf_phase=<0|1>,
  // or from +clkdivf_seed=<n> mixed with the instance path, or is drawn at
  // random.
  integer forced_phase = -1;
  integer seed         = 0;
  integer skip;
  integer count;
  reg     slip_armed;
  reg     align_seen;

  function automatic integer path_hash(input string path);
    integer h;
    h = 17;
    for (int i = 0; i < path.len(); i++) h = (h * 31 + path[i]) & 32'h7fff_ffff;
    return h;
  endfunction

  function automatic integer draw_phase();
    if (forced_phase >= 0) return forced_phase % 2;
    seed = seed + 1;
    return $urandom(seed) % 2;
  endfunction

  initial begin
    integer value;
    if (HALF == 0) $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);
    if ($value$plusargs("clkdivf_phase=%d", value)) forced_phase = value;
    if ($value$plusargs("clkdivf_seed=%d", value))
      seed = value ^ path_hash($sformatf("%m"));
    else
      seed = $urandom;
    skip       = draw_phase();
    count      = 0;
    slip_armed = 1'b0;
    align_seen = 1'b0;
    CDIVX      = 1'b0;
  end

  // ---------------------------------------------------------------- divider
  // A rising ALIGNWD holds the output for one extra CLKI cycle.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      count      <= 0;
      skip        = draw_phase();
      slip_armed <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen) slip_armed <= 1'b1;

      if (skip > 0) begin
        skip = skip - 1;
      end else if (slip_armed) begin
        slip_armed <= 1'b0;
      end else if (count == 0) begin
        CDIVX <= ~CDIVX;
        count <= HALF - 1;
      end else begin
        count <= count - 1;
      end
    end
  end

endmodule
