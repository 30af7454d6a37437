// ============================================================================
// eclksyncb.sv  Behavioural model of the ECP5 ECLKSYNCB, for simulation
// ============================================================================

`timescale 1ns / 1ps

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // STOP is taken while the clock is low, so the output never carries a
  // shortened pulse. The device's own synchronizer depth is not modelled.
  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= (STOP === 1'b1);

  assign ECLKO = ECLKI & ~stopped;

endmodule
