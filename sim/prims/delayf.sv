// ============================================================================
// delayf.sv  Behavioural model of the ECP5 DELAYF, for simulation
// ============================================================================

`timescale 1ns / 1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  localparam integer LAST_TAP = 127;

  // ---------------------------------------------------------------- tap step
  // The 25 ps step and the zero intrinsic delay are assumed figures.
  real    tap_ns = 0.025;
  integer tap    = DEL_VALUE;

  initial begin
    integer picoseconds;
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: only DEL_MODE USER_DEFINED is modelled");
    if (DEL_VALUE < 0 || DEL_VALUE > LAST_TAP)
      $fatal(1, "DELAYF %m: DEL_VALUE %0d out of range", DEL_VALUE);
    if ($value$plusargs("delayf_tap_ps=%d", picoseconds)) tap_ns = picoseconds / 1000.0;
    Z = 1'b0;
  end

  // ---------------------------------------------------------------- control
  // LOADN low returns the tap to DEL_VALUE. DIRECTION low adds delay.
  always @(LOADN) if (LOADN === 1'b0) tap = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && tap < LAST_TAP) tap = tap + 1;
      if (DIRECTION === 1'b1 && tap > 0)        tap = tap - 1;
    end
  end

  assign CFLAG = (DIRECTION === 1'b0 && tap == LAST_TAP) || (DIRECTION === 1'b1 && tap == 0);

  // ---------------------------------------------------------------- delay line
  // Edges wait in a queue, because in Verilator an intra-assignment delay
  // drops edges once the delay exceeds their spacing. A tap moves by 25 ps
  // at a time, far less than a bit, so the edges cannot overtake each other.
  real  due_ns    [$];
  logic due_value [$];
  event queued;

  always @(A) begin
    due_ns.push_back($realtime + tap * tap_ns);
    due_value.push_back(A);
    -> queued;
  end

  initial begin
    forever begin
      if (due_ns.size() == 0) begin
        @(queued);
      end else begin
        if (due_ns[0] > $realtime) #(due_ns[0] - $realtime);
        Z = due_value.pop_front();
        void'(due_ns.pop_front());
      end
    end
  end

endmodule
