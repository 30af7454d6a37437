// ============================================================================
// cdc_gray_pkg.sv  Gray code conversion helpers
// ============================================================================

package cdc_gray_pkg;

  function automatic logic [31:0] binary_to_gray(input logic [31:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] value;
    value[31] = gray[31];
    for (int i = 30; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

endpackage
