module rrs_rgmii_rx (
  input  logic       rxc,
  input  logic [3:0] rxd_pin,
  input  logic       rx_ctl_pin,

  output logic       rx_clk,
  output logic [7:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);

  // the PHY delays RXC internally, so the cells sample on the pin clock
  // itself; the rising edge carries the low nibble and RX_DV, the falling
  // edge the high nibble and RX_DV xor RX_ER
  logic [3:0] rise, fall, rxd_delayed;
  logic       ctl_rise, ctl_fall, rx_ctl_delayed;

  assign rx_clk = rxc;

  // built as the vendor's GDDRX1_RX.SCLK.Centered interface, whose pin
  // figures the receive budget uses: RXC through the primary clock network
  // and the SCLK_CENTERED delay on every input, with no tap value of its own
  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) data_delay (.A(rxd_pin[i]), .Z(rxd_delayed[i]));
    IDDRX1F data_cell (.D(rxd_delayed[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  DELAYG #(.DEL_MODE("SCLK_CENTERED")) control_delay (.A(rx_ctl_pin), .Z(rx_ctl_delayed));
  IDDRX1F control_cell (.D(rx_ctl_delayed), .SCLK(rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  assign rxd   = {fall, rise};
  assign rx_dv = ctl_rise;
  assign rx_er = ctl_rise ^ ctl_fall;

endmodule
