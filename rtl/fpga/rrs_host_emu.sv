module rrs_host_emu #(
  parameter int DTAG_BITS   = 6,
  parameter int XTAG_BITS   = 12,
  parameter int CORE_MHZ    = 50,
  parameter int REQUESTS    = 384,
  parameter int READ_BEATS  = 16,
  parameter int CROSS_DEPTH = 16,
  parameter int HD_DEPTH    = 16,
  parameter int LEAD_US     = 2,
  parameter int XHOLD       = 16,
  parameter int DHOLD       = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 tx_hold,

  input  logic                 dreq_valid,
  output logic                 dreq_ready,
  input  logic [7:0]           dreq_qp,
  input  logic [11:0]          dreq_group,
  input  logic [26:0]          dreq_addr,
  input  logic [DTAG_BITS-1:0] dreq_tag,
  output logic                 drsp_valid,
  input  logic                 drsp_ready,
  output logic [63:0]          drsp_data,
  output logic                 drsp_last,
  output logic [DTAG_BITS-1:0] drsp_tag,

  input  logic                 xreq_valid,
  output logic                 xreq_ready,
  input  logic [XTAG_BITS-1:0] xreq_tag,
  input  logic [7:0]           xreq_qp,
  input  logic [26:0]          xreq_dir,
  input  logic [19:0]          xreq_vpn,
  output logic                 xrsp_valid,
  input  logic                 xrsp_ready,
  output logic [XTAG_BITS-1:0] xrsp_tag,
  output logic                 xrsp_fault,
  output logic                 xrsp_large,
  output logic [14:0]          xrsp_ppn,

  input  logic                 hw_valid,
  output logic                 hw_ready,
  input  logic [22:0]          hw_addr,
  input  logic [127:0]         hw_data,
  input  logic [15:0]          hw_mask,
  input  logic                 hw_last,
  output logic                 hw_ack,
  output logic                 sdram_replay,

  input  logic                 rb_req,
  input  logic                 rb_we,
  input  logic [14:0]          rb_addr,
  input  logic [31:0]          rb_wdata,
  input  logic                 rb_abort,
  output logic                 rb_ack,
  output logic [31:0]          rb_rdata,
  output logic                 rb_err,

  input  logic                 hb_valid,
  output logic                 hb_ready,
  input  logic [26:3]          hb_addr,
  input  logic [16:0]          hb_count,
  output logic                 hd_valid,
  input  logic                 hd_ready,
  output logic [63:0]          hd_data,
  input  logic [$clog2(HD_DEPTH):0] hd_space,

  input  logic                 clk_tx,
  input  logic                 rst_tx_n,
  input  logic                 sdram_ready,
  output logic [1:0]           sd_req_valid,
  input  logic [1:0]           sd_req_ready,
  output logic [1:0]           sd_req_write,
  output logic [1:0][26:6]     sd_req_addr,
  output logic [1:0][7:0]      sd_req_beats,
  output logic [1:0][63:0]     sd_req_wdata,
  output logic [1:0][7:0]      sd_req_wmask,
  input  logic                 sd_rd_valid,
  input  logic [63:0]          sd_rd_data,
  input  logic [1:0]           sd_wr_ack
);

  localparam int ENTRY_BITS  = 9;
  localparam int EXTRA_BASE  = 384;
  localparam int CREDIT_BITS = $clog2(READ_BEATS + 1);
  localparam int HD_BITS     = $clog2(HD_DEPTH) + 1;

  // payload of a translation request: tag, vpn, directory bits 26:14
  localparam int PAYLOAD = XTAG_BITS + 33;
  localparam int X_TAG   = 33;
  localparam int X_VPN   = 13;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // one word of the bucket memory; a word of an older generation is empty
  typedef struct packed {
    logic        nonempty;
    logic [7:0]  gen;
    entry_t      head;
    entry_t      tail;
  } bucket_t;

  // read contexts, in the order of their reads
  typedef enum logic [2:0] {
    K_DESC,
    K_DIR,
    K_TABLE,
    K_PCREAD,
    K_PCBURST,
    K_FAULT,
    K_LARGE
  } kind_t;

  // the beat count of a pc burst rides in low, and so does the page of a
  // translation answered from its directory entry
  typedef struct packed {
    kind_t                kind;
    logic                 epoch;
    logic [XTAG_BITS-1:0] tag;
    logic [14:0]          low;
    logic [13:0]          stamp;
  } context_t;

  // a directory or table entry read as fault, large, walk on and page
  typedef struct packed {
    logic        fault;
    logic        large_page;
    logic        walk;
    logic [14:0] ppn;
  } entry_view_t;

  function automatic entry_view_t view(input logic [31:0] word, input logic from_table, input logic [8:0] low);
    view = '0;
    if (!word[0])
      view.fault = 1'b1;
    else if (from_table) begin
      view.fault = word[31:27] != 5'd0;
      view.ppn   = view.fault ? 15'd0 : word[26:12];
    end else if (word[1]) begin
      view.large_page = 1'b1;
      view.fault = word[20:12] != 9'd0 || word[31:27] != 5'd0;
      view.ppn   = view.fault ? 15'd0 : {word[26:21], low};
    end else if (word[31:27] != 5'd0)
      view.fault = 1'b1;
    else
      view.walk = 1'b1;
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // time base
  logic [5:0]  now_sub;
  logic [14:0] now_us;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_sub <= '0;
      now_us  <= '0;
    end else if (now_sub == 6'(CORE_MHZ - 1)) begin
      now_sub <= '0;
      now_us  <= now_us + 1'b1;
    end else
      now_sub <= now_sub + 1'b1;
  end

  // drops: a core reset or a clk_tx reset empties the delay line
  logic core_seen, tx_seen;
  logic drop_start, dropping, tx_start;
  logic queue_flush, tx_flush;
  logic epoch;
  logic replay_wait, stopped;
  logic ready_core;

  assign tx_start   = tx_hold && !tx_seen;
  assign drop_start = (!core_rst_n && core_seen) || tx_start;
  assign dropping   = !core_rst_n || tx_hold;
  assign stopped    = tx_hold || replay_wait;

  rrs_sync2 ready_sync (.clk(clk), .rst_n(rst_n), .d(sdram_ready), .q(ready_core));

  // memories: requests and the extra table, list links, buckets
  logic          p_we, p_re;
  logic [1:0]    p_we_half;
  logic [8:0]    p_waddr, p_raddr;
  logic [71:0]   p_wdata, p_rdata;
  logic          l_we, l_re;
  logic [8:0]    l_waddr, l_raddr;
  entry_t        l_wdata, l_rdata;
  logic          b_we, b_re;
  logic [8:0]    b_waddr, b_raddr;
  bucket_t       b_wdata, b_rdata;

  // two columns written apart, so that an extra-table write touches one qp
  rrs_sram_1r1w #(.WIDTH(36), .DEPTH(512)) requests_low (
    .clk(clk), .we(p_we && p_we_half[0]), .waddr(p_waddr), .wdata(p_wdata[35:0]),
    .re(p_re), .raddr(p_raddr), .rdata(p_rdata[35:0])
  );

  rrs_sram_1r1w #(.WIDTH(36), .DEPTH(512)) requests_high (
    .clk(clk), .we(p_we && p_we_half[1]), .waddr(p_waddr), .wdata(p_wdata[71:36]),
    .re(p_re), .raddr(p_raddr), .rdata(p_rdata[71:36])
  );

  rrs_sram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(512)) links (
    .clk(clk), .we(l_we), .waddr(l_waddr), .wdata(l_wdata),
    .re(l_re), .raddr(l_raddr), .rdata(l_rdata)
  );

  rrs_sram_1r1w #(.WIDTH($bits(bucket_t)), .DEPTH(512)) buckets (
    .clk(clk), .we(b_we), .waddr(b_waddr), .wdata(b_wdata),
    .re(b_re), .raddr(b_raddr), .rdata(b_rdata)
  );

  // power-on clear of the buckets and of the extra table
  logic       clearing, clear_extra, extra_clearing;
  logic [8:0] clear_addr;

  assign extra_clearing = clearing && clear_extra && clear_addr < 9'd128;

  // register block
  logic        req_pending, req_we;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic [14:0] desc_q, xlat_q;
  logic [5:0]  desc_r, xlat_r;
  logic [31:0] desc_served, xlat_served;
  logic [8:0]  outstanding;

  typedef enum logic [2:0] {
    G_IDLE,
    G_DIVIDE,
    G_READ,
    G_TAKE,
    G_WRITE,
    G_READBACK,
    G_WINDOW
  } gstate_t;

  gstate_t     gstate;
  logic [19:0] div_a, quo_a;
  logic [6:0]  rem_a;
  logic [4:0]  div_steps;
  logic [33:0] extra_word;
  logic        g_p_read, g_p_write;

  // window registers
  logic [26:3] hm_address;
  logic [31:0] hm_staged, hm_kept;

  // pc operations on host memory
  typedef enum logic [2:0] {
    PC_NONE,
    PC_READ,
    PC_WRITE,
    PC_BURST
  } pc_op_t;

  pc_op_t      pc_op;
  logic        pc_issue, pc_done, pc_seq;
  logic [26:3] burst_issue_addr;
  logic [16:0] burst_issue_left;
  logic [HD_BITS-1:0] burst_flight;
  logic [23:0] burst_step;

  // reads of the request memory: the sequencer first, then registers, then
  // the front end
  logic        seq_p_read;
  logic        fe_p_read, fe_p_write;

  // input queue
  localparam int IN_BITS = 1 + 8 + 15 + 6 + PAYLOAD;

  logic               in_push, in_ready, in_valid, in_pop;
  logic [IN_BITS-1:0] in_data, in_head;
  logic               prefer_x, take_x, accept_ok;
  logic [PAYLOAD-1:0] x_payload, d_payload;

  assign accept_ok  = core_rst_n && !stopped && !queue_flush && in_ready &&
                      outstanding < 9'(REQUESTS);
  assign take_x     = xreq_valid && (!dreq_valid || prefer_x);
  assign xreq_ready = accept_ok && take_x;
  assign dreq_ready = accept_ok && !take_x;
  assign in_push    = (xreq_valid && xreq_ready) || (dreq_valid && dreq_ready);

  assign x_payload = {xreq_tag, xreq_vpn, xreq_dir[26:14]};
  assign d_payload = PAYLOAD'({dreq_addr[26:6], dreq_tag}) << (PAYLOAD - 21 - DTAG_BITS);
  assign in_data   = take_x ? {1'b1, xreq_qp, now_us, now_sub, x_payload}
                            : {1'b0, dreq_qp, now_us, now_sub, d_payload};

  // two places, so that ready is a register and the core can hand over a
  // request while the front end waits for the sequencer
  rrs_fifo_sync #(.WIDTH(IN_BITS), .DEPTH(2)) inputs (
    .clk(clk), .rst_n(rst_n && !queue_flush),
    .in_valid(in_push), .in_ready(in_ready), .in_data(in_data),
    .out_valid(in_valid), .out_ready(in_pop), .out_data(in_head), .count()
  );

  // front end: look up the extra delay and fix the deadline
  logic               fe_wait, fe_calc, fe_hold, fe_written;
  logic [10:0]        fe_extra_q;
  logic [5:0]         fe_extra_r;
  logic               fe_xlat;
  logic [7:0]         fe_qp;
  logic [14:0]        fe_us;
  logic [5:0]         fe_sub;
  logic [PAYLOAD-1:0] fe_payload;
  entry_t             fe_entry;
  logic [14:0]        fe_deadline;
  logic [5:0]         fe_deadline_sub;
  logic               fe_take;

  logic [33:0] half;
  logic [10:0] extra_q;
  logic [5:0]  extra_r;
  logic [7:0]  sub_sum;
  logic [1:0]  carry;
  logic [14:0] deadline;
  logic [5:0]  deadline_sub;

  // sequencer state
  logic [14:0] R;
  logic [14:0] lead_us;
  entry_t      rel_head, rel_tail;
  logic        rel_empty, head_wait;
  logic [5:0]  head_sub;
  logic        near_loaded, casc_pending, casc_active, casc_empty;
  logic [7:0]  casc_blk;
  entry_t      casc_head, casc_tail;
  logic [7:0]  gen;
  logic        alloc_valid;
  entry_t      alloc_entry;
  logic [8:0]  fresh, free_count;
  entry_t      free_head;

  // The delay line runs up to LEAD_US ahead of now_us, so that the reads of
  // a request are done by its deadline, and the answer is held until then.
  // The lead is kept to the shorter programmed delay, so that a request is
  // never already due when it is inserted and releases stay in deadline order.
  logic [14:0] lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lead <= '0;
    else if (desc_q < 15'(LEAD_US) || xlat_q < 15'(LEAD_US))
      lead <= (desc_q < xlat_q) ? desc_q : xlat_q;
    else
      lead <= 15'(LEAD_US);
  end

  assign lead_us = now_us + lead;

  assign half    = fe_qp[0] ? p_rdata[69:36] : p_rdata[33:0];
  assign extra_q = fe_xlat ? half[33:23] : half[16:6];
  assign extra_r = fe_xlat ? half[22:17] : half[5:0];
  assign sub_sum  = 8'(fe_sub) + 8'(fe_xlat ? xlat_r : desc_r) + 8'(fe_extra_r);
  assign carry    = (sub_sum >= 8'd100) ? 2'd2 : (sub_sum >= 8'd50) ? 2'd1 : 2'd0;
  assign deadline = fe_us + (fe_xlat ? xlat_q : desc_q) + 15'(fe_extra_q) + 15'(carry);
  assign deadline_sub = 6'(sub_sum - ((carry == 2'd2) ? 8'd100 : (carry == 2'd1) ? 8'd50 : 8'd0));

  // the next request is read in the cycle its predecessor goes to the sequencer
  assign fe_p_read  = !fe_wait && !fe_calc && (!fe_hold || fe_take) && in_valid && alloc_valid &&
                      !seq_p_read && !g_p_read && !extra_clearing && !g_p_write && !dropping;
  assign in_pop     = fe_p_read;
  assign fe_p_write = fe_hold && !fe_written && !extra_clearing && !g_p_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_wait         <= 1'b0;
      fe_calc         <= 1'b0;
      fe_hold         <= 1'b0;
      fe_written      <= 1'b0;
      fe_extra_q      <= '0;
      fe_extra_r      <= '0;
      fe_xlat         <= 1'b0;
      fe_qp           <= '0;
      fe_us           <= '0;
      fe_sub          <= '0;
      fe_payload      <= '0;
      fe_entry        <= '0;
      fe_deadline     <= '0;
      fe_deadline_sub <= '0;
      prefer_x        <= 1'b0;
    end else begin
      if (xreq_valid && dreq_valid && in_push)
        prefer_x <= !take_x;

      if (fe_p_write)
        fe_written <= 1'b1;
      if (fe_take)
        fe_hold <= 1'b0;

      if (fe_p_read) begin
        fe_wait    <= 1'b1;
        {fe_xlat, fe_qp, fe_us, fe_sub, fe_payload} <= in_head;
        fe_entry   <= alloc_entry;
      end
      if (fe_wait) begin
        fe_wait    <= 1'b0;
        fe_calc    <= 1'b1;
        fe_extra_q <= extra_q;
        fe_extra_r <= extra_r;
      end
      if (fe_calc) begin
        fe_calc         <= 1'b0;
        fe_hold         <= 1'b1;
        fe_written      <= 1'b0;
        fe_deadline     <= deadline;
        fe_deadline_sub <= deadline_sub;
      end
      if (dropping) begin
        fe_wait <= 1'b0;
        fe_calc <= 1'b0;
        fe_hold <= 1'b0;
      end
    end
  end

  // sequencer: bucket-list operations in two stages, a memory read and then
  // the writes. A request waits in the list of the microsecond its deadline
  // falls in; the 256 microsecond buckets cover the block of 128 us being
  // released and the next one, and a deadline further out waits in the list
  // of its block until the release enters the block before it, when that list
  // is moved into microsecond buckets. A list is released in arrival order,
  // each request once its own cycle has come.
  typedef enum logic [3:0] {
    Q_IDLE,
    Q_CLEAR,
    Q_INSERT,
    Q_POP,
    Q_ADVANCE,
    Q_LOAD,
    Q_STEP,
    Q_FREE
  } qstate_t;

  typedef enum logic [2:0] {
    OP_POP,
    OP_INSERT,
    OP_FREE,
    OP_ADVANCE,
    OP_LOAD,
    OP_STEP
  } op_t;

  qstate_t     qstate;
  op_t         op;
  logic        op_valid;
  logic [5:0]  op_ready, op_allowed;
  entry_t      op_entry;
  logic [8:0]  op_bucket;
  logic        rq_push, rq_room, rq_valid, rq_pop;
  logic [PAYLOAD+14:0] rq_data, rq_head;
  logic [7:0]  block_gap;
  logic [14:0] lateness;
  logic        to_rel, to_casc, to_micro, insert_direct;
  logic        rel_due;
  logic        entry_due;
  logic [14:0] R_next, R_gap;
  logic        R_behind;
  bucket_t     empty_bucket;
  logic        recycle;
  logic        bypass_valid;
  logic [8:0]  bypass_bucket;
  bucket_t     bypass_word, insert_old;

  assign empty_bucket = '{nonempty: 1'b0, gen: gen, head: '0, tail: '0};
  assign R_next    = R + 1'b1;
  // a lower lead leaves R ahead of the line's time for a while
  assign R_gap     = lead_us - R;
  assign R_behind  = R_gap != 0 && !R_gap[14];
  assign block_gap = fe_deadline[14:7] - R[14:7];
  assign lateness  = R - fe_deadline;
  // an insert that waited past its deadline joins the bucket being released
  assign to_rel    = fe_deadline == R || (lateness != 0 && lateness[14:13] == 2'b00);
  assign to_casc   = !to_rel && block_gap == 8'd1 && casc_active;
  assign to_micro  = !to_rel && (block_gap == 8'd0 || (block_gap == 8'd1 && near_loaded));
  assign insert_direct = to_rel || to_casc;
  assign rel_due   = !head_wait || R != lead_us || now_sub >= head_sub;
  assign entry_due = R != lead_us || now_sub >= p_rdata[5:0];

  // free entries for the front end, filled by releases before the free list
  localparam int SPARES = 4;

  entry_t     spares [SPARES];
  logic [2:0] spare_count;
  logic [1:0] spare_first;
  logic       spare_push;
  entry_t     spare_in;

  assign alloc_valid = spare_count != 0;
  assign alloc_entry = spares[spare_first];
  assign recycle     = spare_count != 3'(SPARES);

  always_comb begin
    op_ready[OP_INSERT]  = fe_hold && (fe_written || fe_p_write);
    op_ready[OP_POP]     = !rel_empty && rel_due && rq_room && !queue_flush;
    op_ready[OP_ADVANCE] = rel_empty && R_behind && (R[6:0] != 7'h7F || near_loaded);
    op_ready[OP_LOAD]    = casc_pending;
    op_ready[OP_STEP]    = casc_active;
    op_ready[OP_FREE]    = spare_count < 3'd2 && fresh == 9'(REQUESTS) && free_count != 0;
  end

  // an operation may start in the cycle the last one writes when the two
  // share no memory port and no list register; an insert after an insert to
  // the same bucket takes the word from the bypass
  always_comb begin
    op_allowed = '0;
    case (qstate)
      Q_IDLE: op_allowed = '1;
      Q_INSERT: begin
        op_allowed[OP_POP]    = 1'b1;
        op_allowed[OP_FREE]   = 1'b1;
        op_allowed[OP_INSERT] = !insert_direct;
      end
      Q_POP: op_allowed[OP_INSERT] = !insert_direct;
      default: ;
    endcase
  end

  // fixed priority, releases first
  always_comb begin
    op_valid = 1'b0;
    op = OP_INSERT;
    for (int k = 5; k >= 0; k--)
      if (op_ready[k] && op_allowed[k]) begin
        op_valid = 1'b1;
        op = op_t'(k);
      end
    if (dropping)
      op_valid = 1'b0;
  end

  assign fe_take    = op_valid && op == OP_INSERT;
  assign seq_p_read = op_valid && (op == OP_POP || (op == OP_STEP && !casc_empty));
  assign insert_old = (bypass_valid && bypass_bucket == op_bucket) ? bypass_word : b_rdata;

  // memory ports
  always_comb begin
    p_re    = 1'b0;
    p_raddr = '0;
    l_re    = 1'b0;
    l_raddr = '0;
    b_re    = 1'b0;
    b_raddr = '0;
    p_we    = 1'b0;
    p_we_half = 2'b11;
    p_waddr = '0;
    p_wdata = '0;
    l_we    = 1'b0;
    l_waddr = '0;
    l_wdata = '0;
    b_we    = 1'b0;
    b_waddr = '0;
    b_wdata = empty_bucket;

    // reads
    if (op_valid) begin
      case (op)
        OP_INSERT: begin
          b_re    = !insert_direct;
          b_raddr = to_micro ? {1'b0, fe_deadline[7:0]} : {1'b1, fe_deadline[14:7]};
        end
        OP_POP: begin
          p_re = 1'b1; p_raddr = rel_head;
          l_re = 1'b1; l_raddr = rel_head;
        end
        OP_ADVANCE: begin
          b_re = 1'b1; b_raddr = {1'b0, R_next[7:0]};
        end
        OP_LOAD: begin
          b_re = 1'b1; b_raddr = {1'b1, casc_blk};
        end
        OP_STEP: begin
          p_re = !casc_empty; p_raddr = casc_head;
          l_re = !casc_empty; l_raddr = casc_head;
        end
        default: begin
          l_re = 1'b1; l_raddr = free_head;
        end
      endcase
    end else if (qstate == Q_STEP) begin
      b_re = 1'b1; b_raddr = {1'b0, p_rdata[13:6]};
    end
    if (!seq_p_read && g_p_read) begin
      p_re = 1'b1; p_raddr = 9'(EXTRA_BASE) + 9'(req_addr[9:3]);
    end else if (fe_p_read) begin
      p_re = 1'b1; p_raddr = 9'(EXTRA_BASE) + 9'(in_head[IN_BITS-2 -: 7]);
    end

    // writes
    if (extra_clearing) begin
      p_we    = 1'b1;
      p_waddr = 9'(EXTRA_BASE) + clear_addr;
      p_wdata = '0;
    end else if (g_p_write) begin
      p_we      = 1'b1;
      p_we_half = {req_addr[2], !req_addr[2]};
      p_waddr   = 9'(EXTRA_BASE) + 9'(req_addr[9:3]);
      p_wdata   = {2'b00, extra_word, 2'b00, extra_word};
    end else if (fe_p_write) begin
      p_we    = 1'b1;
      p_waddr = fe_entry;
      p_wdata = 72'({fe_xlat, fe_payload, fe_deadline, fe_deadline_sub});
    end

    if (clearing) begin
      b_we    = 1'b1;
      b_waddr = clear_addr;
      b_wdata = '0;
    end else begin
      // inserts into a list held in registers write the old tail's link
      if (op_valid && op == OP_INSERT && to_rel && !rel_empty) begin
        l_we = 1'b1; l_waddr = rel_tail; l_wdata = fe_entry;
      end else if (op_valid && op == OP_INSERT && to_casc && !casc_empty) begin
        l_we = 1'b1; l_waddr = casc_tail; l_wdata = fe_entry;
      end

      case (qstate)
        Q_INSERT: begin
          b_we    = 1'b1;
          b_waddr = op_bucket;
          if (insert_old.nonempty && insert_old.gen == gen) begin
            b_wdata = '{nonempty: 1'b1, gen: gen, head: insert_old.head, tail: op_entry};
            l_we = 1'b1; l_waddr = insert_old.tail; l_wdata = op_entry;
          end else
            b_wdata = '{nonempty: 1'b1, gen: gen, head: op_entry, tail: op_entry};
        end
        Q_POP: begin
          if (entry_due && !recycle) begin
            l_we = 1'b1; l_waddr = rel_head; l_wdata = free_head;
          end
        end
        Q_ADVANCE: begin
          b_we = 1'b1; b_waddr = {1'b0, R_next[7:0]};
        end
        Q_LOAD: begin
          b_we = 1'b1; b_waddr = {1'b1, casc_blk};
        end
        default: ;
      endcase
    end
  end

  // released requests wait here for their reads, with the deadline's
  // microsecond (low byte) and cycle
  assign rq_push = qstate == Q_POP && entry_due;
  assign rq_data = {p_rdata[13:0], p_rdata[PAYLOAD+21:21]};

  rrs_fifo_sync #(.WIDTH(PAYLOAD + 15), .DEPTH(2)) released (
    .clk(clk), .rst_n(rst_n && !queue_flush),
    .in_valid(rq_push), .in_ready(rq_room), .in_data(rq_data),
    .out_valid(rq_valid), .out_ready(rq_pop), .out_data(rq_head), .count()
  );

  // one push into the spares a cycle: a release, the free list or a fresh entry
  always_comb begin
    spare_push = 1'b0;
    spare_in   = rel_head;
    if (qstate == Q_POP)
      spare_push = entry_due && recycle;
    else if (qstate == Q_FREE) begin
      spare_push = 1'b1;
      spare_in   = free_head;
    end else if (recycle && fresh != 9'(REQUESTS) && !clearing) begin
      spare_push = 1'b1;
      spare_in   = entry_t'(fresh);
    end
    if (dropping)
      spare_push = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (spare_push)
      spares[2'(spare_first + 2'(spare_count))] <= spare_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qstate        <= Q_CLEAR;
      clearing      <= 1'b1;
      clear_extra   <= 1'b1;
      clear_addr    <= '0;
      op_entry      <= '0;
      op_bucket     <= '0;
      R             <= '0;
      rel_head      <= '0;
      rel_tail      <= '0;
      rel_empty     <= 1'b1;
      head_wait     <= 1'b0;
      head_sub      <= '0;
      near_loaded   <= 1'b0;
      casc_pending  <= 1'b1;
      casc_active   <= 1'b0;
      casc_empty    <= 1'b1;
      casc_blk      <= 8'd1;
      casc_head     <= '0;
      casc_tail     <= '0;
      gen           <= '0;
      spare_count   <= '0;
      spare_first   <= '0;
      fresh         <= '0;
      free_count    <= '0;
      free_head     <= '0;
      bypass_valid  <= 1'b0;
      bypass_bucket <= '0;
      bypass_word   <= '0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == 9'd511) begin
          clearing    <= 1'b0;
          clear_extra <= 1'b0;
          qstate      <= Q_IDLE;
        end
      end

      spare_count <= spare_count + 3'(spare_push) - 3'(fe_p_read);
      if (fe_p_read)
        spare_first <= spare_first + 1'b1;
      if (spare_push && qstate != Q_POP && qstate != Q_FREE)
        fresh <= fresh + 1'b1;

      bypass_valid  <= qstate == Q_INSERT;
      bypass_bucket <= op_bucket;
      bypass_word   <= b_wdata;

      // the stage after this cycle's operation
      if (qstate != Q_CLEAR)
        qstate <= (qstate == Q_STEP) ? Q_INSERT : Q_IDLE;

      if (op_valid) begin
        case (op)
          OP_INSERT: begin
            op_entry <= fe_entry;
            if (to_rel) begin
              if (rel_empty) begin
                rel_head  <= fe_entry;
                head_wait <= 1'b0;
              end
              rel_tail  <= fe_entry;
              rel_empty <= 1'b0;
            end else if (to_casc) begin
              if (casc_empty)
                casc_head <= fe_entry;
              casc_tail  <= fe_entry;
              casc_empty <= 1'b0;
            end else begin
              op_bucket <= to_micro ? {1'b0, fe_deadline[7:0]} : {1'b1, fe_deadline[14:7]};
              qstate    <= Q_INSERT;
            end
          end
          OP_POP:     qstate <= Q_POP;
          OP_ADVANCE: qstate <= Q_ADVANCE;
          OP_LOAD:    qstate <= Q_LOAD;
          OP_STEP: begin
            if (casc_empty) begin
              casc_active <= 1'b0;
              near_loaded <= 1'b1;
            end else
              qstate <= Q_STEP;
          end
          default: qstate <= Q_FREE;
        endcase
      end

      case (qstate)
        Q_POP: begin
          if (entry_due) begin
            head_wait <= 1'b0;
            if (rel_head == rel_tail)
              rel_empty <= 1'b1;
            else
              rel_head <= l_rdata;
            if (!recycle) begin
              free_head  <= rel_head;
              free_count <= free_count + 1'b1;
            end
          end else begin
            head_wait <= 1'b1;
            head_sub  <= p_rdata[5:0];
          end
        end

        Q_ADVANCE: begin
          R         <= R_next;
          rel_empty <= !(b_rdata.nonempty && b_rdata.gen == gen);
          rel_head  <= b_rdata.head;
          rel_tail  <= b_rdata.tail;
          head_wait <= 1'b0;
          if (R_next[6:0] == 7'd0) begin
            near_loaded  <= 1'b0;
            casc_pending <= 1'b1;
            casc_blk     <= R_next[14:7] + 1'b1;
          end
        end

        Q_LOAD: begin
          casc_pending <= 1'b0;
          casc_active  <= 1'b1;
          casc_empty   <= !(b_rdata.nonempty && b_rdata.gen == gen);
          casc_head    <= b_rdata.head;
          casc_tail    <= b_rdata.tail;
        end

        // a cascaded entry goes on to the insert of its microsecond bucket
        Q_STEP: begin
          op_entry  <= casc_head;
          op_bucket <= {1'b0, p_rdata[13:6]};
          if (casc_head == casc_tail)
            casc_empty <= 1'b1;
          else
            casc_head <= l_rdata;
        end

        Q_FREE: begin
          free_head  <= l_rdata;
          free_count <= free_count - 1'b1;
        end

        default: ;
      endcase

      // a drop starts a new generation, so every bucket reads as empty
      if (dropping) begin
        if (!clearing)
          qstate <= Q_IDLE;
        R            <= lead_us;
        rel_empty    <= 1'b1;
        head_wait    <= 1'b0;
        near_loaded  <= 1'b0;
        casc_pending <= 1'b1;
        casc_active  <= 1'b0;
        casc_empty   <= 1'b1;
        casc_blk     <= lead_us[14:7] + 1'b1;
        spare_count  <= '0;
        fresh        <= '0;
        free_count   <= '0;
        bypass_valid <= 1'b0;
        if (drop_start && !clearing) begin
          gen <= gen + 1'b1;
          if (gen == 8'hFF) begin
            clearing   <= 1'b1;
            clear_addr <= '0;
            qstate     <= Q_CLEAR;
          end
        end
      end
    end
  end

  // reads towards the sdram, with contexts in read order
  logic        c1_valid, c1_ready;
  logic [29:0] c1_data;
  logic [$clog2(CROSS_DEPTH):0] c1_count;
  logic        ctx_push, ctx_ready, ctx_valid, ctx_pop;
  context_t    ctx_in, ctx_head;
  logic [$clog2(READ_BEATS+1)-1:0] ctx_count;
  logic [CREDIT_BITS-1:0] credit;
  logic        cross_reset_n;

  // the ends are reset only once clk_tx is, because a pointer cleared while
  // the other side still runs reads as a false count there
  logic tx_down;

  rrs_sync2 #(.RESET_VALUE(1'b1)) tx_down_sync (.clk(clk), .rst_n(rst_n), .d(~rst_tx_n), .q(tx_down));

  assign cross_reset_n = rst_n && !tx_down;

  rrs_fifo_sync #(.WIDTH($bits(context_t)), .DEPTH(READ_BEATS), .RAM_DEPTH(2 * READ_BEATS)) contexts (
    .clk(clk), .rst_n(rst_n && !tx_flush),
    .in_valid(ctx_push), .in_ready(ctx_ready), .in_data(ctx_in),
    .out_valid(ctx_valid), .out_ready(ctx_pop), .out_data(ctx_head), .count(ctx_count)
  );

  // second read of a walk, or the answer of a translation that needs none.
  // Both take this path so that translations are answered in release order.
  logic        walk_valid, walk_load, walk_read;
  kind_t       walk_kind;
  logic [14:0] walk_table;
  logic [14:0] walk_low;
  logic [13:0] walk_stamp;
  logic [XTAG_BITS-1:0] walk_tag;

  assign walk_read = walk_kind == K_TABLE;

  // Recent directory entries by address, without the bits that no walk
  // reads. A translation whose entry is held reads only its table, but only
  // while no directory read is in flight and the walk is empty, so that
  // translations keep their release order. A pc write to host memory drops
  // every entry and stops fills until the directory reads issued before it
  // have returned.
  localparam int DIR_WAYS = 8;

  logic [DIR_WAYS-1:0] dir_valid;
  logic [23:0]         dir_key [DIR_WAYS];
  logic [21:0]         dir_word [DIR_WAYS];
  logic [$clog2(DIR_WAYS)-1:0] dir_next;
  logic                dir_hold_fill, dir_pending, dir_hit, dir_known, dir_present;
  logic [23:0]         rq_key, dir_key_head;
  logic [21:0]         dir_hit_word;
  entry_view_t         hit_view;

  assign rq_key = {rq_head[12:0], rq_head[X_VPN + 9 +: 11]};

  // a fill of an entry already held would push out another
  always_comb begin
    dir_hit      = 1'b0;
    dir_present  = 1'b0;
    dir_hit_word = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      if (dir_valid[w] && dir_key[w] == rq_key) begin
        dir_hit      = 1'b1;
        dir_hit_word = dir_hit_word | dir_word[w];
      end
      if (dir_valid[w] && dir_key[w] == dir_key_head)
        dir_present = 1'b1;
    end
  end

  assign dir_known = dir_hit && !dir_pending && !walk_valid;
  assign hit_view  = view({dir_hit_word[21:2], 10'd0, dir_hit_word[1:0]}, 1'b0, rq_head[X_VPN +: 9]);

  typedef enum logic [2:0] {
    I_NONE,
    I_WALK,
    I_PC_READ,
    I_PC_WRITE,
    I_PC_BURST,
    I_RELEASED
  } issue_t;

  issue_t      issue;
  logic [3:0]  issue_beats;
  logic [2:0]  burst_first;
  logic [3:0]  burst_n;
  logic [7:0]  burst_mask;
  logic        room_one, ctx_spare, hold_room;
  logic        burst_wants, released_wants, burst_turn;
  logic [7:0]  one_beat_hm, one_beat_walk, one_beat_dir;
  logic [$clog2(XHOLD+1)-1:0] x_taken;
  logic [$clog2(DHOLD+1)-1:0] d_taken;

  assign room_one = int'(c1_count) < CROSS_DEPTH;
  // Every read but a walk leaves one credit and one context place free. The
  // directory beat at the head of the read data waits for the walk, so
  // without them the two could wait on each other.
  assign ctx_spare = int'(ctx_count) < READ_BEATS - 1;
  assign burst_first = burst_issue_addr[5:3];
  logic [3:0]  burst_n_next;
  logic [7:0]  burst_mask_next;
  logic        burst_fresh;
  // the size of the next block is worked out the cycle before it is sent
  assign burst_n_next = (burst_issue_left[16:4] == 0 && burst_issue_left[3:0] < 4'd8 - 4'(burst_first))
                        ? burst_issue_left[3:0] : 4'd8 - 4'(burst_first);
  assign burst_mask_next = 8'((9'h1 << burst_n_next) - 1'b1) << burst_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_n     <= '0;
      burst_mask  <= '0;
      burst_fresh <= 1'b0;
    end else begin
      burst_n     <= burst_n_next;
      burst_mask  <= burst_mask_next;
      burst_fresh <= !(issue == I_PC_BURST || (hb_valid && hb_ready) || tx_hold);
    end
  end
  assign one_beat_hm   = 8'd1 << hm_address[5:3];
  assign one_beat_walk = 8'd1 << walk_low[2:0];
  assign one_beat_dir  = 8'd1 << rq_head[X_VPN + 9 +: 3];

  always_comb begin
    issue = I_NONE;
    if (!stopped && ctx_ready) begin
      if (walk_valid && (!walk_read || (room_one && credit != 0)))
        issue = I_WALK;
      else if (pc_issue && pc_op == PC_READ && room_one && ctx_spare && credit > 1)
        issue = I_PC_READ;
      else if (pc_issue && pc_op == PC_WRITE && room_one)
        issue = I_PC_WRITE;
      else if (burst_wants && !(released_wants && !burst_turn))
        issue = I_PC_BURST;
      else if (released_wants)
        issue = I_RELEASED;
    end
  end

  // pc bursts and released requests take turns; a release also needs room
  // for its answer in the hold queues
  assign hold_room      = rq_head[PAYLOAD] ? int'(x_taken) < XHOLD : int'(d_taken) <= DHOLD - 8;
  assign burst_wants    = pc_op == PC_BURST && burst_fresh && burst_issue_left != 0 && room_one &&
                          ctx_spare && int'(credit) > int'(burst_n) &&
                          int'(hd_space) - int'(burst_flight) >= int'(burst_n);
  assign released_wants = rq_valid && !queue_flush && room_one && ctx_spare && hold_room &&
                          int'(credit) > (rq_head[PAYLOAD] ? 1 : 8);
  assign rq_pop = issue == I_RELEASED;

  // keys of the directory reads in flight, in read order
  rrs_fifo_sync #(.WIDTH(24), .DEPTH(READ_BEATS), .RAM_DEPTH(2 * READ_BEATS)) dir_keys (
    .clk(clk), .rst_n(rst_n && !tx_flush),
    .in_valid(issue == I_RELEASED && rq_head[PAYLOAD] && !dir_known), .in_ready(), .in_data(rq_key),
    .out_valid(dir_pending), .out_ready(ctx_pop && ctx_head.kind == K_DIR), .out_data(dir_key_head), .count()
  );

  always_comb begin
    c1_valid = 1'b0;
    c1_data  = '0;
    ctx_push = 1'b0;
    ctx_in   = '{kind: K_DESC, epoch: epoch, tag: '0, low: '0, stamp: '0};
    issue_beats = '0;
    case (issue)
      I_WALK: begin
        ctx_push = 1'b1;
        ctx_in   = '{kind: walk_kind, epoch: epoch, tag: walk_tag, low: walk_low, stamp: walk_stamp};
        if (walk_read) begin
          c1_valid    = 1'b1;
          c1_data     = {1'b0, walk_table, walk_low[8:3], one_beat_walk};
          issue_beats = 4'd1;
        end
      end
      I_PC_READ: begin
        c1_valid = 1'b1;
        c1_data  = {1'b0, hm_address[26:6], one_beat_hm};
        ctx_push = 1'b1;
        ctx_in   = '{kind: K_PCREAD, epoch: epoch, tag: XTAG_BITS'(pc_seq), low: '0, stamp: '0};
        issue_beats = 4'd1;
      end
      I_PC_WRITE: begin
        c1_valid = 1'b1;
        c1_data  = {1'b1, hm_address[26:6], one_beat_hm};
      end
      I_PC_BURST: begin
        c1_valid = 1'b1;
        c1_data  = {1'b0, burst_issue_addr[26:6], burst_mask};
        ctx_push = 1'b1;
        ctx_in   = '{kind: K_PCBURST, epoch: epoch, tag: '0, low: 15'(burst_n), stamp: '0};
        issue_beats = burst_n;
      end
      I_RELEASED: begin
        c1_valid = 1'b1;
        ctx_push = 1'b1;
        if (rq_head[PAYLOAD] && dir_known) begin
          // the directory entry is held, so the table is read at once
          c1_valid = hit_view.walk;
          c1_data  = {1'b0, dir_hit_word[16:2], rq_head[X_VPN + 3 +: 6], 8'd1 << rq_head[X_VPN +: 3]};
          ctx_in   = '{kind: K_TABLE, epoch: epoch, tag: rq_head[X_TAG +: XTAG_BITS],
                       low: 15'(rq_head[X_VPN +: 9]), stamp: rq_head[PAYLOAD + 14 -: 14]};
          if (!hit_view.walk) begin
            ctx_in.kind = hit_view.fault ? K_FAULT : K_LARGE;
            ctx_in.low  = hit_view.fault ? 15'(hit_view.large_page) : hit_view.ppn;
          end
          issue_beats = 4'(hit_view.walk);
        end else if (rq_head[PAYLOAD]) begin
          // directory entry at the domain's directory plus va[31:21] x 8
          c1_data = {1'b0, rq_head[12:0], rq_head[X_VPN + 12 +: 8], one_beat_dir};
          ctx_in  = '{kind: K_DIR, epoch: epoch, tag: rq_head[X_TAG +: XTAG_BITS],
                      low: 15'(rq_head[X_VPN +: 9]), stamp: rq_head[PAYLOAD + 14 -: 14]};
          issue_beats = 4'd1;
        end else begin
          c1_data = {1'b0, rq_head[PAYLOAD-1 -: 21], 8'hFF};
          ctx_in  = '{kind: K_DESC, epoch: epoch,
                      tag: XTAG_BITS'(rq_head[PAYLOAD-1-21 -: DTAG_BITS]), low: '0,
                      stamp: rq_head[PAYLOAD + 14 -: 14]};
          issue_beats = 4'd8;
        end
      end
      default: ;
    endcase
  end

  // read data back from clk_tx
  logic        rd_valid, rd_pop;
  logic [63:0] rd_data;
  logic [3:0]  beat_index, ctx_beats;
  logic        stale, beat_here, pass_here;
  logic        x_fault, x_large;
  logic [14:0] x_ppn;
  logic        to_walk;
  logic        desc_done, xlat_done;

  assign beat_here = rd_valid && ctx_valid && !tx_hold;
  assign pass_here = ctx_valid && !tx_hold && (ctx_head.kind == K_FAULT || ctx_head.kind == K_LARGE);
  assign stale     = ctx_head.kind != K_PCREAD && ctx_head.kind != K_PCBURST &&
                     (ctx_head.epoch != epoch || !core_rst_n);

  assign {x_fault, x_large, to_walk, x_ppn} = view(rd_data[31:0], ctx_head.kind == K_TABLE, ctx_head.low[8:0]);

  // held answers: translations, and descriptor beats with a header per group
  localparam int X_HOLD_BITS = 14 + XTAG_BITS + 17;
  localparam int D_HEAD_BITS = 14 + DTAG_BITS;

  logic                   x_push, x_hold_valid, x_out, x_due;
  logic [X_HOLD_BITS-1:0] x_hold_in, x_hold_head;
  logic                   d_push, d_head_push, d_head_valid, d_due, d_go, d_take;
  logic [63:0]            d_beat_head;
  logic [D_HEAD_BITS-1:0] d_head;
  logic [2:0]             d_out_index;

  always_comb begin
    rd_pop    = 1'b0;
    hd_valid  = 1'b0;
    x_push    = 1'b0;
    d_push    = 1'b0;
    walk_load = 1'b0;
    if (pass_here)
      x_push = !stale;
    else if (beat_here) begin
      if (stale)
        rd_pop = 1'b1;
      else begin
        case (ctx_head.kind)
          K_DESC: begin
            rd_pop = 1'b1;
            d_push = 1'b1;
          end
          K_DIR: begin
            rd_pop    = !walk_valid;
            walk_load = !walk_valid;
          end
          K_TABLE: begin
            rd_pop = 1'b1;
            x_push = 1'b1;
          end
          K_PCREAD: rd_pop = 1'b1;
          default: begin
            hd_valid = 1'b1;
            rd_pop   = hd_ready;
          end
        endcase
      end
    end
  end

  assign ctx_beats   = (ctx_head.kind == K_DESC) ? 4'd8 : (ctx_head.kind == K_PCBURST) ? ctx_head.low[3:0] : 4'd1;
  assign hd_data     = rd_data;
  assign ctx_pop     = pass_here || (rd_pop && beat_index == ctx_beats - 1'b1);
  assign d_head_push = d_push && beat_index == 4'd7;
  // a fault from the directory keeps its large bit in the low bit of low
  assign x_hold_in   = !pass_here ? {ctx_head.stamp, ctx_head.tag, x_fault, x_large, x_ppn} :
                       ctx_head.kind == K_LARGE ? {ctx_head.stamp, ctx_head.tag, 2'b01, ctx_head.low} :
                       {ctx_head.stamp, ctx_head.tag, 1'b1, ctx_head.low[0], 15'd0};

  rrs_fifo_sync #(.WIDTH(X_HOLD_BITS), .DEPTH(XHOLD), .RAM_DEPTH(2 * XHOLD)) x_hold (
    .clk(clk), .rst_n(rst_n && !queue_flush),
    .in_valid(x_push), .in_ready(), .in_data(x_hold_in),
    .out_valid(x_hold_valid), .out_ready(x_out), .out_data(x_hold_head), .count()
  );

  rrs_fifo_sync #(.WIDTH(64), .DEPTH(DHOLD), .RAM_DEPTH(2 * DHOLD)) d_beats (
    .clk(clk), .rst_n(rst_n && !queue_flush),
    .in_valid(d_push), .in_ready(), .in_data(rd_data),
    .out_valid(), .out_ready(d_take), .out_data(d_beat_head), .count()
  );

  rrs_fifo_sync #(.WIDTH(D_HEAD_BITS), .DEPTH(DHOLD / 8)) d_heads (
    .clk(clk), .rst_n(rst_n && !queue_flush),
    .in_valid(d_head_push), .in_ready(), .in_data({ctx_head.stamp, DTAG_BITS'(ctx_head.tag)}),
    .out_valid(d_head_valid), .out_ready(d_take && drsp_last), .out_data(d_head), .count()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_valid     <= '0;
      dir_next      <= '0;
      dir_hold_fill <= 1'b0;
    end else begin
      if (walk_load && !dir_hold_fill && !dir_present) begin
        dir_valid[dir_next] <= 1'b1;
        dir_next <= dir_next + 1'b1;
      end

      if (issue == I_PC_WRITE || dropping) begin
        dir_valid     <= '0;
        dir_hold_fill <= 1'b1;
      end else if (!dir_pending)
        dir_hold_fill <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load && !dir_hold_fill && !dir_present) begin
      dir_key[dir_next]  <= dir_key_head;
      dir_word[dir_next] <= {rd_data[31:12], rd_data[1:0]};
    end
  end

  // an answer leaves in the cycle after its deadline, never earlier
  function automatic logic stamp_due(input logic [13:0] stamp, input logic [7:0] us, input logic [5:0] sub);
    logic [7:0] ahead;
    ahead = us - stamp[13:6];
    return !ahead[7] && (ahead != 0 || sub >= stamp[5:0]);
  endfunction

  assign x_due = stamp_due(x_hold_head[X_HOLD_BITS-1 -: 14], now_us[7:0], now_sub);
  assign x_out = x_hold_valid && x_due && (!xrsp_valid || xrsp_ready) && !dropping;
  assign d_due = stamp_due(d_head[D_HEAD_BITS-1 -: 14], now_us[7:0], now_sub);

  // the header follows the last beat of its group, so every beat is there
  assign drsp_valid = d_go && !dropping;
  assign drsp_data  = d_beat_head;
  assign drsp_tag   = d_head[DTAG_BITS-1:0];
  assign drsp_last  = d_out_index == 3'd7;
  assign d_take     = drsp_valid && drsp_ready;
  assign desc_done  = d_take && drsp_last;
  assign xlat_done  = xrsp_valid && xrsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index  <= '0;
      walk_valid  <= 1'b0;
      walk_kind   <= K_TABLE;
      walk_table  <= '0;
      walk_low    <= '0;
      walk_tag    <= '0;
      walk_stamp  <= '0;
      xrsp_valid  <= 1'b0;
      xrsp_tag    <= '0;
      xrsp_fault  <= 1'b0;
      xrsp_large  <= 1'b0;
      xrsp_ppn    <= '0;
      d_go        <= 1'b0;
      d_out_index <= '0;
      x_taken     <= '0;
      d_taken     <= '0;
      credit      <= CREDIT_BITS'(READ_BEATS);
      burst_turn  <= 1'b0;
    end else begin
      if (rd_pop)
        beat_index <= ctx_pop ? 4'd0 : beat_index + 1'b1;

      if (xlat_done)
        xrsp_valid <= 1'b0;
      if (x_out) begin
        xrsp_valid <= 1'b1;
        {xrsp_tag, xrsp_fault, xrsp_large, xrsp_ppn} <= x_hold_head[X_HOLD_BITS-15:0];
      end

      d_go <= d_head_valid && d_due && !desc_done;
      if (d_take)
        d_out_index <= d_out_index + 1'b1;

      x_taken <= x_taken + ($bits(x_taken))'(issue == I_RELEASED && rq_head[PAYLOAD]) -
                 ($bits(x_taken))'(xlat_done);
      d_taken <= d_taken + ($bits(d_taken))'(issue == I_RELEASED && !rq_head[PAYLOAD] ? 8 : 0) -
                 ($bits(d_taken))'(d_take);

      if (issue == I_WALK)
        walk_valid <= 1'b0;
      if (walk_load) begin
        walk_valid <= 1'b1;
        walk_kind  <= to_walk ? K_TABLE : x_fault ? K_FAULT : K_LARGE;
        walk_table <= rd_data[26:12];
        walk_low   <= to_walk ? 15'(ctx_head.low[8:0]) : x_fault ? 15'(x_large) : x_ppn;
        walk_tag   <= ctx_head.tag;
        walk_stamp <= ctx_head.stamp;
      end

      credit <= credit - CREDIT_BITS'(issue_beats) + CREDIT_BITS'(rd_pop);
      if (issue == I_PC_BURST || issue == I_RELEASED)
        burst_turn <= issue == I_RELEASED;

      if (dropping) begin
        walk_valid  <= 1'b0;
        xrsp_valid  <= 1'b0;
        d_go        <= 1'b0;
        d_out_index <= '0;
        x_taken     <= '0;
        d_taken     <= '0;
      end
      if (tx_hold) begin
        beat_index <= '0;
        credit     <= CREDIT_BITS'(READ_BEATS);
      end
    end
  end

  // drops, replay and the outstanding count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen    <= 1'b0;
      tx_seen      <= 1'b0;
      queue_flush  <= 1'b0;
      tx_flush     <= 1'b0;
      epoch        <= 1'b0;
      replay_wait  <= 1'b0;
      sdram_replay <= 1'b0;
      outstanding  <= '0;
    end else begin
      core_seen    <= core_rst_n;
      tx_seen      <= tx_hold;
      queue_flush  <= drop_start;
      tx_flush     <= tx_hold;
      sdram_replay <= 1'b0;
      if (!core_rst_n && core_seen)
        epoch <= !epoch;

      if (tx_start)
        replay_wait <= 1'b1;
      else if (replay_wait && !tx_hold && ready_core && !clearing) begin
        replay_wait  <= 1'b0;
        sdram_replay <= 1'b1;
      end

      outstanding <= outstanding + 9'(in_push) - 9'(desc_done) - 9'(xlat_done);
      if (dropping)
        outstanding <= '0;
    end
  end

  // host writes: beats cross as they come and their burst's header follows
  // the last of them, so the clk_tx side starts a burst only once it is whole.
  // A header naming no slot discards the beats it counts.
  localparam int HEADER_BITS = 21 + 4 + 8;

  logic         data_ready, header_ready, header_push;
  logic [HEADER_BITS-1:0] header_in;
  logic [$clog2(CROSS_DEPTH):0] header_count;
  logic [3:0]   acc_slots;
  logic [7:0]   acc_beats;
  logic [2:0]   acc_count;
  logic [3:0]   beat_slot;
  logic [7:0]   beat_pair;
  logic         hw_take, hw_partial_drop;
  logic [8:0]   unacked, swallow;

  // one header place is kept for the discard of a burst cut by a core reset
  assign hw_ready  = core_rst_n && !stopped && !tx_flush && data_ready &&
                     int'(header_count) < CROSS_DEPTH - 1;
  assign hw_take   = hw_valid && hw_ready;
  assign beat_slot = 4'd1 << hw_addr[1:0];
  assign beat_pair = 8'({|hw_mask[15:8], |hw_mask[7:0]}) << {hw_addr[1:0], 1'b0};
  assign hw_partial_drop = !core_rst_n && core_seen && acc_count != 0;

  always_comb begin
    header_push = 1'b0;
    header_in   = '0;
    if (hw_take && hw_last) begin
      header_push = 1'b1;
      header_in   = {hw_addr[22:2], acc_slots | beat_slot, acc_beats | beat_pair};
    end else if (hw_partial_drop) begin
      header_push = 1'b1;
      header_in   = {21'd0, 4'd0, 5'd0, acc_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_slots <= '0;
      acc_beats <= '0;
      acc_count <= '0;
    end else begin
      if (hw_take) begin
        if (hw_last) begin
          acc_slots <= '0;
          acc_beats <= '0;
          acc_count <= '0;
        end else begin
          acc_slots <= acc_slots | beat_slot;
          acc_beats <= acc_beats | beat_pair;
          acc_count <= acc_count + 1'b1;
        end
      end
      if (!core_rst_n || tx_hold) begin
        acc_slots <= '0;
        acc_beats <= '0;
        acc_count <= '0;
      end
    end
  end

  logic         t0_valid, t0_pop, h0_valid, h0_pop;
  logic [143:0] t0_data;
  logic [HEADER_BITS-1:0] h0_data;
  logic         t1_valid, t1_pop;
  logic [29:0]  t1_data;

  rrs_fifo_async #(.WIDTH(144), .DEPTH(CROSS_DEPTH)) write_data (
    .rst_n(cross_reset_n),
    .in_clk(clk), .in_valid(hw_take), .in_ready(data_ready), .in_data({hw_mask, hw_data}), .in_count(),
    .out_clk(clk_tx), .out_valid(t0_valid), .out_ready(t0_pop), .out_data(t0_data), .out_count()
  );

  rrs_fifo_async #(.WIDTH(HEADER_BITS), .DEPTH(CROSS_DEPTH)) write_headers (
    .rst_n(cross_reset_n),
    .in_clk(clk), .in_valid(header_push), .in_ready(header_ready), .in_data(header_in),
    .in_count(header_count),
    .out_clk(clk_tx), .out_valid(h0_valid), .out_ready(h0_pop), .out_data(h0_data), .out_count()
  );

  rrs_fifo_async #(.WIDTH(30), .DEPTH(CROSS_DEPTH)) cross1 (
    .rst_n(cross_reset_n),
    .in_clk(clk), .in_valid(c1_valid), .in_ready(c1_ready), .in_data(c1_data), .in_count(c1_count),
    .out_clk(clk_tx), .out_valid(t1_valid), .out_ready(t1_pop), .out_data(t1_data), .out_count()
  );

  logic        rd_in_ready;

  rrs_fifo_async #(.WIDTH(64), .DEPTH(READ_BEATS)) read_data (
    .rst_n(cross_reset_n),
    .in_clk(clk_tx), .in_valid(sd_rd_valid), .in_ready(rd_in_ready), .in_data(sd_rd_data), .in_count(),
    .out_clk(clk), .out_valid(rd_valid), .out_ready(rd_pop), .out_data(rd_data), .out_count()
  );

  // acknowledgments of written bursts, counted in clk_tx
  logic [3:0] ack0_gray_tx, ack1_gray_tx, ack0_gray, ack1_gray;
  logic [3:0] ack0_bin, ack1_bin, ack0_seen, ack1_seen;
  logic [3:0] ack0_step;
  logic [8:0] ack_pending;
  logic       pc_write_acked;

  rrs_sync2 #(.WIDTH(8)) ack_sync (
    .clk(clk), .rst_n(cross_reset_n), .d({ack1_gray_tx, ack0_gray_tx}), .q({ack1_gray, ack0_gray})
  );

  assign ack0_bin = from_gray(ack0_gray);
  assign ack1_bin = from_gray(ack1_gray);
  // the counts restart from zero when clk_tx is reset
  assign ack0_step      = tx_hold ? 4'd0 : ack0_bin - ack0_seen;
  assign pc_write_acked = !tx_hold && ack1_bin != ack1_seen;

  // acknowledgments of bursts taken before a core reset are swallowed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack0_seen   <= '0;
      ack1_seen   <= '0;
      ack_pending <= '0;
      unacked     <= '0;
      swallow     <= '0;
      hw_ack      <= 1'b0;
    end else begin
      logic pass;
      pass = ack_pending != 0;
      ack0_seen   <= ack0_bin;
      ack1_seen   <= ack1_bin;
      ack_pending <= ack_pending + 9'(ack0_step) - 9'(pass);
      hw_ack      <= pass && swallow == 0 && core_rst_n;
      if (pass && swallow != 0)
        swallow <= swallow - 1'b1;
      unacked <= unacked + 9'(hw_take && hw_last) - 9'(pass);
      if (!core_rst_n && core_seen)
        swallow <= unacked - 9'(pass);
      if (tx_hold) begin
        ack0_seen   <= '0;
        ack1_seen   <= '0;
        ack_pending <= '0;
        unacked     <= '0;
        swallow     <= '0;
        hw_ack      <= 1'b0;
      end
    end
  end

  // pc access to host memory
  assign hb_ready   = pc_op == PC_NONE && gstate == G_IDLE && !req_pending;
  assign burst_step = tx_hold ? -24'(burst_flight) : 24'(burst_n);
  assign pc_done  = (pc_op == PC_READ && !pc_issue && beat_here && ctx_head.kind == K_PCREAD &&
                     ctx_head.tag[0] == pc_seq) ||
                    (pc_op == PC_WRITE && !pc_issue && pc_write_acked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_op            <= PC_NONE;
      pc_issue         <= 1'b0;
      pc_seq           <= 1'b0;
      burst_issue_addr <= '0;
      burst_issue_left <= '0;
      burst_flight     <= '0;
    end else begin
      if (issue == I_PC_READ || issue == I_PC_WRITE)
        pc_issue <= 1'b0;
      if (pc_done)
        pc_op <= PC_NONE;

      if (hb_valid && hb_ready) begin
        pc_op            <= PC_BURST;
        burst_issue_addr <= hb_addr;
        burst_issue_left <= hb_count;
        burst_flight     <= '0;
      end
      if (issue == I_PC_BURST || tx_hold) begin
        burst_issue_addr <= burst_issue_addr + burst_step;
        burst_issue_left <= burst_issue_left - 17'(burst_step);
      end
      burst_flight <= burst_flight + HD_BITS'(issue == I_PC_BURST ? burst_n : 4'd0) -
                      HD_BITS'(hd_valid && hd_ready);
      if (pc_op == PC_BURST && burst_issue_left == 0 && burst_flight == 0)
        pc_op <= PC_NONE;

      if (gstate == G_IDLE && req_pending && !extra_clearing && req_addr[13]) begin
        if (!req_we && req_addr[3:0] == 4'h4) begin
          pc_op    <= PC_READ;
          pc_issue <= 1'b1;
          pc_seq   <= !pc_seq;
        end else if (req_we && req_addr[3:0] == 4'h8) begin
          pc_op    <= PC_WRITE;
          pc_issue <= 1'b1;
        end
      end
      if (rb_abort && (pc_op == PC_READ || pc_op == PC_WRITE)) begin
        pc_op    <= PC_NONE;
        pc_issue <= 1'b0;
      end

      // the reads and writes lost with the crossing go again, the beats of a
      // burst from the first one not yet delivered
      if (tx_hold) begin
        if (pc_op == PC_READ || pc_op == PC_WRITE)
          pc_issue <= 1'b1;
        burst_flight <= '0;
      end
    end
  end

  // register accesses: the pulse is latched and served in turn. A delay is
  // split into microseconds and cycles (by CORE_MHZ) when it is written, one
  // bit a cycle, and an extra delay is read back by three shifted adds.
  logic [33:0] extra_half;
  logic [16:0] extra_field;
  logic        served_load_d, served_load_x;
  logic        second;
  logic [16:0] split_desc;
  logic [1:0]  add_step;
  logic [14:0] split_q;
  logic [19:0] sum, addend;
  logic [15:0] sum_desc;

  assign extra_half  = req_addr[2] ? p_rdata[69:36] : p_rdata[33:0];
  assign extra_field = second ? extra_word[33:17] : extra_word[16:0];
  assign split_q     = req_addr[10] ? 15'(extra_field[16:6]) : (req_addr[2] ? xlat_q : desc_q);
  assign addend      = (add_step == 2'd0) ? 20'(split_q) << 1 :
                       (add_step == 2'd1) ? 20'(split_q) << 4 : 20'(split_q) << 5;

  assign g_p_read  = gstate == G_READ;
  assign g_p_write = gstate == G_WRITE;
  assign served_load_d = gstate == G_IDLE && req_pending && req_we && req_addr == 15'h00C;
  assign served_load_x = gstate == G_IDLE && req_pending && req_we && req_addr == 15'h010;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pending <= 1'b0;
      req_we      <= 1'b0;
      req_addr    <= '0;
      req_wdata   <= '0;
      gstate      <= G_IDLE;
      rb_ack      <= 1'b0;
      rb_rdata    <= '0;
      rb_err      <= 1'b0;
      desc_q      <= '0;
      desc_r      <= '0;
      xlat_q      <= '0;
      xlat_r      <= '0;
      desc_served <= '0;
      xlat_served <= '0;
      div_a       <= '0;
      quo_a       <= '0;
      rem_a       <= '0;
      div_steps   <= '0;
      second      <= 1'b0;
      split_desc  <= '0;
      add_step    <= '0;
      sum         <= '0;
      sum_desc    <= '0;
      extra_word  <= '0;
      hm_address  <= '0;
      hm_staged   <= '0;
      hm_kept     <= '0;
    end else begin
      rb_ack <= 1'b0;
      rb_err <= 1'b0;

      desc_served <= (served_load_d ? req_wdata : desc_served) + 32'(desc_done);
      xlat_served <= (served_load_x ? req_wdata : xlat_served) + 32'(xlat_done);

      if (rb_req) begin
        req_pending <= 1'b1;
        req_we      <= rb_we;
        req_addr    <= rb_addr;
        req_wdata   <= rb_wdata;
      end

      case (gstate)
        G_IDLE: begin
          if (req_pending && !extra_clearing) begin
            req_pending <= 1'b0;
            rb_rdata    <= '0;
            if (req_addr[13]) begin
              // host memory window
              case (req_addr[3:0])
                4'h0: begin
                  if (req_we) hm_address <= req_wdata[26:3];
                  else rb_rdata <= {5'd0, hm_address, 3'd0};
                  rb_ack <= 1'b1;
                end
                4'h4: begin
                  if (req_we) begin
                    hm_staged <= req_wdata;
                    rb_ack    <= 1'b1;
                  end else
                    gstate <= G_WINDOW;
                end
                4'h8: begin
                  if (req_we)
                    gstate <= G_WINDOW;
                  else begin
                    rb_rdata   <= hm_kept;
                    hm_address <= hm_address + 1'b1;
                    rb_ack     <= 1'b1;
                  end
                end
                default: begin
                  rb_ack <= 1'b1;
                  rb_err <= 1'b1;
                end
              endcase
            end else if (req_addr[10]) begin
              // extra delay table: desc_extra is split first, then xlat_extra
              if (req_we) begin
                div_a     <= 20'(req_wdata[15:0]);
                div_steps <= 5'd20;
                rem_a     <= '0;
                second    <= 1'b0;
                gstate    <= G_DIVIDE;
              end else
                gstate <= G_READ;
            end else begin
              case (req_addr)
                15'h000, 15'h004: begin
                  second <= 1'b1;
                  if (req_we) begin
                    div_a     <= req_wdata[19:0];
                    div_steps <= 5'd20;
                    rem_a     <= '0;
                    gstate    <= G_DIVIDE;
                  end else begin
                    add_step <= '0;
                    sum      <= 20'(req_addr[2] ? xlat_r : desc_r);
                    gstate   <= G_READBACK;
                  end
                end
                15'h008: begin rb_rdata <= 32'(outstanding); rb_ack <= 1'b1; end
                15'h00C: begin rb_rdata <= desc_served;      rb_ack <= 1'b1; end
                15'h010: begin rb_rdata <= xlat_served;      rb_ack <= 1'b1; end
                default: begin rb_ack <= 1'b1; rb_err <= 1'b1; end
              endcase
            end
          end
        end

        // restoring division by CORE_MHZ, one quotient bit a cycle
        G_DIVIDE: begin
          if (div_steps != 0) begin
            logic [6:0] trial;
            trial = {rem_a[5:0], div_a[19]};
            div_a <= div_a << 1;
            quo_a <= {quo_a[18:0], trial >= 7'(CORE_MHZ)};
            rem_a <= (trial >= 7'(CORE_MHZ)) ? trial - 7'(CORE_MHZ) : trial;
            div_steps <= div_steps - 1'b1;
          end else if (!second) begin
            split_desc <= {quo_a[10:0], rem_a[5:0]};
            div_a      <= 20'(req_wdata[31:16]);
            div_steps  <= 5'd20;
            rem_a      <= '0;
            second     <= 1'b1;
          end else if (!req_addr[10]) begin
            if (req_addr[2]) begin
              xlat_q <= quo_a[14:0];
              xlat_r <= rem_a[5:0];
            end else begin
              desc_q <= quo_a[14:0];
              desc_r <= rem_a[5:0];
            end
            rb_ack <= 1'b1;
            gstate <= G_IDLE;
          end else begin
            extra_word <= {quo_a[10:0], rem_a[5:0], split_desc};
            gstate     <= G_WRITE;
          end
        end

        G_READ: begin
          if (!seq_p_read)
            gstate <= G_TAKE;
        end

        G_TAKE: begin
          extra_word <= extra_half;
          second     <= 1'b0;
          add_step   <= '0;
          sum        <= 20'(extra_half[5:0]);
          gstate     <= G_READBACK;
        end

        G_WRITE: begin
          rb_ack <= 1'b1;
          gstate <= G_IDLE;
        end

        // q x 50 + r as r + 2q + 16q + 32q
        G_READBACK: begin
          sum      <= sum + addend;
          add_step <= add_step + 1'b1;
          if (add_step == 2'd2) begin
            add_step <= '0;
            if (!second) begin
              sum_desc <= 16'(sum + addend);
              sum      <= 20'(extra_word[22:17]);
              second   <= 1'b1;
            end else begin
              rb_rdata <= req_addr[10] ? {16'(sum + addend), sum_desc} : 32'(sum + addend);
              rb_ack   <= 1'b1;
              gstate   <= G_IDLE;
            end
          end
        end

        G_WINDOW: begin
          if (pc_done) begin
            if (req_we)
              hm_address <= hm_address + 1'b1;
            else begin
              rb_rdata <= rd_data[31:0];
              hm_kept  <= rd_data[63:32];
            end
            rb_ack <= 1'b1;
            gstate <= G_IDLE;
          end else if (rb_abort)
            gstate <= G_IDLE;
        end

        default: gstate <= G_IDLE;
      endcase
    end
  end

  // clk_tx side: host-write bursts on client 0; beats of an absent slot go
  // with their mask clear, whatever the data
  logic        w0_busy;
  logic [2:0]  w0_beat;
  logic [3:0]  w0_slots;
  logic [2:0]  w0_discard;
  logic        w0_present;
  logic [3:0]  ack0_count, ack1_count;

  assign w0_present      = w0_slots[w0_beat[2:1]];
  assign sd_req_valid[0] = w0_busy && (!w0_present || t0_valid);
  assign sd_req_write[0] = 1'b1;
  assign sd_req_wdata[0] = w0_beat[0] ? t0_data[127:64] : t0_data[63:0];
  assign sd_req_wmask[0] = !w0_present ? 8'd0 : w0_beat[0] ? t0_data[143:136] : t0_data[135:128];
  assign h0_pop = !w0_busy && w0_discard == 0 && h0_valid;
  assign t0_pop = (w0_discard != 0 && t0_valid) ||
                  (w0_busy && sd_req_valid[0] && sd_req_ready[0] && w0_present && w0_beat[0]);

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      w0_busy         <= 1'b0;
      w0_beat         <= '0;
      w0_slots        <= '0;
      w0_discard      <= '0;
      sd_req_addr[0]  <= '0;
      sd_req_beats[0] <= '0;
    end else if (w0_discard != 0) begin
      if (t0_valid)
        w0_discard <= w0_discard - 1'b1;
    end else if (!w0_busy) begin
      if (h0_valid) begin
        if (h0_data[11:8] == 4'd0)
          w0_discard <= h0_data[2:0];
        else begin
          w0_busy         <= 1'b1;
          w0_beat         <= '0;
          sd_req_beats[0] <= h0_data[7:0];
          w0_slots        <= h0_data[11:8];
          sd_req_addr[0]  <= h0_data[32:12];
        end
      end
    end else if (sd_req_valid[0] && sd_req_ready[0]) begin
      w0_beat <= w0_beat + 1'b1;
      if (w0_beat == 3'd7)
        w0_busy <= 1'b0;
    end
  end

  // clk_tx side: reads and pc writes on client 1
  typedef enum logic [1:0] {
    W1_IDLE,
    W1_READ,
    W1_WRITE
  } w1state_t;

  w1state_t    w1_state;
  logic [2:0]  w1_beat;
  logic        w1_enabled;

  // the beat of a pc write is taken straight from the window registers,
  // which hold still until the write is acknowledged
  assign w1_enabled      = sd_req_beats[1][w1_beat];
  assign sd_req_valid[1] = w1_state != W1_IDLE;
  assign sd_req_write[1] = w1_state == W1_WRITE;
  assign sd_req_wdata[1] = {req_wdata, hm_staged};
  assign sd_req_wmask[1] = {8{w1_enabled}};
  assign t1_pop = w1_state == W1_IDLE && t1_valid;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      w1_state        <= W1_IDLE;
      w1_beat         <= '0;
      sd_req_addr[1]  <= '0;
      sd_req_beats[1] <= '0;
    end else begin
      case (w1_state)
        W1_IDLE: begin
          if (t1_valid) begin
            w1_state        <= t1_data[29] ? W1_WRITE : W1_READ;
            w1_beat         <= '0;
            sd_req_addr[1]  <= t1_data[28:8];
            sd_req_beats[1] <= t1_data[7:0];
          end
        end
        W1_READ: if (sd_req_ready[1]) w1_state <= W1_IDLE;
        W1_WRITE: begin
          if (sd_req_valid[1] && sd_req_ready[1]) begin
            w1_beat <= w1_beat + 1'b1;
            if (w1_beat == 3'd7)
              w1_state <= W1_IDLE;
          end
        end
        default: w1_state <= W1_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      ack0_count   <= '0;
      ack1_count   <= '0;
      ack0_gray_tx <= '0;
      ack1_gray_tx <= '0;
    end else begin
      if (sd_wr_ack[0]) begin
        ack0_count   <= ack0_count + 1'b1;
        ack0_gray_tx <= (ack0_count + 1'b1) ^ ((ack0_count + 1'b1) >> 1);
      end
      if (sd_wr_ack[1]) begin
        ack1_count   <= ack1_count + 1'b1;
        ack1_gray_tx <= (ack1_count + 1'b1) ^ ((ack1_count + 1'b1) >> 1);
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_tx) begin
    if (rst_tx_n && sd_rd_valid && !rd_in_ready)
      $error("%m: read data arrived with the crossing full");
  end
`endif

endmodule
