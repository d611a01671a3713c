// the RGMII receive, USB bridge and MDIO pins of the image, with the same
// port names, for the flow test of tools/check_io.py
module io_pins (
  input  logic        reset_n,
  input  logic [3:0]  eth_rxc,
  input  logic [3:0]  eth_rx_ctl,
  input  logic [15:0] eth_rxd,
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  input  logic        clk_core,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic [5:0]  seen
);

  logic       rst_usb_n, rx_valid, tx_ready;
  logic [7:0] rx_data;

  rrs_sync2 usb_release (.clk(usb_clk), .rst_n(reset_n), .d(1'b1), .q(rst_usb_n));

  rrs_usb_bridge bridge (
    .clk(usb_clk), .rst_n(rst_usb_n), .pin_data(usb_d),
    .pin_rxf_n(usb_rxf_n), .pin_txe_n(usb_txe_n), .pin_rd_n(usb_rd_n), .pin_wr_n(usb_wr_n),
    .pin_oe_n(usb_oe_n), .pin_siwu_n(usb_siwu_n),
    .rx_valid(rx_valid), .rx_ready(1'b1), .rx_data(rx_data),
    .tx_valid(rx_valid), .tx_ready(tx_ready), .tx_data(rx_data), .tx_last(rx_data[0])
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       rx_clk, rx_dv, rx_er;
    logic [7:0] rxd, folded;

    rrs_rgmii_rx rgmii_rx (
      .rxc(eth_rxc[p]), .rxd_pin(eth_rxd[4*p +: 4]), .rx_ctl_pin(eth_rx_ctl[p]),
      .rx_clk(rx_clk), .rxd(rxd), .rx_dv(rx_dv), .rx_er(rx_er)
    );

    always_ff @(posedge rx_clk)
      folded <= folded ^ rxd ^ {6'd0, rx_dv, rx_er};

    assign seen[p] = ^folded;
  end

  assign seen[4] = tx_ready;

  logic [31:0] mdio_command;
  logic [15:0] mdio_data;
  logic        mdio_busy;

  rrs_mdio mdio (
    .clk(clk_core), .rst_n(reset_n), .start(rx_valid), .start_command({rx_data, rx_data, rx_data, rx_data}),
    .command(mdio_command), .busy(mdio_busy), .read_data(mdio_data), .pin_mdc(eth_mdc), .pin_mdio(eth_mdio)
  );

  assign seen[5] = ^{mdio_command, mdio_data, mdio_busy};

endmodule
