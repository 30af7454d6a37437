// ============================================================================
// cdc_reset_sync.sv  Reset with asynchronous assertion, synchronous release
// ============================================================================

module cdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) stage <= '1;
    else           stage <= {stage[STAGES-2:0], 1'b0};
  end

  assign rst = stage[STAGES-1];

endmodule
