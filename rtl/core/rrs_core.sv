module rrs_core
  import rrs_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  input  logic [PORTS-1:0]            lane_valid,
  output logic [PORTS-1:0]            lane_ready,
  input  logic [PORTS-1:0][31:0]      lane_data,
  input  logic [PORTS-1:0]            lane_sof,
  input  logic [PORTS-1:0]            lane_eof,
  input  logic [PORTS-1:0][1:0]       lane_bytes,
  input  logic [PORTS-1:0]            lane_bad,

  output logic [PORTS-1:0]            ackf_valid,
  input  logic [PORTS-1:0]            ackf_ready,
  output logic [PORTS-1:0][31:0]      ackf_data,
  output logic [PORTS-1:0]            ackf_sof,
  output logic [PORTS-1:0]            ackf_eof,
  output logic [PORTS-1:0][1:0]       ackf_bytes,

  output logic                        dreq_valid,
  input  logic                        dreq_ready,
  output logic [7:0]                  dreq_qp,
  output logic [11:0]                 dreq_group,
  output logic [26:0]                 dreq_addr,
  output rrs_msgunit_pkg::tag_t       dreq_tag,
  input  logic                        drsp_valid,
  output logic                        drsp_ready,
  input  logic [63:0]                 drsp_data,
  input  logic                        drsp_last,
  input  rrs_msgunit_pkg::tag_t       drsp_tag,

  output logic                        xreq_valid,
  input  logic                        xreq_ready,
  output logic [11:0]                 xreq_tag,
  output logic [7:0]                  xreq_qp,
  output logic [26:0]                 xreq_dir,
  output logic [19:0]                 xreq_vpn,
  input  logic                        xrsp_valid,
  output logic                        xrsp_ready,
  input  logic [11:0]                 xrsp_tag,
  input  logic                        xrsp_fault,
  input  logic                        xrsp_large,
  input  logic [14:0]                 xrsp_ppn,

  output logic                        hw_valid,
  input  logic                        hw_ready,
  output logic [22:0]                 hw_addr,
  output logic [127:0]                hw_data,
  output logic [15:0]                 hw_mask,
  output logic                        hw_last,
  input  logic                        hw_ack,
  input  logic                        sdram_replay,

  input  logic                        rb_req,
  input  logic                        rb_we,
  input  logic [19:0]                 rb_addr,
  input  logic [31:0]                 rb_wdata,
  output logic                        rb_ack,
  output logic [31:0]                 rb_rdata,
  output logic                        rb_err,
  output logic [1:0]                  core_status,

  output logic                        tev_valid,
  output logic [7:0]                  tev_code,
  output logic [95:0]                 tev_data
);

  localparam int ENGINES = 2;

  logic clk, rst_n;

  assign clk   = clk_core;
  assign rst_n = rst_core_n;

  // time base and housekeeping clock
  logic [31:0] time_us;
  logic [15:0] now_us;
  logic        hk_clk, hk_phase;

  rrs_core_time timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .time_us (time_us)
  );

  assign now_us = time_us[15:0];

  rrs_clock_div2 housekeeping (
    .clk   (clk),
    .rst_n (rst_n),
    .gclk  (hk_clk),
    .phase (hk_phase)
  );

  // settings from the register block
  logic [13:0]             hole_timeout;
  logic [6:0]              wait_limit;
  logic [15:0]             udp_port;
  logic                    qp_enable_write;
  logic [3:0]              qp_enable_row;
  logic [15:0]             qp_enable_data;
  logic [PORTS-1:0][47:0]  local_mac, peer_mac;
  logic [PORTS-1:0][31:0]  local_ip, peer_ip;
  logic [15:0][12:0]       pd_base;

  // lanes
  logic  [PORTS-1:0]       alloc_valid, alloc_ready, alloc_done, alloc_ok;
  logic  [PORTS-1:0][2:0]  alloc_count;
  cell_t [PORTS-1:0][3:0]  alloc_cells;
  logic  [PORTS-1:0]       pw_valid, pw_ready;
  cell_t [PORTS-1:0]       pw_cell;
  logic  [PORTS-1:0][3:0]  pw_word;
  logic  [PORTS-1:0][127:0] pw_data;
  logic  [PORTS-1:0]       commit_valid, commit_ready;
  pkt_t  [PORTS-1:0]       commit_pkt;
  cell_t [PORTS-1:0][3:0]  commit_cells;
  logic  [PORTS-1:0]       abort_valid, abort_ready;
  cell_t [PORTS-1:0][3:0]  abort_cells;
  logic  [PORTS-1:0][2:0]  abort_count;
  logic  [PORTS-1:0][5:0][31:0] lane_drops;
  logic  [PORTS-1:0][31:0] lane_packets;

  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    cell_t       granted [4];
    cell_t       committed [4];
    cell_t       aborted [4];
    logic [31:0] drops [6];

    for (genvar i = 0; i < 4; i++) begin : g_cell
      assign granted[i]         = alloc_cells[p][i];
      assign commit_cells[p][i] = committed[i];
      assign abort_cells[p][i]  = aborted[i];
    end

    for (genvar r = 0; r < 6; r++) begin : g_drop
      assign lane_drops[p][r] = drops[r];
    end

    rrs_port_rx #(.PORT(2'(p))) rx (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_valid      (lane_valid[p]),
      .lane_ready      (lane_ready[p]),
      .lane_data       (lane_data[p]),
      .lane_sof        (lane_sof[p]),
      .lane_eof        (lane_eof[p]),
      .lane_bytes      (lane_bytes[p]),
      .lane_bad        (lane_bad[p]),
      .udp_port        (udp_port),
      .now_stamp       (stamp_t'(now_us)),
      .qp_enable_write (qp_enable_write),
      .qp_enable_row   (qp_enable_row),
      .qp_enable_data  (qp_enable_data),
      .alloc_valid     (alloc_valid[p]),
      .alloc_ready     (alloc_ready[p]),
      .alloc_count     (alloc_count[p]),
      .alloc_done      (alloc_done[p]),
      .alloc_ok        (alloc_ok[p]),
      .alloc_cells     (granted),
      .pw_valid        (pw_valid[p]),
      .pw_ready        (pw_ready[p]),
      .pw_cell         (pw_cell[p]),
      .pw_word         (pw_word[p]),
      .pw_data         (pw_data[p]),
      .commit_valid    (commit_valid[p]),
      .commit_ready    (commit_ready[p]),
      .commit_pkt      (commit_pkt[p]),
      .commit_cells    (committed),
      .abort_valid     (abort_valid[p]),
      .abort_ready     (abort_ready[p]),
      .abort_cells     (aborted),
      .abort_count     (abort_count[p]),
      .drop_count      (drops),
      .packet_count    (lane_packets[p])
    );
  end

  // payload
  logic  [PORTS-1:0]         cmt_valid, cmt_ready;
  pkt_t  [PORTS-1:0]         cmt_pkt;
  logic                      pt_req_valid, pt_req_ready, pt_rsp_valid, pt_rsp_double;
  cell_t                     pt_pkt;
  pkt_t                      pt_rsp_pkt;
  cell_t [3:0]               pt_rsp_cells;
  logic  [ENGINES-1:0]       rd_valid, rd_ready, rd_rsp_valid, rd_single, rd_double;
  cell_t [ENGINES-1:0]       rd_cell;
  logic  [ENGINES-1:0][3:0]  rd_word;
  logic  [ENGINES-1:0][127:0] rd_data;
  logic                      free_valid, free_ready;
  cell_t                     free_pkt;
  logic  [$clog2(CELLS+1)-1:0] free_count;
  logic                      inject_payload_single, inject_payload_double;
  logic                      inject_table_single, inject_table_double;
  logic  [15:0]              payload_single_count, payload_double_count;
  logic  [15:0]              table_single_count, table_double_count;

  rrs_payload #(.ENGINES(ENGINES)) payload (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .alloc_valid           (alloc_valid),
    .alloc_ready           (alloc_ready),
    .alloc_count           (alloc_count),
    .alloc_done            (alloc_done),
    .alloc_ok              (alloc_ok),
    .alloc_cells           (alloc_cells),
    .pw_valid              (pw_valid),
    .pw_ready              (pw_ready),
    .pw_cell               (pw_cell),
    .pw_word               (pw_word),
    .pw_data               (pw_data),
    .commit_valid          (commit_valid),
    .commit_ready          (commit_ready),
    .commit_pkt            (commit_pkt),
    .commit_cells          (commit_cells),
    .abort_valid           (abort_valid),
    .abort_ready           (abort_ready),
    .abort_cells           (abort_cells),
    .abort_count           (abort_count),
    .cmt_valid             (cmt_valid),
    .cmt_ready             (cmt_ready),
    .cmt_pkt               (cmt_pkt),
    .pt_req_valid          (pt_req_valid),
    .pt_req_ready          (pt_req_ready),
    .pt_pkt                (pt_pkt),
    .pt_rsp_valid          (pt_rsp_valid),
    .pt_rsp_pkt            (pt_rsp_pkt),
    .pt_rsp_cells          (pt_rsp_cells),
    .pt_rsp_double         (pt_rsp_double),
    .rd_valid              (rd_valid),
    .rd_ready              (rd_ready),
    .rd_cell               (rd_cell),
    .rd_word               (rd_word),
    .rd_rsp_valid          (rd_rsp_valid),
    .rd_data               (rd_data),
    .rd_single             (rd_single),
    .rd_double             (rd_double),
    .free_valid            (free_valid),
    .free_ready            (free_ready),
    .free_pkt              (free_pkt),
    .free_count            (free_count),
    .inject_payload_single (inject_payload_single),
    .inject_payload_double (inject_payload_double),
    .inject_table_single   (inject_table_single),
    .inject_table_double   (inject_table_double),
    .payload_single_count  (payload_single_count),
    .payload_double_count  (payload_double_count),
    .table_single_count    (table_single_count),
    .table_double_count    (table_double_count)
  );

  // commit crossbar
  logic [BANKS-1:0][PORTS-1:0] bank_in_valid, bank_in_ready;

  rrs_core_commit commit_xbar (
    .cmt_valid (cmt_valid),
    .cmt_ready (cmt_ready),
    .cmt_pkt   (cmt_pkt),
    .in_valid  (bank_in_valid),
    .in_ready  (bank_in_ready)
  );

  // tracker banks
  logic       [BANKS-1:0]       qp_init_valid, qp_init_ready;
  logic       [5:0]             qp_init_qp;
  psn_t                         qp_init_psn;
  logic       [BANKS-1:0]       trk_rd_valid, trk_rd_ack, trk_rd_error;
  logic       [5:0]             trk_rd_qp;
  psn_t       [BANKS-1:0]       trk_rd_base;
  logic       [BANKS-1:0]       ack_valid, ack_ready, ack_all;
  logic       [BANKS-1:0][1:0]  ack_port;
  ack_entry_t [BANKS-1:0]       ack_entry;
  logic       [BANKS-1:0]       acc_valid, acc_ready;
  pkt_t       [BANKS-1:0]       acc_pkt;
  logic       [BANKS-1:0]       drop_valid, drop_ready;
  pkt_t       [BANKS-1:0]       drop_pkt;
  trk_verdict_t [BANKS-1:0]     drop_verdict;
  logic       [BANKS-1:0]       base_valid, base_ready, lost_valid;
  qp_t        [BANKS-1:0]       base_qp;
  psn_t       [BANKS-1:0]       base_psn, lost_first;
  logic       [BANKS-1:0][7:0]  lost_count;
  logic       [BANKS-1:0]       inject_state_single, inject_state_double;
  logic       [BANKS-1:0]       inject_bitmap_single, inject_bitmap_double;
  logic       [BANKS-1:0][15:0] state_single_count, state_double_count;
  logic       [BANKS-1:0][15:0] bitmap_single_count, bitmap_double_count;
  logic       [BANKS-1:0]       timeout_valid, timeout_tail;
  qp_t        [BANKS-1:0]       timeout_qp;
  psn_t       [BANKS-1:0]       timeout_base, timeout_end;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rrs_tracker_bank #(.BANK(b)) bank (
      .clk                  (clk),
      .rst_n                (rst_n),
      .hk_clk               (hk_clk),
      .hk_phase             (hk_phase),
      .now_us               (now_us),
      .hole_timeout         (hole_timeout),
      .in_valid             (bank_in_valid[b]),
      .in_ready             (bank_in_ready[b]),
      .in_pkt               (cmt_pkt),
      .qp_init_valid        (qp_init_valid[b]),
      .qp_init_ready        (qp_init_ready[b]),
      .qp_init_qp           (qp_init_qp),
      .qp_init_psn          (qp_init_psn),
      .rd_valid             (trk_rd_valid[b]),
      .rd_qp                (trk_rd_qp),
      .rd_ack               (trk_rd_ack[b]),
      .rd_base              (trk_rd_base[b]),
      .rd_error             (trk_rd_error[b]),
      .ack_valid            (ack_valid[b]),
      .ack_ready            (ack_ready[b]),
      .ack_port             (ack_port[b]),
      .ack_all              (ack_all[b]),
      .ack_entry            (ack_entry[b]),
      .acc_valid            (acc_valid[b]),
      .acc_ready            (acc_ready[b]),
      .acc_pkt              (acc_pkt[b]),
      .drop_valid           (drop_valid[b]),
      .drop_ready           (drop_ready[b]),
      .drop_pkt             (drop_pkt[b]),
      .drop_verdict         (drop_verdict[b]),
      .base_valid           (base_valid[b]),
      .base_ready           (base_ready[b]),
      .base_qp              (base_qp[b]),
      .base_psn             (base_psn[b]),
      .lost_valid           (lost_valid[b]),
      .lost_first           (lost_first[b]),
      .lost_count           (lost_count[b]),
      .inject_state_single  (inject_state_single[b]),
      .inject_state_double  (inject_state_double[b]),
      .inject_bitmap_single (inject_bitmap_single[b]),
      .inject_bitmap_double (inject_bitmap_double[b]),
      .state_single_count   (state_single_count[b]),
      .state_double_count   (state_double_count[b]),
      .bitmap_single_count  (bitmap_single_count[b]),
      .bitmap_double_count  (bitmap_double_count[b]),
      .timeout_valid        (timeout_valid[b]),
      .timeout_tail         (timeout_tail[b]),
      .timeout_qp           (timeout_qp[b]),
      .timeout_base         (timeout_base[b]),
      .timeout_end          (timeout_end[b])
    );
  end

  // path acks
  logic       [PORTS-1:0][BANKS-1:0] tx_ack_valid, tx_ack_ready;
  logic       [PORTS-1:0][2:0]       ack_entries_taken;
  logic       [PORTS-1:0]            ack_merges;
  logic       [PORTS-1:0][31:0]      ack_drops, ack_frames;

  rrs_core_acks ack_routing (
    .ack_valid    (ack_valid),
    .ack_ready    (ack_ready),
    .ack_port     (ack_port),
    .ack_all      (ack_all),
    .tx_valid     (tx_ack_valid),
    .tx_ready     (tx_ack_ready),
    .entries      (ack_entries_taken)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_ack
    rrs_ack_tx #(.PORT(2'(p))) tx (
      .clk         (clk),
      .rst_n       (rst_n),
      .ack_valid   (tx_ack_valid[p]),
      .ack_ready   (tx_ack_ready[p]),
      .ack_entry   (ack_entry),
      .local_mac   (local_mac[p]),
      .peer_mac    (peer_mac[p]),
      .local_ip    (local_ip[p]),
      .peer_ip     (peer_ip[p]),
      .udp_port    (udp_port),
      .ackf_valid  (ackf_valid[p]),
      .ackf_ready  (ackf_ready[p]),
      .ackf_data   (ackf_data[p]),
      .ackf_sof    (ackf_sof[p]),
      .ackf_eof    (ackf_eof[p]),
      .ackf_bytes  (ackf_bytes[p]),
      .entry_merged (ack_merges[p]),
      .entry_drops (ack_drops[p]),
      .frame_count (ack_frames[p])
    );
  end

  // hole queries, answered from the lost runs of the base streams
  logic [BANKS-1:0] base_offer, base_take;
  logic             hq_valid, hq_ready, hq_rsp_valid, hq_rsp_known;
  qp_t              hq_qp;
  psn_t             hq_first, hq_rsp_psn;
  logic [10:0]      hq_count;
  logic             holes_clear_valid, holes_clear_ready;
  qp_t              holes_clear_qp;

  rrs_core_holes holes (
    .clk          (clk),
    .rst_n        (rst_n),
    .base_valid   (base_valid),
    .base_offer   (base_offer),
    .base_take    (base_take),
    .base_qp      (base_qp),
    .lost_valid   (lost_valid),
    .lost_first   (lost_first),
    .lost_count   (lost_count),
    .clear_valid  (holes_clear_valid),
    .clear_ready  (holes_clear_ready),
    .clear_qp     (holes_clear_qp),
    .hq_valid     (hq_valid),
    .hq_ready     (hq_ready),
    .hq_qp        (hq_qp),
    .hq_first     (hq_first),
    .hq_count     (hq_count),
    .hq_rsp_valid (hq_rsp_valid),
    .hq_rsp_psn   (hq_rsp_psn),
    .hq_rsp_known (hq_rsp_known)
  );

  assign base_take = base_offer & base_ready;

  // message unit
  logic                              xj_valid, xj_ready;
  cell_t                             xj_pkt;
  rrs_msgunit_pkg::mid_t             xj_mid;
  qp_t                               xj_qp;
  logic [26:0]                       xj_dir;
  logic [31:0]                       xj_va;
  logic [10:0]                       xj_len;
  logic [15:0]                       xj_t0;
  logic                              xpf_valid, xpf_ready;
  qp_t                               xpf_qp;
  logic [26:0]                       xpf_dir;
  logic [19:0]                       xpf_vpn;
  logic                              pf_lost_valid;
  qp_t                               pf_lost_qp;
  logic                              mu_oc_valid, mu_oc_ready;
  rrs_msgunit_pkg::mid_t             mu_oc_mid;
  logic [2:0]                        mu_oc_code;
  logic                              mu_pt_valid, mu_pt_ready, mu_pt_rsp_valid;
  cell_t                             mu_pt_pkt;
  logic                              mu_free_valid, mu_free_ready;
  cell_t                             mu_free_pkt;
  logic                              cr_valid, cr_ready;
  logic [127:0]                      cr_data;
  logic [22:0]                       cr_addr;
  logic                              mu_rb_req, mu_rb_we, mu_rb_ack, mu_rb_err;
  logic [15:0]                       mu_rb_addr;
  logic [31:0]                       mu_rb_wdata, mu_rb_rdata;
  logic                              mu_dreq_valid, mu_dreq_ready;
  qp_t                               mu_dreq_qp;
  logic [11:0]                       mu_dreq_group;
  logic [26:0]                       mu_dreq_addr;
  rrs_msgunit_pkg::tag_t             mu_dreq_tag;
  logic                              xc_xreq_valid, xc_xreq_ready;
  logic [11:0]                       xc_xreq_tag;
  qp_t                               xc_xreq_qp;
  logic [26:0]                       xc_xreq_dir;
  logic [19:0]                       xc_xreq_vpn;
  logic                              mu_trace_valid, mu_ecc_corrected, mu_ecc_uncorrectable;
  logic [7:0]                        mu_trace_code;
  logic [63:0]                       mu_trace_data;

  // requests go out through the host-write channel, which keeps each one
  // until its response is complete so that a clk_tx reset cannot lose it
  rrs_msgunit messages (
    .clk          (clk),
    .rst_n        (rst_n),
    .now_us       (now_us),
    .wait_limit   (wait_limit),
    .acc_valid    (acc_valid),
    .acc_ready    (acc_ready),
    .acc_pkt      (acc_pkt),
    .base_valid   (base_offer),
    .base_ready   (base_ready),
    .base_qp      (base_qp),
    .base_psn     (base_psn),
    .hq_valid     (hq_valid),
    .hq_ready     (hq_ready),
    .hq_qp        (hq_qp),
    .hq_first     (hq_first),
    .hq_count     (hq_count),
    .hq_rsp_valid (hq_rsp_valid),
    .hq_rsp_psn   (hq_rsp_psn),
    .hq_rsp_known (hq_rsp_known),
    .xj_valid     (xj_valid),
    .xj_ready     (xj_ready),
    .xj_pkt       (xj_pkt),
    .xj_mid       (xj_mid),
    .xj_qp        (xj_qp),
    .xj_dir       (xj_dir),
    .xj_va        (xj_va),
    .xj_len       (xj_len),
    .xj_t0        (xj_t0),
    .xpf_valid    (xpf_valid),
    .xpf_ready    (xpf_ready),
    .xpf_qp       (xpf_qp),
    .xpf_dir      (xpf_dir),
    .xpf_vpn      (xpf_vpn),
    .pf_lost_valid (pf_lost_valid),
    .pf_lost_qp   (pf_lost_qp),
    .oc_valid     (mu_oc_valid),
    .oc_ready     (mu_oc_ready),
    .oc_mid       (mu_oc_mid),
    .oc_code      (mu_oc_code),
    .dreq_valid   (mu_dreq_valid),
    .dreq_ready   (mu_dreq_ready),
    .dreq_qp      (mu_dreq_qp),
    .dreq_group   (mu_dreq_group),
    .dreq_addr    (mu_dreq_addr),
    .dreq_tag     (mu_dreq_tag),
    .drsp_valid   (drsp_valid),
    .drsp_ready   (drsp_ready),
    .drsp_data    (drsp_data),
    .drsp_last    (drsp_last),
    .drsp_tag     (drsp_tag),
    .pt_req_valid (mu_pt_valid),
    .pt_req_ready (mu_pt_ready),
    .pt_pkt       (mu_pt_pkt),
    .pt_rsp_valid (mu_pt_rsp_valid),
    .pt_rsp_pkt   (pt_rsp_pkt),
    .free_valid   (mu_free_valid),
    .free_ready   (mu_free_ready),
    .free_pkt     (mu_free_pkt),
    .cr_valid     (cr_valid),
    .cr_ready     (cr_ready),
    .cr_data      (cr_data),
    .cr_addr      (cr_addr),
    .rb_req       (mu_rb_req),
    .rb_we        (mu_rb_we),
    .rb_addr      (mu_rb_addr),
    .rb_wdata     (mu_rb_wdata),
    .rb_ack       (mu_rb_ack),
    .rb_rdata     (mu_rb_rdata),
    .rb_err       (mu_rb_err),
    .trace_valid       (mu_trace_valid),
    .trace_code        (mu_trace_code),
    .trace_data        (mu_trace_data),
    .ecc_corrected     (mu_ecc_corrected),
    .ecc_uncorrectable (mu_ecc_uncorrectable)
  );

  // translation jobs carry the packet number in place of the message record
  // downstream, because the record number is wider than those ports; the
  // outcome merge maps it back
  logic [3:0] xj_pd, xpf_pd;

  always_comb begin
    xj_pd  = 4'(xj_dir[17:14]);
    xpf_pd = 4'(xpf_dir[17:14]);
    for (int d = 15; d >= 0; d--) begin
      if (pd_base[d] == xj_dir[26:14])
        xj_pd = 4'(d);
      if (pd_base[d] == xpf_dir[26:14])
        xpf_pd = 4'(d);
    end
  end

  // translation cache
  logic        pj_valid, pj_ready;
  logic [9:0]  pj_pkt;
  logic [10:0] pj_mid, pj_len, pj_len0;
  logic [26:0] pj_pa0, pj_pa1;
  logic        xc_oc_valid, xc_oc_ready;
  logic [10:0] xc_oc_mid;
  logic [2:0]  xc_oc_code;
  logic        xc_free_valid, xc_free_ready;
  logic [9:0]  xc_free_pkt;
  logic        xc_rb_req, xc_rb_we, xc_rb_ack, xc_rb_err;
  logic [15:0] xc_rb_addr;
  logic [31:0] xc_rb_wdata, xc_rb_rdata;
  logic        xc_uncorrectable, xc_corrected;
  logic        xc_xreq_prefetch, xc_park_valid;
  logic [7:0]  xc_park_qp;
  logic [9:0]  xc_park_pkt;

  rrs_xcache translations (
    .clk               (clk),
    .rst_n             (rst_n),
    .now_us            (now_us),
    .wait_limit        (wait_limit),
    .xj_valid          (xj_valid),
    .xj_ready          (xj_ready),
    .xj_pkt            (xj_pkt),
    .xj_mid            ({1'b0, xj_pkt}),
    .xj_qp             (xj_qp),
    .xj_pd             (xj_pd),
    .xj_dir            (xj_dir),
    .xj_va             (xj_va),
    .xj_len            (xj_len),
    .xj_t0             (xj_t0),
    .xpf_valid         (xpf_valid),
    .xpf_ready         (xpf_ready),
    .xpf_qp            (xpf_qp),
    .xpf_pd            (xpf_pd),
    .xpf_dir           (xpf_dir),
    .xpf_vpn           (xpf_vpn),
    .xreq_valid        (xc_xreq_valid),
    .xreq_ready        (xc_xreq_ready),
    .xreq_tag          (xc_xreq_tag),
    .xreq_qp           (xc_xreq_qp),
    .xreq_dir          (xc_xreq_dir),
    .xreq_vpn          (xc_xreq_vpn),
    .xrsp_valid        (xrsp_valid),
    .xrsp_ready        (xrsp_ready),
    .xrsp_tag          (xrsp_tag),
    .xrsp_fault        (xrsp_fault),
    .xrsp_large        (xrsp_large),
    .xrsp_ppn          (xrsp_ppn),
    .pj_valid          (pj_valid),
    .pj_ready          (pj_ready),
    .pj_pkt            (pj_pkt),
    .pj_mid            (pj_mid),
    .pj_len            (pj_len),
    .pj_pa0            (pj_pa0),
    .pj_len0           (pj_len0),
    .pj_pa1            (pj_pa1),
    .oc_valid          (xc_oc_valid),
    .oc_ready          (xc_oc_ready),
    .oc_mid            (xc_oc_mid),
    .oc_code           (xc_oc_code),
    .free_valid        (xc_free_valid),
    .free_ready        (xc_free_ready),
    .free_pkt          (xc_free_pkt),
    .rb_req            (xc_rb_req),
    .rb_we             (xc_rb_we),
    .rb_addr           (xc_rb_addr),
    .rb_wdata          (xc_rb_wdata),
    .rb_ack            (xc_rb_ack),
    .rb_rdata          (xc_rb_rdata),
    .rb_err            (xc_rb_err),
    .ecc_uncorrectable (xc_uncorrectable),
    .xreq_prefetch     (xc_xreq_prefetch),
    .pf_lost_valid     (pf_lost_valid),
    .pf_lost_qp        (pf_lost_qp),
    .park_valid        (xc_park_valid),
    .park_qp           (xc_park_qp),
    .park_pkt          (xc_park_pkt),
    .ecc_corrected     (xc_corrected)
  );

  // placement engines; a job goes to engine 0 when it is free, else to 1
  logic  [ENGINES-1:0]        engine_pj_valid, engine_pj_ready;
  logic  [ENGINES-1:0]        engine_pt_valid, engine_pt_ready, engine_pt_rsp;
  cell_t [ENGINES-1:0]        engine_pt_pkt;
  logic                       rp_valid, rp_ready, rp_rsp_valid;
  cell_t                      rp_cell;
  logic  [3:0]                rp_word;
  logic  [127:0]              rp_rsp_data;
  logic  [ENGINES-1:0]        pb_valid, pb_ready, pb_last, pb_pkt_last, pb_derr;
  logic  [ENGINES-1:0][22:0]  pb_addr;
  logic  [ENGINES-1:0][127:0] pb_data;
  logic  [ENGINES-1:0][15:0]  pb_mask;
  cell_t [ENGINES-1:0]        pb_pkt, pb_cell, pb_next_cell;
  logic  [ENGINES-1:0][10:0]  pb_mid;
  logic  [ENGINES-1:0][3:0]   pb_word, pb_offset;

  assign engine_pj_valid[0] = pj_valid && engine_pj_ready[0];
  assign engine_pj_valid[1] = pj_valid && !engine_pj_ready[0];
  assign pj_ready           = |engine_pj_ready;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic         replay_ready, replay_rsp_valid, replay_rsp_double;
    logic [127:0] replay_rsp_data;

    rrs_place engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .pj_valid      (engine_pj_valid[e]),
      .pj_ready      (engine_pj_ready[e]),
      .pj_pkt        (pj_pkt),
      .pj_mid        (pj_mid),
      .pj_len        (pj_len),
      .pj_pa0        (pj_pa0),
      .pj_len0       (pj_len0),
      .pj_pa1        (pj_pa1),
      .pt_req_valid  (engine_pt_valid[e]),
      .pt_req_ready  (engine_pt_ready[e]),
      .pt_pkt        (engine_pt_pkt[e]),
      .pt_rsp_valid  (engine_pt_rsp[e]),
      .pt_rsp_cells  (pt_rsp_cells),
      .pt_rsp_double (pt_rsp_double),
      .rd_valid      (rd_valid[e]),
      .rd_ready      (rd_ready[e]),
      .rd_cell       (rd_cell[e]),
      .rd_word       (rd_word[e]),
      .rd_rsp_valid  (rd_rsp_valid[e]),
      .rd_data       (rd_data[e]),
      .rd_double     (rd_double[e]),
      .rp_valid      ((e == 0) ? rp_valid : 1'b0),
      .rp_ready      (replay_ready),
      .rp_cell       (rp_cell),
      .rp_word       (rp_word),
      .rp_rsp_valid  (replay_rsp_valid),
      .rp_rsp_data   (replay_rsp_data),
      .rp_rsp_double (replay_rsp_double),
      .pb_valid      (pb_valid[e]),
      .pb_ready      (pb_ready[e]),
      .pb_addr       (pb_addr[e]),
      .pb_data       (pb_data[e]),
      .pb_mask       (pb_mask[e]),
      .pb_last       (pb_last[e]),
      .pb_pkt        (pb_pkt[e]),
      .pb_pkt_last   (pb_pkt_last[e]),
      .pb_mid        (pb_mid[e]),
      .pb_derr       (pb_derr[e]),
      .pb_cell       (pb_cell[e]),
      .pb_word       (pb_word[e]),
      .pb_offset     (pb_offset[e]),
      .pb_next_cell  (pb_next_cell[e])
    );
  end

  // replays read the payload through engine 0
  assign rp_ready     = g_engine[0].replay_ready;
  assign rp_rsp_valid = g_engine[0].replay_rsp_valid;
  assign rp_rsp_data  = g_engine[0].replay_rsp_data;

  // packet table port shared by the message unit and the engines
  rrs_core_table table_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      ({engine_pt_valid, mu_pt_valid}),
    .req_ready      ({engine_pt_ready, mu_pt_ready}),
    .req_pkt        ({engine_pt_pkt, mu_pt_pkt}),
    .rsp_valid      ({engine_pt_rsp, mu_pt_rsp_valid}),
    .pt_req_valid   (pt_req_valid),
    .pt_req_ready   (pt_req_ready),
    .pt_pkt         (pt_pkt),
    .pt_rsp_valid   (pt_rsp_valid)
  );

  // host-write channel
  logic        hm_oc_valid, hm_oc_ready;
  logic [10:0] hm_oc_mid;
  logic [2:0]  hm_oc_code;
  logic        hm_free_valid, hm_free_ready;
  cell_t       hm_free_pkt;
  logic        hm_rb_req, hm_rb_we, hm_rb_ack, hm_rb_err;
  logic [15:0] hm_rb_addr;
  logic [31:0] hm_rb_wdata, hm_rb_rdata;
  logic [7:0]  hm_xrsp_qp;
  logic [19:0] hm_xrsp_vpn;

  rrs_host_mux host_writes (
    .clk          (clk),
    .rst_n        (rst_n),
    .pb_valid     (pb_valid),
    .pb_ready     (pb_ready),
    .pb_addr      (pb_addr),
    .pb_data      (pb_data),
    .pb_mask      (pb_mask),
    .pb_last      (pb_last),
    .pb_pkt       (pb_pkt),
    .pb_pkt_last  (pb_pkt_last),
    .pb_mid       (pb_mid),
    .pb_derr      (pb_derr),
    .pb_cell      (pb_cell),
    .pb_word      (pb_word),
    .pb_offset    (pb_offset),
    .pb_next_cell (pb_next_cell),
    .cr_valid     (cr_valid),
    .cr_ready     (cr_ready),
    .cr_data      (cr_data),
    .cr_addr      (cr_addr),
    .hw_valid     (hw_valid),
    .hw_ready     (hw_ready),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_mask      (hw_mask),
    .hw_last      (hw_last),
    .hw_ack       (hw_ack),
    .sdram_replay (sdram_replay),
    .dq_valid     (mu_dreq_valid),
    .dq_ready     (mu_dreq_ready),
    .dq_qp        (mu_dreq_qp),
    .dq_group     (mu_dreq_group),
    .dq_addr      (mu_dreq_addr),
    .dq_tag       (mu_dreq_tag),
    .xq_valid     (xc_xreq_valid),
    .xq_ready     (xc_xreq_ready),
    .xq_tag       (xc_xreq_tag),
    .xq_qp        (xc_xreq_qp),
    .xq_dir       (xc_xreq_dir),
    .xq_vpn       (xc_xreq_vpn),
    .dreq_valid   (dreq_valid),
    .dreq_ready   (dreq_ready),
    .dreq_qp      (dreq_qp),
    .dreq_group   (dreq_group),
    .dreq_addr    (dreq_addr),
    .dreq_tag     (dreq_tag),
    .xreq_valid   (xreq_valid),
    .xreq_ready   (xreq_ready),
    .xreq_tag     (xreq_tag),
    .xreq_qp      (xreq_qp),
    .xreq_dir     (xreq_dir),
    .xreq_vpn     (xreq_vpn),
    .drsp_done    (drsp_valid && drsp_ready && drsp_last),
    .drsp_tag     (drsp_tag),
    .xrsp_done    (xrsp_valid && xrsp_ready),
    .xrsp_tag     (xrsp_tag),
    .rp_valid     (rp_valid),
    .rp_ready     (rp_ready),
    .rp_cell      (rp_cell),
    .rp_word      (rp_word),
    .rp_rsp_valid (rp_rsp_valid),
    .rp_rsp_data  (rp_rsp_data),
    .free_valid   (hm_free_valid),
    .free_ready   (hm_free_ready),
    .free_pkt     (hm_free_pkt),
    .oc_valid     (hm_oc_valid),
    .oc_ready     (hm_oc_ready),
    .oc_mid       (hm_oc_mid),
    .oc_code      (hm_oc_code),
    .rb_req       (hm_rb_req),
    .rb_we        (hm_rb_we),
    .rb_addr      (hm_rb_addr),
    .rb_wdata     (hm_rb_wdata),
    .rb_ack       (hm_rb_ack),
    .rb_rdata     (hm_rb_rdata),
    .rb_err       (hm_rb_err),
    .xrsp_qp      (hm_xrsp_qp),
    .xrsp_vpn     (hm_xrsp_vpn)
  );

  // outcomes of the cache and the host-write channel, mapped back to records
  logic [1:0] oc_taken;

  rrs_core_outcome outcomes (
    .clk        (clk),
    .rst_n      (rst_n),
    .xj_take    (xj_valid && xj_ready),
    .xj_pkt     (xj_pkt),
    .xj_mid     (xj_mid),
    .src_valid  ({hm_oc_valid, xc_oc_valid}),
    .src_ready  ({hm_oc_ready, xc_oc_ready}),
    .src_pkt    ({hm_oc_mid[9:0], xc_oc_mid[9:0]}),
    .src_code   ({hm_oc_code, xc_oc_code}),
    .taken      (oc_taken),
    .oc_valid   (mu_oc_valid),
    .oc_ready   (mu_oc_ready),
    .oc_mid     (mu_oc_mid),
    .oc_code    (mu_oc_code)
  );

  // every packet is freed through the one free port
  localparam int FREE_SOURCES = BANKS + 3;

  logic  [FREE_SOURCES-1:0] src_free_valid, src_free_ready;
  cell_t [FREE_SOURCES-1:0] src_free_pkt;

  for (genvar b = 0; b < BANKS; b++) begin : g_drop
    assign src_free_valid[b] = drop_valid[b];
    assign src_free_pkt[b]   = drop_pkt[b].pkt;
    assign drop_ready[b]     = src_free_ready[b];
  end

  assign src_free_valid[BANKS]     = mu_free_valid;
  assign src_free_pkt[BANKS]       = mu_free_pkt;
  assign mu_free_ready             = src_free_ready[BANKS];
  assign src_free_valid[BANKS + 1] = xc_free_valid;
  assign src_free_pkt[BANKS + 1]   = xc_free_pkt;
  assign xc_free_ready             = src_free_ready[BANKS + 1];
  assign src_free_valid[BANKS + 2] = hm_free_valid;
  assign src_free_pkt[BANKS + 2]   = hm_free_pkt;
  assign hm_free_ready             = src_free_ready[BANKS + 2];

  rrs_core_free #(.SOURCES(FREE_SOURCES), .PAIRED(2)) frees (
    .clk         (clk),
    .rst_n       (rst_n),
    .src_valid   (src_free_valid),
    .src_ready   (src_free_ready),
    .src_pkt     (src_free_pkt),
    .paired_oc   (oc_taken),
    .free_valid  (free_valid),
    .free_ready  (free_ready),
    .free_pkt    (free_pkt)
  );

  // trace events
  localparam int ECC_MEMORIES = 12;
  localparam int EV_BANK      = 3 * PORTS;
  localparam int EV_ECC       = EV_BANK + 3 * BANKS;
  localparam int EV_UNIT      = EV_ECC + ECC_MEMORIES;
  localparam int EVENTS       = EV_UNIT + 9;

  // the timeout sources and the message unit change their code
  localparam logic [EVENTS-1:0] CODED = {{(EVENTS - EV_UNIT - 1){1'b0}}, 1'b1, {ECC_MEMORIES{1'b0}},
                                         {BANKS{1'b1}}, {(EV_BANK + 2 * BANKS){1'b0}}};

  logic [EVENTS-1:0]       event_valid;
  logic [EVENTS-1:0][7:0]  event_code;
  logic [EVENTS-1:0][95:0] event_data;
  logic [5:0]              trace_drops;
  logic                    reg_write_event;
  logic [19:0]             reg_write_addr;
  logic [31:0]             reg_write_data;
  logic [20:0]             cq_base;
  logic [PORTS-1:0][5:0]   lane_drop_seen;
  logic [PORTS-1:0][4:0]   ack_word;
  logic [PORTS-1:0][3:0]   ack_frame_entries;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drop_seen    <= '0;
      ack_word          <= '0;
      ack_frame_entries <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < 6; r++)
          lane_drop_seen[p][r] <= lane_drops[p][r][0];
        if (ackf_valid[p] && ackf_ready[p]) begin
          ack_word[p] <= ackf_eof[p] ? 5'd0 : ack_word[p] + 5'd1;
          if (ack_word[p] == 5'd11)
            ack_frame_entries[p] <= ackf_data[p][3:0];
        end
      end
    end
  end

  // errors of the memories whose units only count them, as the register
  // block steps its counters
  logic [2*(ECC_MEMORIES-2)-1:0] ecc_steps;

  // outcomes of the cache and the host-write channel are told when their
  // free reads the packet table, whose answer comes two cycles after the
  // free is taken. The unit's outcome register still holds the code then,
  // because a unit sends an outcome and its free together
  logic            xc_free_take, hm_free_take;
  logic [1:0]      outcome_line;
  logic [1:0][2:0] outcome_code;

  assign xc_free_take = src_free_valid[BANKS + 1] && src_free_ready[BANKS + 1];
  assign hm_free_take = src_free_valid[BANKS + 2] && src_free_ready[BANKS + 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome_line <= '0;
      outcome_code <= '0;
    end else begin
      outcome_line <= {outcome_line[0], xc_free_take || hm_free_take};
      // a data error is unit code 1 and trace outcome 4
      outcome_code <= {outcome_code[0], xc_free_take ? xc_oc_code : (hm_oc_code == 3'd1) ? 3'd4 : 3'd0};
    end
  end

  // a reclaim takes the run of up to eight pool entries that a group holds,
  // and is told as one event per entry, lowest msn first and one a cycle. A
  // reclaim that comes before the last one is told drops the entries still
  // untold
  logic        reclaim_take;
  logic [3:0]  reclaim_left, reclaim_lost;
  logic [31:0] reclaim_fields;

  assign reclaim_take = mu_trace_valid && mu_trace_code == 8'h09;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reclaim_left   <= '0;
      reclaim_fields <= '0;
      reclaim_lost   <= '0;
    end else begin
      reclaim_lost <= '0;
      if (reclaim_take) begin
        {reclaim_left, reclaim_fields} <= mu_trace_data[35:0];
        reclaim_lost <= reclaim_left;
      end else if (reclaim_left != '0) begin
        reclaim_left          <= reclaim_left - 4'd1;
        reclaim_fields[31:16] <= reclaim_fields[31:16] + 16'd1;
      end
    end
  end

  // a translation response meets its request three cycles later, when the
  // host-write channel has read it back from its log
  logic [2:0]       response_line;
  logic [2:0][17:0] response_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_line   <= '0;
      response_fields <= '0;
    end else begin
      response_line   <= {response_line[1:0], xrsp_valid && xrsp_ready};
      response_fields <= {response_fields[1:0], {xrsp_tag[11], xrsp_large, xrsp_fault, xrsp_ppn}};
    end
  end

`ifndef SYNTHESIS
  logic [2:0][11:0] response_tag;

  always_ff @(posedge clk) begin
    response_tag <= {response_tag[1:0], xrsp_tag};
    if (rst_n && response_line[2] && host_writes.log_rdata.tag != response_tag[2])
      $error("%m: translation response %0d met the request of tag %0d", response_tag[2],
             host_writes.log_rdata.tag);
  end
`endif

  always_comb begin
    event_valid = '0;
    event_code  = '0;
    event_data  = '0;

    for (int p = 0; p < PORTS; p++) begin
      event_code[p] = 8'h01;
      for (int r = 0; r < 6; r++)
        if (lane_drops[p][r][0] != lane_drop_seen[p][r]) begin
          event_valid[p]       = 1'b1;
          event_data[p][10:8]  = 3'(r);
        end
      event_data[p][12:11] = 2'(p);
      event_data[p][7:0]   = commit_pkt[p].qp;

      event_valid[PORTS + p]        = cmt_valid[p] && cmt_ready[p];
      event_code[PORTS + p]         = 8'h02;
      event_data[PORTS + p][69:0]   = {2'(p), cmt_pkt[p].pkt, cmt_pkt[p].index, cmt_pkt[p].msn,
                                       cmt_pkt[p].psn, cmt_pkt[p].qp};

      event_valid[2 * PORTS + p]      = ackf_valid[p] && ackf_ready[p] && ackf_eof[p];
      event_code[2 * PORTS + p]       = 8'h10;
      event_data[2 * PORTS + p][5:0]  = {ack_frame_entries[p], 2'(p)};
    end

    for (int b = 0; b < BANKS; b++) begin
      event_valid[EV_BANK + b]      = drop_valid[b] && drop_ready[b];
      event_code[EV_BANK + b]       = 8'h03;
      event_data[EV_BANK + b][36:0] = {drop_pkt[b].port, drop_verdict[b], drop_pkt[b].psn, drop_pkt[b].qp};

      event_valid[EV_BANK + BANKS + b]      = base_take[b];
      event_code[EV_BANK + BANKS + b]       = 8'h04;
      event_data[EV_BANK + BANKS + b][63:0] = {lost_valid[b] ? lost_count[b] : 8'd0,
                                               lost_valid[b] ? lost_first[b] : psn_t'(0),
                                               base_psn[b], base_qp[b]};

      event_valid[EV_BANK + 2 * BANKS + b]      = timeout_valid[b];
      event_code[EV_BANK + 2 * BANKS + b]       = timeout_tail[b] ? 8'h06 : 8'h05;
      event_data[EV_BANK + 2 * BANKS + b][55:0] = {timeout_end[b], timeout_base[b], timeout_qp[b]};
    end

    for (int m = 0; m < ECC_MEMORIES; m++)
      event_code[EV_ECC + m] = 8'h0F;
    for (int m = 0; m < ECC_MEMORIES - 2; m++) begin
      event_valid[EV_ECC + m]      = ecc_steps[2 * m] || ecc_steps[2 * m + 1];
      event_data[EV_ECC + m][4:0]  = {ecc_steps[2 * m + 1], 4'(m)};
    end
    event_valid[EV_ECC + 10]       = mu_ecc_corrected || mu_ecc_uncorrectable;
    event_data[EV_ECC + 10][4:0]   = {mu_ecc_uncorrectable, 4'd10};
    event_valid[EV_ECC + 11]       = xc_corrected || xc_uncorrectable;
    event_data[EV_ECC + 11][4:0]   = {xc_uncorrectable, 4'd11};

    event_valid[EV_UNIT]           = mu_trace_valid && !reclaim_take;
    event_code[EV_UNIT]            = mu_trace_code;
    event_data[EV_UNIT][63:0]      = mu_trace_data;

    event_valid[EV_UNIT + 1]       = xc_xreq_valid && xc_xreq_ready;
    event_code[EV_UNIT + 1]        = 8'h0A;
    event_data[EV_UNIT + 1][40:0]  = {xc_xreq_prefetch, xc_xreq_tag, xc_xreq_vpn, xc_xreq_qp};

    event_valid[EV_UNIT + 2]       = response_line[2];
    event_code[EV_UNIT + 2]        = 8'h0B;
    event_data[EV_UNIT + 2][45:0]  = {response_fields[2][17:15], response_fields[2][14:0], hm_xrsp_vpn, hm_xrsp_qp};

    event_valid[EV_UNIT + 3]       = xc_park_valid;
    event_code[EV_UNIT + 3]        = 8'h0C;
    event_data[EV_UNIT + 3][43:0]  = {xc_park_pkt, 2'b10, psn_t'(0), xc_park_qp};

    event_valid[EV_UNIT + 4]       = outcome_line[1];
    event_code[EV_UNIT + 4]        = 8'h0D;
    event_data[EV_UNIT + 4][60:0]  = {pt_rsp_pkt.pkt, outcome_code[1], pt_rsp_pkt.msn, pt_rsp_pkt.psn, pt_rsp_pkt.qp};

    event_valid[EV_UNIT + 5]       = cr_valid && cr_ready;
    event_code[EV_UNIT + 5]        = 8'h0E;
    event_data[EV_UNIT + 5][54:0]  = {cr_addr - {cq_base, 2'b00}, cr_data[31:24], cr_data[15:0], cr_data[23:16]};

    event_valid[EV_UNIT + 6]       = sdram_replay;
    event_code[EV_UNIT + 6]        = 8'h11;

    event_valid[EV_UNIT + 7]       = reg_write_event;
    event_code[EV_UNIT + 7]        = 8'h12;
    event_data[EV_UNIT + 7][51:0]  = {reg_write_data, reg_write_addr};

    event_valid[EV_UNIT + 8]       = reclaim_left != '0 && !reclaim_take;
    event_code[EV_UNIT + 8]        = 8'h09;
    event_data[EV_UNIT + 8][31:0]  = reclaim_fields;
  end

  rrs_core_trace #(.SOURCES(EVENTS), .CODED(CODED)) trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (event_valid),
    .event_code  (event_code),
    .event_data  (event_data),
    .tev_valid   (tev_valid),
    .tev_code    (tev_code),
    .tev_data    (tev_data),
    .dropped     (trace_drops)
  );

  // register block
  logic [BANKS-1:0] bank_in_take;

  for (genvar b = 0; b < BANKS; b++) begin : g_take
    assign bank_in_take[b] = |(bank_in_valid[b] & bank_in_ready[b]);
  end

  // the message unit places the one packet of a zero-length message itself,
  // without the host mux, so it is counted from the completion record:
  // placed in full with length zero
  logic empty_placed;

  assign empty_placed = cr_valid && cr_ready && cr_data[24] && cr_data[55:32] == '0;

  rrs_regs registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rb_req                (rb_req),
    .rb_we                 (rb_we),
    .rb_addr               (rb_addr),
    .rb_wdata              (rb_wdata),
    .rb_ack                (rb_ack),
    .rb_rdata              (rb_rdata),
    .rb_err                (rb_err),
    .time_us               (time_us),
    .hole_timeout          (hole_timeout),
    .wait_limit            (wait_limit),
    .udp_port              (udp_port),
    .qp_enable_write       (qp_enable_write),
    .qp_enable_row         (qp_enable_row),
    .qp_enable_data        (qp_enable_data),
    .local_mac             (local_mac),
    .peer_mac              (peer_mac),
    .local_ip              (local_ip),
    .peer_ip               (peer_ip),
    .pd_base               (pd_base),
    .cq_base               (cq_base),
    .lane_drops            (lane_drops),
    .lane_packets          (lane_packets),
    .ack_entries_taken     (ack_entries_taken),
    .ack_merges            (ack_merges),
    .ack_drops             (ack_drops),
    .ack_frames            (ack_frames),
    .drop_take             (drop_valid & drop_ready),
    .drop_verdict          (drop_verdict),
    .timeout_take          (timeout_valid & ~timeout_tail),
    .tail_take             (timeout_valid & timeout_tail),
    .lost_take             (base_take & lost_valid),
    .lost_count            (lost_count),
    .fault_take            (xc_oc_valid && xc_oc_ready && xc_oc_code == 3'd2),
    .wait_loss_take        (xc_oc_valid && xc_oc_ready && xc_oc_code == 3'd3),
    .empty_placed_take     (empty_placed),
    .free_count            (free_count),
    .payload_single_count  (payload_single_count),
    .payload_double_count  (payload_double_count),
    .table_single_count    (table_single_count),
    .table_double_count    (table_double_count),
    .state_single_count    (state_single_count),
    .state_double_count    (state_double_count),
    .bitmap_single_count   (bitmap_single_count),
    .bitmap_double_count   (bitmap_double_count),
    .inject_payload_single (inject_payload_single),
    .inject_payload_double (inject_payload_double),
    .inject_table_single   (inject_table_single),
    .inject_table_double   (inject_table_double),
    .inject_state_single   (inject_state_single),
    .inject_state_double   (inject_state_double),
    .inject_bitmap_single  (inject_bitmap_single),
    .inject_bitmap_double  (inject_bitmap_double),
    .payload_write         (|(pw_valid & pw_ready)),
    .table_write           (|(commit_valid & commit_ready)),
    .bank_write            (bank_in_take),
    .qp_init_valid         (qp_init_valid),
    .qp_init_ready         (qp_init_ready),
    .qp_init_qp            (qp_init_qp),
    .qp_init_psn           (qp_init_psn),
    .holes_clear_valid     (holes_clear_valid),
    .holes_clear_ready     (holes_clear_ready),
    .holes_clear_qp        (holes_clear_qp),
    .trk_rd_valid          (trk_rd_valid),
    .trk_rd_qp             (trk_rd_qp),
    .trk_rd_ack            (trk_rd_ack),
    .trk_rd_base           (trk_rd_base),
    .trk_rd_error          (trk_rd_error),
    .xc_uncorrectable      (xc_uncorrectable),
    .mu_uncorrectable      (mu_ecc_uncorrectable),
    .core_status           (core_status),
    .ecc_steps             (ecc_steps),
    .mu_req                (mu_rb_req),
    .mu_we                 (mu_rb_we),
    .mu_addr               (mu_rb_addr),
    .mu_wdata              (mu_rb_wdata),
    .mu_ack                (mu_rb_ack),
    .mu_rdata              (mu_rb_rdata),
    .mu_err                (mu_rb_err),
    .xc_req                (xc_rb_req),
    .xc_we                 (xc_rb_we),
    .xc_addr               (xc_rb_addr),
    .xc_wdata              (xc_rb_wdata),
    .xc_ack                (xc_rb_ack),
    .xc_rdata              (xc_rb_rdata),
    .xc_err                (xc_rb_err),
    .hm_req                (hm_rb_req),
    .hm_we                 (hm_rb_we),
    .hm_addr               (hm_rb_addr),
    .hm_wdata              (hm_rb_wdata),
    .hm_ack                (hm_rb_ack),
    .hm_rdata              (hm_rb_rdata),
    .hm_err                (hm_rb_err),
    .event_drops           (trace_drops + 6'(reclaim_lost)),
    .reg_write             (reg_write_event),
    .reg_write_addr        (reg_write_addr),
    .reg_write_data        (reg_write_data)
  );

endmodule
