`timescale 1ns / 1ps

module tb_xcache;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // microsecond counter at 50 cycles a microsecond
  logic [15:0] now_us = '0;
  int          tick = 0;
  always @(posedge clk) begin
    if (tick == 49) begin
      tick   <= 0;
      now_us <= now_us + 1'b1;
    end else begin
      tick <= tick + 1;
    end
  end

  logic [6:0] wait_limit = 7'd60;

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

  logic        xreq_valid, xreq_ready = 1'b0;
  logic [11:0] xreq_tag;
  logic [7:0]  xreq_qp;
  logic [26:0] xreq_dir;
  logic [19:0] xreq_vpn;

  logic        xrsp_valid = 1'b0, xrsp_ready;
  logic [11:0] xrsp_tag;
  logic        xrsp_fault, xrsp_large;
  logic [14:0] xrsp_ppn;

  logic        pj_valid, pj_ready = 1'b0;
  logic [9:0]  pj_pkt;
  logic [10:0] pj_mid, pj_len, pj_len0;
  logic [26:0] pj_pa0, pj_pa1;

  logic        oc_valid, oc_ready = 1'b0;
  logic [10:0] oc_mid;
  logic [2:0]  oc_code;

  logic        free_valid, free_ready = 1'b0;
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

  // register offsets
  localparam int R_REQUESTS = 'h00, R_BYPASS = 'h04, R_OUTSTANDING = 'h08;
  localparam int R_CORRECTED = 'h40, R_UNCORRECTABLE = 'h44, R_INJECT = 'h48;

  // counts kept by the testbench
  localparam int T_WAY_REQUESTS = 0, T_FAULT_RESPONSES = 1, T_FAULTS = 2, T_WAIT_LOSSES = 3;
  localparam int T_ENTRY_REQUESTS = 4;
  int tally [5] = '{default: 0};
  int tally_snap [5];

  localparam int OC_FAULT = 2, OC_WAIT_LOSS = 3, EXPECT_PLACED = 0;

  // results

  int errors = 0;
  int test_errors;
  int tests_passed = 0, tests_failed = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("error at cycle %0d: %s", cycle, text);
  endfunction

  // host memory with the page tables, 8-byte entries by byte address

  logic [63:0] host [longint];
  int          next_table = 0;

  function automatic longint dir_base(int pd);
    return 64'h0100000 + longint'(pd) * 64'h4000;
  endfunction

  function automatic logic [63:0] entry(longint pa, bit present, bit large_page);
    return {32'd0, pa[31:12], 10'd0, large_page, present};
  endfunction

  function automatic logic [63:0] read_host(longint address);
    if (host.exists(address))
      return host[address];
    return '0;
  endfunction

  function automatic void map_page(int pd, longint va, longint pa);
    longint de_address, table_base;
    logic [63:0] de;
    de_address = dir_base(pd) + longint'(va[31:21]) * 8;
    de = read_host(de_address);
    if (!de[0] || de[1]) begin
      table_base = 64'h0200000 + longint'(next_table) * 4096;
      next_table++;
      host[de_address] = entry(table_base, 1'b1, 1'b0);
    end else begin
      table_base = {de[31:12], 12'd0};
    end
    host[table_base + longint'(va[20:12]) * 8] = entry(pa, 1'b1, 1'b0);
  endfunction

  function automatic void map_large(int pd, longint va, longint pa);
    host[dir_base(pd) + longint'(va[31:21]) * 8] = entry(pa, 1'b1, 1'b1);
  endfunction

  function automatic void unmap_page(int pd, longint va);
    longint de_address;
    logic [63:0] de;
    de_address = dir_base(pd) + longint'(va[31:21]) * 8;
    de = read_host(de_address);
    if (de[0] && !de[1])
      host[{de[31:12], 12'd0} + longint'(va[20:12]) * 8] = '0;
  endfunction

  // page walk as the host emulator does it: {fault, large, ppn}
  function automatic logic [16:0] walk(longint dir, logic [19:0] vpn);
    logic [63:0] de, te;
    longint pa;
    de = read_host(dir + longint'(vpn[19:9]) * 8);
    if (!de[0])
      return {1'b1, 16'd0};
    if (de[1]) begin
      pa = {de[31:21], 21'd0};
      if (de[20:12] != 0 || pa >= 64'h8000000)
        return {1'b1, 1'b1, 15'd0};
      return {1'b0, 1'b1, pa[26:21], vpn[8:0]};
    end
    if ({de[31:12], 12'd0} >= 64'h8000000)
      return {1'b1, 16'd0};
    te = read_host({de[31:12], 12'd0} + longint'(vpn[8:0]) * 8);
    if (!te[0] || {te[31:12], 12'd0} >= 64'h8000000)
      return {1'b1, 16'd0};
    return {1'b0, 1'b0, te[26:12]};
  endfunction

  // host emulator

  int emu_delay = 50;
  int emu_extra [256];
  int emu_ready_percent = 100;
  int emu_jitter = 0;
  // responses leave in batches of 64 cycles, newest first
  bit emu_reverse = 1'b0;
  // bypass responses are held back this much longer than fills
  int bypass_extra = 0;

  typedef struct {
    longint due;
    longint seq;
    int     tag;
    logic [16:0] result;
  } response_t;

  response_t pending [$];
  longint    last_due [256];
  longint    request_seq = 0;
  bit        way_busy [1024];
  bit        entry_busy [4];
  int        requests_by_page [longint];
  int        max_outstanding = 0;
  int        bypass_requests = 0;

  // jobs in flight, by packet number

  typedef struct {
    int     pkt;
    int     mid;
    int     qp;
    int     pd;
    logic [31:0] va;
    int     len;
    logic [15:0] t0;
    int     expect_code;
    bit     crossing;
    logic [26:0] pa0, pa1;
    int     len0;
    bit     bypassed;
    bit     lost;
    longint not_before;
  } job_t;

  job_t  job_queue [$];
  job_t  in_flight [int];
  int    packet_pool [$];
  int    resolved = 0;
  int    placed_count = 0;
  longint first_accept = -1, last_accept = 0;
  longint prefetch_first = -1, prefetch_last = 0;
  int    stall_cycles = 0;

  typedef struct {
    int qp;
    int pd;
    logic [19:0] vpn;
    longint not_before;
  } prefetch_t;

  prefetch_t prefetch_queue [$];

  int pj_ready_percent = 100;
  int oc_ready_percent = 100;
  int free_ready_percent = 100;

  int max_late = 0;
  int rescans = 0;

  // a scan that covered its whole list finds nodes appended meanwhile and
  // runs again; the unit's own signals show when that happens
  always @(posedge clk)
    if (dut.cmd_push && dut.cmd_word.kind == rrs_xcache_pkg::CMD_SCAN && int'(dut.sc.op) == 5)
      rescans++;

  // prefetches that reach the set pipeline, from the unit's own issue
  int prefetch_lookups = 0;
  always @(posedge clk)
    if (dut.issue.valid && dut.issue.op == dut.OP_PREFETCH)
      prefetch_lookups++;

  // prefetches reported lost, by qp. With retry_lost set, a qp
  // in retry_of asks for its page again a microsecond after each one, as the
  // message unit does
  int        lost_total = 0;
  int        lost_by_qp [int];
  bit        retry_lost = 1'b0;
  prefetch_t retry_of [int];

  always @(posedge clk)
    if (rst_n && pf_lost_valid) begin
      int q;
      q = int'(pf_lost_qp);
      lost_total++;
      lost_by_qp[q] = lost_by_qp.exists(q) ? lost_by_qp[q] + 1 : 1;
      if (retry_lost && retry_of.exists(q))
        add_prefetch(q, retry_of[q].pd, retry_of[q].vpn, cycle + 50);
    end

  function automatic int lost_of(int qp);
    return lost_by_qp.exists(qp) ? lost_by_qp[qp] : 0;
  endfunction

  int oc_queue [$];
  int oc_code_queue [$];
  int free_queue [$];

  function automatic longint page_key(longint dir, logic [19:0] vpn);
    return (dir << 20) | longint'(vpn);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // expected outcome of a job from the page tables
  function automatic void predict(ref job_t j);
    logic [16:0] r0, r1;
    logic [12:0] last_byte;
    last_byte  = 13'(j.va[11:0]) + 13'(j.len) - 13'd1;
    j.crossing = last_byte[12];
    r0 = walk(dir_base(j.pd), j.va[31:12]);
    r1 = walk(dir_base(j.pd), j.va[31:12] + 20'd1);
    j.pa0  = {r0[14:0], j.va[11:0]};
    j.pa1  = j.crossing ? {r1[14:0], 12'd0} : '0;
    j.len0 = j.crossing ? 4096 - int'(j.va[11:0]) : j.len;
    if (j.expect_code != OC_WAIT_LOSS)
      j.expect_code = (r0[16] || (j.crossing && r1[16])) ? OC_FAULT : EXPECT_PLACED;
  endfunction

  function automatic void add_job(int qp, int pd, logic [31:0] va, int len,
                                  int expect_code = EXPECT_PLACED, longint not_before = 0,
                                  int t0_back = 0, bit lost = 1'b0);
    job_t j;
    j.pkt = -1;
    j.mid = $urandom % 2048;
    j.qp = qp;
    j.pd = pd;
    j.va = va;
    j.len = len;
    j.expect_code = expect_code;
    j.bypassed = 1'b0;
    j.lost = lost;
    j.not_before = not_before;
    j.t0 = 16'(t0_back);
    job_queue.push_back(j);
  endfunction

  function automatic void add_prefetch(int qp, int pd, logic [19:0] vpn, longint not_before = 0);
    prefetch_t p;
    p.qp = qp;
    p.pd = pd;
    p.vpn = vpn;
    p.not_before = not_before;
    prefetch_queue.push_back(p);
  endfunction

  // drivers and monitors

  always @(posedge clk) begin
    if (rst_n) begin
      // job source
      if (xj_valid && xj_ready) begin
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        xj_valid <= 1'b0;
      end else if (xj_valid) begin
        stall_cycles++;
      end
      if ((!xj_valid || xj_ready) && job_queue.size() > 0 && packet_pool.size() > 0
          && job_queue[0].not_before <= cycle) begin
        job_t j;
        int   index;
        j = job_queue.pop_front();
        index = $urandom % packet_pool.size();
        j.pkt = packet_pool[index];
        packet_pool.delete(index);
        j.t0 = now_us - j.t0;
        predict(j);
        in_flight[j.pkt] = j;
        xj_valid <= 1'b1;
        xj_pkt   <= 10'(j.pkt);
        xj_mid   <= 11'(j.mid);
        xj_qp    <= 8'(j.qp);
        xj_pd    <= 4'(j.pd);
        xj_dir   <= 27'(dir_base(j.pd));
        xj_va    <= j.va;
        xj_len   <= 11'(j.len);
        xj_t0    <= j.t0;
      end

      // prefetch source
      if (xpf_valid && xpf_ready) begin
        if (prefetch_first < 0)
          prefetch_first = cycle;
        prefetch_last = cycle;
        xpf_valid <= 1'b0;
      end
      if ((!xpf_valid || xpf_ready) && prefetch_queue.size() > 0
          && prefetch_queue[0].not_before <= cycle) begin
        prefetch_t p;
        p = prefetch_queue.pop_front();
        xpf_valid <= 1'b1;
        xpf_qp    <= 8'(p.qp);
        xpf_pd    <= 4'(p.pd);
        xpf_dir   <= 27'(dir_base(p.pd));
        xpf_vpn   <= p.vpn;
      end

      // emulator requests
      if (xreq_valid && xreq_ready) begin
        response_t r;
        // jitter never reorders the requests of one qp, as in the emulator
        r.due = cycle + emu_delay + emu_extra[xreq_qp] + (emu_jitter > 0 ? $urandom % emu_jitter : 0);
        if (r.due < last_due[xreq_qp])
          r.due = last_due[xreq_qp];
        last_due[xreq_qp] = r.due;
        if (emu_reverse)
          r.due = (r.due / 64 + 1) * 64;
        if (xreq_tag[11])
          r.due += bypass_extra;
        r.seq = request_seq++;
        r.tag = int'(xreq_tag);
        r.result = walk(longint'(xreq_dir), xreq_vpn);
        pending.push_back(r);
        if (pending.size() > max_outstanding)
          max_outstanding = pending.size();
        requests_by_page[page_key(longint'(xreq_dir), xreq_vpn)]++;
        if (xreq_tag[11]) begin
          bypass_requests++;
          if (!in_flight.exists(int'(xreq_tag[9:0])))
            fail($sformatf("bypass request for packet %0d that is not in flight", xreq_tag[9:0]));
          else
            in_flight[int'(xreq_tag[9:0])].bypassed = 1'b1;
        end else if (xreq_tag[10]) begin
          tally[T_ENTRY_REQUESTS]++;
          if (entry_busy[xreq_tag[1:0]])
            fail($sformatf("second request for table entry %0d while one is outstanding", xreq_tag[1:0]));
          entry_busy[xreq_tag[1:0]] = 1'b1;
        end else begin
          tally[T_WAY_REQUESTS]++;
          if (way_busy[xreq_tag[9:0]])
            fail($sformatf("second request for way %0d while one is outstanding", xreq_tag[9:0]));
          way_busy[xreq_tag[9:0]] = 1'b1;
        end
      end
      xreq_ready <= chance(emu_ready_percent);

      // emulator responses: the earliest due one, one a cycle
      if (xrsp_valid) begin
        if (!xrsp_ready)
          fail("response refused");
        if (xrsp_fault)
          tally[T_FAULT_RESPONSES]++;
        if (xrsp_tag[11:10] == 2'b00)
          way_busy[xrsp_tag[9:0]] = 1'b0;
        if (xrsp_tag[11:10] == 2'b01)
          entry_busy[xrsp_tag[1:0]] = 1'b0;
      end
      xrsp_valid <= 1'b0;
      begin
        int best;
        best = -1;
        foreach (pending[i])
          if (pending[i].due <= cycle
              && (best < 0 || pending[i].due < pending[best].due
                  || (pending[i].due == pending[best].due
                      && (emu_reverse ? pending[i].seq > pending[best].seq : pending[i].seq < pending[best].seq))))
            best = i;
        if (best >= 0) begin
          xrsp_valid <= 1'b1;
          xrsp_tag   <= 12'(pending[best].tag);
          xrsp_fault <= pending[best].result[16];
          xrsp_large <= pending[best].result[15];
          xrsp_ppn   <= pending[best].result[14:0];
          pending.delete(best);
        end
      end

      // placement jobs
      if (pj_valid && pj_ready) begin
        int p;
        p = int'(pj_pkt);
        if (!in_flight.exists(p)) begin
          fail($sformatf("placement of packet %0d that is not in flight", p));
        end else begin
          job_t j;
          j = in_flight[p];
          if (j.expect_code != EXPECT_PLACED)
            fail($sformatf("packet %0d placed, expected outcome %0d", p, j.expect_code));
          if (pj_mid != 11'(j.mid) || pj_len != 11'(j.len) || pj_pa0 != j.pa0
              || pj_len0 != 11'(j.len0) || (j.crossing && pj_pa1 != j.pa1))
            fail($sformatf("packet %0d (bypass %0d) placed as mid %0d len %0d pa0 %h len0 %0d pa1 %h, expected %0d %0d %h %0d %h",
                           p, j.bypassed, pj_mid, pj_len, pj_pa0, pj_len0, pj_pa1,
                           j.mid, j.len, j.pa0, j.len0, j.pa1));
          in_flight.delete(p);
          packet_pool.push_back(p);
          resolved++;
          placed_count++;
        end
      end
      pj_ready <= chance(pj_ready_percent);

      // outcomes and frees pair up in order
      if (oc_valid && oc_ready) begin
        oc_queue.push_back(int'(oc_mid));
        oc_code_queue.push_back(int'(oc_code));
      end
      if (free_valid && free_ready)
        free_queue.push_back(int'(free_pkt));
      oc_ready   <= chance(oc_ready_percent);
      free_ready <= chance(free_ready_percent);
      while (oc_queue.size() > 0 && free_queue.size() > 0) begin
        int p, mid, code;
        p    = free_queue.pop_front();
        mid  = oc_queue.pop_front();
        code = oc_code_queue.pop_front();
        if (!in_flight.exists(p)) begin
          fail($sformatf("free of packet %0d that is not in flight", p));
        end else begin
          job_t j;
          logic [15:0] age;
          j = in_flight[p];
          age = now_us - j.t0;
          if (mid != j.mid || code != j.expect_code)
            fail($sformatf("packet %0d outcome %0d mid %0d, expected %0d mid %0d",
                           p, code, mid, j.expect_code, j.mid));
          if (code == OC_WAIT_LOSS && !j.bypassed && !j.lost && int'(age) - int'(wait_limit) > max_late)
            max_late = int'(age) - int'(wait_limit);
          if (code == OC_WAIT_LOSS && !j.bypassed && !j.lost
              && (age <= 16'(wait_limit) || age > 16'(wait_limit) + 16'd12))
            fail($sformatf("packet %0d discarded at age %0d us with a limit of %0d us",
                           p, age, wait_limit));
          if (code == OC_FAULT)
            tally[T_FAULTS]++;
          if (code == OC_WAIT_LOSS)
            tally[T_WAIT_LOSSES]++;
          in_flight.delete(p);
          packet_pool.push_back(p);
          resolved++;
        end
      end
    end
  end

  // register access

  task automatic reg_write(int address, logic [31:0] value);
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = 1'b1;
    rb_addr  = 16'(address);
    rb_wdata = value;
    @(negedge clk);
    rb_req = 1'b0;
    rb_we  = 1'b0;
    while (!rb_ack) @(negedge clk);
  endtask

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

  localparam int SNAP = 4;
  logic [31:0] snap [SNAP];

  function automatic int snap_index(int address);
    return (address >= R_CORRECTED) ? 2 + (address - R_CORRECTED) / 4 : address / 4;
  endfunction

  task automatic snapshot();
    reg_read(R_REQUESTS, snap[0]);
    reg_read(R_BYPASS, snap[1]);
    reg_read(R_CORRECTED, snap[2]);
    reg_read(R_UNCORRECTABLE, snap[3]);
    tally_snap = tally;
  endtask

  task automatic expect_delta(int address, int expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (int'(value - snap[snap_index(address)]) != expected)
      fail($sformatf("%s counter moved by %0d, expected %0d", what,
                     int'(value - snap[snap_index(address)]), expected));
  endtask

  function automatic void expect_tally(int index, int expected, string what);
    if (tally[index] - tally_snap[index] != expected)
      fail($sformatf("%s count moved by %0d, expected %0d", what,
                     tally[index] - tally_snap[index], expected));
  endfunction

  task automatic run_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // waits until every job has an outcome and the emulator is empty
  task automatic drain(int limit = 200000);
    longint start;
    start = cycle;
    while ((job_queue.size() > 0 || in_flight.size() > 0 || pending.size() > 0
            || prefetch_queue.size() > 0 || xj_valid || xpf_valid || xrsp_valid || xreq_valid)
           && cycle - start < limit)
      @(posedge clk);
    // stuck packets are given up, so that later tests still run
    if (cycle - start >= limit) begin
      fail($sformatf("no progress: %0d jobs in flight, %0d queued, %0d responses pending",
                     in_flight.size(), job_queue.size(), pending.size()));
      in_flight.delete();
      job_queue.delete();
    end
    run_cycles(20);
  endtask

  task automatic wait_accepted();
    while (job_queue.size() > 0 || xj_valid) @(posedge clk);
  endtask

  int test_resolved, test_placed, test_requests;

  task automatic begin_test(string name);
    test_errors = errors;
    test_resolved = resolved;
    test_placed = placed_count;
    test_requests = int'(request_seq);
    $display("test %s", name);
    snapshot();
  endtask

  task automatic end_test(string name);
    drain();
    $display("stat %s: %0d packets, %0d placed, %0d requests", name, resolved - test_resolved,
             placed_count - test_placed, int'(request_seq) - test_requests);
    if (errors == test_errors) begin
      tests_passed++;
      $display("pass %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", name, errors - test_errors);
    end
  endtask

  // pages: vpn from a set and a tag, so that tests can aim at one set
  function automatic logic [31:0] page_va(int set, int tag, int offset = 0);
    return {12'(tag), 8'(set), 12'(offset)};
  endfunction

  function automatic longint phys(int ppn);
    return longint'(ppn) << 12;
  endfunction

  int ppn_next = 100;

  function automatic void map_fresh(int pd, logic [31:0] va);
    map_page(pd, va, phys(ppn_next));
    ppn_next = (ppn_next + 37) % 32768;
  endfunction

  // scenarios

  task automatic test_hits();
    begin_test("hits");
    for (int k = 0; k < 8; k++)
      map_fresh(0, page_va(10 + k, 1));
    for (int k = 0; k < 8; k++)
      add_job(1, 0, page_va(10 + k, 1, 64 * k), 100);
    drain();
    snapshot();
    for (int k = 0; k < 8; k++)
      add_job(2, 0, page_va(10 + k, 1, 200), 500);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    end_test("hits");
  endtask

  task automatic test_misses();
    begin_test("misses");
    for (int k = 0; k < 16; k++)
      map_fresh(1, page_va(30 + k, 2));
    for (int k = 0; k < 16; k++)
      add_job(3, 1, page_va(30 + k, 2, 8), 1024);
    drain();
    expect_delta(R_REQUESTS, 16, "request");
    expect_tally(T_WAY_REQUESTS, 16, "way request");
    expect_delta(R_BYPASS, 0, "bypass");
    end_test("misses");
  endtask

  task automatic test_coalesced();
    int earlier;
    begin_test("coalesced misses");
    map_fresh(2, page_va(60, 3));
    emu_delay = 1000;
    earlier = requests_by_page[page_key(dir_base(2), page_va(60, 3) >> 12)];
    for (int k = 0; k < 6; k++)
      add_job(4 + k % 2, 2, page_va(60, 3, 100 * k), 64);
    drain();
    emu_delay = 50;
    if (requests_by_page[page_key(dir_base(2), page_va(60, 3) >> 12)] - earlier != 1)
      fail("coalesced misses sent more than one request");
    expect_delta(R_REQUESTS, 1, "request");
    end_test("coalesced misses");
  endtask

  task automatic test_set_conflict();
    begin_test("set conflict");
    for (int k = 0; k < 5; k++)
      map_fresh(3, page_va(77, 20 + k));
    emu_delay = 1500;
    for (int k = 0; k < 5; k++)
      add_job(6, 3, page_va(77, 20 + k, 16), 256);
    // a second packet on the bypassed page sends its own request
    add_job(6, 3, page_va(77, 24, 512), 256);
    drain();
    emu_delay = 50;
    expect_delta(R_REQUESTS, 6, "request");
    expect_tally(T_WAY_REQUESTS, 4, "way request");
    expect_delta(R_BYPASS, 2, "bypass");
    end_test("set conflict");
  endtask

  task automatic test_prefetch_use();
    begin_test("prefetch then use");
    map_fresh(4, page_va(90, 5));
    add_prefetch(8, 4, page_va(90, 5) >> 12);
    drain();
    run_cycles(100);
    expect_tally(T_WAY_REQUESTS, 1, "way request");
    snapshot();
    add_job(8, 4, page_va(90, 5, 300), 700);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    end_test("prefetch then use");
  endtask

  task automatic test_idle_prefetch_set();
    int lost;
    begin_test("idle prefetches fill a set");
    for (int k = 0; k < 5; k++)
      map_fresh(5, page_va(120, 40 + k));
    for (int k = 0; k < 4; k++)
      add_prefetch(20 + k, 5, page_va(120, 40 + k) >> 12);
    drain();
    run_cycles(100);
    add_job(30, 5, page_va(120, 44, 0), 128);
    drain();
    expect_tally(T_WAY_REQUESTS, 4, "way request");
    expect_delta(R_BYPASS, 1, "bypass");
    expect_delta(R_REQUESTS, 5, "request");
    snapshot();
    // a fifth prefetch finds no replaceable way and sends its request from
    // the prefetch table, so it is not reported; its answer finds no
    // replaceable way either and takes none
    lost = lost_total;
    add_prefetch(24, 5, page_va(120, 45) >> 12);
    drain();
    run_cycles(100);
    expect_delta(R_REQUESTS, 1, "request");
    expect_tally(T_ENTRY_REQUESTS, 1, "table request");
    if (lost_total != lost)
      fail($sformatf("%0d prefetches reported, expected none", lost_total - lost));
    snapshot();
    for (int k = 0; k < 4; k++)
      add_job(20 + k, 5, page_va(120, 40 + k, 32), 64);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    end_test("idle prefetches fill a set");
  endtask

  // four packets of qp 170 hold the ways of a set pending for 2,500 cycles
  task automatic pend_set(int set);
    emu_extra[170] = 2500;
    for (int k = 0; k < 4; k++) begin
      map_fresh(21, page_va(set, 10 + k));
      add_job(170, 21, page_va(set, 10 + k, 0), 64);
    end
    wait_accepted();
    run_cycles(50);
  endtask

  // the answer comes while the set is still pending, so it takes no way; a
  // request of the packet's own would come 1,400 cycles after the answer
  task automatic test_table_pending();
    int placed_before;
    begin_test("prefetch into a pending set");
    pend_set(230);
    map_fresh(21, page_va(230, 14));
    snapshot();
    emu_extra[171] = 600;
    emu_extra[172] = 2000;
    add_prefetch(171, 21, page_va(230, 14) >> 12);
    run_cycles(100);
    expect_delta(R_REQUESTS, 1, "request");
    expect_tally(T_ENTRY_REQUESTS, 1, "table request");
    placed_before = placed_count;
    add_job(172, 21, page_va(230, 14, 100), 200);
    run_cycles(900);
    if (placed_count - placed_before != 1)
      fail("the packet on the entry's page was not placed from the entry's answer");
    expect_delta(R_REQUESTS, 1, "request");
    expect_delta(R_BYPASS, 0, "bypass");
    drain();
    snapshot();
    add_job(172, 21, page_va(230, 14, 300), 64);
    drain();
    expect_delta(R_REQUESTS, 1, "request");
    emu_extra[170] = 0;
    emu_extra[171] = 0;
    emu_extra[172] = 0;
    end_test("prefetch into a pending set");
  endtask

  // the set frees before the answer: a packet still waits on the entry, the
  // answer fills a way for it and another for a page no packet asked for
  task automatic test_table_freed();
    begin_test("prefetch into a set that frees");
    pend_set(231);
    for (int k = 14; k < 17; k++)
      map_fresh(21, page_va(231, k));
    unmap_page(21, page_va(231, 16));
    snapshot();
    emu_extra[171] = 3000;
    for (int k = 14; k < 17; k++)
      add_prefetch(171, 21, page_va(231, k) >> 12);
    run_cycles(100);
    expect_tally(T_ENTRY_REQUESTS, 3, "table request");
    run_cycles(2600);
    add_job(172, 21, page_va(231, 14, 8), 100);
    add_job(172, 21, page_va(231, 16, 8), 100);
    drain();
    expect_delta(R_REQUESTS, 3, "request");
    expect_tally(T_FAULTS, 1, "fault outcome");
    snapshot();
    add_job(172, 21, page_va(231, 14, 700), 100);
    add_job(172, 21, page_va(231, 15, 700), 100);
    add_job(172, 21, page_va(231, 16, 700), 100);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    expect_tally(T_FAULTS, 1, "fault outcome");
    emu_extra[170] = 0;
    emu_extra[171] = 0;
    end_test("prefetch into a set that frees");
  endtask

  // one waiter an entry: a second packet on the page sends its own request;
  // a fifth prefetch into full sets finds the table full and is reported
  task automatic test_table_full();
    int lost;
    begin_test("full prefetch table");
    pend_set(232);
    for (int k = 14; k < 19; k++)
      map_fresh(21, page_va(232, k));
    snapshot();
    lost = lost_of(171);
    emu_extra[171] = 1500;
    for (int k = 14; k < 19; k++)
      add_prefetch(171, 21, page_va(232, k) >> 12);
    // a prefetch of a page that has an entry sends nothing and is not reported
    add_prefetch(171, 21, page_va(232, 14) >> 12);
    run_cycles(100);
    expect_tally(T_ENTRY_REQUESTS, 4, "table request");
    if (lost_of(171) - lost != 1)
      fail($sformatf("%0d prefetches reported, expected one", lost_of(171) - lost));
    add_job(172, 21, page_va(232, 15, 0), 64);
    add_job(172, 21, page_va(232, 15, 64), 64);
    drain();
    expect_delta(R_REQUESTS, 5, "request");
    expect_delta(R_BYPASS, 1, "bypass");
    emu_extra[170] = 0;
    emu_extra[171] = 0;
    end_test("full prefetch table");
  endtask

  // three qps whose buffers share a page each, the three pages in one set,
  // with a job and a prefetch every 8 cycles as at line rate
  task automatic test_shared_pages(int jobs);
    longint start;
    int lost;
    begin_test("shared pages at line rate");
    lost = lost_total;
    for (int q = 0; q < 3; q++)
      map_fresh(12, page_va(60, 30 + q));
    run_cycles(10);
    start = cycle + 10;
    first_accept = -1;
    prefetch_first = -1;
    prefetch_lookups = 0;
    for (int k = 0; k < jobs; k++) begin
      int q;
      q = k % 3;
      add_prefetch(100 + q, 12, page_va(60, 30 + q) >> 12, start + 8 * k);
      add_job(100 + q, 12, page_va(60, 30 + q, (k / 3) * 64 % 4096), 2, EXPECT_PLACED, start + 8 * k);
    end
    drain();
    $display("stat shared pages: %0d jobs over %0d cycles, %0d prefetches over %0d cycles",
             jobs, last_accept - first_accept, jobs, prefetch_last - prefetch_first);
    if (last_accept - first_accept > 8 * (jobs - 1) + 8)
      fail("jobs were not taken at one every 8 cycles");
    if (prefetch_last - prefetch_first > 8 * (jobs - 1) + 8)
      fail("prefetches were not taken at one every 8 cycles");
    expect_tally(T_WAY_REQUESTS, 3, "way request");
    if (prefetch_lookups != 3)
      fail($sformatf("%0d prefetches were looked up, expected one a page", prefetch_lookups));
    // prefetches that hit or are known at intake are not reported
    if (lost_total != lost)
      fail($sformatf("%0d prefetches reported, expected none", lost_total - lost));
    end_test("shared pages at line rate");
  endtask

  // jobs to four pages of one set, offered back to back, issue at the
  // job port's own rate of one every 2 cycles. Four misses to the set come
  // first, each two cycles behind the last, and take one way each
  task automatic test_same_set(int jobs);
    begin_test("same set back to back");
    for (int k = 0; k < 4; k++)
      map_fresh(14, page_va(40, 60 + k));
    for (int k = 0; k < 4; k++)
      add_job(120 + k, 14, page_va(40, 60 + k, 16 * k), 2);
    drain();
    expect_tally(T_WAY_REQUESTS, 4, "way request");
    snapshot();
    first_accept = -1;
    for (int k = 0; k < jobs; k++)
      add_job(120 + k % 4, 14, page_va(40, 60 + k % 4, (k / 4) * 64 % 4096), 2);
    drain();
    $display("stat same set: %0d jobs accepted over %0d cycles", jobs, last_accept - first_accept);
    if (last_accept - first_accept > 2 * (jobs - 1) + 4)
      fail("jobs to one set were not taken at one every 2 cycles");
    expect_delta(R_REQUESTS, 0, "request");
    end_test("same set back to back");
  endtask

  // four qps at line rate whose buffers start 4 MiB apart and advance two
  // pages a message, so that their pages reach each set together. The four
  // jobs of a message are offered together every 32 cycles, each with the
  // prefetch of its qp's buffer two messages on
  task automatic test_pages_in_step(int messages);
    longint start;
    begin_test("pages in step at line rate");
    emu_delay = 2250;
    for (int n = 0; n < messages; n++)
      for (int q = 0; q < 4; q++)
        map_fresh(15, 32'h1000_0000 + 32'(q) * 32'h40_0000 + 32'(n) * 32'h2000);
    run_cycles(10);
    start = cycle + 10;
    first_accept = -1;
    prefetch_first = -1;
    stall_cycles = 0;
    for (int n = 0; n < messages; n++)
      for (int q = 0; q < 4; q++) begin
        logic [31:0] base;
        base = 32'h1000_0000 + 32'(q) * 32'h40_0000;
        // a prefetched page that no job uses would stay unreplaceable
        if (n + 2 < messages)
          add_prefetch(130 + q, 15, (base + 32'(n + 2) * 32'h2000) >> 12, start + 32 * n);
        add_job(130 + q, 15, base + 32'(n) * 32'h2000 + 32'($urandom % 4094), 2,
                EXPECT_PLACED, start + 32 * n);
      end
    drain();
    $display("stat pages in step: %0d jobs accepted over %0d cycles, %0d stall cycles, %0d prefetches over %0d cycles",
             4 * messages, last_accept - first_accept, stall_cycles, 4 * (messages - 2),
             prefetch_last - prefetch_first);
    if (last_accept - first_accept > 8 * (4 * messages - 1) + 8)
      fail("jobs were not taken at one every 8 cycles");
    if (prefetch_last - prefetch_first > 8 * (4 * messages - 1) + 8)
      fail("prefetches were not taken at one every 8 cycles");
    // the port takes a job every 2 cycles, so the second to fourth jobs of
    // a message wait a cycle each
    if (stall_cycles > 2 * 4 * messages)
      fail($sformatf("jobs waited %0d cycles, more than 2 a job", stall_cycles));
    emu_delay = 50;
    end_test("pages in step at line rate");
  endtask

  // a prefetch that meets four pending ways while four prefetches of other
  // pages hold the prefetch table sends nothing and is reported. Asked for
  // again every microsecond, it takes the first way that a fill makes
  // replaceable, and the packet on its page then hits
  task automatic test_prefetch_full_set();
    logic [19:0] vpn;
    int lost, asked;
    begin_test("prefetch into a set of pending ways");
    for (int k = 0; k < 9; k++)
      map_fresh(6, page_va(140, 60 + k));
    vpn = page_va(140, 64) >> 12;
    asked = requests_by_page.exists(page_key(dir_base(6), vpn)) ? requests_by_page[page_key(dir_base(6), vpn)] : 0;
    emu_delay = 1000;
    for (int k = 0; k < 4; k++)
      add_job(50 + k, 6, page_va(140, 60 + k, 64), 128);
    wait_accepted();
    run_cycles(50);
    emu_extra[55] = 3000;
    for (int k = 5; k < 9; k++)
      add_prefetch(55, 6, page_va(140, 60 + k) >> 12);
    run_cycles(50);
    expect_tally(T_ENTRY_REQUESTS, 4, "table request");
    lost = lost_of(54);
    retry_of[54] = '{qp: 54, pd: 6, vpn: vpn, not_before: 0};
    retry_lost = 1'b1;
    add_prefetch(54, 6, vpn);
    drain();
    retry_lost = 1'b0;
    emu_delay = 50;
    emu_extra[55] = 0;
    $display("stat prefetch into a set of pending ways: reported %0d times", lost_of(54) - lost);
    if (lost_of(54) - lost < 10)
      fail($sformatf("prefetch reported %0d times while the ways were pending, expected at least 10",
                     lost_of(54) - lost));
    if (requests_by_page[page_key(dir_base(6), vpn)] - asked != 1)
      fail($sformatf("%0d requests for the prefetched page, expected 1",
                     requests_by_page[page_key(dir_base(6), vpn)] - asked));
    expect_tally(T_WAY_REQUESTS, 5, "way request");
    expect_delta(R_BYPASS, 0, "bypass");
    snapshot();
    add_job(54, 6, page_va(140, 64, 256), 64);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    end_test("prefetch into a set of pending ways");
  endtask

  // a page that a prefetch has seen, once evicted, is prefetched again
  task automatic test_prefetch_evicted();
    begin_test("prefetch of an evicted page");
    for (int k = 0; k < 5; k++)
      map_fresh(13, page_va(70, 50 + k));
    add_prefetch(110, 13, page_va(70, 50) >> 12);
    drain();
    add_job(110, 13, page_va(70, 50, 16), 32);
    drain();
    for (int k = 1; k < 4; k++)
      add_prefetch(110, 13, page_va(70, 50 + k) >> 12);
    drain();
    // the only valid way, page 50, is the victim of page 54
    add_job(111, 13, page_va(70, 54, 16), 32);
    drain();
    run_cycles(100);
    snapshot();
    add_prefetch(110, 13, page_va(70, 50) >> 12);
    drain();
    run_cycles(100);
    expect_delta(R_REQUESTS, 1, "request");
    expect_tally(T_WAY_REQUESTS, 1, "way request");
    end_test("prefetch of an evicted page");
  endtask

  task automatic test_faults();
    logic [31:0] va;
    longint de_address;
    begin_test("faults at each level");
    // directory entry not present
    add_job(40, 6, 32'h4000_0000 | page_va(140, 0, 0) & 32'h001F_FFFF, 100);
    // table entry not present
    map_fresh(6, page_va(141, 0));
    unmap_page(6, page_va(141, 0));
    add_job(40, 6, page_va(141, 0, 4), 100);
    // large entry with pa bits 20:12 set
    map_large(6, 32'h0060_0000, 64'h0040_3000);
    add_job(40, 6, 32'h0060_0000 | page_va(142, 0, 8) & 32'h001F_FFFF, 100);
    // 4 KiB page at or above 128 MiB
    map_page(6, 32'h0080_0000 | page_va(143, 0) & 32'h001F_FFFF, 64'h0800_0000);
    add_job(40, 6, 32'h0080_0000 | page_va(143, 0, 12) & 32'h001F_FFFF, 100);
    // large page at or above 128 MiB
    map_large(6, 32'h00A0_0000, 64'h0820_0000);
    add_job(40, 6, 32'h00A0_0000 | page_va(144, 0, 16) & 32'h001F_FFFF, 100);
    // page table at or above 128 MiB
    de_address = dir_base(6) + longint'(32'h00C0_0000 >> 21) * 8;
    host[de_address] = entry(64'h0900_0000, 1'b1, 1'b0);
    add_job(40, 6, 32'h00C0_0000 | page_va(145, 0, 20) & 32'h001F_FFFF, 100);
    // a good 2 MiB entry is split into 4 KiB translations
    map_large(6, 32'h00E0_0000, 64'h0160_0000);
    add_job(41, 6, 32'h00E0_0000 | page_va(146, 0, 24) & 32'h001F_FFFF, 100);
    add_job(41, 6, 32'h00E0_0000 | page_va(147, 0, 4000) & 32'h001F_FFFF, 300);
    drain();
    expect_tally(T_FAULTS, 6, "fault outcome");
    expect_tally(T_FAULT_RESPONSES, 6, "fault response");
    expect_delta(R_REQUESTS, 9, "request");
    // a fault is kept in its way, so the same page faults at once
    snapshot();
    add_job(40, 6, page_va(141, 0, 40), 100);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    expect_tally(T_FAULTS, 1, "fault outcome");
    end_test("faults at each level");
  endtask

  // a crossing packet whose first page holds a kept fault waits for the
  // fill of its second page and then faults
  task automatic test_fault_crossing();
    begin_test("crossing packet on a kept fault");
    map_fresh(6, page_va(150, 60));
    unmap_page(6, page_va(150, 60));
    map_fresh(6, page_va(151, 60));
    add_job(42, 6, page_va(150, 60, 8), 100);
    drain();
    snapshot();
    add_job(42, 6, page_va(150, 60, 4000), 200);
    drain();
    expect_delta(R_REQUESTS, 1, "request");
    expect_tally(T_FAULTS, 1, "fault outcome");
    end_test("crossing packet on a kept fault");
  endtask

  task automatic test_page_crossing();
    begin_test("page-crossing segments");
    for (int k = 0; k < 12; k++)
      map_fresh(7, page_va(160 + k, 6));
    // both pages miss
    add_job(50, 7, page_va(160, 6, 4000), 1024);
    drain();
    // first page cached, second misses
    add_job(50, 7, page_va(161, 6, 4095), 2);
    drain();
    // both cached
    add_job(50, 7, page_va(160, 6, 3500), 1000);
    drain();
    // second page faults
    unmap_page(7, page_va(164, 6));
    add_job(50, 7, page_va(163, 6, 3900), 400);
    // both pages miss at once behind an earlier miss on each
    emu_delay = 800;
    add_job(51, 7, page_va(165, 6, 100), 100);
    add_job(51, 7, page_va(166, 6, 100), 100);
    add_job(51, 7, page_va(165, 6, 3500), 1000);
    drain();
    emu_delay = 50;
    // both sets full of pending ways, so both pages go as bypass requests,
    // each tagged with its page, and their answers come back newest first
    for (int k = 0; k < 4; k++) begin
      map_fresh(7, page_va(170, 20 + k));
      map_fresh(7, page_va(171, 20 + k));
    end
    map_fresh(7, page_va(170, 30));
    map_fresh(7, page_va(171, 30));
    emu_extra[52] = 2000;
    for (int k = 0; k < 4; k++) begin
      add_job(52, 7, page_va(170, 20 + k, 0), 64);
      add_job(52, 7, page_va(171, 20 + k, 0), 64);
    end
    run_cycles(200);
    snapshot();
    emu_reverse = 1'b1;
    add_job(53, 7, {12'd30, 8'd170, 12'd3500}, 1024);
    drain();
    emu_reverse = 1'b0;
    emu_extra[52] = 0;
    expect_delta(R_BYPASS, 2, "bypass");
    end_test("page-crossing segments");
  endtask

  task automatic test_wait_loss();
    begin_test("wait loss");
    wait_limit = 7'd20;
    for (int k = 0; k < 8; k++)
      map_fresh(8, page_va(180 + k, 7));
    for (int k = 0; k < 5; k++)
      map_fresh(8, page_va(190 + k, 7));
    // the first page of a later crossing packet is cached by another qp
    add_job(61, 8, page_va(190, 7, 0), 64);
    drain();
    emu_extra[60] = 3000;
    // late translations of qp 60
    for (int k = 0; k < 6; k++)
      add_job(60, 8, page_va(180 + k, 7, 8 * k), 64, OC_WAIT_LOSS);
    // several packets on one late page, one of them committed earlier
    add_job(60, 8, page_va(186, 7, 0), 64, OC_WAIT_LOSS);
    add_job(60, 8, page_va(186, 7, 64), 64, OC_WAIT_LOSS, 0, 5);
    add_job(60, 8, page_va(186, 7, 128), 64, OC_WAIT_LOSS);
    // a crossing packet with a cached first page and a late second page
    add_job(60, 8, page_va(190, 7, 4000), 200, OC_WAIT_LOSS);
    // other qps are not held up
    for (int k = 0; k < 3; k++)
      add_job(62, 8, page_va(192 + k, 7, 0), 64);
    drain();
    expect_tally(T_WAIT_LOSSES, 10, "wait loss");
    // twelve packets wait on one late page; once their scan has started, one
    // more packet joins the list
    snapshot();
    rescans = 0;
    // the later packets carry older stamps, so that the whole list expires
    // with its head
    for (int k = 0; k < 12; k++)
      add_job(60, 8, page_va(187, 7, 16 * k), 16, OC_WAIT_LOSS, 0, k == 0 ? 0 : 2);
    while (!(dut.busy && dut.busy_set == 8'd187)) @(posedge clk);
    add_job(60, 8, page_va(187, 7, 2000), 16, OC_WAIT_LOSS);
    drain();
    expect_tally(T_WAIT_LOSSES, 13, "wait loss");
    if (rescans == 0)
      fail("no scan ran again after an append");
    $display("stat wait loss: %0d scans ran again", rescans);
    // a bypass response 261 us late, past the wrap of an 8-bit stamp, is
    // still judged a wait loss
    snapshot();
    for (int k = 0; k < 5; k++)
      map_fresh(8, page_va(250, 30 + k));
    emu_extra[64] = 14000;
    emu_extra[63] = 13000;
    for (int k = 0; k < 4; k++)
      add_job(64, 8, page_va(250, 30 + k, 0), 64, OC_WAIT_LOSS);
    run_cycles(100);
    add_job(63, 8, page_va(250, 34, 0), 64, OC_WAIT_LOSS);
    drain();
    expect_delta(R_BYPASS, 1, "bypass");
    expect_tally(T_WAIT_LOSSES, 5, "wait loss");
    emu_extra[63] = 0;
    emu_extra[64] = 0;
    emu_extra[60] = 0;
    // the late fills completed their ways, so the pages now hit
    snapshot();
    add_job(62, 8, page_va(180, 7, 512), 64);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    wait_limit = 7'd60;
    end_test("wait loss");
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    begin_test("ECC injection");
    map_fresh(9, page_va(200, 8));
    map_fresh(9, page_va(201, 8));
    emu_delay = 500;
    // single: the fill write of set 200 carries one flipped bit
    add_job(70, 9, page_va(200, 8, 0), 64);
    wait_accepted();
    run_cycles(30);
    reg_write(R_INJECT, 32'h1);
    reg_read(R_INJECT, value);
    if (value[0] != 1'b1)
      fail("inject bit does not read back while armed");
    drain();
    run_cycles(600);
    reg_read(R_INJECT, value);
    if (value != 0)
      fail("inject bit still set after the write");
    expect_delta(R_CORRECTED, 1, "corrected");
    expect_delta(R_UNCORRECTABLE, 0, "uncorrectable");
    snapshot();
    add_job(70, 9, page_va(200, 8, 100), 64);
    drain();
    expect_delta(R_REQUESTS, 0, "request");
    // double: the set is dropped and its page is fetched again
    snapshot();
    add_job(71, 9, page_va(201, 8, 0), 64);
    wait_accepted();
    run_cycles(30);
    reg_write(R_INJECT, 32'h2);
    drain();
    run_cycles(600);
    expect_delta(R_UNCORRECTABLE, 1, "uncorrectable");
    snapshot();
    add_job(71, 9, page_va(201, 8, 100), 64);
    drain();
    expect_delta(R_REQUESTS, 1, "request");
    emu_delay = 50;
    end_test("ECC injection");
  endtask

  // the ways of a set lost to a double error keep their fills in flight, so
  // the set must not hand their tags out again before the fills are back
  task automatic test_error_hold();
    int lost;
    begin_test("double error with a fill in flight");
    for (int k = 0; k < 5; k++)
      map_fresh(10, page_va(210, 40 + k));
    emu_extra[72] = 1000;
    emu_extra[73] = 1000;
    snapshot();
    reg_write(R_INJECT, 32'h2);
    lost = lost_of(72);
    add_prefetch(72, 10, page_va(210, 40) >> 12);
    run_cycles(100);
    for (int k = 1; k < 5; k++)
      add_job(73, 10, page_va(210, 40 + k, 0), 64);
    // a prefetch into the held set takes a table entry and is not reported
    wait_accepted();
    add_prefetch(74, 10, page_va(210, 44) >> 12);
    drain();
    expect_delta(R_UNCORRECTABLE, 1, "uncorrectable");
    expect_delta(R_BYPASS, 4, "bypass");
    expect_tally(T_ENTRY_REQUESTS, 1, "table request");
    if (lost_of(72) - lost != 0 || lost_of(74) != 0)
      fail($sformatf("prefetches reported: %0d of qp 72 and %0d of qp 74, expected none",
                     lost_of(72) - lost, lost_of(74)));
    // the set takes ways again once nothing is outstanding
    snapshot();
    add_job(73, 10, page_va(210, 41, 100), 64);
    drain();
    expect_delta(R_BYPASS, 0, "bypass");
    emu_extra[72] = 0;
    emu_extra[73] = 0;
    end_test("double error with a fill in flight");
  endtask

  // the write of a packet's new way carries a double error, and the sweep
  // then empties the set with the packet's wait list; once the fills asked
  // for before the error are back, the packet is discarded as a wait loss
  task automatic test_lost_ways();
    begin_test("packets on ways lost to a double error");
    emu_delay = 2000;
    for (int k = 0; k < 6; k++)
      map_fresh(16, page_va(80 + k, 70));
    add_prefetch(140, 16, page_va(80, 70) >> 12);
    add_prefetch(140, 16, page_va(81, 70) >> 12);
    run_cycles(3000);
    reg_write(R_INJECT, 32'h2);
    add_job(140, 16, page_va(82, 70, 100), 300, OC_WAIT_LOSS, 0, 0, 1'b1);
    run_cycles(250);
    add_job(140, 16, page_va(83, 70, 0), 500);
    for (int k = 0; k < 4; k++) begin
      run_cycles(100);
      add_job(140, 16, page_va(k < 2 ? 80 + k : 82 + k, 70, 200), 400 + 100 * k);
    end
    drain();
    expect_delta(R_UNCORRECTABLE, 1, "uncorrectable");
    expect_tally(T_WAIT_LOSSES, 1, "wait loss");
    emu_delay = 50;
    end_test("packets on ways lost to a double error");
  endtask

  // a crossing packet loses its first page with the set while its second
  // page waits on a bypass, and a second set is lost before the first
  // epoch's fills are back; every set is then held until no fill is out
  task automatic test_lost_ways_more();
    begin_test("lost ways with a bypass page and a second set");
    emu_delay = 2000;
    for (int k = 0; k < 4; k++)
      map_fresh(17, page_va(101, 80 + k));
    map_fresh(17, page_va(100, 90));
    map_fresh(17, page_va(101, 90));
    map_fresh(17, page_va(102, 91));
    for (int k = 0; k < 4; k++)
      add_prefetch(150, 17, page_va(101, 80 + k) >> 12);
    run_cycles(200);
    bypass_extra = 3000;
    reg_write(R_INJECT, 32'h2);
    add_job(151, 17, page_va(100, 90, 4000), 200, OC_WAIT_LOSS, 0, 0, 1'b1);
    run_cycles(600);
    reg_write(R_INJECT, 32'h2);
    add_job(152, 17, page_va(102, 91, 0), 64, OC_WAIT_LOSS, 0, 0, 1'b1);
    drain();
    bypass_extra = 0;
    expect_delta(R_UNCORRECTABLE, 2, "uncorrectable");
    expect_delta(R_BYPASS, 1, "bypass");
    expect_tally(T_WAIT_LOSSES, 2, "wait loss");
    // the held sets take ways again
    snapshot();
    add_job(152, 17, page_va(102, 91, 64), 64);
    drain();
    expect_delta(R_BYPASS, 0, "bypass");
    emu_delay = 50;
    end_test("lost ways with a bypass page and a second set");
  endtask

  // an injected double error lands on the write of a new way, and the next
  // job to the set follows two cycles behind and takes that word forwarded;
  // it must see the error as a read of the memory would have
  task automatic test_injection_chain();
    begin_test("injection under a two-cycle chain");
    emu_delay = 500;
    map_fresh(18, page_va(45, 100));
    map_fresh(18, page_va(45, 101));
    reg_write(R_INJECT, 32'h2);
    add_job(160, 18, page_va(45, 100, 0), 64, OC_WAIT_LOSS, 0, 0, 1'b1);
    add_job(160, 18, page_va(45, 101, 0), 64);
    drain();
    expect_delta(R_UNCORRECTABLE, 1, "uncorrectable");
    expect_delta(R_BYPASS, 1, "bypass");
    expect_tally(T_WAIT_LOSSES, 1, "wait loss");
    emu_delay = 50;
    end_test("injection under a two-cycle chain");
  endtask

  // a crossing packet whose first lookup reads its set with a double error
  // flips the epoch between its two lookups; its first page goes by bypass
  // and its second takes a way of the new epoch, so it is placed
  task automatic test_error_between_pages();
    begin_test("double error between the lookups of a crossing packet");
    emu_delay = 500;
    map_fresh(19, page_va(46, 110));
    map_fresh(19, page_va(46, 111));
    map_fresh(19, page_va(47, 111));
    reg_write(R_INJECT, 32'h2);
    add_job(161, 19, page_va(46, 110, 0), 64, OC_WAIT_LOSS, 0, 0, 1'b1);
    add_job(161, 19, page_va(46, 111, 4000), 200);
    drain();
    expect_delta(R_UNCORRECTABLE, 1, "uncorrectable");
    expect_delta(R_BYPASS, 1, "bypass");
    expect_tally(T_WAIT_LOSSES, 1, "wait loss");
    emu_delay = 50;
    end_test("double error between the lookups of a crossing packet");
  endtask

  // a second double error while the discard pass of the first runs flips
  // the epoch back; a packet that parks then is behind the pass in the
  // command queue, so the pass never sees its record
  task automatic test_error_during_pass();
    begin_test("double error during the discard pass");
    emu_delay = 1000;
    map_fresh(20, page_va(48, 120));
    map_fresh(20, page_va(49, 120));
    map_fresh(20, page_va(49, 121));
    map_fresh(20, page_va(50, 120));
    // the pass of an earlier test may still be running
    while (dut.round_open || dut.nodes.state != dut.nodes.S_IDLE) @(posedge clk);
    reg_write(R_INJECT, 32'h2);
    add_job(162, 20, page_va(48, 120, 0), 64, OC_WAIT_LOSS, 0, 0, 1'b1);
    while (!dut.round_open) @(posedge clk);
    while (dut.nodes.state != dut.nodes.S_ORPHANS) @(posedge clk);
    reg_write(R_INJECT, 32'h2);
    add_job(162, 20, page_va(49, 120, 0), 64, OC_WAIT_LOSS, 0, 0, 1'b1);
    add_job(162, 20, page_va(49, 121, 0), 64);
    add_job(162, 20, page_va(50, 120, 0), 64);
    wait_accepted();
    if (dut.nodes.state != dut.nodes.S_ORPHANS)
      fail("the pass ended before the second error");
    drain();
    expect_delta(R_UNCORRECTABLE, 2, "uncorrectable");
    expect_tally(T_WAIT_LOSSES, 2, "wait loss");
    emu_delay = 50;
    end_test("double error during the discard pass");
  endtask

  // a core reset ends every translation, so a page moved during the reset
  // is fetched again
  task automatic test_core_reset();
    begin_test("core reset");
    map_fresh(11, page_va(220, 50));
    add_job(74, 11, page_va(220, 50, 0), 64);
    drain();
    map_fresh(11, page_va(220, 50));
    rst_n = 1'b0;
    run_cycles(5);
    rst_n = 1'b1;
    snapshot();
    add_job(74, 11, page_va(220, 50, 64), 64);
    drain();
    expect_delta(R_REQUESTS, 1, "request");
    end_test("core reset");
  endtask

  // long wait lists on four late pages expire while other traffic runs, so
  // that scans stop at their limit and run again after appends
  task automatic test_expiry_load(int jobs);
    begin_test("expiry under load");
    wait_limit = 7'd10;
    pj_ready_percent = 80;
    oc_ready_percent = 60;
    free_ready_percent = 70;
    for (int k = 0; k < 4; k++)
      map_fresh(12, page_va(240 + k, 9));
    for (int k = 0; k < 64; k++)
      map_fresh(13, page_va(k, 10));
    emu_extra[100] = 12 * jobs + 3000;
    for (int k = 0; k < jobs; k++) begin
      if (k % 2 == 0)
        add_job(100, 12, page_va(240 + $urandom % 4, 9, $urandom % 3072), 1 + $urandom % 1024,
                OC_WAIT_LOSS, cycle + 8 * k, $urandom % 3);
      else
        add_job(101, 13, page_va($urandom % 64, 10, $urandom % 4096), 1 + $urandom % 1024,
                EXPECT_PLACED, cycle + 8 * k);
    end
    drain();
    expect_tally(T_WAIT_LOSSES, (jobs + 1) / 2, "wait loss");
    $display("stat expiry: discarded at most %0d us after the limit", max_late);
    emu_extra[100] = 0;
    pj_ready_percent = 100;
    oc_ready_percent = 100;
    free_ready_percent = 100;
    wait_limit = 7'd60;
    end_test("expiry under load");
  endtask

  // one packet every 8 cycles, each on a new page, with 55 us of emulator
  // latency, so that about 340 fills are in flight
  task automatic test_rate(int jobs);
    longint start;
    int before_requests;
    begin_test("rate");
    emu_delay = 2750;
    max_outstanding = 0;
    for (int k = 0; k < jobs; k++)
      map_fresh(10, {4'd1 + 4'(k / 4096), 16'(k * 7 + 3), 12'd0});
    run_cycles(10);
    start = cycle + 10;
    first_accept = -1;
    stall_cycles = 0;
    for (int k = 0; k < jobs; k++)
      add_job(80 + k % 16, 10, {4'd1 + 4'(k / 4096), 16'(k * 7 + 3), 12'd0} | 32'(k % 4094), 2,
              EXPECT_PLACED, start + 8 * k);
    drain();
    $display("stat rate: %0d jobs accepted over %0d cycles, %0d stall cycles, %0d fills in flight at most, %0d bypass",
             jobs, last_accept - first_accept, stall_cycles, max_outstanding, bypass_requests);
    if (last_accept - first_accept > 8 * (jobs - 1) + 8)
      fail("jobs were not taken at one every 8 cycles");
    if (max_outstanding < 330)
      fail($sformatf("only %0d fills in flight", max_outstanding));
    emu_delay = 50;
    end_test("rate");
  endtask

  // mixed traffic on a small page pool, with backpressure and prefetches
  task automatic test_random(int jobs);
    int pages [$];
    begin_test("random mix");
    wait_limit = 7'd70;
    emu_jitter = 600;
    emu_ready_percent = 70;
    pj_ready_percent = 60;
    oc_ready_percent = 70;
    free_ready_percent = 50;
    for (int k = 0; k < 96; k++) begin
      int set, tag;
      set = 220 + k % 8;
      tag = 100 + k / 8;
      pages.push_back(tag * 256 + set);
      if (k % 11 != 5)
        map_fresh(11, page_va(set, tag));
      else
        unmap_page(11, page_va(set, tag));
    end
    for (int k = 0; k < jobs; k++) begin
      int page;
      page = pages[$urandom % pages.size()];
      if (k % 5 == 0)
        add_prefetch(90 + k % 7, 11, page_va(page % 256, page / 256) >> 12);
      add_job(90 + k % 7, 11, page_va(page % 256, page / 256, $urandom % 4096),
              1 + $urandom % 1024, EXPECT_PLACED, 0, $urandom % 5);
      if (k % 200 == 199)
        drain();
    end
    drain();
    emu_jitter = 0;
    emu_ready_percent = 100;
    pj_ready_percent = 100;
    oc_ready_percent = 100;
    free_ready_percent = 100;
    wait_limit = 7'd60;
    end_test("random mix");
  endtask

  initial begin
    int jobs;
    logic [31:0] value;
    if (!$value$plusargs("rate_jobs=%d", jobs))
      jobs = 3000;
    for (int p = 0; p < 576; p++)
      packet_pool.push_back(p);
    for (int q = 0; q < 256; q++) begin
      emu_extra[q] = 0;
      last_due[q] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    run_cycles(10);

    test_hits();
    test_misses();
    test_coalesced();
    test_set_conflict();
    test_prefetch_use();
    test_idle_prefetch_set();
    test_table_pending();
    test_table_freed();
    test_table_full();
    test_prefetch_full_set();
    test_shared_pages(192);
    test_same_set(64);
    test_pages_in_step(jobs / 4);
    test_prefetch_evicted();
    test_faults();
    test_page_crossing();
    test_wait_loss();
    test_ecc();
    test_expiry_load(jobs / 5);
    test_rate(jobs);
    test_random(jobs / 2);
    test_fault_crossing();
    test_error_hold();
    test_lost_ways();
    test_lost_ways_more();
    test_injection_chain();
    test_error_between_pages();
    test_error_during_pass();
    test_core_reset();

    reg_read(R_OUTSTANDING, value);
    if (value != 0)
      fail($sformatf("%0d requests still counted as outstanding", value));
    if (errors != 0 && tests_failed == 0)
      tests_failed = 1;
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
