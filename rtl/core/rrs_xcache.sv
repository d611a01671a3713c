module rrs_xcache
  import rrs_pkg::*;
  import rrs_xcache_pkg::*;
#(
  parameter int SCAN_LIMIT = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] now_us,
  input  logic [6:0]  wait_limit,

  input  logic        xj_valid,
  output logic        xj_ready,
  input  logic [9:0]  xj_pkt,
  input  logic [10:0] xj_mid,
  input  logic [7:0]  xj_qp,
  input  logic [3:0]  xj_pd,
  input  logic [26:0] xj_dir,
  input  logic [31:0] xj_va,
  input  logic [10:0] xj_len,
  input  logic [15:0] xj_t0,

  input  logic        xpf_valid,
  output logic        xpf_ready,
  input  logic [7:0]  xpf_qp,
  input  logic [3:0]  xpf_pd,
  input  logic [26:0] xpf_dir,
  input  logic [19:0] xpf_vpn,

  output logic        xreq_valid,
  input  logic        xreq_ready,
  output logic [XTAG_BITS-1:0] xreq_tag,
  output logic [7:0]  xreq_qp,
  output logic [26:0] xreq_dir,
  output logic [19:0] xreq_vpn,

  input  logic        xrsp_valid,
  output logic        xrsp_ready,
  input  logic [XTAG_BITS-1:0] xrsp_tag,
  input  logic        xrsp_fault,
  input  logic        xrsp_large,
  input  logic [14:0] xrsp_ppn,

  output logic        pj_valid,
  input  logic        pj_ready,
  output logic [9:0]  pj_pkt,
  output logic [10:0] pj_mid,
  output logic [10:0] pj_len,
  output logic [26:0] pj_pa0,
  output logic [10:0] pj_len0,
  output logic [26:0] pj_pa1,

  output logic        oc_valid,
  input  logic        oc_ready,
  output logic [10:0] oc_mid,
  output logic [2:0]  oc_code,

  output logic        free_valid,
  input  logic        free_ready,
  output logic [9:0]  free_pkt,

  input  logic        rb_req,
  input  logic        rb_we,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic        rb_err,

  output logic        ecc_uncorrectable,

  output logic        xreq_prefetch,
  output logic        pf_lost_valid,
  output logic [7:0]  pf_lost_qp,
  output logic        park_valid,
  output logic [7:0]  park_qp,
  output logic [9:0]  park_pkt,
  output logic        ecc_corrected
);

  localparam int XREQ_BITS      = XTAG_BITS + 8 + 27 + 20;
  localparam int XREQ_DEPTH     = 16;
  localparam int CMD_DEPTH      = 16;
  localparam int RESPONSE_DEPTH = LINK_ROWS - CELLS;
  localparam int OUT_BITS       = $clog2(RESPONSE_DEPTH + 1);

  typedef enum logic [2:0] {
    OP_LOOKUP,
    OP_PREFETCH,
    OP_FILL,
    OP_BYPASS,
    OP_SWEEP,
    OP_UNLINK,
    OP_ORPHANS,
    OP_ENTRY
  } op_t;

  // what an op needs from its job or prefetch travels with it
  typedef struct packed {
    logic [9:0]                   pkt;
    logic [10:0]                  mid;
    logic [10:0]                  len;
    logic [11:0]                  offset;
    logic [RECORD_STAMP_BITS-1:0] t0;
    logic                         crossing;
    logic [7:0]                   qp;
    logic [3:0]                   pd;
    logic [26:0]                  dir;
    logic [19:0]                  vpn;
  } op_job_t;

  typedef struct packed {
    logic                valid;
    op_t                 op;
    logic [SET_BITS-1:0] set;
    logic                page;
    logic                last;
    logic                forward;
    logic [XTAG_BITS-1:0] tag;
    logic                fault;
    logic [PPN_BITS-1:0] ppn;
    op_job_t             job;
  } stage_t;

  typedef enum logic [1:0] {
    PAGE_HIT,
    PAGE_WAIT,
    PAGE_BYPASS
  } page_kind_t;

  typedef struct packed {
    page_kind_t          kind;
    logic                fault;
    logic [PPN_BITS-1:0] ppn;
    logic                append;
    node_t               tail;
  } page_result_t;

  // a list head counts as expired once its stamp is older than the cutoff;
  // list heads never get 128 us past the limit, because the sweep takes
  // them within a pass, so the sign of the difference decides
  logic [STAMP_BITS-1:0] cutoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cutoff <= '0;
    else
      cutoff <= now_us[STAMP_BITS-1:0] - STAMP_BITS'(wait_limit);
  end

  function automatic logic head_expired(input logic [STAMP_BITS-1:0] cut,
                                        input logic [STAMP_BITS-1:0] t0);
    logic [STAMP_BITS-1:0] margin;
    margin = cut - t0;
    return margin != 0 && !margin[STAMP_BITS-1];
  endfunction

  // job and prefetch holding registers, free again once their last op
  // has issued

  typedef struct packed {
    logic [9:0]                   pkt;
    logic [10:0]                  mid;
    logic [10:0]                  len;
    logic [7:0]                   qp;
    logic [3:0]                   pd;
    logic [26:0]                  dir;
    logic [11:0]                  offset;
    logic [19:0]                  vpn0;
    logic [19:0]                  vpn1;
    logic [RECORD_STAMP_BITS-1:0] t0;
    logic                         crossing;
  } job_t;

  job_t        job;
  logic        job_valid, job_second, job_taken;
  logic        pf_valid, pf_taken;
  logic [7:0]  pf_qp;
  logic [3:0]  pf_pd;
  logic [26:0] pf_dir;
  logic [19:0] pf_vpn;

  assign xj_ready  = rst_n && !job_valid;
  assign xpf_ready = rst_n && !pf_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      pf_valid  <= 1'b0;
    end else begin
      if (job_taken)
        job_valid <= 1'b0;
      if (xj_valid && xj_ready)
        job_valid <= 1'b1;
      if (pf_taken)
        pf_valid <= 1'b0;
      if (xpf_valid && xpf_ready)
        pf_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (xj_valid && xj_ready) begin
      logic [12:0] last_byte;
      last_byte = 13'(xj_va[11:0]) + 13'(xj_len) - 13'd1;
      job <= '{pkt: xj_pkt, mid: xj_mid, len: xj_len, qp: xj_qp, pd: xj_pd, dir: xj_dir,
               offset: xj_va[11:0], vpn0: xj_va[31:12], vpn1: xj_va[31:12] + 20'd1,
               t0: xj_t0[RECORD_STAMP_BITS-1:0], crossing: last_byte[12]};
    end
    if (xpf_valid && xpf_ready) begin
      pf_qp  <= xpf_qp;
      pf_pd  <= xpf_pd;
      pf_dir <= xpf_dir;
      pf_vpn <= xpf_vpn;
    end
  end

  // a prefetch of a page that a recent prefetch found or gave a way is
  // dropped at intake, because it would only find the page again. buffers
  // that share a page would otherwise take one lookup each on one set. an
  // eviction of the page, or a set read with a double error, forgets it
  localparam int RECENT = 4;

  logic [RECENT-1:0]            recent_valid;
  logic [TAG_BITS+SET_BITS-1:0] recent_key [RECENT];
  logic [1:0]                   recent_next;
  logic                         pf_known;

  always_comb begin
    pf_known = 1'b0;
    for (int i = 0; i < RECENT; i++)
      if (recent_valid[i] && recent_key[i] == {pf_pd, pf_vpn})
        pf_known = 1'b1;
  end

  // prefetch table: a prefetch that finds no replaceable way sends its
  // request from here, and one packet that misses on its page waits on it
  // as on a bypass request
  logic [ENTRIES-1:0] entry_valid, entry_waiting;
  logic [3:0]         entry_pd     [ENTRIES];
  logic [19:0]        entry_vpn    [ENTRIES];
  node_t              entry_waiter [ENTRIES];

  function automatic op_job_t job_fields(input job_t j, input logic page);
    return '{pkt: j.pkt, mid: j.mid, len: j.len, offset: j.offset, t0: j.t0,
             crossing: j.crossing, qp: j.qp, pd: j.pd, dir: j.dir,
             vpn: page ? j.vpn1 : j.vpn0};
  endfunction

  // responses are taken whenever they arrive and queue in the node engine;
  // the request credit below keeps the queue from ever filling. Large
  // mappings are split into 4 KiB translations, so the size is not kept

  logic                rsp_valid, rsp_pop;
  logic [XTAG_BITS-1:0] rsp_tag;
  logic                rsp_fault;
  logic [PPN_BITS-1:0] rsp_ppn;

  assign xrsp_ready = rst_n;

  // request queue

  logic                 xq_push, xq_prefetch;
  logic [XREQ_BITS-1:0] xq_word;
  logic [4:0]           xq_count;

  rrs_fifo_sync #(.WIDTH(XREQ_BITS + 1), .DEPTH(XREQ_DEPTH)) requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (xq_push),
    .in_ready  (),
    .in_data   ({xq_prefetch, xq_word}),
    .out_valid (xreq_valid),
    .out_ready (xreq_ready),
    .out_data  ({xreq_prefetch, xreq_tag, xreq_qp, xreq_dir, xreq_vpn}),
    .count     (xq_count)
  );

  // node engine and its command queue

  logic    cmd_push, cmd_valid, cmd_pop;
  cmd_t    cmd_word, cmd_head;
  logic [4:0] cmd_count;
  logic    unlink_valid, unlink_take;
  unlink_t unlink;

  rrs_fifo_sync #(.WIDTH($bits(cmd_t)), .DEPTH(CMD_DEPTH)) commands (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cmd_push),
    .in_ready  (),
    .in_data   (cmd_word),
    .out_valid (cmd_valid),
    .out_ready (cmd_pop),
    .out_data  (cmd_head),
    .count     (cmd_count)
  );

  rrs_xcache_nodes #(.SCAN_LIMIT(SCAN_LIMIT)) nodes (
    .clk             (clk),
    .rst_n           (rst_n),
    .now             (now_us[RECORD_STAMP_BITS-1:0]),
    .wait_limit      (wait_limit),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_pop),
    .cmd             (cmd_head),
    .unlink_valid    (unlink_valid),
    .unlink_take     (unlink_take),
    .unlink          (unlink),
    .pj_valid        (pj_valid),
    .pj_ready        (pj_ready),
    .pj_pkt          (pj_pkt),
    .pj_mid          (pj_mid),
    .pj_len          (pj_len),
    .pj_pa0          (pj_pa0),
    .pj_len0         (pj_len0),
    .pj_pa1          (pj_pa1),
    .oc_valid        (oc_valid),
    .oc_ready        (oc_ready),
    .oc_mid          (oc_mid),
    .oc_code         (oc_code),
    .free_valid      (free_valid),
    .free_ready      (free_ready),
    .free_pkt        (free_pkt),
    .rsp_in_valid    (xrsp_valid && xrsp_ready),
    .rsp_in_data     ({xrsp_tag, xrsp_fault, xrsp_ppn}),
    .rsp_valid       (rsp_valid),
    .rsp_pop         (rsp_pop),
    .rsp_data        ({rsp_tag, rsp_fault, rsp_ppn})
  );

  // set memory

  logic                     set_we, set_re;
  logic [SET_BITS-1:0]      set_waddr, set_raddr;
  logic [SET_WORD_BITS-1:0] set_wdata, set_rdata;
  logic                     set_single, set_double;
  logic                     inject_single, inject_double;
  logic                     inject_single_armed, inject_double_armed;

  rrs_xcache_ram #(.DATA_BITS(SET_WORD_BITS), .DEPTH(SETS)) set_ram (
    .clk                 (clk),
    .rst_n               (rst_n),
    .we                  (set_we),
    .waddr               (set_waddr),
    .wdata               (set_wdata),
    .inject_single       (inject_single),
    .inject_double       (inject_double),
    .inject_single_armed (inject_single_armed),
    .inject_double_armed (inject_double_armed),
    .re                  (set_re),
    .raddr               (set_raddr),
    .rvalid              (),
    .rdata               (set_rdata),
    .single_error        (set_single),
    .double_error        (set_double)
  );

  // the set memory holds no reset, so every set is written empty after one,
  // before the pipeline issues anything
  logic                clearing;
  logic [SET_BITS-1:0] clear_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_BITS'(SETS - 1))
        clearing <= 1'b0;
    end
  end

  // pipeline: issue, two read stages, compare, update, write. An op may
  // follow an op on its set two cycles behind, and then takes its set word
  // from the write stage instead of the memory. At one or three to five
  // cycles behind it would read a word that misses a write, so it waits

  stage_t s1, s2, s3, sc;
  logic   w_valid;
  logic [SET_BITS-1:0]      w_set;
  logic [SET_WORD_BITS-1:0] w_word;

  logic [OUT_BITS-1:0] outstanding;
  logic                busy;
  logic [SET_BITS-1:0] busy_set;
  logic [1:0]          busy_way;
  logic [SET_BITS-1:0] sweep_set, sweep_next;
  logic [9:0]          pass_cycles;
  logic                sweep_behind;

  // sets done against 256 sets in 400 cycles, 25 / 16 cycles a set
  assign sweep_behind = 14'(sweep_set) * 14'd25 <= 14'(pass_cycles) * 14'd16;
  logic [1:0]          sweep_turn;
  logic                resweep_valid, resweep_pop, resweep_push;
  logic [SET_BITS-1:0] resweep_set;
  logic [1:0]          victim_start;
  page_result_t        first_page;
  unlink_t             held_unlink;

  function automatic logic reads_set(input stage_t s);
    return s.op != OP_BYPASS && s.op != OP_ORPHANS;
  endfunction

  function automatic logic in_flight(input stage_t s, input logic [SET_BITS-1:0] set);
    return s.valid && reads_set(s) && s.set == set;
  endfunction

  function automatic logic may_request(input stage_t s);
    return s.valid && (s.op == OP_LOOKUP || s.op == OP_PREFETCH);
  endfunction

  // error epochs: the ways of a set read with a double error are lost with
  // their wait lists. The epoch flips at the error, and once every fill of
  // an older way has come back, a packet of the older epoch that still waits
  // on a way can only have waited on a lost one, so the node engine discards
  // it. A second error in another set before then waits for a moment with
  // no fill outstanding and discards every such packet
  logic                epoch, round_open, round_all;
  logic [SET_BITS-1:0] round_set;
  logic [OUT_BITS-1:0] fills_open, old_fills;
  logic                orphans_due, orphans_in_flight;

  assign orphans_due = round_open && (round_all ? fills_open == 0 : old_fills == 0);

  // issue

  stage_t issue;
  logic [2:0] ops_ahead, requests_ahead;
  logic job_sets_free, pf_set_free, sweep_set_free, fill_set_free, unlink_set_free;

  // set_open: an op may issue now; next_open: a second page may issue in
  // the next cycle, when every op in flight is one stage further on
  function automatic logic set_open(input stage_t a, input stage_t b, input stage_t c,
                                    input stage_t d, input logic wv,
                                    input logic [SET_BITS-1:0] ws,
                                    input logic [SET_BITS-1:0] set);
    return !in_flight(a, set)
        && (in_flight(b, set) || !(in_flight(c, set) || in_flight(d, set) || (wv && ws == set)));
  endfunction

  function automatic logic next_open(input stage_t a, input stage_t b, input stage_t c,
                                     input stage_t d, input logic [SET_BITS-1:0] set);
    return in_flight(a, set) || !(in_flight(b, set) || in_flight(c, set) || in_flight(d, set));
  endfunction

  // a sweep in flight may start a scan, and a fill must not empty the list
  // under it
  function automatic logic sweep_in_flight(input stage_t s, input logic [SET_BITS-1:0] set);
    return s.valid && s.op == OP_SWEEP && s.set == set;
  endfunction

  always_comb begin
    ops_ahead      = 3'(s1.valid) + 3'(s2.valid) + 3'(s3.valid) + 3'(sc.valid);
    requests_ahead = 3'(may_request(s1)) + 3'(may_request(s2)) + 3'(may_request(s3))
                   + 3'(may_request(sc));
  end

  assign sweep_next      = (resweep_valid && !busy) ? resweep_set : sweep_set;
  assign job_sets_free   = set_open(s1, s2, s3, sc, w_valid, w_set, job.vpn0[7:0])
                        && (!job.crossing || next_open(s1, s2, s3, sc, job.vpn1[7:0]));
  assign pf_set_free     = set_open(s1, s2, s3, sc, w_valid, w_set, pf_vpn[7:0]);
  assign sweep_set_free  = set_open(s1, s2, s3, sc, w_valid, w_set, sweep_next);
  assign fill_set_free   = set_open(s1, s2, s3, sc, w_valid, w_set, rsp_tag[9:2])
                        && !(sweep_in_flight(s1, rsp_tag[9:2]) || sweep_in_flight(s2, rsp_tag[9:2])
                             || sweep_in_flight(s3, rsp_tag[9:2]) || sweep_in_flight(sc, rsp_tag[9:2]));
  assign unlink_set_free = set_open(s1, s2, s3, sc, w_valid, w_set, unlink.set);

  // queue room is worked out a cycle ahead, counting one more op issued in
  // between, to keep the adders off the issue path; an unlink may use the
  // last two command slots, so that the node engine never waits on it

  logic command_room, command_room_reserved, job_room, pf_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_room          <= 1'b0;
      command_room_reserved <= 1'b0;
      job_room              <= 1'b0;
      pf_room               <= 1'b0;
    end else begin
      logic [5:0] command_load, request_load;
      logic [OUT_BITS:0] response_load;
      command_load  = 6'(cmd_count) + 6'(ops_ahead) + 6'd1;
      request_load  = 6'(xq_count) + 6'(requests_ahead) + 6'd1;
      response_load = (OUT_BITS+1)'(outstanding) + (OUT_BITS+1)'(requests_ahead) + 1'b1;
      command_room          <= command_load + 6'd1 <= 6'(CMD_DEPTH);
      command_room_reserved <= command_load + 6'd3 <= 6'(CMD_DEPTH);
      job_room <= command_load + 6'd3 <= 6'(CMD_DEPTH)
               && request_load + 6'd2 <= 6'(XREQ_DEPTH)
               && response_load + 2 <= (OUT_BITS+1)'(RESPONSE_DEPTH);
      pf_room  <= command_load + 6'd3 <= 6'(CMD_DEPTH)
               && request_load + 6'd1 <= 6'(XREQ_DEPTH)
               && response_load + 1 <= (OUT_BITS+1)'(RESPONSE_DEPTH);
    end
  end

  // the sweep takes two of every three slots that jobs and prefetches want
  // while it is behind a pass of the 256 sets in 400 cycles, and only the
  // slots they leave while it is ahead, so that prefetches are not held up
  // by a sweep that has time to spare. A job or prefetch two cycles behind
  // an op on its set goes first, because a cycle later its set is closed for
  // four cycles
  always_comb begin
    logic sweep_ok, job_ok, pf_ok, job_window, pf_window;
    logic take_job, take_pf, take_sweep;

    sweep_ok   = sweep_set_free && command_room_reserved;
    job_ok     = job_valid && !job_second && job_sets_free && job_room;
    pf_ok      = pf_valid && !pf_known && pf_set_free && pf_room;
    job_window = in_flight(s2, job.vpn0[7:0]);
    pf_window  = in_flight(s2, pf_vpn[7:0]);

    issue       = '0;
    rsp_pop     = 1'b0;
    unlink_take = 1'b0;
    job_taken   = 1'b0;
    pf_taken    = 1'b0;
    take_job    = 1'b0;
    take_pf     = 1'b0;
    take_sweep  = 1'b0;

    if (clearing) begin
      // nothing issues until every set has been written empty
    end else if (job_second) begin
      issue = '{valid: 1'b1, op: OP_LOOKUP, set: job.vpn1[7:0], page: 1'b1, last: 1'b1,
                job: job_fields(job, 1'b1), default: '0};
      job_taken = 1'b1;
    end else if (unlink_valid && unlink_set_free && command_room) begin
      issue = '{valid: 1'b1, op: OP_UNLINK, set: unlink.set, default: '0};
      unlink_take = 1'b1;
    end else if (rsp_valid && command_room_reserved && (rsp_tag[XTAG_BITS-1]
                 || (fill_set_free && !(busy && rsp_tag[9:0] == {busy_set, busy_way})))) begin
      issue = '{valid: 1'b1, op: rsp_tag[XTAG_BITS-1] ? OP_BYPASS : rsp_tag[10] ? OP_ENTRY : OP_FILL,
                set: rsp_tag[9:2], tag: rsp_tag, fault: rsp_fault, ppn: rsp_ppn,
                job: '{pd: entry_pd[rsp_tag[1:0]], vpn: entry_vpn[rsp_tag[1:0]], default: '0},
                default: '0};
      rsp_pop = 1'b1;
    end else if (orphans_due && !orphans_in_flight && command_room_reserved) begin
      issue = '{valid: 1'b1, op: OP_ORPHANS, default: '0};
    end else if (job_ok && job_window) begin
      take_job = 1'b1;
    end else if (pf_ok && pf_window) begin
      take_pf = 1'b1;
    end else if (sweep_turn != 0 && sweep_behind && sweep_ok) begin
      take_sweep = 1'b1;
    end else if (job_ok) begin
      take_job = 1'b1;
    end else if (pf_ok) begin
      take_pf = 1'b1;
    end else if (sweep_ok) begin
      take_sweep = 1'b1;
    end

    if (take_job) begin
      issue = '{valid: 1'b1, op: OP_LOOKUP, set: job.vpn0[7:0], page: 1'b0,
                last: !job.crossing, job: job_fields(job, 1'b0), default: '0};
      job_taken = !job.crossing;
    end
    if (take_pf) begin
      issue = '{valid: 1'b1, op: OP_PREFETCH, set: pf_vpn[7:0], last: 1'b1,
                job: '{qp: pf_qp, pd: pf_pd, dir: pf_dir, vpn: pf_vpn, default: '0},
                default: '0};
      pf_taken = 1'b1;
    end
    if (take_sweep)
      issue = '{valid: 1'b1, op: OP_SWEEP, set: sweep_next, default: '0};
    if (pf_valid && pf_known)
      pf_taken = 1'b1;
    resweep_pop = issue.valid && issue.op == OP_SWEEP && resweep_valid && !busy;
    issue.forward = issue.valid && reads_set(issue) && in_flight(s2, issue.set);

    // a forwarded op skips the read, which may meet the write of its set
    set_re    = issue.valid && reads_set(issue) && !issue.forward;
    set_raddr = issue.set;
  end

  // compare stage: tag match, victim and expired heads, registered for the
  // update stage

  function automatic logic [2:0] pick_victim(input way_t [WAYS-1:0] ways, input logic [1:0] start);
    logic found;
    logic [1:0] index;
    found = 1'b0;
    index = '0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] i;
      i = start + 2'(step);
      if (ways[i].state == WAY_VALID) begin
        found = 1'b1;
        index = i;
      end
    end
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] i;
      i = start + 2'(step);
      if (ways[i].state == WAY_INVALID) begin
        found = 1'b1;
        index = i;
      end
    end
    return {found, index};
  endfunction

  way_t [WAYS-1:0] ways_read, ways_in;
  logic            u_single, u_double;
  logic            u_hit;
  logic [1:0]      u_hit_index;
  logic [2:0]      u_victim;
  logic            u_expiring;
  logic [1:0]      u_expiring_index;
  logic            u_held;
  logic            u_entry;
  logic [1:0]      u_entry_index;

  // a set read with a double error counts as empty and is written back so;
  // only the states are masked here, and the write clears the rest. A
  // forwarded op takes the injected error of the write it forwards from, as
  // the read it skips would have, so that an injection is always seen by the
  // next op on its set
  logic word_single, word_double;

  always_comb begin
    logic [SET_WORD_BITS-1:0] word;
    word        = s3.forward ? w_word : set_rdata;
    word_double = s3.forward ? w_valid && (inject_double || inject_double_armed) : set_double;
    word_single = s3.forward ? w_valid && !word_double && (inject_single || inject_single_armed)
                             : set_single;
    for (int i = 0; i < WAYS; i++) begin
      ways_read[i] = way_t'(word[i*WAY_BITS +: WAY_BITS]);
      if (word_double)
        ways_read[i].state = WAY_INVALID;
    end
  end

  always_ff @(posedge clk) begin
    logic [TAG_BITS-1:0] key;
    key = {s3.job.pd, s3.job.vpn[19:8]};
    ways_in  <= ways_read;
    u_single <= word_single;
    u_double <= word_double;
    u_hit    <= 1'b0;
    u_hit_index <= '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (ways_read[i].state != WAY_INVALID && ways_read[i].tag == key) begin
        u_hit       <= 1'b1;
        u_hit_index <= 2'(i);
      end
    end
    u_victim <= pick_victim(ways_read, victim_start);
    // a packet takes the entry of its page only while it has no waiter
    u_entry       <= 1'b0;
    u_entry_index <= '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && {entry_pd[i], entry_vpn[i]} == {s3.job.pd, s3.job.vpn}
          && (s3.op == OP_PREFETCH || !entry_waiting[i])) begin
        u_entry       <= 1'b1;
        u_entry_index <= 2'(i);
      end
    end
    // the lost pending ways may still have fills in flight under their
    // tags, so the set takes no new way until the epoch's discard is made
    u_held   <= round_open && (round_all || s3.set == round_set);
    u_expiring <= 1'b0;
    u_expiring_index <= '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      way_list_t l;
      l = way_list_t'(ways_read[i].body);
      if (ways_read[i].state == WAY_PENDING && l.head != NIL && head_expired(cutoff, l.head_t0)) begin
        u_expiring       <= 1'b1;
        u_expiring_index <= 2'(i);
      end
    end
  end

  // update stage: at most one way changes, so the way is picked first and
  // then rewritten

  logic            c_write;
  logic            c_resweep;
  logic            c_busy_start, c_busy_clear;
  page_result_t    c_page;
  logic            c_allocated;
  logic            c_modify;
  logic [1:0]      c_index;
  way_t            c_way;

  logic ev_request, ev_bypass;
  logic fill_old, orphans_push;
  logic replaceable, entry_take, entry_filled, c_replaced;
  logic [1:0] entry_free, entry_index;

  always_comb begin
    logic [TAG_BITS-1:0] key;
    op_job_t             work;
    node_t               node;
    way_t                base;
    way_list_t           list;
    page_result_t        page0;
    logic                allocate;
    logic [30:0]         fill_body;

    work = sc.job;
    key  = {work.pd, work.vpn[19:8]};
    node = {sc.page, work.pkt};

    case (sc.op)
      OP_FILL:   c_index = sc.tag[1:0];
      OP_SWEEP:  c_index = u_expiring_index;
      OP_UNLINK: c_index = held_unlink.way;
      default:   c_index = u_hit ? u_hit_index : u_victim[1:0];
    endcase
    base  = ways_in[c_index];
    list  = way_list_t'(base.body);
    c_way = base;
    replaceable = u_victim[2] && !u_double && !u_held;
    allocate    = (sc.op == OP_LOOKUP || sc.op == OP_PREFETCH) && !u_hit && !u_entry && replaceable;
    fill_body   = 31'(result_t'{fault: sc.fault, ppn: sc.ppn});

    entry_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (!entry_valid[i])
        entry_free = 2'(i);
    entry_take  = sc.op == OP_PREFETCH && !u_hit && !u_entry && !allocate && !(&entry_valid);
    entry_index = sc.tag[1:0];

    c_modify     = 1'b0;
    c_resweep    = 1'b0;
    c_busy_start = 1'b0;
    c_busy_clear = 1'b0;
    c_page       = '0;
    c_allocated  = 1'b0;
    cmd_push     = 1'b0;
    cmd_word     = '0;
    fill_old     = 1'b0;
    orphans_push = 1'b0;
    xq_push      = 1'b0;
    ev_request   = 1'b0;
    ev_bypass    = 1'b0;
    entry_filled = 1'b0;
    page0        = sc.page ? first_page : c_page;

    // a miss sends its request whether or not it gets a way
    xq_word = {entry_take ? {2'b01, sc.set, entry_free}
               : !allocate ? {1'b1, sc.page, work.pkt} : {2'b00, sc.set, c_index},
               work.qp, work.dir, work.vpn};

    if (allocate) begin
      c_way.tag   = key;
      c_way.state = WAY_PENDING;
      c_way.epoch = epoch;
      c_way.body  = way_list_t'{prefetch: sc.op == OP_PREFETCH,
                                head_t0: work.t0[STAMP_BITS-1:0],
                                tail: sc.op == OP_PREFETCH ? NIL : node,
                                head: sc.op == OP_PREFETCH ? NIL : node};
    end

    if (sc.valid) begin
      case (sc.op)
        OP_LOOKUP: begin
          if (u_hit && base.state == WAY_PENDING) begin
            if (list.head == NIL) begin
              list.head    = node;
              list.head_t0 = work.t0[STAMP_BITS-1:0];
            end else begin
              c_page.append = 1'b1;
              c_page.tail   = list.tail;
            end
            list.tail   = node;
            c_way.body  = list;
            c_page.kind = PAGE_WAIT;
            c_modify    = 1'b1;
          end else if (u_hit) begin
            c_page.kind  = PAGE_HIT;
            c_page.fault = base.body[PPN_BITS];
            c_page.ppn   = base.body[PPN_BITS-1:0];
            c_way.state = WAY_VALID;
            c_modify    = base.state == WAY_UNUSED;
          end else if (u_entry) begin
            c_page.kind = PAGE_BYPASS;
          end else begin
            c_page.kind = allocate ? PAGE_WAIT : PAGE_BYPASS;
            c_modify    = allocate;
            c_allocated = allocate;
            xq_push     = 1'b1;
            ev_request  = 1'b1;
            ev_bypass   = !allocate;
          end

          if (sc.last) begin
            page0    = sc.page ? first_page : c_page;
            cmd_push = 1'b1;
            cmd_word.pkt      = work.pkt;
            cmd_word.mid      = work.mid;
            cmd_word.len      = work.len;
            cmd_word.offset   = work.offset;
            cmd_word.t0       = work.t0;
            cmd_word.crossing = work.crossing;
            cmd_word.ppn0     = page0.ppn;
            cmd_word.ppn1     = c_page.ppn;
            cmd_word.fault    = page0.fault || (work.crossing && c_page.fault);
            if (page0.kind == PAGE_HIT && (!work.crossing || c_page.kind == PAGE_HIT)) begin
              cmd_word.kind = CMD_PLACE;
            end else begin
              cmd_word.kind   = CMD_PARK;
              cmd_word.need   = {work.crossing && c_page.kind != PAGE_HIT, page0.kind != PAGE_HIT};
              cmd_word.append = {work.crossing && c_page.append, page0.append};
              cmd_word.bypass = {work.crossing && c_page.kind == PAGE_BYPASS,
                                 page0.kind == PAGE_BYPASS};
              cmd_word.epoch  = epoch;
              cmd_word.node_a = page0.tail;
              cmd_word.node_b = c_page.tail;
            end
          end
        end

        // a prefetch that finds no replaceable way sends its request from a
        // table entry; one whose page has an entry already needs none, and
        // one that finds the table full is reported below
        OP_PREFETCH: begin
          c_modify    = allocate;
          c_allocated = allocate;
          xq_push     = allocate || entry_take;
          ev_request  = allocate || entry_take;
        end

        // a fill that finds no pending way belongs to a way that was lost
        OP_FILL: begin
          fill_old = base.state != WAY_PENDING || base.epoch != epoch;
          if (base.state == WAY_PENDING) begin
            c_way.state = (list.prefetch && list.head == NIL) ? WAY_UNUSED : WAY_VALID;
            c_way.body  = fill_body;
            c_modify    = 1'b1;
            if (list.head != NIL) begin
              cmd_push        = 1'b1;
              cmd_word.kind   = CMD_WALK;
              cmd_word.node_a = list.head;
              cmd_word.node_b = list.tail;
              cmd_word.fault  = sc.fault;
              cmd_word.ppn0   = sc.ppn;
            end
          end
        end

        // an entry answer is no fill of a way, so fills_open does not see it
        OP_ENTRY: begin
          if (entry_valid[entry_index] && !u_hit && replaceable) begin
            c_way.tag    = key;
            c_way.state  = entry_waiting[entry_index] ? WAY_VALID : WAY_UNUSED;
            c_way.epoch  = epoch;
            c_way.body   = fill_body;
            c_modify     = 1'b1;
            entry_filled = 1'b1;
          end
          if (entry_valid[entry_index] && entry_waiting[entry_index]) begin
            cmd_push        = 1'b1;
            cmd_word.kind   = CMD_BYPASS;
            cmd_word.pkt    = entry_waiter[entry_index][9:0];
            cmd_word.node_a = entry_waiter[entry_index];
            cmd_word.fault  = sc.fault;
            cmd_word.ppn0   = sc.ppn;
          end
        end

        OP_BYPASS: begin
          cmd_push       = 1'b1;
          cmd_word.kind   = CMD_BYPASS;
          cmd_word.pkt    = sc.tag[9:0];
          cmd_word.node_a = sc.tag[NODE_BITS-1:0];
          cmd_word.fault  = sc.fault;
          cmd_word.ppn0  = sc.ppn;
        end

        // the set is swept again once the expiry in progress is done, for
        // its other ways and for a new head that has expired as well
        OP_SWEEP: begin
          if (u_expiring) begin
            c_resweep = 1'b1;
            if (!busy) begin
              c_busy_start    = 1'b1;
              cmd_push        = 1'b1;
              cmd_word.kind   = CMD_SCAN;
              cmd_word.mid    = 11'({sc.set, c_index});
              cmd_word.node_a = list.head;
              cmd_word.node_b = list.tail;
            end
          end
        end

        OP_UNLINK: begin
          c_busy_clear = 1'b1;
          if (base.state == WAY_PENDING && list.head == held_unlink.first
              && held_unlink.count != 0) begin
            if (held_unlink.all && list.tail != held_unlink.last) begin
              // nodes were appended after the scan read the tail, so the scan
              // runs again with the new tail
              c_busy_clear    = 1'b0;
              cmd_push        = 1'b1;
              cmd_word.kind   = CMD_SCAN;
              cmd_word.mid    = 11'({sc.set, c_index});
              cmd_word.node_a = held_unlink.first;
              cmd_word.node_b = list.tail;
            end else begin
              if (held_unlink.all) begin
                list.head = NIL;
                list.tail = NIL;
              end else begin
                list.head    = held_unlink.next;
                list.head_t0 = held_unlink.next_t0;
                c_resweep    = 1'b1;
              end
              c_way.body      = list;
              c_modify        = 1'b1;
              cmd_push        = 1'b1;
              cmd_word.kind   = CMD_EXPIRED;
              cmd_word.node_a = held_unlink.first;
              cmd_word.len    = 11'(held_unlink.count);
            end
          end
        end

        // the condition is checked again, since an error may have come in
        // behind the issue
        OP_ORPHANS: begin
          if (orphans_due) begin
            orphans_push  = 1'b1;
            cmd_push      = 1'b1;
            cmd_word.kind  = CMD_ORPHANS;
            cmd_word.epoch = !epoch;
            cmd_word.all   = round_all;
          end
        end

        default: ;
      endcase
    end

    c_write    = c_modify || u_single || u_double;
    c_replaced = c_allocated || entry_filled;
  end

  // prefetch table entries

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_waiting <= '0;
    end else if (sc.valid) begin
      if (entry_take) begin
        entry_valid[entry_free]   <= 1'b1;
        entry_waiting[entry_free] <= 1'b0;
      end
      if (sc.op == OP_LOOKUP && !u_hit && u_entry)
        entry_waiting[u_entry_index] <= 1'b1;
      if (sc.op == OP_ENTRY) begin
        entry_valid[entry_index]   <= 1'b0;
        entry_waiting[entry_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sc.valid && entry_take) begin
      entry_pd[entry_free]  <= sc.job.pd;
      entry_vpn[entry_free] <= sc.job.vpn;
    end
    if (sc.valid && sc.op == OP_LOOKUP && !u_hit && u_entry)
      entry_waiter[u_entry_index] <= {sc.page, sc.job.pkt};
  end

  // recent prefetch pages

  logic                         recent_add, recent_evict;
  logic [TAG_BITS+SET_BITS-1:0] evicted_key;

  assign recent_add   = sc.valid && sc.op == OP_PREFETCH && (u_hit || c_allocated);
  assign recent_evict = c_replaced && ways_in[c_index].state == WAY_VALID;
  assign evicted_key  = {ways_in[c_index].tag, sc.set};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_next  <= '0;
    end else if (sc.valid && u_double) begin
      recent_valid <= '0;
    end else begin
      for (int i = 0; i < RECENT; i++)
        if (recent_evict && recent_key[i] == evicted_key)
          recent_valid[i] <= 1'b0;
      if (recent_add) begin
        recent_valid[recent_next] <= 1'b1;
        recent_next <= recent_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (recent_add)
      recent_key[recent_next] <= {sc.job.pd, sc.job.vpn};

  // sets to sweep again out of turn

  assign resweep_push = c_resweep;

  rrs_fifo_sync #(.WIDTH(SET_BITS), .DEPTH(8)) resweeps (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (resweep_push),
    .in_ready  (),
    .in_data   (sc.set),
    .out_valid (resweep_valid),
    .out_ready (resweep_pop),
    .out_data  (resweep_set),
    .count     ()
  );

  // pipeline registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      sc <= '0;
      w_valid      <= 1'b0;
      job_second   <= 1'b0;
      outstanding  <= '0;
      busy         <= 1'b0;
      busy_set     <= '0;
      busy_way     <= '0;
      sweep_set    <= '0;
      pass_cycles  <= '0;
      sweep_turn   <= '0;
      victim_start <= '0;
      first_page   <= '0;
      held_unlink  <= '0;
      epoch        <= 1'b0;
      round_open   <= 1'b0;
      round_all    <= 1'b0;
      round_set    <= '0;
      fills_open   <= '0;
      old_fills    <= '0;
    end else begin
      s1 <= issue;
      s2 <= s1;
      s3 <= s2;
      sc <= s3;

      w_valid <= (sc.valid && reads_set(sc) && c_write) || clearing;

      job_second <= issue.valid && issue.op == OP_LOOKUP && !issue.page && job.crossing;

      outstanding <= outstanding + OUT_BITS'(xq_push) - OUT_BITS'(rsp_pop);

      if (c_busy_clear)
        busy <= 1'b0;
      if (c_busy_start) begin
        busy     <= 1'b1;
        busy_set <= sc.set;
        busy_way <= u_expiring_index;
      end

      if (issue.valid && issue.op == OP_SWEEP && !resweep_pop)
        sweep_set <= sweep_set + 1'b1;
      sweep_turn <= (sweep_turn == 2'd2) ? 2'd0 : sweep_turn + 2'd1;
      pass_cycles <= (issue.valid && issue.op == OP_SWEEP && !resweep_pop && sweep_set == '1) ? '0
                   : (pass_cycles == '1) ? pass_cycles : pass_cycles + 1'b1;

      if (c_replaced)
        victim_start <= victim_start + 1'b1;
      if (sc.valid && sc.op == OP_LOOKUP && !sc.last)
        first_page <= c_page;
      if (unlink_take)
        held_unlink <= unlink;

      // a fill is counted from the allocation of its way until it is applied
      fills_open <= fills_open + OUT_BITS'(c_allocated)
                  - OUT_BITS'(sc.valid && sc.op == OP_FILL);
      if (sc.valid && sc.op == OP_FILL && fill_old)
        old_fills <= old_fills - 1'b1;

      if (sc.valid && u_double) begin
        if (!round_open) begin
          epoch      <= !epoch;
          round_open <= 1'b1;
          round_set  <= sc.set;
          old_fills  <= fills_open - OUT_BITS'(sc.op == OP_FILL);
        end else if (sc.set != round_set) begin
          round_all <= 1'b1;
        end
      end else if (orphans_push) begin
        round_open <= 1'b0;
        round_all  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      orphans_in_flight <= 1'b0;
    else if (issue.valid && issue.op == OP_ORPHANS)
      orphans_in_flight <= 1'b1;
    else if (sc.valid && sc.op == OP_ORPHANS)
      orphans_in_flight <= 1'b0;
  end

  always_ff @(posedge clk) begin
    w_set <= clearing ? clear_set : sc.set;
    for (int i = 0; i < WAYS; i++)
      w_word[i*WAY_BITS +: WAY_BITS] <= (c_modify && c_index == 2'(i)) ? c_way
                                      : (u_double || clearing) ? '0 : ways_in[i];
  end

  assign set_we    = w_valid;
  assign set_waddr = w_set;
  assign set_wdata = w_word;

  // register block

  localparam int COUNTERS = 4;

  localparam int C_REQUESTS      = 0;
  localparam int C_BYPASS        = 1;
  localparam int C_CORRECTED     = 2;
  localparam int C_UNCORRECTABLE = 3;

  // byte offsets: 0x08 reads the requests in flight and 0x48 is the
  // injection command
  function automatic logic [15:0] counter_offset(input int index);
    return (index >= C_CORRECTED) ? 16'(16'h40 + 4 * (index - C_CORRECTED)) : 16'(4 * index);
  endfunction

  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  assign counter_event[C_REQUESTS]      = ev_request;
  assign counter_event[C_BYPASS]        = ev_bypass;
  assign counter_event[C_CORRECTED]     = sc.valid && u_single;
  assign counter_event[C_UNCORRECTABLE] = sc.valid && u_double;

  assign ecc_uncorrectable = counter_event[C_UNCORRECTABLE];
  assign ecc_corrected     = counter_event[C_CORRECTED];

  assign xq_prefetch = sc.op == OP_PREFETCH;

  // a prefetch that neither hits, takes a way or an entry, nor finds its page
  // in the table goes back to its qp, which owes it again
  assign pf_lost_valid = sc.valid && sc.op == OP_PREFETCH && !u_hit && !u_entry && !c_allocated
                      && !entry_take;
  assign pf_lost_qp    = sc.job.qp;

  // packets that wait for a translation, for the trace
  assign park_valid = cmd_push && cmd_word.kind == CMD_PARK;
  assign park_qp    = sc.job.qp;
  assign park_pkt   = cmd_word.pkt;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic written;
    assign written = rb_req && rb_we && rb_addr == counter_offset(k);
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        counter[k] <= '0;
      else if (written)
        counter[k] <= rb_wdata + 32'(counter_event[k]);
      else
        counter[k] <= counter[k] + 32'(counter_event[k]);
    end
  end

  assign inject_single = rb_req && rb_we && rb_addr == 16'h48 && rb_wdata[0];
  assign inject_double = rb_req && rb_we && rb_addr == 16'h48 && rb_wdata[1];

  logic        reg_known;
  logic [31:0] reg_value;

  always_comb begin
    reg_known = 1'b0;
    reg_value = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (rb_addr == counter_offset(k)) begin
        reg_known = 1'b1;
        reg_value = counter[k];
      end
    end
    if (rb_addr == 16'h08) begin
      reg_known = 1'b1;
      reg_value = 32'(outstanding);
    end
    if (rb_addr == 16'h48) begin
      reg_known = 1'b1;
      reg_value = {30'd0, inject_double_armed || inject_double,
                   inject_single_armed || inject_single};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack   <= 1'b0;
      rb_err   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack   <= rb_req;
      rb_err   <= rb_req && !reg_known;
      rb_rdata <= (rb_req && !rb_we) ? reg_value : '0;
    end
  end

endmodule
