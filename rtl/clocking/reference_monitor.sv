// ============================================================================
// reference_monitor.sv  Reference loss and return detection
// ============================================================================

module reference_monitor #(
  parameter int GAP_CYCLES     = 32,
  parameter int HOLDOFF_CYCLES = 64,
  parameter int RETURN_EDGES   = 512
) (
  input  logic reference_clock,
  input  logic clk_ethernet,
  input  logic rst_ethernet,
  output logic reference_lost
);

  localparam int GAP_BITS     = $clog2(GAP_CYCLES + 1);
  localparam int HOLDOFF_BITS = $clog2(HOLDOFF_CYCLES + 1);
  localparam int RETURN_BITS  = $clog2(RETURN_EDGES + 1);

  logic [2:0]              divider;
  logic                    divided;
  logic                    divided_last;
  logic                    edge_seen;
  logic [HOLDOFF_BITS-1:0] holdoff_count;
  logic [GAP_BITS-1:0]     gap_count;
  logic [RETURN_BITS-1:0]  present_edges;

  initial divider = '0;

  // ---------------------------------------------------------------- reference divider
  always_ff @(posedge reference_clock)
    divider <= divider + 3'd1;

  // ---------------------------------------------------------------- edge detect
  cdc_sync #(.STAGES(2)) divided_synchronizer (
    .clk (clk_ethernet),
    .rst (rst_ethernet),
    .in  (divider[2]),
    .out (divided)
  );

  always_ff @(posedge clk_ethernet or posedge rst_ethernet)
    if (rst_ethernet) divided_last <= 1'b0;
    else              divided_last <= divided;

  assign edge_seen = divided && !divided_last;

  // ---------------------------------------------------------------- loss
  // Loss is not declared in the first 16 frames after a reset, while the
  // synchronizer and the gap counter fill.
  always_ff @(posedge clk_ethernet or posedge rst_ethernet) begin
    if (rst_ethernet) begin
      holdoff_count <= '0;
      gap_count     <= '0;
    end else begin
      if (holdoff_count != HOLDOFF_BITS'(HOLDOFF_CYCLES))
        holdoff_count <= holdoff_count + 1'b1;

      if (edge_seen || holdoff_count != HOLDOFF_BITS'(HOLDOFF_CYCLES))
        gap_count <= '0;
      else if (gap_count != GAP_BITS'(GAP_CYCLES))
        gap_count <= gap_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------- return
  always_ff @(posedge clk_ethernet or posedge rst_ethernet) begin
    if (rst_ethernet) begin
      reference_lost <= 1'b0;
      present_edges  <= '0;
    end else if (gap_count == GAP_BITS'(GAP_CYCLES)) begin
      reference_lost <= 1'b1;
      present_edges  <= '0;
    end else if (reference_lost && edge_seen) begin
      if (present_edges == RETURN_BITS'(RETURN_EDGES))
        reference_lost <= 1'b0;
      else
        present_edges <= present_edges + 1'b1;
    end
  end

endmodule
