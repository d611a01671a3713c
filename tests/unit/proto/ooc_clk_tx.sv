module ooc_clk_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          tx_hold,
  input  logic          clk_tx,
  input  logic          rst_tx_n,
  input  logic          por_n,

  // host emulator, core side
  input  logic          dreq_valid,
  output logic          dreq_ready,
  input  logic [7:0]    dreq_qp,
  input  logic [11:0]   dreq_group,
  input  logic [26:0]   dreq_addr,
  input  logic [5:0]    dreq_tag,
  output logic          drsp_valid,
  input  logic          drsp_ready,
  output logic [63:0]   drsp_data,
  output logic          drsp_last,
  output logic [5:0]    drsp_tag,
  input  logic          xreq_valid,
  output logic          xreq_ready,
  input  logic [11:0]   xreq_tag,
  input  logic [7:0]    xreq_qp,
  input  logic [26:0]   xreq_dir,
  input  logic [19:0]   xreq_vpn,
  output logic          xrsp_valid,
  input  logic          xrsp_ready,
  output logic [11:0]   xrsp_tag,
  output logic          xrsp_fault,
  output logic          xrsp_large,
  output logic [14:0]   xrsp_ppn,
  input  logic          hw_valid,
  output logic          hw_ready,
  input  logic [22:0]   hw_addr,
  input  logic [127:0]  hw_data,
  input  logic [15:0]   hw_mask,
  input  logic          hw_last,
  output logic          hw_ack,
  output logic          sdram_replay,
  input  logic          hb_valid,
  output logic          hb_ready,
  input  logic [26:3]   hb_addr,
  input  logic [16:0]   hb_count,
  output logic          hd_valid,
  input  logic          hd_ready,
  output logic [63:0]   hd_data,
  input  logic [4:0]    hd_space,

  // register bus
  input  logic [2:1]    pb_req,
  input  logic          pb_we,
  input  logic [14:0]   pb_addr,
  input  logic [31:0]   pb_wdata,
  input  logic          emu_abort,
  output logic [2:1]    pb_ack,
  output logic [2:1][31:0] pb_rdata,
  output logic [2:1]    pb_err,

  // trace, core side
  input  logic          tev_valid,
  input  logic [7:0]    tev_code,
  input  logic [95:0]   tev_data,
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [9:0]    wb_index,
  input  logic [10:0]   wb_count,
  output logic          wd_valid,
  input  logic          wd_ready,
  output logic [143:0]  wd_data,
  output logic          triggered,

  // sdram side
  output logic          sdram_ready,
  output logic          stat_activate,
  output logic          stat_refresh,
  output logic          pad_cke,
  output logic          pad_cs_n,
  output logic          pad_ras_n,
  output logic          pad_cas_n,
  output logic          pad_we_n,
  output logic [1:0]    pad_ba,
  output logic [12:0]   pad_a,
  output logic [7:0]    pad_dqm,
  output logic [63:0]   pad_dq_out,
  output logic [7:0]    pad_dq_oe,
  input  logic [63:0]   pad_dq_in
);

  localparam int CLIENTS = 3;

  logic [CLIENTS-1:0]       req_valid, req_ready, req_write;
  logic [CLIENTS-1:0][26:6] req_addr;
  logic [CLIENTS-1:0][7:0]  req_beats, req_wmask;
  logic [CLIENTS-1:0][63:0] req_wdata;
  logic [CLIENTS-1:0]       rd_valid, wr_ack;
  logic [63:0]              rd_data;

  // connected as in rrs_top
  rrs_host_emu host_emu (
    .clk, .rst_n, .core_rst_n, .tx_hold,
    .dreq_valid, .dreq_ready, .dreq_qp, .dreq_group, .dreq_addr, .dreq_tag,
    .drsp_valid, .drsp_ready, .drsp_data, .drsp_last, .drsp_tag,
    .xreq_valid, .xreq_ready, .xreq_tag, .xreq_qp, .xreq_dir, .xreq_vpn,
    .xrsp_valid, .xrsp_ready, .xrsp_tag, .xrsp_fault, .xrsp_large, .xrsp_ppn,
    .hw_valid, .hw_ready, .hw_addr, .hw_data, .hw_mask, .hw_last, .hw_ack, .sdram_replay,
    .rb_req(pb_req[1]), .rb_we(pb_we), .rb_addr(pb_addr), .rb_wdata(pb_wdata), .rb_abort(emu_abort),
    .rb_ack(pb_ack[1]), .rb_rdata(pb_rdata[1]), .rb_err(pb_err[1]),
    .hb_valid, .hb_ready, .hb_addr, .hb_count, .hd_valid, .hd_ready, .hd_data, .hd_space,
    .clk_tx, .rst_tx_n, .sdram_ready,
    .sd_req_valid(req_valid[1:0]), .sd_req_ready(req_ready[1:0]), .sd_req_write(req_write[1:0]),
    .sd_req_addr(req_addr[1:0]), .sd_req_beats(req_beats[1:0]), .sd_req_wdata(req_wdata[1:0]),
    .sd_req_wmask(req_wmask[1:0]),
    .sd_rd_valid(rd_valid[1]), .sd_rd_data(rd_data), .sd_wr_ack(wr_ack[1:0])
  );

  rrs_trace trace (
    .clk, .rst_n, .tx_hold, .tev_valid, .tev_code, .tev_data,
    .rb_req(pb_req[2]), .rb_we(pb_we), .rb_addr(pb_addr[7:0]), .rb_wdata(pb_wdata),
    .rb_ack(pb_ack[2]), .rb_rdata(pb_rdata[2]), .rb_err(pb_err[2]),
    .wb_valid, .wb_ready, .wb_index, .wb_count, .wd_valid, .wd_ready, .wd_data, .triggered,
    .clk_tx, .rst_tx_n,
    .sd_req_valid(req_valid[2]), .sd_req_ready(req_ready[2]), .sd_req_write(req_write[2]),
    .sd_req_addr(req_addr[2]), .sd_req_beats(req_beats[2]), .sd_req_wdata(req_wdata[2]),
    .sd_req_wmask(req_wmask[2]), .sd_wr_ack(wr_ack[2])
  );

  rrs_sdram #(.CLIENTS(CLIENTS)) sdram (
    .clk(clk_tx), .rst_n(rst_tx_n), .por_n,
    .req_valid, .req_ready, .req_write, .req_addr, .req_beats, .req_wdata, .req_wmask,
    .rd_valid, .rd_data, .rd_beat(), .rd_last(), .wr_ack,
    .ready(sdram_ready), .stat_activate, .stat_refresh,
    .pad_cke, .pad_cs_n, .pad_ras_n, .pad_cas_n, .pad_we_n, .pad_ba, .pad_a, .pad_dqm,
    .pad_dq_out, .pad_dq_oe, .pad_dq_in
  );

endmodule
