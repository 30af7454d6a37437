// ============================================================================
// main_pll.sv  Reference PLL for edge, core and control clocks
// ============================================================================

module main_pll #(
  parameter bit CORE_OUTPUTS = 1'b1
) (
  input  logic reference,
  output logic edge_clock,
  output logic core_clock,
  output logic control_clock,
  output logic locked
);

  // 127 MHz x 6 = 762 MHz VCO; CLKOP /3, CLKOS /8, CLKOS2 /12
  localparam string SECONDARY = CORE_OUTPUTS ? "ENABLED" : "DISABLED";

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (2),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (3),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    (SECONDARY),
    .CLKOS_DIV       (8),
    .CLKOS_CPHASE    (2),
    .CLKOS_FPHASE    (0),
    .CLKOS2_ENABLE   (SECONDARY),
    .CLKOS2_DIV      (12),
    .CLKOS2_CPHASE   (2),
    .CLKOS2_FPHASE   (0)
  ) pll (
    .CLKI         (reference),
    .CLKFB        (edge_clock),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b0),
    .CLKOP        (edge_clock),
    .CLKOS        (core_clock),
    .CLKOS2       (control_clock),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
