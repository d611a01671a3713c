module area_port_rx
  import rrs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           lane_valid,
  output logic           lane_ready,
  input  logic [31:0]    lane_data,
  input  logic           lane_sof,
  input  logic           lane_eof,
  input  logic [1:0]     lane_bytes,
  input  logic           lane_bad,
  input  logic [15:0]    udp_port,
  input  stamp_t         now_stamp,
  input  logic           qp_enable_write,
  input  logic [3:0]     qp_enable_row,
  input  logic [15:0]    qp_enable_data,
  output logic           alloc_valid,
  input  logic           alloc_ready,
  output logic [2:0]     alloc_count,
  input  logic           alloc_done,
  input  logic           alloc_ok,
  input  cell_t [3:0]    alloc_cells,
  output logic           pw_valid,
  input  logic           pw_ready,
  output cell_t          pw_cell,
  output logic [3:0]     pw_word,
  output logic [127:0]   pw_data,
  output logic           commit_valid,
  input  logic           commit_ready,
  output pkt_t           commit_pkt,
  output cell_t [3:0]    commit_cells,
  output logic           abort_valid,
  input  logic           abort_ready,
  output cell_t [3:0]    abort_cells,
  output logic [2:0]     abort_count,
  output logic [5:0]     drop_toggles,
  output logic           packet_toggle
);

  // the register block reads bit 0 of each counter only
  cell_t       granted [4], committed [4], aborted [4];
  logic [31:0] drops [6];
  logic [31:0] packets;

  for (genvar i = 0; i < 4; i++) begin : g_cell
    assign granted[i]      = alloc_cells[i];
    assign commit_cells[i] = committed[i];
    assign abort_cells[i]  = aborted[i];
  end

  for (genvar r = 0; r < 6; r++) begin : g_drop
    assign drop_toggles[r] = drops[r][0];
  end

  assign packet_toggle = packets[0];

  rrs_port_rx #(.PORT(2'd1)) rx (
    .clk, .rst_n, .lane_valid, .lane_ready, .lane_data, .lane_sof, .lane_eof, .lane_bytes, .lane_bad,
    .udp_port, .now_stamp, .qp_enable_write, .qp_enable_row, .qp_enable_data, .alloc_valid, .alloc_ready,
    .alloc_count, .alloc_done, .alloc_ok, .alloc_cells(granted), .pw_valid, .pw_ready, .pw_cell,
    .pw_word, .pw_data, .commit_valid, .commit_ready, .commit_pkt, .commit_cells(committed),
    .abort_valid, .abort_ready, .abort_cells(aborted), .abort_count, .drop_count(drops),
    .packet_count(packets)
  );

endmodule
