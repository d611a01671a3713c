`timescale 1ns / 1ps

module tb_xcache_hazards;
  import rrs_xcache_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  // every sample taken at an edge belongs to the cycle that the edge ends
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic [15:0] now_us = '0;
  always @(posedge clk)
    if (cycle % 50 == 49)
      now_us <= now_us + 16'd1;

  logic [6:0] wait_limit = 7'd10;

  // dut

  logic        xj_valid = 1'b0, xj_ready;
  logic [9:0]  xj_pkt;
  logic [10:0] xj_mid, xj_len;
  logic [7:0]  xj_qp;
  logic [3:0]  xj_pd;
  logic [26:0] xj_dir;
  logic [31:0] xj_va;
  logic [15:0] xj_t0;

  logic        xpf_valid = 1'b0, xpf_ready;
  logic [7:0]  xpf_qp;
  logic [3:0]  xpf_pd;
  logic [26:0] xpf_dir;
  logic [19:0] xpf_vpn;

  logic        xreq_valid, xreq_ready = 1'b1;
  logic [11:0] xreq_tag;
  logic [7:0]  xreq_qp;
  logic [26:0] xreq_dir;
  logic [19:0] xreq_vpn;

  logic        xrsp_valid = 1'b0, xrsp_ready;
  logic [11:0] xrsp_tag;
  logic        xrsp_fault = 1'b0, xrsp_large = 1'b0;
  logic [14:0] xrsp_ppn;

  logic        pj_valid, pj_ready = 1'b1;
  logic [9:0]  pj_pkt;
  logic [10:0] pj_mid, pj_len, pj_len0;
  logic [26:0] pj_pa0, pj_pa1;

  logic        oc_valid, oc_ready = 1'b1;
  logic [10:0] oc_mid;
  logic [2:0]  oc_code;

  logic        free_valid, free_ready = 1'b1;
  logic [9:0]  free_pkt;

  logic        rb_req = 1'b0, rb_we = 1'b0, rb_ack, rb_err;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0, rb_rdata;
  logic        ecc_uncorrectable;
  logic        xreq_prefetch, park_valid, ecc_corrected;
  logic        pf_lost_valid;
  logic [7:0]  pf_lost_qp;
  logic [7:0]  park_qp;
  logic [9:0]  park_pkt;

  rrs_xcache dut (.*);

  // the sweep's pace is held for the whole run, because it decides whether
  // a job waits for the sweep's turn and so moves every lookup by a cycle.
  // by default the sweep is behind and takes two of every three slots, and
  // +sweep_ahead gives it only the slots that jobs and prefetches leave
  initial begin
    if ($test$plusargs("sweep_ahead"))
      force dut.sweep_behind = 1'b0;
    else
      force dut.sweep_behind = 1'b1;
  end

  localparam int R_REQUESTS = 'h00, R_BYPASS = 'h04, R_OUTSTANDING = 'h08;

  // one protection domain, and a translation that differs for every page
  localparam int          PD  = 1;
  localparam logic [26:0] DIR = 27'h0104000;

  function automatic logic [14:0] ppn_of(logic [19:0] vpn);
    return vpn[14:0] ^ 15'h2d4b;
  endfunction

  function automatic logic [31:0] va_of(int tag, int set, int offset);
    return {12'(tag), 8'(set), 12'(offset)};
  endfunction

  // results

  int errors = 0, trial_errors = 0;
  int tests_passed = 0, tests_failed = 0;
  int test_errors;
  bit trace_all;

  string  trace [$];
  bit     tracing = 1'b0;
  longint origin = 0;

  function automatic string rel(longint n);
    if (n < 0)
      return "never";
    return (n >= origin) ? $sformatf("c+%0d", n - origin) : $sformatf("c-%0d", origin - n);
  endfunction

  function automatic string verdict(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void fail(string text);
    errors++;
    trial_errors++;
    $display("  error at cycle %0d (%s): %s", cycle, rel(cycle), text);
  endfunction

  // jobs by packet number

  typedef struct {
    logic [31:0] va;
    int          len;
    longint      offered;
    longint      accepted;
    longint      placed;
    bit          parked;
    bit          done;
  } job_t;

  job_t jobs [int];
  int   next_pkt = 0;

  function automatic bit crossing(job_t j);
    return int'(j.va[11:0]) + j.len > 4096;
  endfunction

  typedef struct {
    longint      at;
    int          pkt;
  } job_plan_t;

  typedef struct {
    longint      at;
    logic [19:0] vpn;
  } pf_plan_t;

  job_plan_t job_plan [$];
  pf_plan_t  pf_plan [$];

  function automatic int plan_job(longint at, logic [31:0] va, int len);
    job_t j;
    int   pkt;
    j.va = va;
    j.len = len;
    j.offered = -1;
    j.accepted = -1;
    j.placed = -1;
    j.parked = 1'b0;
    j.done = 1'b0;
    pkt = next_pkt;
    next_pkt = (next_pkt + 1) % 575;
    jobs[pkt] = j;
    job_plan.push_back('{at: at, pkt: pkt});
    return pkt;
  endfunction

  function automatic void plan_prefetch(longint at, logic [19:0] vpn);
    pf_plan.push_back('{at: at, vpn: vpn});
  endfunction

  // translation requests: a held page is answered only when the test says
  // so, any other after response_delay cycles

  typedef struct {
    int          tag;
    logic [19:0] vpn;
    longint      captured;
    longint      due;
    longint      arrived;
  } response_t;

  response_t responses [$];
  response_t answered [$];
  bit        held [logic [19:0]];
  int        requests_for [logic [19:0]];
  int        response_delay = 30;

  // lookups and fills as the unit issues them

  longint lookup_at [int];
  longint prefetch_at [int];
  longint fill_issue_at [int];
  longint fill_write_at [int];
  string  writer;
  int     allocations [int];
  longint trial_collisions;

  function automatic int lookup_key(int pkt, int page);
    return pkt * 2 + page;
  endfunction

  // drivers and monitors

  always @(posedge clk) begin
    string line;
    line = "";

    if (rst_n) begin
      // job source
      if (xj_valid && xj_ready) begin
        jobs[int'(xj_pkt)].accepted = cycle;
        xj_valid <= 1'b0;
      end
      if ((!xj_valid || xj_ready) && job_plan.size() > 0 && job_plan[0].at <= cycle + 1) begin
        job_plan_t p;
        p = job_plan.pop_front();
        jobs[p.pkt].offered = cycle + 1;
        xj_valid <= 1'b1;
        xj_pkt   <= 10'(p.pkt);
        xj_mid   <= 11'(p.pkt);
        xj_qp    <= 8'd3;
        xj_pd    <= 4'(PD);
        xj_dir   <= DIR;
        xj_va    <= jobs[p.pkt].va;
        xj_len   <= 11'(jobs[p.pkt].len);
        xj_t0    <= now_us;
      end

      // prefetch source
      if (xpf_valid && xpf_ready)
        xpf_valid <= 1'b0;
      if ((!xpf_valid || xpf_ready) && pf_plan.size() > 0 && pf_plan[0].at <= cycle + 1) begin
        pf_plan_t p;
        p = pf_plan.pop_front();
        xpf_valid <= 1'b1;
        xpf_qp    <= 8'd3;
        xpf_pd    <= 4'(PD);
        xpf_dir   <= DIR;
        xpf_vpn   <= p.vpn;
      end

      // emulator
      if (xreq_valid && xreq_ready) begin
        response_t r;
        r.tag = int'(xreq_tag);
        r.vpn = xreq_vpn;
        r.captured = cycle;
        r.due = held.exists(xreq_vpn) ? -1 : cycle + response_delay;
        r.arrived = -1;
        responses.push_back(r);
        if (xreq_dir != DIR)
          fail($sformatf("request with directory %h", xreq_dir));
        if (requests_for.exists(xreq_vpn))
          requests_for[xreq_vpn]++;
        else
          requests_for[xreq_vpn] = 1;
        line = {line, $sformatf(" | request tag %h vpn %h", xreq_tag, xreq_vpn)};
      end
      if (xrsp_valid && !xrsp_ready)
        fail("response refused");
      if (xrsp_valid)
        line = {line, $sformatf(" | response tag %h", xrsp_tag)};
      xrsp_valid <= 1'b0;
      begin
        int best;
        best = -1;
        foreach (responses[i])
          if (responses[i].due >= 0 && responses[i].due <= cycle + 1
              && (best < 0 || responses[i].due < responses[best].due))
            best = i;
        if (best >= 0) begin
          response_t r;
          r = responses[best];
          responses.delete(best);
          r.arrived = cycle + 1;
          answered.push_back(r);
          xrsp_valid <= 1'b1;
          xrsp_tag   <= 12'(r.tag);
          xrsp_ppn   <= ppn_of(r.vpn);
        end
      end

      // placements
      if (pj_valid && pj_ready) begin
        int p;
        p = int'(pj_pkt);
        line = {line, $sformatf(" | placed pkt %0d", p)};
        if (!jobs.exists(p) || jobs[p].done) begin
          fail($sformatf("placement of packet %0d that is not in flight", p));
        end else begin
          job_t j;
          logic [26:0] pa0, pa1;
          int len0;
          j = jobs[p];
          pa0  = {ppn_of(j.va[31:12]), j.va[11:0]};
          pa1  = {ppn_of(j.va[31:12] + 20'd1), 12'd0};
          len0 = crossing(j) ? 4096 - int'(j.va[11:0]) : j.len;
          if (pj_mid != 11'(p) || pj_len != 11'(j.len) || pj_pa0 != pa0 || pj_len0 != 11'(len0)
              || (crossing(j) && pj_pa1 != pa1))
            fail($sformatf("packet %0d placed at %h (%0d bytes) and %h, expected %h (%0d) and %h",
                           p, pj_pa0, pj_len0, pj_pa1, pa0, len0, crossing(j) ? pa1 : 27'd0));
          jobs[p].placed = cycle;
          jobs[p].done = 1'b1;
        end
      end

      // nothing in these scenarios may be discarded
      if (oc_valid && oc_ready) begin
        fail($sformatf("outcome %0d for record %0d", oc_code, oc_mid));
        line = {line, $sformatf(" | outcome %0d mid %0d", oc_code, oc_mid)};
      end
      if (free_valid && free_ready) begin
        fail($sformatf("packet %0d freed by the unit", free_pkt));
        if (jobs.exists(int'(free_pkt)))
          jobs[int'(free_pkt)].done = 1'b1;
      end

      // the unit's own view, for alignment and traces only
      if (dut.issue.valid) begin
        case (int'(dut.issue.op))
          0: begin
            lookup_at[lookup_key(int'(dut.issue.job.pkt), int'(dut.issue.page))] = cycle;
            line = {line, $sformatf(" | lookup set %0d pkt %0d page %0d", dut.issue.set,
                                    dut.issue.job.pkt, dut.issue.page)};
          end
          1: begin
            prefetch_at[int'(dut.issue.set)] = cycle;
            line = {line, $sformatf(" | prefetch set %0d", dut.issue.set)};
          end
          2: begin
            fill_issue_at[int'(dut.issue.tag)] = cycle;
            line = {line, $sformatf(" | fill set %0d way %0d", dut.issue.set, dut.issue.tag[1:0])};
          end
          4: if (tracing && trace_all) line = {line, $sformatf(" | sweep set %0d", dut.issue.set)};
          default: line = {line, $sformatf(" | op %0d set %0d", dut.issue.op, dut.issue.set)};
        endcase
      end
      if (dut.set_we)
        line = {line, $sformatf(" | set %0d written by %s", dut.set_waddr, writer)};
      if (dut.sc.valid && int'(dut.sc.op) == 2 && dut.c_write)
        fill_write_at[int'(dut.sc.tag)] = cycle + 1;
      case (int'(dut.sc.op))
        0: writer = $sformatf("the lookup of pkt %0d", dut.sc.job.pkt);
        1: writer = "the prefetch";
        2: writer = "the fill";
        default: writer = $sformatf("op %0d", dut.sc.op);
      endcase
      if (dut.sc.valid && dut.c_allocated) begin
        if (allocations.exists(int'(dut.sc.set)))
          allocations[int'(dut.sc.set)]++;
        else
          allocations[int'(dut.sc.set)] = 1;
        line = {line, $sformatf(" | way %0d of set %0d allocated", dut.c_index, dut.sc.set)};
      end
      if (dut.cmd_push) begin
        case (dut.cmd_word.kind)
          CMD_PLACE: line = {line, $sformatf(" | command place pkt %0d", dut.cmd_word.pkt)};
          CMD_PARK: begin
            if (jobs.exists(int'(dut.cmd_word.pkt)))
              jobs[int'(dut.cmd_word.pkt)].parked = 1'b1;
            line = {line, $sformatf(" | command park pkt %0d behind %0d", dut.cmd_word.pkt,
                                    dut.cmd_word.node_a)};
          end
          CMD_WALK: line = {line, $sformatf(" | command walk nodes %0d to %0d", dut.cmd_word.node_a,
                                            dut.cmd_word.node_b)};
          default: line = {line, $sformatf(" | command %0d", dut.cmd_word.kind)};
        endcase
      end
      if (xj_valid && xj_ready)
        line = {line, $sformatf(" | job pkt %0d taken", xj_pkt)};
      if (xpf_valid && xpf_ready)
        line = {line, $sformatf(" | prefetch vpn %h taken", xpf_vpn)};

      if (tracing && line != "")
        trace.push_back($sformatf("  %s:%s", rel(cycle), line.substr(2, line.len() - 1)));
    end
  end

  // register access

  task automatic reg_read(int address, output logic [31:0] value);
    @(negedge clk);
    rb_req  = 1'b1;
    rb_we   = 1'b0;
    rb_addr = 16'(address);
    @(negedge clk);
    rb_req = 1'b0;
    while (!rb_ack) @(negedge clk);
    if (rb_err)
      fail($sformatf("register %h answered with an error", address));
    value = rb_rdata;
  endtask

  // trial steps

  int next_set = 8;
  int next_tag = 1;

  function automatic int new_set();
    next_set = (next_set + 5) % 256;
    return next_set;
  endfunction

  // every trial starts in the same phase of the sweep and with the sweep far
  // from its sets
  task automatic align(int sets [$], output longint anchor);
    longint start;
    start = cycle;
    forever begin
      bit far;
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("the unit did not go idle");
        break;
      end
      far = 1'b1;
      foreach (sets[i])
        if (((sets[i] - int'(dut.sweep_set)) & 255) < 64 || ((sets[i] - int'(dut.sweep_set)) & 255) > 250)
          far = 1'b0;
      if (int'(dut.sweep_turn) == 2 && far && !dut.job_valid && !dut.pf_valid && dut.cmd_count == 0)
        break;
    end
    anchor = cycle;
  endtask

  task automatic settle(int pkts [$], int limit);
    longint start;
    bit open;
    start = cycle;
    do begin
      @(posedge clk);
      open = 1'b0;
      foreach (pkts[i])
        if (!jobs[pkts[i]].done)
          open = 1'b1;
    end while (open && cycle - start < limit);
    foreach (pkts[i])
      if (!jobs[pkts[i]].done)
        fail($sformatf("packet %0d still unresolved %0d cycles on (%s)", pkts[i], limit,
                       verdict(jobs[pkts[i]].parked, "parked", "never parked")));
    repeat (40) @(posedge clk);
  endtask

  // a page with its translation cached
  task automatic cache_page(logic [31:0] va);
    int pkts [$];
    pkts.push_back(plan_job(cycle + 3, va, 64));
    settle(pkts, 2000);
  endtask

  task automatic release_at(logic [19:0] vpn, longint at, output longint captured);
    longint wait_start;
    wait_start = cycle;
    captured = -1;
    while (captured < 0) begin
      foreach (responses[i])
        if (responses[i].vpn == vpn && responses[i].due < 0) begin
          captured = responses[i].captured;
          if (at <= captured || at <= cycle + 1) begin
            fail($sformatf("arrival at %s cannot follow the request sent at %s", rel(at), rel(captured)));
            at = cycle + 2;
          end
          responses[i].due = at;
        end
      if (captured < 0)
        @(posedge clk);
      if (captured < 0 && cycle - wait_start > 2000) begin
        fail($sformatf("no request for page %h", vpn));
        break;
      end
    end
    held.delete(vpn);
  endtask

  function automatic longint arrival_of(logic [19:0] vpn);
    foreach (answered[i])
      if (answered[i].vpn == vpn)
        return answered[i].arrived;
    return -1;
  endfunction

  function automatic int tag_of(logic [19:0] vpn);
    foreach (answered[i])
      if (answered[i].vpn == vpn)
        return answered[i].tag;
    return -1;
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic void begin_trial();
    trial_errors = 0;
    trace.delete();
    answered.delete();
    requests_for.delete();
    allocations.delete();
    lookup_at.delete();
    prefetch_at.delete();
    fill_issue_at.delete();
    fill_write_at.delete();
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
  // opener makes page P pending: a job on P (list), a prefetch of P
  // (prefetch), or a prefetch of the second page of a crossing job whose
  // first page is cached (second); other parks a job on P and looks up a
  // cached page Q of the same set. The fill of P arrives at c + shift, where c
  // is the cycle in which the later job's lookup of the pending set reads it
  // when no fill is near.

  typedef enum {LIST, PREFETCH, SECOND, OTHER} opener_t;

  localparam int GAP = 20;
  localparam int LATENCY_LIMIT = 40;

  longint lookup_cal [opener_t];
  longint write_cal [opener_t];
  int     worst_latency;

  task automatic fill_trial(opener_t opener, int shift, bit calibrate, bit expect_hit, string name);
    int set, tag, first_pkt, late_pkt, page, pkts [$], sets [$];
    logic [31:0] va_p, va_q, va_late;
    logic [19:0] vpn_p;
    longint anchor, captured, nominal, arrival, lookup, issue, write;
    int late_len;

    set = new_set();
    tag = next_tag;
    next_tag += 2;
    sets.push_back(set);
    page = 0;
    first_pkt = -1;

    case (opener)
      SECOND: begin
        va_late = va_of(tag, set, 4000);
        late_len = 200;
        vpn_p = (va_of(tag, set, 0) >> 12) + 20'd1;
        sets.push_back(int'(vpn_p[7:0]));
        cache_page(va_of(tag, set, 0));
        page = 1;
      end
      OTHER: begin
        va_q = va_of(tag + 1, set, 512);
        cache_page(va_q);
        va_late = va_q;
        late_len = 256;
        vpn_p = va_of(tag, set, 0) >> 12;
      end
      default: begin
        va_late = va_of(tag, set, 2048);
        late_len = 300;
        vpn_p = va_of(tag, set, 0) >> 12;
      end
    endcase
    va_p = {vpn_p, 12'h100};

    begin_trial();
    held[vpn_p] = 1'b1;
    align(sets, anchor);
    if (opener == PREFETCH || opener == SECOND) begin
      plan_prefetch(anchor + 3, vpn_p);
    end else begin
      first_pkt = plan_job(anchor + 3, va_p, 128);
      pkts.push_back(first_pkt);
    end
    late_pkt = plan_job(anchor + 3 + GAP, va_late, late_len);
    pkts.push_back(late_pkt);

    nominal = calibrate ? anchor + 400 : anchor + lookup_cal[opener];
    origin = calibrate ? anchor + 3 + GAP : nominal;
    release_at(vpn_p, nominal + shift, captured);
    settle(pkts, 3000);

    arrival = arrival_of(vpn_p);
    lookup  = lookup_at.exists(lookup_key(late_pkt, page)) ? lookup_at[lookup_key(late_pkt, page)] : -1;
    issue   = (tag_of(vpn_p) >= 0 && fill_issue_at.exists(tag_of(vpn_p))) ? fill_issue_at[tag_of(vpn_p)] : -1;
    write   = (tag_of(vpn_p) >= 0 && fill_write_at.exists(tag_of(vpn_p))) ? fill_write_at[tag_of(vpn_p)] : -1;

    if (calibrate) begin
      lookup_cal[opener] = lookup - anchor;
      write_cal[opener]  = write - arrival;
      $display("stat %s: lookup read %0d cycles after the anchor, fill written %0d cycles after it arrives",
               name, lookup - anchor, write - arrival);
    end else begin
      int latency;
      if (arrival != nominal + shift)
        fail($sformatf("fill arrived at %s instead of c%s%0d", rel(arrival), verdict(shift < 0, "-", "+"),
                       shift < 0 ? -shift : shift));
      // a fill that arrives with or after the lookup cannot move it
      if (shift >= 0 && lookup != nominal)
        fail($sformatf("lookup read at %s, so the alignment was not reached", rel(lookup)));
      if (requests_for.exists(vpn_p) && requests_for[vpn_p] != 1)
        fail($sformatf("%0d requests for the pending page", requests_for[vpn_p]));
      if (expect_hit && jobs[late_pkt].parked)
        fail($sformatf("packet %0d parked although the fill was written before its lookup read", late_pkt));
      latency = -1;
      if (jobs[late_pkt].done && jobs[late_pkt].placed >= 0) begin
        latency = int'(jobs[late_pkt].placed - later(jobs[late_pkt].accepted,
                                                      opener == OTHER ? 0 : arrival));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("packet %0d placed %0d cycles after the later of its job and the fill",
                         late_pkt, latency));
        if (latency > worst_latency)
          worst_latency = latency;
      end
      if (first_pkt >= 0 && jobs[first_pkt].done && jobs[first_pkt].placed >= 0
          && jobs[first_pkt].placed - arrival > LATENCY_LIMIT)
        fail($sformatf("packet %0d placed %0d cycles after the fill", first_pkt,
                       jobs[first_pkt].placed - arrival));
      $display("stat %s shift %0d: fill arrives %s, issues %s, writes %s; lookup reads %s; %s, placed %s (%0d cycles)%s",
               name, shift, rel(arrival), rel(issue), rel(write), rel(lookup),
               verdict(jobs[late_pkt].parked, "parked", "hit"), rel(jobs[late_pkt].placed), latency,
               verdict(trial_errors != 0, ", FAILED", ""));
    end
    end_trial($sformatf("%s shift %0d", name, shift),
              calibrate ? "the cycle the later job is offered" : "the nominal lookup read");
  endtask

  // two misses on one page
  //
  // first is a job on P (jobs), a prefetch of P (prefetch) or a crossing job
  // whose second page is P (crossing); the second is a job on P offered gap
  // cycles after the first is taken, or before it for a negative gap

  typedef enum {JOBS, PREFETCH_JOB, CROSSING_JOB} pair_t;

  task automatic miss_trial(pair_t pair, int gap, string name);
    int set, tag, pkts [$], sets [$], first_pkt, second_pkt;
    logic [31:0] start_count [2], end_count [2];
    logic [19:0] vpn_p, vpn_first;
    longint anchor, first_read, second_read;
    int expect_requests;

    set = new_set();
    tag = next_tag;
    next_tag += 2;
    sets.push_back(set);
    vpn_p = va_of(tag, set, 0) >> 12;
    vpn_first = vpn_p;
    first_pkt = -1;
    expect_requests = 1;

    if (pair == CROSSING_JOB) begin
      vpn_first = vpn_p - 20'd1;
      sets.push_back(int'(vpn_first[7:0]));
      expect_requests = 2;
    end

    reg_read(R_REQUESTS, start_count[0]);
    reg_read(R_BYPASS, start_count[1]);
    begin_trial();
    response_delay = 120;
    align(sets, anchor);
    origin = anchor + 3;
    case (pair)
      PREFETCH_JOB: begin
        plan_prefetch(anchor + 3 + (gap < 0 ? -gap : 0), vpn_p);
        second_pkt = plan_job(anchor + 3 + (gap > 0 ? gap : 0), va_of(tag, set, 64), 512);
        pkts.push_back(second_pkt);
      end
      CROSSING_JOB: begin
        first_pkt = plan_job(anchor + 3, {vpn_first, 12'd3900}, 600);
        second_pkt = plan_job(anchor + 4 + gap, va_of(tag, set, 900), 64);
        pkts.push_back(first_pkt);
        pkts.push_back(second_pkt);
      end
      default: begin
        first_pkt = plan_job(anchor + 3, va_of(tag, set, 0), 100);
        second_pkt = plan_job(anchor + 4 + gap, va_of(tag, set, 2000), 100);
        pkts.push_back(first_pkt);
        pkts.push_back(second_pkt);
      end
    endcase
    settle(pkts, 3000);
    response_delay = 30;
    reg_read(R_REQUESTS, end_count[0]);
    reg_read(R_BYPASS, end_count[1]);

    if (!requests_for.exists(vpn_p) || requests_for[vpn_p] != 1)
      fail($sformatf("%0d requests for page %h", requests_for.exists(vpn_p) ? requests_for[vpn_p] : 0, vpn_p));
    if (pair == CROSSING_JOB && (!requests_for.exists(vpn_first) || requests_for[vpn_first] != 1))
      fail($sformatf("%0d requests for page %h", requests_for.exists(vpn_first) ? requests_for[vpn_first] : 0,
                     vpn_first));
    if (!allocations.exists(set) || allocations[set] != 1)
      fail($sformatf("%0d ways allocated in set %0d", allocations.exists(set) ? allocations[set] : 0, set));
    if (end_count[0] - start_count[0] != 32'(expect_requests))
      fail($sformatf("request counter moved by %0d, expected %0d", end_count[0] - start_count[0], expect_requests));
    if (end_count[1] != start_count[1])
      fail($sformatf("bypass counter moved by %0d", end_count[1] - start_count[1]));

    first_read = -1;
    if (pair == PREFETCH_JOB) begin
      if (prefetch_at.exists(set))
        first_read = prefetch_at[set];
    end else begin
      int page;
      page = (pair == CROSSING_JOB) ? 1 : 0;
      if (lookup_at.exists(lookup_key(first_pkt, page)))
        first_read = lookup_at[lookup_key(first_pkt, page)];
    end
    second_read = lookup_at.exists(lookup_key(second_pkt, 0)) ? lookup_at[lookup_key(second_pkt, 0)] : -1;
    $display("stat %s gap %0d: %s reads the set at %s, the job %s, %0d requests, %0d ways allocated%s",
             name, gap, verdict(pair == PREFETCH_JOB, "the prefetch", "the first lookup"), rel(first_read),
             rel(second_read), requests_for.exists(vpn_p) ? requests_for[vpn_p] : 0,
             allocations.exists(set) ? allocations[set] : 0, verdict(trial_errors != 0, ", FAILED", ""));
    end_trial($sformatf("%s gap %0d", name, gap), "the cycle the first request is offered");
  endtask

  string current_test = "";

  task automatic begin_test(string name);
    current_test = name;
    test_errors = errors;
    $display("test %s", name);
  endtask

  task automatic end_test(string name);
    logic [31:0] value;
    reg_read(R_OUTSTANDING, value);
    if (value != 0)
      fail($sformatf("%0d translation requests still outstanding", value));
    if (errors == test_errors) begin
      tests_passed++;
      $display("pass %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", name, errors - test_errors);
    end
  endtask

  // the sweep of the fill's arrival runs from c - 8 to c + 6, which holds
  // c - 2 to c + 3 and puts the fill's own set write on every cycle from
  // before the lookup read to after the lookup's write
  localparam int EARLIEST = -8;
  localparam int LATEST   = 6;

  task automatic test_fill_before_park(opener_t opener, string name);
    begin_test(name);
    worst_latency = 0;
    fill_trial(opener, 0, 1'b1, 1'b0, {name, " calibration"});
    for (int shift = EARLIEST; shift <= LATEST; shift++)
      fill_trial(opener, shift, 1'b0, 1'b0, name);
    $display("stat %s: placed at most %0d cycles after the later of its job and the fill", name, worst_latency);
    end_test(name);
  endtask

  // the fill's set write is aimed at the cycles around the lookup read
  task automatic test_fill_meets_lookup(opener_t opener, string name);
    begin_test(name);
    worst_latency = 0;
    fill_trial(opener, 0, 1'b1, 1'b0, {name, " calibration"});
    for (int offset = -2; offset <= 2; offset++) begin
      int shift;
      shift = offset - int'(write_cal[opener]);
      $display("stat %s: fill write aimed at c%s%0d", name, verdict(offset < 0, "-", "+"), offset < 0 ? -offset : offset);
      fill_trial(opener, shift, 1'b0, opener == OTHER || shift < -1, name);
    end
    end_test(name);
  endtask

  task automatic test_double_miss(pair_t pair, int first_gap, int last_gap, string name);
    begin_test(name);
    for (int gap = first_gap; gap <= last_gap; gap++)
      miss_trial(pair, gap, name);
    end_test(name);
  endtask

  initial begin
    string only;
    trace_all = $test$plusargs("trace");
    if (!$value$plusargs("only=%s", only))
      only = "";
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    if (only == "" || only == "park") begin
      test_fill_before_park(LIST, "fill before park, way pending for a packet");
      test_fill_before_park(PREFETCH, "fill before park, way pending for a prefetch");
      test_fill_before_park(SECOND, "fill before park, second page of a crossing packet");
    end
    if (only == "" || only == "meet") begin
      test_fill_meets_lookup(LIST, "fill meets lookup, same page");
      test_fill_meets_lookup(OTHER, "fill meets lookup, other page of the set");
    end
    if (only == "" || only == "miss") begin
      test_double_miss(JOBS, 0, 6, "double miss, two jobs");
      test_double_miss(PREFETCH_JOB, -3, 3, "double miss, prefetch and job");
      test_double_miss(CROSSING_JOB, 0, 4, "double miss, crossing job and job");
    end

    // setup and drain traffic between the trials is held to the same rule
    begin_test("no read of a memory word in the cycle it is written, whole run");
    if (sram_watch_pkg::collisions != 0)
      fail($sformatf("%0d such reads", sram_watch_pkg::collisions));
    end_test("no read of a memory word in the cycle it is written, whole run");

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    if (current_test != "")
      $display("FAIL %s (time-out)", current_test);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
