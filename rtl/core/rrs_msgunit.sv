module rrs_msgunit
  import rrs_pkg::*;
  import rrs_msgunit_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       now_us,
  input  logic [6:0]        wait_limit,

  input  logic [BANKS-1:0]  acc_valid,
  output logic [BANKS-1:0]  acc_ready,
  input  pkt_t [BANKS-1:0]  acc_pkt,

  input  logic [BANKS-1:0]  base_valid,
  output logic [BANKS-1:0]  base_ready,
  input  qp_t  [BANKS-1:0]  base_qp,
  input  psn_t [BANKS-1:0]  base_psn,

  output logic              hq_valid,
  input  logic              hq_ready,
  output qp_t               hq_qp,
  output psn_t              hq_first,
  output logic [10:0]       hq_count,
  input  logic              hq_rsp_valid,
  input  psn_t              hq_rsp_psn,
  input  logic              hq_rsp_known,

  output logic              xj_valid,
  input  logic              xj_ready,
  output cell_t             xj_pkt,
  output mid_t              xj_mid,
  output qp_t               xj_qp,
  output logic [26:0]       xj_dir,
  output logic [31:0]       xj_va,
  output logic [10:0]       xj_len,
  output logic [15:0]       xj_t0,

  output logic              xpf_valid,
  input  logic              xpf_ready,
  output qp_t               xpf_qp,
  output logic [26:0]       xpf_dir,
  output logic [19:0]       xpf_vpn,
  input  logic              pf_lost_valid,
  input  qp_t               pf_lost_qp,

  input  logic              oc_valid,
  output logic              oc_ready,
  input  mid_t              oc_mid,
  input  logic [2:0]        oc_code,

  output logic              dreq_valid,
  input  logic              dreq_ready,
  output qp_t               dreq_qp,
  output logic [11:0]       dreq_group,
  output logic [26:0]       dreq_addr,
  output tag_t              dreq_tag,
  input  logic              drsp_valid,
  output logic              drsp_ready,
  input  logic [63:0]       drsp_data,
  input  logic              drsp_last,
  input  tag_t              drsp_tag,

  output logic              pt_req_valid,
  input  logic              pt_req_ready,
  output cell_t             pt_pkt,
  input  logic              pt_rsp_valid,
  input  pkt_t              pt_rsp_pkt,

  output logic              free_valid,
  input  logic              free_ready,
  output cell_t             free_pkt,

  output logic              cr_valid,
  input  logic              cr_ready,
  output logic [127:0]      cr_data,
  output logic [22:0]       cr_addr,

  input  logic              rb_req,
  input  logic              rb_we,
  input  logic [15:0]       rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic              rb_ack,
  output logic [31:0]       rb_rdata,
  output logic              rb_err,

  output logic              trace_valid,
  output logic [7:0]        trace_code,
  output logic [63:0]       trace_data,
  output logic              ecc_corrected,
  output logic              ecc_uncorrectable
);

  localparam int QWORDS = 2 * QPS;
  localparam logic [127:0] STATE_RESET = 128'(4'd3) << 4;

  typedef struct packed {
    logic        alloc;
    qp_t         owner;
    logic [12:0] group;
    logic [7:0]  kept;
    logic [7:0]  wvalid;
    logic [7:0]  started;
    logic [7:0]  present;
    logic        newest;
    logic        owner_waiting;
  } block_entry_t;

  // the block table keeps in flops what its searches need, and a copy of
  // owner and group with the slot masks in distributed ram for its indexed
  // reads. an idle block has no slot started and no descriptor on its way
  typedef struct packed {
    logic        alloc;
    qp_t         owner;
    logic [12:0] group;
    logic        newest;
    logic        owner_waiting;
    logic        idle;
  } block_tag_t;

  typedef struct packed {
    qp_t         owner;
    logic [12:0] group;
    logic [7:0]  kept;
    logic [7:0]  wvalid;
    logic [7:0]  started;
    logic [7:0]  present;
  } block_word_t;

  typedef struct packed {
    op_kind_t    kind;
    qp_t         qp;
    msn_t        msn;
    logic [15:0] aux;
    psn_t        psn;
    logic        single;
  } follow_t;

  // what a fill checks of its request, and the block whose list its last
  // beat wakes
  typedef struct packed {
    logic [12:0] group;
    logic [7:0]  direct;
    logic        gen;
    logic        pooled;
    block_t      block;
  } fill_check_t;

  // flags of a qp that only the execute stage reads and writes
  typedef struct packed {
    logic        reclaimed;
    logic        enabled;
    logic        gen;
    logic        error;
    logic        enable_pending;
    logic        st_written;
    logic        cf_written;
  } qflag_t;

  // work of a qp for the scheduler. a quiet qp has a head that waits for an
  // outcome, which will try it, so its base moves ask for no try. a base move
  // taken while quiet is remembered, and a mark cleared by anything but a
  // completion asks for the try then, because the operation that cleared it
  // may have read the base before that move
  typedef struct packed {
    logic        try_wanted;
    logic        fetch_wanted;
    logic        enable_wanted;
    logic        starved;
    logic        hold;
    logic        quiet;
    logic        base_held;
  } work_t;

  typedef struct packed {
    qp_t         qp;
    logic        try_wanted;
    logic        fetch_wanted;
    logic        enable_wanted;
    logic        starved;
    logic        hold;
    logic        release_hold;
    logic        set_quiet;
    logic        clear_quiet;
    logic        completed;
  } work_event_t;

  typedef struct packed {
    cell_t       pkt;
    mid_t        mid;
    qp_t         qp;
    logic [12:0] dir;
    logic [31:0] va;
    logic [10:0] len;
    logic [15:0] t0;
  } job_t;

  typedef struct packed {
    qp_t         qp;
    logic [12:0] dir;
    logic [19:0] vpn;
  } prefetch_t;

  typedef struct packed {
    qp_t         qp;
    logic [11:0] group;
    tag_t        tag;
  } plan_t;

  // the fields of a completion record that can be nonzero
  typedef struct packed {
    logic [10:0] discarded;
    logic [15:0] holes;
    psn_t        psn;
    logic [20:0] lencap;
    logic [7:0]  status;
    qp_t         qp;
    msn_t        msn;
  } record_t;

  typedef struct packed {
    qp_t         qp;
    logic [11:0] group;
    logic [20:0] line;
    tag_t        tag;
  } dreq_t;

  typedef struct packed {
    tag_t        tag;
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    LOC_NONE   = 2'd0,
    LOC_DIRECT = 2'd1,
    LOC_POOL   = 2'd2
  } loc_t;

  // state flags per qp

  block_tag_t     block_tags [BLOCKS];
  block_word_t    block_words [BLOCKS];
  qflag_t         qf, qf_n;
  logic [1:0]     written_s;
  logic [12:0]    pd_base [16];
  logic [20:0]    cq_base;
  logic [4:0]     cq_log2;
  logic [31:0]    cq_count, cq_consumer;

  // event counters at their register index
  localparam logic [15:0] COUNTED = 16'b1101_1011_1111_0000;

  logic [31:0]    count_words [16];
  logic [7:0]     pending [16];
  logic [7:0]     pending_inc [16];
  logic [3:0]     fold_index, fold_at, count_index;
  logic           count_access, count_write;
  logic [31:0]    count_value, fold_value;
  logic [8:0]     enabled_count;

  logic           qp_waiting, qp_listed, qp_orphans;
  logic           orphan_pending, park_pending;

  logic [9:0]  pool_free_entries;
  logic [5:0]  inject_armed;
  logic        ring_full, cr_waited;
  logic [7:0]  cr_inc_waits;
  logic        tag_release, room_event, victim_event;
  tag_t        tag_release_index;

  // sources in priority order, with the scheduler and descriptor requests
  // above the packet streams so that fetching keeps up under load
  typedef enum logic [3:0] {
    SRC_NONE, SRC_REG, SRC_FILL, SRC_HOLE, SRC_FOLLOW, SRC_PLAN, SRC_PRE,
    SRC_REPLAY, SRC_OUTCOME, SRC_ACC, SRC_XPF, SRC_OWED
  } source_t;

  localparam int SOURCES = 12;

  source_t    i_source;
  logic       i_issue;

  // pipeline registers

  logic       s_valid, x_valid;
  op_t        i_op, s_op, x_op;
  logic [52:0] s_data, x_data;
  fill_check_t s_req, x_req;
  logic       s_excl, x_excl;
  logic [8:0] s_qaddr, x_qaddr;
  logic [10:0] s_daddr, x_daddr;
  logic [8:0] s_paddr, x_paddr;
  logic       s_qacc, x_qacc, s_dacc, x_dacc, s_pacc, x_pacc;
  logic       s_bhit, x_bhit;
  block_t     s_bref, x_bref, s_victim;
  logic       victim_found, x_victim;
  logic       s_bread, x_b_ok;
  psn_t       x_b;
  logic       s_may_cr, x_may_cr, s_may_hq, x_may_hq, s_may_xpf, x_may_xpf, s_may_fo, x_may_fo;

  // memories

  logic         q_re, q_we, q_single, q_double;
  logic [8:0]   q_raddr;
  logic [127:0] q_wdata, q_rdata;
  logic         d_re, d_we, d_single, d_double;
  logic [10:0]  d_raddr;
  logic [127:0] d_wdata, d_rdata;
  logic         p_re, p_we, p_single, p_double;
  logic [8:0]   p_raddr;
  logic [127:0] p_wdata, p_rdata;
  logic         q_rvalid, d_rvalid, p_rvalid;
  logic [1:0]   inject_q, inject_d, inject_p;

  // a write reaches its memory a cycle after execute, from the first
  // forwarding stage, so that the ecc encoder and the route to the block
  // ram stay off the execute path
  logic         h1_q_we, h1_d_we, h1_p_we, h2_q_we, h2_d_we, h2_p_we;
  logic [8:0]   h1_q_addr, h1_p_addr, h2_q_addr, h2_p_addr;
  logic [10:0]  h1_d_addr, h2_d_addr;
  logic [127:0] h1_q_data, h2_q_data, h3_q_data, h1_d_data, h2_d_data, h3_d_data;
  logic [127:0] h1_p_data, h2_p_data, h3_p_data;

  rrs_ecc_ram #(.DEPTH(QWORDS)) qp_ram (
    .clk (clk), .rst_n (rst_n),
    .we (h1_q_we), .waddr (h1_q_addr), .wdata (h1_q_data), .wcheck ('0),
    .inject_single (inject_q[0]), .inject_double (inject_q[1]),
    .re (q_re), .raddr (q_raddr), .rvalid (q_rvalid), .rdata (q_rdata), .rcheck (),
    .single_error (q_single), .double_error (q_double)
  );

  rrs_ecc_ram #(.DEPTH(DIRECT)) direct_ram (
    .clk (clk), .rst_n (rst_n),
    .we (h1_d_we), .waddr (h1_d_addr), .wdata (h1_d_data), .wcheck ('0),
    .inject_single (inject_d[0]), .inject_double (inject_d[1]),
    .re (d_re), .raddr (d_raddr), .rvalid (d_rvalid), .rdata (d_rdata), .rcheck (),
    .single_error (d_single), .double_error (d_double)
  );

  rrs_ecc_ram #(.DEPTH(DESC_POOL)) pool_ram (
    .clk (clk), .rst_n (rst_n),
    .we (h1_p_we), .waddr (h1_p_addr), .wdata (h1_p_data), .wcheck ('0),
    .inject_single (inject_p[0]), .inject_double (inject_p[1]),
    .re (p_re), .raddr (p_raddr), .rvalid (p_rvalid), .rdata (p_rdata), .rcheck (),
    .single_error (p_single), .double_error (p_double)
  );

  // base copy, written by the base streams and read by the engine
  logic  b_re, b_we;
  qp_t   b_raddr, b_waddr;
  psn_t  b_wdata, b_rdata;

  rrs_sram_1r1w #(.WIDTH(24), .DEPTH(QPS)) base_ram (
    .clk (clk), .we (b_we), .waddr (b_waddr), .wdata (b_wdata),
    .re (b_re), .raddr (b_raddr), .rdata (b_rdata)
  );

  // shadow of next and fetch for the scheduler
  logic        c_re, c_we;
  qp_t         c_raddr, c_waddr;
  logic [31:0] c_wdata, c_rdata;

  rrs_sram_1r1w #(.WIDTH(32), .DEPTH(QPS)) head_ram (
    .clk (clk), .we (c_we), .waddr (c_waddr), .wdata (c_wdata),
    .re (c_re), .raddr (c_raddr), .rdata (c_rdata)
  );

  logic     t_re, t_we;
  tag_t     t_raddr, t_waddr;
  request_t t_wdata, t_rdata;

  // 64 words of 44 bits would take two block rams, which the device does
  // not have to spare, so the requests sit in distributed ram
  (* ram_style = "distributed" *) request_t request_words [TAGS];

  always_ff @(posedge clk) begin
    if (t_we)
      request_words[t_waddr] <= t_wdata;
    if (t_re)
      t_rdata <= request_words[t_raddr];
  end

  // queues

  logic    fo_in_valid, fo_in_ready, fo_valid, fo_pop;
  follow_t fo_in, fo_head;
  logic [3:0] fo_count;

  rrs_fifo_sync #(.WIDTH($bits(follow_t)), .DEPTH(8)) follow_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (fo_in_valid), .in_ready (fo_in_ready), .in_data (fo_in),
    .out_valid (fo_valid), .out_ready (fo_pop), .out_data (fo_head), .count (fo_count)
  );


  // qps that owe a prefetch of u and u + 1, and the lowest of them
  logic [QPS-1:0] xpf_owed;
  logic           owed_found;
  qp_t            owed_qp;

  rrs_msgunit_pick #(.N(QPS)) owed_pick (
    .request (xpf_owed), .start ('0), .found (owed_found), .index (owed_qp)
  );

  // prefetch requests: qp, msn, and whether msn + 1 follows
  logic       xq_in_valid, xq_in_ready, xq_valid, xq_pop;
  logic [24:0] xq_in, xq_head;
  logic [4:0] xq_count;

  rrs_fifo_sync #(.WIDTH(25), .DEPTH(16)) xpf_request_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (xq_in_valid), .in_ready (xq_in_ready), .in_data (xq_in),
    .out_valid (xq_valid), .out_ready (xq_pop), .out_data (xq_head), .count (xq_count)
  );

  logic  pl_in_valid, pl_in_ready, pl_valid, pl_pop;
  plan_t pl_in, pl_head;
  logic [2:0] pl_count;

  rrs_fifo_sync #(.WIDTH($bits(plan_t)), .DEPTH(4)) plan_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (pl_in_valid), .in_ready (pl_in_ready), .in_data (pl_in),
    .out_valid (pl_valid), .out_ready (pl_pop), .out_data (pl_head), .count (pl_count)
  );

  logic  bt_in_ready, bt_valid, bt_pop;
  beat_t bt_head;
  logic [4:0] bt_count;

  rrs_fifo_sync #(.WIDTH($bits(beat_t)), .DEPTH(16)) beat_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (drsp_valid), .in_ready (bt_in_ready),
    .in_data ({drsp_tag, drsp_last, drsp_data}),
    .out_valid (bt_valid), .out_ready (bt_pop), .out_data (bt_head), .count (bt_count)
  );

  assign drsp_ready = bt_in_ready;

  logic  xj_in_valid, xj_in_ready, xj_out_valid;
  job_t  xj_in, xj_out;
  logic [3:0] xj_count;

  rrs_fifo_sync #(.WIDTH($bits(job_t)), .DEPTH(8)) job_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (xj_in_valid), .in_ready (xj_in_ready), .in_data (xj_in),
    .out_valid (xj_out_valid), .out_ready (xj_ready), .out_data (xj_out), .count (xj_count)
  );

  assign xj_valid = xj_out_valid;
  assign {xj_pkt, xj_mid, xj_qp, xj_va, xj_len, xj_t0} = {xj_out.pkt, xj_out.mid, xj_out.qp, xj_out.va,
                                                          xj_out.len, xj_out.t0};
  assign xj_dir = {xj_out.dir, 14'd0};

  logic  fr_in_valid, fr_in_ready;
  cell_t fr_in;
  logic [3:0] fr_count;

  rrs_fifo_sync #(.WIDTH(10), .DEPTH(8)) free_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (fr_in_valid), .in_ready (fr_in_ready), .in_data (fr_in),
    .out_valid (free_valid), .out_ready (free_ready), .out_data (free_pkt), .count (fr_count)
  );

  logic      pf_in_valid, pf_in_ready;
  prefetch_t pf_in, pf_out;
  logic [4:0] pf_count;

  // a descriptor response fills one slot a cycle and each fill may prefetch,
  // so the queue holds two groups. sixteen words take no more distributed
  // ram than eight
  rrs_fifo_sync #(.WIDTH($bits(prefetch_t)), .DEPTH(16)) prefetch_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (pf_in_valid), .in_ready (pf_in_ready), .in_data (pf_in),
    .out_valid (xpf_valid), .out_ready (xpf_ready), .out_data (pf_out), .count (pf_count)
  );

  assign xpf_qp  = pf_out.qp;
  assign xpf_dir = {pf_out.dir, 14'd0};
  assign xpf_vpn = pf_out.vpn;

  // hole queries carry the msn of their message to the answer
  logic       hq_in_valid, hq_in_ready;
  logic [58:0] hq_in, hq_out;
  logic [2:0] hq_fill;
  msn_t       hq_msn_out;

  rrs_fifo_sync #(.WIDTH(59), .DEPTH(4)) hole_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (hq_in_valid), .in_ready (hq_in_ready), .in_data (hq_in),
    .out_valid (hq_valid), .out_ready (hq_ready), .out_data (hq_out), .count (hq_fill)
  );

  assign {hq_msn_out, hq_qp, hq_first, hq_count} = hq_out;

  // queries in flight, answered in order
  logic        hw_valid, hw_pop, hw_in_ready;
  logic [23:0] hw_head;
  logic [2:0]  hw_count;

  rrs_fifo_sync #(.WIDTH(24), .DEPTH(4)) hole_wait_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (hq_valid && hq_ready), .in_ready (hw_in_ready), .in_data ({hq_qp, hq_msn_out}),
    .out_valid (hw_valid), .out_ready (hw_pop), .out_data (hw_head), .count (hw_count)
  );

  logic        hr_valid, hr_in_ready;
  logic [24:0] hr_head;
  logic [2:0]  hr_count;

  rrs_fifo_sync #(.WIDTH(25), .DEPTH(4)) hole_answer_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (hq_rsp_valid), .in_ready (hr_in_ready), .in_data ({hq_rsp_known, hq_rsp_psn}),
    .out_valid (hr_valid), .out_ready (hw_pop), .out_data (hr_head), .count (hr_count)
  );

  logic         cr_in_valid, cr_in_ready, cr_out_valid, cr_pop;
  record_t      cr_in, cr_head;
  logic [127:0] cr_out;
  logic [3:0]   cr_fill;

  rrs_fifo_sync #(.WIDTH($bits(record_t)), .DEPTH(8)) record_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (cr_in_valid), .in_ready (cr_in_ready), .in_data (cr_in),
    .out_valid (cr_out_valid), .out_ready (cr_pop), .out_data (cr_head), .count (cr_fill)
  );

  assign cr_out = {13'd0, cr_head.discarded, cr_head.holes, cr_head.psn, 11'd0, cr_head.lencap,
                   cr_head.status, cr_head.qp, cr_head.msn};

  logic  dq_in_valid, dq_in_ready;
  dreq_t dq_in, dq_out;
  logic [2:0] dq_count;

  rrs_fifo_sync #(.WIDTH($bits(dreq_t)), .DEPTH(4)) dreq_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (dq_in_valid), .in_ready (dq_in_ready), .in_data (dq_in),
    .out_valid (dreq_valid), .out_ready (dreq_ready), .out_data (dq_out), .count (dq_count)
  );

  assign dreq_qp    = dq_out.qp;
  assign dreq_group = dq_out.group;
  assign dreq_addr  = {dq_out.line, 6'd0};
  assign dreq_tag   = dq_out.tag;

  // wait lists

  logic        we_valid, we_ready;
  wait_event_t we_data;
  logic [3:0]  we_count;
  logic        rp_valid, rp_pop;
  replay_t     rp_head;
  logic        change_valid, change_waiting, settle_valid;
  qp_t         change_qp, settle_qp;
  logic [31:0] parked_now;

  rrs_msgunit_wait wait_lists (
    .clk            (clk),
    .rst_n          (rst_n),
    .now_us         (now_us),
    .wait_limit     (wait_limit),
    .ev_valid       (we_valid),
    .ev_ready       (we_ready),
    .ev             (we_data),
    .ev_count       (we_count),
    .orphan_pending (orphan_pending),
    .park_pending   (park_pending),
    .rp_valid       (rp_valid),
    .rp_ready       (rp_pop),
    .rp             (rp_head),
    .pt_req_valid   (pt_req_valid),
    .pt_req_ready   (pt_req_ready),
    .pt_pkt         (pt_pkt),
    .pt_rsp_valid   (pt_rsp_valid),
    .pt_rsp_pkt     (pt_rsp_pkt),
    .probe_qp       (x_op.qp),
    .probe_waiting  (qp_waiting),
    .probe_listed   (qp_listed),
    .probe_orphans  (qp_orphans),
    .change_valid   (change_valid),
    .change_qp      (change_qp),
    .change_waiting (change_waiting),
    .settle_valid   (settle_valid),
    .settle_qp      (settle_qp),
    .parked_now     (parked_now)
  );

  // room for this operation and the two ahead of it
  logic fo_ok, pl_ok, xj_ok, fr_ok, pf_ok, xq_ok, hq_ok, cr_ok, dq_ok, we_ok;

  assign fo_ok = fo_count <= 4'd5;
  assign pl_ok = pl_count <= 3'd1;
  assign xj_ok = xj_count <= 4'd5;
  assign fr_ok = fr_count <= 4'd5;
  assign pf_ok = pf_count <= 5'd13;
  assign xq_ok = xq_count <= 5'd13;
  assign hq_ok = (4'(hq_fill) + 4'(hw_count)) <= 4'd1;
  assign cr_ok = cr_fill <= 4'd5;
  assign dq_ok = dq_count <= 3'd1;
  assign we_ok = we_count <= 4'd5;

  // register requests

  logic        reg_pending;
  logic        reg_we;
  logic        reg_twice, reg_second;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_we      <= 1'b0;
      reg_twice   <= 1'b0;
      reg_second  <= 1'b0;
      reg_addr    <= '0;
      reg_wdata   <= '0;
    end else begin
      if (rb_req) begin
        reg_pending <= 1'b1;
        reg_we      <= rb_we;
        reg_twice   <= rb_we && rb_addr[15:13] == 3'b100 && rb_addr[4:2] == 3'd2;
        reg_addr    <= rb_addr;
        reg_wdata   <= rb_wdata;
      end else if (i_op.kind == OP_REG && i_issue) begin
        reg_pending <= reg_twice && !reg_second;
        reg_second  <= reg_twice && !reg_second;
      end
    end
  end

  // the request of a response is read as its first beat arrives, so it is
  // queued before that beat reaches the head of the beat queue
  logic     fill_loaded, fill_reading, fill_done;
  request_t fill_req;
  logic [2:0] fill_beat, in_beat;
  logic     fill_skip;
  logic [2:0] rq_fill_count;
  logic     rq_fill_ready;

  assign t_re    = drsp_valid && drsp_ready && in_beat == 3'd0;
  assign t_raddr = drsp_tag;

  rrs_fifo_sync #(.WIDTH($bits(request_t)), .DEPTH(4)) response_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (fill_reading), .in_ready (rq_fill_ready), .in_data (t_rdata),
    .out_valid (fill_loaded), .out_ready (fill_done), .out_data (fill_req), .count (rq_fill_count)
  );

  assign fill_skip = fill_loaded && bt_valid && !fill_req.kept[fill_beat];
  assign fill_done = bt_pop && fill_beat == 3'd7;

  // scheduler state used by the issue stage

  logic       pre_valid, pick_pending;
  op_kind_t   pick_kind;
  qp_t        pick_qp;
  logic       pick_toggle;
  op_t        pre_op;
  logic       c_write_pending;
  qp_t        c_write_qp;
  logic [31:0] c_write_data;
  logic       clearing;
  logic [3:0] event_count;
  logic       event_ok;

  assign event_ok = !clearing && event_count <= 4'd5;

  // candidate sources

  logic [1:0]       acc_last, acc_pick;
  logic             acc_any;
  logic [BANKS-1:0] acc_clear, acc_take;

  // banks take turns, and a bank whose packet its qp's operations hold back
  // is passed over, so that a burst of one qp's work does not stop the
  // packets of the others
  always_comb begin
    acc_take = (acc_valid & acc_clear) != '0 ? acc_valid & acc_clear : acc_valid;
    acc_pick = acc_last;
    acc_any  = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      logic [1:0] bank;
      bank = acc_last + 2'(step);
      if (!acc_any && acc_take[bank]) begin
        acc_pick = bank;
        acc_any  = 1'b1;
      end
    end
  end

  // a packet's wait starts at the end of its frame. the stamp keeps the low
  // byte of now_us from then, so acceptance must follow within 255 us
  logic [15:0] acc_t0;

  always_comb begin
    stamp_t stamp;
    stamp  = acc_pkt[acc_pick].stamp;
    acc_t0 = {(stamp > now_us[7:0]) ? now_us[15:8] - 8'd1 : now_us[15:8], stamp};
  end

  function automatic op_t follow_op(input follow_t f);
    op_t o;
    o = '0;
    o.kind   = f.kind;
    o.qp     = f.qp;
    o.msn    = f.msn;
    o.aux    = f.aux;
    o.psn    = f.psn;
    o.single = f.single;
    return o;
  endfunction

  // an expired packet that finds neither a slot nor a pool entry for its
  // message leaves a note of its count, first psn and message length in a
  // note window, and frees its cells. a window belongs to one qp at a time
  // and holds the msns from its next message up to 1,023 past it, one word
  // each. the first psn is kept as its offset from the first psn of the
  // qp's next message, which only shrinks while the note waits
  localparam int NOTE_DEPTH   = 1024;
  localparam int NOTE_BITS    = $clog2(NOTE_DEPTH);
  localparam int NOTE_SPAN    = 4096;
  localparam int NOTE_WINDOWS = 2;
  localparam int WIN_BITS     = $clog2(NOTE_WINDOWS);

  typedef logic [WIN_BITS-1:0]           win_t;
  typedef logic [WIN_BITS+NOTE_BITS-1:0] naddr_t;

  typedef struct packed {
    logic [10:0] count;
    logic [11:0] first;
    logic [20:0] length;
  } note_t;

  logic                 n_re, n_we, h1_n_we, h2_n_we;
  naddr_t               n_raddr, n_waddr, h1_n_addr, h2_n_addr;
  logic [NOTE_BITS-1:0] i_nkey, s_naddr;
  win_t                 i_nwin, s_nwin, x_nwin, x_n_win1, x_n_win2, x_n_win3;
  note_t                n_wdata, n_rdata, x_nraw, h1_n_data, h2_n_data, h3_n_data;
  logic                 x_n_sel1, x_n_sel2, x_n_sel3;

  rrs_sram_1r1w #(.WIDTH($bits(note_t)), .DEPTH(NOTE_WINDOWS * NOTE_DEPTH)) note_ram (
    .clk (clk), .we (h1_n_we), .waddr (h1_n_addr), .wdata (h1_n_data),
    .re (n_re), .raddr (n_raddr), .rdata (n_rdata)
  );

  logic [NOTE_WINDOWS-1:0] note_owned, note_dirty, note_claimable, x_mine;
  qp_t                     note_owner [NOTE_WINDOWS];
  logic [NOTE_BITS:0]      note_live [NOTE_WINDOWS];
  logic                    note_write, note_done, note_sweeping, note_free, sweep_go;
  win_t                    note_sweep_win, x_win, x_free_win;
  logic [NOTE_BITS+1:0]    note_sweep_at;

  // a window can be taken once no owner holds it and the sweep has cleared
  // it. the sweep runs three words past the end, which only clears words 0
  // to 2 again
  always_comb
    for (int w = 0; w < NOTE_WINDOWS; w++)
      note_claimable[w] = !note_owned[w] && !note_dirty[w];

  function automatic win_t first_window(input logic [NOTE_WINDOWS-1:0] v);
    win_t r;
    r = '0;
    for (int w = NOTE_WINDOWS - 1; w >= 0; w--)
      if (v[w])
        r = win_t'(w);
    return r;
  endfunction

  block_t outcome_block;
  mid_t   outcome_offset;
  assign outcome_offset = oc_mid - mid_t'(DIRECT);
  assign outcome_block  = (outcome_offset[11:3] < 9'(BLOCKS)) ? block_t'(outcome_offset[11:3]) : '0;

  // candidates in priority order
  op_t        cand_op  [SOURCES];
  logic       cand_ok  [SOURCES];
  logic       cand_excl [SOURCES];

  logic       hazard_free [SOURCES];

  function automatic logic no_hazard(input qp_t qp, input logic excl,
                                     input logic sv, input qp_t sq, input logic se,
                                     input logic xv, input qp_t xq, input logic xe);
    return !(sv && sq == qp && (excl || se)) && !(xv && xq == qp && (excl || xe));
  endfunction

  always_comb begin
    for (int c = 0; c < SOURCES; c++) begin
      cand_op[c]   = '0;
      cand_ok[c]   = 1'b0;
      cand_excl[c] = 1'b0;
    end

    // SRC_REG
    cand_op[SRC_REG].kind = OP_REG;
    cand_op[SRC_REG].aux  = reg_addr;
    cand_op[SRC_REG].code = {1'b0, reg_second, reg_we};
    cand_op[SRC_REG].qp   = (reg_addr[15:13] == 3'b100) ? reg_addr[12:5] : reg_addr[9:2];
    cand_ok[SRC_REG]      = reg_pending;

    // SRC_HOLE
    cand_op[SRC_HOLE].kind        = OP_TRY;
    cand_op[SRC_HOLE].qp          = hw_head[23:16];
    cand_op[SRC_HOLE].msn         = hw_head[15:0];
    cand_op[SRC_HOLE].has_missing = 1'b1;
    cand_op[SRC_HOLE].known       = hr_head[24];
    cand_op[SRC_HOLE].psn         = hr_head[23:0];
    cand_ok[SRC_HOLE] = hw_valid && hr_valid && cr_ok && we_ok;

    // SRC_FOLLOW
    cand_op[SRC_FOLLOW] = follow_op(fo_head);
    cand_ok[SRC_FOLLOW] = fo_valid && fo_ok && (fo_head.kind != OP_LOST || cr_ok)
                        && (fo_head.kind != OP_TRY || we_ok);
    cand_excl[SRC_FOLLOW] = (fo_head.kind == OP_START);

    // SRC_FILL
    cand_op[SRC_FILL].kind = OP_FILL;
    cand_op[SRC_FILL].qp   = fill_req.qp;
    cand_op[SRC_FILL].aux  = {13'd0, fill_beat};
    cand_op[SRC_FILL].msn  = {fill_req.group, fill_beat};
    cand_op[SRC_FILL].tag  = bt_head.tag;
    cand_op[SRC_FILL].single = (fill_req.kept >> fill_beat) == 8'd1;
    cand_ok[SRC_FILL] = fill_loaded && bt_valid && fill_req.kept[fill_beat] && we_ok;

    // SRC_REPLAY
    cand_op[SRC_REPLAY].kind    = rp_head.marker ? OP_FLOOR : OP_PACKET;
    cand_op[SRC_REPLAY].qp      = rp_head.qp;
    cand_op[SRC_REPLAY].msn     = rp_head.msn;
    cand_op[SRC_REPLAY].pkt     = rp_head.pkt;
    cand_op[SRC_REPLAY].t0      = rp_head.t0;
    cand_op[SRC_REPLAY].counted = rp_head.counted;
    cand_op[SRC_REPLAY].expire  = rp_head.expire;
    cand_op[SRC_REPLAY].claim   = rp_head.claim;
    cand_op[SRC_REPLAY].waited  = 1'b1;
    cand_op[SRC_REPLAY].block_walked = rp_head.block_walked;
    cand_ok[SRC_REPLAY] = rp_valid && xj_ok && fr_ok && we_ok && xq_ok;
    cand_excl[SRC_REPLAY] = rp_head.claim;

    // SRC_OUTCOME
    cand_op[SRC_OUTCOME].kind = OP_OUTCOME;
    cand_op[SRC_OUTCOME].mid  = oc_mid;
    cand_op[SRC_OUTCOME].code = oc_code;
    cand_op[SRC_OUTCOME].qp   = (oc_mid < mid_t'(DIRECT)) ? oc_mid[10:3] : block_words[outcome_block].owner;
    cand_ok[SRC_OUTCOME] = oc_valid;

    // SRC_ACC
    cand_op[SRC_ACC].kind = OP_PACKET;
    cand_op[SRC_ACC].pkt  = acc_pkt[acc_pick];
    cand_op[SRC_ACC].qp   = acc_pkt[acc_pick].qp;
    cand_op[SRC_ACC].msn  = acc_pkt[acc_pick].msn;
    cand_op[SRC_ACC].pkt.stamp = '0;
    cand_op[SRC_ACC].t0   = acc_t0;
    cand_ok[SRC_ACC] = acc_any && xj_ok && fr_ok && we_ok && xq_ok;

    // SRC_PRE
    cand_op[SRC_PRE] = pre_op;
    cand_ok[SRC_PRE] = pre_valid && ((pre_op.kind != OP_FETCH) || (pl_ok && fo_ok))
                     && ((pre_op.kind != OP_ENABLE) || fo_ok)
                     && ((pre_op.kind != OP_TRY) || (fo_ok && we_ok));


    // SRC_PLAN
    cand_op[SRC_PLAN].kind = OP_DADDR;
    cand_op[SRC_PLAN].qp   = pl_head.qp;
    cand_op[SRC_PLAN].aux  = {4'd0, pl_head.group};
    cand_op[SRC_PLAN].tag  = pl_head.tag;
    cand_ok[SRC_PLAN] = pl_valid && dq_ok;

    // SRC_XPF, whose follow-on request takes the place that its own pop frees
    cand_op[SRC_XPF].kind = OP_XPF;
    cand_op[SRC_XPF].qp     = xq_head[23:16];
    cand_op[SRC_XPF].msn    = xq_head[15:0];
    cand_op[SRC_XPF].single = xq_head[24];
    cand_ok[SRC_XPF] = xq_valid && pf_ok;

    // SRC_OWED, a qp whose prefetch of u and u + 1 found no room at a fill
    cand_op[SRC_OWED].kind = OP_OWED;
    cand_op[SRC_OWED].qp   = owed_qp;
    cand_ok[SRC_OWED] = owed_found && xq_ok;

    for (int c = 0; c < SOURCES; c++)
      hazard_free[c] = no_hazard(cand_op[c].qp, cand_excl[c], s_valid, s_op.qp, s_excl,
                                 x_valid, x_op.qp, x_excl);
  end

  // nothing issues behind a fetch in its execute cycle, so a block that it
  // reclaims is never looked up in the same cycle
  logic fetch_in_x;
  assign fetch_in_x = x_valid && x_op.kind == OP_FETCH;

  // an exclusive operation held back by its own qp stops that qp's other
  // operations, fills and register accesses apart, so the pipeline drains
  // for it. only follow-on and replay operations can be exclusive, and the
  // qp compares against both run beside the hazard checks
  logic       follow_waits, replay_waits, grant_taken;
  logic       cand_go [SOURCES];
  logic [SOURCES-1:0] grant;
  logic [8:0] cand_key [SOURCES];
  logic [8:0] i_key;

  // an exclusive operation waiting at the head of the follow-on or replay
  // queue holds its qp's packets too. follow_waits and replay_waits say so
  // exactly, but they read the candidate arrays, which also carry the
  // packet that this picks, so the compare is made from the queue heads
  always_comb
    for (int b = 0; b < BANKS; b++)
      acc_clear[b] = no_hazard(acc_pkt[b].qp, 1'b0, s_valid, s_op.qp, s_excl, x_valid, x_op.qp, x_excl)
                  && !(fo_valid && fo_head.kind == OP_START && acc_pkt[b].qp == fo_head.qp)
                  && !(rp_valid && rp_head.claim && acc_pkt[b].qp == rp_head.qp);

  always_comb begin
    follow_waits = cand_ok[SRC_FOLLOW] && cand_excl[SRC_FOLLOW] && !hazard_free[SRC_FOLLOW];
    replay_waits = cand_ok[SRC_REPLAY] && cand_excl[SRC_REPLAY] && !hazard_free[SRC_REPLAY];
    for (int c = 0; c < SOURCES; c++)
      cand_go[c] = c != 0 && cand_ok[c] && hazard_free[c]
                && (cand_excl[c] || source_t'(c) == SRC_FILL || source_t'(c) == SRC_REG
                    || !(follow_waits ? cand_op[c].qp == fo_head.qp
                                      : replay_waits && cand_op[c].qp == rp_head.qp));
  end

  // the lowest source that may go is granted, one-hot
  always_comb begin
    grant_taken = fetch_in_x || !event_ok;
    grant = '0;
    for (int c = 1; c < SOURCES; c++)
      if (cand_go[c] && !grant_taken) begin
        grant[c]    = 1'b1;
        grant_taken = 1'b1;
      end
  end

  always_comb begin
    i_source = SRC_NONE;
    for (int c = 1; c < SOURCES; c++)
      if (grant[c])
        i_source = source_t'(c);
  end

  assign i_issue = grant != '0;

  // the operation and its lookup key are or-ed from the granted source
  logic i_excl;

  always_comb begin
    i_op   = '0;
    i_key  = '0;
    i_excl = 1'b0;
    for (int c = 0; c < SOURCES; c++) begin
      cand_key[c] = (cand_op[c].kind == OP_SCAN || cand_op[c].kind == OP_FETCH) ? cand_op[c].aux[8:0]
                                                                                 : cand_op[c].msn[8:0];
      if (grant[c]) begin
        i_op   = i_op | cand_op[c];
        i_key  = i_key | cand_key[c];
        i_excl = i_excl | cand_excl[c];
      end
    end
  end

  // source pops
  assign fo_pop  = i_issue && i_source == SRC_FOLLOW;
  assign rp_pop  = i_issue && i_source == SRC_REPLAY;
  assign oc_ready = rst_n && i_issue && i_source == SRC_OUTCOME;
  assign pl_pop  = i_issue && i_source == SRC_PLAN;
  assign xq_pop  = i_issue && i_source == SRC_XPF;
  assign hw_pop  = i_issue && i_source == SRC_HOLE;
  assign bt_pop  = (i_issue && i_source == SRC_FILL) || fill_skip;

  always_comb begin
    acc_ready = '0;
    if (rst_n && i_issue && i_source == SRC_ACC)
      acc_ready[acc_pick] = 1'b1;
  end

  // issue: addresses, lookup and reads

  logic [5:0]  i_group;
  logic [2:0]  i_entry;
  logic        i_cam;
  logic [BLOCKS-1:0] cam_match, owner_match;
  logic        cam_hit;
  block_t      cam_block;
  logic        i_qacc, i_dacc, i_pacc, i_bread, i_qsel;
  logic [10:0] i_daddr;
  logic [8:0]  i_paddr, i_qaddr;
  logic        i_bhit;
  block_t      i_bref;
  mid_t        i_pool_mid;

  always_comb begin
    i_group = i_key[8:3];
    i_entry = i_key[2:0];
    i_cam   = 1'b0;
    case (i_op.kind)
      OP_PACKET, OP_TRY, OP_LOST, OP_XPF, OP_SCAN, OP_FETCH, OP_REWIND: i_cam = 1'b1;
      OP_OUTCOME: i_entry = i_op.mid[2:0];
      default: ;
    endcase
  end

  // the kept descriptors of a qp are the msns from next to fetch, and its
  // records without a descriptor lie below next + 456 too, so its blocks lie
  // within 58 consecutive groups and the low six group bits name one of
  // them. a hit on a group outside that span is rejected by the full compare
  // in execute
  if ((DESC_SLOTS + DESC_POOL) / 8 + 2 > 64) begin : g_group_span
    $fatal(1, "a qp's blocks span more groups than six bits name");
  end

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      owner_match[b] = block_tags[b].owner == i_op.qp;
      cam_match[b]   = i_cam && block_tags[b].alloc && owner_match[b] && block_tags[b].group[5:0] == i_group;
    end
    // at most one block matches, so the index is the or of the matching
    // ones, which is shallower than a priority chain
    cam_hit   = |cam_match;
    cam_block = '0;
    for (int b = 0; b < BLOCKS; b++)
      if (cam_match[b])
        cam_block = cam_block | block_t'(b);
  end

  // the lowest free block, for a fetch in execute and an expired orphan at
  // issue
  logic [BLOCKS-1:0] free_blocks;
  logic        free_found;
  block_t      free_index;

  always_comb
    for (int b = 0; b < BLOCKS; b++)
      free_blocks[b] = !block_tags[b].alloc;

  rrs_msgunit_pick #(.N(BLOCKS)) free_pick (
    .request (free_blocks), .start ('0), .found (free_found), .index (free_index)
  );

  always_comb begin
    i_pool_mid = i_op.mid - mid_t'(DIRECT);
    i_qsel  = 1'b0;
    i_qacc  = 1'b1;
    i_dacc  = 1'b0;
    i_pacc  = 1'b0;
    i_bread = 1'b0;
    i_bhit  = i_cam && cam_hit;
    i_bref  = cam_block;
    i_daddr = {i_op.qp, i_entry};
    i_paddr = {cam_block, i_entry};
    case (i_op.kind)
      OP_PACKET: begin
        i_dacc = 1'b1;
        i_pacc = cam_hit || (i_op.claim && !i_op.counted);
        if (!cam_hit) begin
          i_bref  = free_index;
          i_paddr = {free_index, i_entry};
        end
      end
      OP_XPF: begin
        i_dacc = 1'b1;
        i_pacc = cam_hit;
      end
      OP_TRY, OP_SCAN, OP_LOST: begin
        i_dacc  = 1'b1;
        i_pacc  = cam_hit;
        i_bread = 1'b1;
      end
      OP_FETCH: i_bread = 1'b1;
      OP_OUTCOME: begin
        i_bread = 1'b1;
        if (i_op.mid < mid_t'(DIRECT)) begin
          i_dacc  = 1'b1;
        end else begin
          i_pacc  = 1'b1;
          i_bhit  = 1'b1;
          i_bref  = (i_pool_mid[11:3] < 9'(BLOCKS)) ? block_t'(i_pool_mid[11:3]) : '0;
          i_paddr = i_pool_mid[8:0];
        end
      end
      OP_FILL: begin
        if (fill_req.direct[i_entry]) begin
          i_dacc = 1'b1;
        end else begin
          i_pacc  = 1'b1;
          i_bhit  = 1'b1;
          i_bref  = fill_req.block;
          i_paddr = {fill_req.block, i_entry};
        end
      end
      OP_DADDR, OP_ENABLE: i_qsel = 1'b1;
      OP_REG: begin
        i_qacc = 1'b0;
        if (i_op.aux[15:13] == 3'b100) begin
          i_qacc  = (i_op.aux[4:2] != 3'd0) && (i_op.aux[4:2] != 3'd7);
          i_qsel  = (i_op.aux[4:2] >= 3'd1) && (i_op.aux[4:2] <= 3'd3) && !i_op.code[1];
          i_bread = (i_op.aux[4:2] == 3'd7);
        end else if (i_op.aux[15:10] == 6'b101001) begin
          i_qacc = 1'b1;
        end
      end
      default: ;
    endcase
    if (!i_issue) begin
      i_qacc  = 1'b0;
      i_dacc  = 1'b0;
      i_pacc  = 1'b0;
      i_bread = 1'b0;
    end
    i_qaddr = {i_op.qp, i_qsel};
  end

  // a read of a word that its memory writes this cycle is skipped, because
  // that write reaches the operation through the forwarding path
  assign q_re    = i_qacc && !(h1_q_we && h1_q_addr == i_qaddr);
  assign q_raddr = i_qaddr;
  assign d_re    = i_dacc && !(h1_d_we && h1_d_addr == i_daddr);
  assign d_raddr = i_daddr;

  // the pool compare takes the block from the lookup's match vector, so it
  // runs beside the index encoder rather than after it
  logic [BLOCKS-1:0] x_pblock, h1_pblock;
  logic [5:0]  i_pblock_other;
  logic        i_pblock_same;

  always_comb begin
    case (i_op.kind)
      OP_PACKET:  i_pblock_other = free_index;
      OP_OUTCOME: i_pblock_other = i_pool_mid[8:3];
      OP_FILL:    i_pblock_other = fill_req.block;
      default:    i_pblock_other = '0;
    endcase
    i_pblock_same = (i_cam && cam_hit) ? |(cam_match & h1_pblock) : i_pblock_other == h1_p_addr[8:3];
  end

  always_ff @(posedge clk)
    h1_pblock <= x_pblock;

  assign p_re    = i_pacc && !(h1_p_we && h1_p_addr[2:0] == i_entry && i_pblock_same);

  // the pool read address ors the block of the lookup with those of the
  // other kinds, each zero unless its kind issues, so no choice waits for
  // the lookup. it differs from i_paddr only where nothing is read
  logic [5:0] i_pool_block;

  assign i_pool_block = cam_block | (free_index & {6{i_op.kind == OP_PACKET && !cam_hit}})
                      | (i_pool_mid[8:3] & {6{i_op.kind == OP_OUTCOME}})
                      | (fill_req.block & {6{i_op.kind == OP_FILL}});
  assign p_raddr = {i_pool_block, i_entry};

  // every operation reads the note word of the msn it names, in the window
  // of its qp or else in the one that it would take. the word written in
  // this cycle comes from forwarding instead. a window taken after the read
  // was empty, so execute then uses only what forwarding brings
  logic [NOTE_WINDOWS-1:0] i_mine;

  always_comb begin
    for (int w = 0; w < NOTE_WINDOWS; w++)
      i_mine[w] = note_owned[w] && note_owner[w] == i_op.qp;
    i_nwin = first_window(i_mine != '0 ? i_mine : note_claimable);
  end

  assign i_nkey  = (i_op.kind == OP_SCAN) ? i_op.aux[NOTE_BITS-1:0] : i_op.msn[NOTE_BITS-1:0];
  assign n_raddr = {i_nwin, i_nkey};
  assign n_re    = i_issue && !(h1_n_we && h1_n_addr == n_raddr);

  always_ff @(posedge clk) begin
    s_naddr <= i_nkey;
    s_nwin  <= i_nwin;
    x_nwin  <= s_nwin;
    x_nraw  <= n_rdata;
    x_n_win1 <= n_waddr[NOTE_BITS +: WIN_BITS];
    x_n_win2 <= h1_n_addr[NOTE_BITS +: WIN_BITS];
    x_n_win3 <= h2_n_addr[NOTE_BITS +: WIN_BITS];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_n_we  <= 1'b0;
      h2_n_we  <= 1'b0;
      x_n_sel1 <= 1'b0;
      x_n_sel2 <= 1'b0;
      x_n_sel3 <= 1'b0;
    end else begin
      h1_n_we  <= n_we;
      h2_n_we  <= h1_n_we;
      x_n_sel1 <= n_we && n_waddr[NOTE_BITS-1:0] == s_naddr;
      x_n_sel2 <= h1_n_we && h1_n_addr[NOTE_BITS-1:0] == s_naddr;
      x_n_sel3 <= h2_n_we && h2_n_addr[NOTE_BITS-1:0] == s_naddr;
    end
  end

  always_ff @(posedge clk) begin
    h1_n_addr <= n_waddr;
    h2_n_addr <= h1_n_addr;
    h1_n_data <= n_wdata;
    h2_n_data <= h1_n_data;
    h3_n_data <= h2_n_data;
  end

  // base streams

  logic [1:0] base_last, base_pick;
  logic       base_any, base_take, base_slot;

  always_comb begin
    base_pick = base_last;
    base_any  = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      logic [1:0] bank;
      bank = base_last + 2'(step);
      if (!base_any && base_valid[bank]) begin
        base_pick = bank;
        base_any  = 1'b1;
      end
    end
  end

  logic x_b_we;
  psn_t x_b_wdata;

  assign base_take = rst_n && base_any && !x_b_we && !reg_pending && base_slot;

  always_comb begin
    base_ready = '0;
    if (base_take)
      base_ready[base_pick] = 1'b1;
  end

  assign b_we    = base_take || x_b_we;
  assign b_waddr = x_b_we ? x_op.qp : base_qp[base_pick];
  assign b_wdata = x_b_we ? x_b_wdata : base_psn[base_pick];
  assign b_re    = i_bread && !(b_we && b_waddr == i_op.qp);
  assign b_raddr = i_op.qp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_last  <= '0;
      base_last <= '0;
    end else begin
      if (i_issue && i_source == SRC_ACC)
        acc_last <= acc_pick;
      if (base_take)
        base_last <= base_pick;
    end
  end

  // pipeline advance

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      x_valid <= 1'b0;
      s_op    <= '0;
      x_op    <= '0;
      s_data  <= '0;
      x_data  <= '0;
      s_req   <= '0;
      x_req   <= '0;
      s_excl  <= 1'b0;
      x_excl  <= 1'b0;
      s_qaddr <= '0;
      x_qaddr <= '0;
      s_daddr <= '0;
      x_daddr <= '0;
      s_paddr <= '0;
      x_paddr <= '0;
      x_pblock <= '0;
      s_qacc  <= 1'b0;
      x_qacc  <= 1'b0;
      s_dacc  <= 1'b0;
      x_dacc  <= 1'b0;
      s_pacc  <= 1'b0;
      x_pacc  <= 1'b0;
      s_bhit  <= 1'b0;
      x_bhit  <= 1'b0;
      s_bref  <= '0;
      x_bref  <= '0;
      x_victim <= 1'b0;
      s_bread <= 1'b0;
      x_b_ok  <= 1'b0;
      x_b     <= '0;
      s_may_cr  <= 1'b0;
      x_may_cr  <= 1'b0;
      s_may_hq  <= 1'b0;
      x_may_hq  <= 1'b0;
      s_may_xpf <= 1'b0;
      x_may_xpf <= 1'b0;
      s_may_fo  <= 1'b0;
      x_may_fo  <= 1'b0;
    end else begin
      s_valid <= i_issue;
      s_op    <= i_op;
      s_data  <= (i_source == SRC_FILL) ? bt_head.data[52:0] : 53'(reg_wdata);
      s_req   <= '{group: fill_req.group, direct: fill_req.direct, gen: fill_req.gen,
                   pooled: (fill_req.kept & ~fill_req.direct) != '0, block: fill_req.block};
      s_excl  <= i_issue && i_excl;
      s_qaddr <= i_qaddr;
      s_daddr <= i_daddr;
      s_paddr <= i_paddr;
      s_qacc  <= i_qacc;
      s_dacc  <= i_dacc;
      s_pacc  <= i_pacc;
      s_bhit  <= i_bhit;
      s_bref  <= i_bref;
      s_bread <= b_re;
      s_may_cr  <= cr_ok;
      s_may_hq  <= hq_ok;
      s_may_xpf <= pf_ok;
      s_may_fo  <= fo_ok;

      x_valid <= s_valid;
      x_op    <= s_op;
      x_data  <= s_data;
      x_req   <= s_req;
      x_excl  <= s_excl;
      x_qaddr <= s_qaddr;
      x_daddr <= s_daddr;
      x_paddr <= s_paddr;
      x_pblock <= BLOCKS'(1) << s_paddr[8:3];
      x_qacc  <= s_qacc;
      x_dacc  <= s_dacc;
      x_pacc  <= s_pacc;
      x_bhit  <= s_bhit;
      x_bref  <= (s_op.kind == OP_FETCH && !s_bhit) ? s_victim : s_bref;
      x_victim <= s_op.kind == OP_FETCH && !s_bhit && victim_found;
      x_b_ok  <= s_bread;
      x_b     <= b_rdata;
      x_may_cr  <= s_may_cr;
      x_may_hq  <= s_may_hq;
      x_may_xpf <= s_may_xpf;
      x_may_fo  <= s_may_fo;
    end
  end

  // forwarding of the three most recent writes of each memory

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_q_we <= 1'b0;
      h1_d_we <= 1'b0;
      h1_p_we <= 1'b0;
      h2_q_we <= 1'b0;
      h2_d_we <= 1'b0;
      h2_p_we <= 1'b0;
    end else begin
      h1_q_we <= q_we;
      h1_d_we <= d_we;
      h1_p_we <= p_we;
      h2_q_we <= h1_q_we;
      h2_d_we <= h1_d_we;
      h2_p_we <= h1_p_we;
    end
  end

  always_ff @(posedge clk) begin
    h1_q_addr <= x_qaddr;
    h2_q_addr <= h1_q_addr;
    h1_q_data <= q_wdata;
    h2_q_data <= h1_q_data;
    h3_q_data <= h2_q_data;
    h1_d_addr <= x_daddr;
    h2_d_addr <= h1_d_addr;
    h1_d_data <= d_wdata;
    h2_d_data <= h1_d_data;
    h3_d_data <= h2_d_data;
    h1_p_addr <= x_paddr;
    h2_p_addr <= h1_p_addr;
    h1_p_data <= p_wdata;
    h2_p_data <= h1_p_data;
    h3_p_data <= h2_p_data;
  end

  // the forwarding choice is made while the operation is in S: the write
  // in execute now arrives as h1, h1 now as h2 and h2 now as h3
  logic         x_q_sel1, x_q_sel2, x_q_sel3, x_d_sel1, x_d_sel2, x_d_sel3;
  logic         x_p_sel1, x_p_sel2, x_p_sel3, x_qvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q_sel1 <= 1'b0;
      x_q_sel2 <= 1'b0;
      x_q_sel3 <= 1'b0;
      x_d_sel1 <= 1'b0;
      x_d_sel2 <= 1'b0;
      x_d_sel3 <= 1'b0;
      x_p_sel1 <= 1'b0;
      x_p_sel2 <= 1'b0;
      x_p_sel3 <= 1'b0;
      x_qvalid <= 1'b0;
    end else begin
      x_q_sel1 <= x_valid && x_qacc && x_qaddr == s_qaddr;
      x_q_sel2 <= h1_q_we && h1_q_addr == s_qaddr;
      x_q_sel3 <= h2_q_we && h2_q_addr == s_qaddr;
      x_d_sel1 <= x_valid && x_dacc && x_daddr == s_daddr;
      x_d_sel2 <= h1_d_we && h1_d_addr == s_daddr;
      x_d_sel3 <= h2_d_we && h2_d_addr == s_daddr;
      x_p_sel1 <= x_valid && x_pacc && x_paddr == s_paddr;
      x_p_sel2 <= h1_p_we && h1_p_addr == s_paddr;
      x_p_sel3 <= h2_p_we && h2_p_addr == s_paddr;
      x_qvalid <= s_qaddr[0] ? written_s[0] : written_s[1];
    end
  end

  logic [127:0] q_word, d_word, p_word;
  logic         q_fwd, d_fwd, p_fwd;

  always_comb begin
    q_fwd = x_q_sel1 || x_q_sel2 || x_q_sel3;
    if (x_q_sel1)
      q_word = h1_q_data;
    else if (x_q_sel2)
      q_word = h2_q_data;
    else if (x_q_sel3)
      q_word = h3_q_data;
    else if (!x_qvalid)
      q_word = x_qaddr[0] ? 128'd0 : STATE_RESET;
    else
      q_word = q_rdata;

    d_fwd  = x_d_sel1 || x_d_sel2 || x_d_sel3;
    d_word = x_d_sel1 ? h1_d_data : x_d_sel2 ? h2_d_data : x_d_sel3 ? h3_d_data : d_rdata;

    p_fwd  = x_p_sel1 || x_p_sel2 || x_p_sel3;
    p_word = x_p_sel1 ? h1_p_data : x_p_sel2 ? h2_p_data : x_p_sel3 ? h3_p_data : p_rdata;
  end

  // execute

  qstate_t  st, st_n;
  qconfig_t cf, cf_n;
  logic [2:0] cf_we;
  slot_t    dw, pw, dw_n, pw_n;
  block_entry_t blk, blk_n, blk_left;
  logic     blk_empty, blk_idle_n;
  logic     blk_we, blk_clear_newest, blk_free_qp;

  // newest and owner waiting are written only where they change, so the
  // execute stage never reads them
  logic     blk_newest_we, blk_fresh;
  block_t   blk_index;

  logic     c_write;
  logic     mark_try, mark_fetch, mark_starved, clear_hold, mark_enabled, clear_enabled;
  logic     mark_enable_req, flip_gen, clear_error, victim_taken;
  logic     mark_reclaimed, clear_reclaimed, pool_barred;
  logic     mark_quiet, clear_quiet;
  logic     room_freed;
  logic     tag_take;
  tag_t     tag_index;
  logic     tag_found;

  logic [7:0]  inc_length, inc_wait, inc_requests, inc_reclaims, inc_corrected,
               inc_uncorrectable, inc_unknown, inc_orphans;

  logic        rb_ack_n, rb_err_n;
  logic [31:0] rb_rdata_n;
  logic        reg_write_block;
  logic [12:0] reg_offset;
  logic [1:0]  inject_d_n, inject_p_n, inject_q_n;

  assign reg_offset = x_op.aux[12:0];

  logic [BLOCKS-1:0] victims, victims_s;
  logic        victim_ok;
  block_t      victim_index;

  rrs_msgunit_pick #(.N(BLOCKS)) victim_pick (
    .request (victims_s), .start ('0), .found (victim_found), .index (victim_index)
  );

  // tags go out in order after a reset and are then reused in the order of
  // their release
  logic [TAG_BITS:0] tag_fresh;
  logic       tag_reuse, tag_free_valid;
  tag_t       tag_free_head;

  rrs_fifo_sync #(.WIDTH(TAG_BITS), .DEPTH(TAGS), .RAM_DEPTH(2 * TAGS)) tag_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (tag_release), .in_ready (), .in_data (tag_release_index),
    .out_valid (tag_free_valid), .out_ready (tag_take && tag_reuse), .out_data (tag_free_head), .count ()
  );

  assign tag_reuse = tag_fresh == (TAG_BITS+1)'(TAGS);
  assign tag_found = !tag_reuse || tag_free_valid;
  assign tag_index = tag_reuse ? tag_free_head : tag_t'(tag_fresh);

  logic [BLOCKS-1:0] owned_by_s, owned_by_x;
  qp_t               victim_owner;
  logic [12:0]       victim_group;
  logic [7:0]        victim_kept;

  // a fetch picks its victim in S, away from blocks of its own qp, and
  // reads it in execute through the block port of its missed lookup.
  // execute takes it only if the pick found one, and checks again that it
  // is not busy, because the operation ahead may have changed it
  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      victims[b]     = block_tags[b].alloc && block_tags[b].newest && !block_tags[b].owner_waiting
                    && block_tags[b].idle;
      victims_s[b]   = victims[b] && !owned_by_s[b];
    end
  end

  assign s_victim  = victim_index;
  assign victim_ok = x_victim && victims[x_bref] && !(s_valid && s_bhit && s_bref == x_bref);

  // the owner compare of the lookup travels with the operation. a block
  // that changes hands meanwhile is compared again with its new owner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_by_s <= '1;
      owned_by_x <= '1;
    end else begin
      for (int b = 0; b < BLOCKS; b++) begin
        if (blk_we && blk_index == block_t'(b)) begin
          owned_by_s[b] <= blk_n.owner == i_op.qp;
          owned_by_x[b] <= blk_n.owner == s_op.qp;
        end else begin
          owned_by_s[b] <= owner_match[b];
          owned_by_x[b] <= owned_by_s[b];
        end
      end
    end
  end

  assign victim_owner = block_words[x_bref].owner;
  assign victim_group = block_words[x_bref].group;
  assign victim_kept  = block_words[x_bref].kept;

  // completion figures of a slot word, worked out for the direct and the
  // pool word side by side so that the adders do not wait for the locate
  typedef struct packed {
    logic        started;
    logic        passed;
    logic        balanced;
    logic        last_outcome;
  } figure_t;

  // the last psn is below the base when the base lies 0 to 2^23 - 2 past
  // the end psn. that gap takes one carry chain after a carry-save step,
  // base + ~first + ~packets + 2, with the two ones in the free low carry
  // bit and in the subtraction
  function automatic figure_t figure_of(input logic started, input psn_t first, input logic [10:0] packets,
                                        input logic [10:0] outcomes, input logic [10:0] received,
                                        input psn_t base, input logic base_ok);
    figure_t f;
    psn_t    gap, not_first, not_count, partial, carries;
    f.started  = started;
    not_first  = ~first;
    not_count  = ~psn_t'(packets);
    partial    = base ^ not_first ^ not_count;
    carries    = {(base[22:0] & not_first[22:0]) | (base[22:0] & not_count[22:0])
                  | (not_first[22:0] & not_count[22:0]), 1'b1};
    gap        = partial - ~carries;
    f.passed   = base_ok && !gap[23] && gap[22:0] != '1;
    f.balanced = outcomes == received;
    f.last_outcome = {1'b0, outcomes} + 12'd1 == {1'b0, received};
    return f;
  endfunction

  // completion attempt inputs, shared by outcome, try and hole answers
  logic        attempt, retire, out_head, out_done, a_pool;
  loc_t        a_loc;
  logic [2:0]  a_entry;
  slot_t       a_word;
  figure_t     a_figure, dw_figure, pw_figure, note_figure;
  slot_t       note_word;
  logic        note_head;
  logic        a_pending;

  // shared functions
  logic [10:0] n_pkts;
  psn_t        end_psn;
  logic        ready, floor_block, floor_clear, orphan_here, a_valid, a_started;
  logic [10:0] holes;
  logic [7:0]  status;
  psn_t        missing;
  record_t     record;

  // located slot for the message named by loc_msn
  msn_t        loc_msn;
  logic [2:0]  loc_e;
  logic        in_window, pool_match, pool_ok, block_exists, claim, claim_fresh, claim_shut;
  msn_t        note_key;
  logic        note_mine, note_near, note_hit, note_room, note_first_choice;
  note_t       note_in;
  psn_t        note_first, scan_first, note_offset;
  logic [11:0] note_ahead;
  logic [20:0] pk_length;
  loc_t        loc;
  slot_t       slot_in;
  logic        slot_pool, slot_valid, slot_write;
  logic        loc_valid, loc_kept;

  function automatic logic [15:0] sat16(input psn_t v);
    return (v[23:16] != 0) ? 16'hffff : v[15:0];
  endfunction

  function automatic logic [3:0] first_set8(input logic [7:0] v);
    logic [3:0] r;
    r = 4'd8;
    for (int i = 7; i >= 0; i--)
      if (v[i])
        r = 4'(i);
    return r;
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] v);
    logic [3:0] r;
    r = '0;
    for (int i = 0; i < 8; i++)
      r = r + 4'(v[i]);
    return r;
  endfunction

  // entries of a group that the producer has posted, and that lie in the
  // direct window. both masks share one subtraction across the eight
  // entries: an entry only moves the low three bits or borrows from the rest
  function automatic logic [7:0] posted_mask(input msn_t producer, input logic [12:0] group,
                                             input logic [3:0] log2);
    logic [7:0]  r;
    msn_t        base, limit;
    logic [12:0] high_same, high_borrow;
    logic [2:0]  low;
    logic        same_ok, borrow_ok;
    base        = producer + ~{group, 3'd0};
    limit       = 16'hffff << log2;
    high_same   = base[15:3];
    high_borrow = base[15:3] - 13'd1;
    same_ok     = (high_same & limit[15:3]) == '0;
    borrow_ok   = (high_borrow & limit[15:3]) == '0;
    for (int e = 0; e < 8; e++) begin
      low  = base[2:0] - 3'(e);
      r[e] = ((base[2:0] >= 3'(e)) ? same_ok : borrow_ok) && (low & limit[2:0]) == '0;
    end
    return r;
  endfunction

  function automatic logic [7:0] window_mask(input logic [12:0] group, input msn_t next);
    logic [7:0] r;
    msn_t       base;
    base = {group, 3'd0} - next;
    for (int e = 0; e < 8; e++)
      r[e] = ({1'b0, base[2:0]} + 4'(e) < 4'd8) ? (base[15:3] == '0) : (base[15:3] == '1);
    return r;
  endfunction

  // a record started by a packet, or by the note of its message
  function automatic slot_t start_record(input slot_t w, input psn_t first, input logic [20:0] length,
                                         input logic [10:0] seed, input logic noted);
    slot_t r;
    r = w;
    r.started      = 1'b1;
    r.first        = first;
    r.received     = seed;
    r.outcomes     = seed;
    r.discarded    = seed;
    r.fault        = 1'b0;
    r.data_error   = 1'b0;
    r.wait_loss    = noted;
    r.length_error = w.present && (length > w.lencap);
    r.lencap       = length;
    r.packets      = packets_of(length);
    return r;
  endfunction

  // per-operation working values
  slot_t       slot_word;
  logic [10:0] received_next, outcomes_next, discarded_next, note_seed;
  psn_t        pk_first, ls_gap;
  msn_t        pk_u_old, pk_u_new, sc_following, fl_msn, fl_u, fl_bound;
  logic [6:0]  fl_limit;
  logic        owe_xpf;
  logic        pk_advance, pk_expire, pk_dropped, out_pool, out_live, ls_pending, fe_stopped, fe_waiting, fe_held;
  logic        fl_ok, fl_done, rg_we, rg_locked;
  logic [15:0] pk_age, ls_holes;
  logic [2:0]  out_entry, fl_entry;
  logic [7:0]  fe_posted, fe_window;
  logic [31:0] fl_va, rg_wdata;
  logic [20:0] fl_capacity;

  // fetch plan
  logic [7:0]  plan_kept, plan_direct, plan_pool;
  logic [3:0]  plan_stop;
  logic        plan_room_short, plan_end;
  logic        use_free, use_victim, block_room;
  logic [12:0] plan_group;
  logic [11:0] ring_group;

  always_comb begin
    st   = qstate_t'(q_word);
    cf   = qconfig_t'(q_word[$bits(qconfig_t)-1:0]);
    st_n = st;
    cf_we = '0;
    dw   = slot_t'(d_word);
    pw   = slot_t'(p_word);
    dw_figure = figure_of(dw.started, dw.first, dw.packets, dw.outcomes, dw.received, x_b, x_b_ok);
    pw_figure = figure_of(pw.started, pw.first, pw.packets, pw.outcomes, pw.received, x_b, x_b_ok);
    dw_n = dw;
    pw_n = pw;
    blk  = '{alloc: block_tags[x_bref].alloc, owner: block_words[x_bref].owner,
             group: block_words[x_bref].group, newest: 1'b0, owner_waiting: 1'b0,
             kept: block_words[x_bref].kept, wvalid: block_words[x_bref].wvalid,
             started: block_words[x_bref].started, present: block_words[x_bref].present};
    blk_n = blk;
    blk_we = 1'b0;
    blk_newest_we = 1'b0;
    blk_fresh = 1'b0;
    blk_index = x_bref;
    blk_clear_newest = 1'b0;
    blk_free_qp = 1'b0;

    c_write = 1'b0;
    mark_try = 1'b0;
    mark_fetch = 1'b0;
    mark_starved = 1'b0;
    clear_hold = 1'b0;
    mark_enabled = 1'b0;
    clear_enabled = 1'b0;
    mark_enable_req = 1'b0;
    mark_quiet = 1'b0;
    clear_quiet = 1'b0;
    flip_gen = 1'b0;
    clear_error = 1'b0;
    victim_taken = 1'b0;
    mark_reclaimed = 1'b0;
    clear_reclaimed = 1'b0;
    pool_barred = 1'b0;
    room_freed = 1'b0;
    tag_take = 1'b0;

    x_b_we = 1'b0;
    x_b_wdata = x_op.psn;
    t_we = 1'b0;
    t_waddr = tag_index;

    fo_in_valid = 1'b0;
    fo_in = '0;
    fo_in.qp     = x_op.qp;
    fo_in.msn    = st.next;
    fo_in.psn    = x_op.psn;
    fo_in.single = x_op.single;
    xq_in_valid = 1'b0;
    pl_in_valid = 1'b0;
    xj_in_valid = 1'b0;
    fr_in_valid = 1'b0;
    fr_in = x_op.pkt.pkt;
    pf_in_valid = 1'b0;
    hq_in_valid = 1'b0;
    cr_in_valid = 1'b0;
    dq_in_valid = 1'b0;
    we_valid = 1'b0;
    we_data = '0;
    we_data.qp  = x_op.qp;
    we_data.pkt = x_op.pkt.pkt;
    we_data.t0  = x_op.t0;
    we_data.group = x_op.msn[9:3];
    we_data.walked = x_op.waited && !x_op.expire;

    inc_length = '0;
    inc_wait = '0;
    inc_requests = '0;
    inc_reclaims = '0;
    inc_unknown = '0;
    inc_orphans = '0;

    rb_ack_n = 1'b0;
    rb_err_n = 1'b0;
    rb_rdata_n = '0;
    reg_write_block = 1'b0;
    inject_d_n = '0;
    inject_p_n = '0;
    inject_q_n = '0;

    attempt = 1'b0;
    retire  = 1'b0;

    orphan_here = qp_orphans || orphan_pending;
    // the floor is dropped when a floor walk is asked for, and every packet
    // that parks without a record from then on lowers it again. the walk's
    // marker then holds it at or below the packets the walk left. the head
    // waits meanwhile
    floor_block = st.floor_wait || (st.floor_valid && orphan_here && msn_ge(st.next, st.floor));
    // the search for lost messages may pass a message only while it lies
    // below the floor, the lowest msn that a packet parked without a record
    // can have. it starts, and declares the head lost, while the head lies
    // below it
    floor_clear = st.floor_valid && !st.floor_wait && msn_ge(st.floor, st.next + 16'd1);

    // locate the slot of the message this operation names
    loc_msn      = (x_op.kind == OP_SCAN) ? x_op.aux : x_op.msn;
    loc_e        = loc_msn[2:0];
    in_window    = (loc_msn - st.next) < 16'd8;
    block_exists = x_bhit && blk.alloc && blk.owner == x_op.qp && blk.group == loc_msn[15:3];
    pool_match   = block_exists && (blk.kept[loc_e] || blk.wvalid[loc_e]);

    // the note of the message that the operation names. a message with a
    // started record has none, so an outcome needs no look
    for (int w = 0; w < NOTE_WINDOWS; w++)
      x_mine[w] = note_owned[w] && note_owner[w] == x_op.qp;
    note_mine  = x_mine != '0;
    note_free  = note_claimable != '0;
    x_free_win = first_window(note_claimable);
    x_win      = note_mine ? first_window(x_mine) : x_free_win;
    note_in    = (x_n_sel1 && x_n_win1 == x_win) ? h1_n_data
               : (x_n_sel2 && x_n_win2 == x_win) ? h2_n_data
               : (x_n_sel3 && x_n_win3 == x_win) ? h3_n_data
               : (x_nwin == x_win) ? x_nraw : '0;
    note_key   = loc_msn;
    note_near  = (note_key - st.next) < 16'(NOTE_DEPTH);
    note_hit   = note_mine && note_near && note_in.count != '0
              && (x_op.kind == OP_PACKET || x_op.kind == OP_SCAN || x_op.kind == OP_LOST || x_op.kind == OP_TRY
                  || x_op.kind == OP_FILL);
    note_ahead = note_in.first - st.due_psn[11:0];
    note_first = st.due_psn + psn_t'(note_ahead);

    // a replayed packet past its limit is lost even if its descriptor
    // has just arrived. one that can take a note of a window that its qp
    // owns already takes it ahead of a pool entry, which other qps may need
    pk_first    = x_op.pkt.psn - psn_t'(x_op.pkt.index);
    pk_length   = x_op.pkt.length;
    pk_age      = now_us - x_op.t0;
    pk_expire   = x_op.expire || (x_op.waited && pk_age >= {9'd0, wait_limit});
    note_offset = pk_first - st.due_psn;
    note_room   = (note_mine || note_free) && note_near
               && note_offset < psn_t'(NOTE_SPAN) && !(note_hit && note_in.count == '1);
    note_first_choice = pk_expire && note_mine && note_room;

    // a packet of a message without a slot that ageing or a walk hands back
    // expired, or that a floor walk hands back, takes a pool entry for its
    // record alone, in the block of its group or in a free block. its msn
    // must lie where the blocks of the qp can lie, so that the low group
    // bits still name one block
    claim_fresh = !x_bhit && !blk.alloc;
    claim = x_op.kind == OP_PACKET && x_op.claim && !x_op.counted && !pool_match && !in_window
         && (loc_msn - st.next) < 16'(DESC_SLOTS + DESC_POOL) && (block_exists || claim_fresh)
         && !note_first_choice;
    pool_ok = pool_match || claim;

    // no entry can be had: the msn lies too far ahead, another block of the
    // qp holds its low group bits, or no block is free. a lookup that only
    // lost its free block to the operation ahead tries again instead
    claim_shut = (loc_msn - st.next) >= 16'(DESC_SLOTS + DESC_POOL)
              || (x_bhit && blk.alloc && blk.owner == x_op.qp && blk.group != loc_msn[15:3])
              || (!x_bhit && !free_found);

    if (pool_ok)
      loc = LOC_POOL;
    else if (in_window)
      loc = LOC_DIRECT;
    else
      loc = LOC_NONE;
    loc_valid = (loc == LOC_POOL) ? (block_exists && blk.wvalid[loc_e])
              : (loc == LOC_DIRECT) ? st.dvalid[loc_e] : 1'b0;
    loc_kept  = (loc == LOC_POOL) || ((loc == LOC_DIRECT) && st.dkept[loc_e]);

    // the slot word that the operation reads and may write back
    case (x_op.kind)
      OP_OUTCOME: begin
        slot_pool  = x_op.mid >= mid_t'(DIRECT);
        slot_valid = 1'b1;
      end
      OP_FILL: begin
        slot_pool  = !x_req.direct[x_op.aux[2:0]];
        slot_valid = slot_pool ? blk.wvalid[x_op.aux[2:0]] : st.dvalid[x_op.aux[2:0]];
      end
      default: begin
        slot_pool  = loc == LOC_POOL;
        slot_valid = loc_valid;
      end
    endcase
    slot_in    = slot_valid ? (slot_pool ? pw : dw) : '0;
    slot_word  = slot_in;
    slot_write = 1'b0;
    // a record that a packet starts takes in the note of its message
    note_seed      = (note_hit && !slot_in.started) ? 11'(note_in.count) : 11'd0;
    received_next  = sat_inc(slot_in.started ? slot_in.received : note_seed);
    outcomes_next  = sat_inc(slot_in.started ? slot_in.outcomes : note_seed);
    discarded_next = sat_inc(slot_in.started ? slot_in.discarded : note_seed);
    ls_gap   = x_op.psn - st.due_psn;
    ls_holes = (x_op.single && !ls_gap[23]) ? sat16(ls_gap) : 16'd0;
    pk_u_old = '0;
    scan_first = '0;
    pk_u_new = loc_msn + 16'd1;
    xq_in    = {1'b0, x_op.qp, pk_u_new};
    sc_following = '0;
    fl_msn = '0;
    fl_u = '0;
    fl_bound = '0;
    fl_limit = '0;
    fl_done  = 1'b0;
    owe_xpf  = 1'b0;
    pk_advance = 1'b0;
    pk_dropped = 1'b0;
    note_write = 1'b0;
    note_done  = 1'b0;
    out_pool = 1'b0;
    out_live = 1'b0;
    out_head = 1'b0;
    ls_pending = 1'b0;
    fe_stopped = 1'b0;
    fe_waiting = 1'b0;
    fe_held = 1'b0;
    fl_ok = 1'b0;
    rg_we = 1'b0;
    rg_locked = 1'b0;
    out_entry = '0;
    fl_entry = '0;
    fe_posted = '0;
    fe_window = '0;
    fl_va = '0;
    rg_wdata = '0;
    fl_capacity = '0;

    plan_kept = '0;
    plan_direct = '0;
    plan_pool = '0;
    plan_stop = 4'd8;
    plan_room_short = 1'b0;
    plan_end = 1'b0;
    use_free = 1'b0;
    use_victim = 1'b0;
    block_room = 1'b0;
    plan_group = st.fetch[15:3];
    ring_group = '0;

    // queue words, meaningful only where their queue is pushed
    xj_in.pkt = x_op.pkt.pkt;
    xj_in.mid = (loc == LOC_POOL) ? mid_t'(DIRECT) + mid_t'({x_bref, loc_e}) : mid_t'({x_op.qp, loc_e});
    xj_in.qp  = x_op.qp;
    xj_in.dir = pd_base[st.pd];
    xj_in.va  = slot_in.va + {12'd0, x_op.pkt.index, 10'd0};
    xj_in.len = x_op.pkt.seglen;
    xj_in.t0  = x_op.t0;
    pf_in.qp  = x_op.qp;
    pf_in.dir = pd_base[st.pd];
    pf_in.vpn = (x_op.kind == OP_FILL) ? x_data[31:12] : slot_in.va[31:12];
    dq_in.qp    = x_op.qp;
    dq_in.group = x_op.aux[11:0];
    dq_in.line  = cf.ring_base + 21'(x_op.aux[11:0]);
    dq_in.tag   = x_op.tag;

    case (x_op.kind)

      OP_PACKET: begin
        if (!msn_ge(loc_msn, st.next)) begin
          // a message that has completed already cannot take packets
          fr_in_valid = 1'b1;
        end else if (loc != LOC_NONE) begin
          if (!slot_word.started) begin
            slot_word = start_record(slot_word, pk_first, pk_length, note_seed, note_hit);
            note_done = note_hit;
          end
          if (!x_op.counted)
            slot_word.received = received_next;
          if (pk_expire) begin
            slot_word.outcomes  = outcomes_next;
            slot_word.discarded = discarded_next;
            slot_word.wait_loss = 1'b1;
            fr_in_valid = 1'b1;
            inc_wait    = 8'd1;
            mark_try = 1'b1;
          end else if (slot_word.present && slot_word.length_error) begin
            slot_word.outcomes  = outcomes_next;
            slot_word.discarded = discarded_next;
            fr_in_valid = 1'b1;
            inc_length  = 8'd1;
            mark_try = 1'b1;
          end else if (slot_word.present && x_op.pkt.length == 21'd0) begin
            slot_word.outcomes  = outcomes_next;
            fr_in_valid = 1'b1;
            mark_try = 1'b1;
          end else if (slot_word.present) begin
            xj_in_valid = 1'b1;
          end else begin
            // a packet whose descriptor is on its way to a pool entry waits
            // on the list of that block. a packet that a qp list handed back
            // goes back there, ahead of younger ones, so that each list stays
            // in order of arrival
            we_valid = 1'b1;
            we_data.kind     = WE_PARK;
            we_data.counted  = 1'b1;
            we_data.on_block = pool_match && blk.kept[loc_e] && (!x_op.waited || x_op.block_walked);
            we_data.block    = x_bref;
          end
          if (x_op.waited && !x_op.counted) begin
            // an orphan that found its record
            if (we_valid) begin
              we_data.orphan_done = 1'b1;
            end else begin
              we_valid = 1'b1;
              we_data.kind = WE_RESOLVED;
            end
          end
          slot_write = 1'b1;
          if (loc == LOC_POOL) begin
            if (!block_exists) begin
              blk_n = '0;
              blk_n.alloc  = 1'b1;
              blk_n.owner  = x_op.qp;
              blk_n.group  = loc_msn[15:3];
              blk_newest_we = 1'b1;
              blk_fresh     = 1'b1;
            end
            blk_we = 1'b1;
            blk_n.wvalid[loc_e]  = 1'b1;
            blk_n.started[loc_e] = 1'b1;
          end else begin
            st_n.dvalid[loc_e] = 1'b1;
          end
        end else if (pk_expire && x_op.counted) begin
          // its record is gone, so only the cells are returned
          fr_in_valid = 1'b1;
        end else if (pk_expire && x_op.claim && (claim_shut || note_first_choice) && note_room) begin
          // an expired packet that can take no pool entry leaves a note and
          // frees its cells, so that an overload cannot hold them for good.
          // a packet that finds the window owned by another qp parks again
          pk_dropped  = 1'b1;
          note_write  = 1'b1;
          fr_in_valid = 1'b1;
          inc_wait    = 8'd1;
          we_valid    = 1'b1;
          we_data.kind = WE_RESOLVED;
        end else begin
          we_valid = 1'b1;
          we_data.kind       = WE_PARK;
          we_data.counted    = 1'b0;
          we_data.orphan_new = !(x_op.waited && !x_op.counted);
          if (we_data.orphan_new)
            inc_orphans = 8'd1;
          if (!(st.floor_valid && orphan_here && msn_ge(loc_msn, st.floor))) begin
            st_n.floor = loc_msn;
            st_n.floor_valid = 1'b1;
          end
        end

        // prefetch the first page of the next two descriptors
        pk_u_old   = st.next + msn_t'(st.ahead);
        pk_advance = msn_ge(loc_msn, pk_u_old);
        if (pk_advance) begin
          st_n.ahead = ((pk_u_new - st.next) > 16'd4095) ? 12'd4095 : 12'(pk_u_new - st.next);
          xq_in_valid = 1'b1;
          if (loc_msn != pk_u_old)
            xq_in = {1'b1, x_op.qp, pk_u_new};
          else
            xq_in = {1'b0, x_op.qp, pk_u_new + 16'd1};
        end
      end

      OP_OUTCOME: begin
        out_pool  = x_op.mid >= mid_t'(DIRECT);
        out_entry = x_op.mid[2:0];
        out_live = out_pool ? (blk.alloc && blk.wvalid[out_entry] && blk.started[out_entry])
                           : (st.dvalid[out_entry] && dw.started);
        if (out_live) begin
          slot_word.outcomes = outcomes_next;
          case (x_op.code)
            3'd1: slot_word.data_error = 1'b1;
            3'd2: begin
              slot_word.fault     = 1'b1;
              slot_word.discarded = discarded_next;
            end
            3'd3: begin
              slot_word.wait_loss = 1'b1;
              slot_word.discarded = discarded_next;
            end
            3'd4: begin
              slot_word.length_error = 1'b1;
              slot_word.discarded    = discarded_next;
            end
            default: ;
          endcase
          slot_write = 1'b1;
          out_head = out_pool ? ({blk.group, out_entry} == st.next) : (out_entry == st.next[2:0]);
        end
      end

      OP_TRY: begin
        if (st.next == x_op.msn) begin
          attempt = 1'b1;
        end
        if (x_op.has_missing)
          st_n.hq_busy = 1'b0;
      end

      OP_SCAN: begin
        sc_following = (in_window || block_exists) ? loc_msn + 16'd1 : ((loc_msn | 16'd7) + 16'd1);
        if (st.next != x_op.msn) begin
          st_n.scan_busy = 1'b0;
        end else if ((loc_valid && slot_in.started) || note_hit) begin
          scan_first = (loc_valid && slot_in.started) ? slot_in.first : note_first;
          if (x_b_ok && psn_lt(scan_first, x_b)) begin
            fo_in_valid = 1'b1;
            fo_in.kind  = OP_LOST;
            fo_in.aux   = loc_msn - st.next;
            fo_in.psn   = scan_first;
            fo_in.single = (loc_msn - st.next) == 16'd1;
          end else begin
            st_n.scan_busy = 1'b0;
          end
        end else begin
          // every message that the step passes must lie below the floor
          if ((sc_following - st.next) > 16'(SCAN_LIMIT)
              || (orphan_here && !(st.floor_valid && !st.floor_wait && msn_ge(st.floor, sc_following)))) begin
            st_n.scan_busy = 1'b0;
          end else begin
            fo_in_valid = 1'b1;
            fo_in.kind  = OP_SCAN;
            fo_in.aux   = sc_following;
          end
        end
      end

      OP_LOST: begin
        ls_pending = loc_kept && !(loc_valid && slot_in.present);
        if (note_hit) begin
          // a noted head is never lost. its try takes the note in
          st_n.scan_busy = 1'b0;
          mark_try = 1'b1;
        end else if (st.next != x_op.msn || (loc_valid && slot_in.started) || (orphan_here && !floor_clear)) begin
          st_n.scan_busy = 1'b0;
          mark_try  = 1'b1;
        end else if (ls_pending || !x_may_cr) begin
          // a descriptor still on its way, or no room for the record: retry later
          st_n.scan_busy = 1'b0;
          if (!ls_pending)
            mark_try = 1'b1;
        end else begin
          retire = 1'b1;
          if (x_op.aux == 16'd1) begin
            st_n.due_psn = x_op.psn;
            st_n.scan_busy = 1'b0;
            mark_try  = 1'b1;
          end else begin
            fo_in_valid = 1'b1;
            fo_in.kind  = OP_LOST;
            fo_in.msn   = st.next + 16'd1;
            fo_in.aux   = x_op.aux - 16'd1;
          end
        end
      end

      OP_XPF: begin
        if (loc_valid && slot_in.present) begin
          pf_in_valid = 1'b1;
        end
        if (x_op.single) begin
          xq_in_valid = 1'b1;
        end
      end

      OP_FETCH: begin
        fe_waiting = qp_waiting;
        // a qp whose next message misses its first psn while later messages
        // have packets is held by a hole. it reclaims nothing, because its
        // messages keep every entry until the hole times out and its
        // expired packets take notes instead
        fe_held    = x_b_ok && !psn_lt(st.due_psn, x_b) && st.ahead > 12'd1;
        block_exists = x_bhit && blk.alloc && blk.owner == x_op.qp && blk.group == plan_group;
        use_free     = free_found;
        use_victim   = !free_found && fe_waiting && !fe_held && victim_ok;
        // a reclaimed qp keeps to its direct slots until one of its packets
        // parks. a qp that waits already is not held to that, because its
        // rewind may have come after the park
        pool_barred  = qf.reclaimed && !fe_waiting;
        block_room   = !pool_barred && (block_exists || use_free || use_victim);
        fe_stopped = 1'b0;
        fe_posted = posted_mask(st.producer, plan_group, st.log2);
        fe_window = window_mask(plan_group, st.next) & ~(block_exists ? blk.wvalid & ~blk.kept : 8'd0);
        for (int e = 0; e < 8; e++) begin
          if (e >= int'(st.fetch[2:0]) && !fe_stopped) begin
            if (!fe_posted[e]) begin
              fe_stopped = 1'b1;
              plan_stop = 4'(e);
            end else if (fe_window[e]) begin
              if (st.dkept[e]) begin
                fe_stopped = 1'b1;
                plan_stop = 4'(e);
              end else begin
                plan_kept[e]   = 1'b1;
                plan_direct[e] = 1'b1;
              end
            end else if (block_room) begin
              plan_kept[e] = 1'b1;
              plan_pool[e] = 1'b1;
            end else begin
              fe_stopped = 1'b1;
              plan_stop = 4'(e);
              plan_room_short = !pool_barred;
            end
          end
        end
        plan_end   = !fe_stopped;
        ring_group = 12'(plan_group) & ~(12'hfff << (st.log2 - 4'd3));

        if (!qf.enabled) begin
          // nothing to fetch for a disabled qp
        end else if (st.fetch != x_op.aux) begin
          mark_fetch = 1'b1;
        end else if (plan_kept == '0) begin
          if (plan_room_short)
            mark_starved = 1'b1;
        end else if (!tag_found) begin
          mark_starved = 1'b1;
        end else begin
          tag_take = 1'b1;
          t_we     = 1'b1;
          pl_in_valid = 1'b1;
          st_n.fetch  = {plan_group, 3'd0} + msn_t'(plan_stop);
          st_n.dkept  = st.dkept | plan_direct;
          c_write     = 1'b1;
          if (plan_end)
            mark_fetch = st_n.fetch != st.producer;
          else if (plan_room_short)
            mark_starved = 1'b1;
          if (plan_pool != '0) begin
            blk_we = 1'b1;
            if (block_exists) begin
              // a block that held records alone becomes the newest
              blk_n.kept = blk.kept | plan_pool;
              blk_n.newest = 1'b1;
              blk_newest_we = 1'b1;
              blk_clear_newest = 1'b1;
            end else begin
              blk_index = use_free ? free_index : x_bref;
              blk_n = '0;
              blk_n.alloc  = 1'b1;
              blk_n.owner  = x_op.qp;
              blk_n.group  = plan_group;
              blk_n.kept   = plan_pool;
              blk_n.newest = 1'b1;
              blk_n.owner_waiting = fe_waiting;
              blk_newest_we = 1'b1;
              blk_fresh = 1'b1;
              blk_clear_newest = 1'b1;
              if (use_victim) begin
                inc_reclaims = 8'(count8(victim_kept));
                fo_in_valid = 1'b1;
                fo_in.kind  = OP_REWIND;
                fo_in.qp    = victim_owner;
                // a rewind looks up the group before the victim
                fo_in.msn   = {victim_group - 13'd1, 3'd0};
                fo_in.aux   = {victim_group, 3'd0} + 16'(first_set8(victim_kept));
                victim_taken = 1'b1;
              end
            end
          end
        end
      end

      OP_DADDR: begin
        dq_in_valid = 1'b1;
        inc_requests = 8'd1;
      end

      OP_FILL: begin
        fl_entry  = x_op.aux[2:0];
        fl_va = x_data[31:0];
        fl_capacity = x_data[52:32];
        fl_msn  = x_op.msn;
        fl_u  = st.next + msn_t'(st.ahead);
        fl_ok = qf.enabled && qf.gen == x_req.gen;
        if (x_req.direct[fl_entry])
          fl_ok = fl_ok && st.dkept[fl_entry];
        else
          fl_ok = fl_ok && blk.alloc && blk.owner == x_op.qp && blk.group == x_req.group && blk.kept[fl_entry];
        if (fl_ok) begin
          slot_word.present = 1'b1;
          slot_word.va      = fl_va;
          if (slot_word.started)
            slot_word.length_error = slot_word.length_error || (slot_word.lencap > fl_capacity);
          else
            slot_word.lencap = fl_capacity;
          slot_write = 1'b1;
          if (x_req.direct[fl_entry]) begin
            st_n.dvalid[fl_entry] = 1'b1;
          end else begin
            blk_we = 1'b1;
            blk_n.wvalid[fl_entry]  = 1'b1;
            blk_n.present[fl_entry] = 1'b1;
          end
          // a try looks only at the head, and a message that becomes the
          // head later is tried by the retire before it
          mark_try = fl_msn == st.next;
          // a park still on its way to the lists is woken too, because the
          // wake queues behind it. the pool part of the group wakes its
          // block list whole
          if (x_op.single) begin
            we_data.kind     = WE_WAKE;
            we_data.group    = fl_msn[9:3] + 7'd1;
            we_data.qp_wake  = qp_listed || park_pending;
            we_data.on_block = x_req.pooled;
            we_data.block    = x_req.block;
            we_valid = we_data.qp_wake || we_data.on_block;
          end
          // a descriptor whose packets may have arrived already gets its
          // prefetch now, so that the translation is not asked for only
          // once the wake walk has handed the packets back. a fill never
          // waits for the translation cache: without room the prefetch of u
          // or u + 1 is owed by its qp, and below u the packet's own lookup
          // asks when its list hands it back. a message whose every packet
          // has its outcome, or that has a note, needs none
          fl_done = note_hit || (slot_in.started && slot_in.received == slot_in.packets
                                 && slot_in.outcomes == slot_in.received);
          if (!msn_ge(fl_msn, fl_u + 16'd2) && !fl_done) begin
            if (x_may_xpf)
              pf_in_valid = 1'b1;
            else if (msn_ge(fl_msn, fl_u))
              owe_xpf = 1'b1;
          end
        end
      end

      OP_REWIND: begin
        st_n.fetch = x_op.aux;
        c_write    = 1'b1;
        clear_hold = 1'b1;
        mark_reclaimed = 1'b1;
        if (x_bhit && blk.alloc && blk.owner == x_op.qp && blk.group == x_op.msn[15:3]) begin
          blk_we = 1'b1;
          blk_n.newest = 1'b1;
          blk_newest_we = 1'b1;
        end
      end

      OP_ENABLE: begin
        fo_in_valid = 1'b1;
        fo_in.kind  = OP_START;
        fo_in.msn   = cf.start_msn;
        fo_in.psn   = cf.start_psn;
      end

      OP_START: begin
        st_n.next        = x_op.msn;
        st_n.fetch       = x_op.msn;
        st_n.due_psn      = x_op.psn;
        st_n.ahead       = '0;
        st_n.dkept       = '0;
        st_n.dvalid      = '0;
        st_n.floor_valid = 1'b0;
        c_write          = 1'b1;
        x_b_we           = 1'b1;
        blk_free_qp      = 1'b1;
        flip_gen  = 1'b1;
        mark_enabled = 1'b1;
        mark_fetch   = 1'b1;
        clear_error   = 1'b1;
        st_n.hq_busy      = 1'b0;
        st_n.scan_busy    = 1'b0;
        st_n.floor_wait   = 1'b0;
        clear_hold    = 1'b1;
        clear_quiet   = 1'b1;
        room_freed           = 1'b1;
      end

      // a floor walk hands back the packets of the groups below its first
      // limit, which its marker carries, so the packets parked without a
      // record that it left lie at or past that group. a limit that lies
      // behind next gives next's own group, which only asks for another walk
      OP_OWED: begin
        xq_in_valid = 1'b1;
        xq_in       = {1'b1, x_op.qp, st.next + msn_t'(st.ahead)};
      end

      OP_FLOOR: begin
        fl_limit = x_op.msn[9:3] - st.next[9:3];
        fl_bound = fl_limit[6] ? {st.next[15:3], 3'd0} : {st.next[15:3] + 13'(fl_limit), 3'd0};
        st_n.floor_wait  = 1'b0;
        st_n.floor_valid = 1'b1;
        st_n.floor       = (st.floor_valid && !msn_ge(st.floor, fl_bound)) ? st.floor : fl_bound;
        mark_try   = 1'b1;
      end

      OP_REG: begin
        rg_we = x_op.code[0];
        rg_wdata = x_data[31:0];
        rg_locked = qf.enabled || qf.enable_pending;
        rb_ack_n = 1'b1;
        if (x_op.aux[15:13] == 3'b100) begin
          case (x_op.aux[4:2])
            3'd0: begin
              rb_rdata_n = {31'd0, rg_locked};
              if (rg_we && rg_wdata[0] && !rg_locked)
                mark_enable_req = 1'b1;
              if (rg_we && !rg_wdata[0] && qf.enabled)
                clear_enabled = 1'b1;
            end
            3'd1: begin
              rb_rdata_n = {8'd0, cf.start_psn};
              cf_we[0] = rg_we && !rg_locked;
            end
            // a write of start_msn takes a second access, to the state
            // word, which sets producer to it and answers the request
            3'd2: begin
              rb_rdata_n = {16'd0, cf.start_msn};
              if (x_op.code[1]) begin
                if (rg_we && !rg_locked)
                  st_n.producer = rg_wdata[15:0];
              end else begin
                cf_we[1] = rg_we && !rg_locked;
                rb_ack_n = !rg_we;
              end
            end
            3'd3: begin
              rb_rdata_n = {5'd0, cf.ring_base, 6'd0};
              cf_we[2] = rg_we && !rg_locked;
            end
            3'd4: begin
              rb_rdata_n = {28'd0, st.log2};
              if (rg_we && !rg_locked)
                st_n.log2 = (rg_wdata[3:0] < 4'd3) ? 4'd3 : rg_wdata[3:0];
            end
            3'd5: begin
              rb_rdata_n = {28'd0, st.pd};
              if (rg_we && !rg_locked)
                st_n.pd = rg_wdata[3:0];
            end
            3'd6: begin
              rb_rdata_n = {16'd0, st.producer};
              if (rg_we) begin
                st_n.producer = rg_wdata[15:0];
                mark_fetch = 1'b1;
              end
            end
            default: rb_rdata_n = {8'd0, x_b};
          endcase
        end else if (x_op.aux[15:13] == 3'b101) begin
          reg_write_block = rg_we;
          if (reg_offset[12:10] == 3'b001)
            rb_rdata_n = {16'd0, st.next};
          else if (reg_offset[12:10] == 3'b010)
            rb_rdata_n = {30'd0, qf.error, 1'b0};
          else if (reg_offset[12:6] == 7'b0000100)
            rb_rdata_n = {5'd0, pd_base[reg_offset[5:2]], 14'd0};
          else begin
            case (reg_offset)
              13'h000: rb_rdata_n = {5'd0, cq_base, 6'd0};
              13'h004: rb_rdata_n = {27'd0, cq_log2};
              13'h008: rb_rdata_n = cq_count;
              13'h00c: rb_rdata_n = cq_consumer;
              13'h010, 13'h014, 13'h018, 13'h01c, 13'h020, 13'h024, 13'h02c, 13'h030, 13'h038,
              13'h03c: rb_rdata_n = count_value;
              13'h028: rb_rdata_n = {22'd0, pool_free_entries};
              13'h034: rb_rdata_n = {26'd0, inject_armed};
              13'h040: rb_rdata_n = parked_now;
              default: rb_err_n = 1'b1;
            endcase
            if (rg_we && reg_offset == 13'h034) begin
              inject_d_n = rg_wdata[1:0];
              inject_p_n = rg_wdata[3:2];
              inject_q_n = rg_wdata[5:4];
            end
          end
        end else begin
          rb_err_n = 1'b1;
        end
      end

      default: ;
    endcase

    // completion of the head message. a completion needs msn == next, where
    // the slot is in the window, so the pool match alone places it
    a_pool   = (x_op.kind == OP_OUTCOME) ? out_pool : pool_match;
    a_loc    = a_pool ? LOC_POOL : LOC_DIRECT;
    a_entry  = (x_op.kind == OP_OUTCOME) ? x_op.mid[2:0] : loc_e;
    a_valid  = a_pool ? blk.wvalid[a_entry] : st.dvalid[a_entry];
    // a head with a note and no started record completes from the note
    note_word   = start_record(a_valid ? (a_pool ? pw : dw) : '0, note_first, note_in.length,
                               11'(note_in.count), 1'b1);
    note_figure = figure_of(1'b1, note_first, note_word.packets, note_word.outcomes, note_word.received,
                            x_b, x_b_ok);
    note_head   = x_op.kind == OP_TRY && note_hit && !(a_valid && (a_pool ? pw.started : dw.started));
    a_word   = note_head ? note_word : a_valid ? (a_pool ? pw : dw) : '0;
    a_figure = note_head ? note_figure : a_pool ? pw_figure : dw_figure;
    n_pkts   = a_word.packets;
    end_psn  = a_word.first + psn_t'(n_pkts);
    holes    = n_pkts - a_word.received;
    a_pending = (a_loc == LOC_POOL) ? blk.kept[a_entry] && !blk.present[a_entry]
                                    : st.dkept[a_entry] && !(st.dvalid[a_entry] && a_word.present);
    missing = x_op.known ? x_op.psn : a_word.first;
    a_started = note_head || (a_valid && a_figure.started);
    ready = a_started && a_figure.passed && a_figure.balanced && !a_pending;
    status = '0;
    status[CS_HOLES]  = holes != 0;
    status[CS_FAULT]  = (x_op.kind == OP_OUTCOME) ? slot_word.fault : a_word.fault;
    status[CS_DATA]   = (x_op.kind == OP_OUTCOME) ? slot_word.data_error : a_word.data_error;
    status[CS_LENGTH] = (x_op.kind == OP_OUTCOME) ? slot_word.length_error : a_word.length_error;
    status[CS_WAIT]   = (x_op.kind == OP_OUTCOME) ? slot_word.wait_loss : a_word.wait_loss;
    status[CS_PLACED] = (status == '0);
    record = '{discarded: (x_op.kind == OP_OUTCOME) ? slot_word.discarded : a_word.discarded, holes: 16'(holes),
               psn: (holes != 0) ? missing : psn_t'(0), lencap: a_word.lencap,
               status: status, qp: x_op.qp, msn: st.next};
    hq_in = {st.next, x_op.qp, a_word.first, n_pkts};

    // a lost message takes a record of its own
    cr_in = record;
    if (x_op.kind == OP_LOST) begin
      cr_in = '0;
      cr_in.holes = ls_holes;
      cr_in.psn   = st.due_psn;
      cr_in.qp    = x_op.qp;
      cr_in.msn   = st.next;
      cr_in.status[CS_LOST]  = 1'b1;
      cr_in.status[CS_HOLES] = ls_holes != 0;
    end

    // queue words of a fetch
    t_wdata = '{qp: x_op.qp, group: plan_group, kept: plan_kept, direct: plan_direct,
                block: (use_free && !block_exists) ? free_index : x_bref, gen: qf.gen};
    pl_in   = '{qp: x_op.qp, group: ring_group, tag: tag_index};

    // the last outcome of a head with no holes completes it at once, and any
    // other outcome of the head leaves that to a try that follows
    out_done = out_head && a_started && a_figure.passed && a_figure.last_outcome && !a_pending
            && holes == 0 && !floor_block && x_may_cr;
    if (out_done) begin
      retire = 1'b1;
      st_n.due_psn = end_psn;
      if (x_may_fo) begin
        fo_in_valid = 1'b1;
        fo_in.kind  = OP_TRY;
        fo_in.msn   = st.next + 16'd1;
      end else begin
        mark_try = 1'b1;
      end
    end else if (out_head) begin
      if (x_may_fo) begin
        fo_in_valid = 1'b1;
        fo_in.kind  = OP_TRY;
      end else begin
        mark_try = 1'b1;
      end
    end

    // the record that a try of a noted head starts is written even when the
    // head completes at once, because the retire below then frees its slot
    if (attempt && note_head) begin
      slot_word  = note_word;
      slot_write = 1'b1;
      note_done  = 1'b1;
      if (a_pool) begin
        blk_we = 1'b1;
        blk_n.wvalid[a_entry]  = 1'b1;
        blk_n.started[a_entry] = 1'b1;
      end else begin
        st_n.dvalid[a_entry] = 1'b1;
      end
    end

    if (attempt) begin
      mark_quiet  = a_started && !a_figure.balanced;
      clear_quiet = !mark_quiet;
      if (a_started) begin
        if (ready && floor_block) begin
          if (!st.floor_wait) begin
            st_n.floor_wait  = 1'b1;
            st_n.floor_valid = 1'b0;
            we_valid = 1'b1;
            we_data.kind  = WE_FLOOR;
            we_data.group = st.next[9:3] + 7'd1;
          end
        end else if (ready && holes != 0 && !x_op.has_missing) begin
          if (st.hq_busy) begin
            // the answer in flight completes it
          end else if (x_may_hq) begin
            hq_in_valid = 1'b1;
            st_n.hq_busy = 1'b1;
          end else begin
            mark_try = 1'b1;
          end
        end else if (ready && !x_may_cr) begin
          mark_try = 1'b1;
        end else if (ready) begin
          retire = 1'b1;
          if (x_op.has_missing && !x_op.known)
            inc_unknown = 8'd1;
          st_n.due_psn = end_psn;
          // the next message may be ready already: try it straight away
          if (x_may_fo && !fo_in_valid) begin
            fo_in_valid = 1'b1;
            fo_in.kind  = OP_TRY;
            fo_in.msn   = st.next + 16'd1;
          end else begin
            mark_try = 1'b1;
          end
        end else if (x_op.has_missing) begin
          // the answer came back but the head moved on or is not ready
          mark_try = 1'b1;
        end
      end else begin
        // nothing of the head arrived, so find the next message that did
        if (x_b_ok && psn_lt(st.due_psn, x_b) && (!orphan_here || floor_clear) && !st.scan_busy) begin
          st_n.scan_busy = 1'b1;
          fo_in_valid = 1'b1;
          fo_in.kind  = OP_SCAN;
          fo_in.aux   = st.next + 16'd1;
        end else if (orphan_here && floor_block && !st.floor_wait) begin
          st_n.floor_wait  = 1'b1;
          st_n.floor_valid = 1'b0;
          we_valid = 1'b1;
          we_data.kind  = WE_FLOOR;
          we_data.group = st.next[9:3] + 7'd1;
        end
      end
    end

    // a retire changes no block entry before this point, so the entry it
    // leaves is worked out from the one read, ahead of the decision
    blk_left = blk;
    blk_left.kept[a_entry]    = 1'b0;
    blk_left.wvalid[a_entry]  = 1'b0;
    blk_left.present[a_entry] = 1'b0;
    blk_left.started[a_entry] = 1'b0;
    blk_empty = (blk_left.kept | blk_left.wvalid) == '0;
    if (blk_empty) begin
      blk_left.alloc  = 1'b0;
      blk_left.newest = 1'b0;
    end
    blk_idle_n = blk_n.started == '0 && (blk_n.kept & ~blk_n.present) == '0;

    // the head message leaves with its record, a lost one included, and
    // frees its slot
    if (retire) begin
      cr_in_valid = 1'b1;
      mark_quiet  = 1'b0;
      clear_quiet = 1'b1;
      if (a_loc == LOC_POOL) begin
        blk_we = 1'b1;
        blk_n  = blk_left;
        blk_idle_n = blk_left.started == '0 && (blk_left.kept & ~blk_left.present) == '0;
        if (blk_empty) begin
          blk_newest_we = 1'b1;
          room_freed   = 1'b1;
        end
      end else begin
        st_n.dkept[a_entry]  = 1'b0;
        st_n.dvalid[a_entry] = 1'b0;
      end
      st_n.next  = st.next + 16'd1;
      st_n.ahead = (st.ahead != 0) ? st.ahead - 12'd1 : 12'd0;
      c_write    = 1'b1;
      // the freed slot lets a stopped walk go on. a walk that has reached
      // the producer has nothing to go on with, and its fetch would cost two
      // issue cycles a message
      mark_fetch = st.fetch != st.producer;
    end

    if (slot_write) begin
      if (slot_pool)
        pw_n = slot_word;
      else
        dw_n = slot_word;
    end

    // write back every word that was read
    q_we    = x_valid && x_qacc;
    // no state update touches an access of the config word, so st_n holds
    // that word as read and only the written fields are replaced
    q_wdata = 128'(st_n);
    cf_n    = qconfig_t'(q_wdata[$bits(qconfig_t)-1:0]);
    if (cf_we[0])
      cf_n.start_psn = rg_wdata[23:0];
    if (cf_we[1])
      cf_n.start_msn = rg_wdata[15:0];
    if (cf_we[2])
      cf_n.ring_base = rg_wdata[26:6];
    q_wdata[$bits(qconfig_t)-1:0] = cf_n;
    d_we    = x_valid && x_dacc;
    d_wdata = 128'(dw_n);
    p_we    = x_valid && x_pacc;
    p_wdata = 128'(pw_n);

    // the note word: a new note or one more packet of it, a note taken in,
    // or a word of the sweep that empties the window after a reset or an
    // enable of its owner
    sweep_go = note_sweeping && !(x_valid && (note_write || note_done));
    n_waddr  = sweep_go ? {note_sweep_win, note_sweep_at[NOTE_BITS-1:0]} : {x_win, loc_msn[NOTE_BITS-1:0]};
    n_wdata  = '0;
    if (note_write && !sweep_go)
      n_wdata = '{count: (note_mine ? note_in.count : 11'd0) + 11'd1, first: pk_first[11:0], length: pk_length};
    n_we = sweep_go || (x_valid && (note_write || note_done));

    // a park lifts the pool bar of its qp
    clear_reclaimed = we_valid && we_data.kind == WE_PARK;

    if (!x_valid) begin
      blk_we = 1'b0;
      blk_clear_newest = 1'b0;
      blk_free_qp = 1'b0;
      c_write = 1'b0;
      x_b_we = 1'b0;
      t_we = 1'b0;
      tag_take = 1'b0;
      fo_in_valid = 1'b0;
      xq_in_valid = 1'b0;
      pl_in_valid = 1'b0;
      xj_in_valid = 1'b0;
      fr_in_valid = 1'b0;
      pf_in_valid = 1'b0;
      hq_in_valid = 1'b0;
      cr_in_valid = 1'b0;
      dq_in_valid = 1'b0;
      we_valid = 1'b0;
      rb_ack_n = 1'b0;
      reg_write_block = 1'b0;
    end
  end

  // a prefetch that the translation cache could not place is owed by its qp
  // again from the next microsecond tick, for at most four qps a tick, so a
  // set that stays full costs each of them one retry a microsecond. A
  // crowded queue lets its reports out at once, so that it never refuses one
  localparam int LOST_DEPTH    = 16;
  localparam int LOST_CROWDED  = 8;
  localparam int LOST_PER_TICK = 4;

  logic       lost_valid, lost_pop, lost_phase, owed_taken;
  qp_t        lost_qp;
  logic [4:0] lost_count, lost_left, lost_due;

  rrs_fifo_sync #(.WIDTH($bits(qp_t)), .DEPTH(LOST_DEPTH)) lost_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (pf_lost_valid), .in_ready (), .in_data (pf_lost_qp),
    .out_valid (lost_valid), .out_ready (lost_pop), .out_data (lost_qp), .count (lost_count)
  );

  assign owed_taken = i_issue && i_source == SRC_OWED;
  assign lost_pop   = lost_valid && !owed_taken && (lost_due != 0 || lost_count >= 5'(LOST_CROWDED));
  assign lost_left  = lost_count - 5'(lost_pop);

  // reports waiting at a tick are due
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost_phase <= 1'b0;
      lost_due   <= '0;
    end else begin
      lost_phase <= now_us[0];
      if (now_us[0] != lost_phase)
        lost_due <= (lost_left > 5'(LOST_PER_TICK)) ? 5'(LOST_PER_TICK) : lost_left;
      else if (lost_pop && lost_due != 0)
        lost_due <= lost_due - 5'd1;
    end

  // an owed prefetch is taken as its operation issues, and a fill that owes
  // one in the same cycle sets it again. A report takes the port of the
  // clear in a cycle without one, because a write port of its own would need
  // a decoder of 256 outputs
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      xpf_owed <= '0;
    end else begin
      if (owed_taken || lost_pop)
        xpf_owed[owed_taken ? owed_qp : lost_qp] <= !owed_taken;
      if (x_valid && owe_xpf)
        xpf_owed[x_op.qp] <= 1'b1;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n && pf_lost_valid && lost_count == 5'(LOST_DEPTH))
      $error("%m: lost prefetch of qp %0d not queued again", pf_lost_qp);
`endif

  // a window goes to the qp of a first note while it is free and is given
  // up when its last note is taken in. an enable of the owner drops its
  // notes, and the sweep then clears every word before the window can be
  // owned again. the sweep gives way to the note writes of execute
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      note_owned     <= '0;
      note_dirty     <= '1;
      note_sweeping  <= 1'b0;
      note_sweep_win <= '0;
      note_sweep_at  <= '0;
      for (int w = 0; w < NOTE_WINDOWS; w++) begin
        note_owner[w] <= '0;
        note_live[w]  <= '0;
      end
    end else begin
      if (!note_sweeping && note_dirty != '0) begin
        note_sweeping  <= 1'b1;
        note_sweep_win <= first_window(note_dirty);
        note_sweep_at  <= '0;
      end else if (sweep_go) begin
        note_sweep_at <= note_sweep_at + 1'b1;
        if (note_sweep_at == (NOTE_BITS+2)'(NOTE_DEPTH + 2)) begin
          note_sweeping <= 1'b0;
          note_dirty[note_sweep_win] <= 1'b0;
        end
      end

      if (x_valid && blk_free_qp && note_mine) begin
        note_owned[x_win] <= 1'b0;
        note_live[x_win]  <= '0;
        note_dirty[x_win] <= 1'b1;
      end else if (x_valid && note_write && !(note_mine && note_in.count != '0)) begin
        note_owned[x_win] <= 1'b1;
        note_owner[x_win] <= x_op.qp;
        note_live[x_win]  <= note_live[x_win] + 1'b1;
      end else if (x_valid && note_done) begin
        note_live[x_win] <= note_live[x_win] - 1'b1;
        if (note_live[x_win] == (NOTE_BITS+1)'(1))
          note_owned[x_win] <= 1'b0;
      end
    end
  end

  // ecc counts, only for words that an operation used
  logic d_used, p_used, q_used;
  assign q_used = x_valid && x_qacc && !q_fwd && x_qvalid;
  assign d_used = x_valid && x_dacc && !d_fwd && (x_op.kind == OP_OUTCOME || x_op.kind == OP_FILL
                                                   ? st.dvalid[x_daddr[2:0]] : st.dvalid[x_daddr[2:0]]);
  assign p_used = x_valid && x_pacc && !p_fwd && blk.alloc && blk.wvalid[x_paddr[2:0]];

  always_comb begin
    inc_corrected     = 8'(q_used && q_single) + 8'(d_used && d_single) + 8'(p_used && p_single);
    inc_uncorrectable = 8'(q_used && q_double) + 8'(d_used && d_double) + 8'(p_used && p_double);
  end

  // execute flags

  always_comb begin
    qf_n = qf;
    if (flip_gen)
      qf_n.gen = !qf.gen;
    if (mark_enable_req)
      qf_n.enable_pending = 1'b1;
    if (mark_enabled) begin
      qf_n.enabled = 1'b1;
      qf_n.enable_pending = 1'b0;
    end
    if (clear_enabled)
      qf_n.enabled = 1'b0;
    if (clear_error)
      qf_n.error = 1'b0;
    if (mark_reclaimed)
      qf_n.reclaimed = 1'b1;
    if (clear_reclaimed || mark_enabled)
      qf_n.reclaimed = 1'b0;
    if ((q_used && q_double) || (d_used && d_double) || (p_used && p_double))
      qf_n.error = 1'b1;
    if (q_we && !x_qaddr[0])
      qf_n.st_written = 1'b1;
    if (q_we && x_qaddr[0])
      qf_n.cf_written = 1'b1;
  end

  // scheduler

  // a row of the work table with work in it is in the row list once, and
  // the head row is taken in turn, one qp of it per pick. the work table has
  // one port, which takes a change, a victim, a pick, an execute event, a
  // base update or a starved release, in that order

  logic        ev_in_valid, ev_valid, ev_pop;
  work_event_t ev_in, ev_head;

  rrs_fifo_sync #(.WIDTH($bits(work_event_t)), .DEPTH(8)) work_event_fifo (
    .clk (clk), .rst_n (rst_n),
    .in_valid (ev_in_valid), .in_ready (), .in_data (ev_in),
    .out_valid (ev_valid), .out_ready (ev_pop), .out_data (ev_head), .count (event_count)
  );

  always_comb begin
    ev_in = '0;
    ev_in.qp            = x_op.qp;
    ev_in.try_wanted    = mark_try;
    ev_in.fetch_wanted  = mark_fetch;
    ev_in.enable_wanted = mark_enable_req;
    ev_in.starved       = mark_starved;
    ev_in.release_hold  = clear_hold;
    ev_in.set_quiet     = mark_quiet;
    ev_in.clear_quiet   = clear_quiet;
    ev_in.completed     = retire;
    ev_in_valid = x_valid && (mark_try || mark_fetch || mark_enable_req || mark_starved || clear_hold
                              || mark_quiet || clear_quiet);
  end

  logic        change_go, victim_go, settle_go, pick_go, event_go, release_go, work_we, base_event;
  work_event_t proc_event;
  logic [3:0]  table_bank;
  work_t       work_now, work_new;
  logic        pick_enable, pick_try, pick_fetch, pick_now, fetch_ready, wanted;

  // the owner of a reclaimed block is held off fetching until its rewind
  logic victim_pending;
  qp_t  victim_qp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_pending <= 1'b0;
      victim_qp      <= '0;
    end else if (x_valid && victim_taken) begin
      victim_pending <= 1'b1;
      victim_qp      <= victim_owner;
    end else if (victim_go) begin
      victim_pending <= 1'b0;
    end
  end

  // a qp whose last orphan has left is tried once more
  logic settle_pending;
  qp_t  settle_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_pending <= 1'b0;
      settle_held    <= '0;
    end else if (settle_valid) begin
      settle_pending <= 1'b1;
      settle_held    <= settle_qp;
    end else if (settle_go) begin
      settle_pending <= 1'b0;
    end
  end

  logic        row_push, row_valid, row_pop, row_back, pick_found;
  logic [3:0]  row_head, row_in, pick_bank, pick_start;
  logic [15:0] row_queued, row_wanted;
  qp_t         work_head;

  // a pick may push its row back in the cycle that pops it, and the queue
  // refuses a push while full, so the list holds one entry more than there
  // are rows
  rrs_fifo_sync #(.WIDTH(4), .DEPTH(17)) row_list (
    .clk (clk), .rst_n (rst_n),
    .in_valid (row_push), .in_ready (), .in_data (row_in),
    .out_valid (row_valid), .out_ready (row_pop), .out_data (row_head), .count ()
  );

  // the banks of the head row are served round robin
  rrs_msgunit_pick #(.N(16)) bank_pick (
    .request (row_wanted), .start (pick_start), .found (pick_found), .index (pick_bank)
  );

  assign work_head = {pick_bank, row_head};

  // starved qps are found by a scan of the work table, a row of all sixteen
  // banks per free table cycle. a room event starts a full scan from the
  // row where the last one stopped, and a row is left once none of its qps
  // is starved
  logic        release_slot;
  logic [4:0]  release_rows;
  logic [3:0]  release_row, release_bank;
  logic [15:0] row_starved;
  logic [3:0]  table_row;

  always_comb begin
    change_go  = !clearing && change_valid && change_waiting;
    victim_go  = !clearing && !change_go && victim_pending;
    settle_go  = !clearing && !change_go && !victim_go && settle_pending;
    pick_go    = !clearing && !change_go && !victim_go && !settle_go && row_valid && !pre_valid
              && !pick_pending && !(c_write_pending && c_write_qp[3:0] == row_head);
    ev_pop     = !clearing && !change_go && !victim_go && !settle_go && !pick_go && ev_valid;
    base_slot  = !clearing && !change_go && !victim_go && !settle_go && !pick_go && !ev_valid;
    release_slot = base_slot && !base_take && release_rows != 0;

    proc_event = '0;
    if (change_go) begin
      proc_event.qp           = change_qp;
      proc_event.fetch_wanted = 1'b1;
    end else if (victim_go) begin
      proc_event.qp      = victim_qp;
      proc_event.starved = 1'b1;
      proc_event.hold    = 1'b1;
    end else if (settle_go) begin
      proc_event.qp         = settle_held;
      proc_event.try_wanted = 1'b1;
    end else if (ev_pop) begin
      proc_event = ev_head;
    end else begin
      proc_event.qp         = base_qp[base_pick];
      proc_event.try_wanted = base_take;
    end
    base_event = !change_go && !victim_go && !settle_go && !ev_pop;
    event_go = change_go || victim_go || settle_go || ev_pop || base_take;
  end

  assign table_row  = pick_go ? row_head : release_slot ? release_row : proc_event.qp[3:0];
  assign release_go = release_slot && row_starved != '0;
  assign table_bank = pick_go ? pick_bank : release_slot ? release_bank : proc_event.qp[7:4];

  // a qp with both a try and a fetch pending alternates between them
  always_comb begin
    work_new    = work_now;
    fetch_ready = work_now.fetch_wanted && !work_now.hold;
    pick_enable = work_now.enable_wanted;
    pick_try    = !pick_enable && work_now.try_wanted && (pick_toggle || !fetch_ready);
    pick_fetch  = !pick_enable && !pick_try && fetch_ready;
    pick_now    = pick_go && pick_found && (pick_enable || pick_try || pick_fetch);

    if (pick_go) begin
      if (pick_enable)
        work_new.enable_wanted = 1'b0;
      else if (pick_try)
        work_new.try_wanted = 1'b0;
      else
        work_new.fetch_wanted = 1'b0;
    end else if (release_go) begin
      work_new.starved      = 1'b0;
      work_new.fetch_wanted = 1'b1;
    end else begin
      work_new.try_wanted    = work_now.try_wanted || (proc_event.try_wanted && !(base_event && work_now.quiet))
                            || (proc_event.clear_quiet && !proc_event.completed && work_now.base_held);
      work_new.fetch_wanted  = work_now.fetch_wanted  || proc_event.fetch_wanted;
      work_new.enable_wanted = work_now.enable_wanted || proc_event.enable_wanted;
      work_new.starved       = work_now.starved       || proc_event.starved;
      work_new.hold          = (work_now.hold || proc_event.hold) && !proc_event.release_hold;
      work_new.quiet         = (work_now.quiet || proc_event.set_quiet) && !proc_event.clear_quiet;
      work_new.base_held     = (work_now.base_held || (base_event && base_take && work_now.quiet))
                            && !proc_event.clear_quiet;
    end

    // a picked row with work left goes to the back of the list
    wanted   = work_new.try_wanted || work_new.enable_wanted || (work_new.fetch_wanted && !work_new.hold);
    row_back = pick_found && (wanted || (row_wanted & ~(16'd1 << pick_bank)) != '0);
    row_pop  = pick_go;
    row_in   = table_row;
    if (pick_go)
      row_push = row_back;
    else
      row_push = (event_go || release_go) && wanted && !row_queued[table_row];
    work_we = (pick_go && pick_found) || release_go || event_go;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_queued <= '0;
      pick_start <= '0;
    end else begin
      if (pick_go)
        row_queued[row_head] <= row_back;
      else if (row_push)
        row_queued[table_row] <= 1'b1;
      if (pick_now)
        pick_start <= pick_bank + 4'd1;
    end
  end

  // a starved qp tries again whenever room, a tag or a victim may have
  // appeared
  always_comb begin
    release_bank = '0;
    for (int b = 15; b >= 0; b--)
      if (row_starved[b])
        release_bank = 4'(b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_rows <= '0;
      release_row  <= '0;
    end else begin
      if (release_slot && !release_go) begin
        release_row <= release_row + 4'd1;
        if (!room_event)
          release_rows <= release_rows - 5'd1;
      end
      if (room_event)
        release_rows <= 5'd16;
    end
  end

  assign c_re    = pick_now;
  assign c_raddr = work_head;
  assign c_we    = c_write_pending;
  assign c_waddr = c_write_qp;
  assign c_wdata = c_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_pending <= 1'b0;
      pick_kind    <= OP_NONE;
      pick_qp      <= '0;
      pick_toggle  <= 1'b0;
      pre_valid    <= 1'b0;
      pre_op       <= '0;
    end else begin
      if (pick_now) begin
        pick_pending <= 1'b1;
        pick_qp      <= work_head;
        pick_toggle  <= !pick_toggle;
        pick_kind    <= pick_enable ? OP_ENABLE : pick_try ? OP_TRY : OP_FETCH;
      end else if (pick_pending) begin
        pick_pending <= 1'b0;
        pre_valid    <= 1'b1;
        pre_op       <= '0;
        pre_op.kind  <= pick_kind;
        pre_op.qp    <= pick_qp;
        pre_op.msn   <= c_rdata[15:0];
        pre_op.aux   <= c_rdata[31:16];
      end
      if (pre_valid && i_issue && i_source == SRC_PRE)
        pre_valid <= 1'b0;
    end
  end

  // per-qp tables in distributed ram, sixteen banks of sixteen words, so
  // that a reset clears them a row of every bank per cycle
  logic [3:0] clear_row;
  work_t      work_banks [16];
  logic [4:0] flag_banks [16];
  logic [3:0] written_banks [8];
  logic [3:0] stage_banks [8];
  logic [3:0] written_pair, stage_pair, written_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 4'd1;
      if (clear_row == 4'd15)
        clearing <= 1'b0;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_tables
    logic [$bits(work_t)-1:0] work_words [16];
    logic [4:0]               flag_words [16];

    always_ff @(posedge clk) begin
      if (clearing) begin
        work_words[clear_row] <= '0;
        flag_words[clear_row] <= '0;
      end else begin
        if (work_we && table_bank == 4'(b))
          work_words[table_row] <= work_new;
        if (x_valid && x_op.qp[7:4] == 4'(b))
          flag_words[x_op.qp[3:0]] <= qf_n[6:2];
      end
    end

    assign work_banks[b] = work_t'(work_words[table_row]);
    assign flag_banks[b] = flag_words[x_op.qp[3:0]];
  end

  // the written marks are also read in S, so qp and qp ^ 16 share a word to
  // halve that copy, and a write keeps the other half as read in execute
  for (genvar b = 0; b < 8; b++) begin : g_written
    logic [3:0] written_words [16];

    always_ff @(posedge clk) begin
      if (clearing)
        written_words[clear_row] <= '0;
      else if (x_valid && x_op.qp[7:5] == 3'(b))
        written_words[x_op.qp[3:0]] <= written_write;
    end

    assign written_banks[b] = written_words[x_op.qp[3:0]];
    assign stage_banks[b]   = written_words[s_op.qp[3:0]];
  end

  assign work_now      = work_banks[table_bank];

  always_comb
    for (int b = 0; b < 16; b++) begin
      row_starved[b] = work_banks[b].starved;
      row_wanted[b]  = work_banks[b].try_wanted || work_banks[b].enable_wanted
                    || (work_banks[b].fetch_wanted && !work_banks[b].hold);
    end
  assign written_pair  = written_banks[x_op.qp[7:5]];
  assign stage_pair    = stage_banks[s_op.qp[7:5]];
  assign qf            = qflag_t'({flag_banks[x_op.qp[7:4]],
                                   x_op.qp[4] ? written_pair[3:2] : written_pair[1:0]});
  assign written_write = x_op.qp[4] ? {qf_n[1:0], written_pair[1:0]} : {written_pair[3:2], qf_n[1:0]};
  assign written_s     = s_op.qp[4] ? stage_pair[3:2] : stage_pair[1:0];

  // counters and registers


  always_comb begin
    pool_free_entries = '0;
    for (int b = 0; b < BLOCKS; b++)
      pool_free_entries = pool_free_entries + 10'(!block_tags[b].alloc);
    pool_free_entries = pool_free_entries << 3;
  end

  logic [31:0] reg_wd;
  assign reg_wd = x_data[31:0];

  function automatic logic block_write(input logic en, input logic [12:0] offset, input logic [12:0] at);
    return en && offset == at;
  endfunction

  // completion ring
  logic [23:0] ring_index;
  assign ring_full  = ((cq_count - cq_consumer) & (32'hffffffff << cq_log2)) != '0;
  assign cr_valid   = rst_n && cr_out_valid && !ring_full;
  assign cr_pop     = cr_valid && cr_ready;
  assign ring_index = cq_count[23:0] & ~(24'hffffff << cq_log2);
  assign cr_data    = cr_out | (128'(!cq_count[cq_log2]) << 31);
  assign cr_addr    = {cq_base, 2'b00} + 23'(ring_index);
  assign cr_inc_waits = 8'(cr_pop && cr_waited);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++)
        block_tags[b] <= '0;
      tag_fresh    <= '0;
      cq_base      <= '0;
      cq_log2      <= 5'd8;
      cq_count     <= '0;
      cq_consumer  <= '0;
      enabled_count <= '0;
      inject_armed <= '0;
      inject_d     <= '0;
      inject_p     <= '0;
      inject_q     <= '0;
      cr_waited    <= 1'b0;
      rb_ack       <= 1'b0;
      rb_err       <= 1'b0;
      rb_rdata     <= '0;
      c_write_pending <= 1'b0;
      c_write_qp   <= '0;
      c_write_data <= '0;
      fill_reading <= 1'b0;
      in_beat      <= '0;
      fill_beat    <= '0;
    end else begin
      // blocks
      if (blk_we) begin
        block_tags[blk_index].alloc         <= blk_n.alloc;
        block_tags[blk_index].owner         <= blk_n.owner;
        block_tags[blk_index].group         <= blk_n.group;
        if (blk_newest_we)
          block_tags[blk_index].newest <= blk_n.newest;
        if (blk_fresh)
          block_tags[blk_index].owner_waiting <= blk_n.owner_waiting;
        block_tags[blk_index].idle          <= blk_idle_n;
      end
      for (int b = 0; b < BLOCKS; b++) begin
        if (blk_clear_newest && owned_by_x[b] && block_t'(b) != blk_index)
          block_tags[b].newest <= 1'b0;
        if (blk_free_qp && owned_by_x[b])
          block_tags[b].alloc <= 1'b0;
        if (change_valid && block_tags[b].owner == change_qp)
          block_tags[b].owner_waiting <= change_waiting;
      end

      enabled_count <= enabled_count + 9'(mark_enabled) - 9'(clear_enabled);


      if (tag_take && !tag_reuse)
        tag_fresh <= tag_fresh + 1'b1;

      // shadow writes go a cycle late, off the execute path
      c_write_pending <= c_write;
      c_write_qp      <= x_op.qp;
      c_write_data    <= {st_n.fetch, st_n.next};

      // fill stage
      fill_reading <= t_re;
      if (drsp_valid && drsp_ready)
        in_beat <= in_beat + 3'd1;
      if (bt_pop)
        fill_beat <= fill_beat + 3'd1;

      // register block
      rb_ack   <= rb_ack_n;
      rb_err   <= rb_err_n;
      rb_rdata <= rb_rdata_n;
      if (block_write(reg_write_block, reg_offset, 13'h000) && enabled_count == 0) begin
        cq_base  <= reg_wd[26:6];
        cq_count <= '0;
        cq_consumer <= '0;
      end else begin
        cq_count <= cq_count + 32'(cr_pop);
      end
      if (block_write(reg_write_block, reg_offset, 13'h004) && enabled_count == 0)
        cq_log2 <= (reg_wd[4:0] < 5'd2) ? 5'd2 : (reg_wd[4:0] > 5'd23) ? 5'd23 : reg_wd[4:0];
      if (block_write(reg_write_block, reg_offset, 13'h00c))
        cq_consumer <= reg_wd;


      // error injection arms on the register write and fires on the next
      // write of its memory
      inject_d <= inject_d_n;
      inject_p <= inject_p_n;
      inject_q <= inject_q_n;
      inject_armed <= (inject_armed & ~{{2{q_we}}, {2{p_we}}, {2{d_we}}})
                    | {inject_q_n, inject_p_n, inject_d_n};

      if (cr_pop)
        cr_waited <= 1'b0;
      else if (cr_out_valid && ring_full)
        cr_waited <= 1'b1;
    end
  end

  // page directory bases, cleared with the per-qp tables
  always_ff @(posedge clk)
    if (clearing)
      pd_base[clear_row] <= '0;
    else if (reg_write_block && reg_offset[12:6] == 7'b0000100)
      pd_base[reg_offset[5:2]] <= reg_wd[26:14];

  // event counters. the settled counts sit in distributed ram at their
  // register index, and each counter gathers its events in a narrow count
  // that is added in when the fold index reaches it. a register access to
  // a counter folds that counter instead, so its read and the fold share
  // one ram port and one adder, and the fold index waits
  assign count_index  = reg_offset[5:2];
  assign count_access = x_valid && x_op.kind == OP_REG && x_op.aux[15:13] == 3'b101
                     && reg_offset[12:6] == 7'd0 && reg_offset[1:0] == 2'd0 && COUNTED[count_index];
  assign count_write  = count_access && x_op.code[0];
  assign fold_at      = count_access ? count_index : fold_index;
  assign fold_value   = count_words[fold_at] + 32'(pending[fold_at]);
  assign count_value  = fold_value;

  always_comb begin
    for (int c = 0; c < 16; c++)
      pending_inc[c] = '0;
    pending_inc[4]  = cr_inc_waits;
    pending_inc[5]  = 8'(cr_pop);
    pending_inc[6]  = inc_length;
    pending_inc[7]  = inc_wait;
    pending_inc[8]  = inc_requests;
    pending_inc[9]  = inc_reclaims;
    pending_inc[11] = inc_corrected;
    pending_inc[12] = inc_uncorrectable;
    pending_inc[14] = inc_unknown;
    pending_inc[15] = inc_orphans;
  end

  always_ff @(posedge clk)
    if (clearing)
      count_words[clear_row] <= '0;
    else if (count_write)
      count_words[count_index] <= reg_wd;
    else
      count_words[fold_at] <= fold_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_index <= '0;
      for (int c = 0; c < 16; c++)
        pending[c] <= '0;
    end else begin
      if (!clearing && !count_access)
        fold_index <= fold_index + 4'd1;
      for (int c = 0; c < 16; c++)
        if (!COUNTED[c])
          pending[c] <= '0;
        else if (!clearing && fold_at == 4'(c))
          pending[c] <= pending_inc[c];
        else
          pending[c] <= pending[c] + pending_inc[c];
    end
  end

  // block table words for indexed reads
  always_ff @(posedge clk)
    if (blk_we)
      block_words[blk_index] <= '{owner: blk_n.owner, group: blk_n.group,
                                  kept: blk_n.kept, wvalid: blk_n.wvalid,
                                  started: blk_n.started, present: blk_n.present};

  assign tag_release       = fill_done;
  assign room_event        = room_freed || tag_release || victim_event;
  assign victim_event      = (x_valid && x_op.kind == OP_REWIND) || (change_valid && !change_waiting);
  assign tag_release_index = bt_head.tag;

  // trace events of the execute stage, at most one a cycle
  always_comb begin
    trace_valid = 1'b1;
    trace_code  = 8'h00;
    trace_data  = '0;
    trace_data[7:0] = x_op.qp;
    if (dq_in_valid) begin
      trace_code        = 8'h07;
      trace_data[20:8]  = {qp_waiting, dq_in.group};
    end else if (x_valid && x_op.kind == OP_FILL && x_op.single) begin
      trace_code        = 8'h08;
      trace_data[19:8]  = x_op.msn[14:3] & ~(12'hfff << (st.log2 - 4'd3));
    end else if (x_valid && victim_taken) begin
      trace_code        = 8'h09;
      trace_data[35:8]  = {inc_reclaims[3:0], fo_in.aux, victim_owner};
    end else if (we_valid && we_data.kind == WE_PARK) begin
      trace_code        = 8'h0C;
      trace_data[43:8]  = {x_op.pkt.pkt, 2'b01, x_op.pkt.psn};
    end else if (x_op.kind == OP_PACKET && fr_in_valid && (slot_write || pk_dropped)) begin
      trace_code        = 8'h0D;
      trace_data[60:8]  = {x_op.pkt.pkt, pk_expire ? 3'd3 : slot_word.length_error ? 3'd1 : 3'd0,
                           x_op.pkt.msn, x_op.pkt.psn};
    end else begin
      trace_valid = 1'b0;
    end
  end

  assign ecc_corrected     = inc_corrected != '0;
  assign ecc_uncorrectable = inc_uncorrectable != '0;

`ifndef SYNTHESIS
  // per-qp views of the tables and state word flags for the testbench
  logic [QPS-1:0] try_needed = '0, fetch_needed = '0, starved = '0, fetch_hold = '0;
  logic [QPS-1:0] waiting = '0, orphan_any = '0;

  always @(posedge clk)
    if (wait_lists.flag_we && !wait_lists.flag_block) begin
      waiting[wait_lists.flag_list[7:0]]    <= wait_lists.state_new.waiting;
      orphan_any[wait_lists.flag_list[7:0]] <= wait_lists.state_new.orphans;
    end
  logic [QPS-1:0] hq_busy = '0, scan_busy = '0, floor_wait = '0;
  logic [TAGS-1:0] tag_used = '0;
  block_entry_t   blocks [BLOCKS];

  always @(posedge clk) begin
    if (x_valid && tag_take && tag_used[tag_index])
      $error("%m: tag %0d handed out while in use", tag_index);
    if (x_valid && tag_take)
      tag_used[tag_index] <= 1'b1;
    if (tag_release)
      tag_used[tag_release_index] <= 1'b0;
  end

  always_comb
    for (int b = 0; b < BLOCKS; b++)
      blocks[b] = '{alloc: block_tags[b].alloc, owner: block_tags[b].owner, group: block_tags[b].group,
                    newest: block_tags[b].newest, owner_waiting: block_tags[b].owner_waiting,
                    kept: block_words[b].kept, wvalid: block_words[b].wvalid,
                    started: block_words[b].started, present: block_words[b].present};

  always @(posedge clk)
    if (work_we) begin
      try_needed[{table_bank, table_row}]   <= work_new.try_wanted;
      fetch_needed[{table_bank, table_row}] <= work_new.fetch_wanted;
      starved[{table_bank, table_row}]      <= work_new.starved;
      fetch_hold[{table_bank, table_row}]   <= work_new.hold;
    end

  always @(posedge clk)
    if (q_we && !x_qaddr[0]) begin
      hq_busy[x_op.qp]    <= st_n.hq_busy;
      scan_busy[x_op.qp]  <= st_n.scan_busy;
      floor_wait[x_op.qp] <= st_n.floor_wait;
    end

  // the issue credits must keep every queue from overflowing
  always @(posedge clk) begin
    for (int c = 0; c < 16; c++)
      if (rst_n && {1'b0, pending[c]} + 9'(pending_inc[c]) > 9'd255)
        $error("%m: event count %0d overflows before its fold", c);
    if (x_valid && victim_taken && victim_pending && !victim_go)
      $error("%m: victim event lost");
    if (settle_valid && settle_pending && !settle_go)
      $error("%m: settle event lost");
    if (i_issue && !$onehot0(cam_match))
      $error("%m: qp %0d group %0d matches more than one block", i_op.qp, i_group);
    if (blk_we && blk_fresh)
      for (int b = 0; b < BLOCKS; b++)
        if (block_t'(b) != blk_index && block_tags[b].alloc && block_tags[b].owner == blk_n.owner
            && block_tags[b].group[5:0] == blk_n.group[5:0])
          $error("%m: blocks %0d and %0d of qp %0d share the low group bits (groups %0d and %0d)",
                 b, blk_index, blk_n.owner, block_tags[b].group, blk_n.group);
    if ((fo_in_valid && !fo_in_ready)
        || (pl_in_valid && !pl_in_ready) || (xj_in_valid && !xj_in_ready)
        || (fr_in_valid && !fr_in_ready)
        || (hq_in_valid && !hq_in_ready) || (cr_in_valid && !cr_in_ready)
        || (dq_in_valid && !dq_in_ready) || (we_valid && !we_ready))
      $error("%m: push into a full queue by operation %s", x_op.kind.name());
    if (xq_in_valid && !xq_in_ready)
      $error("%m: prefetch request of qp %0d msn %0d lost to a full queue", x_op.qp, xq_in[15:0]);
    if (pf_in_valid && !pf_in_ready)
      $error("%m: prefetch of qp %0d vpn 0x%05x lost to a full queue", pf_in.qp, pf_in.vpn);
    if ((hq_valid && hq_ready && !hw_in_ready) || (hq_rsp_valid && !hr_in_ready))
      $error("%m: hole query answer lost");
    // a note is taken in by the packet that starts its record, so a started
    // record and a note of one message never meet
    if (x_valid && note_hit && loc_valid && slot_in.started)
      $error("%m: qp %0d msn %0d has a started record and a note", x_op.qp, loc_msn);
    if (x_valid && note_done && note_live[x_win] == '0)
      $error("%m: note taken in from an empty window");
  end
`endif

endmodule
