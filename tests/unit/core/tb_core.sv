`timescale 1ns/1ps

module tb_core;
  import rrs_pkg::*;

  localparam int FRAME_BYTES  = 1 << 21;
  localparam int ACK_DELAY    = 40;
  localparam int BUS_TIMEOUT  = 200;
  localparam int BUS_LIMIT    = 16;
  localparam int DRAIN_LIMIT  = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // core ports
  logic [PORTS-1:0]        lane_valid = '0, lane_ready;
  logic [PORTS-1:0][31:0]  lane_data = '0;
  logic [PORTS-1:0]        lane_sof = '0, lane_eof = '0, lane_bad = '0;
  logic [PORTS-1:0][1:0]   lane_bytes = '0;
  logic [PORTS-1:0]        ackf_valid, ackf_sof, ackf_eof;
  logic [PORTS-1:0]        ackf_ready = '1;
  logic [PORTS-1:0][31:0]  ackf_data;
  logic [PORTS-1:0][1:0]   ackf_bytes;

  logic        dreq_valid, dreq_ready = 1'b1;
  logic [7:0]  dreq_qp;
  logic [11:0] dreq_group;
  logic [26:0] dreq_addr;
  logic [5:0]  dreq_tag;
  logic        drsp_valid = 1'b0, drsp_ready, drsp_last = 1'b0;
  logic [63:0] drsp_data = '0;
  logic [5:0]  drsp_tag = '0;

  logic        xreq_valid, xreq_ready = 1'b1;
  logic [11:0] xreq_tag;
  logic [7:0]  xreq_qp;
  logic [26:0] xreq_dir;
  logic [19:0] xreq_vpn;
  logic        xrsp_valid = 1'b0, xrsp_ready;
  logic [11:0] xrsp_tag = '0;
  logic        xrsp_fault = 1'b0, xrsp_large = 1'b0;
  logic [14:0] xrsp_ppn = '0;

  logic         hw_valid, hw_ready = 1'b1, hw_last, hw_ack = 1'b0;
  logic [22:0]  hw_addr;
  logic [127:0] hw_data;
  logic [15:0]  hw_mask;

  logic        rb_req = 1'b0, rb_we = 1'b0, rb_ack, rb_err;
  logic [19:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0, rb_rdata;

  logic        tev_valid;
  logic [7:0]  tev_code;
  logic [95:0] tev_data;

  rrs_core dut (
    .clk_core     (clk),
    .rst_core_n   (rst_n),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_data    (lane_data),
    .lane_sof     (lane_sof),
    .lane_eof     (lane_eof),
    .lane_bytes   (lane_bytes),
    .lane_bad     (lane_bad),
    .ackf_valid   (ackf_valid),
    .ackf_ready   (ackf_ready),
    .ackf_data    (ackf_data),
    .ackf_sof     (ackf_sof),
    .ackf_eof     (ackf_eof),
    .ackf_bytes   (ackf_bytes),
    .dreq_valid   (dreq_valid),
    .dreq_ready   (dreq_ready),
    .dreq_qp      (dreq_qp),
    .dreq_group   (dreq_group),
    .dreq_addr    (dreq_addr),
    .dreq_tag     (dreq_tag),
    .drsp_valid   (drsp_valid),
    .drsp_ready   (drsp_ready),
    .drsp_data    (drsp_data),
    .drsp_last    (drsp_last),
    .drsp_tag     (drsp_tag),
    .xreq_valid   (xreq_valid),
    .xreq_ready   (xreq_ready),
    .xreq_tag     (xreq_tag),
    .xreq_qp      (xreq_qp),
    .xreq_dir     (xreq_dir),
    .xreq_vpn     (xreq_vpn),
    .xrsp_valid   (xrsp_valid),
    .xrsp_ready   (xrsp_ready),
    .xrsp_tag     (xrsp_tag),
    .xrsp_fault   (xrsp_fault),
    .xrsp_large   (xrsp_large),
    .xrsp_ppn     (xrsp_ppn),
    .hw_valid     (hw_valid),
    .hw_ready     (hw_ready),
    .hw_addr      (hw_addr),
    .hw_data      (hw_data),
    .hw_mask      (hw_mask),
    .hw_last      (hw_last),
    .hw_ack       (hw_ack),
    .sdram_replay (1'b0),
    .rb_req       (rb_req),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .rb_err       (rb_err),
    .tev_valid    (tev_valid),
    .tev_code     (tev_code),
    .tev_data     (tev_data)
  );

  // results
  int passed = 0;
  int failed = 0;
  int reported = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 40)
        $display("FAIL %s", what);
      reported++;
    end
  endfunction

  longint unsigned cycle = 0;
  longint unsigned start_cycle = 0;
  bit              running = 1'b0;
  bit              plant = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // case files
  string case_dir;
  int    fd, count;

  function automatic int open_case(input string name);
    int handle;
    handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s/%s", case_dir, name);
      $display("0 passed, 1 failed");
      $finish;
    end
    return handle;
  endfunction

  // host memory in 16-byte lines
  logic [127:0] host_mem [int unsigned];
  bit           allowed  [int unsigned];
  bit           written  [int unsigned];

  function automatic logic [63:0] read_word(input logic [26:0] addr);
    logic [127:0] line;
    line = host_mem.exists(int'(addr[26:4])) ? host_mem[int'(addr[26:4])] : '0;
    return addr[3] ? line[127:64] : line[63:0];
  endfunction

  // emulator settings
  int unsigned desc_delay, xlat_delay;
  int unsigned desc_extra [256];
  int unsigned xlat_extra [256];

  // frames
  logic [7:0]  frame_bytes [FRAME_BYTES];
  int          frame_port [], frame_len [], frame_bad [], frame_offset [];
  longint      frame_cycle [];
  int          lane_queue [PORTS][$];

  // register accesses during the run: kind 0 bus write, 1 and 2 emulator
  // delays, 3 bus read checked under a mask, 4 bus write that must be refused
  longint      write_cycle [];
  int          write_kind [], write_addr [];
  logic [31:0] write_value [], write_mask [];

  // setup writes
  int          setup_addr [];
  logic [31:0] setup_value [];

  longint      run_cycles;

  // lanes: a frame is presented whole from the cycle its fcs ends
  int lane_frame [PORTS];
  int lane_word  [PORTS];

  function automatic logic [31:0] frame_word(input int frame, input int word);
    logic [31:0] value;
    value = '0;
    for (int b = 0; b < 4; b++)
      if (4 * word + b < frame_len[frame])
        value[8 * b +: 8] = frame_bytes[frame_offset[frame] + 4 * word + b];
    return value;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (lane_valid[p] && lane_ready[p]) begin
        if (lane_eof[p])
          lane_frame[p] = -1;
        else
          lane_word[p]++;
      end
      if (lane_frame[p] < 0 && running && lane_queue[p].size() > 0 &&
          longint'(cycle) >= longint'(start_cycle) + frame_cycle[lane_queue[p][0]]) begin
        lane_frame[p] = lane_queue[p].pop_front();
        lane_word[p]  = 0;
      end
      if (lane_frame[p] >= 0) begin
        int f, last;
        f    = lane_frame[p];
        last = (frame_len[f] + 3) / 4 - 1;
        lane_valid[p] <= 1'b1;
        lane_data[p]  <= frame_word(f, lane_word[p]);
        lane_sof[p]   <= lane_word[p] == 0;
        lane_eof[p]   <= lane_word[p] == last;
        lane_bytes[p] <= 2'(frame_len[f] % 4);
        lane_bad[p]   <= frame_bad[f] != 0;
      end else begin
        lane_valid[p] <= 1'b0;
        lane_sof[p]   <= 1'b0;
        lane_eof[p]   <= 1'b0;
      end
    end
  end

  // host emulator: each request leaves once its own delay has passed
  typedef struct {
    int          tag;
    int          qp;
    logic [26:0] addr;
    logic [19:0] vpn;
    longint      due;
    longint      order;
  } request_t;

  request_t desc_waiting [$];
  request_t xlat_waiting [$];
  request_t desc_released [$];
  request_t xlat_released [$];
  longint   request_order = 0;
  int       desc_beat = 0;

  function automatic void release_due(ref request_t waiting [$], ref request_t released [$]);
    forever begin
      int     pick;
      longint best_us, best_order;
      pick = -1;
      for (int i = 0; i < waiting.size(); i++) begin
        if (waiting[i].due <= longint'(cycle)) begin
          longint us;
          us = waiting[i].due / CORE_MHZ;
          if (pick < 0 || us < best_us || (us == best_us && waiting[i].order < best_order)) begin
            pick       = i;
            best_us    = us;
            best_order = waiting[i].order;
          end
        end
      end
      if (pick < 0)
        break;
      released.push_back(waiting[pick]);
      waiting.delete(pick);
    end
  endfunction

  task automatic translate(input logic [26:0] dir, input logic [19:0] vpn,
                           output logic fault, output logic huge, output logic [14:0] ppn);
    logic [63:0] entry;
    logic [31:0] page;
    fault = 1'b0;
    huge = 1'b0;
    ppn   = '0;
    entry = read_word(dir + 27'({vpn[19:9], 3'b000}));
    if (!entry[0]) begin
      fault = 1'b1;
    end else if (entry[1]) begin
      huge = 1'b1;
      page  = {entry[31:12], 12'd0} | {11'd0, vpn[8:0], 12'd0};
      if (entry[20:12] != 0 || entry[31:27] != 0)
        fault = 1'b1;
      else
        ppn = page[26:12];
    end else if (entry[31:27] != 0) begin
      fault = 1'b1;
    end else begin
      entry = read_word({entry[26:12], 12'd0} + 27'({vpn[8:0], 3'b000}));
      if (!entry[0] || entry[31:27] != 0)
        fault = 1'b1;
      else
        ppn = entry[26:12];
    end
  endtask

  int drsp_not_ready = 0;
  int xrsp_not_ready = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_waiting.delete();
      xlat_waiting.delete();
      desc_released.delete();
      xlat_released.delete();
      drsp_valid <= 1'b0;
      xrsp_valid <= 1'b0;
      desc_beat  = 0;
    end else begin
      if (dreq_valid && dreq_ready)
        desc_waiting.push_back('{tag: int'(dreq_tag), qp: int'(dreq_qp), addr: dreq_addr, vpn: '0,
                                 due: longint'(cycle) + longint'(desc_delay + desc_extra[dreq_qp]),
                                 order: request_order++});
      if (xreq_valid && xreq_ready)
        xlat_waiting.push_back('{tag: int'(xreq_tag), qp: int'(xreq_qp), addr: xreq_dir, vpn: xreq_vpn,
                                 due: longint'(cycle) + longint'(xlat_delay + xlat_extra[xreq_qp]),
                                 order: request_order++});
      release_due(desc_waiting, desc_released);
      release_due(xlat_waiting, xlat_released);

      // descriptor beats, read as they leave
      if (drsp_valid && !drsp_ready)
        drsp_not_ready++;
      if (drsp_valid && drsp_ready) begin
        if (drsp_last) begin
          void'(desc_released.pop_front());
          desc_beat = 0;
        end else begin
          desc_beat++;
        end
      end
      if (desc_released.size() > 0) begin
        drsp_valid <= 1'b1;
        drsp_tag   <= 6'(desc_released[0].tag);
        drsp_data  <= read_word(desc_released[0].addr + 27'(8 * desc_beat));
        drsp_last  <= desc_beat == 7;
      end else begin
        drsp_valid <= 1'b0;
      end

      // translations
      if (xrsp_valid && !xrsp_ready)
        xrsp_not_ready++;
      if (xrsp_valid && xrsp_ready)
        void'(xlat_released.pop_front());
      if (xlat_released.size() > 0) begin
        logic        fault, huge;
        logic [14:0] ppn;
        translate(xlat_released[0].addr, xlat_released[0].vpn, fault, huge, ppn);
        xrsp_valid <= 1'b1;
        xrsp_tag   <= 12'(xlat_released[0].tag);
        xrsp_fault <= fault;
        xrsp_large <= huge;
        xrsp_ppn   <= ppn;
      end else begin
        xrsp_valid <= 1'b0;
      end
    end
  end

  // host writes, acknowledged in order some cycles after their last beat
  longint ack_due [$];
  int     bursts_written = 0;
  int     stray_writes = 0;

  always @(posedge clk) begin
    hw_ack <= 1'b0;
    if (!rst_n) begin
      ack_due.delete();
      hw_ready <= 1'b0;
    end else begin
      if (hw_valid && hw_ready) begin
        logic [127:0] line;
        int unsigned  key;
        key  = int'(hw_addr);
        line = host_mem.exists(key) ? host_mem[key] : '0;
        for (int b = 0; b < 16; b++)
          if (hw_mask[b])
            line[8 * b +: 8] = hw_data[8 * b +: 8];
        host_mem[key] = line;
        written[key >> 2] = 1'b1;
        if (hw_last) begin
          ack_due.push_back(longint'(cycle) + ACK_DELAY + longint'($urandom_range(20)));
          bursts_written++;
        end
      end
      if (ack_due.size() > 0 && ack_due[0] <= longint'(cycle)) begin
        hw_ack <= 1'b1;
        void'(ack_due.pop_front());
      end
      hw_ready <= $urandom_range(9) != 0;
    end
  end

  // register bus
  int bus_worst = 0;
  int bus_slow = 0;
  int bus_errors = 0;

  task automatic bus(input bit we, input logic [19:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err);
    int waited;
    rb_req   <= 1'b1;
    rb_we    <= we;
    rb_addr  <= addr;
    rb_wdata <= wdata;
    @(posedge clk);
    rb_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!rb_ack && waited < BUS_TIMEOUT);
    if (waited > bus_worst)
      bus_worst = waited;
    if (waited > BUS_LIMIT)
      bus_slow++;
    rdata = rb_rdata;
    err   = !rb_ack || rb_err;
  endtask

  task automatic bus_write(input logic [19:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit          err;
    bus(1'b1, addr, wdata, unused, err);
    if (err) begin
      bus_errors++;
      $display("register write 0x%05x = 0x%08x failed at cycle %0d", addr, wdata, cycle);
    end
  endtask

  // loading
  task automatic load_case();
    int n, a, b, c, d, e;
    longint t;
    logic [127:0] line;
    logic [31:0] value;

    fd = open_case("setup.txt");
    void'($fscanf(fd, "%d %d", desc_delay, xlat_delay));
    void'($fscanf(fd, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(fd, "%d %d %d", a, b, c));
      desc_extra[a] = b;
      xlat_extra[a] = c;
    end
    void'($fscanf(fd, "%d", n));
    setup_addr  = new[n];
    setup_value = new[n];
    for (int i = 0; i < n; i++)
      void'($fscanf(fd, "%h %h", setup_addr[i], setup_value[i]));
    $fclose(fd);

    fd = open_case("frames.txt");
    void'($fscanf(fd, "%d", n));
    frame_port   = new[n];
    frame_cycle  = new[n];
    frame_len    = new[n];
    frame_bad    = new[n];
    frame_offset = new[n];
    for (int i = 0; i < n; i++) begin
      void'($fscanf(fd, "%d %d %d %d %d", a, t, c, d, e));
      frame_port[i]   = a;
      frame_cycle[i]  = t;
      frame_len[i]    = c;
      frame_bad[i]    = d;
      frame_offset[i] = e;
      lane_queue[a].push_back(i);
    end
    $fclose(fd);
    $readmemh({case_dir, "/frames.hex"}, frame_bytes);

    fd = open_case("writes.txt");
    void'($fscanf(fd, "%d", n));
    write_cycle = new[n];
    write_kind  = new[n];
    write_addr  = new[n];
    write_value = new[n];
    write_mask  = new[n];
    for (int i = 0; i < n; i++)
      void'($fscanf(fd, "%d %d %h %h %h", write_cycle[i], write_kind[i], write_addr[i], write_value[i],
                    write_mask[i]));
    $fclose(fd);

    load_trace_rules();

    fd = open_case("memory.txt");
    void'($fscanf(fd, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(fd, "%h %h", a, line));
      host_mem[a] = line;
    end
    $fclose(fd);

    fd = open_case("allowed.txt");
    void'($fscanf(fd, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(fd, "%h", a));
      allowed[a] = 1'b1;
    end
    $fclose(fd);

    fd = open_case("run.txt");
    void'($fscanf(fd, "%d", run_cycles));
    $fclose(fd);
  endtask

  // checks at the end of the run
  task automatic check_memory();
    int          n, block;
    logic [127:0] words [4];
    logic [63:0] mask;
    int          bad_blocks;

    fd = open_case("expect_memory.txt");
    void'($fscanf(fd, "%d", n));
    for (int i = 0; i < n; i++) begin
      bit ok;
      int first_bad;
      void'($fscanf(fd, "%h %h %h %h %h %h", block, words[0], words[1], words[2], words[3], mask));
      ok = 1'b1;
      first_bad = -1;
      for (int k = 0; k < 4; k++) begin
        logic [127:0] line;
        int unsigned  key;
        key  = (block >> 4) + k;
        line = host_mem.exists(key) ? host_mem[key] : '0;
        for (int b = 0; b < 16; b++)
          if (mask[16 * k + b] && line[8 * b +: 8] != words[k][8 * b +: 8]) begin
            ok = 1'b0;
            if (first_bad < 0)
              first_bad = 16 * k + b;
          end
      end
      check(ok, $sformatf("memory block 0x%07x differs from byte %0d", block, first_bad));
    end
    $fclose(fd);

    bad_blocks = 0;
    foreach (written[key])
      if (!allowed.exists(key)) begin
        if (bad_blocks < 4)
          $display("write outside the predicted blocks at 0x%07x", key << 6);
        bad_blocks++;
      end
    check(bad_blocks == 0, $sformatf("%0d blocks written outside the predicted ones", bad_blocks));
  endtask

  task automatic check_ring();
    int           base, log2, total, qps, qp, n, slots;
    logic [127:0] record;
    logic [127:0] expect_qp [int][$];
    logic [127:0] seen_qp [int][$];
    int           extra;

    fd = open_case("expect_ring.txt");
    void'($fscanf(fd, "%h %d %d %d", base, log2, total, qps));
    for (int i = 0; i < qps; i++) begin
      void'($fscanf(fd, "%d %d", qp, n));
      for (int k = 0; k < n; k++) begin
        void'($fscanf(fd, "%h", record));
        expect_qp[qp].push_back(record);
      end
    end
    $fclose(fd);

    // records in ring order; the first pass writes phase 1
    slots = 1 << log2;
    extra = 0;
    for (int k = 0; k < slots; k++) begin
      int unsigned key;
      key    = (base >> 4) + k;
      record = host_mem.exists(key) ? host_mem[key] : '0;
      if (k < total) begin
        check(record[31] == 1'b1, $sformatf("ring record %0d has phase 0", k));
        record[31] = 1'b0;
        seen_qp[int'(record[23:16])].push_back(record);
      end else if (record != '0) begin
        extra++;
      end
    end
    check(extra == 0, $sformatf("ring holds %0d records past the %0d predicted", extra, total));

    foreach (expect_qp[q]) begin
      bit ok;
      string why;
      ok  = seen_qp.exists(q) && seen_qp[q].size() == expect_qp[q].size();
      why = $sformatf("qp %0d: %0d records, %0d predicted", q,
                      seen_qp.exists(q) ? seen_qp[q].size() : 0, expect_qp[q].size());
      for (int k = 0; ok && k < expect_qp[q].size(); k++)
        if (seen_qp[q][k] != expect_qp[q][k]) begin
          ok  = 1'b0;
          why = $sformatf("qp %0d record %0d is %032x, predicted %032x", q, k, seen_qp[q][k], expect_qp[q][k]);
        end
      check(ok, why);
    end
    foreach (seen_qp[q])
      check(expect_qp.exists(q), $sformatf("qp %0d has records and none predicted", q));
  endtask

  task automatic check_counters();
    int          n, addr;
    logic [31:0] value, got;
    string       name;
    bit          err;

    fd = open_case("expect_counters.txt");
    void'($fscanf(fd, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(fd, "%h %h %s", addr, value, name));
      bus(1'b0, 20'(addr), '0, got, err);
      if (plant && i == 0)
        value = value + 1;
      check(!err && got == value, $sformatf("%s reads %0d, predicted %0d", name, got, value));
    end
    $fclose(fd);
  endtask

  // event log for debugging, with +trace
  bit trace_on;

  always @(posedge clk) begin
    if (trace_on && running) begin
      longint t;
      t = longint'(cycle) - longint'(start_cycle);
      for (int p = 0; p < PORTS; p++)
        if (dut.cmt_valid[p] && dut.cmt_ready[p])
          $display("%0d commit lane %0d pkt %0d qp %0d psn %0d msn %0d index %0d len %0d", t, p,
                   dut.cmt_pkt[p].pkt, dut.cmt_pkt[p].qp, dut.cmt_pkt[p].psn, dut.cmt_pkt[p].msn,
                   dut.cmt_pkt[p].index, dut.cmt_pkt[p].seglen);
      for (int b = 0; b < BANKS; b++) begin
        if (dut.drop_valid[b] && dut.drop_ready[b])
          $display("%0d drop bank %0d pkt %0d psn %0d verdict %0d", t, b, dut.drop_pkt[b].pkt,
                   dut.drop_pkt[b].psn, dut.drop_verdict[b]);
        if (dut.acc_valid[b] && dut.acc_ready[b])
          $display("%0d accept bank %0d pkt %0d qp %0d psn %0d", t, b, dut.acc_pkt[b].pkt,
                   dut.acc_pkt[b].qp, dut.acc_pkt[b].psn);
        if (dut.base_take[b])
          $display("%0d base qp %0d psn %0d lost %0d first %0d count %0d", t, dut.base_qp[b],
                   dut.base_psn[b], dut.lost_valid[b], dut.lost_first[b], dut.lost_count[b]);
      end
      if (dut.xj_valid && dut.xj_ready)
        $display("%0d xjob pkt %0d mid %0d qp %0d va %08x len %0d", t, dut.xj_pkt, dut.xj_mid, dut.xj_qp,
                 dut.xj_va, dut.xj_len);
      if (dut.pj_valid && dut.pj_ready)
        $display("%0d pjob pkt %0d pa0 %07x len0 %0d pa1 %07x len %0d", t, dut.pj_pkt, dut.pj_pa0,
                 dut.pj_len0, dut.pj_pa1, dut.pj_len);
      if (dut.mu_oc_valid && dut.mu_oc_ready)
        $display("%0d outcome mid %0d code %0d", t, dut.mu_oc_mid, dut.mu_oc_code);
      if (dut.free_valid && dut.free_ready)
        $display("%0d free pkt %0d", t, dut.free_pkt);
      if (dut.cr_valid && dut.cr_ready)
        $display("%0d record %032x", t, dut.cr_data);
      if (dut.pt_req_valid && dut.pt_req_ready)
        $display("%0d table read pkt %0d for %b", t, dut.pt_pkt, dut.table_port.grant);
      if (dut.pt_rsp_valid)
        $display("%0d table answer pkt %0d qp %0d psn %0d to %b", t, dut.pt_rsp_pkt.pkt, dut.pt_rsp_pkt.qp,
                 dut.pt_rsp_pkt.psn, dut.table_port.rsp_valid);
      if (dut.hq_valid && dut.hq_ready)
        $display("%0d hole query qp %0d first %0d count %0d", t, dut.hq_qp, dut.hq_first, dut.hq_count);
      if (dut.hq_rsp_valid)
        $display("%0d hole answer psn %0d known %0d", t, dut.hq_rsp_psn, dut.hq_rsp_known);
      if (dreq_valid && dreq_ready)
        $display("%0d dreq qp %0d group %0d tag %0d", t, dreq_qp, dreq_group, dreq_tag);
      if (drsp_valid && drsp_ready && drsp_last)
        $display("%0d drsp tag %0d", t, drsp_tag);
      if (xreq_valid && xreq_ready)
        $display("%0d xreq qp %0d vpn %05x tag %0d", t, xreq_qp, xreq_vpn, xreq_tag);
      if (xrsp_valid && xrsp_ready)
        $display("%0d xrsp tag %0d fault %0d ppn %04x", t, xrsp_tag, xrsp_fault, xrsp_ppn);
    end
  end

  // stall counters for debugging, printed at the end with +trace
  longint stall_acc [BANKS], stall_base [BANKS], stall_ack [BANKS], stall_drop [BANKS], stall_in [BANKS];
  longint stall_xj, stall_pj, stall_oc, stall_free;

  always @(posedge clk) begin
    if (running) begin
      for (int b = 0; b < BANKS; b++) begin
        if (dut.acc_valid[b] && !dut.acc_ready[b]) stall_acc[b]++;
        if (dut.base_valid[b] && !dut.base_ready[b]) stall_base[b]++;
        if (dut.ack_valid[b] && !dut.ack_ready[b]) stall_ack[b]++;
        if (dut.drop_valid[b] && !dut.drop_ready[b]) stall_drop[b]++;
        if ((dut.bank_in_valid[b] & ~dut.bank_in_ready[b]) != 0) stall_in[b]++;
      end
      if (dut.xj_valid && !dut.xj_ready) stall_xj++;
      if (dut.pj_valid && !dut.pj_ready) stall_pj++;
      if (dut.mu_oc_valid && !dut.mu_oc_ready) stall_oc++;
      if (dut.free_valid && !dut.free_ready) stall_free++;
    end
  end

  // a counter takes a written value and keeps counting from it
  task automatic check_counter_write();
    logic [31:0] got;
    bit          err;
    bus_write(20'h00804, 32'h1234_5678);
    bus(1'b0, 20'h00804, '0, got, err);
    check(!err && got == 32'h1234_5678, $sformatf("bank 1 out_of_window reads 0x%08x after a write", got));
    bus_write(20'h00804, 32'h0);
    bus(1'b1, 20'h01000, '0, got, err);
    check(err, "a write to an address without a register is not refused");
  endtask

  // timed accesses of the case
  task automatic timed_read(input int i);
    logic [31:0] got;
    bit          err;
    bus(1'b0, 20'(write_addr[i]), '0, got, err);
    check(!err && (got & write_mask[i]) == (write_value[i] & write_mask[i]),
          $sformatf("register 0x%05x at %0d us reads 0x%08x (refused %0d), expected 0x%08x under mask 0x%08x",
                    write_addr[i], write_cycle[i] / CORE_MHZ, got, err, write_value[i], write_mask[i]));
  endtask

  task automatic refused_write(input int i);
    logic [31:0] unused;
    bit          err;
    bus(1'b1, 20'(write_addr[i]), write_value[i], unused, err);
    check(err, $sformatf("write to 0x%05x at %0d us is answered, expected the no-register code",
                         write_addr[i], write_cycle[i] / CORE_MHZ));
  endtask

  // trace rules, for cases that give trace.txt
  typedef struct {
    logic [7:0]  code;
    logic [95:0] data;
  } trace_event_t;

  // an expectation can also name the packet of the commit of (qp, psn)
  typedef struct {
    logic [7:0]  code;
    logic [95:0] mask;
    logic [95:0] value;
    int          count;
    int          commit_qp;
    int          commit_psn;
    string       name;
  } trace_expect_t;

  typedef struct {
    int qp;
    int psn;
    int msn;
    int outcome;
  } trace_outcome_t;

  bit             trace_rules = 1'b0;
  trace_event_t   trace_events [$];
  trace_expect_t  trace_expected [$];
  trace_outcome_t trace_outcomes [$];
  bit             trace_qps [int];
  logic [27:0]    xlat_asked [int];
  logic [19:0]    desc_asked [int];
  logic [95:0]    xlat_answers [$];
  logic [95:0]    desc_answers [$];

  // highest data bit of each code in the event table
  function automatic int top_bit(input logic [7:0] code);
    case (code)
      8'h01: return 12;
      8'h02: return 69;
      8'h03: return 36;
      8'h04: return 63;
      8'h05, 8'h06: return 55;
      8'h07: return 20;
      8'h08: return 19;
      8'h09: return 31;
      8'h0A: return 40;
      8'h0B: return 45;
      8'h0C: return 43;
      8'h0D: return 60;
      8'h0E: return 54;
      8'h0F: return 18;
      8'h10: return 5;
      8'h11: return 31;
      8'h12: return 51;
      default: return -1;
    endcase
  endfunction

  task automatic load_trace_rules();
    int          handle, n, a, b, c, d;
    logic [95:0] mask, value;
    string       name;
    int          commit_qp, commit_psn;
    handle = $fopen({case_dir, "/trace.txt"}, "r");
    if (handle == 0)
      return;
    trace_rules = 1'b1;
    void'($fscanf(handle, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(handle, "%d", a));
      trace_qps[a] = 1'b1;
    end
    void'($fscanf(handle, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(handle, "%d %d %d %d", a, b, c, d));
      trace_outcomes.push_back('{qp: a, psn: b, msn: c, outcome: d});
    end
    void'($fscanf(handle, "%d", n));
    for (int i = 0; i < n; i++) begin
      void'($fscanf(handle, "%h %h %h %d %d %d %s", a, mask, value, b, commit_qp, commit_psn, name));
      trace_expected.push_back('{code: 8'(a), mask: mask, value: value, count: b, commit_qp: commit_qp,
                                 commit_psn: commit_psn, name: name});
    end
    $fclose(handle);
  endtask

  always @(posedge clk) begin
    if (rst_n && trace_rules) begin
      if (tev_valid)
        trace_events.push_back('{code: tev_code, data: tev_data});
      if (xreq_valid && xreq_ready)
        xlat_asked[int'(xreq_tag)] = {xreq_qp, xreq_vpn};
      if (xrsp_valid && xrsp_ready) begin
        logic [27:0] asked;
        asked = xlat_asked.exists(int'(xrsp_tag)) ? xlat_asked[int'(xrsp_tag)] : '1;
        xlat_answers.push_back(96'({xrsp_large, xrsp_fault, xrsp_fault ? 15'd0 : xrsp_ppn, asked[19:0], asked[27:20]}));
      end
      if (dreq_valid && dreq_ready)
        desc_asked[int'(dreq_tag)] = {dreq_qp, dreq_group};
      if (drsp_valid && drsp_ready && drsp_last) begin
        logic [19:0] asked;
        asked = desc_asked.exists(int'(drsp_tag)) ? desc_asked[int'(drsp_tag)] : '1;
        desc_answers.push_back(96'({asked[11:0], asked[19:12]}));
      end
    end
  end

  task automatic check_trace();
    logic [31:0]  got, drops, reclaims, ecc_total;
    bit           err;
    int           packet_of [longint];
    bit           committed [longint];
    int           xlat_seen, desc_seen, reclaim_events, ecc_events;
    int           bad_field, bad_qp, bad_packet;

    bus(1'b0, 20'h00028, '0, drops, err);
    check(!err && drops == 0, $sformatf("trace: event_drops reads %0d, so the event checks are incomplete", drops));
    bus(1'b0, 20'h00924, '0, reclaims, err);
    ecc_total = 0;
    for (int m = 0; m < 12; m++) begin
      bus(1'b0, 20'(32'hA00 + 16 * m), '0, got, err);
      ecc_total += got;
      bus(1'b0, 20'(32'hA04 + 16 * m), '0, got, err);
      ecc_total += got;
    end

    // codes, unused bits and the qp of every event that concerns one
    bad_field = 0;
    bad_qp = 0;
    foreach (trace_events[i]) begin
      int top;
      top = top_bit(trace_events[i].code);
      if (top < 0 || (top < 95 && (trace_events[i].data >> (top + 1)) != 0)) begin
        if (bad_field < 4)
          $display("trace: event %02x with data %024x", trace_events[i].code, trace_events[i].data);
        bad_field++;
      end
      if (trace_events[i].code inside {[8'h02:8'h0E]} && !trace_qps.exists(int'(trace_events[i].data[7:0]))) begin
        if (bad_qp < 4)
          $display("trace: event %02x names qp %0d, which the case does not use", trace_events[i].code,
                   trace_events[i].data[7:0]);
        bad_qp++;
      end
    end
    check(trace_events.size() > 0, "trace: the core raised events");
    check(bad_field == 0, $sformatf("trace: %0d events with an unknown code or bits set above their fields",
                                    bad_field));
    check(bad_qp == 0, $sformatf("trace: %0d events of codes 0x02 to 0x0E whose bits 7:0 are not a qp of the case",
                                 bad_qp));

    // packet numbers from the commits, then outcomes and parks against them
    foreach (trace_events[i])
      if (trace_events[i].code == 8'h02) begin
        packet_of[{32'(trace_events[i].data[7:0]), 32'(trace_events[i].data[31:8])}] =
          int'(trace_events[i].data[67:58]);
        committed[{32'(trace_events[i].data[7:0]), 32'(trace_events[i].data[67:58])}] = 1'b1;
      end
    bad_packet = 0;
    foreach (trace_events[i]) begin
      longint key;
      int     packet;
      bit     known;
      key = {32'(trace_events[i].data[7:0]), 32'(trace_events[i].data[31:8])};
      if (trace_events[i].code == 8'h0D)
        packet = int'(trace_events[i].data[60:51]);
      else if (trace_events[i].code == 8'h0C)
        packet = int'(trace_events[i].data[43:34]);
      else
        continue;
      known = packet_of.exists(key) && packet_of[key] == packet;

      // a packet that waits for a translation may be reported with psn 0
      if (trace_events[i].code == 8'h0C && trace_events[i].data[33] && trace_events[i].data[31:8] == '0)
        known = committed.exists({32'(trace_events[i].data[7:0]), 32'(packet)});
      if (!known) begin
        if (bad_packet < 4)
          $display("trace: event %02x of qp %0d psn %0d names packet %0d, its commit packet %0d (data %024x)",
                   trace_events[i].code, trace_events[i].data[7:0], trace_events[i].data[31:8], packet,
                   packet_of.exists(key) ? packet_of[key] : -1, trace_events[i].data);
        bad_packet++;
      end
    end
    check(bad_packet == 0, $sformatf("trace: %0d outcome or park events whose packet differs from the commit",
                                     bad_packet));

    foreach (trace_outcomes[k]) begin
      int found;
      found = 0;
      foreach (trace_events[i])
        if (trace_events[i].code == 8'h0D && int'(trace_events[i].data[7:0]) == trace_outcomes[k].qp &&
            int'(trace_events[i].data[31:8]) == trace_outcomes[k].psn &&
            int'(trace_events[i].data[47:32]) == trace_outcomes[k].msn &&
            int'(trace_events[i].data[50:48]) == trace_outcomes[k].outcome)
          found++;
      check(found == 1, $sformatf("trace: %0d outcome events for qp %0d psn %0d msn %0d outcome %0d, expected 1",
                                  found, trace_outcomes[k].qp, trace_outcomes[k].psn, trace_outcomes[k].msn,
                                  trace_outcomes[k].outcome));
    end
    begin
      int outcomes;
      outcomes = 0;
      foreach (trace_events[i]) if (trace_events[i].code == 8'h0D) outcomes++;
      check(outcomes == trace_outcomes.size(), $sformatf("trace: %0d outcome events for %0d accepted packets",
                                                         outcomes, trace_outcomes.size()));
    end

    // one response event per response at the core boundary, in order
    xlat_seen = 0;
    desc_seen = 0;
    reclaim_events = 0;
    ecc_events = 0;
    foreach (trace_events[i]) begin
      case (trace_events[i].code)
        8'h0B: begin
          // the physical page of a fault is not given
          if (xlat_seen < xlat_answers.size()) begin
            logic [44:0] mask;
            mask = xlat_answers[xlat_seen][43] ? ~45'(15'h7FFF << 28) : '1;
            check((trace_events[i].data[44:0] & mask) == (xlat_answers[xlat_seen][44:0] & mask),
                  $sformatf("trace: translation response %0d carries %012x, the response %012x", xlat_seen,
                            trace_events[i].data[44:0], xlat_answers[xlat_seen][44:0]));
          end
          xlat_seen++;
        end
        8'h08: begin
          if (desc_seen < desc_answers.size())
            check(trace_events[i].data[19:0] == desc_answers[desc_seen][19:0],
                  $sformatf("trace: descriptor response %0d carries %05x, the response %05x", desc_seen,
                            trace_events[i].data[19:0], desc_answers[desc_seen][19:0]));
          desc_seen++;
        end
        8'h09: reclaim_events++;
        8'h0F: ecc_events++;
        default: ;
      endcase
    end
    check(xlat_seen == xlat_answers.size(), $sformatf("trace: %0d translation response events for %0d responses",
                                                      xlat_seen, xlat_answers.size()));
    check(desc_seen == desc_answers.size(), $sformatf("trace: %0d descriptor response events for %0d responses",
                                                      desc_seen, desc_answers.size()));
    check(reclaim_events == int'(reclaims), $sformatf("trace: %0d pool reclaim events, pool_reclaims reads %0d",
                                                      reclaim_events, reclaims));
    check(ecc_events == int'(ecc_total), $sformatf("trace: %0d ECC error events, the ECC counters read %0d",
                                                   ecc_events, ecc_total));

    // events the case was built to raise
    foreach (trace_expected[k]) begin
      int     found, packet;
      longint key;
      found = 0;
      key = {32'(trace_expected[k].commit_qp), 32'(trace_expected[k].commit_psn)};
      packet = (trace_expected[k].commit_qp >= 0 && packet_of.exists(key)) ? packet_of[key] : -1;
      foreach (trace_events[i])
        if (trace_events[i].code == trace_expected[k].code &&
            (trace_events[i].data & trace_expected[k].mask) == trace_expected[k].value &&
            (trace_expected[k].commit_qp < 0 ||
             (trace_events[i].code == 8'h0C && int'(trace_events[i].data[43:34]) == packet) ||
             (trace_events[i].code == 8'h0D && int'(trace_events[i].data[60:51]) == packet)))
          found++;
      check(found == trace_expected[k].count, $sformatf("trace: %0d events %s (code %02x), expected %0d", found,
                                                        trace_expected[k].name, trace_expected[k].code,
                                                        trace_expected[k].count));
    end
    $display("trace: %0d events, %0d translation and %0d descriptor responses", trace_events.size(),
             xlat_answers.size(), desc_answers.size());
  endtask

  // main sequence
  initial begin
    int next_write;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case= folder given");
      $display("0 passed, 1 failed");
      $finish;
    end
    plant = $test$plusargs("plant");
    trace_on = $test$plusargs("trace");
    for (int q = 0; q < 256; q++) begin
      desc_extra[q] = 0;
      xlat_extra[q] = 0;
    end
    for (int p = 0; p < PORTS; p++)
      lane_frame[p] = -1;
    load_case();

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (600) @(posedge clk);

    foreach (setup_addr[i])
      bus_write(20'(setup_addr[i]), setup_value[i]);

    start_cycle = cycle;
    running     = 1'b1;

    next_write = 0;
    while (longint'(cycle) < longint'(start_cycle) + run_cycles) begin
      if (next_write < write_cycle.size() &&
          longint'(cycle) >= longint'(start_cycle) + write_cycle[next_write]) begin
        case (write_kind[next_write])
          1: desc_extra[write_addr[next_write]] = write_value[next_write];
          2: xlat_extra[write_addr[next_write]] = write_value[next_write];
          3: timed_read(next_write);
          4: refused_write(next_write);
          default: bus_write(20'(write_addr[next_write]), write_value[next_write]);
        endcase
        next_write++;
      end else begin
        @(posedge clk);
      end
    end

    check_counters();
    if (trace_rules)
      check_trace();
    check_counter_write();
    check_memory();
    check_ring();
    check(bus_errors == 0, $sformatf("%0d register accesses failed", bus_errors));
    check(bus_slow == 0, $sformatf("%0d register accesses took over %0d cycles, worst %0d",
                                   bus_slow, BUS_LIMIT, bus_worst));
    check(drsp_not_ready == 0 && xrsp_not_ready == 0,
          $sformatf("responses held back: %0d descriptor beats, %0d translations", drsp_not_ready, xrsp_not_ready));
    for (int p = 0; p < PORTS; p++)
      check(lane_queue[p].size() == 0 && lane_frame[p] < 0, $sformatf("lane %0d did not take every frame", p));

    if (trace_on) begin
      for (int b = 0; b < BANKS; b++)
        $display("stall bank %0d: in %0d acc %0d base %0d ack %0d drop %0d", b, stall_in[b], stall_acc[b],
                 stall_base[b], stall_ack[b], stall_drop[b]);
      $display("stall xj %0d pj %0d oc %0d free %0d", stall_xj, stall_pj, stall_oc, stall_free);
    end
    $display("stat cycles %0d bursts %0d register worst %0d", cycle - start_cycle, bursts_written, bus_worst);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // a run that does not finish fails
  initial begin
    #(64'd20_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
