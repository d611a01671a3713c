module ooc_rx_path (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic [31:0] lane_data,
  output logic        lane_sof,
  output logic        lane_eof,
  output logic [1:0]  lane_bytes,
  output logic        lane_bad,
  output logic [31:0] full_drops,
  output logic [31:0] reset_drops
);

  logic        word_valid, word_sof, word_eof, word_bad;
  logic [31:0] word_data;
  logic [1:0]  word_bytes;

  rrs_mac_rx mac (
    .rx_clk, .rst_n(rx_rst_n), .rxd, .rx_dv, .rx_er,
    .out_valid(word_valid), .out_data(word_data), .out_sof(word_sof), .out_eof(word_eof),
    .out_bytes(word_bytes), .out_bad(word_bad)
  );

  rrs_speed_bridge_rx #(.DEPTH(512)) bridge (
    .rx_clk, .rx_rst_n, .in_valid(word_valid), .in_data(word_data), .in_sof(word_sof),
    .in_eof(word_eof), .in_bytes(word_bytes), .in_bad(word_bad),
    .clk, .rst_n, .core_rst_n, .lane_valid, .lane_ready, .lane_data, .lane_sof, .lane_eof,
    .lane_bytes, .lane_bad, .full_drops, .reset_drops
  );

endmodule
