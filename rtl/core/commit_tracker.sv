// ============================================================================
// commit_tracker.sv  Table commit arming for one core stage
// ============================================================================

module commit_tracker (
  input  logic        clk_core,
  input  logic        commit_toggle,
  input  logic [31:0] commit_frame,
  input  logic        frame_start,
  input  logic [31:0] frame,
  output logic        load
);

  // No reset here: a commit pending across a core reset must still load at
  // the first frame at or after F that the stage processes.
  (* async_reg = "true" *) logic toggle_meta;
  (* async_reg = "true" *) logic toggle_sync;
  logic toggle_seen;
  logic armed;
  logic reached;

  initial begin
    toggle_meta = 1'b0;
    toggle_sync = 1'b0;
    toggle_seen = 1'b0;
    armed       = 1'b0;
  end

  // serial order
  assign reached = frame - commit_frame < 32'h8000_0000;
  assign load    = armed && frame_start && reached;

  always_ff @(posedge clk_core) begin
    toggle_meta <= commit_toggle;
    toggle_sync <= toggle_meta;
    toggle_seen <= toggle_sync;

    if (toggle_sync != toggle_seen)
      armed <= 1'b1;
    else if (load)
      armed <= 1'b0;
  end

endmodule
