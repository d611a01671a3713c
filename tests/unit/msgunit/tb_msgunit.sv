`timescale 1ns / 1ps

module tb_msgunit;
  import rrs_pkg::*;
  import rrs_msgunit_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // microsecond counter of the timers
  int          cycle = 0;
  logic [15:0] now_us = '0;
  logic [6:0]  wait_limit = 7'd60;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((cycle + 1) % 50 == 0)
      now_us <= now_us + 16'd1;
  end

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
  psn_t        hq_rsp_psn;
  logic        hq_rsp_known;
  logic        xj_valid, xj_ready = 1'b0;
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
  logic        dreq_valid, dreq_ready = 1'b0;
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
  logic        free_valid, free_ready = 1'b0;
  cell_t       free_pkt;
  logic        cr_valid, cr_ready = 1'b0;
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

  // expected outcome of each packet
  localparam int EXP_PLACED = 0;
  localparam int EXP_DATA   = 1;
  localparam int EXP_FAULT  = 2;
  localparam int EXP_WAIT   = 3;
  localparam int EXP_LENGTH = 4;
  localparam int EXP_ZERO   = 5;

  // knobs
  int  bank_rate  = 100;
  int  xj_rate    = 80;
  int  free_rate  = 80;
  int  cr_rate    = 80;
  int  dreq_rate  = 90;
  int  oc_min     = 20;
  int  oc_max     = 200;
  bit  plant      = 1'b0;
  bit  hold_beats = 1'b0;

  int errors;
  int case_errors;
  int passed, failed;

  function automatic longint pkey(int qp, int psn);
    return (longint'(qp) << 24) | longint'(psn & 24'hffffff);
  endfunction

  function automatic int mkey(int qp, int msn);
    return (qp << 16) | (msn & 16'hffff);
  endfunction

  function automatic bit below(int a, int b);
    int d;
    d = (b - a) & 24'hffffff;
    return d != 0 && d < 24'h800000;
  endfunction

  task automatic fail(string text);
    $display("  error at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // host side: registers, rings, descriptor service

  int q_start_psn [256];
  int q_start_msn [256];
  int q_ring_base [256];
  int q_log2 [256];
  int q_pd [256];
  int q_delay [256];
  int q_base [256];
  int pd_base_of [16];
  int ring_va [int];
  int ring_cap [int];

  bit reg_busy;

  task automatic reg_access(input bit we, input int addr, input int wdata, output int rdata, output bit err);
    int waited;
    // one access at a time, whichever thread asks
    while (reg_busy)
      @(negedge clk);
    reg_busy = 1'b1;
    // driven and sampled on the falling edge, clear of the dut's clock
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = we;
    rb_addr  = 16'(addr);
    rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 1;
    while (!rb_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("register 0x%04x not answered within 16 cycles", addr));
        rdata = 0;
        err = 1;
        reg_busy = 1'b0;
        return;
      end
    end
    rdata = rb_rdata;
    err = rb_err;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(int addr, int wdata);
    int rd;
    bit err;
    reg_access(1'b1, addr, wdata, rd, err);
    if (err)
      fail($sformatf("write of 0x%04x answered with an error", addr));
  endtask

  task automatic reg_read(int addr, output int rd);
    bit err;
    reg_access(1'b0, addr, 0, rd, err);
    if (err)
      fail($sformatf("read of 0x%04x answered with an error", addr));
  endtask

  function automatic int qreg(int qp, int index);
    return 32'h8000 + qp * 32 + index * 4;
  endfunction

  task automatic qp_setup(int qp, int start_psn, int start_msn, int log2, int pd, int delay);
    q_start_psn[qp] = start_psn;
    q_start_msn[qp] = start_msn;
    q_ring_base[qp] = 32'h0100000 + qp * 32'h10000;
    q_log2[qp]      = log2;
    q_pd[qp]        = pd;
    q_delay[qp]     = delay;
    q_base[qp]      = start_psn;
    reg_write(qreg(qp, 1), start_psn);
    reg_write(qreg(qp, 2), start_msn);
    reg_write(qreg(qp, 3), q_ring_base[qp]);
    reg_write(qreg(qp, 4), log2);
    reg_write(qreg(qp, 5), pd);
    reg_write(qreg(qp, 0), 1);
  endtask

  task automatic post(int qp, int msn, int va, int capacity);
    int index;
    index = msn & ((1 << q_log2[qp]) - 1);
    ring_va[mkey(qp, index)]  = va;
    ring_cap[mkey(qp, index)] = capacity;
  endtask

  task automatic producer(int qp, int value);
    reg_write(qreg(qp, 6), value & 16'hffff);
  endtask

  typedef struct {
    int   tag;
    int   qp;
    int   group;
    int   release_at;
  } response_t;

  response_t responses [$];
  response_t current;
  int        beat = -1;
  int        requests;

  always @(posedge clk) begin
    if (dreq_valid && dreq_ready) begin
      response_t r;
      int expect_addr;
      expect_addr = (q_ring_base[dreq_qp] + int'(dreq_group) * 64) & 27'h7ffffff;
      if (int'(dreq_addr) != expect_addr)
        fail($sformatf("qp %0d group %0d requested at 0x%07x, ring gives 0x%07x",
                       dreq_qp, dreq_group, dreq_addr, expect_addr));
      r.tag = int'(dreq_tag);
      r.qp = int'(dreq_qp);
      r.group = int'(dreq_group);
      r.release_at = cycle + q_delay[dreq_qp];
      responses.push_back(r);
      requests++;
    end
    dreq_ready <= ($urandom_range(99) < dreq_rate);

    if (drsp_valid && !drsp_ready && !hold_beats)
      fail("descriptor beat refused");
    if (drsp_valid && !drsp_ready) begin
      // held until taken
    end else if (beat < 0) begin
      int pick;
      pick = -1;
      foreach (responses[i])
        if (responses[i].release_at <= cycle && (pick < 0 || responses[i].release_at < responses[pick].release_at))
          pick = i;
      if (pick >= 0) begin
        current = responses[pick];
        responses.delete(pick);
        beat = 0;
      end
    end
    if (drsp_valid && !drsp_ready) begin
    end else if (beat >= 0) begin
      int index;
      index = current.group * 8 + beat;
      drsp_valid <= 1'b1;
      drsp_tag   <= tag_t'(current.tag);
      drsp_last  <= (beat == 7);
      drsp_data  <= {11'd0, 21'(ring_cap.exists(mkey(current.qp, index)) ? ring_cap[mkey(current.qp, index)] : 0),
                     32'(ring_va.exists(mkey(current.qp, index)) ? ring_va[mkey(current.qp, index)] : 0)};
      beat = (beat == 7) ? -1 : beat + 1;
    end else begin
      drsp_valid <= 1'b0;
    end
  end

  // tracker side: accepted packets and base moves per bank

  typedef struct packed {
    logic is_base;
    pkt_t pkt;
    qp_t  qp;
    psn_t psn;
  } bank_event_t;

  bank_event_t bank_q0 [$], bank_q1 [$], bank_q2 [$], bank_q3 [$];

  task automatic bank_push(int b, bank_event_t e);
    case (b)
      0: bank_q0.push_back(e);
      1: bank_q1.push_back(e);
      2: bank_q2.push_back(e);
      default: bank_q3.push_back(e);
    endcase
  endtask

  function automatic int bank_size(int b);
    case (b)
      0: return bank_q0.size();
      1: return bank_q1.size();
      2: return bank_q2.size();
      default: return bank_q3.size();
    endcase
  endfunction

  function automatic bank_event_t bank_head(int b);
    case (b)
      0: return bank_q0[0];
      1: return bank_q1[0];
      2: return bank_q2[0];
      default: return bank_q3[0];
    endcase
  endfunction

  task automatic bank_pop(int b);
    case (b)
      0: void'(bank_q0.pop_front());
      1: void'(bank_q1.pop_front());
      2: void'(bank_q2.pop_front());
      default: void'(bank_q3.pop_front());
    endcase
  endtask

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bit done;
      done = (acc_valid[b] && acc_ready[b]) || (base_valid[b] && base_ready[b]);
      if (done)
        bank_pop(b);
      if (done || !(acc_valid[b] || base_valid[b])) begin
        if (bank_size(b) > 0 && $urandom_range(99) < bank_rate) begin
          bank_event_t e;
          e = bank_head(b);
          acc_valid[b]  <= !e.is_base;
          base_valid[b] <= e.is_base;
          acc_held[b]   <= e.pkt;
          base_qp[b]    <= e.qp;
          base_psn[b]   <= e.psn;
        end else begin
          acc_valid[b]  <= 1'b0;
          base_valid[b] <= 1'b0;
        end
      end
    end
  end

  bit got [longint];
  bit lost [longint];

  task automatic advance_base(int qp);
    int old;
    old = q_base[qp];
    while (got.exists(pkey(qp, q_base[qp])) || lost.exists(pkey(qp, q_base[qp])))
      q_base[qp] = (q_base[qp] + 1) & 24'hffffff;
    if (q_base[qp] != old) begin
      bank_event_t e;
      e = '0;
      e.is_base = 1'b1;
      e.qp  = qp_t'(qp);
      e.psn = psn_t'(q_base[qp]);
      bank_push(qp % 4, e);
    end
  endtask

  // messages as the reference sees them
  bit m_known [int];
  int m_first [int];
  int m_n [int];
  int m_length [int];
  int m_received [int];
  int m_discarded [int];
  bit m_fault [int];
  bit m_data [int];
  bit m_wait [int];
  bit m_lenerr [int];
  int m_mid [int];
  int m_last_outcome [int];

  function automatic int packets_in(int length);
    return (length == 0) ? 1 : (length + 1023) / 1024;
  endfunction

  function automatic int segment(int length, int index);
    int n;
    n = packets_in(length);
    return (index < n - 1) ? 1024 : length - index * 1024;
  endfunction

  task automatic define_message(int qp, int msn, int first, int length);
    m_first[mkey(qp, msn)]  = first & 24'hffffff;
    m_length[mkey(qp, msn)] = length;
    m_n[mkey(qp, msn)]      = packets_in(length);
  endtask

  // packet numbers
  int   free_numbers [$];
  pkt_t table_of [int];
  int   p_expect [int];
  bit   p_open [int];
  int   open_count;

  task automatic send(int qp, int msn, int index, int expect_outcome);
    int   key, number, first;
    pkt_t p;
    key = mkey(qp, msn);
    while (free_numbers.size() == 0)
      @(posedge clk);
    number = free_numbers.pop_front();
    first  = m_first[key];
    p = '0;
    p.qp     = qp_t'(qp);
    p.psn    = psn_t'(first + index);
    p.msn    = msn_t'(msn);
    p.index  = 10'(index);
    p.length = 21'(m_length[key]);
    p.seglen = 11'(segment(m_length[key], index));
    p.pkt    = cell_t'(number);
    table_of[number] = p;
    p_expect[number] = expect_outcome;
    p_open[number]   = 1'b1;
    open_count++;
    if (!m_known.exists(key)) begin
      m_known[key] = 1'b1;
      m_received[key] = 0;
      m_discarded[key] = 0;
      m_fault[key] = 0;
      m_data[key] = 0;
      m_wait[key] = 0;
      m_lenerr[key] = 0;
    end
    m_received[key]++;
    case (expect_outcome)
      EXP_DATA:   m_data[key] = 1;
      EXP_FAULT:  begin m_fault[key] = 1; m_discarded[key]++; end
      EXP_WAIT:   begin m_wait[key] = 1; m_discarded[key]++; end
      EXP_LENGTH: begin m_lenerr[key] = 1; m_discarded[key]++; end
      default: ;
    endcase
    got[pkey(qp, first + index)] = 1'b1;
    bank_push(qp % 4, '{is_base: 1'b0, pkt: p, qp: qp_t'(qp), psn: p.psn});
    advance_base(qp);
  endtask

  task automatic declare_lost(int qp, int first, int count);
    for (int i = 0; i < count; i++)
      lost[pkey(qp, first + i)] = 1'b1;
    advance_base(qp);
  endtask

  // wait losses of the qps in age_qps must be freed from their wait limit
  // to 12 us after it, counted in whole microseconds from the frame stamp
  bit age_qps [int];
  int taken_us [int];
  int age_low, age_high, age_late, age_early;

  always @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      if (acc_valid[b] && acc_ready[b])
        taken_us[int'(acc_pkt[b].pkt)] = int'(now_us);

  task automatic age_clear();
    age_low = 1 << 30;
    age_high = -1;
    age_late = 0;
    age_early = 0;
  endtask

  task automatic age_check(int number);
    pkt_t p;
    int age;
    p = table_of[number];
    age = int'(now_us) - taken_us[number];
    if (age < age_low) age_low = age;
    if (age > age_high) age_high = age;
    if (age > int'(wait_limit) + 12 || age < int'(wait_limit)) begin
      if (age_late + age_early < 4)
        $display("  qp %0d msn %0d index %0d freed %0d us after its frame", p.qp, p.msn, p.index, age);
      if (age < int'(wait_limit))
        age_early++;
      else
        age_late++;
    end
  endtask

  task automatic age_report();
    if (age_high < 0) begin
      fail("no wait loss of a watched qp freed");
      return;
    end
    $display("  wait losses freed %0d to %0d us after their frames", age_low, age_high);
    if (age_late != 0)
      fail($sformatf("%0d wait losses freed later than the wait limit plus 12 us", age_late));
    if (age_early != 0)
      fail($sformatf("%0d wait losses freed before the wait limit", age_early));
  endtask

  task automatic close_packet(int number, string how);
    if (!p_open.exists(number) || !p_open[number]) begin
      fail($sformatf("packet %0d %s twice or never sent", number, how));
      return;
    end
    if (how == "freed" && p_expect[number] == EXP_WAIT && age_qps.exists(int'(table_of[number].qp)))
      age_check(number);
    p_open[number] = 1'b0;
    open_count--;
    free_numbers.push_back(number);
  endtask

  // packet table reads
  always @(posedge clk) begin
    pt_rsp_valid <= pt_req_valid && pt_req_ready;
    if (pt_req_valid && pt_req_ready)
      pt_rsp_pkt <= table_of.exists(int'(pt_pkt)) ? table_of[int'(pt_pkt)] : '0;
  end

  // translation jobs and their outcomes
  typedef struct {
    int due;
    int mid;
    int code;
    int number;
  } outcome_t;

  outcome_t outcomes [$];
  int       oc_number;

  always @(posedge clk) begin
    if (xj_valid && xj_ready) begin
      int number, key, expect_outcome, code;
      pkt_t p;
      number = int'(xj_pkt);
      if (!table_of.exists(number) || !p_open[number]) begin
        fail($sformatf("job for unknown packet %0d", number));
      end else begin
        p = table_of[number];
        key = mkey(int'(p.qp), int'(p.msn));
        expect_outcome = p_expect[number];
        if (expect_outcome != EXP_PLACED && expect_outcome != EXP_DATA && expect_outcome != EXP_FAULT)
          fail($sformatf("qp %0d msn %0d index %0d sent to translation, expected outcome %0d",
                         p.qp, p.msn, p.index, expect_outcome));
        if (xj_qp != p.qp || xj_len != p.seglen)
          fail($sformatf("job fields wrong for qp %0d msn %0d", p.qp, p.msn));
        if (xj_dir != 27'(pd_base_of[q_pd[p.qp]]))
          fail($sformatf("job directory 0x%07x for qp %0d", xj_dir, p.qp));
        begin
          int index, va;
          index = int'(p.msn) & ((1 << q_log2[p.qp]) - 1);
          va = ring_va[mkey(int'(p.qp), index)] + int'(p.index) * 1024;
          if (xj_va != 32'(va))
            fail($sformatf("job va 0x%08x for qp %0d msn %0d index %0d, expected 0x%08x",
                           xj_va, p.qp, p.msn, p.index, va));
        end
        if (m_mid.exists(key) && m_mid[key] != int'(xj_mid))
          fail($sformatf("qp %0d msn %0d changed record", p.qp, p.msn));
        m_mid[key] = int'(xj_mid);
        code = (expect_outcome == EXP_FAULT) ? 2 : (expect_outcome == EXP_DATA) ? 1 : 0;
        outcomes.push_back('{due: cycle + $urandom_range(oc_max, oc_min), mid: int'(xj_mid),
                             code: code, number: number});
      end
    end
    xj_ready <= ($urandom_range(99) < xj_rate);
  end

  always @(posedge clk) begin
    if (oc_valid && oc_ready) begin
      oc_valid <= 1'b0;
      close_packet(oc_number, "completed");
    end
    if (!oc_valid || oc_ready) begin
      int pick;
      pick = -1;
      foreach (outcomes[i])
        if (outcomes[i].due <= cycle && (pick < 0 || outcomes[i].due < outcomes[pick].due))
          pick = i;
      if (pick >= 0) begin
        oc_valid  <= 1'b1;
        oc_mid    <= mid_t'(outcomes[pick].mid);
        oc_code   <= 3'(outcomes[pick].code);
        oc_number <= outcomes[pick].number;
        outcomes.delete(pick);
      end
    end
  end

  // prefetches seen, by qp and page
  int prefetched [longint];

  always @(posedge clk)
    if (xpf_valid && xpf_ready) begin
      longint key;
      key = (longint'(xpf_qp) << 20) | longint'(xpf_vpn);
      prefetched[key] = prefetched.exists(key) ? prefetched[key] + 1 : 1;
    end

  // discarded packets
  always @(posedge clk) begin
    if (free_valid && free_ready) begin
      int number, expect_outcome;
      pkt_t p;
      number = int'(free_pkt);
      if (table_of.exists(number) && p_open[number]) begin
        p = table_of[number];
        expect_outcome = p_expect[number];
        if (expect_outcome != EXP_WAIT && expect_outcome != EXP_LENGTH && expect_outcome != EXP_ZERO)
          fail($sformatf("qp %0d msn %0d index %0d freed by the unit, expected outcome %0d",
                         p.qp, p.msn, p.index, expect_outcome));
      end
      close_packet(number, "freed");
    end
    free_ready <= ($urandom_range(99) < free_rate);
  end

  // hole queries, answered from the psns declared lost
  typedef struct {
    int qp;
    int first;
    int count;
    int due;
  } query_t;

  query_t queries [$];
  int     hole_queries;

  always @(posedge clk) begin
    if (hq_valid && hq_ready) begin
      queries.push_back('{qp: int'(hq_qp), first: int'(hq_first), count: int'(hq_count), due: cycle + 4});
      hole_queries++;
    end
    hq_rsp_valid <= 1'b0;
    if (queries.size() > 0 && queries[0].due <= cycle) begin
      query_t q;
      int found;
      q = queries.pop_front();
      found = -1;
      for (int i = 0; i < q.count && found < 0; i++)
        if (lost.exists(pkey(q.qp, q.first + i)))
          found = (q.first + i) & 24'hffffff;
      hq_rsp_valid <= 1'b1;
      hq_rsp_known <= (found >= 0);
      hq_rsp_psn   <= psn_t'((found >= 0) ? found : 0);
    end
  end

  // completion records
  logic [127:0] records [int][$];
  int           record_cycle [int];
  int           ring_count;
  int           ring_log2 = 8;
  int           ring_base_addr = 0;

  always @(posedge clk) begin
    if (cr_valid && cr_ready) begin
      int qp, index, msn;
      logic [22:0] expect_addr;
      index = ring_count & ((1 << ring_log2) - 1);
      expect_addr = 23'((ring_base_addr >> 4) + index);
      if (cr_addr != expect_addr)
        fail($sformatf("record %0d at 0x%06x, expected 0x%06x", ring_count, cr_addr, expect_addr));
      if (cr_data[31] != 1'(~(ring_count >> ring_log2) & 1))
        fail($sformatf("record %0d has phase %0d", ring_count, cr_data[31]));
      qp  = int'(cr_data[23:16]);
      msn = int'(cr_data[15:0]);
      records[qp].push_back(cr_data & ~(128'd1 << 31));
      record_cycle[mkey(qp, msn)] = cycle;
      ring_count++;
    end
    cr_ready <= ($urandom_range(99) < cr_rate);
  end

  // reference records of one qp
  function automatic logic [127:0] make_record(int msn, int qp, int status, int length, int missing,
                                               int holes, int discarded);
    return {8'd0, 16'(discarded), 16'(holes), 24'(missing), 8'd0, 24'(length),
            8'(status), 8'(qp), 16'(msn)};
  endfunction

  function automatic void expected_records(int qp, ref logic [127:0] out [$]);
    int due, due_psn;
    due = q_start_msn[qp];
    due_psn = q_start_psn[qp];
    forever begin
      int key;
      key = mkey(qp, due);
      if (m_known.exists(key)) begin
        int first, n, holes, missing, status;
        first = m_first[key];
        n = m_n[key];
        if (!below((first + n - 1) & 24'hffffff, q_base[qp]))
          break;
        holes = n - m_received[key];
        missing = 0;
        for (int i = 0; i < n && holes > 0; i++)
          if (lost.exists(pkey(qp, first + i))) begin
            missing = (first + i) & 24'hffffff;
            break;
          end
        status = 0;
        if (holes > 0)         status |= 2;
        if (m_fault[key])      status |= 4;
        if (m_data[key])       status |= 8;
        if (m_lenerr[key])     status |= 16;
        if (m_wait[key])       status |= 32;
        if (status == 0)       status = 1;
        out.push_back(make_record(due, qp, status, m_length[key], missing, holes, m_discarded[key]));
        due_psn = (first + n) & 24'hffffff;
        due = (due + 1) & 16'hffff;
      end else begin
        int ahead, following;
        ahead = 0;
        for (int k = 1; k < 4096 && ahead == 0; k++)
          if (m_known.exists(mkey(qp, due + k)))
            ahead = k;
        if (ahead == 0)
          break;
        following = m_first[mkey(qp, due + ahead)];
        if (!below(following, q_base[qp]))
          break;
        for (int s = 0; s < ahead; s++) begin
          int holes;
          holes = (ahead == 1) ? ((following - due_psn) & 24'hffffff) : 0;
          if (holes > 65535)
            holes = 65535;
          if (plant && ahead == 1)
            holes = holes + 1;
          out.push_back(make_record((due + s) & 16'hffff, qp, 64 | ((holes != 0) ? 2 : 0), 0,
                                    due_psn, holes, 0));
        end
        due_psn = following;
        due = (due + ahead) & 16'hffff;
      end
    end
  endfunction

  function automatic string show(logic [127:0] r);
    return $sformatf("msn %0d status 0x%02x length %0d missing %0d holes %0d discarded %0d",
                     r[15:0], r[31:24], r[55:32], r[87:64], r[103:88], r[119:104]);
  endfunction

  task automatic check_qp(int qp);
    logic [127:0] want [$];
    expected_records(qp, want);
    if (!records.exists(qp)) begin
      logic [127:0] none [$];
      records[qp] = none;
    end
    if (records[qp].size() != want.size())
      fail($sformatf("qp %0d wrote %0d records, expected %0d", qp, records[qp].size(), want.size()));
    for (int i = 0; i < want.size() && i < records[qp].size(); i++)
      if (records[qp][i] !== want[i])
        fail($sformatf("qp %0d record %0d: %s, expected %s", qp, i, show(records[qp][i]), show(want[i])));
  endtask

  task automatic settle(int qps [$], int limit);
    int expect_total, have, waited;
    waited = 0;
    forever begin
      expect_total = 0;
      have = 0;
      foreach (qps[i]) begin
        logic [127:0] want [$];
        expected_records(qps[i], want);
        expect_total += want.size();
        have += records.exists(qps[i]) ? records[qps[i]].size() : 0;
      end
      if (have >= expect_total && open_count == 0)
        break;
      if (waited >= limit) begin
        fail($sformatf("not settled: %0d of %0d records, %0d packets open", have, expect_total, open_count));
        foreach (qps[i]) begin
          int q;
          q = qps[i];
          $display("  qp %0d: waiting %0d orphans %0d try %0d fetch %0d starved %0d hold %0d hq %0d scan %0d floor %0d",
                   q, dut.waiting[q], dut.orphan_any[q], dut.try_needed[q], dut.fetch_needed[q],
                   dut.starved[q], dut.fetch_hold[q], dut.hq_busy[q], dut.scan_busy[q], dut.floor_wait[q]);
        end
        for (int b = 0; b < BLOCKS; b++)
          $write(" %0d:%0d/%b/%b", b, dut.blocks[b].group, dut.blocks[b].kept, dut.blocks[b].started);
        $display("");
        $display("  tags used %0d, pool free %0d, parked %0d, wait state %s, responses queued %0d",
                 $countones(dut.tag_used), dut.pool_free_entries, dut.parked_now,
                 dut.wait_lists.state.name(), responses.size());
        break;
      end
      repeat (100) @(posedge clk);
      waited += 100;
    end
    repeat (2000) @(posedge clk);
    foreach (qps[i])
      check_qp(qps[i]);
  endtask

  task automatic start_case(string name);
    case_errors = errors;
    $display("case %s", name);
  endtask

  task automatic end_case(string name);
    if (errors == case_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - case_errors);
    end
  endtask

  task automatic wait_us(int us);
    repeat (us * 50) @(posedge clk);
  endtask

  // counters of the message-unit block
  localparam int R_CQ_BASE     = 32'ha000;
  localparam int R_CQ_LOG2     = 32'ha004;
  localparam int R_CQ_COUNT    = 32'ha008;
  localparam int R_CQ_CONSUMER = 32'ha00c;
  localparam int R_CQ_WAITS    = 32'ha010;
  localparam int R_LENGTH      = 32'ha018;
  localparam int R_WAIT        = 32'ha01c;
  localparam int R_RECLAIMS    = 32'ha024;
  localparam int R_POOL_FREE   = 32'ha028;
  localparam int R_CORRECTED   = 32'ha02c;
  localparam int R_UNCORRECTED = 32'ha030;
  localparam int R_INJECT      = 32'ha034;

  task automatic set_pd(int pd, int base);
    pd_base_of[pd] = base;
    reg_write(32'ha100 + pd * 4, base);
  endtask

  // cases

  task automatic case_registers();
    int rd;
    bit err;
    start_case("registers");
    reg_write(qreg(40, 1), 24'h123456);
    reg_write(qreg(40, 2), 16'h789a);
    reg_write(qreg(40, 3), 32'h0234_5640);
    reg_write(qreg(40, 4), 1);
    reg_write(qreg(40, 5), 5);
    reg_read(qreg(40, 1), rd);
    if (rd != 24'h123456) fail($sformatf("start_psn read 0x%x", rd));
    reg_read(qreg(40, 2), rd);
    if (rd != 16'h789a) fail($sformatf("start_msn read 0x%x", rd));
    reg_read(qreg(40, 3), rd);
    if (rd != 32'h0234_5640) fail($sformatf("ring_base read 0x%x", rd));
    reg_read(qreg(40, 4), rd);
    if (rd != 3) fail($sformatf("ring_log2 below 3 read back as %0d", rd));
    reg_read(qreg(40, 5), rd);
    if (rd != 5) fail($sformatf("pd read %0d", rd));
    reg_read(qreg(41, 4), rd);
    if (rd != 3) fail($sformatf("ring_log2 after reset read %0d", rd));
    // writing start_msn also sets producer, so that nothing is posted
    reg_write(qreg(41, 6), 16'h1234);
    reg_write(qreg(41, 2), 16'hbeef);
    reg_read(qreg(41, 6), rd);
    if (rd != 16'hbeef) fail($sformatf("producer read 0x%x after start_msn 0xbeef", rd));
    reg_read(qreg(41, 2), rd);
    if (rd != 16'hbeef) fail($sformatf("start_msn read 0x%x", rd));
    reg_write(qreg(40, 0), 1);
    wait_us(2);
    reg_write(qreg(40, 1), 24'h000111);
    reg_read(qreg(40, 1), rd);
    if (rd != 24'h123456) fail("start_psn written while enabled");
    reg_write(qreg(40, 6), 16'h0042);
    reg_write(qreg(40, 2), 16'h0111);
    reg_read(qreg(40, 6), rd);
    if (rd != 16'h0042) fail($sformatf("producer read 0x%x after a refused start_msn write", rd));
    reg_read(qreg(40, 7), rd);
    if (rd != 24'h123456) fail($sformatf("base after enable read 0x%x", rd));
    reg_read(32'ha400 + 40 * 4, rd);
    if (rd != 16'h789a) fail($sformatf("next_msn after enable read 0x%x", rd));
    reg_access(1'b0, 32'ha0f0, 0, rd, err);
    if (!err) fail("unmapped block register answered without an error");
    reg_access(1'b0, 32'hc000, 0, rd, err);
    if (!err) fail("address outside the unit answered without an error");
    reg_write(qreg(40, 0), 0);
    end_case("registers");
  endtask

  task automatic case_ring_full();
    int rd, qps [$];
    start_case("ring_full");
    reg_write(R_CQ_BASE, 32'h0200000);
    reg_write(R_CQ_LOG2, 2);
    ring_base_addr = 32'h0200000;
    ring_log2 = 2;
    ring_count = 0;
    qp_setup(30, 1000, 0, 4, 1, 100);
    for (int m = 0; m < 6; m++) begin
      post(30, m, 32'h0400000 + m * 4096, 4096);
      define_message(30, m, 1000 + m, 100);
    end
    producer(30, 6);
    wait_us(5);
    for (int m = 0; m < 6; m++)
      send(30, m, 0, EXP_PLACED);
    wait_us(20);
    if (ring_count != 4)
      fail($sformatf("%0d records handed on into a ring of 4", ring_count));
    reg_read(R_CQ_COUNT, rd);
    if (rd != 4) fail($sformatf("cq_count %0d", rd));
    reg_write(R_CQ_CONSUMER, 2);
    wait_us(10);
    if (ring_count != 6)
      fail($sformatf("%0d records after the consumer moved", ring_count));
    reg_read(R_CQ_WAITS, rd);
    if (rd == 0) fail("no completion counted as waiting for ring space");
    qps = '{30};
    settle(qps, 20000);
    reg_write(qreg(30, 0), 0);
    reg_write(R_CQ_CONSUMER, 0);
    reg_write(R_CQ_BASE, 32'h0800000);
    reg_write(R_CQ_LOG2, 20);
    ring_base_addr = 32'h0800000;
    ring_log2 = 20;
    ring_count = 0;
    end_case("ring_full");
  endtask

  task automatic case_in_order();
    int qps [$];
    start_case("in_order");
    qps = '{1, 2, 5};
    foreach (qps[i]) begin
      qp_setup(qps[i], 5000 * (i + 1), 100 * i, 5, 2, 300);
      for (int m = 0; m < 12; m++) begin
        int msn, length;
        msn = 100 * i + m;
        length = 1 + ((m * 1237 + i * 77) % 4000);
        post(qps[i], msn, 32'h1000000 + qps[i] * 32'h100000 + m * 32'h4000 + m * 3, 8192);
        define_message(qps[i], msn, 0, length);
      end
      producer(qps[i], 100 * i + 12);
    end
    foreach (qps[i]) begin
      int psn;
      psn = 5000 * (i + 1);
      for (int m = 0; m < 12; m++) begin
        int key;
        key = mkey(qps[i], 100 * i + m);
        m_first[key] = psn;
        psn += m_n[key];
      end
    end
    // the first packets arrive ahead of their descriptors
    for (int m = 0; m < 12; m++)
      foreach (qps[i]) begin
        int key;
        key = mkey(qps[i], 100 * i + m);
        for (int k = 0; k < m_n[key]; k++) begin
          send(qps[i], 100 * i + m, k, EXP_PLACED);
          repeat (3) @(posedge clk);
        end
      end
    settle(qps, 40000);
    end_case("in_order");
  endtask

  typedef struct {
    int qp;
    int msn;
    int index;
    int outcome;
  } send_t;

  task automatic case_reordered();
    int qps [$];
    send_t plan [$];
    start_case("reordered");
    qps = '{3, 7, 8};
    foreach (qps[i]) begin
      int psn;
      qp_setup(qps[i], 24'hfffff0 - 40 * i, 16'hfff8 + i, 4, 3, 200 + 150 * i);
      psn = 24'hfffff0 - 40 * i;
      for (int m = 0; m < 14; m++) begin
        int msn, length;
        msn = (16'hfff8 + i + m) & 16'hffff;
        length = 1024 * (1 + (m % 5)) - ((m * 97) % 700);
        post(qps[i], msn, 32'h2000000 + qps[i] * 32'h80000 + m * 32'h2000 + 7 * m, 8192);
        define_message(qps[i], msn, psn, length);
        psn += packets_in(length);
        for (int k = 0; k < packets_in(length); k++) begin
          int outcome;
          outcome = EXP_PLACED;
          if (m == 4 && k == 1) outcome = EXP_FAULT;
          if (m == 9 && k == 0) outcome = EXP_DATA;
          plan.push_back('{qp: qps[i], msn: msn, index: k, outcome: outcome});
        end
      end
      producer(qps[i], 16'hfff8 + i + 14);
    end
    plan.shuffle();
    foreach (plan[j]) begin
      send(plan[j].qp, plan[j].msn, plan[j].index, plan[j].outcome);
      repeat ($urandom_range(6, 1)) @(posedge clk);
    end
    settle(qps, 40000);
    end_case("reordered");
  endtask

  // the host keeps its doorbell a fixed number of messages ahead of the
  // traffic, in steps of one descriptor group
  int sent_count;
  int posted_count;

  task automatic host_doorbell(int qp, int total, int ahead);
    while (posted_count < total) begin
      if (sent_count + ahead > posted_count) begin
        posted_count += 8;
        producer(qp, q_start_msn[qp] + posted_count);
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic line_rate_traffic(int qp, int count);
    sent_count = 0;
    for (int m = 0; m < count; m++) begin
      send(qp, q_start_msn[qp] + m, 0, EXP_PLACED);
      sent_count++;
      repeat ((m % 5 < 2) ? 9 : 8) @(posedge clk);
    end
  endtask

  task automatic case_line_rate();
    int qps [$], rd, losses_before, count, lowest_free;
    start_case("line_rate");
    count = 3000;
    qp_setup(9, 77, 0, 12, 4, 2500);
    reg_read(R_WAIT, losses_before);
    for (int m = 0; m < count; m++) begin
      post(9, m, 32'h3000000 + m * 32'h1000, 64);
      define_message(9, m, 77 + m, 2);
    end
    oc_min = 30;
    oc_max = 120;
    xj_rate = 100;
    free_rate = 100;
    sent_count = 0;
    posted_count = 0;
    lowest_free = DESC_POOL;
    fork
      host_doorbell(9, count, 336);
    join_none
    // traffic starts once the first doorbell's descriptors are on chip;
    // every later descriptor still arrives 50 us after its request
    wait_us(55);
    fork
      line_rate_traffic(9, count);
      begin
        while (sent_count < count) begin
          wait_us(20);
          reg_read(R_POOL_FREE, rd);
          if (rd < lowest_free) lowest_free = rd;
        end
      end
    join
    qps = '{9};
    settle(qps, 100000);
    reg_read(R_WAIT, rd);
    if (rd != losses_before)
      fail($sformatf("%0d wait losses at line rate", rd - losses_before));
    $display("  %0d messages, one per 8.4 cycles, descriptors 50 us late; at most %0d pool entries in use",
             count, DESC_POOL - lowest_free);
    xj_rate = 80;
    free_rate = 80;
    oc_min = 20;
    oc_max = 200;
    end_case("line_rate");
  endtask

  task automatic case_reclaim();
    int qps [$], rd, losses_before, reclaims_before, count;
    start_case("pool_reclaim");
    reg_read(R_WAIT, losses_before);
    reg_read(R_RECLAIMS, reclaims_before);
    // an idle qp takes every pool entry
    qp_setup(12, 900, 0, 9, 5, 200);
    for (int m = 0; m < 500; m++) begin
      post(12, m, 32'h4000000 + m * 32'h1000, 4096);
      define_message(12, m, 900 + m, 2);
    end
    producer(12, 500);
    wait_us(20);
    reg_read(R_POOL_FREE, rd);
    if (rd != 0) fail($sformatf("idle qp left %0d pool entries free", rd));
    // a busy qp then runs at line rate with 50 us descriptors
    count = 2000;
    qp_setup(13, 3000, 0, 12, 5, 2500);
    for (int m = 0; m < count; m++) begin
      post(13, m, 32'h5000000 + m * 32'h1000, 64);
      define_message(13, m, 3000 + m, 2);
    end
    xj_rate = 100;
    free_rate = 100;
    oc_min = 30;
    oc_max = 120;
    sent_count = 0;
    posted_count = 0;
    fork
      host_doorbell(13, count, 336);
    join_none
    wait_us(1);
    line_rate_traffic(13, count);
    qps = '{13};
    settle(qps, 100000);
    reg_read(R_WAIT, rd);
    if (rd != losses_before)
      fail($sformatf("%0d wait losses with the pool held by an idle qp", rd - losses_before));
    reg_read(R_RECLAIMS, rd);
    if (rd == reclaims_before)
      fail("no pool entry reclaimed");
    $display("  %0d pool entries reclaimed from the idle qp", rd - reclaims_before);
    // the idle qp wakes up and its reclaimed descriptors are fetched again
    for (int m = 0; m < 450; m++) begin
      send(12, m, 0, EXP_PLACED);
      repeat (9) @(posedge clk);
    end
    qps = '{12, 13};
    settle(qps, 100000);
    xj_rate = 80;
    free_rate = 80;
    oc_min = 20;
    oc_max = 200;
    end_case("pool_reclaim");
  endtask

  task automatic case_late_descriptor();
    int qps [$], late_done, other_done;
    start_case("late_descriptor");
    wait_limit = 7'd30;
    qp_setup(16, 400, 10, 4, 6, 4500);
    qp_setup(17, 600, 20, 4, 6, 300);
    for (int m = 0; m < 3; m++) begin
      post(16, 10 + m, 32'h6000000 + m * 32'h4000, 8192);
      define_message(16, 10 + m, 400 + 5 * m, 3000);
    end
    for (int m = 0; m < 6; m++) begin
      post(17, 20 + m, 32'h6100000 + m * 32'h4000, 8192);
      define_message(17, 20 + m, 600 + 3 * m, 2500);
    end
    producer(16, 13);
    producer(17, 26);
    wait_us(10);
    // message 10 waits 30 us and is lost; the other qp is not held up
    for (int k = 0; k < 3; k++)
      send(16, 10, k, EXP_WAIT);
    for (int m = 0; m < 6; m++)
      for (int k = 0; k < 3; k++)
        send(17, 20 + m, k, EXP_PLACED);
    wait_us(90);
    for (int m = 1; m < 3; m++)
      for (int k = 0; k < 3; k++)
        send(16, 10 + m, k, EXP_PLACED);
    qps = '{16, 17};
    settle(qps, 40000);
    late_done = record_cycle.exists(mkey(16, 10)) ? record_cycle[mkey(16, 10)] : 0;
    other_done = record_cycle.exists(mkey(17, 25)) ? record_cycle[mkey(17, 25)] : 0;
    if (other_done == 0 || late_done == 0 || other_done > late_done)
      fail("completions of one qp waited for the late descriptor of another");
    wait_limit = 7'd60;
    end_case("late_descriptor");
  endtask

  task automatic case_length_error();
    int qps [$], rd, count_before;
    start_case("length_error");
    reg_read(R_LENGTH, count_before);
    qp_setup(20, 7000, 0, 3, 7, 1500);
    post(20, 0, 32'h7000000, 2048);
    post(20, 1, 32'h7010000, 4096);
    define_message(20, 0, 7000, 3000);
    define_message(20, 1, 7003, 1500);
    producer(20, 2);
    wait_us(2);
    // one packet ahead of the descriptor and two after it
    send(20, 0, 0, EXP_LENGTH);
    wait_us(40);
    send(20, 0, 2, EXP_LENGTH);
    send(20, 0, 1, EXP_LENGTH);
    send(20, 1, 0, EXP_PLACED);
    send(20, 1, 1, EXP_PLACED);
    qps = '{20};
    settle(qps, 20000);
    reg_read(R_LENGTH, rd);
    if (rd - count_before != 3) fail($sformatf("%0d length errors counted", rd - count_before));
    end_case("length_error");
  endtask

  task automatic case_zero_length();
    int qps [$];
    start_case("zero_length");
    qp_setup(21, 8000, 5, 3, 7, 1500);
    for (int m = 0; m < 4; m++) begin
      post(21, 5 + m, 32'h7100000 + m * 32'h1000, (m == 2) ? 0 : 4096);
      define_message(21, 5 + m, 8000 + m, (m == 1) ? 1000 : 0);
    end
    producer(21, 9);
    wait_us(2);
    send(21, 5, 0, EXP_ZERO);
    wait_us(40);
    for (int m = 1; m < 4; m++)
      send(21, 5 + m, 0, (m == 1) ? EXP_PLACED : EXP_ZERO);
    qps = '{21};
    settle(qps, 20000);
    end_case("zero_length");
  endtask

  task automatic case_message_lost();
    int qps [$];
    start_case("message_lost");
    qp_setup(24, 24'hfffffa, 0, 4, 8, 200);
    // msn 1 missing alone (3 psns), msns 3 and 4 missing together,
    // msn 6 with one lost psn inside it
    define_message(24, 0, 24'hfffffa, 2048);
    define_message(24, 1, 24'hfffffc, 2100);
    define_message(24, 2, 24'hffffff, 100);
    define_message(24, 3, 0, 1500);
    define_message(24, 4, 2, 10);
    define_message(24, 5, 3, 10);
    define_message(24, 6, 4, 4096);
    define_message(24, 7, 8, 10);
    for (int m = 0; m < 8; m++)
      post(24, m, 32'h7200000 + m * 32'h2000, 8192);
    producer(24, 8);
    wait_us(10);
    send(24, 0, 1, EXP_PLACED);
    send(24, 0, 0, EXP_PLACED);
    send(24, 2, 0, EXP_PLACED);
    wait_us(5);
    declare_lost(24, 24'hfffffc, 3);
    send(24, 5, 0, EXP_PLACED);
    wait_us(5);
    declare_lost(24, 0, 3);
    send(24, 6, 0, EXP_PLACED);
    send(24, 6, 1, EXP_PLACED);
    send(24, 6, 3, EXP_PLACED);
    wait_us(5);
    declare_lost(24, 6, 1);
    send(24, 7, 0, EXP_PLACED);
    qps = '{24};
    settle(qps, 20000);
    if (hole_queries == 0)
      fail("no hole query for the message with a lost psn");
    end_case("message_lost");
  endtask

  // the host rings the doorbell after the packets arrive: the first eight
  // messages take record-only slots, the rest park without a record until
  // their descriptors are fetched
  task automatic case_host_late();
    int qps [$], rd, count_before;
    start_case("host_late");
    qp_setup(32, 20000, 0, 6, 10, 200);
    qp_setup(33, 30000, 0, 6, 10, 200);
    for (int m = 0; m < 24; m++) begin
      post(32, m, 32'h7400000 + m * 32'h1000, 4096);
      post(33, m, 32'h7500000 + m * 32'h1000, 4096);
      define_message(32, m, 20000 + 2 * m, 1500);
      define_message(33, m, 30000 + 2 * m, 1500);
    end
    reg_read(R_WAIT, count_before);
    for (int m = 0; m < 24; m++)
      for (int k = 0; k < 2; k++) begin
        send(32, m, k, EXP_PLACED);
        send(33, m, k, EXP_WAIT);
      end
    // qp 32 is posted within its wait limit, qp 33 well after it
    wait_us(10);
    producer(32, 24);
    wait_us(90);
    producer(33, 24);
    qps = '{32, 33};
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - count_before != 48)
      fail($sformatf("%0d wait losses counted, expected 48", rd - count_before));
    end_case("host_late");
  endtask

  // a doorbell long before the packets, ending inside a group: every group
  // is requested at the write, so all descriptors are on chip in time
  task automatic case_early_doorbell();
    int qps [$], rd, losses_before, requests_before;
    start_case("early_doorbell");
    reg_read(R_WAIT, losses_before);
    requests_before = requests;
    qp_setup(36, 50000, 0, 6, 12, 4000);
    for (int m = 0; m < 21; m++) begin
      post(36, m, 32'h7700000 + m * 32'h1000, 4096);
      define_message(36, m, 50000 + m, 100);
    end
    producer(36, 21);
    wait_us(5);
    if (requests - requests_before != 3)
      fail($sformatf("%0d descriptor requests for a walk over three groups", requests - requests_before));
    wait_us(195);
    for (int m = 0; m < 21; m++)
      send(36, m, 0, EXP_PLACED);
    qps = '{36};
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd != losses_before)
      fail($sformatf("%0d wait losses", rd - losses_before));
    end_case("early_doorbell");
  endtask

  // nothing posted on many qps: each one parks a zero-length packet twice,
  // so the age list wraps within the case, and every packet is discarded
  task automatic case_age_wrap();
    int qps [$], rd, losses_before;
    start_case("age_wrap");
    reg_read(R_WAIT, losses_before);
    for (int q = 60; q < 200; q++) begin
      qp_setup(q, 1000 * q, 0, 3, 13, 100);
      define_message(q, 0, 1000 * q, 0);
      define_message(q, 1, 1000 * q + 1, 0);
      qps.push_back(q);
    end
    wait_us(2);
    for (int round = 0; round < 2; round++) begin
      foreach (qps[i]) begin
        send(qps[i], round, 0, EXP_WAIT);
        repeat (4) @(posedge clk);
      end
      wait_us(80);
      if (open_count != 0)
        fail($sformatf("%0d packets still parked 80 us after round %0d", open_count, round));
    end
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != 2 * qps.size())
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, 2 * qps.size()));
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    end_case("age_wrap");
  endtask

  // a qp whose descriptors never come: packets beyond its eight direct slots
  // park without a record and are still discarded at their wait limit
  task automatic case_no_descriptors();
    int qps [$], rd, losses_before, count;
    start_case("no_descriptors");
    count = 120;
    reg_read(R_WAIT, losses_before);
    qp_setup(37, 60000, 0, 9, 12, 100);
    for (int m = 0; m < count; m++)
      define_message(37, m, 60000 + m, 64);
    wait_us(2);
    for (int m = 0; m < count; m++) begin
      send(37, m, 0, EXP_WAIT);
      repeat (25) @(posedge clk);
    end
    wait_us(80);
    if (open_count != 0)
      fail($sformatf("%0d packets still parked 80 us after the last arrival", open_count));
    qps = '{37};
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count)
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, count));
    end_case("no_descriptors");
  endtask

  // six qps without descriptors at once, so that several floor walks are
  // due together
  task automatic case_orphan_qps();
    int qps [$], rd, losses_before, count;
    start_case("orphan_qps");
    count = 40;
    qps = '{38, 39, 42, 43, 44, 45};
    reg_read(R_WAIT, losses_before);
    foreach (qps[i]) begin
      qp_setup(qps[i], 70000 + 1000 * i, 0, 9, 12, 100);
      for (int m = 0; m < count; m++)
        define_message(qps[i], m, 70000 + 1000 * i + m, 64);
    end
    wait_us(2);
    for (int m = 0; m < count; m++)
      foreach (qps[i]) begin
        send(qps[i], m, 0, EXP_WAIT);
        repeat (4) @(posedge clk);
      end
    wait_us(80);
    if (open_count != 0)
      fail($sformatf("%0d packets still parked 80 us after the last arrival", open_count));
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count * qps.size())
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, count * qps.size()));
    end_case("orphan_qps");
  endtask

  // line rate over four qps in turn, one of them with nothing posted: its
  // packets must leave within 12 us of their wait limit, so that the cells
  // of the others are never short
  int late_max;

  task automatic case_unposted_at_line_rate();
    int qps [$], rd, losses_before, count;
    int sent_at [int];
    start_case("unposted_at_line_rate");
    count = 260;
    wait_limit = 7'd70;
    qps = '{200, 201, 202, 203};
    reg_read(R_WAIT, losses_before);
    foreach (qps[i]) begin
      qp_setup(qps[i], 80000 + 1000 * i, 0, 9, 12, 250);
      for (int m = 0; m < count; m++) begin
        if (i < 3)
          post(qps[i], m, 32'h0800000 + i * 32'h100000 + m * 32'h1000, 64);
        define_message(qps[i], m, 80000 + 1000 * i + m, 2);
      end
    end
    // the host posts eight at a time, sixteen ahead of the traffic
    for (int i = 0; i < 3; i++)
      producer(qps[i], 16);
    wait_us(20);
    oc_min = 1900;
    oc_max = 2100;
    xj_rate = 100;
    free_rate = 100;
    fork
      for (int m = 8; m < count; m += 8) begin
        while (sent_count < m)
          @(posedge clk);
        for (int i = 0; i < 3; i++)
          producer(qps[i], (m + 16 < count) ? m + 16 : count);
      end
    join_none
    sent_count = 0;
    for (int m = 0; m < count; m++) begin
      foreach (qps[i]) begin
        send(qps[i], m, 0, (i < 3) ? EXP_PLACED : EXP_WAIT);
        repeat (((m * 4 + i) % 5 < 2) ? 9 : 8) @(posedge clk);
      end
      sent_count++;
    end
    wait_us(82);
    if (open_count != 0)
      fail($sformatf("%0d packets still open 82 us after the last arrival", open_count));
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count)
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, count));
    wait_limit = 7'd60;
    oc_min = 20;
    oc_max = 200;
    xj_rate = 80;
    free_rate = 80;
    end_case("unposted_at_line_rate");
  endtask

  // as unposted_at_line_rate, but the three busy qps post every message at
  // the start, so their descriptors hold the whole pool. the expired
  // packets of the fourth qp that find no entry must still reach their
  // records as wait losses
  task automatic case_unposted_pool_full();
    int qps [$], rd, losses_before, count;
    start_case("unposted_pool_full");
    count = 260;
    wait_limit = 7'd70;
    qps = '{204, 205, 206, 207};
    reg_read(R_WAIT, losses_before);
    foreach (qps[i]) begin
      qp_setup(qps[i], 85000 + 1000 * i, 0, 9, 12, 250);
      for (int m = 0; m < count + 1; m++) begin
        if (i < 3)
          post(qps[i], m, 32'h0c00000 + i * 32'h100000 + m * 32'h1000, 64);
        define_message(qps[i], m, 85000 + 1000 * i + m, m % 3);
      end
    end
    for (int i = 0; i < 3; i++)
      producer(qps[i], count + 1);
    wait_us(20);
    oc_min = 1900;
    oc_max = 2100;
    xj_rate = 100;
    free_rate = 100;
    for (int m = 0; m < count; m++)
      foreach (qps[i]) begin
        send(qps[i], m, 0, (i == 3) ? EXP_WAIT : (m % 3 == 0) ? EXP_ZERO : EXP_PLACED);
        repeat (((m * 4 + i) % 5 < 2) ? 9 : 8) @(posedge clk);
      end
    wait_us(82);
    if (open_count != 0)
      fail($sformatf("%0d packets still open 82 us after the last arrival", open_count));
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count)
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, count));
    wait_limit = 7'd60;
    oc_min = 20;
    oc_max = 200;
    xj_rate = 80;
    free_rate = 80;
    end_case("unposted_pool_full");
  endtask

  // a short overload and then quiet: the head waits behind eight lost
  // messages while the packets after them park without a record and fill
  // the pool at their wait limit. those that find no pool entry leave a
  // note or park again, every message still reports its packet as a wait
  // loss, and the qp drains
  task automatic case_overload_drain();
    int qps [$], rd, losses_before, free_before, count;
    start_case("overload_drain");
    count = 392;
    reg_read(R_WAIT, losses_before);
    reg_read(R_POOL_FREE, free_before);
    qp_setup(220, 90000, 0, 10, 12, 100);
    for (int m = 0; m < 8 + count; m++)
      define_message(220, m, 90000 + m, 64);
    declare_lost(220, 90000, 8);
    wait_us(2);
    for (int m = 8; m < 8 + count; m++) begin
      send(220, m, 0, EXP_WAIT);
      repeat (20) @(posedge clk);
    end
    wait_us(90);
    if (open_count != 0)
      fail($sformatf("%0d packets still parked 90 us after the last arrival", open_count));
    qps = '{220};
    settle(qps, 40000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count)
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, count));
    reg_read(R_POOL_FREE, rd);
    if (rd != free_before)
      fail($sformatf("%0d pool entries free after the drain, %0d before", rd, free_before));
    if (dut.parked_now != 0)
      fail($sformatf("%0d packets parked after the drain", dut.parked_now));
    reg_write(qreg(220, 0), 0);
    end_case("overload_drain");
  endtask

  // single flips in each memory are corrected, a double flip in a qp word
  // marks that qp
  task automatic case_ecc();
    int qps [$], rd, corrected, uncorrected;
    start_case("ecc");
    reg_read(R_CORRECTED, corrected);
    reg_read(R_UNCORRECTED, uncorrected);
    reg_write(R_INJECT, 32'h10);
    reg_read(R_INJECT, rd);
    if (rd != 32'h10) fail($sformatf("inject reads 0x%x before the write it arms", rd));
    reg_write(qreg(50, 6), 77);
    reg_read(qreg(50, 6), rd);
    if (rd != 77) fail($sformatf("producer read %0d after a corrected flip", rd));
    reg_read(R_INJECT, rd);
    if (rd != 0) fail("inject still armed after the write");
    qp_setup(51, 40000, 0, 5, 11, 150);
    for (int m = 0; m < 12; m++) begin
      post(51, m, 32'h7600000 + m * 32'h1000, 4096);
      define_message(51, m, 40000 + m, 900);
    end
    // the flips land on the first direct and pool fills of the doorbell
    reg_write(R_INJECT, 32'h05);
    producer(51, 12);
    wait_us(5);
    for (int m = 0; m < 12; m++)
      send(51, m, 0, EXP_PLACED);
    qps = '{51};
    settle(qps, 20000);
    reg_read(R_CORRECTED, rd);
    if (rd - corrected < 3) fail($sformatf("%0d single errors corrected, expected 3", rd - corrected));
    reg_write(R_INJECT, 32'h20);
    reg_write(qreg(52, 6), 5);
    reg_read(qreg(52, 6), rd);
    reg_read(R_UNCORRECTED, rd);
    if (rd - uncorrected != 1) fail($sformatf("%0d double errors counted", rd - uncorrected));
    reg_read(32'ha800 + 52 * 4, rd);
    if (rd != 2) fail($sformatf("qp_error of qp 52 reads %0d", rd));
    end_case("ecc");
  endtask

  task automatic case_few_pending();
    int qps [$], done_at, record_at;
    start_case("few_pending");
    cr_rate = 100;
    oc_min = 50;
    oc_max = 50;
    qp_setup(28, 12000, 0, 3, 9, 100);
    post(28, 0, 32'h7300000, 4096);
    define_message(28, 0, 12000, 4096);
    producer(28, 1);
    wait_us(5);
    for (int k = 0; k < 4; k++)
      send(28, 0, k, EXP_PLACED);
    done_at = cycle;
    qps = '{28};
    settle(qps, 20000);
    record_at = record_cycle.exists(mkey(28, 0)) ? record_cycle[mkey(28, 0)] : 0;
    if (record_at == 0 || record_at - done_at > 50 + 100)
      fail($sformatf("a single completion took %0d cycles after its last packet", record_at - done_at));
    cr_rate = 80;
    oc_min = 20;
    oc_max = 200;
    end_case("few_pending");
  endtask

  // four qps at line rate, each doorbell written as the first message of its
  // group is sent, so that every packet waits 20 us for its descriptor and
  // its outcome comes 25 us after its job. With 25 us descriptors the pool
  // is short on some seeds, as in rate_minimum_frames
  int doorbell_qps [$], doorbell_values [$];

  task automatic case_doorbell_at_frame();
    int qps [$], rd, losses_before, count;
    start_case("doorbell_at_frame");
    // the idle qp of pool_reclaim still has descriptors posted, so both of
    // its qps are disabled and fetch nothing more
    reg_write(qreg(12, 0), 0);
    reg_write(qreg(13, 0), 0);
    count = 1200;
    wait_limit = 7'd70;
    qps = '{224, 225, 226, 227};
    reg_read(R_WAIT, losses_before);
    foreach (qps[i]) begin
      qp_setup(qps[i], 100000 + 5000 * i, 0, 12, 6, 1000);
      for (int m = 0; m < count; m++) begin
        post(qps[i], m, 32'h1000000 + i * 32'h800000 + m * 32'h1000 + (m * 37) % 4000, 64);
        define_message(qps[i], m, 100000 + 5000 * i + m, 2);
      end
    end
    oc_min = 1250;
    oc_max = 1300;
    xj_rate = 100;
    free_rate = 100;
    sent_count = 0;
    fork
      while (doorbell_qps.size() > 0 || sent_count < count) begin
        if (doorbell_qps.size() > 0) begin
          int qp, value;
          qp = doorbell_qps.pop_front();
          value = doorbell_values.pop_front();
          producer(qp, value);
        end else begin
          @(posedge clk);
        end
      end
    join_none
    for (int m = 0; m < count; m++) begin
      foreach (qps[i]) begin
        if (m % 8 == 0) begin
          doorbell_qps.push_back(qps[i]);
          doorbell_values.push_back(m + 8);
        end
        send(qps[i], m, 0, EXP_PLACED);
        repeat (((m * 4 + i) % 5 < 2) ? 9 : 8) @(posedge clk);
      end
      sent_count++;
    end
    settle(qps, 100000);
    reg_read(R_WAIT, rd);
    if (rd != losses_before)
      fail($sformatf("%0d wait losses with every packet waiting for its descriptor", rd - losses_before));
    wait_limit = 7'd60;
    oc_min = 20;
    oc_max = 200;
    xj_rate = 80;
    free_rate = 80;
    end_case("doorbell_at_frame");
  endtask

  // sixteen qps with their descriptors on chip while the cache takes no
  // prefetch: first their fills, then a burst of twelve packets each. every
  // msn from 0 to 13 must still be prefetched once the cache takes them
  task automatic case_prefetch_burst();
    int qps [$], missing, sent;
    start_case("prefetch_burst");
    for (int i = 0; i < 12; i++)
      qps.push_back(228 + i);
    foreach (qps[i]) begin
      qp_setup(qps[i], 60000 + 100 * i, 0, 5, 7, 100);
      for (int m = 0; m < 16; m++) begin
        post(qps[i], m, 32'h2000000 + qps[i] * 32'h40000 + m * 32'h1000, 1024);
        define_message(qps[i], m, 60000 + 100 * i + m, 64);
      end
    end

    // the fills of msns 0 and 1 prefetch, more of them than the queue holds
    @(negedge clk);
    xpf_ready = 1'b0;
    hold_beats = 1'b1;
    foreach (qps[i])
      producer(qps[i], 16);
    wait_us(10);
    @(negedge clk);
    xpf_ready = 1'b1;
    wait_us(10);

    @(negedge clk);
    xpf_ready = 1'b0;
    sent = 0;
    for (int m = 0; m < 12; m++)
      foreach (qps[i]) begin
        send(qps[i], m, 0, EXP_PLACED);
        sent++;
      end
    wait_us(10);
    @(negedge clk);
    xpf_ready = 1'b1;
    hold_beats = 1'b0;
    settle(qps, 40000);

    missing = 0;
    foreach (qps[i])
      for (int m = 0; m < 14; m++) begin
        longint key;
        key = (longint'(qps[i]) << 20) | longint'((32'h2000000 + qps[i] * 32'h40000 + m * 32'h1000) >> 12);
        if (!prefetched.exists(key)) begin
          if (missing < 8)
            $display("  qp %0d msn %0d not prefetched", qps[i], m);
          missing++;
        end
      end
    if (missing != 0)
      fail($sformatf("%0d of %0d prefetches missing after %0d packets", missing, qps.size() * 14, sent));
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    end_case("prefetch_burst");
  endtask

  // the translation cache reporting prefetches lost: every prefetch of
  // lose_vpn by lose_qp four cycles after it is taken, and whatever a case
  // adds to the queue
  int          lose_qp = -1;
  logic [19:0] lose_vpn;
  int          report_at [$];
  qp_t         report_qp [$];

  always @(posedge clk) begin
    if (xpf_valid && xpf_ready && int'(xpf_qp) == lose_qp && xpf_vpn == lose_vpn) begin
      report_at.push_back(cycle + 4);
      report_qp.push_back(xpf_qp);
    end
    pf_lost_valid <= 1'b0;
    if (report_at.size() > 0 && report_at[0] <= cycle) begin
      void'(report_at.pop_front());
      pf_lost_valid <= 1'b1;
      pf_lost_qp    <= report_qp.pop_front();
    end
  end

  function automatic int prefetched_of(int qp, logic [31:0] va);
    longint key;
    key = (longint'(qp) << 20) | longint'(va >> 12);
    return prefetched.exists(key) ? prefetched[key] : 0;
  endfunction

  function automatic logic [31:0] crowd_va(int i);
    return 32'h5400000 + i * 32'h10000;
  endfunction

  // qps of the crowd whose msn 0 has been prefetched at least that often
  function automatic int crowd_again(int crowd [$], int times);
    int n;
    n = 0;
    foreach (crowd[i])
      if (prefetched_of(crowd[i], crowd_va(i)) >= times)
        n++;
    return n;
  endfunction

  task automatic at_cycle_of_us(int offset);
    @(posedge clk);
    while (cycle % 50 != offset)
      @(posedge clk);
  endtask

  // a prefetch that the translation cache reports lost is made again for
  // the qp's u and u + 1 after the next microsecond tick, once a microsecond
  // while the cache keeps reporting it, and no more once u has passed its
  // msn. four qps are let out a tick, and twelve reported together are all
  // made again
  task automatic case_prefetch_lost();
    int qps [$], crowd [$], earlier, count, held;
    logic [31:0] va [4];
    start_case("prefetch_lost");
    qp_setup(52, 70000, 0, 5, 3, 100);
    for (int m = 0; m < 4; m++) begin
      va[m] = 32'h5000000 + m * 32'h3000;
      post(52, m, va[m], 1024);
      define_message(52, m, 70000 + m, 64);
    end
    producer(52, 4);
    wait_us(10);
    if (prefetched_of(52, va[0]) != 1 || prefetched_of(52, va[1]) != 1 || prefetched_of(52, va[2]) != 0)
      fail($sformatf("msns 0, 1 and 2 prefetched %0d, %0d and %0d times at their fill, expected 1, 1 and 0",
                     prefetched_of(52, va[0]), prefetched_of(52, va[1]), prefetched_of(52, va[2])));

    at_cycle_of_us(5);
    report_at.push_back(cycle);
    report_qp.push_back(qp_t'(52));
    at_cycle_of_us(45);
    if (prefetched_of(52, va[0]) != 1)
      fail("prefetch made again before the tick that follows the report");
    wait_us(2);
    if (prefetched_of(52, va[0]) != 2 || prefetched_of(52, va[1]) != 2)
      fail($sformatf("msns 0 and 1 prefetched %0d and %0d times after one report, expected 2 and 2",
                     prefetched_of(52, va[0]), prefetched_of(52, va[1])));

    earlier = prefetched_of(52, va[0]);
    lose_vpn = 20'(va[0] >> 12);
    lose_qp  = 52;
    report_at.push_back(cycle);
    report_qp.push_back(qp_t'(52));
    wait_us(20);
    count = prefetched_of(52, va[0]) - earlier;
    $display("  msn 0 prefetched %0d times in 20 us while reported lost", count);
    if (count < 18 || count > 21)
      fail($sformatf("msn 0 prefetched %0d times in 20 us while reported lost, expected one a microsecond", count));

    send(52, 0, 0, EXP_PLACED);
    wait_us(5);
    held = prefetched_of(52, va[0]);
    wait_us(10);
    if (prefetched_of(52, va[0]) != held)
      fail($sformatf("msn 0 prefetched %0d more times after its packet was taken", prefetched_of(52, va[0]) - held));
    if (prefetched_of(52, va[2]) == 0)
      fail("msn 2 not prefetched once u moved to 1");
    lose_qp = -1;

    crowd = '{53, 54, 55, 56, 57, 58, 59, 213, 214, 215, 216, 217};
    foreach (crowd[i]) begin
      qps.push_back(crowd[i]);
      qp_setup(crowd[i], 72000 + 100 * i, 0, 5, 3, 100);
      for (int m = 0; m < 2; m++) begin
        post(crowd[i], m, crowd_va(i) + m * 32'h1000, 1024);
        define_message(crowd[i], m, 72000 + 100 * i + m, 64);
      end
      producer(crowd[i], 2);
    end
    wait_us(10);

    // six reports in one microsecond: four are made after the next tick
    // and two after the one after it
    at_cycle_of_us(10);
    for (int i = 0; i < 6; i++) begin
      report_at.push_back(cycle + 2 * i);
      report_qp.push_back(qp_t'(crowd[i]));
    end
    at_cycle_of_us(45);
    count = crowd_again(crowd, 2);
    at_cycle_of_us(45);
    if (count != 0 || crowd_again(crowd, 2) != 4)
      fail($sformatf("%0d and then %0d of six reported prefetches made again, expected none and then four",
                     count, crowd_again(crowd, 2)));
    wait_us(1);
    if (crowd_again(crowd, 2) != 6)
      fail($sformatf("%0d of six reported prefetches made again after two ticks", crowd_again(crowd, 2)));

    // twelve reports in twelve cycles crowd the queue, and none is lost
    foreach (crowd[i]) begin
      report_at.push_back(cycle + i);
      report_qp.push_back(qp_t'(crowd[i]));
    end
    wait_us(5);
    foreach (crowd[i])
      if (prefetched_of(crowd[i], crowd_va(i)) != (i < 6 ? 3 : 2))
        fail($sformatf("qp %0d msn 0 prefetched %0d times, expected %0d",
                       crowd[i], prefetched_of(crowd[i], crowd_va(i)), i < 6 ? 3 : 2));

    qps.push_back(52);
    settle(qps, 20000);
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    end_case("prefetch_lost");
  endtask

  // pool entries of one qp, counted each cycle while watched. once armed
  // by a fall below the start, every rise is a pool fetch
  int watch_qp = -1;
  int watch_held, watch_start, watch_rises;
  bit watch_armed;

  always @(posedge clk)
    if (watch_qp >= 0) begin
      int held;
      held = 0;
      for (int b = 0; b < BLOCKS; b++)
        if (dut.blocks[b].alloc && dut.blocks[b].owner == qp_t'(watch_qp))
          held += $countones(dut.blocks[b].kept);
      if (watch_armed && held > watch_held)
        watch_rises++;
      if (held < watch_start)
        watch_armed = 1'b1;
      watch_held = held;
    end

  task automatic case_reclaim_once();
    int qps [$], rd, losses_before, reclaims_before, count, held_start;
    start_case("reclaim_once");
    reg_read(R_WAIT, losses_before);

    // an idle qp takes what the pool has free
    qp_setup(46, 20000, 0, 9, 8, 200);
    for (int m = 0; m < 500; m++) begin
      post(46, m, 32'h6000000 + m * 32'h1000, 4096);
      define_message(46, m, 20000 + m, 2);
    end
    producer(46, 500);
    wait_us(30);
    reg_read(R_RECLAIMS, reclaims_before);
    watch_start = -1;
    watch_armed = 1'b0;
    watch_rises = 0;
    watch_qp = 46;
    repeat (2) @(posedge clk);
    held_start = watch_held;
    watch_start = held_start;

    // a busy qp with 50 us descriptors reclaims it, and the idle qp must not
    // fetch into the pool again while it has no packet waiting
    count = 1500;
    qp_setup(47, 40000, 0, 12, 8, 2500);
    for (int m = 0; m < count; m++) begin
      post(47, m, 32'h7000000 + m * 32'h1000, 64);
      define_message(47, m, 40000 + m, 2);
    end
    xj_rate = 100;
    free_rate = 100;
    oc_min = 30;
    oc_max = 120;
    sent_count = 0;
    posted_count = 0;
    fork
      host_doorbell(47, count, 336);
    join_none
    wait_us(1);
    line_rate_traffic(47, count);
    qps = '{47};
    settle(qps, 100000);
    watch_qp = -1;
    reg_read(R_RECLAIMS, rd);
    $display("  idle qp held %0d pool entries, %0d reclaimed, %0d pool fetches after its first reclaim",
             held_start, rd - reclaims_before, watch_rises);
    if (!watch_armed)
      fail("no pool entry of the idle qp reclaimed");
    if (watch_rises != 0)
      fail($sformatf("the idle qp fetched into the pool %0d times after it was reclaimed", watch_rises));

    // its packets then wait, and it fetches into the pool again
    watch_rises = 0;
    watch_armed = 1'b1;
    watch_qp = 46;
    for (int m = 0; m < 500; m++) begin
      send(46, m, 0, EXP_PLACED);
      repeat (9) @(posedge clk);
    end
    qps = '{46, 47};
    settle(qps, 100000);
    watch_qp = -1;
    if (watch_rises == 0)
      fail("the reclaimed qp did not fetch into the pool once its packets waited");
    reg_read(R_WAIT, rd);
    if (rd != losses_before)
      fail($sformatf("%0d wait losses", rd - losses_before));
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    xj_rate = 80;
    free_rate = 80;
    oc_min = 20;
    oc_max = 200;
    end_case("reclaim_once");
  endtask

  function automatic int open_of(int qp);
    int count;
    count = 0;
    foreach (p_open[n])
      if (p_open[n] && table_of[n].qp == qp_t'(qp))
        count++;
    return count;
  endfunction

  // msn 8 arrives on a skewed path behind packets of later groups. qp 240
  // never posts group 2, qp 241 posts it late, and qp 242 posts groups 2
  // and 3 late after a packet of group 3 has parked ahead of group 2
  task automatic case_skewed_park();
    int qps [$], order [$];
    start_case("skewed_park");
    wait_limit = 7'd120;
    qps = '{240, 241, 242};
    foreach (qps[i]) begin
      qp_setup(qps[i], 110000 + 100 * i, 8, 5, 9, 1000);
      for (int m = 8; m < 32; m++) begin
        post(qps[i], m, 32'h3800000 + qps[i] * 32'h10000 + m * 32'h400, 1024);
        define_message(qps[i], m, 110000 + 100 * i + m - 8, 512);
      end
      producer(qps[i], 16);
    end

    order = '{9, 10, 11, 12, 13, 14, 15, 16, 8};
    foreach (order[j]) begin
      send(240, order[j], 0, order[j] == 16 ? EXP_WAIT : EXP_PLACED);
      repeat (8) @(posedge clk);
    end
    order = '{9, 10, 11, 12, 13, 14, 15, 16, 17, 8, 18};
    foreach (order[j]) begin
      send(241, order[j], 0, EXP_PLACED);
      repeat (8) @(posedge clk);
    end
    order = '{9, 10, 11, 12, 13, 14, 15, 24, 16, 8, 17};
    foreach (order[j]) begin
      send(242, order[j], 0, EXP_PLACED);
      repeat (8) @(posedge clk);
    end

    // the fills of group 1 come 20 us after the doorbell
    wait_us(30);
    if (open_of(240) != 1 || open_of(241) != 3 || open_of(242) != 3)
      fail($sformatf("packets open after the fills of group 1: %0d, %0d and %0d, expected 1, 3 and 3",
                     open_of(240), open_of(241), open_of(242)));

    producer(241, 24);
    producer(242, 32);
    for (int m = 18; m < 32; m++) begin
      if (m > 18 && m < 24)
        send(241, m, 0, EXP_PLACED);
      if (m != 24)
        send(242, m, 0, EXP_PLACED);
      repeat (8) @(posedge clk);
    end
    wait_us(30);
    if (open_of(241) != 0 || open_of(242) != 0)
      fail($sformatf("packets open after the fills of groups 2 and 3: %0d and %0d, expected none",
                     open_of(241), open_of(242)));

    settle(qps, 200000);
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    wait_limit = 7'd60;
    end_case("skewed_park");
  endtask

  // this case runs from an initial block of its own, because the block that
  // calls every other case is near the size at which Verilator splits it and
  // then loses the join of a fork
  bit skewed_go, skewed_done;

  initial begin
    wait (skewed_go);
    case_skewed_park();
    skewed_done = 1'b1;
  end

  bit late_go, late_done;

  initial begin
    wait (late_go);
    case_prefetch_burst();
    case_reclaim_once();
    case_prefetch_lost();
    late_done = 1'b1;
  end

  function automatic int open_number(int qp, int msn);
    foreach (p_open[n])
      if (p_open[n] && table_of[n].qp == qp_t'(qp) && table_of[n].msn == msn_t'(msn))
        return n;
    return -1;
  endfunction

  // fails if the record of (qp, msn) is written while its packet is parked,
  // or reports the message lost
  task automatic watch_record(int qp, int msn);
    int number;
    number = open_number(qp, msn);
    if (number < 0) begin
      fail($sformatf("qp %0d msn %0d has no open packet to watch", qp, msn));
      return;
    end
    while (p_open[number]) begin
      @(posedge clk);
      if (record_cycle.exists(mkey(qp, msn))) begin
        fail($sformatf("qp %0d msn %0d record written while its packet waits", qp, msn));
        return;
      end
    end
    repeat (100 * 50) begin
      if (record_cycle.exists(mkey(qp, msn)))
        break;
      @(posedge clk);
    end
    foreach (records[qp][i])
      if (records[qp][i][15:0] == 16'(msn) && records[qp][i][30])
        fail($sformatf("qp %0d msn %0d reported as message lost: %s", qp, msn, show(records[qp][i])));
  endtask

  // design review B1. qp 11 starts at msn 65533, so that 5, 9 and 8 park
  // without a record, 6 and 7 are lost and only 65533 to 4 are ever posted.
  // 8 comes 25 us after the others, so that a search that passes it once 5
  // and 9 are discarded finds it still parked. qps 14 and 15 park a packet
  // without a record between lost messages and a later message that has a
  // record, which a search passing the floor would declare lost with them
  task automatic case_parked_at_floor();
    int qps [$], order [$];
    start_case("parked_at_floor");
    qps = '{11, 14, 15};
    qp_setup(11, 120000, 16'hfffd, 5, 3, 500);
    for (int k = 0; k < 13; k++) begin
      post(11, (16'hfffd + k) & 16'hffff, 32'h3a00000 + k * 32'h1000, 4096);
      define_message(11, (16'hfffd + k) & 16'hffff, 120000 + k, 100);
    end
    foreach (qps[i]) begin
      if (i == 0)
        continue;
      qp_setup(qps[i], 140000 + 10000 * (i - 1), 0, 5, 3, 500);
      for (int m = 0; m < 17; m++) begin
        post(qps[i], m, 32'h3b00000 + qps[i] * 32'h20000 + m * 32'h1000, 4096);
        define_message(qps[i], m, 140000 + 10000 * (i - 1) + m, 100);
      end
      producer(qps[i], 6);
    end
    wait_us(15);

    order = '{16'hfffd, 16'hfffe, 16'hffff, 0, 1, 2, 3, 4, 5, 9};
    foreach (order[j]) begin
      send(11, order[j], 0, (order[j] == 5 || order[j] == 9) ? EXP_WAIT : EXP_PLACED);
      repeat (8) @(posedge clk);
    end
    for (int m = 0; m < 6; m++) begin
      send(14, m, 0, EXP_PLACED);
      send(15, m, 0, EXP_PLACED);
    end
    send(14, 15, 0, EXP_WAIT);
    send(15, 16, 0, EXP_WAIT);

    wait_us(25);
    send(11, 8, 0, EXP_WAIT);
    fork
      watch_record(11, 8);
    join_none
    wait_us(3);
    producer(11, 5);

    wait_us(12);
    send(14, 14, 0, EXP_WAIT);
    send(15, 14, 0, EXP_WAIT);
    fork
      watch_record(14, 14);
      watch_record(15, 14);
    join_none
    wait_us(5);
    declare_lost(11, 120009, 2);

    // the packets of 15 and 16 are discarded by 72 us, 14 not before 100 us
    wait_us(31);
    declare_lost(14, 140006, 8);
    declare_lost(15, 150006, 8);
    declare_lost(15, 150015, 1);

    settle(qps, 200000);
    wait fork;
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    end_case("parked_at_floor");
  endtask

  // design review B3. on qps 18 and 19 msn 9 parks without a record, then
  // group 1 is requested with a 300 us descriptor and msns 8, 10 and 11 park
  // after it. the responses of group 0 come back to back, wake both lists
  // and hand msn 9 back, and it must still be discarded within 12 us of its
  // wait limit
  task automatic case_handed_back_ahead();
    int qps [$], number [2], sent_at [2], freed_at [2], free_before, rd;
    start_case("handed_back_ahead");
    reg_read(R_POOL_FREE, free_before);
    qps = '{18, 19};
    foreach (qps[i]) begin
      qp_setup(qps[i], 160000 + 1000 * i, 0, 5, 3, 1000);
      for (int m = 0; m < 12; m++) begin
        post(qps[i], m, 32'h3c00000 + qps[i] * 32'h20000 + m * 32'h1000, 4096);
        define_message(qps[i], m, 160000 + 1000 * i + m, 100);
      end
    end

    foreach (qps[i]) begin
      send(qps[i], 9, 0, EXP_WAIT);
      number[i] = open_number(qps[i], 9);
      sent_at[i] = cycle;
      freed_at[i] = -1;
    end

    wait_us(25);
    foreach (qps[i])
      producer(qps[i], 8);
    wait_us(1);
    foreach (qps[i]) begin
      q_delay[qps[i]] = 15000;
      producer(qps[i], 12);
    end
    wait_us(3);
    foreach (qps[i]) begin
      send(qps[i], 8, 0, EXP_WAIT);
      send(qps[i], 10, 0, EXP_WAIT);
      send(qps[i], 11, 0, EXP_WAIT);
    end

    wait_us(21);
    foreach (qps[i])
      for (int m = 0; m < 8; m++)
        send(qps[i], m, 0, EXP_PLACED);

    while ((freed_at[0] < 0 || freed_at[1] < 0) && cycle - sent_at[0] < 150 * 50) begin
      @(posedge clk);
      foreach (qps[i])
        if (freed_at[i] < 0 && number[i] >= 0 && !p_open[number[i]])
          freed_at[i] = cycle;
    end
    foreach (qps[i]) begin
      if (freed_at[i] < 0)
        fail($sformatf("qp %0d msn 9 still parked 150 us after its frame", qps[i]));
      else if (freed_at[i] - sent_at[i] > (int'(wait_limit) + 12) * 50)
        fail($sformatf("qp %0d msn 9 discarded %0.2f us after its frame, later than the wait limit plus 12 us",
                       qps[i], real'(freed_at[i] - sent_at[i]) / 50.0));
      else
        $display("  qp %0d msn 9 discarded %0.2f us after its frame", qps[i],
                 real'(freed_at[i] - sent_at[i]) / 50.0);
    end

    settle(qps, 200000);
    while (responses.size() > 0)
      wait_us(10);
    wait_us(10);
    foreach (qps[i]) begin
      check_qp(qps[i]);
      q_delay[qps[i]] = 1000;
      reg_write(qreg(qps[i], 0), 0);
    end
    reg_read(R_POOL_FREE, rd);
    if (rd != free_before)
      fail($sformatf("%0d pool entries free after the late responses, %0d before", rd, free_before));
    end_case("handed_back_ahead");
  endtask

  bit wait_cases_go, wait_cases_done;

  initial begin
    wait (wait_cases_go);
    case_parked_at_floor();
    case_handed_back_ahead();
    wait_cases_done = 1'b1;
  end

  // cycle of the last write of enable 1 per qp, as the unit samples it
  int enabled_at [int];

  always @(posedge clk)
    if (rb_req && rb_we && rb_addr[15:13] == 3'b100 && rb_addr[4:0] == 5'd0 && rb_wdata[0])
      enabled_at[int'(rb_addr[12:5])] = cycle;

  // note window cases. each one fills the pool from an idle qp, so that an
  // expired packet outside the direct slots of its qp finds no record
  // location and must take a note

  task automatic define_run(int qp, int first_msn, int count, int psn, int length, output int after);
    for (int m = 0; m < count; m++) begin
      define_message(qp, (first_msn + m) & 16'hffff, psn, length);
      psn += packets_in(length);
    end
    after = psn;
  endtask

  task automatic fill_pool(int qp, output int free_before);
    int rd, count, psn;
    reg_read(R_POOL_FREE, free_before);
    count = DESC_SLOTS + free_before;
    qp_setup(qp, 24'h400000 + qp * 4096, 0, 10, 14, 100);
    for (int m = 0; m < count; m++)
      post(qp, m, 32'h4000_0000 + qp * 32'h10_0000 + m * 32'h1000, 4096);
    define_run(qp, 0, count, 24'h400000 + qp * 4096, 64, psn);
    producer(qp, count);
    wait_us(20);
    reg_read(R_POOL_FREE, rd);
    if (rd != 0)
      fail($sformatf("%0d pool entries free after qp %0d posted %0d descriptors", rd, qp, count));
  endtask

  // an enable frees every descriptor of the qp, and start_msn leaves
  // nothing posted
  task automatic release_pool(int qp);
    reg_write(qreg(qp, 0), 0);
    reg_write(qreg(qp, 2), q_start_msn[qp]);
    reg_write(qreg(qp, 0), 1);
    wait_us(2);
    reg_write(qreg(qp, 0), 0);
  endtask

  task automatic check_drained(int free_before);
    int rd;
    reg_read(R_POOL_FREE, rd);
    if (rd != free_before)
      fail($sformatf("%0d pool entries free after the drain, %0d before", rd, free_before));
    if (dut.parked_now != 0)
      fail($sformatf("%0d packets parked after the drain", dut.parked_now));
  endtask

  task automatic qp_forget(int qp);
    int keys [$];
    longint psns [$];
    foreach (m_first[key])
      if ((key >> 16) == qp)
        keys.push_back(key);
    foreach (keys[i]) begin
      m_known.delete(keys[i]);
      m_first.delete(keys[i]);
      m_n.delete(keys[i]);
      m_length.delete(keys[i]);
      m_received.delete(keys[i]);
      m_discarded.delete(keys[i]);
      m_fault.delete(keys[i]);
      m_data.delete(keys[i]);
      m_wait.delete(keys[i]);
      m_lenerr.delete(keys[i]);
      m_mid.delete(keys[i]);
    end
    foreach (got[key])
      if ((key >> 24) == longint'(qp))
        psns.push_back(key);
    foreach (lost[key])
      if ((key >> 24) == longint'(qp))
        psns.push_back(key);
    foreach (psns[i]) begin
      got.delete(psns[i]);
      lost.delete(psns[i]);
    end
    records.delete(qp);
  endtask

  function automatic int open_of_msn(int qp, int msn);
    int count;
    count = 0;
    foreach (p_open[n])
      if (p_open[n] && table_of[n].qp == qp_t'(qp) && table_of[n].msn == msn_t'(msn))
        count++;
    return count;
  endfunction

  function automatic int records_of(int qp);
    return records.exists(qp) ? records[qp].size() : 0;
  endfunction

  task automatic wait_records(int qp, int count, int limit_us);
    int waited;
    waited = 0;
    while (records_of(qp) < count && waited < limit_us) begin
      wait_us(1);
      waited++;
    end
    if (records_of(qp) < count)
      fail($sformatf("qp %0d wrote %0d records in %0d us, expected %0d", qp, records_of(qp), limit_us, count));
  endtask

  // the head of qp 243 waits behind eight messages that the tracker has not
  // declared lost yet, and an idle qp holds the pool. every one of 640
  // one-packet messages is then noted when its packet expires, more than
  // the cells could hold, and each packet must still leave at its limit
  task automatic case_many_notes();
    int qps [$], rd, losses_before, free_before, count, psn, peak;
    bit stuck;
    start_case("many_notes");
    count = 640;
    reg_read(R_WAIT, losses_before);
    fill_pool(208, free_before);
    qp_setup(243, 200000, 0, 10, 14, 100);
    define_run(243, 0, 8 + count, 200000, 64, psn);
    age_clear();
    age_qps[243] = 1'b1;
    wait_us(2);

    // a send that finds no cell within the limit plus the sweep gives up
    stuck = 1'b0;
    peak = 0;
    for (int m = 8; m < 8 + count && !stuck; m++) begin
      int waited;
      waited = 0;
      while (free_numbers.size() == 0 && waited < (int'(wait_limit) + 12) * 50) begin
        @(posedge clk);
        waited++;
      end
      if (free_numbers.size() == 0) begin
        fail($sformatf("no cell free for %0d us before msn %0d, %0d packets open", int'(wait_limit) + 12,
                       m, open_of(243)));
        stuck = 1'b1;
      end else begin
        send(243, m, 0, EXP_WAIT);
        if (open_of(243) > peak)
          peak = open_of(243);
        repeat (10) @(posedge clk);
      end
    end
    wait_us(int'(wait_limit) + 14);
    $display("  at most %0d of the qp's packets open at once", peak);
    if (open_of(243) != 0 || dut.parked_now != 0)
      fail($sformatf("%0d packets open and %0d parked at the wait limit plus 14 us after the last frame",
                     open_of(243), dut.parked_now));
    if (records_of(243) != 0)
      fail($sformatf("%0d records written while the head waits", records_of(243)));
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count)
      fail($sformatf("%0d wait losses counted before the head moves, expected %0d", rd - losses_before, count));

    declare_lost(243, 200000, 8);
    qps = '{243};
    settle(qps, 400000);
    age_report();
    reg_read(R_WAIT, rd);
    if (rd - losses_before != count)
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, count));
    release_pool(208);
    check_drained(free_before);
    age_qps.delete(243);
    reg_write(qreg(243, 0), 0);
    end_case("many_notes");
  endtask

  // qps 244 and 245 both expire packets without a record location. 244
  // takes the window first, so the packets of 245 park again with their
  // cells until the notes of 244 are taken in at its completions
  // qps 244 and 251 take the two note windows, and qp 245, whose packets
  // expire 20 us later, waits with its cells until 244 gives its window up
  task automatic case_window_owned();
    int qps [$], rd, losses_before, free_before, count, psn, owner_done, last_freed;
    start_case("window_owned");
    count = 24;
    reg_read(R_WAIT, losses_before);
    fill_pool(209, free_before);
    qp_setup(244, 210000, 0, 10, 14, 100);
    qp_setup(245, 220000, 0, 10, 14, 100);
    qp_setup(251, 290000, 0, 10, 14, 100);
    define_run(244, 0, 8 + count, 210000, 300, psn);
    define_run(245, 0, 8 + count, 220000, 300, psn);
    define_run(251, 0, 8 + count, 290000, 300, psn);
    age_clear();
    age_qps[244] = 1'b1;
    age_qps[251] = 1'b1;
    wait_us(2);

    // 245 expires 20 us after 244 and 251, more than one sweep
    for (int m = 8; m < 8 + count; m++) begin
      send(244, m, 0, EXP_WAIT);
      repeat (5) @(posedge clk);
      send(251, m, 0, EXP_WAIT);
      repeat (5) @(posedge clk);
    end
    wait_us(20);
    for (int m = 8; m < 8 + count; m++) begin
      send(245, m, 0, EXP_WAIT);
      repeat (10) @(posedge clk);
    end
    wait_us(int'(wait_limit) + 14);
    if (open_of(244) != 0 || open_of(251) != 0)
      fail($sformatf("qps 244 and 251 have %0d and %0d packets open at the wait limit plus 14 us",
                     open_of(244), open_of(251)));
    if (open_of(245) != count)
      fail($sformatf("qp 245 freed %0d packets while qps 244 and 251 owned the windows", count - open_of(245)));
    reg_read(R_WAIT, rd);
    if (rd - losses_before != 2 * count)
      fail($sformatf("%0d wait losses counted while qps 244 and 251 own the windows, expected %0d",
                     rd - losses_before, 2 * count));
    wait_us(20);
    if (open_of(245) != count)
      fail($sformatf("qp 245 freed %0d packets while qps 244 and 251 owned the windows", count - open_of(245)));

    // the head of 244 moves and its last note is taken in with its last record
    declare_lost(244, 210000, 8);
    wait_records(244, 8 + count, 200);
    owner_done = record_cycle.exists(mkey(244, 8 + count - 1)) ? record_cycle[mkey(244, 8 + count - 1)] : cycle;
    repeat (100 * 50) begin
      if (open_of(245) == 0)
        break;
      @(posedge clk);
    end
    last_freed = cycle;
    if (open_of(245) != 0)
      fail($sformatf("qp 245 has %0d packets open 100 us after the last record of qp 244", open_of(245)));
    else if (last_freed - owner_done > 12 * 50)
      fail($sformatf("the packets of qp 245 left %0.2f us after the last record of qp 244, over 12 us",
                     real'(last_freed - owner_done) / 50.0));
    else
      $display("  qp 245 packets freed by %0.2f us after the last record of qp 244",
               real'(last_freed - owner_done) / 50.0);
    if (records_of(245) != 0 || records_of(251) != 0)
      fail($sformatf("qps 245 and 251 wrote %0d and %0d records while their heads wait",
                     records_of(245), records_of(251)));

    declare_lost(245, 220000, 8);
    declare_lost(251, 290000, 8);
    qps = '{244, 245, 251};
    settle(qps, 200000);
    age_report();
    reg_read(R_WAIT, rd);
    if (rd - losses_before != 3 * count)
      fail($sformatf("%0d wait losses counted, expected %0d", rd - losses_before, 3 * count));
    release_pool(209);
    check_drained(free_before);
    age_qps.delete(244);
    age_qps.delete(251);
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    end_case("window_owned");
  endtask

  // msn 8 of qp 246 has ten packets and no record location. all ten are
  // noted and freed at their limit, and the record counts them as discarded
  // once the head reaches it
  task automatic case_note_count();
    int qps [$], rd, losses_before, free_before, psn;
    start_case("note_count");
    reg_read(R_WAIT, losses_before);
    fill_pool(210, free_before);
    qp_setup(246, 230000, 0, 10, 14, 100);
    define_run(246, 0, 8, 230000, 100, psn);
    define_message(246, 8, psn, 10 * 1024 - 100);
    define_message(246, 9, psn + 10, 3000);
    wait_us(2);
    for (int k = 0; k < 10; k++) begin
      send(246, 8, k, EXP_WAIT);
      repeat (10) @(posedge clk);
    end
    for (int k = 0; k < 3; k++) begin
      send(246, 9, k, EXP_WAIT);
      repeat (10) @(posedge clk);
    end
    wait_us(int'(wait_limit) + 14);
    if (open_of_msn(246, 8) != 0 || open_of_msn(246, 9) != 0)
      fail($sformatf("%0d packets of msn 8 and %0d of msn 9 open past the limit, expected none",
                     open_of_msn(246, 8), open_of_msn(246, 9)));
    reg_read(R_WAIT, rd);
    if (rd - losses_before != 13)
      fail($sformatf("%0d wait losses counted with ten packets of msn 8 noted, expected 13",
                     rd - losses_before));

    declare_lost(246, 230000, 8);
    qps = '{246};
    settle(qps, 100000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != 13)
      fail($sformatf("%0d wait losses counted, expected 13", rd - losses_before));
    release_pool(210);
    check_drained(free_before);
    reg_write(qreg(246, 0), 0);
    end_case("note_count");
  endtask

  // a noted message gets a record location with its descriptor, and its
  // last packet starts the record and takes the note in. on qp 247 msn 8
  // enters the direct slots while msn 7 waits on a hole; on qp 248 msn 20
  // gets a pool entry once the idle qp frees two blocks
  task automatic case_note_taken_in();
    int qps [$], rd, losses_before, free_before, psn, hole;
    start_case("note_taken_in");
    reg_read(R_WAIT, losses_before);
    fill_pool(211, free_before);

    qp_setup(247, 240000, 0, 10, 14, 100);
    define_run(247, 0, 7, 240000, 100, psn);
    define_message(247, 7, psn, 1500);
    hole = psn + 1;
    define_message(247, 8, psn + 2, 2500);
    for (int m = 0; m < 9; m++)
      post(247, m, 32'h3000_0000 + m * 32'h1000, 4096);
    wait_us(2);
    send(247, 8, 0, EXP_WAIT);
    send(247, 8, 1, EXP_WAIT);
    wait_us(int'(wait_limit) + 14);
    if (open_of(247) != 0)
      fail($sformatf("%0d packets of qp 247 open at the wait limit plus 14 us", open_of(247)));
    producer(247, 9);
    wait_us(5);
    for (int m = 0; m < 8; m++) begin
      send(247, m, 0, EXP_PLACED);
      repeat (10) @(posedge clk);
    end
    wait_records(247, 7, 50);
    wait_us(10);
    send(247, 8, 2, EXP_PLACED);
    wait_us(10);
    if (records_of(247) != 7)
      fail($sformatf("qp 247 wrote %0d records with msn 7 short of a psn", records_of(247)));
    declare_lost(247, hole, 1);
    qps = '{247};
    settle(qps, 40000);

    qp_setup(248, 250000, 0, 10, 14, 100);
    define_run(248, 0, 20, 250000, 100, psn);
    define_message(248, 20, psn, 2500);
    for (int m = 0; m < 21; m++)
      post(248, m, 32'h3100_0000 + m * 32'h1000, 4096);
    wait_us(2);
    send(248, 20, 0, EXP_WAIT);
    send(248, 20, 1, EXP_WAIT);
    wait_us(int'(wait_limit) + 14);
    if (open_of(248) != 0)
      fail($sformatf("%0d packets of qp 248 open at the wait limit plus 14 us", open_of(248)));
    for (int m = 0; m < 24; m++) begin
      send(211, m, 0, EXP_PLACED);
      repeat (10) @(posedge clk);
    end
    wait_records(211, 24, 50);
    wait_us(5);
    reg_read(R_POOL_FREE, rd);
    if (rd != 16)
      fail($sformatf("%0d pool entries free after 16 pool messages of the idle qp completed", rd));
    producer(248, 21);
    wait_us(10);
    send(248, 20, 2, EXP_PLACED);
    wait_us(10);
    declare_lost(248, 250000, 20);
    qps = '{211, 247, 248};
    settle(qps, 40000);

    reg_read(R_WAIT, rd);
    if (rd - losses_before != 4)
      fail($sformatf("%0d wait losses counted, expected 4", rd - losses_before));
    release_pool(211);
    check_drained(free_before);
    reg_write(qreg(247, 0), 0);
    reg_write(qreg(248, 0), 0);
    end_case("note_taken_in");
  endtask

  // qp 249 owns the window with twenty notes when it is started afresh.
  // the expired packets of qp 250 park until the window has been cleared
  // and then take notes of the same msns, while 249 runs those msns again
  // with nothing of either qp's notes in its records
  task automatic case_enable_drops_notes();
    int qps [$], numbers [$], rd, losses_before, free_before, psn, enable_cycle, first_freed, last_freed;
    start_case("enable_drops_notes");
    reg_read(R_WAIT, losses_before);
    fill_pool(212, free_before);
    qp_setup(249, 260000, 0, 10, 14, 100);
    qp_setup(250, 280000, 0, 10, 14, 100);
    qp_setup(252, 300000, 0, 10, 14, 100);
    define_run(249, 0, 28, 260000, 100, psn);
    define_run(250, 0, 28, 280000, 100, psn);
    define_run(252, 0, 28, 300000, 100, psn);
    age_clear();
    age_qps[249] = 1'b1;
    age_qps[252] = 1'b1;
    wait_us(2);

    // 249 and 252 take the two windows, so 250 waits for the one of 249
    for (int m = 8; m < 28; m++) begin
      send(249, m, 0, EXP_WAIT);
      repeat (5) @(posedge clk);
      send(252, m, 0, EXP_WAIT);
      repeat (5) @(posedge clk);
    end
    wait_us(25);
    for (int m = 8; m < 28; m++) begin
      send(250, m, 0, EXP_WAIT);
      numbers.push_back(open_number(250, m));
      repeat (10) @(posedge clk);
    end
    wait_us(int'(wait_limit) + 14);
    if (open_of(249) != 0 || open_of(252) != 0)
      fail($sformatf("qps 249 and 252 have %0d and %0d packets open at the wait limit plus 14 us",
                     open_of(249), open_of(252)));
    if (open_of(250) != 20)
      fail($sformatf("qp 250 freed %0d packets while qps 249 and 252 owned the windows", 20 - open_of(250)));
    if (records_of(249) != 0 || records_of(252) != 0)
      fail($sformatf("qps 249 and 252 wrote %0d and %0d records while their heads wait",
                     records_of(249), records_of(252)));
    age_report();
    age_qps.delete(249);
    age_qps.delete(252);

    // started afresh at the same msns on other psns
    reg_write(qreg(249, 0), 0);
    qp_forget(249);
    qp_setup(249, 270000, 0, 10, 14, 100);
    enable_cycle = enabled_at[249];
    define_run(249, 0, 28, 270000, 100, psn);
    for (int m = 0; m < 28; m++)
      post(249, m, 32'h3200_0000 + m * 32'h1000, 4096);
    producer(249, 8);
    wait_us(5);
    for (int m = 0; m < 8; m++) begin
      send(249, m, 0, EXP_PLACED);
      repeat (10) @(posedge clk);
    end

    first_freed = -1;
    repeat (100 * 50) begin
      int still_open;
      still_open = 0;
      foreach (numbers[i])
        if (p_open[numbers[i]])
          still_open++;
      if (still_open < numbers.size() && first_freed < 0)
        first_freed = cycle;
      if (still_open == 0)
        break;
      @(posedge clk);
    end
    last_freed = cycle;
    if (first_freed < 0 || open_of(250) != 0)
      fail($sformatf("qp 250 has %0d packets open 100 us after the enable of qp 249", open_of(250)));
    else begin
      $display("  qp 250 packets freed %0d to %0d cycles after the enable of qp 249", first_freed - enable_cycle,
               last_freed - enable_cycle);
      if (first_freed - enable_cycle < 1024)
        fail($sformatf("qp 250 took a note %0d cycles after the enable, before the window was cleared",
                       first_freed - enable_cycle));
      if (last_freed - enable_cycle > 1024 + 12 * 50)
        fail("qp 250 packets left more than 12 us after the window was cleared");
    end

    // msns 8 to 27 of 249 start their records while 250 holds notes of them
    for (int step = 1; step < 4; step++) begin
      int last;
      last = (step == 3) ? 28 : 8 * step + 8;
      wait_records(249, 8 * step, 50);
      producer(249, last);
      wait_us(5);
      for (int m = 8 * step; m < last; m++) begin
        send(249, m, 0, EXP_PLACED);
        repeat (10) @(posedge clk);
      end
    end
    wait_records(249, 28, 50);
    if (records_of(250) != 0)
      fail($sformatf("qp 250 wrote %0d records while its head waits", records_of(250)));
    declare_lost(250, 280000, 8);
    declare_lost(252, 300000, 8);
    qps = '{249, 250, 252};
    settle(qps, 100000);
    reg_read(R_WAIT, rd);
    if (rd - losses_before != 60)
      fail($sformatf("%0d wait losses counted, expected 60", rd - losses_before));
    release_pool(212);
    check_drained(free_before);
    foreach (qps[i])
      reg_write(qreg(qps[i], 0), 0);
    end_case("enable_drops_notes");
  endtask

  // +only=name runs that note case alone after reset
  string only_case = "";
  bit note_cases_go, note_cases_done;

  initial begin
    wait (note_cases_go);
    if (only_case == "" || only_case == "many_notes") case_many_notes();
    if (only_case == "" || only_case == "window_owned") case_window_owned();
    if (only_case == "" || only_case == "note_count") case_note_count();
    if (only_case == "" || only_case == "note_taken_in") case_note_taken_in();
    if (only_case == "" || only_case == "enable_drops_notes") case_enable_drops_notes();
    note_cases_done = 1'b1;
  end

  // +debug lists every operation the unit executes
  bit debug;
  always @(posedge clk)
    if (debug && dut.x_valid)
      $display("%0d x %s qp %0d msn %0d aux %0d pkt %0d", cycle, dut.x_op.kind.name(), dut.x_op.qp,
               dut.x_op.msn, dut.x_op.aux, dut.x_op.pkt.pkt);

  initial begin
    debug = $test$plusargs("debug");
    if ($test$plusargs("plant"))
      plant = 1'b1;
    for (int n = 0; n < CELLS; n++)
      free_numbers.push_back(n);
    for (int d = 0; d < 16; d++)
      pd_base_of[d] = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    for (int d = 0; d < 16; d++)
      set_pd(d, (32'h0040000 + d * 32'h4000) & 32'h7ffc000);

    if ($value$plusargs("only=%s", only_case)) begin
      // the ring that ring_full leaves, so that no record waits for space
      reg_write(R_CQ_BASE, 32'h0800000);
      reg_write(R_CQ_LOG2, 20);
      ring_base_addr = 32'h0800000;
      ring_log2 = 20;
      note_cases_go = 1'b1;
      wait (note_cases_done);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    case_registers();
    case_ring_full();
    case_in_order();
    case_reordered();
    case_zero_length();
    case_length_error();
    case_message_lost();
    case_few_pending();
    case_late_descriptor();
    skewed_go = 1'b1;
    wait (skewed_done);
    case_host_late();
    case_early_doorbell();
    case_no_descriptors();
    case_orphan_qps();
    case_unposted_at_line_rate();
    case_unposted_pool_full();
    case_age_wrap();
    case_overload_drain();
    case_ecc();
    case_line_rate();
    case_reclaim();
    case_doorbell_at_frame();
    late_go = 1'b1;
    wait (late_done);
    wait_cases_go = 1'b1;
    wait (wait_cases_done);
    note_cases_go = 1'b1;
    wait (note_cases_done);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(20ns * 3_000_000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
