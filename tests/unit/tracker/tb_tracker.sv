`timescale 1ns/1ps

module tb_tracker;

  import rrs_pkg::*;

  localparam int BANK    = 1;
  localparam int LANE_N  = 4096;
  localparam int EXP_N   = 1024;
  localparam int MSG_N   = 2048;
  localparam int PKT_W   = $bits(pkt_t);
  localparam int LATE_US = 14;

  // clocks and time

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  logic hk_clk, hk_phase;

  rrs_clock_div2 divider (
    .clk   (clk),
    .rst_n (rst_n),
    .gclk  (hk_clk),
    .phase (hk_phase)
  );

  logic [15:0] now_us = 16'd0;
  int          us_real = 0;
  int          us_div = 0;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (us_div == 49) begin
      us_div  <= 0;
      now_us  <= now_us + 16'd1;
      us_real <= us_real + 1;
    end else
      us_div <= us_div + 1;
  end

  // dut

  logic [13:0]     hole_timeout = 14'd30;
  logic [3:0]      in_valid = '0;
  logic [3:0]      in_ready;
  pkt_t [3:0]      in_pkt = '0;
  logic            qp_init_valid = 1'b0, qp_init_ready;
  logic [5:0]      qp_init_qp = '0;
  psn_t            qp_init_psn = '0;
  logic            rd_valid = 1'b0, rd_ack, rd_error;
  logic [5:0]      rd_qp = '0;
  psn_t            rd_base;
  logic            ack_valid, ack_ready = 1'b1, ack_all;
  logic [1:0]      ack_port;
  ack_entry_t      ack_entry;
  logic            acc_valid, acc_ready = 1'b1;
  pkt_t            acc_pkt;
  logic            drop_valid, drop_ready = 1'b1;
  pkt_t            drop_pkt;
  trk_verdict_t    drop_verdict;
  logic            base_valid, base_ready = 1'b1, lost_valid;
  qp_t             base_qp;
  psn_t            base_psn, lost_first;
  logic [7:0]      lost_count;
  logic            inj_ss = 1'b0, inj_sd = 1'b0, inj_bs = 1'b0, inj_bd = 1'b0;
  logic [15:0]     state_single_count, state_double_count, bitmap_single_count, bitmap_double_count;

  rrs_tracker_bank #(.BANK(BANK)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hk_clk               (hk_clk),
    .hk_phase             (hk_phase),
    .now_us               (now_us),
    .hole_timeout         (hole_timeout),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_pkt               (in_pkt),
    .qp_init_valid        (qp_init_valid),
    .qp_init_ready        (qp_init_ready),
    .qp_init_qp           (qp_init_qp),
    .qp_init_psn          (qp_init_psn),
    .rd_valid             (rd_valid),
    .rd_qp                (rd_qp),
    .rd_ack               (rd_ack),
    .rd_base              (rd_base),
    .rd_error             (rd_error),
    .ack_valid            (ack_valid),
    .ack_ready            (ack_ready),
    .ack_port             (ack_port),
    .ack_all              (ack_all),
    .ack_entry            (ack_entry),
    .acc_valid            (acc_valid),
    .acc_ready            (acc_ready),
    .acc_pkt              (acc_pkt),
    .drop_valid           (drop_valid),
    .drop_ready           (drop_ready),
    .drop_pkt             (drop_pkt),
    .drop_verdict         (drop_verdict),
    .base_valid           (base_valid),
    .base_ready           (base_ready),
    .base_qp              (base_qp),
    .base_psn             (base_psn),
    .lost_valid           (lost_valid),
    .lost_first           (lost_first),
    .lost_count           (lost_count),
    .inject_state_single  (inj_ss),
    .inject_state_double  (inj_sd),
    .inject_bitmap_single (inj_bs),
    .inject_bitmap_double (inj_bd),
    .state_single_count   (state_single_count),
    .state_double_count   (state_double_count),
    .bitmap_single_count  (bitmap_single_count),
    .bitmap_double_count  (bitmap_double_count)
  );

  // bookkeeping

  int errors = 0;
  int passed = 0;
  int failed = 0;
  int trace = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("error at %0d us (cycle %0d): %s", us_real, cycle, text);
  endfunction

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // random numbers from a fixed seed

  logic [31:0] seed = 32'h1234_5678;

  function automatic int rnd(input int limit);
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return int'(seed % 32'(limit));
  endfunction

  // messages per qp: message k covers [msg_first, msg_first + msg_n)

  psn_t        msg_first [64][MSG_N];
  int          msg_n     [64][MSG_N];
  int          msg_len   [64][MSG_N];
  int          msg_count [64];
  int          cell_id = 0;

  function automatic void add_message(input int q, input psn_t first, input int n, input int length);
    if (msg_count[q] == MSG_N) begin
      fail("message table full");
      return;
    end
    msg_first[q][msg_count[q]] = first;
    msg_n[q][msg_count[q]]     = n;
    msg_len[q][msg_count[q]]   = length;
    msg_count[q]++;
  endfunction

  // returns {packets, length}
  function automatic logic [63:0] random_message();
    int pick, n;
    pick = rnd(16);
    if (pick < 5)
      n = 1;
    else if (pick < 10)
      n = 2 + rnd(4);
    else if (pick < 14)
      n = 6 + rnd(40);
    else
      n = 64 + rnd(960);
    if (n == 1 && rnd(4) == 0)
      return {32'(n), 32'd0};
    return {32'(n), 32'((n - 1) * 1024 + 1 + rnd(1024))};
  endfunction

  // message covering psn, adding random messages as needed
  function automatic int message_of(input int q, input psn_t psn);
    int   n, length;
    psn_t end_psn;
    for (int k = msg_count[q] - 1; k >= 0; k--) begin
      if (!psn_lt(psn, msg_first[q][k]) && psn_lt(psn, msg_first[q][k] + 24'(msg_n[q][k])))
        return k;
      if (psn_lt(msg_first[q][k], psn) && k == msg_count[q] - 1)
        break;
    end
    end_psn = (msg_count[q] == 0) ? psn : msg_first[q][msg_count[q]-1] + 24'(msg_n[q][msg_count[q]-1]);
    while (!psn_lt(psn, end_psn)) begin
      {n, length} = random_message();
      add_message(q, end_psn, n, length);
      end_psn = end_psn + 24'(n);
    end
    return msg_count[q] - 1;
  endfunction

  function automatic pkt_t make_pkt(input int q, input psn_t psn, input int port);
    pkt_t pk;
    int   k, index, seg;
    k      = message_of(q, psn);
    index  = int'(psn - msg_first[q][k]);
    pk     = '0;
    pk.qp     = qp_t'(q * 4 + BANK);
    pk.psn    = psn;
    pk.msn    = msn_t'(k);
    pk.index  = 10'(index);
    pk.length = 21'(msg_len[q][k]);
    seg = msg_len[q][k] - index * 1024;
    pk.seglen = 11'((seg > 1024) ? 1024 : (seg < 0) ? 0 : seg);
    pk.port   = 2'(port);
    pk.pkt    = cell_t'(cell_id % 576);
    cell_id++;
    return pk;
  endfunction

  // a packet outside any message, for stale and out-of-window cases
  function automatic pkt_t loose_pkt(input int q, input psn_t psn, input int port);
    pkt_t pk;
    pk        = '0;
    pk.qp     = qp_t'(q * 4 + BANK);
    pk.psn    = psn;
    pk.msn    = 16'hffff;
    pk.length = 21'd1;
    pk.seglen = 11'd1;
    pk.port   = 2'(port);
    pk.pkt    = cell_t'(cell_id % 576);
    cell_id++;
    return pk;
  endfunction

  // lanes: fifo of packets, each lane paced by a repeating gap pattern

  logic [PKT_W-1:0] lane_buf [4][LANE_N];
  int               lane_head [4];
  int               lane_tail [4];
  longint           lane_next [4];
  int               lane_gap [4];
  int               lane_gap_fine = 0;
  longint           lane_stalls = 0;
  int               queued_for [64];

  task automatic send(input pkt_t pk);
    int lane;
    lane = int'(pk.port);
    if (lane_tail[lane] - lane_head[lane] >= LANE_N) begin
      fail("lane buffer overflow");
      return;
    end
    lane_buf[lane][lane_tail[lane] % LANE_N] = pk;
    lane_tail[lane]++;
    queued_for[int'(pk.qp) / 4]++;
  endtask

  function automatic int backlog();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += lane_tail[lane] - lane_head[lane];
    return total;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (in_valid[lane] && in_ready[lane]) begin
        lane_head[lane] = lane_head[lane] + 1;
        in_valid[lane] <= 1'b0;
        lane_next[lane] = cycle + lane_gap[lane] + ((lane_gap_fine != 0 && rnd(5) < 2) ? 1 : 0);
      end else if (in_valid[lane] && !in_ready[lane])
        lane_stalls++;
      if (rst_n && !(in_valid[lane] && !in_ready[lane]) && lane_head[lane] < lane_tail[lane] &&
          cycle + 1 >= lane_next[lane]) begin
        in_valid[lane] <= 1'b1;
        in_pkt[lane]   <= lane_buf[lane][lane_head[lane] % LANE_N];
      end
    end
  end

  // reference state per local qp

  psn_t        r_b [64], r_h [64], r_l [64], r_m [64];
  logic        r_armed [64];
  logic [15:0] r_th [64], r_ta [64];
  int          r_th_real [64], r_ta_real [64];
  logic        r_err [64];
  int          r_state_bad [64];
  int          r_word_bad [64][16];
  logic [24:0] r_tag [64][2048];
  logic        r_late_reported [64];
  int          r_lost_total [64];
  int          r_changed [64];
  logic        walk_applied [64];
  int          timeout_set_at = 0;
  logic [13:0] timeout_seen = 14'd30;

  // expected outputs per qp, in order
  logic [PKT_W:0]   x_ev   [64][EXP_N];
  logic [PKT_W+2:0] x_drop [64][EXP_N];
  logic [59:0]      x_ack  [64][EXP_N];
  int               x_ev_head [64], x_ev_tail [64];
  int               x_drop_head [64], x_drop_tail [64];
  int               x_ack_head [64], x_ack_tail [64];

  int expect_state_single = 0, expect_state_double = 0;
  int n_verdict [5];
  int n_hole_walks = 0, n_tail_walks = 0, n_runs = 0;
  int expect_bitmap_single = 0, expect_bitmap_double = 0;

  function automatic logic received(input int q, input psn_t psn);
    return r_tag[q][psn[10:0]] == {1'b1, psn};
  endfunction

  function automatic logic [PKT_W:0] base_event(input int q, input psn_t base, input logic lost,
                                                input psn_t first, input int count);
    logic [64:0] fields;
    fields = {qp_t'(q * 4 + BANK), base, lost, lost ? first : 24'd0, lost ? 8'(count) : 8'd0};
    return {1'b1, (PKT_W)'(fields)};
  endfunction

  task automatic expect_ev(input int q, input logic [PKT_W:0] value);
    if (x_ev_tail[q] - x_ev_head[q] >= EXP_N)
      fail("expected event list full");
    x_ev[q][x_ev_tail[q] % EXP_N] = value;
    x_ev_tail[q]++;
  endtask

  task automatic expect_drop(input int q, input pkt_t pk, input trk_verdict_t verdict);
    n_verdict[int'(verdict)]++;
    x_drop[q][x_drop_tail[q] % EXP_N] = {pk, verdict};
    x_drop_tail[q]++;
  endtask

  task automatic expect_ack(input int q, input int port, input logic all, input psn_t ack_psn, input psn_t cum);
    ack_entry_t entry;
    entry.timeout = all;
    entry.qp      = qp_t'(q * 4 + BANK);
    entry.ack_psn = ack_psn;
    entry.cum_psn = cum;
    x_ack[q][x_ack_tail[q] % EXP_N] = {all ? 2'd0 : 2'(port), all, entry};
    x_ack_tail[q]++;
  endtask

  task automatic ref_init(input int q, input psn_t psn);
    r_b[q] = psn;
    r_h[q] = psn;
    r_l[q] = psn;
    r_m[q] = psn;
    r_armed[q] = 1'b0;
    r_th[q] = 16'd0;
    r_ta[q] = 16'd0;
    r_err[q] = 1'b0;
    r_state_bad[q] = 0;
    for (int w = 0; w < 16; w++)
      r_word_bad[q][w] = 0;
    for (int i = 0; i < 2048; i++)
      r_tag[q][i] = '0;
    r_late_reported[q] = 1'b0;
    walk_applied[q] = 1'b0;
  endtask

  function automatic logic ref_word_valid(input int q, input int w);
    // a ring word holds bits of the current pass when some psn of it at or
    // above the base word start and below h was received
    psn_t start;
    start = {r_b[q][23:11], 4'(w), 7'd0};
    if (psn_lt(start + 24'd127, {r_b[q][23:7], 7'd0}))
      start = start + 24'd2048;
    for (int i = 0; i < 128; i++)
      if (received(q, start + 24'(i)) && !psn_lt(start + 24'(i), {r_b[q][23:7], 7'd0}))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic ref_packet(input pkt_t pk);
    int    q, w, n;
    psn_t  p, d, old_b, fe;
    q = int'(pk.qp) / 4;
    p = pk.psn;
    w = int'(p[10:7]);
    queued_for[q]--;

    // ecc faults are found by the first read of this qp
    if (!r_err[q] && r_state_bad[q] == 2) begin
      r_err[q] = 1'b1;
      r_state_bad[q] = 0;
      expect_state_double++;
    end else if (!r_err[q] && r_word_bad[q][w] == 2 && ref_word_valid(q, w)) begin
      r_err[q] = 1'b1;
      r_word_bad[q][w] = 0;
      expect_bitmap_double++;
    end
    if (!r_err[q] && r_state_bad[q] == 1) begin
      r_state_bad[q] = 0;
      expect_state_single++;
    end
    if (!r_err[q] && r_word_bad[q][w] == 1 && ref_word_valid(q, w)) begin
      expect_bitmap_single++;
    end

    if (r_err[q]) begin
      expect_drop(q, pk, TRK_QP_ERROR);
      return;
    end

    d = p - r_b[q];
    if (d[23]) begin
      expect_drop(q, pk, TRK_STALE);
      expect_ack(q, pk.port, 1'b0, p, r_b[q]);
      return;
    end
    if (d >= 24'd1024) begin
      expect_drop(q, pk, TRK_WINDOW);
      expect_ack(q, pk.port, 1'b0, p, r_b[q]);
      return;
    end
    if (received(q, p)) begin
      expect_drop(q, pk, TRK_DUP);
      expect_ack(q, pk.port, 1'b0, p, r_b[q]);
      return;
    end

    // the word is rewritten, which scrubs a single error
    if (r_word_bad[q][w] == 1)
      r_word_bad[q][w] = 0;

    r_tag[q][p[10:0]] = {1'b1, p};
    if (d + 24'd1 > r_h[q] - r_b[q])
      r_h[q] = p + 24'd1;
    n  = npkts(pk.length);
    fe = p - 24'(pk.index) + 24'(n);
    if (fe - r_b[q] > r_l[q] - r_b[q])
      r_l[q] = fe;
    r_ta[q] = now_us;
    r_ta_real[q] = us_real;
    n_verdict[0]++;
    expect_ev(q, {1'b0, pk});

    old_b = r_b[q];
    if (p == r_b[q])
      while (received(q, r_b[q]))
        r_b[q] = r_b[q] + 24'd1;
    if (r_b[q] != old_b)
      expect_ev(q, base_event(q, r_b[q], 1'b0, 24'd0, 0));

    if (r_b[q] == r_h[q])
      r_armed[q] = 1'b0;
    else if (!r_armed[q] || !psn_lt(r_b[q], r_m[q])) begin
      r_armed[q] = 1'b1;
      r_th[q] = now_us;
      r_th_real[q] = us_real;
      r_m[q] = r_h[q];
    end
    expect_ack(q, pk.port, 1'b0, p, r_b[q]);
  endtask

  // deadline of the timer that is running, or -1
  function automatic int ref_deadline(input int q);
    if (r_err[q])
      return -1;
    if (r_armed[q])
      return r_th_real[q] + int'(hole_timeout);
    if (r_b[q] == r_h[q] && r_b[q] != r_l[q])
      return r_ta_real[q] + int'(hole_timeout);
    return -1;
  endfunction

  // loss of every psn in [b, target) that is not received, split into runs
  // that stay inside one word
  task automatic ref_lose(input int q, input psn_t target);
    psn_t pos, first, next;
    int   count;
    pos = r_b[q];
    while (psn_lt(pos, target)) begin
      first = pos;
      count = 0;
      while (psn_lt(pos, target) && !received(q, pos) && (count == 0 || pos[6:0] != 7'd0)) begin
        pos = pos + 24'd1;
        count++;
      end
      next = pos;
      while (received(q, next))
        next = next + 24'd1;
      if (count == 0)
        fail("empty loss run in reference");
      expect_ev(q, base_event(q, next, 1'b1, first, count));
      n_runs++;
      r_lost_total[q] += count;
      pos = next;
    end
    r_b[q] = pos;
    if (psn_lt(r_h[q], r_b[q]))
      r_h[q] = r_b[q];
  endtask

  task automatic ref_walk(input int q);
    int deadline;
    deadline = ref_deadline(q);
    if (deadline < 0 || us_real < deadline - 2)
      return;
    if (r_armed[q]) begin
      n_hole_walks++;
      ref_lose(q, r_m[q]);
      r_ta[q] = now_us;
      r_ta_real[q] = us_real;
      if (r_b[q] == r_h[q])
        r_armed[q] = 1'b0;
      else begin
        r_th[q] = now_us;
        r_th_real[q] = us_real;
        r_m[q] = r_h[q];
      end
    end else begin
      n_tail_walks++;
      ref_lose(q, r_l[q]);
      r_armed[q] = 1'b0;
    end
    expect_ack(q, 0, 1'b1, r_b[q] - 24'd1, r_b[q]);
    r_changed[q] = us_real;
  endtask

  task automatic ref_error(input int q);
    if (r_err[q])
      return;
    if (r_state_bad[q] == 2)
      expect_state_double++;
    else begin
      expect_bitmap_double++;
      for (int w = 0; w < 16; w++)
        r_word_bad[q][w] = 0;
    end
    r_state_bad[q] = 0;
    r_err[q] = 1'b1;
  endtask

  // taps on the bank: packet issue order and the first effective step of a
  // walk; the reference decides every outcome itself

  int     cont_jobs = 0;
  int     carry_jobs = 0;
  int     held_picks = 0;
  longint first_pop = -1, last_pop = 0, pops = 0;
  int     walk_jobs = 0;
  longint last_visit [64];
  longint max_visit_gap = 0;
  logic   visit_track = 1'b0;
  int     visits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        if (dut.lane_pop[lane]) begin
          ref_packet(dut.lane_head[lane]);
          pops++;
          if (first_pop < 0)
            first_pop = cycle;
          last_pop = cycle;
        end
      // the reference applies a whole walk at its first effective step
      if (dut.c_valid && dut.c_job.kind == 2'd2 && !dut.c_qerr && dut.c_guess_ok && dut.c_due &&
          !walk_applied[dut.c_job.qp]) begin
        ref_walk(int'(dut.c_job.qp));
        walk_applied[dut.c_job.qp] = 1'b1;
      end
      if (dut.c_valid && dut.cs_walk_step && (dut.cs_walk_end || dut.c_newerr))
        walk_applied[dut.c_job.qp] = 1'b0;
      if (dut.c_valid && dut.c_newerr)
        ref_error(int'(dut.c_job.qp));
      // the scanner and the register port take the state of a slot 1 read
      // from stage a, which must not forward then
      if (dut.side2 != 2'd0 && dut.p2_fwd_state)
        fail("stage a forwards the state while it serves a slot 1 read");
      // the bank leaves the duplicate test out for a packet at the base,
      // whose bit must therefore be clear
      if (dut.b_valid && dut.b_job.kind == 2'd0 && dut.b_isb && !dut.b_qerr && dut.b_word[dut.b_job.pos])
        fail($sformatf("packet at the base of qp %0d found its own bit set", dut.b_job.qp));
      // a packet of the qp under a loss walk waits at its lane head
      if (dut.iss_valid && dut.iss.kind == 2'd0 && dut.walk_active && dut.iss.qp == dut.walk_qp)
        fail($sformatf("packet of qp %0d issued during its loss walk", dut.walk_qp));
      if (dut.iss_valid && dut.iss.kind == 2'd1 && !dut.iss.walk)
        cont_jobs++;
      if (dut.iss_valid && (dut.iss.kind == 2'd2 || dut.iss.walk))
        walk_jobs++;
      if (dut.iss_valid && dut.iss.kind == 2'd1 && dut.iss.walk)
        carry_jobs++;
      if (dut.slot == 2'd0 && dut.pick_valid && !dut.pick_ready)
        held_picks++;
      if (dut.side_scan) begin
        visits++;
        if (visit_track && cycle - last_visit[dut.scan_qp] > max_visit_gap)
          max_visit_gap = cycle - last_visit[dut.scan_qp];
        last_visit[dut.scan_qp] = cycle;
      end
    end
  end

  // lateness of hole and tail timers, counted from the last change of the
  // timeout as well
  always @(posedge clk) begin
    if (hole_timeout != timeout_seen) begin
      timeout_seen = hole_timeout;
      timeout_set_at = us_real;
    end
    if (rst_n && us_div == 0) begin
      for (int q = 0; q < 64; q++) begin
        int deadline;
        deadline = ref_deadline(q);
        // a tail becomes due only once a hole walk has brought b up to h
        if (deadline >= 0 && deadline < timeout_set_at)
          deadline = timeout_set_at;
        if (deadline >= 0 && deadline < r_changed[q])
          deadline = r_changed[q];
        if (deadline >= 0 && us_real > deadline + LATE_US && !r_late_reported[q]) begin
          r_late_reported[q] = 1'b1;
          fail($sformatf("timer of qp %0d due at %0d us has not fired", q, deadline));
        end
      end
    end
  end

  // output monitors

  int  ready_mode = 0;
  int  observed_ev = 0, observed_drop = 0, observed_ack = 0;

  always @(posedge clk) begin
    if (ready_mode == 0) begin
      ack_ready  <= 1'b1;
      acc_ready  <= 1'b1;
      drop_ready <= 1'b1;
      base_ready <= 1'b1;
    end else begin
      ack_ready  <= rnd(8) != 0;
      acc_ready  <= rnd(8) != 0;
      drop_ready <= rnd(6) != 0;
      base_ready <= rnd(8) != 0;
    end
  end

  always @(posedge clk) begin
    if (trace != 0 && rst_n) begin
      if (acc_valid && acc_ready)
        $display("%0d acc qp %0d psn %0d", cycle, acc_pkt.qp, acc_pkt.psn);
      if (base_valid && base_ready)
        $display("%0d base qp %0d psn %0d lost %0d %0d+%0d", cycle, base_qp, base_psn, lost_valid, lost_first, lost_count);
      if (drop_valid && drop_ready)
        $display("%0d drop qp %0d psn %0d verdict %0d", cycle, drop_pkt.qp, drop_pkt.psn, drop_verdict);
      if (ack_valid && ack_ready)
        $display("%0d ack qp %0d psn %0d cum %0d all %0d port %0d", cycle, ack_entry.qp, ack_entry.ack_psn, ack_entry.cum_psn, ack_all, ack_port);
      for (int lane = 0; lane < 4; lane++)
        if (dut.lane_pop[lane])
          $display("%0d issue lane %0d psn %0d", cycle, lane, dut.lane_head[lane].psn);
    end
  end

  always @(posedge clk) begin
    int q;
    logic [PKT_W:0]   ev;
    logic [PKT_W+2:0] dr;
    logic [59:0]      ak, expected;
    if (rst_n) begin
      if (acc_valid && acc_ready) begin
        q = int'(acc_pkt.qp) / 4;
        ev = {1'b0, acc_pkt};
        observed_ev++;
        if (x_ev_head[q] == x_ev_tail[q])
          fail($sformatf("unexpected acc qp %0d psn %0d", q, acc_pkt.psn));
        else begin
          if (x_ev[q][x_ev_head[q] % EXP_N] !== ev)
            fail($sformatf("acc qp %0d psn %0d: expected %h", q, acc_pkt.psn, x_ev[q][x_ev_head[q] % EXP_N]));
          x_ev_head[q]++;
        end
      end
      if (base_valid && base_ready) begin
        q = int'(base_qp) / 4;
        ev = base_event(q, base_psn, lost_valid, lost_first, int'(lost_count));
        observed_ev++;
        if (x_ev_head[q] == x_ev_tail[q])
          fail($sformatf("unexpected base qp %0d psn %0d lost %0d %0d+%0d", q, base_psn, lost_valid, lost_first, lost_count));
        else begin
          if (x_ev[q][x_ev_head[q] % EXP_N] !== ev)
            fail($sformatf("base qp %0d psn %0d lost %0d %0d+%0d: expected %h", q, base_psn, lost_valid,
                           lost_first, lost_count, x_ev[q][x_ev_head[q] % EXP_N]));
          x_ev_head[q]++;
        end
      end
      if (drop_valid && drop_ready) begin
        q = int'(drop_pkt.qp) / 4;
        dr = {drop_pkt, drop_verdict};
        observed_drop++;
        if (x_drop_head[q] == x_drop_tail[q])
          fail($sformatf("unexpected drop qp %0d psn %0d verdict %0d", q, drop_pkt.psn, drop_verdict));
        else begin
          if (x_drop[q][x_drop_head[q] % EXP_N] !== dr)
            fail($sformatf("drop qp %0d psn %0d verdict %0d: expected verdict %0d", q, drop_pkt.psn,
                           drop_verdict, x_drop[q][x_drop_head[q] % EXP_N][2:0]));
          x_drop_head[q]++;
        end
      end
      if (ack_valid && ack_ready) begin
        q = int'(ack_entry.qp) / 4;
        ak = {ack_all ? 2'd0 : ack_port, ack_all, ack_entry};
        observed_ack++;
        if (int'(ack_entry.qp) % 4 != BANK)
          fail("ack for a qp of another bank");
        if (x_ack_head[q] == x_ack_tail[q])
          fail($sformatf("unexpected ack qp %0d psn %0d cum %0d all %0d", q, ack_entry.ack_psn, ack_entry.cum_psn, ack_all));
        else begin
          expected = x_ack[q][x_ack_head[q] % EXP_N];
          if (expected !== ak)
            fail($sformatf("ack qp %0d psn %0d cum %0d all %0d: expected psn %0d cum %0d all %0d", q,
                           ack_entry.ack_psn, ack_entry.cum_psn, ack_all, expected[47:24], expected[23:0], expected[57]));
          x_ack_head[q]++;
        end
      end
    end
  end

  // control outputs never unknown once reset has ended
  always @(posedge clk) begin
    if (rst_n && ((^{in_ready, qp_init_ready, rd_ack, ack_valid, acc_valid, drop_valid, base_valid}) === 1'bx))
      fail($sformatf("unknown control output %b %b %b %b %b %b %b", in_ready, qp_init_ready, rd_ack, ack_valid, acc_valid, drop_valid, base_valid));
  end

  // functions for the tests

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_us(input int n);
    int target;
    target = us_real + n;
    while (us_real < target)
      @(posedge clk);
  endtask

  function automatic logic expectations_empty();
    for (int q = 0; q < 64; q++)
      if (x_ev_head[q] != x_ev_tail[q] || x_drop_head[q] != x_drop_tail[q] || x_ack_head[q] != x_ack_tail[q])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic bank_idle();
    return backlog() == 0 && in_valid == 0 && !dut.lane_valid && !dut.p1_valid && !dut.p2_valid &&
           !dut.b_valid && !dut.c_valid && !dut.w_valid && !dut.init_pending &&
           !acc_valid && !base_valid && !ack_valid && !drop_valid;
  endfunction

  // walks may start at any time, so the bank counts as drained once it has
  // been quiet for 16 cycles in a row
  task automatic drain(input string name, input int limit_us);
    int start, quiet;
    start = us_real;
    quiet = 0;
    limit_us = 3000;
    while (quiet < 16 && us_real < start + limit_us) begin
      @(posedge clk);
      quiet = (bank_idle() && expectations_empty()) ? quiet + 1 : 0;
    end
    if (quiet < 16) begin
      for (int q = 0; q < 64; q++)
        if (x_ev_head[q] != x_ev_tail[q] || x_drop_head[q] != x_drop_tail[q] || x_ack_head[q] != x_ack_tail[q])
          fail($sformatf("%s: qp %0d still expects %0d events, %0d drops, %0d acks", name, q,
                         x_ev_tail[q] - x_ev_head[q], x_drop_tail[q] - x_drop_head[q], x_ack_tail[q] - x_ack_head[q]));
      fail($sformatf("%s: bank did not drain", name));
    end
  endtask

  function automatic logic settled(input int q);
    return r_b[q] == r_h[q] && r_b[q] == r_l[q] && queued_for[q] == 0;
  endfunction

  // the reference takes a whole walk at its first step, and an init ends the
  // walk of its qp at once, so settle also waits for the last step of the walk
  task automatic settle(input int q, input int limit_us);
    int start;
    start = us_real;
    while (!(settled(q) && !walk_applied[q]) && us_real < start + limit_us)
      @(posedge clk);
    if (!settled(q))
      fail($sformatf("qp %0d did not settle: b %0d h %0d l %0d", q, r_b[q], r_h[q], r_l[q]));
    if (walk_applied[q])
      fail($sformatf("qp %0d: walk still running after %0d us", q, limit_us));
  endtask

  // stimulus from tasks changes on the falling edge, away from the sampling edge
  task automatic init_qp(input int q, input psn_t psn);
    @(negedge clk);
    while (!qp_init_ready)
      @(negedge clk);
    qp_init_valid <= 1'b1;
    qp_init_qp    <= 6'(q);
    qp_init_psn   <= psn;
    @(negedge clk);
    qp_init_valid <= 1'b0;
    ref_init(q, psn);
    msg_count[q] = 0;
    cycles(12);
  endtask

  task automatic read_qp(input int q, output psn_t base, output logic error);
    @(negedge clk);
    rd_valid <= 1'b1;
    rd_qp    <= 6'(q);
    @(negedge clk);
    rd_valid <= 1'b0;
    while (!rd_ack)
      @(negedge clk);
    base  = rd_base;
    error = rd_error;
  endtask

  // lane_mode below zero rotates the lanes, which keeps psn order
  task automatic send_range(input int q, input psn_t first, input int count, input int lane_mode);
    for (int i = 0; i < count; i++)
      send(make_pkt(q, first + 24'(i), lane_mode < 0 ? i % 4 : lane_mode));
  endtask

  // fisher-yates over a window of psns
  int perm [4096];

  task automatic send_shuffled(input int q, input psn_t first, input int count, input int block);
    for (int start = 0; start < count; start += block) begin
      int len;
      len = (count - start < block) ? count - start : block;
      for (int i = 0; i < len; i++)
        perm[i] = start + i;
      for (int i = len - 1; i > 0; i--) begin
        int j, t;
        j = rnd(i + 1);
        t = perm[i];
        perm[i] = perm[j];
        perm[j] = t;
      end
      for (int i = 0; i < len; i++)
        send(make_pkt(q, first + 24'(perm[i]), rnd(4)));
    end
  endtask

  task automatic phase(input string name, input int errors_before);
    check(name, errors == errors_before);
  endtask

  // tests

  int   rate_packets = 4096;
  int   episodes = 1500;
  psn_t snd_next [64];

  task automatic test_reset_edge();
    int   prior;
    pkt_t pk;
    prior = errors;
    // a packet and an init presented in the first cycle after reset
    for (int q = 0; q < 64; q++)
      ref_init(q, 24'd0);
    pk = make_pkt(0, 24'd0, 0);
    in_pkt[0]     <= pk;
    in_valid[0]   <= 1'b1;
    qp_init_valid <= 1'b1;
    qp_init_qp    <= 6'd1;
    qp_init_psn   <= 24'd500;
    lane_buf[0][0] = pk;
    lane_tail[0] = 1;
    queued_for[0] = 1;
    @(negedge clk);
    if (in_ready[0] || qp_init_ready)
      fail("a port is ready during reset");
    @(negedge clk);
    rst_n <= 1'b1;
    #1;
    if (!in_ready[0] || !qp_init_ready)
      fail("a port is not ready in the first cycle after reset");
    @(negedge clk);
    ref_init(1, 24'd500);
    qp_init_valid <= 1'b0;
    cycles(400);
    for (int q = 0; q < 64; q++)
      last_visit[q] = cycle;
    visit_track = 1'b1;
    drain("reset edge", 50);
    send(make_pkt(1, 24'd500, 2));
    drain("reset edge", 50);
    phase("packet and init in the first cycle after reset", prior);
  endtask

  task automatic test_in_order();
    int prior;
    prior = errors;
    hole_timeout = 14'd2000;
    init_qp(2, 24'd1000);
    add_message(2, 24'd1000, 300, 300 * 1024);
    send_range(2, 24'd1000, 300, -1);
    drain("in order", 100);
    settle(2, 200);
    phase("in-order traffic", prior);
  endtask

  task automatic test_reordered();
    int prior;
    prior = errors;
    init_qp(3, 24'hfffe00);
    add_message(3, 24'hfffe00, 1024, 1048576);
    add_message(3, 24'hfffe00 + 24'd1024, 1024, 1048576);
    send_shuffled(3, 24'hfffe00, 2048, 512);
    drain("reordered", 300);
    settle(3, 200);
    phase("reordered within the window, across psn wrap", prior);
  endtask

  task automatic test_dup_stale_window();
    int   prior;
    psn_t base;
    logic error;
    prior = errors;
    init_qp(4, 24'd5000);
    add_message(4, 24'd5000, 6, 6 * 1024);
    add_message(4, 24'd5006, 1024, 1048576);
    send(make_pkt(4, 24'd5005, 0));
    send(make_pkt(4, 24'd5005, 1));
    send_range(4, 24'd5000, 5, 2);
    send(make_pkt(4, 24'd5005, 3));
    send(make_pkt(4, 24'd5001, 0));
    drain("duplicates", 50);
    // base is now 5006
    send(loose_pkt(4, 24'd5005, 1));
    send(loose_pkt(4, 24'd5006 - 24'h800000, 1));
    send(loose_pkt(4, 24'd5006 + 24'h800000, 2));
    send(loose_pkt(4, 24'd5006 + 24'h7fffff, 2));
    send(loose_pkt(4, 24'd5006 + 24'd1024, 3));
    send(loose_pkt(4, 24'd5006 + 24'd1025, 3));
    send(make_pkt(4, 24'd5006 + 24'd1023, 0));
    send(make_pkt(4, 24'd5006 + 24'd1023, 1));
    drain("stale and window", 50);
    read_qp(4, base, error);
    if (base !== 24'd5006 || error !== 1'b0)
      fail($sformatf("register read of qp 4: base %0d error %0d", base, error));
    send_range(4, 24'd5006, 1023, -1);
    drain("stale and window", 100);
    read_qp(4, base, error);
    if (base !== 24'd6030)
      fail($sformatf("register read of qp 4: base %0d", base));
    settle(4, 200);
    phase("duplicates, stale and out-of-window packets, register read", prior);
  endtask

  task automatic test_unaligned();
    int prior;
    prior = errors;
    init_qp(5, 24'd100);
    add_message(5, 24'd100, 1024, 1048576);
    send_range(5, 24'd1024, 100, -1);
    drain("unaligned", 50);
    if (r_b[5] != 24'd100 || r_h[5] != 24'd1124)
      fail("unaligned window: psns 1024 to 1123 not all accepted");
    send_shuffled(5, 24'd100, 924, 300);
    drain("unaligned", 100);
    settle(5, 200);
    phase("unaligned window, base 100 with psns 1024 to 1123", prior);
  endtask

  task automatic test_burst_loss();
    int prior, start;
    prior = errors;
    hole_timeout = 14'd30;
    init_qp(6, 24'd0);
    for (int k = 0; k < 6; k++)
      add_message(6, 24'(k * 1024), 1024, 1048576);
    send_range(6, 24'd0, 3200, -1);
    // word 9 of the second pass is lost whole, with more on either side
    send_range(6, 24'd3457, 200, -1);
    drain("burst loss", 200);
    start = us_real;
    while (r_b[6] != 24'd3657 && us_real < start + 100)
      @(posedge clk);
    if (r_lost_total[6] != 257)
      fail($sformatf("burst loss declared %0d psns lost", r_lost_total[6]));
    send_range(6, 24'd3657, 1800, -1);
    drain("burst loss", 300);
    if (r_b[6] != 24'd5457)
      fail("traffic through word 9 two passes later was not accepted");
    settle(6, 300);
    phase("loss burst over 128 psns, then the same word two passes later", prior);
  endtask

  task automatic test_case1();
    int prior;
    prior = errors;
    hole_timeout = 14'd30;
    init_qp(7, 24'd20000);
    add_message(7, 24'd20000, 1024, 1048576);
    for (int i = 0; i < 1024; i++) begin
      if (i != 10)
        send(make_pkt(7, 24'd20000 + 24'(i), i % 4));
      // the message takes about 400 us, longer than the hole timeout
      if (i % 4 == 3)
        cycles(80);
    end
    drain("1 MiB message", 600);
    settle(7, 300);
    if (r_lost_total[7] != 1)
      fail($sformatf("1 MiB message lost %0d psns instead of one", r_lost_total[7]));
    phase("1 MiB message losing psn 10 reports one hole", prior);
  endtask

  task automatic test_lost_tail();
    int prior;
    prior = errors;
    hole_timeout = 14'd30;
    init_qp(8, 24'd100);
    add_message(8, 24'd100, 8, 8000);
    for (int i = 0; i < 8; i++)
      if (i != 3 && i != 7)
        send(make_pkt(8, 24'd100 + 24'(i), i % 4));
    drain("lost tail", 50);
    settle(8, 300);
    if (r_lost_total[8] != 2 || r_b[8] != 24'd108)
      fail("lost last packet was not declared by the idle tail");
    phase("lost last packet declared after the idle tail, acks on all ports", prior);
  endtask

  task automatic test_rate(input string name, input int q, input int block, input int gap);
    int     prior;
    longint start, stalls_before;
    int     cont_before, n;
    prior = errors;
    n = rate_packets;
    if (block > n)
      block = n;
    hole_timeout = 14'd2000;
    init_qp(q, 24'd777);
    for (int k = 0; k < rate_packets; k += 1024) begin
      int m;
      m = (rate_packets - k < 1024) ? rate_packets - k : 1024;
      add_message(q, 24'd777 + 24'(k), m, m * 1024);
    end
    stalls_before = lane_stalls;
    cont_before = cont_jobs;
    for (int lane = 0; lane < 4; lane++) begin
      lane_gap[lane]  = 4 * gap;
      lane_next[lane] = cycle + 4 + gap * lane;
    end
    start = cycle;
    first_pop = -1;
    max_visit_gap = 0;
    if (block == 0)
      for (int i = 0; i < n; i++)
        send(make_pkt(q, 24'd777 + 24'(i), i % 4));
    else begin
      // shuffle within blocks but keep psn i on lane i mod 4 rotation
      for (int s = 0; s < n; s += block) begin
        for (int i = 0; i < block; i++)
          perm[i] = s + i;
        for (int i = block - 1; i > 0; i--) begin
          int j, t;
          j = rnd(i + 1);
          t = perm[i];
          perm[i] = perm[j];
          perm[j] = t;
        end
        for (int i = 0; i < block; i++)
          send(make_pkt(q, 24'd777 + 24'(perm[i]), (s + i) % 4));
      end
    end
    while (backlog() != 0 || in_valid != 0)
      @(posedge clk);
    cycles(20);
    $display("stat  %s: %0d packets on one qp offered one every %0d cycles, issued over %0d cycles (%0.3f cycles a packet), %0d input stall cycles, %0d continuation reads, longest gap between visits of one qp %0d cycles",
             name, n, gap, last_pop - first_pop, real'(last_pop - first_pop) / (n - 1), lane_stalls - stalls_before,
             cont_jobs - cont_before, max_visit_gap);
    if (max_visit_gap > 500)
      fail($sformatf("%s: a qp went %0d cycles without a scanner visit", name, max_visit_gap));
    if (gap >= 4 && lane_stalls != stalls_before)
      fail($sformatf("%s: the bank stalled its inputs", name));
    if (gap < 4 && real'(last_pop - first_pop) / (n - 1) > 4.0)
      fail($sformatf("%s: slower than one packet every 4 cycles", name));
    if (block != 0 && cont_jobs == cont_before)
      fail($sformatf("%s: no continuation read was exercised", name));
    drain(name, 200);
    settle(q, 300);
    for (int lane = 0; lane < 4; lane++)
      lane_gap[lane] = 34;
    phase(name, prior);
  endtask

  task automatic test_ecc();
    int   prior;
    psn_t base;
    logic error;
    prior = errors;
    hole_timeout = 14'd2000;

    // single error in a state word: corrected and counted once
    init_qp(9, 24'd300);
    add_message(9, 24'd300, 13, 13 * 1024);
    drain("ecc", 20);
    @(negedge clk) inj_ss <= 1'b1;
    @(negedge clk) inj_ss <= 1'b0;
    send(make_pkt(9, 24'd302, 0));
    drain("ecc", 20);
    r_state_bad[9] = 1;
    send(make_pkt(9, 24'd300, 1));
    drain("ecc", 20);
    send_range(9, 24'd301, 1, 1);
    drain("ecc", 20);

    // single error in a bitmap word
    @(negedge clk) inj_bs <= 1'b1;
    @(negedge clk) inj_bs <= 1'b0;
    send(make_pkt(9, 24'd310, 0));
    drain("ecc", 20);
    r_word_bad[9][int'(24'd310 >> 7) % 16] = 1;
    send(make_pkt(9, 24'd312, 0));
    drain("ecc", 20);
    send_range(9, 24'd303, 7, 2);
    send(make_pkt(9, 24'd311, 0));
    drain("ecc", 20);

    // double error in a state word: the qp drops everything until init
    init_qp(10, 24'd400);
    add_message(10, 24'd400, 10, 10 * 1024);
    drain("ecc", 20);
    @(negedge clk) inj_sd <= 1'b1;
    @(negedge clk) inj_sd <= 1'b0;
    send(make_pkt(10, 24'd405, 0));
    drain("ecc", 20);
    r_state_bad[10] = 2;
    send(make_pkt(10, 24'd400, 1));
    send(make_pkt(10, 24'd401, 2));
    drain("ecc", 20);
    read_qp(10, base, error);
    if (error !== 1'b1)
      fail("qp with a double error in its state does not read as in error");
    init_qp(10, 24'd400);
    add_message(10, 24'd400, 10, 10 * 1024);
    send_range(10, 24'd400, 10, -1);
    drain("ecc", 20);
    read_qp(10, base, error);
    if (error !== 1'b0 || base !== 24'd410)
      fail("qp is not usable again after init");

    // double error in a bitmap word
    init_qp(11, 24'd900);
    add_message(11, 24'd900, 20, 20 * 1024);
    drain("ecc", 20);
    @(negedge clk) inj_bd <= 1'b1;
    @(negedge clk) inj_bd <= 1'b0;
    send(make_pkt(11, 24'd905, 0));
    drain("ecc", 20);
    r_word_bad[11][int'(24'd905 >> 7) % 16] = 2;
    send(make_pkt(11, 24'd906, 0));
    send(make_pkt(11, 24'd900, 3));
    drain("ecc", 20);
    init_qp(11, 24'd900);
    add_message(11, 24'd900, 20, 20 * 1024);
    send_range(11, 24'd900, 20, -1);
    drain("ecc", 20);

    check("ecc single error in state counted once", state_single_count == 16'(expect_state_single) && expect_state_single == 1);
    check("ecc double error in state counted once", state_double_count == 16'(expect_state_double) && expect_state_double == 1);
    check("ecc single error in bitmap counted once", bitmap_single_count == 16'(expect_bitmap_single) && expect_bitmap_single == 1);
    check("ecc double error in bitmap counted once", bitmap_double_count == 16'(expect_bitmap_double) && expect_bitmap_double == 1);
    $display("stat  ecc counters: state %0d single %0d double, bitmap %0d single %0d double",
             state_single_count, state_double_count, bitmap_single_count, bitmap_double_count);
    settle(9, 300);
    settle(10, 300);
    settle(11, 300);
    phase("ecc injection: errors corrected, error state, init recovers", prior);
  endtask

  // random episodes on many qps: each episode sends a burst of one qp with
  // reordering, loss, duplicates and stray psns, and starts only when the qp
  // has settled, so that no packet lands near a timer deadline
  int ep_ready_at [64];

  task automatic episode(input int q);
    int   count, room;
    psn_t p;
    if (psn_lt(snd_next[q], r_b[q]))
      snd_next[q] = r_b[q];
    // messages cover the psns from here on without a gap
    void'(message_of(q, snd_next[q]));
    room  = int'(r_b[q] + 24'd1024 - snd_next[q]);
    count = 1 + rnd(40);
    if (count > room)
      count = room;
    for (int i = 0; i < count; i++)
      perm[i] = i;
    for (int i = 0; i < count; i++) begin
      int j, t;
      j = i + rnd(count - i < 8 ? count - i : 8);
      t = perm[i];
      perm[i] = perm[j];
      perm[j] = t;
    end
    for (int i = 0; i < count; i++) begin
      p = snd_next[q] + 24'(perm[i]);
      if (rnd(100) >= 7)
        send(make_pkt(q, p, rnd(4)));
      if (rnd(100) < 4)
        send(make_pkt(q, p, rnd(4)));
    end
    if (rnd(100) < 5)
      send(loose_pkt(q, r_b[q] - 24'(1 + rnd(3000)), rnd(4)));
    if (rnd(100) < 5)
      send(loose_pkt(q, r_b[q] + 24'd1024 + 24'(rnd(100000)), rnd(4)));
    if (rnd(100) < 2)
      send(loose_pkt(q, r_b[q] + 24'h800000 + 24'(rnd(1000)), rnd(4)));
    snd_next[q] = snd_next[q] + 24'(count);
  endtask

  task automatic test_random(input string name, input int count, input int first_qp, input int qps, input int mode);
    int     prior, done, last_start;
    longint start_cycle, start_pops;
    prior = errors;
    hole_timeout = 14'd30;
    ready_mode = mode;
    lane_gap_fine = 1;
    for (int lane = 0; lane < 4; lane++)
      lane_gap[lane] = 33;
    for (int q = first_qp; q < first_qp + qps; q++) begin
      init_qp(q, 24'(rnd(1 << 24)));
      snd_next[q] = r_b[q];
      ep_ready_at[q] = 0;
    end
    max_visit_gap = 0;
    done = 0;
    start_cycle = cycle;
    start_pops = pops;
    last_start = us_real;
    while (done < count) begin
      @(posedge clk);
      if (us_real > last_start + 2000) begin
        fail($sformatf("%s: no qp settled for 2,000 us", name));
        break;
      end
      if (backlog() < 48) begin
        int q;
        q = first_qp + rnd(qps);
        if (settled(q) && ep_ready_at[q] == 0)
          ep_ready_at[q] = us_real + 25;
        if (settled(q) && ep_ready_at[q] != 0 && us_real >= ep_ready_at[q]) begin
          episode(q);
          ep_ready_at[q] = 0;
          last_start = us_real;
          done++;
        end
      end
    end
    $display("stat  %s: %0d episodes, %0d packets in %0d cycles (one per %0.2f cycles), %0d walk jobs, longest gap between visits of one qp %0d cycles",
             name, count, pops - start_pops, cycle - start_cycle, real'(cycle - start_cycle) / real'(pops - start_pops),
             walk_jobs, max_visit_gap);
    if (max_visit_gap > 500)
      fail($sformatf("%s: a qp went %0d cycles without a scanner visit", name, max_visit_gap));
    ready_mode = 0;
    drain(name, 2000);
    for (int q = first_qp; q < first_qp + qps; q++)
      settle(q, 400);
    lane_gap_fine = 0;
    phase(name, prior);
  endtask

  initial begin
    for (int v = 0; v < 5; v++)
      n_verdict[v] = 0;
    for (int q = 0; q < 64; q++) begin
      msg_count[q] = 0;
      queued_for[q] = 0;
      r_lost_total[q] = 0;
      r_changed[q] = 0;
      walk_applied[q] = 1'b0;
      last_visit[q] = 0;
      x_ev_head[q] = 0;   x_ev_tail[q] = 0;
      x_drop_head[q] = 0; x_drop_tail[q] = 0;
      x_ack_head[q] = 0;  x_ack_tail[q] = 0;
      for (int i = 0; i < 2048; i++)
        r_tag[q][i] = '0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
      lane_next[lane] = 0;
      lane_gap[lane] = 34;
    end
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($value$plusargs("rate_packets=%d", rate_packets));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("trace=%d", trace));

    cycles(5);
    test_reset_edge();
    test_in_order();
    test_reordered();
    test_dup_stale_window();
    test_unaligned();
    test_burst_loss();
    test_case1();
    test_lost_tail();
    test_rate("rate, in order", 12, 0, 4);
    test_rate("rate, reordered in blocks of 64", 13, 64, 4);
    test_rate("rate, reordered in blocks of 512", 14, 512, 4);
    test_rate("saturated, in order", 12, 0, 1);
    test_rate("saturated, reordered in blocks of 64", 13, 64, 1);
    test_ecc();
    test_random("random episodes at one packet per 8.4 cycles", episodes, 16, 48, 0);
    test_random("random episodes with output backpressure", episodes / 3, 16, 48, 1);

    $display("stat  reference: %0d accepted, %0d stale, %0d out of window, %0d duplicate, %0d qp error",
             n_verdict[0], n_verdict[1], n_verdict[2], n_verdict[3], n_verdict[4]);
    $display("stat  reference: %0d hole timeouts, %0d idle tails, %0d lost runs; bank: %0d packet and %0d walk continuations, %0d lane heads held behind a walk",
             n_hole_walks, n_tail_walks, n_runs, cont_jobs, carry_jobs, held_picks);
    drain("end of run", 3000);
    check("every output matched the reference", errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    longint limit;
    limit = 4_000_000;
    void'($value$plusargs("max_cycles=%d", limit));
    while (cycle < limit)
      @(posedge clk);
    $display("error: time-out after %0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
