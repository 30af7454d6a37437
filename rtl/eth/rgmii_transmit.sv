// ============================================================================
// rgmii_transmit.sv  Byte stream to RGMII transmit pins
// ============================================================================

// TXC is forwarded edge-aligned, and the PHY is expected to add the transmit
// clock delay (RGMII-ID).
module rgmii_transmit (
  input  logic       clk_ethernet,
  input  logic       rst_ethernet,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  ODDRX1F clock_register (
    .SCLK (clk_ethernet),
    .RST  (rst_ethernet),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  for (genvar i = 0; i < 4; i++) begin : data_pins
    ODDRX1F data_register (
      .SCLK (clk_ethernet),
      .RST  (rst_ethernet),
      .D0   (byte_data[i]),
      .D1   (byte_data[i + 4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F control_register (
    .SCLK (clk_ethernet),
    .RST  (rst_ethernet),
    .D0   (byte_valid),
    .D1   (byte_valid),
    .Q    (rgmii_tx_ctl)
  );

endmodule
