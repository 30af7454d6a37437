// ============================================================================
// ring_bit_address.sv  Ring address and chip mask of one position
// ============================================================================

module ring_bit_address (
  input  logic       placed_before,
  input  logic       placed,
  input  logic       placed_after,
  input  logic [1:0] address,
  input  logic       chip_mask,
  output logic       bit_out
);

`ifdef SYNTHESIS

  // Synthesis builds the select from placed cells (2 LUT4 and a PFUMX),
  // because ABC spends four LUT4. make core-equiv proves both forms equal.
  function automatic logic [15:0] near_select();
    logic [15:0] init;
    for (int i = 0; i < 16; i++)
      init[i] = ~i[3] & (i[0] ? i[2] : i[1]);
    return init;
  endfunction

  function automatic logic [15:0] after_select();
    logic [15:0] init;
    for (int i = 0; i < 16; i++)
      init[i] = ~i[0] & i[1] & ~i[2];
    return init;
  endfunction

  logic near;
  logic after;

  LUT4 #(.INIT(near_select())) near_lut (
    .A (address[0]), .B (placed), .C (placed_before), .D (chip_mask), .Z (near)
  );

  LUT4 #(.INIT(after_select())) after_lut (
    .A (address[0]), .B (placed_after), .C (chip_mask), .D (1'b0), .Z (after)
  );

  PFUMX mux (.ALUT(after), .BLUT(near), .C0(address[1]), .Z(bit_out));

`else

  always_comb
    case (address)
      2'd0:    bit_out = placed & ~chip_mask;
      2'd1:    bit_out = placed_before & ~chip_mask;
      2'd2:    bit_out = placed_after & ~chip_mask;
      default: bit_out = 1'b0;
    endcase

`endif

endmodule
