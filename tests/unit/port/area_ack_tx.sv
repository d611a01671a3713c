module area_ack_tx
  import rrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       ack_valid,
  output logic [BANKS-1:0]       ack_ready,
  input  ack_entry_t [BANKS-1:0] ack_entry,
  input  logic [47:0]            local_mac,
  input  logic [47:0]            peer_mac,
  input  logic [31:0]            local_ip,
  input  logic [31:0]            peer_ip,
  input  logic [15:0]            udp_port,
  output logic                   ackf_valid,
  input  logic                   ackf_ready,
  output logic [31:0]            ackf_data,
  output logic                   ackf_sof,
  output logic                   ackf_eof,
  output logic [1:0]             ackf_bytes,
  output logic                   drop_toggle,
  output logic                   frame_toggle
);

  logic [31:0] drops, frames;

  assign drop_toggle  = drops[0];
  assign frame_toggle = frames[0];

  rrs_ack_tx #(.PORT(2'd1)) tx (
    .clk, .rst_n, .ack_valid, .ack_ready, .ack_entry, .local_mac, .peer_mac, .local_ip, .peer_ip,
    .udp_port, .ackf_valid, .ackf_ready, .ackf_data, .ackf_sof, .ackf_eof, .ackf_bytes,
    .entry_drops(drops), .frame_count(frames)
  );

endmodule
