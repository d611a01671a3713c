module rrs_tracker_bank
  import rrs_pkg::*;
  import rrs_tracker_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hk_clk,
  input  logic                 hk_phase,

  input  logic [15:0]          now_us,
  input  logic [13:0]          hole_timeout,

  input  logic [PORTS-1:0]     in_valid,
  output logic [PORTS-1:0]     in_ready,
  input  pkt_t [PORTS-1:0]     in_pkt,

  input  logic                 qp_init_valid,
  output logic                 qp_init_ready,
  input  logic [5:0]           qp_init_qp,
  input  psn_t                 qp_init_psn,

  input  logic                 rd_valid,
  input  logic [5:0]           rd_qp,
  output logic                 rd_ack,
  output psn_t                 rd_base,
  output logic                 rd_error,

  output logic                 ack_valid,
  input  logic                 ack_ready,
  output logic [1:0]           ack_port,
  output logic                 ack_all,
  output ack_entry_t           ack_entry,

  output logic                 acc_valid,
  input  logic                 acc_ready,
  output pkt_t                 acc_pkt,

  output logic                 drop_valid,
  input  logic                 drop_ready,
  output pkt_t                 drop_pkt,
  output trk_verdict_t         drop_verdict,

  output logic                 base_valid,
  input  logic                 base_ready,
  output qp_t                  base_qp,
  output psn_t                 base_psn,
  output logic                 lost_valid,
  output psn_t                 lost_first,
  output logic [7:0]           lost_count,

  input  logic                 inject_state_single,
  input  logic                 inject_state_double,
  input  logic                 inject_bitmap_single,
  input  logic                 inject_bitmap_double,
  output logic [15:0]          state_single_count,
  output logic [15:0]          state_double_count,
  output logic [15:0]          bitmap_single_count,
  output logic [15:0]          bitmap_double_count,

  output logic                 timeout_valid,
  output logic                 timeout_tail,
  output qp_t                  timeout_qp,
  output psn_t                 timeout_base,
  output psn_t                 timeout_end
);

  localparam int PKT_BITS  = $bits(pkt_t);
  localparam int BASE_BITS = 8 + 24 + 1 + 24 + 8;
  localparam int ACK_BITS  = 2 + 1 + $bits(ack_entry_t);
  localparam int KEPT_BITS = PKT_BITS - 2;
  localparam int EV_BITS   = 1 + 3 + KEPT_BITS;

  function automatic qp_t global_qp(input logic [5:0] local_qp);
    return {local_qp, 2'(BANK)};
  endfunction

  // the low qp bits equal the bank number, so the rams leave them out
  function automatic logic [KEPT_BITS-1:0] kept(input pkt_t packet);
    return {packet.qp[7:2], packet[KEPT_BITS-7:0]};
  endfunction

  function automatic pkt_t restored(input logic [KEPT_BITS-1:0] bits);
    return {global_qp(bits[KEPT_BITS-1 -: 6]), bits[KEPT_BITS-7:0]};
  endfunction

  // jobs issue in slot 0, scan and register reads use slot 1 and the rams
  // are written in slot 2

  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= 2'd0;
    else
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  end

  // lane store: the four lanes share one packet ram with four entries a
  // lane, which is written from a holding register per lane

  logic [PORTS-1:0]      lane_valid, lane_pop;
  pkt_t [PORTS-1:0]      lane_head;
  logic [PORTS-1:0]      hold_valid;
  pkt_t [PORTS-1:0]      hold_pkt;
  logic [PORTS-1:0][2:0] lane_count;
  logic [PORTS-1:0][1:0] lane_write, lane_read;
  logic [1:0]            store_lane, store_last, pick_lane;
  logic                  store_we;
  logic [KEPT_BITS-1:0]  store [16];
  logic [KEPT_BITS-1:0]  store_word;
  logic [3:0]            store_index;
  pkt_t                  store_head;

  always_comb begin
    store_we   = |hold_valid;
    store_lane = store_last;
    for (int step = 4; step >= 1; step--)
      if (hold_valid[2'(store_last + 2'(step))])
        store_lane = 2'(store_last + 2'(step));
  end

  // the chosen holding register is copied into its staging register and the
  // others are cleared, so the ram takes the or of the four rather than a 4:1
  // multiplexer. the write lands a cycle later, still before the pick can
  // reach the entry.
  logic [PORTS-1:0][KEPT_BITS-1:0] stage_pkt;
  logic                            stage_we;
  logic [3:0]                      stage_index;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PORTS; lane++)
      if (store_we && store_lane == 2'(lane))
        stage_pkt[lane] <= kept(hold_pkt[lane]);
      else
        stage_pkt[lane] <= '0;
    stage_index <= {store_lane, lane_write[store_lane]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_we <= 1'b0;
    else
      stage_we <= store_we;
  end

  always_ff @(posedge clk) begin
    if (stage_we)
      store[stage_index] <= stage_pkt[0] | stage_pkt[1] | stage_pkt[2] | stage_pkt[3];
  end

  // the read goes through plain nets, since Icarus does not follow a ram word
  // that is read inside a function call
  assign store_index = {pick_lane, lane_read[pick_lane]};
  assign store_word  = store[store_index];
  assign store_head  = restored(store_word);

  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    logic       push;

    // at most four packets a lane, counting the one held
    assign in_ready[lane]   = rst_n && !hold_valid[lane] && lane_count[lane] != 3'd4;
    assign push             = store_we && store_lane == 2'(lane);
    assign lane_valid[lane] = lane_count[lane] != 3'd0;
    assign lane_head[lane]  = store_head;

    always_ff @(posedge clk) begin
      if (in_valid[lane] && in_ready[lane])
        hold_pkt[lane] <= in_pkt[lane];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[lane] <= 1'b0;
        lane_count[lane] <= 3'd0;
        lane_write[lane] <= 2'd0;
        lane_read[lane]  <= 2'd0;
      end else begin
        if (in_valid[lane] && in_ready[lane])
          hold_valid[lane] <= 1'b1;
        else if (push)
          hold_valid[lane] <= 1'b0;
        lane_count[lane] <= lane_count[lane] + 3'(push) - 3'(lane_pop[lane]);
        if (push)
          lane_write[lane] <= lane_write[lane] + 2'd1;
        if (lane_pop[lane])
          lane_read[lane] <= lane_read[lane] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_last <= 2'd0;
    else if (store_we)
      store_last <= store_lane;
  end

  // walk bookkeeping, declared early for the lane pick

  logic        walk_active, walk_busy, walk_carry, walk_same;
  logic [5:0]  walk_qp;
  logic [3:0]  walk_word;
  logic [6:0]  walk_pos;
  logic [11:0] walk_skip;
  logic [7:0]  walk_run;
  logic        walk_turn;

  // lane pick for the next slot, where a packet of the qp under a loss walk
  // waits at its lane head so that the walk is atomic for its qp. the pick
  // does not see the qps of the lane heads, so such a head is found at issue
  // and its lane is then left out of the pick until the walk ends.

  logic [PORTS-1:0] lane_ok, lane_held;
  logic [1:0]       rr_last;
  logic             pick_valid, pick_ready;

  always_comb begin
    for (int lane = 0; lane < PORTS; lane++)
      lane_ok[lane] = lane_valid[lane] && !lane_held[lane];
    pick_ready = pick_valid && !(walk_active && store_head.qp[7:2] == walk_qp);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_held <= '0;
    else if (!walk_active)
      lane_held <= '0;
    else if (slot == 2'd0 && pick_valid && !pick_ready)
      lane_held[pick_lane] <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_lane  <= 2'd0;
    end else if (slot == 2'd2) begin
      pick_valid <= |lane_ok;
      pick_lane  <= rr_last;
      for (int step = 4; step >= 1; step--)
        if (lane_ok[2'(rr_last + 2'(step))])
          pick_lane <= 2'(rr_last + 2'(step));
    end
  end

  // reset sweep and qp init

  logic       sweep_active;
  logic [5:0] sweep_qp;
  logic       init_pending;
  logic [5:0] init_qp;
  psn_t       init_psn;

  assign qp_init_ready = rst_n && !init_pending;

  // pipeline registers: p1 after issue, p2 at ram output (stage a),
  // b after stage a, c after stage b, w after stage c

  trk_job_t   iss;
  logic       iss_valid, iss_walk;
  logic       p1_valid, p2_valid, b_valid, c_valid, w_valid;
  trk_job_t   p1_job, p2_job, b_job, c_job, w_job;
  logic       p2_fwd_state, p2_fwd_bitmap;

  // output fifo occupancy
  logic [4:0] ev_count;
  logic [2:0] ack_count;
  logic       credit_ok;

  assign credit_ok = (ev_count <= 5'd11) && (ack_count <= 3'd1);

  // stage a results needed at issue
  logic       b_cont, b_acceptable;
  logic [3:0] b_cont_word;
  logic [11:0] b_skip;
  logic       b_armed;

  // issue, where only packet jobs load the packet fields of p1 and init jobs
  // its psn, so that a continuation finds its packet still in place

  always_comb begin
    iss       = '0;
    iss_valid = 1'b0;
    iss_walk  = 1'b0;
    lane_pop  = '0;
    if (slot == 2'd0) begin
      if (b_valid && b_cont && b_acceptable) begin
        iss_valid  = 1'b1;
        iss.kind   = JOB_CONT;
        iss.qp     = b_job.qp;
        iss.word   = b_cont_word;
        iss.armed  = b_armed;
        iss.skip   = b_skip;
      end else if (credit_ok) begin
        if (sweep_active) begin
          iss_valid = 1'b1;
          iss.kind  = JOB_INIT;
          iss.qp    = sweep_qp;
        end else if (init_pending) begin
          iss_valid    = 1'b1;
          iss.kind     = JOB_INIT;
          iss.qp       = init_qp;
        end else if (walk_active && !walk_busy && (walk_turn || !pick_ready)) begin
          iss_valid = 1'b1;
          iss_walk  = 1'b1;
          iss.qp    = walk_qp;
          iss.walk  = 1'b1;
          iss.word  = walk_word;
          iss.pos   = walk_pos;
          if (walk_carry) begin
            iss.kind = JOB_CONT;
            iss.same = walk_same;
            iss.skip = walk_skip;
            iss.run  = walk_run;
          end else
            iss.kind = JOB_WALK;
        end else if (pick_ready) begin
          iss_valid           = 1'b1;
          iss.kind            = JOB_PKT;
          iss.qp              = lane_head[pick_lane].qp[7:2];
          iss.word            = lane_head[pick_lane].psn[10:7];
          iss.pos             = lane_head[pick_lane].psn[6:0];
          lane_pop[pick_lane] = 1'b1;
        end
      end
    end
    iss.pkt      = lane_head[pick_lane];
    if (iss.kind == JOB_INIT)
      iss.pkt.psn = sweep_active ? 24'd0 : init_psn;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_last   <= 2'd0;
      walk_turn <= 1'b0;
    end else if (iss_valid) begin
      if (iss.kind == JOB_PKT) begin
        rr_last   <= pick_lane;
        walk_turn <= 1'b1;
      end else if (iss_walk) begin
        walk_turn <= 1'b0;
      end
    end
  end

  // rams

  logic         state_re, state_we, bitmap_re, bitmap_we;
  logic [5:0]   state_raddr, state_waddr;
  logic [9:0]   bitmap_raddr, bitmap_waddr;
  logic [127:0] state_rdata, state_wdata, bitmap_rdata;
  logic         state_single, state_double, bitmap_single, bitmap_double;

  // slot 1 reads for the scanner and the register port
  logic        scan_req, scan_seen, scan_done, fire_req, fire_seen;
  logic [5:0]  scan_qp, fire_qp;
  logic        rd_pending;
  logic [5:0]  rd_pending_qp;
  logic        side_scan, side_rd;
  logic [1:0]  side1, side2;

  always_comb begin
    side_rd   = (slot == 2'd1) && rd_pending && !sweep_active;
    side_scan = (slot == 2'd1) && !side_rd && (scan_req != scan_seen) && !sweep_active;
    state_re    = (iss_valid && iss.kind != JOB_INIT) || side_rd || side_scan;
    state_raddr = side_rd ? rd_pending_qp : side_scan ? scan_qp : iss.qp;
    bitmap_re    = iss_valid && iss.kind != JOB_INIT;
    bitmap_raddr = {iss.qp, iss.word};
  end

  trk_state_t w_state;
  logic       w_state_we, w_bitmap_we;
  logic [127:0] w_bits;
  logic [8:0]   w_check;

  assign state_we     = w_valid && w_state_we && (slot == 2'd2);
  assign state_waddr  = w_job.qp;
  assign state_wdata  = w_state;
  assign bitmap_we    = w_valid && w_bitmap_we && (slot == 2'd2);
  assign bitmap_waddr = {w_job.qp, w_job.word};

  rrs_ecc_ram #(.DEPTH(64)) state_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .we            (state_we),
    .waddr         (state_waddr),
    .wdata         (state_wdata),
    .wcheck        ('0),
    .inject_single (inject_state_single),
    .inject_double (inject_state_double),
    .re            (state_re),
    .raddr         (state_raddr),
    .rvalid        (),
    .rdata         (state_rdata),
    .rcheck        (),
    .single_error  (state_single),
    .double_error  (state_double)
  );

  // a bitmap word is only ever written with one more bit set, so its check
  // and overall bits are those read, or zero for a word that is not valid,
  // with the column of the new bit added in stage c
  logic [8:0] bitmap_rcheck;

  rrs_ecc_ram #(.DEPTH(1024), .EXTERNAL_CHECK(1'b1)) bitmap_ram (
    .clk           (clk),
    .rst_n         (rst_n),
    .we            (bitmap_we),
    .waddr         (bitmap_waddr),
    .wdata         (w_bits),
    .wcheck        (w_check),
    .inject_single (inject_bitmap_single),
    .inject_double (inject_bitmap_double),
    .re            (bitmap_re),
    .raddr         (bitmap_raddr),
    .rvalid        (),
    .rdata         (bitmap_rdata),
    .rcheck        (bitmap_rcheck),
    .single_error  (bitmap_single),
    .double_error  (bitmap_double)
  );

  // p1 and p2, with the forward decision made a cycle ahead from stage b

  logic       c_bitmap_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid      <= 1'b0;
      p2_valid      <= 1'b0;
      p1_job        <= '0;
      p2_job        <= '0;
      p2_fwd_state  <= 1'b0;
      p2_fwd_bitmap <= 1'b0;
    end else begin
      p1_valid      <= iss_valid;
      p1_job        <= iss;
      p1_job.pkt    <= p1_job.pkt;
      if (iss_valid && iss.kind == JOB_PKT)
        p1_job.pkt  <= iss.pkt;
      else if (iss_valid && iss.kind == JOB_INIT)
        p1_job.pkt.psn <= iss.pkt.psn;
      p2_valid      <= p1_valid;
      p2_job        <= p1_job;
      p2_fwd_state  <= c_valid && c_job.qp == p1_job.qp;
      p2_fwd_bitmap <= c_valid && c_bitmap_we && c_job.qp == p1_job.qp && c_job.word == p1_job.word;
    end
  end

  // masks that depend on the job alone are made a cycle ahead of stage a

  logic [7:0]   p2_groups_open, p2_groups_above;
  logic [15:0]  p2_bits_above;
  logic [15:0]  p2_word;
  logic [31:0]  p2_ring_after;
  logic [15:0]  p2_bit_at;

  // a continuation in the walk's own word searches above the run of lost psns
  logic [6:0]  p1_mask_pos;
  logic        p1_whole;
  logic [7:0]  p1_group_at;
  logic [15:0] p1_bit_at;

  assign p1_mask_pos = p1_job.same ? p1_job.pos + p1_job.run[6:0] : p1_job.pos;
  assign p1_whole    = p1_job.kind == JOB_CONT && !p1_job.same;
  assign p1_group_at = 8'd1 << p1_mask_pos[6:4];
  assign p1_bit_at   = 16'd1 << p1_mask_pos[3:0];

  // the search mask travels as groups and bits rather than 128 bits. a bit
  // takes part when its group is open and either the group or the bit lies
  // above the start.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      p2_groups_above[g] <= p1_whole || |(p1_group_at & 8'((1 << g) - 1));
      p2_groups_open[g]  <= p1_whole || |(p1_group_at & 8'((2 << g) - 1));
    end
    for (int b = 0; b < 16; b++)
      p2_bits_above[b] <= |(p1_bit_at & 16'((1 << b) - 1));
    p2_word       <= 16'd1 << p1_job.word;
    p2_ring_after <= 32'h0000_fffe << p1_job.word;
    p2_bit_at     <= 16'd1 << p1_job.pos[3:0];
  end

  // stage a: classify, prepare searches

  trk_state_t   a_state;
  logic [127:0] a_bits, a_word, a_src;
  logic [31:0]  a_open_nibbles;
  logic [95:0]  a_nibbles;
  logic [8:0]   a_check;
  logic         a_vbit, a_err_code, a_state_dbl, a_bitmap_dbl, a_qerr;
  logic [23:0]  a_d;
  logic         a_acceptable, a_isb, a_rest_full;
  logic [15:0]  a_bits_from;
  trk_verdict_t a_verdict;
  logic [15:0]  a_open;
  logic [31:0]  a_ring;
  logic [7:0]   a_next_open;
  logic [3:0]   a_j, a_jword;
  logic         a_cont, a_guess_ok, a_due;
  logic [15:0]  a_since;
  logic [9:0]   a_tb;
  logic [11:0]  a_tpos, a_skip;
  logic         a_round;

  always_comb begin
    a_state  = p2_fwd_state  ? w_state : trk_state_t'(state_rdata);
    a_bits   = p2_fwd_bitmap ? w_bits  : bitmap_rdata;
    a_check  = p2_fwd_bitmap ? w_check : bitmap_rcheck;
    a_vbit   = |(a_state.valid & p2_word);
    a_word   = a_bits & {128{a_vbit}};
    a_check  = a_check & {9{a_vbit}};

    a_err_code   = a_state.hoff > 11'd1024;
    a_state_dbl  = !p2_fwd_state && state_double && p2_job.kind != JOB_INIT;
    a_bitmap_dbl = !p2_fwd_bitmap && bitmap_double && a_vbit && p2_job.kind != JOB_INIT;
    a_qerr       = a_err_code || a_state_dbl || a_bitmap_dbl;

    // packet classification
    a_d   = p2_job.pkt.psn - a_state.base;
    a_isb = (p2_job.pkt.psn == a_state.base);
    if (a_qerr)
      a_verdict = TRK_QP_ERROR;
    else if (a_d[23])
      a_verdict = TRK_STALE;
    else if (a_d[22:10] != 13'd0)
      a_verdict = TRK_WINDOW;
    else
      a_verdict = TRK_ACCEPT;
    // acceptable repeats the verdict as one flat and, which is shorter in the
    // fabric, and the duplicate test follows in stage b
    a_acceptable = (p2_job.kind == JOB_PKT) && !a_qerr && !a_d[23] && a_d[22:10] == 13'd0;

    // one search a job, for the first received psn of a loss walk and for
    // the first missing psn otherwise. a packet away from the base starts
    // the search at its own bit and is a duplicate when the search does not
    // stop there. the base psn is never received, so a packet at the base
    // searches above its bit.
    for (int b = 0; b < 16; b++)
      a_bits_from[b] = p2_bits_above[b] || (p2_bit_at[b] && p2_job.kind == JOB_PKT && !a_isb);
    for (int i = 0; i < 128; i++)
      a_src[i] = (a_word[i] ^ (p2_job.kind != JOB_WALK)) && (p2_groups_above[i / 16] || a_bits_from[i % 16]);
    a_nibbles = nibbles(a_src);
    for (int n = 0; n < 32; n++)
      a_open_nibbles[n] = a_nibbles[64 + n] && p2_groups_open[n / 4];

    // a packet at the base whose word is full above it needs the next word,
    // and this flag stays off the verdict logic because it decides the next issue
    a_rest_full = !(|a_open_nibbles);
    a_cont      = (p2_job.kind == JOB_PKT) && a_isb && a_rest_full && !a_qerr;

    // first word after this one that is not valid and full
    a_open      = ~(a_state.valid & a_state.full);
    a_ring      = {a_open, a_open} & p2_ring_after;
    a_next_open = first_one({6'd0, |a_ring[31:16], |a_ring[15:0]}, nibbles({96'd0, a_ring}));
    a_jword     = a_next_open[3:0];
    a_j         = a_next_open[3:0] - p2_job.word;
    a_skip      = {1'b0, a_j, 7'd0} - {5'd0, p2_job.pos};

    // walk
    a_guess_ok = (a_state.base[10:0] == {p2_job.word, p2_job.pos});
    a_since    = now_us - ((a_state.hoff != 11'd0) ? a_state.th : a_state.ta);
    if (a_state.hoff != 11'd0)
      a_due = !a_err_code && a_since >= {2'b0, hole_timeout};
    else
      a_due = a_state.loff != 10'd0 && a_since >= {2'b0, hole_timeout};
    // the target offset of an armed timer is moff + 1, and that one enters
    // the position sum as its carry in
    a_tb   = (a_state.hoff != 11'd0) ? a_state.moff : a_state.loff;
    a_tpos = 12'(({5'd0, p2_job.pos, 1'b1} + {2'b0, a_tb, a_state.hoff != 11'd0}) >> 1);

    a_round = p2_job.pkt.length[9:0] != 10'd0 || p2_job.pkt.length == 21'd0;
  end

  trk_state_t   b_state;
  logic [127:0] b_word;
  logic [95:0]  b_nibbles;
  logic [7:0]   b_groups;
  logic [8:0]   b_check;
  logic         b_qerr, b_newerr, b_isb;
  logic         b_guess_ok, b_due;
  trk_verdict_t b_verdict;
  logic [10:0]  b_d;
  logic [9:0]   b_tb;
  logic [11:0]  b_tpos;
  logic [3:0]   b_jword;
  logic [11:0]  b_span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_job   <= '0;
      b_cont  <= 1'b0;
    end else begin
      b_valid     <= p2_valid;
      b_job       <= p2_job;
      b_cont      <= p2_valid && a_cont;
    end
  end

  always_ff @(posedge clk) begin
    b_state     <= a_state;
    b_word      <= a_word;
    b_check     <= a_check;
    b_nibbles   <= a_nibbles;
    b_groups    <= p2_groups_open;
    b_qerr      <= a_qerr;
    b_newerr    <= !a_err_code && (a_state_dbl || a_bitmap_dbl);
    b_verdict   <= a_verdict;
    b_acceptable <= a_acceptable;
    b_isb       <= a_isb;
    b_jword     <= a_jword;
    b_cont_word <= a_jword;
    b_skip      <= a_skip;
    b_armed     <= a_state.hoff != 11'd0;
    b_guess_ok  <= a_guess_ok;
    b_due       <= a_due;
    b_d         <= a_d[10:0];
    b_tb        <= a_tb;
    b_tpos      <= a_tpos;
    // packets in the message, ceil(length / 1,024) and at least one, less
    // the packet's index
    b_span      <= {1'b0, p2_job.pkt.length[20:10]} + 12'(a_round) - {2'b0, p2_job.pkt.index};
  end

  // ecc counters

  logic b_count_state_single, b_count_state_double, b_count_bitmap_single, b_count_bitmap_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_count_state_single  <= 1'b0;
      b_count_state_double  <= 1'b0;
      b_count_bitmap_single <= 1'b0;
      b_count_bitmap_double <= 1'b0;
    end else begin
      b_count_state_single  <= p2_valid && p2_job.kind != JOB_INIT && !p2_fwd_state && state_single;
      b_count_state_double  <= p2_valid && a_state_dbl;
      b_count_bitmap_single <= p2_valid && p2_job.kind != JOB_INIT && !p2_fwd_bitmap && a_vbit && bitmap_single;
      b_count_bitmap_double <= p2_valid && a_bitmap_dbl;
    end
  end

  function automatic logic [15:0] bump(input logic [15:0] value, input logic enable);
    return value + 16'(enable && value != 16'hffff);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_single_count  <= '0;
      state_double_count  <= '0;
      bitmap_single_count <= '0;
      bitmap_double_count <= '0;
    end else begin
      state_single_count  <= bump(state_single_count,  b_count_state_single);
      state_double_count  <= bump(state_double_count,  b_count_state_double);
      bitmap_single_count <= bump(bitmap_single_count, b_count_bitmap_single);
      bitmap_double_count <= bump(bitmap_double_count, b_count_bitmap_double);
    end
  end

  // stage b: search, base offset

  logic [7:0]  bs_first, bs_groups;
  logic [7:0]  bs_e, bs_gap, bs_limit;
  logic        bs_cut;
  logic [11:0] bs_next;
  logic [11:0] bs_db;
  logic [11:0] bs_hb, bs_lb, bs_fe;
  logic        bs_carry, bs_split, bs_from_skip, bs_dup, bs_accept;
  logic [7:0]  bs_run;
  logic [6:0]  bs_x;

  always_comb begin
    for (int g = 0; g < 8; g++)
      bs_groups[g] = b_groups[g] && |b_nibbles[64 + g*4 +: 4];
    bs_first = first_one(bs_groups, b_nibbles);
    bs_dup    = b_job.kind == JOB_PKT && !b_isb && bs_first != {1'b0, b_job.pos};
    bs_accept = b_acceptable && !bs_dup;
    bs_x     = b_job.pos;
    bs_db    = '0;
    bs_carry = 1'b0;
    bs_split = 1'b0;
    bs_run   = b_job.run;
    bs_hb    = {1'b0, b_state.hoff};
    bs_lb    = {1'b0, b_state.hoff} + {2'b0, b_state.loff};
    bs_fe    = {1'b0, b_d} + b_span;
    bs_limit = b_tpos[11:7] == 5'd0 ? {1'b0, b_tpos[6:0]} : 8'd128;

    bs_e     = bs_first;
    bs_cut   = 1'b0;

    // offset to the first zero, from the position or from the skip
    bs_from_skip = b_job.kind == JOB_CONT && !b_job.same;
    bs_next  = {5'd0, bs_first[6:0]} + (bs_from_skip ? b_job.skip : ~{5'd0, bs_x}) + 12'(!bs_from_skip);

    case (b_job.kind)
      JOB_PKT: begin
        if (bs_accept) begin
          if (b_isb && !b_cont)
            bs_db = bs_next;
          if ({1'b0, b_d} >= bs_hb)
            bs_hb = {1'b0, b_d} + 12'd1;
          if (bs_fe > bs_lb)
            bs_lb = bs_fe;
        end
      end
      JOB_CONT: begin
        if (b_job.same && bs_first[7]) begin
          bs_carry = |(b_state.valid & (16'd1 << b_jword));
          bs_db    = b_skip;
        end else
          bs_db = bs_next;
      end
      JOB_WALK: begin
        if (bs_limit < bs_e) begin
          bs_e   = bs_limit;
          bs_cut = 1'b1;
        end else if (bs_e[7]) begin
          bs_carry = |(b_state.valid & (16'd1 << b_jword));
          bs_db    = b_skip;
        end else begin
          // received psns follow the run in this word, and a continuation in
          // the same word finds where they end
          bs_carry = 1'b1;
          bs_split = 1'b1;
        end
      end
      default: ;
    endcase

    // loss run, which is also the offset when the run stops at the mark
    bs_gap = bs_e - {1'b0, bs_x};
    if (b_job.kind == JOB_WALK)
      bs_run = bs_gap;
    if (bs_cut)
      bs_db = {4'd0, bs_gap};

    // a job that leaves the state as it is moves nothing, so that stage c
    // writes back the state it read
    if (b_qerr || (b_job.kind == JOB_WALK && !(b_guess_ok && b_due)))
      bs_db = '0;
  end

  trk_state_t   c_state;
  logic [8:0]   c_check;
  logic [7:0]   c_position;
  logic [127:0] c_word, c_set;
  logic         c_qerr, c_newerr, c_accept, c_cont, c_carry, c_split, c_guess_ok, c_due;
  trk_verdict_t c_verdict;
  logic [11:0]  c_db, c_hb, c_lb, c_skip;
  logic [9:0]   c_tb;
  logic         c_tarm;
  logic [7:0]   c_run;
  logic [3:0]   c_jword;
  logic         c_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid     <= 1'b0;
      c_job       <= '0;
      c_bitmap_we <= 1'b0;
    end else begin
      c_valid     <= b_valid;
      c_job       <= b_job;
      c_bitmap_we <= b_valid && bs_accept;
    end
  end

  always_ff @(posedge clk) begin
    c_state    <= b_state;
    c_word     <= b_word;
    c_check    <= b_check;
    c_position <= hamming_position(b_job.pos);
    c_qerr     <= b_qerr;
    c_newerr   <= b_newerr;
    c_accept   <= bs_accept;
    c_cont     <= b_cont && b_acceptable;
    c_carry    <= bs_carry;
    c_split    <= bs_split;
    c_guess_ok <= b_guess_ok;
    c_due      <= b_due;
    c_verdict  <= trk_verdict_t'((b_verdict == TRK_ACCEPT && bs_dup) ? TRK_DUP : b_verdict);
    c_db       <= bs_db;
    c_hb       <= bs_hb;
    c_lb       <= bs_lb;
    c_tb       <= b_tb;
    c_tarm     <= b_armed;
    c_run      <= bs_run;
    c_skip     <= b_skip;
    c_jword    <= b_jword;
    c_armed    <= (b_job.kind == JOB_CONT) ? b_job.armed : b_state.hoff != 11'd0;
  end

  // stage c: new state, events

  // word with the packet's bit set
  logic [7:0]  c_group_at;
  logic [15:0] c_bit_at;

  always_comb begin
    c_group_at = 8'd1 << c_job.pos[6:4];
    c_bit_at   = 16'd1 << c_job.pos[3:0];
    for (int i = 0; i < 128; i++)
      c_set[i] = c_word[i] || (c_group_at[i / 16] && c_bit_at[i % 16]);
  end

  trk_state_t  cs_state;
  logic [11:0] cs_hb, cs_db;
  psn_t        cs_base;
  logic [4:0]  cs_passed;
  logic [15:0] cs_clear, cs_run_words, cs_valid, cs_full;
  logic        cs_done, cs_rearm, cs_walk_end, cs_walk_step;
  logic        cs_state_we, cs_bitmap_we;
  logic        cs_ack, cs_ack_all, cs_drop, cs_acc, cs_ev_base, cs_lost;
  logic        cs_set_walk_word, cs_carry, cs_full_set;

  always_comb begin
    cs_db      = c_db;
    cs_hb      = (c_db > c_hb) ? c_db : c_hb;
    cs_base    = c_state.base + 24'(c_db);

    // words passed by the base, at most 16, starting at its old word
    cs_passed = 5'(cs_base[11:7] - c_state.base[11:7]);
    for (int k = 0; k < 16; k++)
      cs_run_words[k] = cs_passed[4] || (cs_passed[3:0] > 4'(k));
    cs_clear = 16'(({cs_run_words, cs_run_words} << c_state.base[10:7]) >> 16);

    cs_full_set = &c_set;
    cs_valid    = c_state.valid;
    cs_full     = c_state.full;
    if (c_accept) begin
      cs_valid[c_job.word] = 1'b1;
      cs_full[c_job.word]  = cs_full_set;
    end
    cs_valid = cs_valid & ~cs_clear;
    cs_full  = cs_full & ~cs_clear;

    // timer, which a walk rearms only when it reaches its target
    cs_done  = ({cs_db, 1'b0} >= {2'b0, c_tb, c_tarm});
    if (c_job.walk || c_job.kind == JOB_WALK)
      cs_rearm = cs_done;
    else
      cs_rearm = !c_armed || (cs_db > {2'b0, c_state.moff});

    // flags by job kind
    cs_state_we      = 1'b1;
    cs_bitmap_we     = 1'b0;
    cs_ack           = 1'b0;
    cs_ack_all       = 1'b0;
    cs_drop          = 1'b0;
    cs_acc           = 1'b0;
    cs_ev_base       = 1'b0;
    cs_lost          = 1'b0;
    cs_walk_end      = 1'b0;
    cs_walk_step     = 1'b0;
    cs_set_walk_word = 1'b0;
    cs_carry         = 1'b0;

    case (c_job.kind)
      JOB_PKT: begin
        if (c_qerr || !c_accept) begin
          cs_drop = 1'b1;
          cs_ack  = !c_qerr;
        end else begin
          cs_bitmap_we = 1'b1;
          cs_acc       = 1'b1;
          cs_state_we  = !c_cont;
          cs_ack       = !c_cont;
          cs_ev_base   = !c_cont && (cs_db != 12'd0);
        end
      end
      JOB_CONT: begin
        cs_walk_step = c_job.walk;
        if (c_qerr) begin
          cs_walk_end = 1'b1;
        end else if (c_carry) begin
          cs_state_we = 1'b0;
          cs_carry    = 1'b1;
        end else begin
          cs_ev_base = 1'b1;
          if (c_job.walk) begin
            cs_lost          = 1'b1;
            cs_ack_all       = cs_done;
            cs_walk_end      = cs_done;
            cs_set_walk_word = 1'b1;
          end else
            cs_ack = 1'b1;
        end
      end
      JOB_WALK: begin
        cs_walk_step = 1'b1;
        if (c_qerr || !c_guess_ok || !c_due) begin
          cs_walk_end = c_qerr || c_guess_ok;
        end else if (c_carry) begin
          cs_state_we = 1'b0;
          cs_carry    = 1'b1;
        end else begin
          cs_ev_base       = 1'b1;
          cs_lost          = 1'b1;
          cs_ack_all       = cs_done;
          cs_walk_end      = cs_done;
          cs_set_walk_word = 1'b1;
        end
      end
      default: ;
    endcase

    // new state
    cs_state       = c_state;
    cs_state.spare = '0;
    cs_state.base  = cs_base;
    cs_state.valid = cs_valid;
    cs_state.full  = cs_full;
    cs_state.hoff  = 11'(cs_hb - cs_db);
    cs_state.loff  = 10'(c_lb - cs_hb);

    // a hole timeout restarts the idle time, so that a sender held at the
    // window edge keeps one full timeout to send the rest of its message
    if (c_accept || (cs_lost && cs_walk_end))
      cs_state.ta = now_us;

    if (cs_state.hoff == 11'd0)
      cs_state.moff = '0;
    else if (cs_rearm) begin
      cs_state.th   = now_us;
      cs_state.moff = 10'(cs_state.hoff - 11'd1);
    end else
      cs_state.moff = 10'(c_state.moff - 10'(cs_db));

    if (c_newerr) begin
      cs_state      = '0;
      cs_state.base = c_state.base;
      cs_state.hoff = HOFF_ERROR;
    end else if (c_job.kind == JOB_INIT) begin
      cs_state      = '0;
      cs_state.base = c_job.pkt.psn;
    end
  end

  // w registers load at the end of slot 1 and hold for a whole slot, which
  // covers the ram writes in slot 2 and the base push in slot 0

  logic       w_ack, w_ack_all, w_drop, w_acc, w_base, w_lost;
  trk_verdict_t w_verdict;
  psn_t       w_old_base, w_new_base;
  logic [7:0] w_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid     <= 1'b0;
      w_job       <= '0;
      w_state     <= '0;
      w_bits      <= '0;
      w_check     <= '0;
      w_state_we  <= 1'b0;
      w_bitmap_we <= 1'b0;
      w_ack       <= 1'b0;
      w_ack_all   <= 1'b0;
      w_drop      <= 1'b0;
      w_acc       <= 1'b0;
      w_base      <= 1'b0;
      w_lost      <= 1'b0;
      w_verdict   <= TRK_ACCEPT;
      w_old_base  <= '0;
      w_new_base  <= '0;
      w_run       <= '0;
    end else if (slot == 2'd1) begin
      w_valid     <= c_valid;
      w_job       <= c_job;
      w_state     <= cs_state;
      w_bits      <= c_set;
      w_check     <= c_check ^ {~^c_position, c_position};
      w_state_we  <= c_valid && cs_state_we;
      w_bitmap_we <= c_valid && cs_bitmap_we && !c_newerr;
      w_ack       <= c_valid && cs_ack && !c_newerr;
      w_ack_all   <= c_valid && cs_ack_all && !c_newerr;
      w_drop      <= c_valid && cs_drop;
      w_acc       <= c_valid && cs_acc && !c_newerr;
      w_base      <= c_valid && cs_ev_base && !c_newerr;
      w_lost      <= cs_lost;
      w_verdict   <= c_verdict;
      w_old_base  <= c_state.base;
      w_new_base  <= cs_base;
      w_run       <= c_run;
    end
  end

  // walk control, where a pointer steps through the pending qps while no walk
  // runs and stays on the qp of the running walk

  logic        walk_pending [64];
  logic [5:0]  walk_index;
  logic        walk_found, walk_stop, walk_fire;

  always_comb begin
    walk_found = walk_pending[walk_index] && !sweep_active;
    walk_stop  = (c_valid && cs_walk_step && (cs_walk_end || c_newerr)) ||
                 (iss_valid && iss.kind == JOB_INIT && iss.qp == walk_qp && walk_active);
    // a fire waits a cycle behind a stop, since the pending bits that change
    // take the fire as their new value
    walk_fire  = (fire_req != fire_seen) && !walk_stop;
  end

  // the pending bits sit in distributed ram, which the reset sweep clears
  // qp by qp before any walk can start
  always_ff @(posedge clk) begin
    if (sweep_active)
      walk_pending[sweep_qp] <= 1'b0;
    else if (walk_stop)
      walk_pending[walk_index] <= 1'b0;
    else if (walk_fire)
      walk_pending[fire_qp] <= 1'b1;
  end

  logic        walk_continue;
  logic [10:0] walk_base_next;

  always_comb begin
    walk_continue  = c_valid && cs_walk_step && !cs_walk_end && !c_newerr;
    walk_base_next = cs_set_walk_word ? cs_base[10:0] : c_state.base[10:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_index   <= '0;
      fire_seen    <= 1'b0;
      walk_active  <= 1'b0;
      walk_busy    <= 1'b0;
      walk_carry   <= 1'b0;
      walk_same    <= 1'b0;
      walk_qp      <= '0;
      walk_word    <= '0;
      walk_pos     <= '0;
      walk_skip    <= '0;
      walk_run     <= '0;
    end else begin
      if (walk_fire)
        fire_seen <= fire_req;
      if (iss_valid && iss_walk)
        walk_busy <= 1'b1;

      if (c_valid && cs_walk_step) begin
        walk_busy   <= 1'b0;
        walk_carry  <= walk_continue && cs_carry;
        walk_active <= walk_active && walk_continue;
        walk_same   <= c_split;
        walk_word   <= cs_carry ? (c_split ? c_job.word : c_jword) : walk_base_next[10:7];
        walk_pos    <= walk_base_next[6:0];
        walk_skip   <= c_skip;
        walk_run    <= c_run;
      end

      // an init ends the walk of its qp at once, so that no carried
      // continuation lands on the fresh state
      if (iss_valid && iss.kind == JOB_INIT && iss.qp == walk_qp) begin
        walk_active <= 1'b0;
        walk_carry  <= 1'b0;
      end

      if (!walk_active && !walk_busy) begin
        if (walk_found) begin
          walk_active <= 1'b1;
          walk_qp     <= walk_index;
          walk_word   <= 4'd0;
          walk_pos    <= 7'd0;
          walk_carry  <= 1'b0;
          walk_same   <= 1'b0;
        end else begin
          walk_index  <= walk_index + 6'd1;
        end
      end
    end
  end

  // timeout events, told at the first base move of a walk with the base and
  // the mark or tail that the walk started from
  logic walk_told, w_timeout, w_tail;
  psn_t w_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_told <= 1'b0;
      w_timeout <= 1'b0;
      w_tail    <= 1'b0;
      w_end     <= '0;
    end else begin
      if (!walk_active && !walk_busy && walk_found)
        walk_told <= 1'b0;
      else if (slot == 2'd1 && c_valid && cs_lost && !c_newerr)
        walk_told <= 1'b1;
      if (slot == 2'd1) begin
        w_timeout <= c_valid && cs_lost && !c_newerr && !walk_told;
        w_tail    <= !c_tarm;
        w_end     <= c_state.base + psn_t'(c_tb) + psn_t'(c_tarm);
      end
    end
  end

  assign timeout_valid = (slot == 2'd0) && w_timeout;
  assign timeout_tail  = w_tail;
  assign timeout_qp    = global_qp(w_job.qp);
  assign timeout_base  = w_old_base;
  assign timeout_end   = w_end;

  // sweep and init

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_qp     <= 6'd0;
      init_pending <= 1'b0;
      init_qp      <= '0;
      init_psn     <= '0;
    end else begin
      if (iss_valid && iss.kind == JOB_INIT && sweep_active) begin
        sweep_qp <= sweep_qp + 6'd1;
        if (sweep_qp == 6'd63)
          sweep_active <= 1'b0;
      end
      if (iss_valid && iss.kind == JOB_INIT && !sweep_active)
        init_pending <= 1'b0;
      if (qp_init_valid && qp_init_ready) begin
        init_pending <= 1'b1;
        init_qp      <= qp_init_qp;
        init_psn     <= qp_init_psn;
      end
    end
  end

  // output fifos, where accepted and dropped packets share the event fifo
  // with the base events and a zero verdict marks an accepted packet

  logic [EV_BITS-1:0]   ev_push_data, ev_head;
  logic [ACK_BITS-1:0]  ack_push_data;
  logic                 ev_push, ev_head_valid, ev_pop, ev_base;
  logic                 ack_push;
  ack_entry_t           ack_new;
  logic [BASE_BITS-1:0] base_new;

  always_comb begin
    ack_new.timeout = w_ack_all;
    ack_new.qp      = global_qp(w_job.qp);
    ack_new.ack_psn = w_ack_all ? w_new_base - 24'd1 : w_job.pkt.psn;
    ack_new.cum_psn = w_new_base;
    ack_push        = (slot == 2'd2) && (w_ack || w_ack_all);
    ack_push_data   = {w_ack_all ? 2'd0 : w_job.pkt.port, w_ack_all, ack_new};

    base_new = {global_qp(w_job.qp), w_new_base, w_lost, w_old_base, w_run};
    ev_push  = ((slot == 2'd2) && (w_acc || w_drop)) || ((slot == 2'd0) && w_base);
    // a base event leaves the packet fields above it in place, since acc_pkt
    // and drop_pkt are not looked at while base_valid is asserted
    ev_push_data = {slot != 2'd2, w_verdict, kept(w_job.pkt)};
    if (slot != 2'd2)
      ev_push_data[BASE_BITS-1:0] = base_new;
  end

  rrs_fifo_sync #(.WIDTH(EV_BITS), .DEPTH(16)) ev_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ev_push),
    .in_ready  (),
    .in_data   (ev_push_data),
    .out_valid (ev_head_valid),
    .out_ready (ev_pop),
    .out_data  (ev_head),
    .count     (ev_count)
  );

  rrs_fifo_sync #(.WIDTH(ACK_BITS), .DEPTH(4)) ack_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ack_push),
    .in_ready  (),
    .in_data   (ack_push_data),
    .out_valid (ack_valid),
    .out_ready (ack_ready),
    .out_data  ({ack_port, ack_all, ack_entry}),
    .count     (ack_count)
  );

  assign ev_base      = ev_head[EV_BITS-1];
  assign drop_verdict = trk_verdict_t'(ev_head[KEPT_BITS +: 3]);
  assign acc_valid    = ev_head_valid && !ev_base && drop_verdict == TRK_ACCEPT;
  assign drop_valid   = ev_head_valid && !ev_base && drop_verdict != TRK_ACCEPT;
  assign base_valid   = ev_head_valid && ev_base;
  assign acc_pkt      = restored(ev_head[KEPT_BITS-1:0]);
  assign drop_pkt     = acc_pkt;
  assign {base_qp, base_psn, lost_valid, lost_first, lost_count} = ev_head[BASE_BITS-1:0];
  assign ev_pop = (acc_valid && acc_ready) || (drop_valid && drop_ready) || (base_valid && base_ready);

  // scanner on the housekeeping clock, and the slot 1 reads it needs

  logic scan_due;

  rrs_tracker_scan scanner (
    .hk_clk    (hk_clk),
    .hk_phase  (hk_phase),
    .rst_n     (rst_n),
    .scan_req  (scan_req),
    .scan_qp   (scan_qp),
    .scan_done (scan_done),
    .scan_due  (scan_due),
    .fire_req  (fire_req),
    .fire_qp   (fire_qp)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_seen     <= 1'b0;
      scan_done     <= 1'b0;
      scan_due      <= 1'b0;
      side1         <= 2'd0;
      side2         <= 2'd0;
      rd_pending    <= 1'b0;
      rd_pending_qp <= '0;
      rd_ack        <= 1'b0;
      rd_base       <= '0;
      rd_error      <= 1'b0;
    end else begin
      side1  <= side_rd ? 2'd2 : side_scan ? 2'd1 : 2'd0;
      side2  <= side1;
      rd_ack <= 1'b0;
      if (side_scan)
        scan_seen <= scan_req;
      if (side_rd)
        rd_pending <= 1'b0;

      // stage a is idle in slot 0 and sees the state of a slot 1 read there,
      // so its timer and error tests serve the scanner and the register port
      if (side2 == 2'd1) begin
        scan_due  <= state_double || a_due;
        scan_done <= !scan_done;
      end
      if (side2 == 2'd2) begin
        rd_ack   <= 1'b1;
        rd_base  <= a_state.base;
        rd_error <= state_double || a_err_code;
      end

      // before the sweep every qp reads as initialized to zero
      if (rd_valid && sweep_active) begin
        rd_ack   <= 1'b1;
        rd_base  <= '0;
        rd_error <= 1'b0;
      end else if (rd_valid) begin
        rd_pending    <= 1'b1;
        rd_pending_qp <= rd_qp;
      end
    end
  end

endmodule
