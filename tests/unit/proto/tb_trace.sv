`timescale 1ns / 1ps

module tb_trace;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic clk = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_n = 1'b1;
  logic tx_hold = 1'b0;
  logic rst_tx_n;
  logic [1:0] tx_release;

  always #10 clk = ~clk;
  always #4 clk_tx = ~clk_tx;

  initial begin
    #1;
    rst_n = 1'b0;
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

  // dut
  logic         tev_valid = 1'b0;
  logic [7:0]   tev_code = '0;
  logic [95:0]  tev_data = '0;
  logic         rb_req = 1'b0, rb_we = 1'b0, rb_ack, rb_err;
  logic [7:0]   rb_addr = '0;
  logic [31:0]  rb_wdata = '0, rb_rdata;
  logic         wb_valid = 1'b0, wb_ready, wd_valid, wd_ready;
  logic [9:0]   wb_index = '0;
  logic [10:0]  wb_count = '0;
  logic [143:0] wd_data;
  logic         triggered;

  logic [0:0]       sd_req_valid, sd_req_ready, sd_req_write, sd_wr_ack, sd_rd_valid;
  logic [0:0][26:6] sd_req_addr;
  logic [0:0][7:0]  sd_req_beats, sd_req_wmask;
  logic [0:0][63:0] sd_req_wdata;
  logic [63:0]      sd_rd_data;
  logic [2:0]       sd_rd_beat;
  logic             sd_rd_last, sd_ready;

  rrs_trace dut (
    .clk(clk), .rst_n(rst_n), .tx_hold(tx_stop),
    .tev_valid(tev_valid), .tev_code(tev_code), .tev_data(tev_data),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_index(wb_index), .wb_count(wb_count),
    .wd_valid(wd_valid), .wd_ready(wd_ready), .wd_data(wd_data),
    .triggered(triggered),
    .clk_tx(clk_tx), .rst_tx_n(rst_tx_n),
    .sd_req_valid(sd_req_valid[0]), .sd_req_ready(sd_req_ready[0]), .sd_req_write(sd_req_write[0]),
    .sd_req_addr(sd_req_addr[0]), .sd_req_beats(sd_req_beats[0]), .sd_req_wdata(sd_req_wdata[0]),
    .sd_req_wmask(sd_req_wmask[0]), .sd_wr_ack(sd_wr_ack[0])
  );

  sdram_client_model #(.CLIENTS(1)) sdram (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .req_valid(sd_req_valid), .req_ready(sd_req_ready), .req_write(sd_req_write),
    .req_addr(sd_req_addr), .req_beats(sd_req_beats), .req_wdata(sd_req_wdata), .req_wmask(sd_req_wmask),
    .rd_valid(sd_rd_valid), .rd_data(sd_rd_data), .rd_beat(sd_rd_beat), .rd_last(sd_rd_last),
    .wr_ack(sd_wr_ack), .ready(sd_ready)
  );

  // reference: the capture rules applied to the same events, cycle by cycle
  bit           m_active, m_triggered, m_stopped, m_force;
  int           m_pretrigger = 256, m_pretrigger_armed = 256;
  longint       m_post = 0;
  logic [7:0]   m_code = '0, m_qp = '0;
  bit           m_match = 0;
  logic [31:0]  m_mask [8];
  logic [143:0] m_window [$];
  longint       m_next_n, m_last_kept;
  int           m_tokens = 256, m_timer = 0;
  longint       m_dropped, m_kept;
  longint       m_cycle = 0;
  bit           m_full_possible = 0;
  bit           m_exact = 1;

  typedef struct {
    longint       n;
    logic [143:0] rec;
    bit           kept;
  } streamed_t;

  streamed_t    m_stream [$];

  logic         e_valid = 1'b0;
  logic [7:0]   e_code;
  logic [95:0]  e_data;
  logic [31:0]  e_cycle;

  always @(posedge clk) begin
    if (rst_n) begin
      bit use_token, trig;
      logic [143:0] rec;
      use_token = 0;
      if (m_active && e_valid) begin
        trig = !m_triggered && (m_force || (e_code == m_code && (!m_match || e_data[7:0] == m_qp)));
        rec = {e_data, e_cycle, 6'd0, 1'b0, trig, e_code};
        if (!m_triggered) begin
          if (trig) begin
            streamed_t s;
            m_window.push_back(rec);
            m_triggered = 1;
            m_force = 0;
            s.n = 0;
            s.rec = rec;
            s.kept = m_tokens != 0 && !tx_stop;
            use_token = s.kept;
            if (s.kept) begin m_last_kept = 0; m_kept++; end
            else m_dropped++;
            m_stream.push_back(s);
            m_next_n = 1;
          end else if (m_mask[e_code[7:5]][e_code[4:0]] && m_pretrigger_armed != 0) begin
            m_window.push_back(rec);
            if (m_window.size() > m_pretrigger_armed) void'(m_window.pop_front());
          end
        end else if (m_mask[e_code[7:5]][e_code[4:0]]) begin
          streamed_t s;
          s.n = m_next_n;
          s.rec = rec;
          s.rec[9] = m_next_n - m_last_kept != 1;
          s.kept = m_tokens != 0 && !tx_stop && m_window.size() < 512;
          use_token = s.kept;
          if (s.kept) begin m_last_kept = m_next_n; m_kept++; end
          else m_dropped++;
          m_stream.push_back(s);
          if (m_post != 0 && m_next_n == m_post) begin
            m_active = 0;
            m_stopped = 1;
          end
          m_next_n++;
        end
      end
      if (m_timer == 24) begin
        m_timer = 0;
        m_tokens = m_tokens + (m_tokens != 256) - use_token;
      end else begin
        m_timer++;
        m_tokens = m_tokens - use_token;
      end
      m_cycle <= m_cycle + 1;
      e_valid <= tev_valid;
      e_code  <= tev_code;
      e_data  <= tev_data;
      e_cycle <= 32'(m_cycle);
    end
  end

  // events: one a cycle at most, driven at the falling edge
  task automatic event_now(input logic [7:0] code, input logic [95:0] data);
    @(negedge clk);
    tev_valid = 1'b1;
    tev_code  = code;
    tev_data  = data;
    @(negedge clk);
    tev_valid = 1'b0;
  endtask

  function automatic logic [95:0] some_data(input int qp);
    return {$urandom, $urandom, $urandom} & ~96'hFF | 96'(qp);
  endfunction

  // random events, none with the trigger code unless asked
  task automatic events(input int count, input int gap_max, input logic [7:0] avoid);
    for (int i = 0; i < count; i++) begin
      logic [7:0] code;
      do code = 8'($urandom_range(1, 18)); while (code == avoid);
      @(negedge clk);
      tev_valid = 1'b1;
      tev_code  = code;
      tev_data  = some_data($urandom_range(255));
      if (gap_max != 0) begin
        @(negedge clk);
        tev_valid = 1'b0;
        repeat ($urandom_range(gap_max - 1)) @(negedge clk);
      end
    end
    @(negedge clk);
    tev_valid = 1'b0;
  endtask

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    @(negedge clk);
    rb_req = 1'b1; rb_we = we; rb_addr = addr; rb_wdata = wdata;
    @(negedge clk);
    rb_req = 1'b0;
    while (!rb_ack) @(negedge clk);
    rdata = rb_rdata;
    err = rb_err;
  endtask

  logic [31:0] rdata;
  bit          err;

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    reg_access(1, addr, wdata, rdata, err);
    check(!err, $sformatf("write of trace register 0x%02x", addr));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] want, input string what);
    reg_access(0, addr, 0, rdata, err);
    check(!err && rdata == want, $sformatf("%s: 0x%02x reads 0x%08x, want 0x%08x", what, addr, rdata, want));
  endtask

  logic [26:6] ring_base;
  int          ring_log2;

  // set up and arm both the dut and the reference
  task automatic arm(input int pretrigger, input logic [7:0] code, input int qp, input bit match,
                     input longint post, input logic [26:6] base, input int log2);
    reg_write(8'h08, 32'(pretrigger));
    reg_write(8'h04, {15'd0, match, 8'(qp), code});
    reg_write(8'h0C, 32'(post));
    reg_write(8'h10, {5'd0, base, 6'd0});
    reg_write(8'h14, 32'(log2));
    ring_base = base;
    ring_log2 = log2;
    m_pretrigger = pretrigger;
    m_code = code;
    m_qp = 8'(qp);
    m_match = match;
    m_post = post;
    reg_write(8'h00, 32'h1);
    m_active = 1;
    m_triggered = 0;
    m_stopped = 0;
    m_force = 0;
    m_pretrigger_armed = pretrigger;
    m_window = {};
    m_stream = {};
    m_next_n = 0;
    m_last_kept = -1;
    m_dropped = 0;
    m_kept = 0;
    m_tokens = 256;
  endtask

  task automatic set_mask(input int w, input logic [31:0] value);
    reg_write(8'h40 + 8'(4 * w), value);
    m_mask[w] = value;
  endtask

  // wait for the stream to drain into memory
  task automatic drain();
    int stable;
    stable = 0;
    while (stable < 200) begin
      @(negedge clk);
      if (dut.stream_count == 0 && !dut.trigger_queued && dut.mstate == 0 && dut.flight == 0)
        stable++;
      else
        stable = 0;
    end
  endtask

  // the window through the burst port
  task automatic window_read(input int index, input int count, output logic [143:0] records [$]);
    records = {};
    @(negedge clk);
    wb_valid = 1'b1;
    wb_index = 10'(index);
    wb_count = 11'(count);
    while (!wb_ready) @(negedge clk);
    @(negedge clk);
    wb_valid = 1'b0;
    while (records.size() < count) begin
      if (wd_valid && wd_ready) records.push_back(wd_data);
      @(negedge clk);
    end
  endtask

  always @(posedge clk) wd_ready <= $urandom_range(3) != 0;

  task automatic check_window(input string what);
    logic [143:0] got [$];
    bit same;
    reg_expect(8'h18, 32'(m_window.size()), {what, ": window_count"});
    if (m_window.size() == 0) return;
    window_read(0, m_window.size(), got);
    same = got.size() == m_window.size();
    for (int i = 0; same && i < got.size(); i++)
      if (got[i] !== m_window[i]) begin
        same = 0;
        $display("  window %0d: %036x, want %036x", i, got[i], m_window[i]);
      end
    check(same, {what, ": window contents"});
  endtask

  // ring contents: the last kept record of each slot, in n order
  task automatic check_ring(input string what, input bit exact);
    int slots, bad, kept, missing;
    logic [143:0] want_rec [int];
    longint want_n [int];
    slots = (1 << ring_log2) / 32;
    foreach (m_stream[i])
      if (m_stream[i].kept || !exact) begin
        int slot;
        slot = int'(m_stream[i].n % slots);
        if (exact) begin
          want_rec[slot] = m_stream[i].rec;
          want_n[slot] = m_stream[i].n;
        end
      end
    bad = 0;
    kept = 0;
    if (exact) begin
      foreach (want_rec[slot]) begin
        logic [26:0] at;
        logic [255:0] got, want;
        at = {ring_base, 6'd0} + 27'(32 * slot);
        for (int b = 0; b < 4; b++) got[64*b +: 64] = sdram.peek(at + 27'(8 * b));
        want = {64'd0, 32'(want_n[slot]), 16'd0, want_rec[slot]};
        if (got !== want) begin
          if (bad < 3) $display("  slot %0d: %064x, want %064x", slot, got, want);
          bad++;
        end
      end
      check(bad == 0, $sformatf("%s: %0d ring slots differ", what, bad));
    end else begin
      // every slot that holds a record of this capture holds the right one
      foreach (m_stream[i]) begin
        logic [26:0] at;
        logic [255:0] got;
        int slot;
        slot = int'(m_stream[i].n % slots);
        at = {ring_base, 6'd0} + 27'(32 * slot);
        for (int b = 0; b < 4; b++) got[64*b +: 64] = sdram.peek(at + 27'(8 * b));
        if (got[191:160] == 32'(m_stream[i].n) && got[143:0] == m_stream[i].rec) kept++;
        else if (got[191:160] == 32'(m_stream[i].n)) begin
          logic [143:0] r;
          r = m_stream[i].rec;
          r[9] = got[9];
          if (got[143:0] == r) kept++;
          else begin
            if (bad < 3) $display("  n %0d: %036x, want %036x", m_stream[i].n, got[143:0], m_stream[i].rec);
            bad++;
          end
        end
      end
      check(bad == 0, $sformatf("%s: %0d slots hold a wrong record", what, bad));
    end
  endtask

  task automatic check_counts(input string what);
    reg_access(0, 8'h20, 0, rdata, err);
    check(rdata == 32'(m_kept), $sformatf("%s: trace_written %0d, want %0d", what, rdata, m_kept));
    reg_access(0, 8'h24, 0, rdata, err);
    check(rdata == 32'(m_dropped), $sformatf("%s: trace_dropped %0d, want %0d", what, rdata, m_dropped));
  endtask

  initial begin
    logic [143:0] got [$];
    for (int w = 0; w < 8; w++) m_mask[w] = '1;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // reset values
    reg_expect(8'h00, 0, "trace_control after reset");
    reg_expect(8'h08, 256, "pretrigger after reset");
    reg_expect(8'h14, 20, "trace_log2 after reset");
    reg_expect(8'h5C, 32'hFFFF_FFFF, "event_mask[7] after reset");
    reg_access(0, 8'h1C, 0, rdata, err);
    check(err, "no register at 0x1C");
    reg_write(8'h14, 3);
    reg_expect(8'h14, 12, "trace_log2 below 12 held at 12");
    reg_write(8'h14, 31);
    reg_expect(8'h14, 26, "trace_log2 above 26 held at 26");

    // default window, trigger late, slow stream
    arm(256, 8'h0B, 0, 0, 0, 21'h010000, 16);
    reg_expect(8'h00, 32'h1, "armed");
    events(1500, 0, 8'h0B);
    check(!triggered, "no trigger before its code");
    event_now(8'h0B, some_data(7));
    reg_expect(8'h00, 32'h3, "armed and triggered");
    check(triggered, "triggered output");
    events(400, 30, 8'h00);
    drain();
    check_window("default");
    check_ring("default", 1);
    check_counts("default");

    // no window before the trigger, qp match, some codes masked
    set_mask(0, 32'hFFFF_FFF0);
    arm(0, 8'h04, 33, 1, 0, 21'h020000, 14);
    for (int i = 0; i < 300; i++) begin
      if (i % 50 == 49) event_now(8'h04, some_data(32));
      else event_now(8'($urandom_range(1, 18)), some_data($urandom_range(255)));
    end
    check(!triggered, "qp match keeps other qps from triggering");
    event_now(8'h04, some_data(33));
    repeat (2) @(negedge clk);
    check(triggered, "qp match triggers");
    events(300, 40, 8'h00);
    drain();
    check_window("pretrigger 0");
    check_ring("pretrigger 0", 1);
    check_counts("pretrigger 0");
    set_mask(0, '1);

    // the trigger record is kept although its code is masked out
    set_mask(0, 32'h0000_0000);
    arm(5, 8'h02, 0, 0, 0, 21'h030000, 12);
    events(100, 0, 8'h02);
    event_now(8'h02, some_data(1));
    events(100, 30, 8'h00);
    drain();
    check_window("masked trigger");
    check_ring("masked trigger", 1);
    check_counts("masked trigger");
    set_mask(0, '1);

    // force, post_count, and the ring wrapping
    arm(20, 8'hFF, 0, 0, 200, 21'h040000, 12);
    events(100, 0, 8'h00);
    reg_write(8'h00, 32'h2);
    m_force = 1;
    events(1, 0, 8'h00);
    events(260, 28, 8'h00);
    drain();
    reg_expect(8'h00, 32'h6, "stopped after post_count");
    check_window("force");
    check_ring("post_count and wrap", 1);
    check_counts("post_count and wrap");

    // the stop bit
    arm(10, 8'h05, 0, 0, 0, 21'h050000, 16);
    events(50, 0, 8'h05);
    event_now(8'h05, some_data(0));
    events(40, 30, 8'h00);
    reg_write(8'h00, 32'h4);
    m_active = 0;
    m_stopped = 1;
    events(40, 30, 8'h00);
    drain();
    reg_expect(8'h00, 32'h6, "stopped by the stop bit");
    check_ring("stop bit", 1);
    check_counts("stop bit");

    // rate: a burst of one event a cycle keeps 256 and then one in 25
    arm(100, 8'h06, 0, 0, 0, 21'h060000, 16);
    events(200, 0, 8'h06);
    event_now(8'h06, some_data(0));
    events(1200, 0, 8'h00);
    events(200, 40, 8'h00);
    drain();
    check(m_dropped > 500 && m_kept > 256, $sformatf("rate burst kept %0d and dropped %0d", m_kept, m_dropped));
    check_window("rate");
    check_ring("rate", 1);
    check_counts("rate");

    // a full window leaves no room for the stream
    arm(511, 8'h07, 0, 0, 0, 21'h070000, 16);
    events(600, 0, 8'h07);
    event_now(8'h07, some_data(0));
    events(50, 30, 8'h00);
    drain();
    check_window("full window");
    check(m_kept == 1, "only the trigger record streams from a full window");
    check_ring("full window", 1);
    check_counts("full window");

    // the sdram holds the stream back, so it fills and long gaps form
    sdram.blocked_client = 0;
    arm(500, 8'h08, 0, 0, 0, 21'h080000, 18);
    events(600, 0, 8'h08);
    event_now(8'h08, some_data(0));
    events(200, 30, 8'h00);
    sdram.blocked_client = -1;
    events(300, 30, 8'h00);
    drain();
    begin
      longint written, dropped;
      reg_access(0, 8'h20, 0, rdata, err);
      written = rdata;
      reg_access(0, 8'h24, 0, rdata, err);
      dropped = rdata;
      check(written + dropped == m_stream.size() && dropped > 100,
            $sformatf("stream full: %0d written and %0d dropped of %0d", written, dropped, m_stream.size()));
      m_kept = written;
    end
    check_ring("stream full", 0);
    check_window("stream full");

    // a clk_tx reset loses what is in flight and counts it
    arm(50, 8'h09, 0, 0, 0, 21'h090000, 16);
    events(100, 0, 8'h09);
    event_now(8'h09, some_data(0));
    fork
      events(600, 2, 8'h00);
      begin
        repeat (300) @(negedge clk);
        tx_hold = 1'b1;
        repeat (40) @(negedge clk);
        tx_hold = 1'b0;
      end
    join
    events(100, 30, 8'h00);
    drain();
    begin
      longint written, dropped;
      reg_access(0, 8'h20, 0, rdata, err);
      written = rdata;
      reg_access(0, 8'h24, 0, rdata, err);
      dropped = rdata;
      check(written + dropped == m_stream.size() && dropped > 0,
            $sformatf("clk_tx reset: %0d written and %0d dropped of %0d", written, dropped, m_stream.size()));
    end
    check_ring("clk_tx reset", 0);

    // arming again while records stream
    arm(30, 8'h0A, 0, 0, 0, 21'h0A0000, 16);
    events(40, 0, 8'h0A);
    event_now(8'h0A, some_data(0));
    events(300, 0, 8'h00);
    arm(30, 8'h0C, 0, 0, 0, 21'h0B0000, 16);
    events(40, 0, 8'h0C);
    event_now(8'h0C, some_data(0));
    events(100, 30, 8'h00);
    drain();
    check_window("armed again");
    check_ring("armed again", 1);
    check_counts("armed again");

    // window reads while the stream uses the same memory port
    arm(200, 8'h0D, 0, 0, 0, 21'h0C0000, 16);
    events(300, 0, 8'h0D);
    event_now(8'h0D, some_data(0));
    fork
      events(400, 3, 8'h00);
      for (int i = 0; i < 5; i++) begin
        window_read(0, 201, got);
        check(got.size() == 201 && got[200] === m_window[200] && got[0] === m_window[0],
              "window read beside the stream");
      end
    join
    drain();
    check_ring("window reads beside the stream", 1);
    check_counts("window reads beside the stream");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
