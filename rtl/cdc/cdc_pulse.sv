// ============================================================================
// cdc_pulse.sv  Toggle handshake carrying single pulses across clocks
// ============================================================================

module cdc_pulse #(
  parameter int STAGES = 2
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,
  output logic source_busy,
  input  logic target_clk,
  input  logic target_rst,
  output logic target_pulse
);

  logic source_toggle;
  logic acknowledge_toggle;
  logic target_toggle;
  logic target_seen;

  // ---------------------------------------------------------------- source
  // A pulse that arrives while busy is dropped, so callers must wait for
  // source_busy to clear. Both sides must leave reset together, or a reset
  // of one side alone can emit a stray pulse on the other.
  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst)                        source_toggle <= 1'b0;
    else if (source_pulse && !source_busy) source_toggle <= ~source_toggle;
  end

  cdc_sync #(.STAGES(STAGES)) acknowledge_sync (
    .clk (source_clk),
    .rst (source_rst),
    .in  (target_seen),
    .out (acknowledge_toggle)
  );

  assign source_busy = source_toggle != acknowledge_toggle;

  // ---------------------------------------------------------------- target
  cdc_sync #(.STAGES(STAGES)) request_sync (
    .clk (target_clk),
    .rst (target_rst),
    .in  (source_toggle),
    .out (target_toggle)
  );

  always_ff @(posedge target_clk or posedge target_rst) begin
    if (target_rst) target_seen <= 1'b0;
    else            target_seen <= target_toggle;
  end

  assign target_pulse = target_toggle != target_seen;

endmodule
