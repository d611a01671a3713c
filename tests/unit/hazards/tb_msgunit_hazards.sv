`timescale 1ns / 1ps

module tb_msgunit_hazards;
  import rrs_pkg::*;
  import rrs_msgunit_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // every sample taken at an edge belongs to the cycle that the edge ends
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [15:0] now_us = '0;
  always @(posedge clk)
    if (cycle % 50 == 49)
      now_us <= now_us + 16'd1;

  logic [6:0] wait_limit = 7'd10;

  // dut

  logic [BANKS-1:0] acc_valid = '0, acc_ready;
  pkt_t [BANKS-1:0] acc_pkt, acc_held;

  // every presented packet carries the current time as its frame stamp, so
  // its wait starts when the unit takes it
  always_comb
    for (int b = 0; b < BANKS; b++) begin
      acc_pkt[b]       = acc_held[b];
      acc_pkt[b].stamp = stamp_t'(now_us);
    end

  logic [BANKS-1:0] base_valid = '0, base_ready;
  qp_t  [BANKS-1:0] base_qp;
  psn_t [BANKS-1:0] base_psn;
  logic        hq_valid, hq_ready = 1'b1;
  qp_t         hq_qp;
  psn_t        hq_first;
  logic [10:0] hq_count;
  logic        hq_rsp_valid = 1'b0;
  psn_t        hq_rsp_psn = '0;
  logic        hq_rsp_known = 1'b0;
  logic        xj_valid, xj_ready = 1'b1;
  cell_t       xj_pkt;
  mid_t        xj_mid;
  qp_t         xj_qp;
  logic [26:0] xj_dir;
  logic [31:0] xj_va;
  logic [10:0] xj_len;
  logic [15:0] xj_t0;
  logic        xpf_valid, xpf_ready = 1'b1;
  qp_t         xpf_qp;
  logic [26:0] xpf_dir;
  logic [19:0] xpf_vpn;
  logic        pf_lost_valid = 1'b0;
  qp_t         pf_lost_qp = '0;
  logic        oc_valid = 1'b0, oc_ready;
  mid_t        oc_mid;
  logic [2:0]  oc_code;
  logic        dreq_valid, dreq_ready = 1'b1;
  qp_t         dreq_qp;
  logic [11:0] dreq_group;
  logic [26:0] dreq_addr;
  tag_t        dreq_tag;
  logic        drsp_valid = 1'b0, drsp_ready;
  logic [63:0] drsp_data;
  logic        drsp_last;
  tag_t        drsp_tag;
  logic        pt_req_valid, pt_req_ready = 1'b1;
  cell_t       pt_pkt;
  logic        pt_rsp_valid = 1'b0;
  pkt_t        pt_rsp_pkt;
  logic        free_valid, free_ready = 1'b1;
  cell_t       free_pkt;
  logic        cr_valid, cr_ready = 1'b1;
  logic [127:0] cr_data;
  logic [22:0] cr_addr;
  logic        rb_req = 1'b0, rb_we = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_err;
  logic        trace_valid, ecc_corrected, ecc_uncorrectable;
  logic [7:0]  trace_code;
  logic [63:0] trace_data;
  logic [31:0] rb_rdata;

  rrs_msgunit dut (.*);

  localparam int R_CQ_BASE = 'ha000, R_CQ_LOG2 = 'ha004, R_WAIT = 'ha01c, R_PARKED = 'ha040;
  localparam int PD = 2;
  localparam int PD_BASE = 'h0048000;

  // results

  int errors = 0, trial_errors = 0;
  int tests_passed = 0, tests_failed = 0;
  int test_errors;
  bit trace_all;

  string  trace [$];
  bit     tracing = 1'b0;
  longint origin = 0;
  qp_t    trace_qp;

  function automatic string verdict(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic string rel(longint n);
    if (n < 0)
      return "never";
    return (n >= origin) ? $sformatf("c+%0d", n - origin) : $sformatf("c-%0d", origin - n);
  endfunction

  function automatic void fail(string text);
    errors++;
    trial_errors++;
    $display("  error at cycle %0d (%s): %s", cycle, rel(cycle), text);
  endfunction

  // register access, driven and sampled on the falling edge

  task automatic reg_access(bit we, int address, int wdata, output int rdata);
    int waited;
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = we;
    rb_addr  = 16'(address);
    rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 0;
    while (!rb_ack && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!rb_ack || rb_err)
      fail($sformatf("register %h not answered or answered with an error", address));
    rdata = rb_rdata;
  endtask

  task automatic reg_write(int address, int value);
    int unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(int address, output int value);
    reg_access(1'b0, address, 0, value);
  endtask

  function automatic int qreg(int qp, int index);
    return 'h8000 + qp * 32 + index * 4;
  endfunction

  // host: rings and descriptor responses

  int ring_log2 [int];
  logic [31:0] ring_va [int];
  int ring_capacity [int];

  function automatic int ring_key(int qp, int index);
    return qp * 65536 + index;
  endfunction

  function automatic int ring_base(int qp);
    return 'h0100000 + qp * 'h1000;
  endfunction

  typedef struct {
    int     tag;
    int     qp;
    int     group;
    longint captured;
    longint due;
  } response_t;

  response_t responses [$];
  response_t sending;
  int        beat = -1;
  int        beat_wait = 0, beat_spacing = 1;
  int        driven_qp = -1, driven_beat;
  bit        held [int];
  longint    group_captured [int];
  longint    beat_arrival [int];

  function automatic int group_key(int qp, int group);
    return qp * 8192 + group;
  endfunction

  // tracker side: accepted packets and base moves, in order per bank

  typedef struct {
    longint at;
    bit     is_base;
    pkt_t   pkt;
    qp_t    qp;
    psn_t   psn;
  } bank_event_t;

  bank_event_t bank_events [BANKS][$];

  // packets by number

  typedef struct {
    pkt_t        pkt;
    logic [31:0] va;
    longint      presented;
    longint      issued;
    longint      job;
    bit          parked;
    bit          done;
    string       slot;
  } packet_t;

  packet_t packets [int];
  int      next_number = 0;

  typedef struct {
    longint at;
    mid_t   mid;
    int     number;
  } outcome_t;

  outcome_t outcomes [$];
  int       oc_number;

  logic [127:0] records [$];

  // the unit's own view, for alignment and traces only
  longint fill_write_at [int];
  longint last_issue = 0;

  always @(posedge clk) begin
    string line;
    line = "";

    if (rst_n) begin
      // descriptor requests, answered after 20 cycles unless held
      if (dreq_valid && dreq_ready) begin
        response_t r;
        r.tag = int'(dreq_tag);
        r.qp = int'(dreq_qp);
        r.group = int'(dreq_group);
        r.captured = cycle;
        r.due = held.exists(group_key(r.qp, r.group)) ? -1 : cycle + 20;
        group_captured[group_key(r.qp, r.group)] = cycle;
        if (int'(dreq_addr) != ring_base(r.qp) + r.group * 64)
          fail($sformatf("group %0d of qp %0d requested at %h", r.group, r.qp, dreq_addr));
        responses.push_back(r);
        if (dreq_qp == trace_qp)
          line = {line, $sformatf(" | descriptor request group %0d", dreq_group)};
      end

      // eight beats, beat_spacing cycles apart
      if (drsp_valid && !drsp_ready)
        fail("descriptor beat refused");
      if (drsp_valid && driven_qp == int'(trace_qp))
        line = {line, $sformatf(" | descriptor beat %0d (msn %0d)", driven_beat % 8, driven_beat)};
      drsp_valid <= 1'b0;
      if (beat < 0) begin
        int pick;
        pick = -1;
        foreach (responses[i])
          if (responses[i].due >= 0 && responses[i].due <= cycle + 1
              && (pick < 0 || responses[i].due < responses[pick].due))
            pick = i;
        if (pick >= 0) begin
          sending = responses[pick];
          responses.delete(pick);
          beat = 0;
        end
      end
      if (beat >= 0 && beat_wait > 0) begin
        beat_wait--;
      end else if (beat >= 0) begin
        int index, key;
        index = (sending.group * 8 + beat) & ((1 << ring_log2[sending.qp]) - 1);
        key = ring_key(sending.qp, index);
        drsp_valid <= 1'b1;
        drsp_tag   <= tag_t'(sending.tag);
        drsp_last  <= beat == 7;
        drsp_data  <= {11'd0, 21'(ring_capacity.exists(key) ? ring_capacity[key] : 0),
                       ring_va.exists(key) ? ring_va[key] : 32'd0};
        beat_arrival[ring_key(sending.qp, sending.group * 8 + beat)] = cycle + 1;
        driven_qp = sending.qp;
        driven_beat = sending.group * 8 + beat;
        beat = (beat == 7) ? -1 : beat + 1;
        beat_wait = beat_spacing - 1;
      end

      // tracker banks
      for (int b = 0; b < BANKS; b++) begin
        if ((acc_valid[b] && acc_ready[b]) || (base_valid[b] && base_ready[b]))
          void'(bank_events[b].pop_front());
        if ((acc_valid[b] && acc_ready[b]) || (base_valid[b] && base_ready[b])
            || !(acc_valid[b] || base_valid[b])) begin
          if (bank_events[b].size() > 0 && bank_events[b][0].at <= cycle + 1) begin
            acc_valid[b]  <= !bank_events[b][0].is_base;
            base_valid[b] <= bank_events[b][0].is_base;
            acc_held[b]   <= bank_events[b][0].pkt;
            base_qp[b]    <= bank_events[b][0].qp;
            base_psn[b]   <= bank_events[b][0].psn;
            if (!bank_events[b][0].is_base)
              packets[int'(bank_events[b][0].pkt.pkt)].presented = cycle + 1;
          end else begin
            acc_valid[b]  <= 1'b0;
            base_valid[b] <= 1'b0;
          end
        end
      end

      // packet table
      pt_rsp_valid <= pt_req_valid && pt_req_ready;
      if (pt_req_valid && pt_req_ready)
        pt_rsp_pkt <= packets.exists(int'(pt_pkt)) ? packets[int'(pt_pkt)].pkt : '0;

      // translation jobs, each placed 8 cycles later
      if (xj_valid && xj_ready) begin
        int n;
        n = int'(xj_pkt);
        if (!packets.exists(n) || packets[n].job >= 0 || packets[n].done) begin
          fail($sformatf("job for packet %0d that is not waiting", n));
        end else begin
          packet_t p;
          p = packets[n];
          if (xj_qp != p.pkt.qp || xj_len != p.pkt.seglen || xj_va != p.va
              || xj_dir != 27'({PD_BASE[26:14], 14'd0}))
            fail($sformatf("job for packet %0d has qp %0d va %h len %0d dir %h, expected %0d %h %0d",
                           n, xj_qp, xj_va, xj_len, xj_dir, p.pkt.qp, p.va, p.pkt.seglen));
          packets[n].job = cycle;
          outcomes.push_back('{at: cycle + 8, mid: xj_mid, number: n});
        end
        if (xj_qp == trace_qp)
          line = {line, $sformatf(" | translation job pkt %0d", xj_pkt)};
      end
      if (oc_valid && oc_ready) begin
        oc_valid <= 1'b0;
        packets[oc_number].done = 1'b1;
      end
      if ((!oc_valid || oc_ready) && outcomes.size() > 0 && outcomes[0].at <= cycle + 1) begin
        outcome_t o;
        o = outcomes.pop_front();
        oc_valid <= 1'b1;
        oc_mid   <= o.mid;
        oc_code  <= 3'd0;
        oc_number <= o.number;
      end

      // nothing in these scenarios may be discarded
      if (free_valid && free_ready) begin
        fail($sformatf("packet %0d freed by the unit", free_pkt));
        if (packets.exists(int'(free_pkt)))
          packets[int'(free_pkt)].done = 1'b1;
        line = {line, $sformatf(" | pkt %0d freed", free_pkt)};
      end
      if (hq_valid && hq_ready)
        fail("hole query for a message without holes");

      if (cr_valid && cr_ready) begin
        records.push_back(cr_data);
        if (cr_data[23:16] == trace_qp)
          line = {line, $sformatf(" | completion msn %0d status %02h", cr_data[15:0], cr_data[30:24])};
      end

      // issue, execute and wait-list events of the traced qp
      if (dut.i_issue) begin
        last_issue = cycle;
        if (dut.i_op.qp == trace_qp) begin
          if (dut.i_op.kind == OP_PACKET && packets.exists(int'(dut.i_op.pkt.pkt))
              && packets[int'(dut.i_op.pkt.pkt)].issued < 0)
            packets[int'(dut.i_op.pkt.pkt)].issued = cycle;
          line = {line, $sformatf(" | issue %s msn %0d%s%s", dut.i_op.kind.name(),
                                  dut.i_op.kind == OP_PACKET ? dut.i_op.pkt.msn : dut.i_op.msn,
                                  verdict(dut.i_op.waited, " (replay)", ""),
                                  verdict((dut.i_dacc && !dut.d_re) || (dut.i_pacc && !dut.p_re),
                                          ", slot read skipped", ""))};
        end
      end
      if (dut.x_valid && dut.x_op.qp == trace_qp) begin
        case (dut.x_op.kind)
          OP_PACKET: begin
            string source;
            source = verdict(dut.x_d_sel1 || dut.x_p_sel1, "forwarded from the write a cycle ago",
                             verdict(dut.x_d_sel2 || dut.x_p_sel2, "forwarded from the write two cycles ago",
                                     "as read"));
            if (packets.exists(int'(dut.x_op.pkt.pkt))) begin
              if (dut.we_valid && dut.we_data.kind == WE_PARK)
                packets[int'(dut.x_op.pkt.pkt)].parked = 1'b1;
              if (packets[int'(dut.x_op.pkt.pkt)].slot == "")
                packets[int'(dut.x_op.pkt.pkt)].slot = source;
            end
            line = {line, $sformatf(" | execute PACKET msn %0d: %s, slot %s%s", dut.x_op.pkt.msn,
                                    verdict(dut.xj_in_valid, "to translation",
                                            verdict(dut.we_valid && dut.we_data.kind == WE_PARK, "parked", "other")),
                                    source, verdict(int'(dut.loc) == 2, " (pool)", ""))};
          end
          OP_FILL: begin
            if (dut.fl_ok)
              fill_write_at[ring_key(int'(dut.x_op.qp), int'(dut.x_op.msn))] = cycle;
            line = {line, $sformatf(" | execute FILL msn %0d: slot written%s", dut.x_op.msn,
                                    verdict(dut.we_valid && dut.we_data.kind == WE_WAKE, ", wake queued", ""))};
          end
          default: line = {line, $sformatf(" | execute %s", dut.x_op.kind.name())};
        endcase
      end
      if (pt_req_valid && pt_req_ready && packets.exists(int'(pt_pkt)) && packets[int'(pt_pkt)].pkt.qp == trace_qp)
        line = {line, $sformatf(" | wait list hands back pkt %0d", dut.pt_pkt)};

      if (tracing && line != "")
        trace.push_back($sformatf("  %s:%s", rel(cycle), line.substr(2, line.len() - 1)));
    end
  end

  // trial steps

  int next_qp = 4;

  function automatic int new_qp();
    next_qp = next_qp + 1;
    return next_qp;
  endfunction

  task automatic qp_setup(int qp, int start_psn, int log2);
    ring_log2[qp] = log2;
    reg_write(qreg(qp, 1), start_psn);
    reg_write(qreg(qp, 2), 0);
    reg_write(qreg(qp, 3), ring_base(qp));
    reg_write(qreg(qp, 4), log2);
    reg_write(qreg(qp, 5), PD);
    reg_write(qreg(qp, 0), 1);
    repeat (20) @(posedge clk);
  endtask

  function automatic void post(int qp, int msn, logic [31:0] va, int capacity);
    ring_va[ring_key(qp, msn & ((1 << ring_log2[qp]) - 1))] = va;
    ring_capacity[ring_key(qp, msn & ((1 << ring_log2[qp]) - 1))] = capacity;
  endfunction

  function automatic int send(longint at, int qp, int msn, int psn, int length, logic [31:0] va);
    packet_t p;
    int n;
    n = next_number;
    next_number = (next_number + 1) % CELLS;
    p.pkt = '0;
    p.pkt.qp     = qp_t'(qp);
    p.pkt.psn    = psn_t'(psn);
    p.pkt.msn    = msn_t'(msn);
    p.pkt.index  = '0;
    p.pkt.length = 21'(length);
    p.pkt.seglen = 11'(length);
    p.pkt.pkt    = cell_t'(n);
    p.va = va;
    p.presented = -1;
    p.issued = -1;
    p.job = -1;
    p.parked = 1'b0;
    p.done = 1'b0;
    p.slot = "";
    packets[n] = p;
    bank_events[qp % BANKS].push_back('{at: at, is_base: 1'b0, pkt: p.pkt, qp: qp_t'(qp), psn: psn_t'(psn)});
    return n;
  endfunction

  function automatic void move_base(longint at, int qp, int psn);
    bank_events[qp % BANKS].push_back('{at: at, is_base: 1'b1, pkt: '0, qp: qp_t'(qp), psn: psn_t'(psn)});
  endfunction

  task automatic wait_idle(output longint anchor);
    longint start;
    start = cycle;
    do
      @(posedge clk);
    while ((cycle - last_issue < 30 || beat >= 0) && cycle - start < 5000);
    if (cycle - start >= 5000)
      fail("the unit did not go idle");
    anchor = cycle;
  endtask

  task automatic release_at(int qp, int group, longint at);
    foreach (responses[i])
      if (responses[i].qp == qp && responses[i].group == group) begin
        if (at <= responses[i].captured + 1 || at <= cycle + 2) begin
          fail($sformatf("beats at %s would come before the request at %s", rel(at),
                         rel(responses[i].captured)));
          at = cycle + 2;
        end
        responses[i].due = at;
      end
    held.delete(group_key(qp, group));
  endtask

  task automatic settle(int numbers [$], int qp, int expect_records, int limit);
    longint start;
    bit open;
    int have;
    start = cycle;
    do begin
      @(posedge clk);
      open = 1'b0;
      foreach (numbers[i])
        if (!packets[numbers[i]].done)
          open = 1'b1;
      have = 0;
      foreach (records[i])
        if (records[i][23:16] == qp_t'(qp))
          have++;
    end while ((open || have < expect_records) && cycle - start < limit);
    foreach (numbers[i])
      if (!packets[numbers[i]].done)
        fail($sformatf("packet %0d still unresolved %0d cycles on (%s)", numbers[i], limit,
                       verdict(packets[numbers[i]].parked, "parked", "never parked")));
    repeat (50) @(posedge clk);
  endtask

  function automatic void check_records(int qp, int count, int length);
    int msn;
    msn = 0;
    foreach (records[i])
      if (records[i][23:16] == qp_t'(qp)) begin
        if (records[i][15:0] != 16'(msn) || records[i][30:24] != 7'h01 || records[i][55:32] != 24'(length))
          fail($sformatf("completion of qp %0d: msn %0d status %02h length %0d, expected msn %0d placed length %0d",
                         qp, records[i][15:0], records[i][30:24], records[i][55:32], msn, length));
        msn++;
      end
    if (msn != count)
      fail($sformatf("%0d completions for qp %0d, expected %0d", msn, qp, count));
  endfunction

  longint trial_collisions;

  function automatic void begin_trial(int qp);
    trial_errors = 0;
    trace.delete();
    fill_write_at.delete();
    trace_qp = qp_t'(qp);
    trial_collisions = sram_watch_pkg::collisions;
    tracing = 1'b1;
  endfunction

  function automatic void end_trial(string name, string reference);
    tracing = 1'b0;
    if (sram_watch_pkg::collisions != trial_collisions)
      fail($sformatf("%0d reads of a word in the cycle it was written",
                     sram_watch_pkg::collisions - trial_collisions));
    if (trial_errors != 0 || trace_all) begin
      $display("  trace of %s (c is %s):", name, reference);
      foreach (trace[i])
        $display("%s", trace[i]);
    end
  endfunction

  // fill around a lookup
  //
  // direct: message 0 of a new qp, its descriptor in one of the qp's own
  // slots and the only entry of its group. The pool kinds post 16 messages,
  // so that 0 to 7 take the qp's own slots and 8 to 15 a pool block, and time
  // message 8, the first beat of its group, with beats 5 cycles apart, or
  // message 15, the last beat, with beats back to back. The beat of the
  // descriptor arrives at c + shift, where c is the cycle in which the
  // packet's lookup reads the slot when no fill is near. The fill is complete
  // with the last beat that carries a kept entry.

  typedef enum {DIRECT, POOL_FIRST, POOL_LAST} slot_kind_t;

  localparam int LATENCY_LIMIT = 40;
  localparam int PRESENT = 24;

  longint lookup_cal [slot_kind_t];
  longint write_cal [slot_kind_t];
  int     worst_latency;

  task automatic fill_trial(slot_kind_t kind, int shift, bit calibrate, string name);
    int qp, start_psn, msn, count, timed, numbers [$], group, entry, waits [2], parked;
    logic [31:0] va;
    longint anchor, nominal, arrival, issued, write, complete;
    int spacing;

    qp = new_qp();
    start_psn = 1000 * qp;
    count = (kind == DIRECT) ? 1 : 16;
    msn = (kind == POOL_FIRST) ? 8 : count - 1;
    group = msn / 8;
    entry = msn % 8;
    spacing = (kind == POOL_FIRST) ? 5 : 1;
    va = 32'h0200_0000 + qp * 32'h1_0000 + 32'h345;

    reg_read(R_WAIT, waits[0]);
    qp_setup(qp, start_psn, kind == DIRECT ? 3 : 4);
    for (int m = 0; m < count; m++)
      post(qp, m, (m == msn) ? va : 32'h0300_0000 + m * 32'h1000, 4096);
    held[group_key(qp, group)] = 1'b1;
    reg_write(qreg(qp, 6), count);
    anchor = cycle;
    while (!group_captured.exists(group_key(qp, group)) && cycle - anchor < 2000)
      @(posedge clk);
    if (!group_captured.exists(group_key(qp, group))) begin
      fail($sformatf("qp %0d never requested descriptor group %0d", qp, group));
      held.delete(group_key(qp, group));
      reg_write(qreg(qp, 0), 0);
      return;
    end
    wait_idle(anchor);
    begin_trial(qp);

    timed = send(anchor + PRESENT, qp, msn, start_psn + msn, 1000, va);
    numbers.push_back(timed);
    nominal = calibrate ? anchor + 400 : anchor + PRESENT + lookup_cal[kind];
    origin = calibrate ? anchor + PRESENT : nominal;
    beat_spacing = spacing;
    release_at(qp, group, nominal + shift - entry * spacing);
    if (kind == DIRECT) begin
      move_base(anchor + PRESENT + 1, qp, start_psn + 1);
    end else begin
      // the other messages and the base follow once the timed packet is done
      while (!packets[timed].done && cycle - anchor < 3000)
        @(posedge clk);
      for (int m = 0; m < 16; m++)
        if (m != msn)
          numbers.push_back(send(cycle + 3 + m, qp, m, start_psn + m, 1000, 32'h0300_0000 + m * 32'h1000));
      move_base(cycle + 20, qp, start_psn + 16);
    end
    settle(numbers, qp, count, 4000);
    beat_spacing = 1;
    check_records(qp, count, 1000);
    reg_read(R_WAIT, waits[1]);
    if (waits[1] != waits[0])
      fail($sformatf("%0d wait losses counted", waits[1] - waits[0]));
    reg_read(R_PARKED, parked);
    if (parked != 0)
      fail($sformatf("%0d packets still parked", parked));

    arrival = beat_arrival.exists(ring_key(qp, msn)) ? beat_arrival[ring_key(qp, msn)] : -1;
    complete = beat_arrival.exists(ring_key(qp, count - 1)) ? beat_arrival[ring_key(qp, count - 1)] : -1;
    write   = fill_write_at.exists(ring_key(qp, msn)) ? fill_write_at[ring_key(qp, msn)] : -1;
    issued  = packets[timed].issued;
    if (calibrate) begin
      lookup_cal[kind] = issued - (anchor + PRESENT);
      write_cal[kind] = write - arrival;
      $display("stat %s: packet read %0d cycles after it is presented, slot written %0d cycles after its beat",
               name, issued - (anchor + PRESENT), write - arrival);
    end else begin
      int latency;
      if (arrival != nominal + shift)
        fail($sformatf("descriptor arrived at %s instead of c%s%0d", rel(arrival), verdict(shift < 0, "-", "+"),
                       shift < 0 ? -shift : shift));
      latency = -1;
      if (packets[timed].job >= 0) begin
        latency = int'(packets[timed].job - ((packets[timed].presented > complete) ? packets[timed].presented : complete));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("packet sent to translation %0d cycles after the later of its arrival and the fill",
                         latency));
        if (latency > worst_latency)
          worst_latency = latency;
      end
      $display("stat %s shift %0d: beat arrives %s, slot written %s; packet reads %s, slot %s; %s, to translation %s (%0d cycles)%s",
               name, shift, rel(arrival), rel(write), rel(issued), packets[timed].slot,
               verdict(packets[timed].parked, "parked", "passed on"), rel(packets[timed].job), latency,
               verdict(trial_errors != 0, ", FAILED", ""));
    end
    reg_write(qreg(qp, 0), 0);
    end_trial($sformatf("%s shift %0d", name, shift),
              calibrate ? "the cycle the packet is presented" : "the nominal lookup read");
  endtask

  string current_test = "";

  task automatic begin_test(string name);
    current_test = name;
    test_errors = errors;
    $display("test %s", name);
  endtask

  task automatic end_test(string name);
    if (errors == test_errors) begin
      tests_passed++;
      $display("pass %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", name, errors - test_errors);
    end
  endtask

  // the beat's arrival runs from c - 8 to c + 5, which holds c - 2 to c + 3
  // and puts the slot write itself on every cycle from c - 4 to c + 9
  task automatic test_fill_before_park(slot_kind_t kind, string name);
    begin_test(name);
    worst_latency = 0;
    fill_trial(kind, 0, 1'b1, {name, " calibration"});
    for (int shift = -8; shift <= 5; shift++)
      fill_trial(kind, shift, 1'b0, name);
    $display("stat %s: sent to translation at most %0d cycles after the later of packet and fill",
             name, worst_latency);
    end_test(name);
  endtask

  initial begin
    trace_all = $test$plusargs("trace");
    trace_qp = '1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    reg_write(R_CQ_BASE, 'h0800000);
    reg_write(R_CQ_LOG2, 20);
    reg_write('ha100 + PD * 4, PD_BASE);

    test_fill_before_park(DIRECT, "fill before park, descriptor in a slot of its qp");
    test_fill_before_park(POOL_FIRST, "fill before park, first descriptor of a pool block, spaced beats");
    test_fill_before_park(POOL_LAST, "fill before park, last descriptor of a pool block");

    // setup and drain traffic between the trials is held to the same rule
    begin_test("no read of a memory word in the cycle it is written, whole run");
    if (sram_watch_pkg::collisions != 0)
      fail($sformatf("%0d such reads", sram_watch_pkg::collisions));
    end_test("no read of a memory word in the cycle it is written, whole run");

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("time-out");
    if (current_test != "")
      $display("FAIL %s (time-out)", current_test);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
