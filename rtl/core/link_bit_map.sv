// ============================================================================
// link_bit_map.sv  Link map select of one logical payload bit
// ============================================================================

module link_bit_map #(
  parameter int GROUP = 3
) (
  input  logic [GROUP-1:0] physical,
  input  logic [2:0]       entry,
  output logic             bit_out
);

`ifdef SYNTHESIS

  // Synthesis builds the select from placed cells, because ABC spends one
  // to two LUT4 more per bit. Entries beyond the group give 0, like the
  // plain form. make core-equiv proves both forms equal.
  typedef enum int {
    SELECT_BY_A,
    MASKED_SELECT_BY_A,
    ONLY_B,
    ONLY_C,
    CONSTANT_ZERO
  } cell_function_t;

  // LUT4 output for inputs {D, C, B, A} is INIT[{D, C, B, A}]
  function automatic logic [15:0] lut_init(input cell_function_t kind);
    logic [15:0] init;
    for (int i = 0; i < 16; i++) begin
      automatic logic a = i[0];
      automatic logic b = i[1];
      automatic logic c = i[2];
      automatic logic d = i[3];
      case (kind)
        SELECT_BY_A:        init[i] = a ? c : b;
        MASKED_SELECT_BY_A: init[i] = ~d & (a ? c : b);
        ONLY_B:             init[i] = ~a & b & ~c;
        ONLY_C:             init[i] = ~a & ~b & c & ~d;
        default:            init[i] = 1'b0;
      endcase
    end
    return init;
  endfunction

  if (GROUP == 3) begin : g_three
    logic low;
    logic high;

    LUT4 #(.INIT(lut_init(MASKED_SELECT_BY_A))) low_lut (
      .A (entry[0]), .B (physical[0]), .C (physical[1]), .D (entry[2]), .Z (low)
    );

    LUT4 #(.INIT(lut_init(ONLY_B))) high_lut (
      .A (entry[0]), .B (physical[2]), .C (entry[2]), .D (1'b0), .Z (high)
    );

    PFUMX mux (.ALUT(high), .BLUT(low), .C0(entry[1]), .Z(bit_out));
  end else if (GROUP == 5) begin : g_five
    logic [3:0] pair;
    logic [1:0] quad;

    LUT4 #(.INIT(lut_init(SELECT_BY_A))) first_lut (
      .A (entry[0]), .B (physical[0]), .C (physical[1]), .D (1'b0), .Z (pair[0])
    );

    LUT4 #(.INIT(lut_init(SELECT_BY_A))) second_lut (
      .A (entry[0]), .B (physical[2]), .C (physical[3]), .D (1'b0), .Z (pair[1])
    );

    LUT4 #(.INIT(lut_init(ONLY_C))) third_lut (
      .A (entry[0]), .B (entry[1]), .C (physical[4]), .D (1'b0), .Z (pair[2])
    );

    LUT4 #(.INIT(lut_init(CONSTANT_ZERO))) zero_lut (
      .A (1'b0), .B (1'b0), .C (1'b0), .D (1'b0), .Z (pair[3])
    );

    PFUMX low_mux  (.ALUT(pair[1]), .BLUT(pair[0]), .C0(entry[1]), .Z(quad[0]));
    PFUMX high_mux (.ALUT(pair[3]), .BLUT(pair[2]), .C0(entry[1]), .Z(quad[1]));
    L6MUX21 mux (.D0(quad[0]), .D1(quad[1]), .SD(entry[2]), .Z(bit_out));
  end else begin : g_one
    LUT4 #(.INIT(lut_init(ONLY_C))) lut (
      .A (entry[0]), .B (entry[1]), .C (physical[0]), .D (entry[2]), .Z (bit_out)
    );
  end

`else

  always_comb begin
    bit_out = 1'b0;
    for (int g = 0; g < GROUP; g++)
      if (int'(entry) == g)
        bit_out = physical[g];
  end

`endif

endmodule
