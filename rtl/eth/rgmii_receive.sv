// ============================================================================
// rgmii_receive.sv  RGMII receive pins to a byte stream
// ============================================================================

// The PHY is expected to delay RXC internally (RGMII-ID), so the pins are
// sampled directly on both edges of the receive clock.
module rgmii_receive (
  input  logic       clk_ethernet,
  input  logic       rst_ethernet,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       byte_valid,
  output logic       byte_error,
  output logic [7:0] byte_data
);

  logic [3:0] rising_nibble, falling_nibble;
  logic       rising_control, falling_control;

  for (genvar i = 0; i < 4; i++) begin : data_pins
    IDDRX1F data_register (
      .D    (rgmii_rxd[i]),
      .SCLK (clk_ethernet),
      .RST  (rst_ethernet),
      .Q0   (rising_nibble[i]),
      .Q1   (falling_nibble[i])
    );
  end

  IDDRX1F control_register (
    .D    (rgmii_rx_ctl),
    .SCLK (clk_ethernet),
    .RST  (rst_ethernet),
    .Q0   (rising_control),
    .Q1   (falling_control)
  );

  always_ff @(posedge clk_ethernet) begin
    byte_valid <= rising_control;
    byte_error <= rising_control ^ falling_control;
    byte_data  <= {falling_nibble, rising_nibble};
  end

endmodule
