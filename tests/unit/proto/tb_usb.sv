`timescale 1ns / 1ps

module tb_usb;

  parameter int TIMEOUT = 65536;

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
  logic rst_n = 1'b1;
  logic rst_usb_n = 1'b1;
  logic usb_hold = 1'b0;
  logic core_in_reset = 1'b0;
  wire  clk_usb;

  always #10 clk = ~clk;

  // pins
  wire  [7:0] usb_data;
  logic       rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n;

  usb_fifo_model host (
    .clkout(clk_usb), .data(usb_data), .rxf_n(rxf_n), .txe_n(txe_n),
    .rd_n(rd_n), .wr_n(wr_n), .oe_n(oe_n), .siwu_n(siwu_n)
  );

  logic       rx_valid, rx_ready, tx_valid, tx_ready, tx_last;
  logic [7:0] rx_data, tx_data;

  rrs_usb_bridge bridge (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .pin_data(usb_data),
    .pin_rxf_n(rxf_n), .pin_txe_n(txe_n), .pin_rd_n(rd_n), .pin_wr_n(wr_n),
    .pin_oe_n(oe_n), .pin_siwu_n(siwu_n),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last)
  );

  logic              rb_req, rb_we, rb_ack, rb_err;
  logic [19:0]       rb_addr;
  logic [31:0]       rb_wdata, rb_rdata;
  logic [2:0]        pb_req, pb_ack, pb_err;
  logic              pb_we, emu_abort;
  logic [14:0]       pb_addr;
  logic [31:0]       pb_wdata;
  logic [2:0][31:0]  pb_rdata;
  logic              hb_valid, hb_ready, hd_valid, hd_ready;
  logic [26:3]       hb_addr;
  logic [16:0]       hb_count;
  logic [63:0]       hd_data;
  logic [4:0]        hd_space;
  logic              wb_valid, wb_ready, wd_valid, wd_ready;
  logic [9:0]        wb_index;
  logic [10:0]       wb_count;
  logic [143:0]      wd_data;

  rrs_regbus #(.TIMEOUT(TIMEOUT)) regbus (
    .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
    .clk(clk), .rst_n(rst_n), .usb_hold(usb_hold), .core_in_reset(core_in_reset),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
    .pb_req(pb_req), .pb_we(pb_we), .pb_addr(pb_addr), .pb_wdata(pb_wdata),
    .pb_ack(pb_ack), .pb_rdata(pb_rdata), .pb_err(pb_err), .emu_abort(emu_abort),
    .hb_valid(hb_valid), .hb_ready(hb_ready), .hb_addr(hb_addr), .hb_count(hb_count),
    .hd_valid(hd_valid), .hd_ready(hd_ready), .hd_data(hd_data), .hd_space(hd_space),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_index(wb_index), .wb_count(wb_count),
    .wd_valid(wd_valid), .wd_ready(wd_ready), .wd_data(wd_data)
  );

  // core slave: registers below 0x400, an answer 1 to 16 cycles after the pulse
  logic [31:0] core_regs [256];
  int          core_writes [256];
  bit          core_silent = 0;
  int          core_delay;
  logic        core_busy = 1'b0;
  logic        core_we;
  logic [19:0] core_addr;
  logic [31:0] core_wdata;

  always @(posedge clk) begin
    rb_ack <= 1'b0;
    rb_err <= 1'b0;
    if (rb_req && !core_silent) begin
      if (core_busy)
        check(0, "core request while the previous one is open");
      core_busy  <= 1'b1;
      core_delay = $urandom_range(15);
      core_we    <= rb_we;
      core_addr  <= rb_addr;
      core_wdata <= rb_wdata;
    end else if (core_busy && !core_in_reset) begin
      if (core_delay == 0) begin
        core_busy <= 1'b0;
        rb_ack    <= 1'b1;
        if (core_addr >= 20'h400 || core_addr[1:0] != 0)
          rb_err <= 1'b1;
        else if (core_we) begin
          core_regs[core_addr[9:2]] <= core_wdata;
          core_writes[core_addr[9:2]]++;
        end else
          rb_rdata <= core_regs[core_addr[9:2]];
      end else
        core_delay--;
    end
    if (core_in_reset)
      core_busy <= 1'b0;
  end

  // prototype slaves: a few registers each, one cycle to answer
  logic [31:0] proto_regs [3][16];
  int          proto_writes [3][16];
  logic [14:0] proto_limit [3] = '{15'h1400, 15'h0800, 15'h0100};

  always @(posedge clk) begin
    pb_ack <= '0;
    pb_err <= '0;
    for (int s = 0; s < 3; s++)
      if (pb_req[s]) begin
        pb_ack[s] <= 1'b1;
        if (pb_addr >= 15'h40 && !(s == 0 && pb_addr >= 15'h1000 && pb_addr < 15'h1040) &&
            !(s == 1 && pb_addr >= 15'h2000 && pb_addr < 15'h200C))
          pb_err[s] <= 1'b1;
        else if (pb_we) begin
          proto_regs[s][pb_addr[5:2]] <= pb_wdata ^ 32'(s);
          proto_writes[s][pb_addr[5:2]]++;
        end else
          pb_rdata[s] <= proto_regs[s][pb_addr[5:2]];
        if (s == 1 && pb_addr >= 15'h2000)
          pb_rdata[s] <= 32'h5A5A0000 | 32'(pb_addr);
      end
  end

  // host memory source: the beat at byte address a holds a pattern of a
  function automatic logic [63:0] host_beat(input logic [26:0] a);
    return {5'd0, a, 5'd0, ~a} ^ 64'h0123_4567_89AB_CDEF;
  endfunction

  logic [26:3] source_addr;
  int          source_left = 0;
  int          host_bursts = 0;
  int          host_beats_given = 0;

  always @(posedge clk) begin
    if (hb_valid && hb_ready) begin
      source_addr <= hb_addr;
      source_left <= int'(hb_count);
      host_bursts++;
    end else if (hd_valid && hd_ready) begin
      source_addr <= source_addr + 1'b1;
      source_left <= source_left - 1;
      host_beats_given++;
    end
    hd_valid <= 1'b0;
    if (source_left != 0 && !(hd_valid && hd_ready && source_left == 1))
      hd_valid <= $urandom_range(3) != 0;
    if (hd_valid && !hd_ready)
      hd_valid <= 1'b1;
  end
  assign hb_ready = source_left == 0 && !(hd_valid);
  assign hd_data  = host_beat({source_addr, 3'b000});

  // trace window source
  function automatic logic [143:0] window_record(input int index);
    logic [143:0] r;
    for (int i = 0; i < 18; i++)
      r[8*i +: 8] = 8'(index * 7 + i * 13);
    return r;
  endfunction

  int window_next = 0;
  int window_left = 0;

  always @(posedge clk) begin
    if (wb_valid && wb_ready) begin
      window_next <= int'(wb_index);
      window_left <= int'(wb_count);
    end else if (wd_valid && wd_ready) begin
      window_next <= window_next + 1;
      window_left <= window_left - 1;
    end
  end
  assign wb_ready = window_left == 0;
  assign wd_valid = window_left != 0;
  assign wd_data  = window_record(window_next);

  // a clk_usb reset as the reset controller makes it: the register master
  // stops at the request, rst_usb_n follows two clk_usb edges later, and the
  // register master stops until it sees rst_usb_n released
  task automatic usb_reset(input int hold);
    @(posedge clk);
    usb_hold <= 1'b1;
    fork
      begin
        repeat (2) @(posedge clk_usb);
        rst_usb_n <= 1'b0;
      end
      repeat (hold) @(posedge clk);
    join
    repeat (2) @(posedge clk_usb);
    rst_usb_n <= 1'b1;
    repeat (2) @(posedge clk);
    usb_hold <= 1'b0;
  endtask

  logic [7:0]  status;
  logic [31:0] value;
  logic [7:0]  bytes [$];
  int          flushes_before;

  task automatic expect_write(input logic [31:0] addr, input logic [31:0] data, input logic [7:0] want,
                              input string what);
    host.write_reg(addr, data, status);
    check(status == want, $sformatf("%s: write of 0x%06x gave status 0x%02x, want 0x%02x",
                                    what, addr, status, want));
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [7:0] want, input logic [31:0] data,
                             input string what);
    host.read_reg(addr, value, status);
    check(status == want && (want != 0 || value == data),
          $sformatf("%s: read of 0x%06x gave status 0x%02x data 0x%08x", what, addr, status, value));
  endtask

  task automatic host_block(input logic [31:0] addr, input int count, input string what);
    int beats;
    bit same;
    host.read_block(addr, count, bytes, status);
    beats = (count == 0) ? 65536 : count;
    same = status == 8'h00 && bytes.size() == 8 * beats;
    for (int b = 0; same && b < beats; b++) begin
      logic [63:0] want;
      want = host_beat(27'(addr + 32'(8 * b)));
      for (int i = 0; i < 8; i++)
        if (bytes[8*b + i] != want[8*i +: 8]) same = 0;
    end
    check(same, $sformatf("%s: %0d beats from 0x%07x, status 0x%02x, %0d bytes",
                          what, beats, addr, status, bytes.size()));
  endtask

  task automatic trace_block(input int index, input int count, input string what);
    bit same;
    host.read_trace(index, count, bytes, status);
    same = status == 8'h00 && bytes.size() == 18 * count;
    for (int r = 0; same && r < count; r++) begin
      logic [143:0] want;
      want = window_record(index + r);
      for (int i = 0; i < 18; i++)
        if (bytes[18*r + i] != want[8*i +: 8]) same = 0;
    end
    check(same, $sformatf("%s: %0d records from %0d, status 0x%02x", what, count, index, status));
  endtask

  // resets fall after time zero so that every flop sees the edge
  initial begin
    #1;
    rst_n = 1'b0;
    rst_usb_n = 1'b0;
  end

  initial begin
    for (int i = 0; i < 256; i++) begin core_regs[i] = 32'(i) * 32'h01010101; core_writes[i] = 0; end
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 16; i++) begin proto_regs[s][i] = '0; proto_writes[s][i] = 0; end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk_usb);
    rst_usb_n <= 1'b1;
    repeat (4) @(posedge clk_usb);

    // registers in every block
    expect_write(32'h000040, 32'hDEADBEEF, 8'h00, "core");
    expect_read(32'h000040, 8'h00, 32'hDEADBEEF, "core");
    expect_read(32'h000044, 8'h00, 32'h11111111, "core");
    expect_write(32'h100008, 32'h00000123, 8'h00, "system");
    expect_read(32'h100008, 8'h00, 32'h00000123, "system");
    expect_write(32'h101004, 32'h0000ABCD, 8'h00, "port");
    expect_write(32'h102010, 32'h00000077, 8'h00, "emulator");
    expect_read(32'h102010, 8'h00, 32'h00000076, "emulator");
    expect_write(32'h103024, 32'h00000055, 8'h00, "trace");
    expect_read(32'h103024, 8'h00, 32'h00000057, "trace");
    expect_read(32'h104008, 8'h00, 32'h5A5A2008, "window");
    check(proto_writes[0][1] == 1 && proto_writes[1][4] == 1 && proto_writes[2][9] == 1,
          "each prototype write reached its block once");
    check(core_writes[16] == 1, "core write reached the core once");

    // no register
    expect_write(32'h000800, 32'h1, 8'h01, "hole in the core");
    expect_read(32'h000042, 8'h01, 0, "unaligned");
    expect_read(32'h101400, 8'h01, 0, "past the port blocks");
    expect_read(32'h102800, 8'h01, 0, "past the emulator block");
    expect_read(32'h103100, 8'h01, 0, "past the trace block");
    expect_read(32'h10400C, 8'h01, 0, "past the window");
    expect_read(32'h105000, 8'h01, 0, "unmapped");
    expect_read(32'h01000000, 8'h01, 0, "above 24 bits");
    expect_read(32'h102100, 8'h01, 0, "hole in the emulator block");

    // core in reset, and a core that never answers
    core_in_reset = 1'b1;
    expect_write(32'h000040, 32'h1, 8'h02, "core in reset");
    expect_read(32'h000040, 8'h02, 0, "core in reset");
    expect_read(32'h100008, 8'h00, 32'h00000123, "system while the core is in reset");
    core_in_reset = 1'b0;
    expect_read(32'h000040, 8'h00, 32'hDEADBEEF, "core after reset");
    check(core_writes[16] == 1, "write to a core in reset did nothing");

    core_silent = 1;
    expect_read(32'h000048, 8'h03, 0, "core silent");
    core_silent = 0;

    // unknown command, and the next byte taken as a command
    host.send(8'h07);
    host.send(8'h00);
    host.send(8'h99);
    begin
      bit ok;
      logic [7:0] b;
      host.receive(b, ok);
      check(ok && b == 8'h04, "unknown command 0x07 answered 0x04");
      host.receive(b, ok);
      check(ok && b == 8'h04, "unknown command 0x99 answered 0x04");
    end
    expect_read(32'h000040, 8'h00, 32'hDEADBEEF, "after unknown commands");

    // bursts
    host_block(32'h0000_1000, 1, "host burst");
    host_block(32'h0000_1238, 7, "host burst");
    host_block(32'h07FF_FF00, 32, "host burst to the top");
    host_block(32'h0012_3400, 300, "host burst");
    host.read_block(32'h0000_1004, 4, bytes, status);
    check(status == 8'h05 && bytes.size() == 0, "unaligned host burst gives 0x05");
    host.read_block(32'h07FF_FFF8, 2, bytes, status);
    check(status == 8'h05, "host burst past 128 MiB gives 0x05");
    host.read_block(32'h0800_0000, 1, bytes, status);
    check(status == 8'h05, "host burst at 128 MiB gives 0x05");
    trace_block(0, 1, "trace burst");
    trace_block(488, 24, "trace burst to the end");
    trace_block(17, 200, "trace burst");
    host.read_trace(0, 0, bytes, status);
    check(status == 8'h05, "trace count 0 gives 0x05");
    host.read_trace(488, 25, bytes, status);
    check(status == 8'h05, "trace past the window gives 0x05");
    host.read_trace(512, 1, bytes, status);
    check(status == 8'h05, "trace index 512 gives 0x05");

    // every response flushed
    flushes_before = host.flushes;
    expect_read(32'h000040, 8'h00, 32'hDEADBEEF, "flush");
    expect_write(32'h000040, 32'hDEADBEEF, 8'h00, "flush");
    check(host.flushes == flushes_before + 2, "one SIWU# pulse per response");

    // flow control both ways
    host.rx_gap_percent = 40;
    host.tx_stall_percent = 60;
    for (int i = 0; i < 20; i++) begin
      expect_write(32'h000100 + 32'(4 * i), 32'(i) * 32'h9E3779B9, 8'h00, "stalled bridge");
    end
    for (int i = 0; i < 20; i++)
      expect_read(32'h000100 + 32'(4 * i), 8'h00, 32'(i) * 32'h9E3779B9, "stalled bridge");
    host_block(32'h0040_0000, 200, "stalled host burst");
    trace_block(400, 40, "stalled trace burst");
    host.rx_gap_percent = 0;
    host.tx_stall_percent = 0;

    // a long burst through the full count
    host_block(32'h0100_0000, 0, "host burst of 65,536 beats");

    // clk_usb reset with a write cut after four of its bytes
    for (int i = 0; i < 16; i++) proto_writes[0][i] = 0;
    host.send(8'h01);
    host.send_word(32'h100010, 4);
    repeat (40) @(posedge clk_usb);
    usb_reset(50);
    #10000;
    host.purge();
    expect_write(32'h100010, 32'h0000BEEF, 8'h00, "after a clk_usb reset");
    expect_read(32'h100010, 8'h00, 32'h0000BEEF, "after a clk_usb reset");
    check(proto_writes[0][4] == 1, "the cut write was not carried out twice");

    // the write that resets clk_usb gets no answer, and the next command does
    fork
      begin
        host.send(8'h01);
        host.send_word(32'h100004, 4);
        host.send_word(32'h40, 4);
      end
      begin
        wait (pb_req[0]);
        @(posedge clk);
        usb_reset(50);
      end
    join
    #10000;
    check(host.from_fpga.size() == 0, "no answer to the write that reset clk_usb");
    host.purge();
    expect_read(32'h000040, 8'h00, 32'hDEADBEEF, "after the reset write");

    // a command in the first clk_usb cycle after release
    begin
      fork
        usb_reset(20);
        begin
          wait (!rst_usb_n);
          wait (rst_usb_n);
          host.send(8'h02);
          host.send_word(32'h000040, 4);
        end
      join
      begin
        bit ok;
        logic [7:0] b;
        host.receive(b, ok);
        check(ok && b == 8'h00, "command right after release answered");
        for (int i = 0; i < 4; i++) host.receive(b, ok);
      end
    end

    // clk_usb reset in the middle of a host burst: the rest is drained
    host.tx_stall_percent = 80;
    begin
      int base;
      base = host_beats_given;
      host.send(8'h03);
      host.send_word(32'h0000_8000, 4);
      host.send_word(32'd400, 2);
      wait (host_beats_given > base + 40);
      usb_reset(50);
      host.tx_stall_percent = 0;
      #20000;
      host.purge();
      expect_read(32'h000040, 8'h00, 32'hDEADBEEF, "after a reset mid-burst");
      check(source_left == 0 && host_beats_given == base + 400, "the cut burst was drained from its source");
    end

    check(host.errors == 0, $sformatf("%0d protocol faults at the FIFO pins", host.errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
