module area_tx_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ackf_valid,
  output logic        ackf_ready,
  input  logic [31:0] ackf_data,
  input  logic        ackf_sof,
  input  logic        ackf_eof,
  input  logic [1:0]  ackf_bytes,
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er
);

  // the top level leaves the drop counter of the transmit bridge open
  ooc_tx_path path (
    .clk, .rst_n, .ackf_valid, .ackf_ready, .ackf_data, .ackf_sof, .ackf_eof, .ackf_bytes,
    .clk_tx, .tx_rst_n, .txd, .tx_en, .tx_er, .full_drops()
  );

endmodule
