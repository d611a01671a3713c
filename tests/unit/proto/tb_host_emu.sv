`timescale 1ns / 1ps

module tb_host_emu;

  // latest response after its deadline, in core cycles: the reads cross to
  // clk_tx and back. Tasks drive and sample at the falling edge, so that they
  // never race the flops at the rising one
  parameter int LATE_BOUND = 250;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // clocks and resets
  logic clk = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic tx_hold = 1'b0;
  logic rst_tx_n;
  logic [1:0] tx_release;

  always #10 clk = ~clk;
  always #4 clk_tx = ~clk_tx;

  initial begin
    #1;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
  end

  // the reset controller asserts and releases rst_tx_n through two clk_tx
  // flops, and after a request the clk_core sides stop until they see it
  // released
  logic [1:0] tx_seen;
  logic       tx_after, tx_stop;

  always @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n)
      tx_release <= '0;
    else
      tx_release <= {tx_release[0], !tx_hold};
  end
  assign rst_tx_n = tx_release[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_seen  <= '1;
      tx_after <= 1'b0;
    end else begin
      tx_seen  <= {tx_seen[0], !rst_tx_n};
      tx_after <= (tx_hold || tx_after) && tx_seen[1];
    end
  end
  assign tx_stop = tx_hold || tx_after;

  longint cycle = 0;
  longint dut_zero = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut_zero < 0) dut_zero = cycle;
  end

  // dut
  logic        dreq_valid, dreq_ready, drsp_valid, drsp_ready, drsp_last;
  logic [7:0]  dreq_qp;
  logic [11:0] dreq_group;
  logic [26:0] dreq_addr;
  logic [5:0]  dreq_tag, drsp_tag;
  logic [63:0] drsp_data;
  logic        xreq_valid, xreq_ready, xrsp_valid, xrsp_ready, xrsp_fault, xrsp_large;
  logic [11:0] xreq_tag, xrsp_tag;
  logic [7:0]  xreq_qp;
  logic [26:0] xreq_dir;
  logic [19:0] xreq_vpn;
  logic        drv_valid, early_valid = 1'b0;
  logic [11:0] drv_tag, early_tag;
  logic [7:0]  drv_qp, early_qp;
  logic [26:0] drv_dir, early_dir;
  logic [19:0] drv_vpn, early_vpn;

  assign xreq_valid = early_valid || drv_valid;
  assign xreq_tag   = early_valid ? early_tag : drv_tag;
  assign xreq_qp    = early_valid ? early_qp  : drv_qp;
  assign xreq_dir   = early_valid ? early_dir : drv_dir;
  assign xreq_vpn   = early_valid ? early_vpn : drv_vpn;
  logic [14:0] xrsp_ppn;
  logic        hw_valid, hw_ready, hw_last, hw_ack, sdram_replay;
  logic [22:0] hw_addr;
  logic [127:0] hw_data;
  logic [15:0] hw_mask;
  logic        rb_req, rb_we, rb_abort, rb_ack, rb_err;
  logic [14:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic        hb_valid, hb_ready, hd_valid, hd_ready;
  logic [26:3] hb_addr;
  logic [16:0] hb_count;
  logic [63:0] hd_data;
  logic [4:0]  hd_space;

  logic [1:0]       sd_req_valid, sd_req_ready, sd_req_write, sd_wr_ack, sd_rd_valid;
  logic [1:0][26:6] sd_req_addr;
  logic [1:0][7:0]  sd_req_beats, sd_req_wmask;
  logic [1:0][63:0] sd_req_wdata;
  logic [63:0]      sd_rd_data;
  logic [2:0]       sd_rd_beat;
  logic             sd_rd_last, sd_ready;

  rrs_host_emu dut (
    .clk(clk), .rst_n(rst_n), .core_rst_n(core_rst_n), .tx_hold(tx_stop),
    .dreq_valid(dreq_valid), .dreq_ready(dreq_ready), .dreq_qp(dreq_qp), .dreq_group(dreq_group),
    .dreq_addr(dreq_addr), .dreq_tag(dreq_tag),
    .drsp_valid(drsp_valid), .drsp_ready(drsp_ready), .drsp_data(drsp_data), .drsp_last(drsp_last),
    .drsp_tag(drsp_tag),
    .xreq_valid(xreq_valid), .xreq_ready(xreq_ready), .xreq_tag(xreq_tag), .xreq_qp(xreq_qp),
    .xreq_dir(xreq_dir), .xreq_vpn(xreq_vpn),
    .xrsp_valid(xrsp_valid), .xrsp_ready(xrsp_ready), .xrsp_tag(xrsp_tag), .xrsp_fault(xrsp_fault),
    .xrsp_large(xrsp_large), .xrsp_ppn(xrsp_ppn),
    .hw_valid(hw_valid), .hw_ready(hw_ready), .hw_addr(hw_addr), .hw_data(hw_data), .hw_mask(hw_mask),
    .hw_last(hw_last), .hw_ack(hw_ack), .sdram_replay(sdram_replay),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata), .rb_abort(rb_abort),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
    .hb_valid(hb_valid), .hb_ready(hb_ready), .hb_addr(hb_addr), .hb_count(hb_count),
    .hd_valid(hd_valid), .hd_ready(hd_ready), .hd_data(hd_data), .hd_space(hd_space),
    .clk_tx(clk_tx), .rst_tx_n(rst_tx_n), .sdram_ready(sd_ready),
    .sd_req_valid(sd_req_valid), .sd_req_ready(sd_req_ready), .sd_req_write(sd_req_write),
    .sd_req_addr(sd_req_addr), .sd_req_beats(sd_req_beats), .sd_req_wdata(sd_req_wdata),
    .sd_req_wmask(sd_req_wmask), .sd_rd_valid(sd_rd_valid[1]), .sd_rd_data(sd_rd_data),
    .sd_wr_ack(sd_wr_ack)
  );

  sdram_client_model #(.CLIENTS(2)) sdram (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .req_valid(sd_req_valid), .req_ready(sd_req_ready), .req_write(sd_req_write),
    .req_addr(sd_req_addr), .req_beats(sd_req_beats), .req_wdata(sd_req_wdata), .req_wmask(sd_req_wmask),
    .rd_valid(sd_rd_valid), .rd_data(sd_rd_data), .rd_beat(sd_rd_beat), .rd_last(sd_rd_last),
    .wr_ack(sd_wr_ack), .ready(sd_ready)
  );

  always @(posedge clk_tx)
    if (sd_rd_valid[0])
      check(0, "read data returned to the host-write client");

  // shadow of the delay registers, for the deadlines
  int desc_delay = 0;
  int xlat_delay = 0;
  int desc_extra [256];
  int xlat_extra [256];

  // requests as the core makes them
  typedef struct {
    bit          xlat;
    int          qp;
    logic [26:0] addr;
    logic [19:0] vpn;
    int          tag;
    longint      accept;
    longint      deadline;
    longint      done;
    int          order;
    bit          answered;
  } req_t;

  req_t   reqs [$];
  int     waiting_x [$];
  int     waiting_d [$];
  int     open_x [int];
  int     open_d [int];
  bit     desc_tag_used [64];
  int     accepted = 0;
  int     answered = 0;
  int     order_count = 0;
  longint latest = 0;

  // translations released with their directory entry already held
  int dir_hits = 0;
  always @(posedge clk)
    if (dut.rq_pop && dut.rq_head[45] && dut.dir_known) dir_hits++;
  int     worst_late = 0;
  bit     check_timing = 1;
  int     late_bound = LATE_BOUND;
  int     ready_wait_x = 0, ready_wait_d = 0;
  int     ready_wait_worst = 0;
  bit     core_ready_random = 0;

  function automatic int new_request(input bit xlat, input int qp, input logic [26:0] addr,
                                     input logic [19:0] vpn);
    req_t r;
    r.xlat = xlat;
    r.qp = qp;
    r.addr = addr;
    r.vpn = vpn;
    r.tag = -1;
    r.answered = 0;
    reqs.push_back(r);
    if (xlat) waiting_x.push_back(reqs.size() - 1);
    else      waiting_d.push_back(reqs.size() - 1);
    return reqs.size() - 1;
  endfunction

  // reference walk over the memory model
  function automatic void walk(input logic [26:0] dir, input logic [19:0] vpn,
                               output bit fault, output bit big, output logic [14:0] ppn);
    logic [63:0] d, t;
    fault = 0;
    big = 0;
    ppn = '0;
    d = sdram.peek({dir[26:14], vpn[19:9], 3'b000});
    if (!d[0]) fault = 1;
    else if (d[1]) begin
      big = 1;
      if (d[20:12] != 0 || d[31:27] != 0) fault = 1;
      else ppn = {d[26:21], vpn[8:0]};
    end else if (d[31:27] != 0) fault = 1;
    else begin
      t = sdram.peek({d[26:12], vpn[8:0], 3'b000});
      if (!t[0] || t[31:27] != 0) fault = 1;
      else ppn = t[26:12];
    end
  endfunction

  // request driver
  logic present_x, present_d;
  int   head_x, head_d;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      dreq_valid <= 1'b0;
      drv_valid  <= 1'b0;
    end else begin
      if (drv_valid && !early_valid && xreq_ready) begin
        reqs[head_x].accept = cycle;
        reqs[head_x].deadline = cycle + xlat_delay + xlat_extra[reqs[head_x].qp];
        open_x[reqs[head_x].tag] = head_x;
        foreach (waiting_x[i])
          if (waiting_x[i] == head_x) begin waiting_x.delete(i); break; end
        accepted++;
      end else if (drv_valid) begin
        ready_wait_x++;
        if (ready_wait_x > ready_wait_worst) ready_wait_worst = ready_wait_x;
      end
      if (drv_valid && !early_valid && xreq_ready) ready_wait_x = 0;
      if (dreq_valid && dreq_ready) begin
        reqs[head_d].accept = cycle;
        reqs[head_d].deadline = cycle + desc_delay + desc_extra[reqs[head_d].qp];
        open_d[reqs[head_d].tag] = head_d;
        foreach (waiting_d[i])
          if (waiting_d[i] == head_d) begin waiting_d.delete(i); break; end
        accepted++;
        ready_wait_d = 0;
      end else if (dreq_valid) begin
        ready_wait_d++;
        if (ready_wait_d > ready_wait_worst) ready_wait_worst = ready_wait_d;
      end

      drv_valid <= 1'b0;
      if (drv_valid && (early_valid || !xreq_ready))
        drv_valid <= 1'b1;
      else if (waiting_x.size() != 0) begin
        int id;
        id = waiting_x[0];
        if (reqs[id].tag < 0 || reqs[id].answered) reqs[id].tag = id % 4094;
        head_x    = id;
        drv_valid <= 1'b1;
        drv_qp    <= 8'(reqs[id].qp);
        drv_dir   <= reqs[id].addr;
        drv_vpn   <= reqs[id].vpn;
        drv_tag   <= 12'(reqs[id].tag);
      end

      dreq_valid <= 1'b0;
      if (dreq_valid && !dreq_ready)
        dreq_valid <= 1'b1;
      else if (waiting_d.size() != 0) begin
        int id, free_tag;
        id = waiting_d[0];
        free_tag = reqs[id].tag;
        if (free_tag < 0)
          for (int t = 0; t < 64; t++)
            if (!desc_tag_used[t] && free_tag < 0) free_tag = t;
        if (free_tag >= 0) begin
          desc_tag_used[free_tag] = 1;
          reqs[id].tag = free_tag;
          head_d     = id;
          dreq_valid <= 1'b1;
          dreq_qp    <= 8'(reqs[id].qp);
          dreq_addr  <= reqs[id].addr;
          dreq_group <= reqs[id].addr[17:6];
          dreq_tag   <= 6'(free_tag);
        end
      end
    end
  end

  // present one translation request in the current cycle and say if it was taken
  task automatic present_now(input int qp, input logic [26:0] dir, input logic [19:0] vpn,
                             input int tag, output bit taken);
    req_t r;
    early_valid = 1'b1;
    early_tag   = 12'(tag);
    early_qp    = 8'(qp);
    early_dir   = dir;
    early_vpn   = vpn;
    #1;
    taken = xreq_ready;
    if (taken) begin
      r.xlat = 1; r.qp = qp; r.addr = dir; r.vpn = vpn; r.tag = tag; r.answered = 0;
      r.accept = cycle; r.deadline = cycle + xlat_delay + xlat_extra[qp];
      reqs.push_back(r);
      open_x[tag] = reqs.size() - 1;
      accepted++;
    end
    @(negedge clk);
    early_valid = 1'b0;
  endtask

  // response monitor
  logic [63:0] desc_beats [64][8];
  int          desc_count [64];

  task automatic finish_request(input int id);
    int late;
    reqs[id].done = cycle;
    reqs[id].answered = 1;
    reqs[id].order = order_count++;
    answered++;
    late = int'(cycle - reqs[id].deadline);
    if (late > worst_late) worst_late = late;
    if (check_timing)
      check(late >= 1 && late <= late_bound,
            $sformatf("request %0d (qp %0d, %s) answered %0d cycles after its deadline",
                      id, reqs[id].qp, reqs[id].xlat ? "translation" : "descriptor", late));
  endtask

  assign drsp_ready = core_rst_n && (!core_ready_random || ($urandom_range(3) != 0));
  assign xrsp_ready = core_rst_n && (!core_ready_random || ($urandom_range(3) != 0));

  always @(posedge clk) begin
    if (!core_rst_n) begin
      if (drsp_valid || xrsp_valid)
        check(0, "response while the core is in reset");
    end else begin
      if (xrsp_valid && xrsp_ready) begin
        if (!open_x.exists(int'(xrsp_tag)))
          check(0, $sformatf("translation response with unknown tag %0d", xrsp_tag));
        else begin
          int id;
          bit fault, big;
          logic [14:0] ppn;
          id = open_x[int'(xrsp_tag)];
          open_x.delete(int'(xrsp_tag));
          walk(reqs[id].addr, reqs[id].vpn, fault, big, ppn);
          check(xrsp_fault == fault && xrsp_large == big && xrsp_ppn == ppn,
                $sformatf("walk of vpn 0x%05x in 0x%07x: fault %0d large %0d ppn 0x%04x, want %0d %0d 0x%04x",
                          reqs[id].vpn, reqs[id].addr, xrsp_fault, xrsp_large, xrsp_ppn, fault, big, ppn));
          finish_request(id);
        end
      end
      if (drsp_valid && drsp_ready) begin
        int t;
        t = int'(drsp_tag);
        if (!open_d.exists(t))
          check(0, $sformatf("descriptor response with unknown tag %0d", t));
        else begin
          desc_beats[t][desc_count[t]] = drsp_data;
          desc_count[t]++;
          if (drsp_last != (desc_count[t] == 8))
            check(0, "drsp_last not on the eighth beat");
          if (desc_count[t] == 8) begin
            int id;
            bit same;
            id = open_d[t];
            open_d.delete(t);
            same = 1;
            for (int b = 0; b < 8; b++)
              if (desc_beats[t][b] != sdram.peek({reqs[id].addr[26:6], 3'(b), 3'b000})) same = 0;
            check(same, $sformatf("descriptor group at 0x%07x", reqs[id].addr));
            desc_count[t] = 0;
            desc_tag_used[t] = 0;
            finish_request(id);
          end
        end
      end
    end
  end

  // host writes as the core makes them
  typedef struct {
    logic [26:6]  block;
    int           first;
    int           beats;
    logic [127:0] data [4];
    logic [15:0]  mask [4];
  } burst_t;

  burst_t bursts [$];
  int     burst_wait [$];
  int     burst_open [$];
  int     burst_beat = 0;
  int     acks = 0;
  logic [63:0] shadow [logic [23:0]];

  function automatic void new_burst(input logic [26:6] block, input int first, input int beats);
    burst_t b;
    b.block = block;
    b.first = first;
    b.beats = beats;
    for (int i = 0; i < 4; i++) begin
      b.data[i] = {$urandom, $urandom, $urandom, $urandom};
      b.mask[i] = ($urandom_range(3) == 0) ? 16'($urandom) : 16'hFFFF;
    end
    bursts.push_back(b);
    burst_wait.push_back(bursts.size() - 1);
  endfunction

  // the whole effect of a burst, kept once the dut has taken its last beat
  function automatic void apply_burst(input int id);
    for (int i = 0; i < bursts[id].beats; i++)
      for (int h = 0; h < 2; h++) begin
        logic [23:0] key;
        logic [63:0] old;
        key = {bursts[id].block, 2'(bursts[id].first + i), 1'(h)};
        old = shadow.exists(key) ? shadow[key] : sdram.peek({key, 3'b000});
        for (int k = 0; k < 8; k++)
          if (bursts[id].mask[i][8*h + k]) old[8*k +: 8] = bursts[id].data[i][64*h + 8*k +: 8];
        shadow[key] = old;
      end
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      hw_valid <= 1'b0;
      burst_beat = 0;
    end else begin
      if (hw_valid && hw_ready) begin
        burst_beat++;
        if (hw_last) begin
          burst_open.push_back(burst_wait.pop_front());
          burst_beat = 0;
        end
      end
      hw_valid <= 1'b0;
      if (burst_wait.size() != 0 && $urandom_range(3) != 0) begin
        int id;
        id = burst_wait[0];
        hw_valid <= 1'b1;
        hw_addr  <= {bursts[id].block, 2'(bursts[id].first + burst_beat)};
        hw_data  <= bursts[id].data[burst_beat];
        hw_mask  <= bursts[id].mask[burst_beat];
        hw_last  <= burst_beat == bursts[id].beats - 1;
      end else if (hw_valid && !hw_ready)
        hw_valid <= 1'b1;
    end
    if (hw_ack) begin
      acks++;
      if (!core_rst_n)
        check(0, "hw_ack while the core is in reset");
      else if (burst_open.size() == 0)
        check(0, "hw_ack with no burst open");
      else
        void'(burst_open.pop_front());
    end
  end

  // the core reissues everything unanswered after sdram_replay
  always @(posedge clk) begin
    if (sdram_replay) begin
      int ids [$];
      accepted -= open_x.size() + open_d.size();
      foreach (open_x[t]) ids.push_back(open_x[t]);
      open_x.delete();
      ids.sort();
      for (int i = ids.size() - 1; i >= 0; i--) waiting_x.push_front(ids[i]);
      ids = {};
      foreach (open_d[t]) begin ids.push_back(open_d[t]); desc_count[t] = 0; end
      open_d.delete();
      ids.sort();
      for (int i = ids.size() - 1; i >= 0; i--) waiting_d.push_front(ids[i]);
      for (int i = burst_open.size() - 1; i >= 0; i--) burst_wait.push_front(burst_open[i]);
      burst_open = {};
      burst_beat = 0;
    end
  end

  // register port
  task automatic reg_access(input bit we, input logic [14:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waited;
    @(negedge clk);
    rb_req   = 1'b1;
    rb_we    = we;
    rb_addr  = addr;
    rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    waited = 0;
    while (!rb_ack && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check(rb_ack, $sformatf("register access to 0x%04x answered", addr));
    rdata = rb_rdata;
    err = rb_err;
  endtask

  logic [31:0] rdata;
  bit          err;

  task automatic reg_write(input logic [14:0] addr, input logic [31:0] wdata);
    reg_access(1, addr, wdata, rdata, err);
    check(!err, $sformatf("write of 0x%04x accepted", addr));
  endtask

  task automatic reg_expect(input logic [14:0] addr, input logic [31:0] want, input string what);
    reg_access(0, addr, 0, rdata, err);
    check(!err && rdata == want, $sformatf("%s: 0x%04x reads 0x%08x, want 0x%08x", what, addr, rdata, want));
  endtask

  task automatic set_delays(input int d, input int x);
    desc_delay = d;
    xlat_delay = x;
    reg_write(15'h000, 32'(d));
    reg_write(15'h004, 32'(x));
  endtask

  task automatic set_extra(input int qp, input int d, input int x);
    desc_extra[qp] = d;
    xlat_extra[qp] = x;
    reg_write(15'h400 + 15'(4 * qp), {16'(x), 16'(d)});
  endtask

  task automatic wait_quiet(input longint limit, input string what);
    longint start;
    start = cycle;
    while ((answered != accepted || waiting_x.size() != 0 || waiting_d.size() != 0 ||
            burst_wait.size() != 0 || burst_open.size() != 0) && cycle - start < limit)
      @(posedge clk);
    check(answered == accepted && waiting_x.size() == 0 && waiting_d.size() == 0 &&
          burst_wait.size() == 0 && burst_open.size() == 0,
          $sformatf("%s: all answered (%0d of %0d, %0d bursts open)", what, answered, accepted,
                    burst_wait.size() + burst_open.size()));
  endtask

  task automatic check_memory(input string what);
    int bad;
    bad = 0;
    foreach (shadow[k])
      if (sdram.peek({k, 3'b000}) != shadow[k]) begin
        if (bad < 4)
          $display("  beat 0x%07x holds %016x, want %016x", {k, 3'b000}, sdram.peek({k, 3'b000}), shadow[k]);
        bad++;
      end
    check(bad == 0, $sformatf("%s: %0d beats of host memory differ", what, bad));
  endtask

  // page tables: directories at 0x0100000 + pd x 16 KiB, tables above 0x0200000
  localparam logic [26:0] DIR_BASE = 27'h0100000;

  function automatic logic [26:0] dir_of(input int pd);
    return DIR_BASE + 27'(pd) * 27'h4000;
  endfunction

  task automatic build_tables();
    int table_next;
    table_next = 0;
    for (int pd = 0; pd < 4; pd++)
      for (int e = 0; e < 2048; e++) begin
        logic [63:0] d;
        int kind;
        kind = $urandom_range(99);
        d = {$urandom, 32'h0};
        if (kind < 10)
          d[31:0] = $urandom & 32'hFFFF_FFFE;
        else if (kind < 30)
          d[31:0] = {5'd0, 6'($urandom), 9'd0, 10'($urandom) & 10'h3FC, 2'b11};
        else if (kind < 35)
          d[31:0] = {5'd0, 6'($urandom), 9'($urandom | 1), 12'h003};
        else if (kind < 38)
          d[31:0] = {5'($urandom | 1), 6'($urandom), 9'd0, 12'h003};
        else if (kind < 40)
          d[31:0] = {5'($urandom | 1), 15'($urandom), 12'h001};
        else if (kind < 48 && table_next < 48) begin
          logic [26:0] table_addr;
          table_addr = 27'h0200000 + 27'(table_next) * 27'h1000;
          table_next++;
          d[31:0] = {5'd0, table_addr[26:12], 10'($urandom) & 10'h3FC, 2'b01};
          for (int t = 0; t < 512; t++) begin
            logic [63:0] te;
            int tk;
            tk = $urandom_range(99);
            te = {$urandom, $urandom};
            te[0] = tk >= 15;
            if (tk >= 15 && tk < 20) te[31:27] = 5'($urandom | 1);
            else te[31:27] = 5'd0;
            sdram.poke({table_addr[26:12], 9'(t), 3'b000}, te);
          end
        end else
          d[31:0] = 32'h0;
        sdram.poke(dir_of(pd) + 27'(8 * e), d);
      end
  endtask

  function automatic logic [19:0] some_vpn();
    logic [19:0] v;
    v = 20'($urandom);
    return v;
  endfunction

  function automatic logic [26:0] some_group();
    return {27'h0400000 + 27'($urandom_range(4095)) * 27'd64};
  endfunction

  // a window of host memory that the pc reads
  task automatic pc_burst(input logic [26:3] addr, input int count, input string what);
    int got, space;
    bit same;
    logic [26:3] at;
    @(negedge clk);
    hb_valid = 1'b1;
    hb_addr  = addr;
    hb_count = 17'(count);
    got = 0;
    same = 1;
    at = addr;
    while (!hb_ready) @(negedge clk);
    @(negedge clk);
    hb_valid = 1'b0;
    while (got < count) begin
      @(negedge clk);
      if (hd_valid && hd_ready) begin
        if (hd_data != sdram.peek({at, 3'b000})) same = 0;
        at++;
        got++;
      end
    end
    check(same, $sformatf("%s: %0d beats from 0x%07x", what, count, {addr, 3'b000}));
  endtask

  // the pc's queue behind the burst port drains at a random rate
  logic [5:0] pc_queue = '0;
  always @(posedge clk) begin
    pc_queue <= pc_queue + 6'(hd_valid && hd_ready) - 6'(pc_queue != 0 && $urandom_range(3) == 0);
    if (pc_queue > 16) check(0, "burst beats past the space given");
  end
  assign hd_space = 5'(16 - pc_queue);
  assign hd_ready = pc_queue < 16;

  // tests
  initial begin
    int id, ids [$];
    rb_req = 0; rb_we = 0; rb_addr = 0; rb_wdata = 0; rb_abort = 0;
    hb_valid = 0; hb_addr = 0; hb_count = 0;
    for (int q = 0; q < 256; q++) begin desc_extra[q] = 0; xlat_extra[q] = 0; end
    for (int t = 0; t < 64; t++) begin desc_tag_used[t] = 0; desc_count[t] = 0; end
    for (int g = 0; g < 4096; g++)
      for (int b = 0; b < 8; b++)
        sdram.poke(27'h0400000 + 27'(g) * 27'd64 + 27'(8 * b), {$urandom, $urandom});
    build_tables();

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    core_rst_n <= 1'b1;

    // registers
    reg_expect(15'h000, 0, "desc_delay after reset");
    reg_expect(15'h400 + 15'd4 * 15'd200, 0, "extra table cleared");
    set_delays(1234, 1048575);
    reg_expect(15'h000, 1234, "desc_delay");
    reg_expect(15'h004, 1048575, "xlat_delay");
    set_extra(5, 777, 65535);
    set_extra(4, 49, 50);
    set_extra(255, 65535, 1);
    reg_expect(15'h414, {16'd65535, 16'd777}, "extra[5]");
    reg_expect(15'h410, {16'd50, 16'd49}, "extra[4]");
    reg_expect(15'h7FC, {16'd1, 16'd65535}, "extra[255]");
    reg_expect(15'h418, 0, "extra[6] untouched");
    reg_access(0, 15'h014, 0, rdata, err);
    check(err, "no register at 0x014");
    reg_access(0, 15'h200C, 0, rdata, err);
    check(err, "no register at window + 0xC");
    reg_write(15'h00C, 32'hFFFF_FFF0);
    reg_expect(15'h00C, 32'hFFFF_FFF0, "desc_served loads");
    reg_write(15'h00C, 0);
    set_delays(0, 0);
    set_extra(5, 0, 0);
    set_extra(4, 0, 0);
    set_extra(255, 0, 0);

    // descriptors and walks with no delay
    $display("phase %0t: descriptors and walks with no delay", $time);
    for (int i = 0; i < 100; i++)
      void'(new_request(0, $urandom_range(255), some_group(), 0));
    for (int i = 0; i < 600; i++)
      void'(new_request(1, $urandom_range(255), dir_of($urandom_range(3)), some_vpn()));
    check_timing = 0;
    wait_quiet(200000, "no delay");
    check_timing = 1;
    reg_expect(15'h00C, 100, "desc_served");
    reg_expect(15'h010, 600, "xlat_served");
    reg_expect(15'h008, 0, "outstanding when quiet");

    // programmed delays and per-qp extras
    $display("phase %0t: programmed delays and per-qp extras", $time);
    set_delays(700, 1500);
    for (int q = 0; q < 16; q++) set_extra(q, $urandom_range(4000), $urandom_range(4000));
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(3) == 0) void'(new_request(0, $urandom_range(15), some_group(), 0));
      else void'(new_request(1, $urandom_range(15), dir_of($urandom_range(3)), some_vpn()));
      repeat ($urandom_range(80)) @(posedge clk);
    end
    wait_quiet(400000, "delays");

    // delays past the microsecond buckets go through the block lists
    $display("phase %0t: delays past the microsecond buckets go through the block lists", $time);
    set_delays(20000, 40000);
    for (int q = 0; q < 10; q++) set_extra(q, $urandom_range(65535), $urandom_range(65535));
    for (int i = 0; i < 150; i++) begin
      if ($urandom_range(3) == 0) void'(new_request(0, $urandom_range(9), some_group(), 0));
      else void'(new_request(1, $urandom_range(9), dir_of($urandom_range(3)), some_vpn()));
      repeat ($urandom_range(600)) @(posedge clk);
    end
    wait_quiet(800000, "long delays");

    // the longest delay
    $display("phase %0t: the longest delay", $time);
    set_delays(1048575, 0);
    set_extra(3, 65535, 0);
    void'(new_request(0, 3, some_group(), 0));
    void'(new_request(1, 3, dir_of(0), some_vpn()));
    wait_quiet(1200000, "longest delay");
    set_delays(0, 0);
    for (int q = 0; q < 16; q++) set_extra(q, 0, 0);

    // a late qp holds up no other
    $display("phase %0t: a late qp holds up no other", $time);
    set_extra(9, 0, 60000);
    for (int i = 0; i < 200; i++) begin
      void'(new_request(1, (i % 4 == 0) ? 9 : $urandom_range(8), dir_of($urandom_range(3)), some_vpn()));
      repeat ($urandom_range(30)) @(posedge clk);
    end
    wait_quiet(200000, "late qp");
    set_extra(9, 0, 0);

    // same microsecond in arrival order, different microseconds in deadline order
    $display("phase %0t: same microsecond in arrival order, different microseconds in deadline order", $time);
    begin
      int first;
      first = reqs.size();
      for (int q = 20; q < 40; q++) set_extra(q, 0, $urandom_range(300));
      for (int i = 0; i < 120; i++) begin
        // large mappings only, so every walk takes one read
        logic [19:0] v;
        logic [63:0] d;
        int pd;
        do begin
          v = some_vpn();
          pd = $urandom_range(3);
          d = sdram.peek({dir_of(pd)[26:14], v[19:9], 3'b000});
        end while (!(d[0] && d[1]));
        void'(new_request(1, 20 + $urandom_range(19), dir_of(pd), v));
        repeat ($urandom_range(12)) @(posedge clk);
      end
      wait_quiet(100000, "release order");
      begin
        int bad;
        bad = 0;
        for (int a = first; a < reqs.size(); a++)
          for (int b = first; b < reqs.size(); b++) begin
            longint ua, ub;
            ua = (reqs[a].deadline - dut_zero) / 50;
            ub = (reqs[b].deadline - dut_zero) / 50;
            if (a != b && (ua < ub || (ua == ub && reqs[a].accept < reqs[b].accept)) &&
                reqs[a].order > reqs[b].order)
              bad++;
          end
        check(bad == 0, $sformatf("release order: %0d pairs out of order", bad));
      end
      for (int q = 20; q < 40; q++) set_extra(q, 0, 0);
    end

    // 384 requests held, no more
    $display("phase %0t: 384 requests held, no more", $time);
    set_delays(0, 30000);
    begin
      int base;
      base = accepted;
      for (int i = 0; i < 400; i++)
        void'(new_request(1, $urandom_range(255), dir_of(0), some_vpn()));
      repeat (3000) @(posedge clk);
      check(accepted - base == 384, $sformatf("%0d requests taken with 30,000 cycles of delay",
                                                accepted - base));
      reg_expect(15'h008, 384, "outstanding at the limit");
      check_timing = 0;
      wait_quiet(200000, "outstanding limit");
      check_timing = 1;
    end
    set_delays(0, 0);

    // line rate: a translation every 8 cycles, a group every 64, host writes beside
    $display("phase %0t: line rate: a translation every 8 cycles, a group every 64, host writes beside", $time);
    begin
      int start_worst;
      ready_wait_worst = 0;
      worst_late = 0;
      fork
        for (int i = 0; i < 4000; i++) begin
          void'(new_request(1, $urandom_range(255), dir_of($urandom_range(3)), some_vpn()));
          if (i % 8 == 0) void'(new_request(0, $urandom_range(255), some_group(), 0));
          repeat (8) @(posedge clk);
        end
        for (int i = 0; i < 2000; i++) begin
          new_burst(21'h100000 + 21'($urandom_range(4095)), 0, 4);
          repeat (16) @(posedge clk);
        end
      join
      wait_quiet(100000, "line rate");
      check(ready_wait_worst <= 8, $sformatf("requests waited up to %0d cycles for ready at line rate",
                                             ready_wait_worst));
      $display("stat line rate: worst wait for ready %0d cycles, worst lateness %0d cycles",
               ready_wait_worst, worst_late);
      foreach (bursts[i]) apply_burst(i);
      check_memory("line rate");
    end

    // requests back to back: the emulator takes one every few cycles
    begin
      longint first, last;
      int from;
      from = reqs.size();
      for (int i = 0; i < 1000; i++) begin
        logic [19:0] v;
        logic [63:0] d;
        int pd;
        do begin
          v = some_vpn();
          pd = $urandom_range(3);
          d = sdram.peek({dir_of(pd)[26:14], v[19:9], 3'b000});
        end while (!(d[0] && d[1]));
        void'(new_request(1, $urandom_range(255), dir_of(pd), v));
      end
      check_timing = 0;
      wait_quiet(100000, "back to back");
      check_timing = 1;
      first = reqs[from].accept;
      last = reqs[reqs.size() - 1].accept;
      $display("stat back to back: 1,000 requests taken in %0d cycles", last - first);
      check(last - first <= 6000, $sformatf("1,000 requests back to back took %0d cycles", last - first));
    end

    // host writes of every shape with the sdram stalling
    $display("phase %0t: host writes of every shape with the sdram stalling", $time);
    sdram.stall_percent = 30;
    begin
      int from;
      from = bursts.size();
      for (int i = 0; i < 400; i++) begin
        int first, beats;
        first = $urandom_range(3);
        beats = 1 + $urandom_range(3 - first);
        new_burst(21'h100000 + 21'($urandom_range(63)), first, beats);
        if ($urandom_range(3) == 0) void'(new_request(1, 0, dir_of(1), some_vpn()));
      end
      check_timing = 0;
      wait_quiet(200000, "host writes");
      check_timing = 1;
      for (int i = from; i < bursts.size(); i++) apply_burst(i);
      check_memory("host writes");
      check(acks == bursts.size(), $sformatf("%0d acknowledgments for %0d bursts", acks, bursts.size()));
    end
    sdram.stall_percent = 0;

    // host memory window
    $display("phase %0t: host memory window", $time);
    reg_write(15'h2000, 32'h0123_4560);
    reg_write(15'h2004, 32'hCAFE_F00D);
    reg_write(15'h2008, 32'h1234_5678);
    check(sdram.peek(27'h0123_4560) == 64'h1234_5678_CAFE_F00D, "window write of one beat");
    reg_expect(15'h2000, 32'h0123_4568, "window address moves on after a write");
    reg_write(15'h2004, 32'h1111_2222);
    reg_write(15'h2008, 32'h3333_4444);
    reg_write(15'h2000, 32'h0123_4560);
    reg_expect(15'h2004, 32'hCAFE_F00D, "window read, low half");
    reg_expect(15'h2008, 32'h1234_5678, "window read, kept high half");
    reg_expect(15'h2004, 32'h1111_2222, "window read of the next beat");
    reg_expect(15'h2008, 32'h3333_4444, "window read of the next beat, high half");
    reg_expect(15'h2000, 32'h0123_4570, "window address after two reads");

    // a directory entry serves later walks until a pc write to it
    $display("phase %0t: a directory entry serves later walks until a pc write to it", $time);
    begin
      int pd, e;
      logic [63:0] d;
      logic [26:0] at;
      do begin
        pd = $urandom_range(3);
        e = $urandom_range(2047);
        at = dir_of(pd) + 27'(8 * e);
        d = sdram.peek(at);
      end while (!(d[1:0] == 2'b01 && d[31:27] == 5'd0));
      dir_hits = 0;
      for (int i = 0; i < 60; i++) begin
        void'(new_request(1, $urandom_range(255), dir_of(pd), {11'(e), 9'($urandom)}));
        repeat (40) @(posedge clk);
      end
      wait_quiet(20000, "walks under one directory entry");
      check(dir_hits > 0, "no walk took its directory entry from the emulator");
      $display("stat walks under one directory entry: %0d of 60 read the table alone", dir_hits);
      d[31:0] = {5'd0, 6'($urandom), 9'd0, 10'd0, 2'b11};
      reg_write(15'h2000, {5'd0, at});
      reg_write(15'h2004, d[31:0]);
      reg_write(15'h2008, d[63:32]);
      for (int i = 0; i < 20; i++) begin
        void'(new_request(1, $urandom_range(255), dir_of(pd), {11'(e), 9'($urandom)}));
        repeat (40) @(posedge clk);
      end
      wait_quiet(20000, "walks after a pc write to their directory entry");
    end

    // pc bursts
    $display("phase %0t: pc bursts", $time);
    pc_burst(24'h080000, 1, "pc burst");
    pc_burst(24'h080003, 13, "pc burst");
    pc_burst(24'h080100, 1000, "pc burst");
    check_timing = 0;
    fork
      pc_burst(24'h080800, 300, "pc burst beside walks");
      for (int i = 0; i < 300; i++) begin
        void'(new_request(1, $urandom_range(255), dir_of($urandom_range(3)), some_vpn()));
        repeat (4) @(posedge clk);
      end
    join
    wait_quiet(100000, "pc bursts");
    check_timing = 1;

    // core reset in mid-traffic
    $display("phase %0t: core reset in mid-traffic", $time);
    set_delays(300, 600);
    check_timing = 0;
    begin
      int acks_before, bursts_before;
      for (int i = 0; i < 200; i++) begin
        void'(new_request($urandom_range(1), $urandom_range(255),
                          ($urandom_range(1) ? some_group() : dir_of(2)), some_vpn()));
        if (i % 3 == 0) new_burst(21'h100800 + 21'($urandom_range(63)), 0, 1 + $urandom_range(3));
      end
      // a held sdram leaves bursts of before the reset to be acknowledged after it
      repeat (1200) @(posedge clk);
      sdram.blocked_client = 0;
      for (int i = 0; i < 8; i++) new_burst(21'h100880 + 21'(i), 0, 4);
      repeat (100) @(posedge clk);
      core_rst_n <= 1'b0;
      repeat (2) @(posedge clk);
      // the core forgets everything it had
      waiting_x = {};
      waiting_d = {};
      open_x.delete();
      open_d.delete();
      for (int t = 0; t < 64; t++) begin desc_tag_used[t] = 0; desc_count[t] = 0; end
      burst_wait = {};
      burst_open = {};
      answered = 0;
      accepted = 0;
      repeat (8) @(posedge clk);
      acks_before = acks;
      check(dut.unacked != 0, "bursts still unacknowledged when the core reset ends");
      // a request presented in the first cycle after the reset is taken
      begin
        bit taken;
        @(negedge clk);
        core_rst_n = 1'b1;
        present_now(1, dir_of(1), 20'h12345, 2047, taken);
        check(taken, "translation request in the first cycle after a core reset");
      end
      reg_expect(15'h008, 1, "outstanding after a core reset");
      sdram.blocked_client = -1;
      repeat (2000) @(posedge clk);
      check(acks == acks_before, $sformatf("%0d acknowledgments passed for bursts taken before the reset",
                                           acks - acks_before));
      set_delays(0, 0);
      for (int i = 0; i < 100; i++)
        void'(new_request($urandom_range(1), $urandom_range(255),
                          ($urandom_range(1) ? some_group() : dir_of(2)), some_vpn()));
      for (int i = 0; i < 20; i++) new_burst(21'h100900 + 21'(i), 0, 4);
      check_timing = 0;
      wait_quiet(100000, "after a core reset");
      check_timing = 1;
      check(acks - acks_before == 20, $sformatf("%0d acknowledgments after the core reset, want 20",
                                                acks - acks_before));
    end

    // clk_tx reset in mid-traffic: the core sends everything again
    $display("phase %0t: clk_tx reset in mid-traffic: the core sends everything again", $time);
    begin
      int from;
      longint replay_at;
      from = bursts.size();
      shadow.delete();
      check_timing = 0;
      set_delays(200, 400);
      for (int i = 0; i < 200; i++) begin
        void'(new_request($urandom_range(1), $urandom_range(255),
                          ($urandom_range(1) ? some_group() : dir_of(3)), some_vpn()));
        if (i % 2 == 0) new_burst(21'h101000 + 21'($urandom_range(255)), 0, 1 + $urandom_range(3));
      end
      repeat (900) @(posedge clk);
      tx_hold <= 1'b1;
      repeat (60) @(posedge clk);
      tx_hold <= 1'b0;
      replay_at = cycle;
      while (!sdram_replay && cycle - replay_at < 20000) @(posedge clk);
      check(sdram_replay, "replay pulse after a clk_tx reset");
      check_timing = 0;
      wait_quiet(200000, "after a clk_tx reset");
      check_timing = 1;
      for (int i = from; i < bursts.size(); i++) apply_burst(i);
      check_memory("after a clk_tx reset");
      set_delays(0, 0);
    end

    // a request in the first cycle after sdram_replay
    $display("phase %0t: a request in the first cycle after sdram_replay", $time);
    begin
      tx_hold <= 1'b1;
      repeat (20) @(posedge clk);
      tx_hold <= 1'b0;
      do @(negedge clk); while (!sdram_replay);
      @(negedge clk);
      begin
        bit taken;
        present_now(2, dir_of(1), 20'h54321, 2046, taken);
        check(taken, "translation request in the first cycle after sdram_replay");
      end
      check_timing = 0;
      wait_quiet(20000, "request after the replay");
    end

    $display("stat worst lateness %0d cycles", worst_late);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
