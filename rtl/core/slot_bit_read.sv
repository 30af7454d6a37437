// ============================================================================
// slot_bit_read.sv  Slot select and lock gate of one payload bit
// ============================================================================

module slot_bit_read (
  input  logic [3:0] slot,
  input  logic [1:0] read_slot,
  input  logic       locked,
  output logic       bit_out
);

`ifdef SYNTHESIS

  // Synthesis builds the select from placed cells (2 LUT4 and a PFUMX),
  // because ABC spends three LUT4. make core-equiv proves both forms equal.
  function automatic logic [15:0] gated_select();
    logic [15:0] init;
    for (int i = 0; i < 16; i++)
      init[i] = i[3] & (i[0] ? i[2] : i[1]);
    return init;
  endfunction

  logic low;
  logic high;

  LUT4 #(.INIT(gated_select())) low_lut (
    .A (read_slot[0]), .B (slot[0]), .C (slot[1]), .D (locked), .Z (low)
  );

  LUT4 #(.INIT(gated_select())) high_lut (
    .A (read_slot[0]), .B (slot[2]), .C (slot[3]), .D (locked), .Z (high)
  );

  PFUMX mux (.ALUT(high), .BLUT(low), .C0(read_slot[1]), .Z(bit_out));

`else

  assign bit_out = locked & slot[read_slot];

`endif

endmodule
