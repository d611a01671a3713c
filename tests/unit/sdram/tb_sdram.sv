`timescale 1ns / 1ps

module tb_sdram;

  // a nonzero value builds the controller with tRCD one cycle short
  parameter int BROKEN = 0;
  parameter int QUICK  = 0;

  localparam real PERIOD       = 8.0;
  // clk_sdram phase, and i/o cell plus flight each way, from Timing budget
  localparam real PHASE        = 4.0;
  localparam real BOARD_OUT    = 3.3;
  localparam real BOARD_IN     = 1.2;
  localparam int  CLIENTS      = 3;
  localparam int  POOL         = 96;
  localparam int  MAX_OPS      = 4096;
  localparam int  INIT_WAIT    = 25000;
  localparam int  T_RCD        = BROKEN ? 2 : 3;

  logic clk = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_n = 1'b1;
  logic por_n = 1'b1;

  // resets fall after time zero so that every flop sees the edge
  initial begin
    #1;
    rst_n = 1'b0;
    por_n = 1'b0;
  end

  always #(PERIOD / 2) clk = ~clk;
  always @(clk) clk_sdram <= #(PHASE) clk;

  // client ports
  logic [CLIENTS-1:0]       req_valid;
  logic [CLIENTS-1:0]       req_ready;
  logic [CLIENTS-1:0]       req_write;
  logic [CLIENTS-1:0][26:6] req_addr;
  logic [CLIENTS-1:0][7:0]  req_beats;
  logic [CLIENTS-1:0][63:0] req_wdata;
  logic [CLIENTS-1:0][7:0]  req_wmask;
  logic [CLIENTS-1:0]       rd_valid;
  logic [63:0]              rd_data;
  logic [2:0]               rd_beat;
  logic                     rd_last;
  logic [CLIENTS-1:0]       wr_ack;
  logic                     ready;
  logic                     stat_activate, stat_refresh;

  // pads
  logic        pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
  logic [1:0]  pad_ba;
  logic [12:0] pad_a;
  logic [7:0]  pad_dqm;
  logic [63:0] pad_dq_out;
  logic [7:0]  pad_dq_oe;
  logic [63:0] pad_dq_in;

  // fpga pins and device pins
  wire  [1:0]  pin_clk;
  wire         pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  wire  [1:0]  pin_ba;
  wire  [12:0] pin_a;
  wire  [7:0]  pin_dqm;
  wire  [63:0] pin_dq;
  wire  [1:0]  dev_clk;
  wire         dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
  wire  [1:0]  dev_ba;
  wire  [12:0] dev_a;
  wire  [7:0]  dev_dqm;
  wire  [63:0] dev_dq;

  rrs_sdram #(
    .INIT_WAIT(INIT_WAIT),
    .T_RCD(T_RCD)
  ) dut (
    .clk(clk), .rst_n(rst_n), .por_n(por_n),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_addr(req_addr),
    .req_beats(req_beats), .req_wdata(req_wdata), .req_wmask(req_wmask),
    .rd_valid(rd_valid), .rd_data(rd_data), .rd_beat(rd_beat), .rd_last(rd_last), .wr_ack(wr_ack),
    .ready(ready), .stat_activate(stat_activate), .stat_refresh(stat_refresh),
    .pad_cke(pad_cke), .pad_cs_n(pad_cs_n), .pad_ras_n(pad_ras_n), .pad_cas_n(pad_cas_n),
    .pad_we_n(pad_we_n), .pad_ba(pad_ba), .pad_a(pad_a), .pad_dqm(pad_dqm),
    .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in)
  );

  rrs_sdram_io io (
    .clk(clk), .clk_sdram(clk_sdram),
    .pad_cke(pad_cke), .pad_cs_n(pad_cs_n), .pad_ras_n(pad_ras_n), .pad_cas_n(pad_cas_n),
    .pad_we_n(pad_we_n), .pad_ba(pad_ba), .pad_a(pad_a), .pad_dqm(pad_dqm),
    .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in),
    .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
    .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a),
    .sdram_dqm(pin_dqm), .sdram_dq(pin_dq)
  );

  // board: output delay of the i/o cell plus trace, and the trace back
  assign #(BOARD_OUT) dev_clk   = pin_clk;
  assign #(BOARD_OUT) dev_cke   = pin_cke;
  assign #(BOARD_OUT) dev_cs_n  = pin_cs_n;
  assign #(BOARD_OUT) dev_ras_n = pin_ras_n;
  assign #(BOARD_OUT) dev_cas_n = pin_cas_n;
  assign #(BOARD_OUT) dev_we_n  = pin_we_n;
  assign #(BOARD_OUT) dev_ba    = pin_ba;
  assign #(BOARD_OUT) dev_a     = pin_a;
  assign #(BOARD_OUT) dev_dqm   = pin_dqm;

  for (genvar i = 0; i < 64; i++) begin : g_trace
    assign #(BOARD_OUT) dev_dq[i] = io.g_dq[i].tristate_q ? 1'bz : io.g_dq[i].data_q;
  end
  for (genvar i = 0; i < 4; i++) begin : g_return
    assign #(BOARD_IN) pin_dq[8*i +: 8]      = device_a.drive_en[i] ? dev_dq[8*i +: 8] : 8'bz;
    assign #(BOARD_IN) pin_dq[32 + 8*i +: 8] = device_b.drive_en[i] ? dev_dq[32 + 8*i +: 8] : 8'bz;
  end

  sdram_model #(.REFRESH_DEBT(1)) device_a (
    .clk(dev_clk[0]), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm[3:0]), .dq(dev_dq[31:0])
  );

  sdram_model #(.REFRESH_DEBT(1)) device_b (
    .clk(dev_clk[1]), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm[7:4]), .dq(dev_dq[63:32])
  );

  // address pool: a few rows per bank so that banks collide
  logic [26:6] pool_addr [POOL];
  logic [63:0] memory [POOL][8];

  // operations per client
  logic        op_write [CLIENTS][MAX_OPS];
  int          op_pool  [CLIENTS][MAX_OPS];
  logic [7:0]  op_beats [CLIENTS][MAX_OPS];
  logic [63:0] op_data  [CLIENTS][MAX_OPS][8];
  logic [7:0]  op_mask  [CLIENTS][MAX_OPS][8];
  int          op_count [CLIENTS];
  int          op_next  [CLIENTS];
  int          op_gap   [CLIENTS];

  // expected read beats and write acks per client
  logic [63:0] expect_data [CLIENTS][MAX_OPS*8];
  logic [2:0]  expect_beat [CLIENTS][MAX_OPS*8];
  logic        expect_last [CLIENTS][MAX_OPS*8];
  int          expect_op   [CLIENTS][MAX_OPS*8];
  int          expect_head [CLIENTS];
  int          expect_tail [CLIENTS];
  int          ack_op      [CLIENTS][MAX_OPS];
  int          ack_head    [CLIENTS];
  int          ack_tail    [CLIENTS];

  int   check_errors = 0;
  int   passed = 0;
  int   failed = 0;
  logic stop_drivers = 1'b0;

  // write beats collected by the monitor
  logic [63:0] load_data [CLIENTS][8];
  logic [7:0]  load_mask [CLIENTS][8];
  int          load_beat [CLIENTS];

  function automatic int model_errors();
    return device_a.errors + device_b.errors;
  endfunction

  function automatic logic [7:0] enabled(input logic [7:0] beats);
    return (beats == 8'h00) ? 8'hff : beats;
  endfunction

  task automatic error(input string text);
    check_errors++;
    if (check_errors <= 20)
      $display("%0.1f ns: check: %s", $realtime, text);
  endtask

  // request monitor: the reference memory follows the order of acceptance
  always @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (req_valid[c] && req_ready[c]) begin
        int op;
        op = op_next[c];
        if (req_write[c]) begin
          load_data[c][load_beat[c]] = req_wdata[c];
          load_mask[c][load_beat[c]] = req_wmask[c];
          load_beat[c]++;
          if (load_beat[c] == 8) begin
            int p;
            logic [7:0] beats;
            p = op_pool[c][op];
            beats = enabled(op_beats[c][op]);
            for (int b = 0; b < 8; b++)
              if (beats[b])
                for (int k = 0; k < 8; k++)
                  if (load_mask[c][b][k])
                    memory[p][b][8*k +: 8] = load_data[c][b][8*k +: 8];
            ack_op[c][ack_tail[c] % MAX_OPS] = op;
            ack_tail[c]++;
            load_beat[c] = 0;
          end
        end else begin
          logic [7:0] beats;
          int last;
          beats = enabled(op_beats[c][op]);
          last = 0;
          for (int b = 0; b < 8; b++)
            if (beats[b]) last = b;
          for (int b = 0; b < 8; b++)
            if (beats[b]) begin
              expect_data[c][expect_tail[c] % (MAX_OPS*8)] = memory[op_pool[c][op]][b];
              expect_beat[c][expect_tail[c] % (MAX_OPS*8)] = 3'(b);
              expect_last[c][expect_tail[c] % (MAX_OPS*8)] = (b == last);
              expect_op[c][expect_tail[c] % (MAX_OPS*8)]   = op;
              expect_tail[c]++;
            end
        end
      end
    end
  end

  // response monitor
  always @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rd_valid[c]) begin
        if (expect_head[c] == expect_tail[c])
          error($sformatf("client %0d: read beat without a request", c));
        else begin
          int e;
          e = expect_head[c] % (MAX_OPS*8);
          if (rd_data !== expect_data[c][e] || rd_beat != expect_beat[c][e] || rd_last != expect_last[c][e])
            error($sformatf("client %0d op %0d beat %0d: read %h beat %0d last %0d, expected %h beat %0d last %0d",
                            c, expect_op[c][e], expect_beat[c][e], rd_data, rd_beat, rd_last,
                            expect_data[c][e], expect_beat[c][e], expect_last[c][e]));
          expect_head[c]++;
        end
      end
      if (wr_ack[c]) begin
        if (ack_head[c] == ack_tail[c])
          error($sformatf("client %0d: write ack without a write", c));
        else
          ack_head[c]++;
      end
    end
  end

  // request drivers, one per client, changing values on the falling edge.
  // A driver started just after a rising edge first waits for the falling
  // one, because a valid raised on the rising edge races the controller.
  task automatic drive(input int c);
    if (clk)
      @(negedge clk);
    while (op_next[c] < op_count[c] && !stop_drivers) begin
      int op;
      op = op_next[c];
      for (int g = 0; g < op_gap[c]; g++)
        @(negedge clk);
      req_valid[c] = 1'b1;
      req_write[c] = op_write[c][op];
      req_addr[c]  = pool_addr[op_pool[c][op]];
      req_beats[c] = op_beats[c][op];
      if (op_write[c][op]) begin
        int b;
        b = 0;
        while (b < 8 && !stop_drivers) begin
          req_wdata[c] = op_data[c][op][b];
          req_wmask[c] = op_mask[c][op][b];
          @(posedge clk);
          if (req_ready[c])
            b++;
          @(negedge clk);
        end
      end else begin
        do begin
          @(posedge clk);
        end while (!req_ready[c] && !stop_drivers);
        @(negedge clk);
      end
      req_valid[c] = 1'b0;
      req_wdata[c] = 'x;
      req_wmask[c] = 'x;
      if (!stop_drivers)
        op_next[c]++;
    end
  endtask

  task automatic run_clients(input int timeout_cycles);
    int waited;
    stop_drivers = 1'b0;
    fork
      drive(0);
      drive(1);
      drive(2);
    join
    // drain
    waited = 0;
    while (waited < timeout_cycles &&
           (expect_head[0] != expect_tail[0] || expect_head[1] != expect_tail[1] ||
            expect_head[2] != expect_tail[2] || ack_head[0] != ack_tail[0] ||
            ack_head[1] != ack_tail[1] || ack_head[2] != ack_tail[2])) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout_cycles)
      error("responses missing at the end of the test");
  endtask

  task automatic clear_ops();
    for (int c = 0; c < CLIENTS; c++) begin
      op_count[c] = 0;
      op_next[c]  = 0;
      op_gap[c]   = 0;
    end
  endtask

  task automatic add_op(input int c, input logic write, input int p, input logic [7:0] beats,
                        input logic full_mask);
    int n;
    n = op_count[c];
    op_write[c][n] = write;
    op_pool[c][n]  = p;
    op_beats[c][n] = beats;
    for (int b = 0; b < 8; b++) begin
      op_data[c][n][b] = {$urandom, $urandom};
      op_mask[c][n][b] = full_mask ? 8'hff : 8'($urandom);
    end
    op_count[c]++;
  endtask

  function automatic logic [7:0] random_beats();
    int kind;
    kind = $urandom % 6;
    case (kind)
      0: return 8'hff;
      1: return 8'h00;
      2: return 8'h01 << ($urandom % 8);
      3: return 8'h03 << (2 * ($urandom % 4));
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic begin_test(output int start_errors);
    start_errors = check_errors + model_errors();
  endtask

  task automatic end_test(input string name, input int start_errors);
    int errors_now;
    errors_now = check_errors + model_errors();
    if (errors_now == start_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors_now - start_errors);
    end
  endtask

  // a read held from reset on must go in the first cycle of ready
  task automatic hold_until_accepted(input int c, input int p, input int limit, output int cycles);
    op_count[c] = 0;
    op_next[c]  = 0;
    add_op(c, 1'b0, p, 8'h01, 1'b1);
    @(negedge clk);
    req_valid[c] = 1'b1;
    req_write[c] = 1'b0;
    req_addr[c]  = pool_addr[p];
    req_beats[c] = 8'h01;
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      if (req_ready[c] && !ready)
        error("request accepted before the controller was ready");
      if (ready && !req_ready[c])
        error("request in the first ready cycle not accepted");
      if (ready || cycles >= limit)
        break;
    end
    @(negedge clk);
    req_valid[c] = 1'b0;
    op_next[c] = op_count[c];
  endtask

  // tests
  task automatic test_init();
    int start_errors, cycles;
    begin_test(start_errors);
    hold_until_accepted(1, 0, INIT_WAIT + 2000, cycles);
    if (!ready)
      error("controller not ready after initialization");
    if (cycles < INIT_WAIT)
      error($sformatf("ready after %0d cycles, before the power-up wait", cycles));
    if (device_a.refreshes < 2 || device_b.refreshes < 2)
      error("fewer than two refreshes in initialization");
    $display("     ready after %0d cycles, %0d refreshes", cycles, device_a.refreshes);
    // the held read finds the block unwritten, and both sides are unknown
    repeat (20) @(posedge clk);
    end_test("initialization, and a request in its first ready cycle", start_errors);
  endtask

  task automatic test_fill();
    int start_errors;
    begin_test(start_errors);
    clear_ops();
    for (int p = 0; p < POOL; p++)
      add_op(0, 1'b1, p, 8'hff, 1'b1);
    for (int p = 0; p < POOL; p++)
      add_op(1, 1'b0, p, 8'hff, 1'b1);
    op_gap[1] = 0;
    // reads start once the writes are in
    fork
      drive(0);
      begin
        wait (op_next[0] == op_count[0]);
        drive(1);
      end
    join
    run_clients(2000);
    end_test("write and read back every block", start_errors);
  endtask

  task automatic test_random(input int count);
    int start_errors;
    begin_test(start_errors);
    clear_ops();
    for (int c = 0; c < CLIENTS; c++) begin
      for (int n = 0; n < count; n++)
        add_op(c, ($urandom % 2) == 0, $urandom % POOL, random_beats(), ($urandom % 3) == 0);
      op_gap[c] = 0;
    end
    run_clients(4000);
    end_test("random traffic on three clients", start_errors);
  endtask

  task automatic test_stream();
    int start_errors, start, cycles;
    real per_block;
    begin_test(start_errors);
    clear_ops();
    for (int n = 0; n < 64; n++)
      add_op(0, 1'b1, n % POOL, 8'hff, 1'b1);
    @(posedge clk);
    start = $realtime / PERIOD;
    run_clients(2000);
    cycles = int'($realtime / PERIOD) - start;
    per_block = real'(cycles) / 64.0;
    $display("     64 full-block writes in %0d cycles, %0.2f cycles a block", cycles, per_block);
    if (per_block > 9.0)
      error($sformatf("full-block writes take %0.2f cycles each, above 9", per_block));

    clear_ops();
    for (int n = 0; n < 64; n++)
      add_op(1, 1'b0, n % POOL, 8'hff, 1'b1);
    @(posedge clk);
    start = $realtime / PERIOD;
    run_clients(2000);
    cycles = int'($realtime / PERIOD) - start;
    per_block = real'(cycles) / 64.0;
    $display("     64 full-block reads in %0d cycles, %0.2f cycles a block", cycles, per_block);
    if (per_block > 9.0)
      error($sformatf("full-block reads take %0.2f cycles each, above 9", per_block));
    end_test("full-block throughput", start_errors);
  endtask

  // single beats at random addresses, the minimum-frame pattern
  task automatic test_short_rate(input int count);
    int start_errors, start, cycles, acts_before;
    real rate;
    begin_test(start_errors);
    clear_ops();
    for (int n = 0; n < count; n++) begin
      add_op(0, 1'b1, $urandom % POOL, 8'h01 << ($urandom % 8), 1'b0);
      add_op(1, 1'b0, $urandom % POOL, 8'h01 << ($urandom % 8), 1'b1);
      add_op(1, 1'b0, $urandom % POOL, 8'h01 << ($urandom % 8), 1'b1);
    end
    acts_before = device_a.activates;
    @(posedge clk);
    start = $realtime / PERIOD;
    run_clients(4000);
    cycles = int'($realtime / PERIOD) - start;
    rate = 3.0 * count / (cycles * PERIOD) * 1.0e3;
    $display("     %0d single-beat accesses in %0d cycles: %0.1f M accesses/s, %0d activates",
             3 * count, cycles, rate, device_a.activates - acts_before);
    if (rate < 21.1)
      error($sformatf("single-beat rate %0.1f M/s below 21.1 M/s", rate));
    end_test("single-beat access rate", start_errors);
  endtask

  // the minimum-frame load of Rates and budgets, per million accesses:
  // payload beats 5.95 and completion blocks 1.49 (host writes), page-table
  // beats 11.9 and descriptor blocks 0.74 (host emulator), trace blocks 1.0
  task automatic test_minimum_mix(input int count);
    int start_errors, start, cycles, kind;
    real rate;
    begin_test(start_errors);
    clear_ops();
    for (int n = 0; n < count; n++) begin
      kind = $urandom % 2108;
      if (kind < 595)
        add_op(0, 1'b1, $urandom % POOL, 8'h01 << ($urandom % 8), 1'b0);
      else if (kind < 744)
        add_op(0, 1'b1, $urandom % POOL, 8'hff, 1'b1);
      else if (kind < 1934)
        add_op(1, 1'b0, $urandom % POOL, 8'h01 << ($urandom % 8), 1'b1);
      else if (kind < 2008)
        add_op(1, 1'b0, $urandom % POOL, 8'hff, 1'b1);
      else
        add_op(2, 1'b1, $urandom % POOL, 8'hff, 1'b1);
    end
    @(posedge clk);
    start = $realtime / PERIOD;
    run_clients(4000);
    cycles = int'($realtime / PERIOD) - start;
    rate = real'(count) / (cycles * PERIOD) * 1.0e3;
    $display("     %0d accesses of the minimum-frame mix in %0d cycles: %0.1f M accesses/s",
             count, cycles, rate);
    if (rate < 21.1)
      error($sformatf("minimum-frame mix at %0.1f M/s, below 21.1 M/s", rate));
    end_test("minimum-frame access mix", start_errors);
  endtask

  task automatic test_refresh();
    int start_errors, refreshes_before;
    begin_test(start_errors);
    refreshes_before = device_a.refreshes;
    repeat (10 * 977) @(posedge clk);
    if (device_a.refreshes - refreshes_before < 10)
      error($sformatf("%0d refreshes in 10 refresh intervals", device_a.refreshes - refreshes_before));
    $display("     %0d refreshes in %0.1f us", device_a.refreshes - refreshes_before, 10 * 977 * PERIOD / 1000.0);
    end_test("refresh interval", start_errors);
  endtask

  // reset of the clk_tx domain while requests are in flight, after which the
  // clients reissue what was not acknowledged, as the core does
  task automatic test_reset(input int count);
    int start_errors, cycles, acked_writes;
    begin_test(start_errors);
    clear_ops();
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < count; n++)
        add_op(c, ($urandom % 2) == 0, $urandom % POOL, random_beats(), 1'b0);

    fork
      begin
        drive(0);
      end
      begin
        drive(1);
      end
      begin
        repeat (count * 4) @(posedge clk);
        @(negedge clk);
        #1 rst_n = 1'b0;
        stop_drivers = 1'b1;
      end
    join

    // requests refused while in reset
    repeat (3) begin
      @(posedge clk);
      if (req_ready != '0 || ready)
        error("request accepted while in reset");
    end

    // everything not answered is issued again in order
    for (int c = 0; c < CLIENTS; c++) begin
      int oldest;
      oldest = op_next[c];
      if (ack_head[c] != ack_tail[c] && ack_op[c][ack_head[c] % MAX_OPS] < oldest)
        oldest = ack_op[c][ack_head[c] % MAX_OPS];
      if (expect_head[c] != expect_tail[c] && expect_op[c][expect_head[c] % (MAX_OPS*8)] < oldest)
        oldest = expect_op[c][expect_head[c] % (MAX_OPS*8)];
      op_next[c] = oldest;
      expect_head[c] = expect_tail[c];
      ack_head[c] = ack_tail[c];
      load_beat[c] = 0;
      req_valid[c] = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;

    hold_until_accepted(2, 1, 2000, cycles);
    if (!ready)
      error("not ready after the reset");
    $display("     ready %0d cycles after the reset", cycles);
    if (cycles > 200)
      error("reinitialization took the power-up wait");
    run_clients(4000);
    end_test("clk_tx reset in mid-traffic", start_errors);
  endtask

  task automatic test_readback();
    int start_errors;
    begin_test(start_errors);
    clear_ops();
    for (int p = 0; p < POOL; p++)
      add_op(2, 1'b0, p, 8'hff, 1'b1);
    run_clients(4000);
    end_test("final read back of every block", start_errors);
  endtask

  initial begin
    req_valid = '0;
    req_write = '0;
    req_addr  = '0;
    req_beats = '0;
    req_wdata = '0;
    req_wmask = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      expect_head[c] = 0;
      expect_tail[c] = 0;
      ack_head[c] = 0;
      ack_tail[c] = 0;
      load_beat[c] = 0;
      op_next[c] = 0;
      op_count[c] = 0;
    end
    // a few rows per bank, so that rows change within a bank, and no two
    // entries on one block
    for (int p = 0; p < POOL; p++) begin
      logic fresh;
      do begin
        pool_addr[p] = {13'($urandom % 6) * 13'd1103, 6'($urandom), 2'(p % 4)};
        fresh = 1'b1;
        for (int q = 0; q < p; q++)
          if (pool_addr[q] == pool_addr[p])
            fresh = 1'b0;
      end while (!fresh);
      for (int b = 0; b < 8; b++) memory[p][b] = 'x;
    end

    repeat (5) @(posedge clk);
    por_n = 1'b1;
    rst_n = 1'b1;

    test_init();
    test_fill();
    test_random(QUICK ? 200 : 1500);
    test_stream();
    test_short_rate(QUICK ? 200 : 1000);
    test_minimum_mix(QUICK ? 600 : 4000);
    test_refresh();
    test_reset(QUICK ? 100 : 400);
    test_readback();

    $display("model: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d timing errors",
             device_a.activates, device_a.reads, device_a.writes, device_a.refreshes, model_errors());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
