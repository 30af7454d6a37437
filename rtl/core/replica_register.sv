// ============================================================================
// replica_register.sv  Register copy that synthesis must not merge
// ============================================================================

(* keep_hierarchy *)
module replica_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk)
    if (enable)
      q <= d;

endmodule
