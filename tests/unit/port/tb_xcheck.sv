`timescale 1ns / 1ps

module tb_xcheck;
  import rrs_pkg::*;

  logic clk = 1'b0, clk_tx = 1'b0, rx_clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;
  always #4 clk_tx = ~clk_tx;
  always #4.1 rx_clk = ~rx_clk;

  // parser with an always-ready payload
  logic             lane_valid, lane_ready, lane_sof, lane_eof, lane_bad;
  logic [31:0]      lane_data;
  logic [1:0]       lane_bytes;
  logic             qp_enable_write;
  logic [3:0]       qp_enable_row;
  logic [15:0]      qp_enable_data;
  logic             alloc_valid, alloc_done, alloc_ok;
  logic [2:0]       alloc_count, abort_count;
  cell_t            alloc_cells [4];
  logic             pw_valid;
  cell_t            pw_cell;
  logic [3:0]       pw_word;
  logic [127:0]     pw_data;
  logic             commit_valid, abort_valid;
  pkt_t             commit_pkt;
  cell_t            commit_cells [4];
  cell_t            abort_cells [4];
  logic [31:0]      drop_count [6];
  logic [31:0]      packet_count;

  rrs_port_rx parser (
    .clk, .rst_n, .lane_valid, .lane_ready, .lane_data, .lane_sof, .lane_eof, .lane_bytes,
    .lane_bad, .udp_port(16'd4800), .now_stamp('0), .qp_enable_write, .qp_enable_row, .qp_enable_data,
    .alloc_valid, .alloc_ready(1'b1), .alloc_count, .alloc_done, .alloc_ok, .alloc_cells,
    .pw_valid, .pw_ready(1'b1), .pw_cell, .pw_word, .pw_data,
    .commit_valid, .commit_ready(1'b1), .commit_pkt, .commit_cells,
    .abort_valid, .abort_ready(1'b1), .abort_cells, .abort_count,
    .drop_count, .packet_count
  );

  always @(posedge clk) begin
    alloc_done <= alloc_valid;
    alloc_ok   <= 1'b1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_cells
    assign alloc_cells[i] = cell_t'(i + 8);
  end

  // ack builder
  logic [BANKS-1:0]       ack_valid, ack_ready;
  ack_entry_t [BANKS-1:0] ack_entry;
  logic                   ackf_valid, ackf_sof, ackf_eof;
  logic [31:0]            ackf_data;
  logic [1:0]             ackf_bytes;
  logic [31:0]            entry_drops, frame_count;

  rrs_ack_tx builder (
    .clk, .rst_n, .ack_valid, .ack_ready, .ack_entry,
    .local_mac(48'h020000000001), .peer_mac(48'h020000000002), .local_ip(32'h0a000001),
    .peer_ip(32'h0a000002), .udp_port(16'd4800),
    .ackf_valid, .ackf_ready(1'b1), .ackf_data, .ackf_sof, .ackf_eof, .ackf_bytes,
    .entry_drops, .frame_count
  );

  // transmit and receive paths
  logic        tx_ready, out_valid, out_ready, out_sof, out_eof;
  logic [31:0] out_data;
  logic [1:0]  out_bytes;
  logic [7:0]  txd;
  logic        tx_en, tx_er;
  logic [31:0] tx_drops;

  rrs_speed_bridge_tx bridge_tx (
    .clk, .rst_n, .ackf_valid, .ackf_ready(tx_ready), .ackf_data, .ackf_sof, .ackf_eof,
    .ackf_bytes, .clk_tx, .tx_rst_n(rst_n), .out_valid, .out_ready, .out_data, .out_sof,
    .out_eof, .out_bytes, .full_drops(tx_drops)
  );

  rrs_mac_tx mac_tx (
    .clk_tx, .rst_n, .in_valid(out_valid), .in_ready(out_ready), .in_data(out_data),
    .in_sof(out_sof), .in_eof(out_eof), .in_bytes(out_bytes), .txd, .tx_en, .tx_er
  );

  logic        word_valid, word_sof, word_eof, word_bad;
  logic [31:0] word_data;
  logic [1:0]  word_bytes;
  logic        rx_lane_valid, rx_lane_sof, rx_lane_eof, rx_lane_bad;
  logic [31:0] rx_lane_data;
  logic [1:0]  rx_lane_bytes;
  logic [31:0] rx_full, rx_reset;

  // the transmit pins loop back into the receive MAC
  rrs_mac_rx mac_rx (
    .rx_clk, .rst_n, .rxd(txd), .rx_dv(tx_en), .rx_er(tx_er),
    .out_valid(word_valid), .out_data(word_data), .out_sof(word_sof), .out_eof(word_eof),
    .out_bytes(word_bytes), .out_bad(word_bad)
  );

  rrs_speed_bridge_rx bridge_rx (
    .rx_clk, .rx_rst_n(rst_n), .in_valid(word_valid), .in_data(word_data), .in_sof(word_sof),
    .in_eof(word_eof), .in_bytes(word_bytes), .in_bad(word_bad),
    .clk, .rst_n, .core_rst_n(rst_n),
    .lane_valid(rx_lane_valid), .lane_ready(1'b1), .lane_data(rx_lane_data),
    .lane_sof(rx_lane_sof), .lane_eof(rx_lane_eof), .lane_bytes(rx_lane_bytes),
    .lane_bad(rx_lane_bad), .full_drops(rx_full), .reset_drops(rx_reset)
  );

  // checks
  int unknown, passed, failed, frames_back;

  // the signals are gathered into vectors first, because Icarus misjudges
  // $isunknown of a concatenation
  logic [11:0] core_controls;
  logic [3:0]  tx_controls;
  logic [1:0]  rx_controls;

  assign core_controls = {lane_ready, alloc_valid, pw_valid, commit_valid, abort_valid, ack_ready,
                          ackf_valid, tx_ready, rx_lane_valid};
  assign tx_controls   = {out_valid, out_ready, tx_en, tx_er};
  assign rx_controls   = {word_valid, word_eof};

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(core_controls)) begin
        unknown++;
        $display("ERROR %0t: unknown control output on clk_core %b", $time, core_controls);
      end
      if (rx_lane_valid && rx_lane_eof)
        frames_back++;
    end
  end

  always @(posedge clk_tx) begin
    if (rst_n && $isunknown(tx_controls)) begin
      unknown++;
      $display("ERROR %0t: unknown control output on clk_tx %b", $time, tx_controls);
    end
  end

  always @(posedge rx_clk) begin
    if (rst_n && $isunknown(rx_controls)) begin
      unknown++;
      $display("ERROR %0t: unknown control output on rx_clk %b", $time, rx_controls);
    end
  end

  // a minimum data frame for the parser
  logic [7:0] frame [60];
  int         sum;

  initial begin
    for (int i = 0; i < 60; i++)
      frame[i] = 8'h00;
    {frame[12], frame[13], frame[14]} = {8'h08, 8'h00, 8'h45};
    {frame[16], frame[17], frame[22], frame[23]} = {8'h00, 8'd46, 8'd64, 8'd17};
    {frame[36], frame[37], frame[38], frame[39]} = {8'h12, 8'hc0, 8'h00, 8'd26};
    {frame[42], frame[44], frame[47], frame[54], frame[58], frame[59]} =
      {8'h13, 8'd3, 8'd9, 8'd2, 8'haa, 8'hbb};
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += {frame[i], frame[i + 1]};
    sum = (sum & 16'hffff) + (sum >> 16);
    {frame[24], frame[25]} = ~sum[15:0];
  end

  initial begin
    lane_valid = 0;
    lane_sof = 0;
    lane_eof = 0;
    lane_bad = 0;
    lane_data = 0;
    lane_bytes = 0;
    qp_enable_write = 0;
    qp_enable_row = 0;
    qp_enable_data = 0;
    ack_valid = '0;
    ack_entry = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1;

    // qp 3 on, written as the first frame word goes in
    fork
      begin
        qp_enable_write = 1;
        qp_enable_row = 4'd3;
        qp_enable_data = 16'h0001;
        @(posedge clk);
        #1;
        qp_enable_write = 0;
      end
    join_none

    // one frame through the parser
    for (int w = 0; w < 15; w++) begin
      lane_valid = 1;
      lane_sof = (w == 0);
      lane_eof = (w == 14);
      lane_data = {frame[4 * w + 3], frame[4 * w + 2], frame[4 * w + 1], frame[4 * w]};
      do @(posedge clk); while (!lane_ready);
      #1;
    end
    lane_valid = 0;

    // entries of three new QPs and one repeat, from two banks
    for (int i = 0; i < 4; i++) begin
      ack_valid[i % 2] = 1;
      ack_entry[i % 2] = {1'b0, qp_t'(i == 3 ? 5 : 5 + 4 * i), psn_t'(i), psn_t'(i)};
      do @(posedge clk); while (!ack_ready[i % 2]);
      #1;
      ack_valid = '0;
    end

    repeat (3000) @(posedge clk);
    if (packet_count != 1) begin
      $display("ERROR: parser committed %0d packets, expected 1", packet_count);
      failed++;
    end else begin
      passed++;
    end
    if (frame_count == 0 || frames_back == 0) begin
      $display("ERROR: no ack frame went round the MACs");
      failed++;
    end else begin
      passed++;
    end
    if (unknown != 0)
      failed++;
    else
      passed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
