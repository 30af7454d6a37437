// ============================================================================
// side_clocks.sv  Edge clock buffers and capture divider of one side
// ============================================================================

module side_clocks #(
  parameter int BANKS = 2
) (
  input  logic             pll_edge_clock,
  input  logic             pll_locked,
  input  logic             clk_sequencer,
  input  logic             divider_slip = 1'b0,
  output logic [BANKS-1:0] edge_clock,
  output logic             capture_clock,
  output logic             ready
);

  typedef enum logic [2:0] {
    WAIT_LOCK,
    STOP_EDGE,
    RESET_DIVIDER,
    RELEASE_DIVIDER,
    START_EDGE,
    RUNNING
  } start_state_t;

  start_state_t state;
  logic [3:0]   wait_count;
  logic         stop_edge;
  logic         reset_divider;

  (* ASYNC_REG = "TRUE" *) logic [1:0] locked_sync;

  initial begin
    state         = WAIT_LOCK;
    wait_count    = '0;
    stop_edge     = 1'b0;
    reset_divider = 1'b1;
    ready         = 1'b0;
    locked_sync   = '0;
  end

  // ---------------------------------------------------------------- start sequence
  // The edge clocks are stopped while the divider leaves reset, so that the
  // divider and the gearing cells start on the same edge. The sequence runs
  // once after configuration and ignores later lock drops, because a second
  // divider reset would move the capture phase during a reference switch.
  always_ff @(posedge clk_sequencer)
    locked_sync <= {locked_sync[0], pll_locked};

  always_ff @(posedge clk_sequencer) begin
    wait_count <= wait_count + 1'b1;
    unique case (state)
      WAIT_LOCK:
        if (!locked_sync[1]) begin
          wait_count <= '0;
        end else if (wait_count == '1) begin
          stop_edge <= 1'b1;
          state     <= STOP_EDGE;
        end
      STOP_EDGE:
        if (wait_count == '1) begin
          reset_divider <= 1'b1;
          state         <= RESET_DIVIDER;
        end
      RESET_DIVIDER:
        if (wait_count == '1) begin
          reset_divider <= 1'b0;
          state         <= RELEASE_DIVIDER;
        end
      RELEASE_DIVIDER:
        if (wait_count == '1) begin
          stop_edge <= 1'b0;
          state     <= START_EDGE;
        end
      START_EDGE:
        if (wait_count == '1) begin
          ready <= 1'b1;
          state <= RUNNING;
        end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------- buffers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ECLKSYNCB bank_sync (
      .ECLKI (pll_edge_clock),
      .STOP  (stop_edge),
      .ECLKO (edge_clock[b])
    );
  end

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clock[0]),
    .RST     (reset_divider),
    .ALIGNWD (divider_slip),
    .CDIVX   (capture_clock)
  );

endmodule
