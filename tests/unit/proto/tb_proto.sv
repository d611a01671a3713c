`timescale 1ns / 1ps

module tb_proto;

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
  logic rst_usb_n = 1'b1;
  logic rst_tx_n = 1'b1;
  wire  clk_usb;

  always #10 clk = ~clk;
  always #4 clk_tx = ~clk_tx;

  initial begin
    #1;
    rst_n = 1'b0;
    rst_usb_n = 1'b0;
    rst_tx_n = 1'b0;
  end

  // pins
  wire  [7:0] usb_data;
  logic       rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n;

  usb_fifo_model pc (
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

  rrs_regbus regbus (
    .clk_usb(clk_usb), .rst_usb_n(rst_usb_n),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data), .tx_last(tx_last),
    .clk(clk), .rst_n(rst_n), .usb_hold(1'b0), .core_in_reset(1'b0),
    .rb_req(rb_req), .rb_we(rb_we), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata), .rb_err(rb_err),
    .pb_req(pb_req), .pb_we(pb_we), .pb_addr(pb_addr), .pb_wdata(pb_wdata),
    .pb_ack(pb_ack), .pb_rdata(pb_rdata), .pb_err(pb_err), .emu_abort(emu_abort),
    .hb_valid(hb_valid), .hb_ready(hb_ready), .hb_addr(hb_addr), .hb_count(hb_count),
    .hd_valid(hd_valid), .hd_ready(hd_ready), .hd_data(hd_data), .hd_space(hd_space),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_index(wb_index), .wb_count(wb_count),
    .wd_valid(wd_valid), .wd_ready(wd_ready), .wd_data(wd_data)
  );

  // core and system blocks answer at once with no register
  always @(posedge clk) begin
    rb_ack    <= rb_req;
    rb_err    <= 1'b1;
    rb_rdata  <= '0;
    pb_ack[0] <= pb_req[0];
    pb_err[0] <= 1'b1;
    pb_rdata[0] <= '0;
  end

  logic [2:0]       sd_req_valid, sd_req_ready, sd_req_write, sd_wr_ack, sd_rd_valid;
  logic [2:0][26:6] sd_req_addr;
  logic [2:0][7:0]  sd_req_beats, sd_req_wmask;
  logic [2:0][63:0] sd_req_wdata;
  logic [63:0]      sd_rd_data;
  logic [2:0]       sd_rd_beat;
  logic             sd_rd_last, sd_ready;

  logic        tev_valid = 1'b0;
  logic [7:0]  tev_code = '0;
  logic [95:0] tev_data = '0;
  logic        triggered;

  rrs_host_emu emu (
    .clk(clk), .rst_n(rst_n), .core_rst_n(rst_n), .tx_hold(1'b0),
    .dreq_valid(1'b0), .dreq_ready(), .dreq_qp('0), .dreq_group('0), .dreq_addr('0), .dreq_tag('0),
    .drsp_valid(), .drsp_ready(1'b1), .drsp_data(), .drsp_last(), .drsp_tag(),
    .xreq_valid(1'b0), .xreq_ready(), .xreq_tag('0), .xreq_qp('0), .xreq_dir('0), .xreq_vpn('0),
    .xrsp_valid(), .xrsp_ready(1'b1), .xrsp_tag(), .xrsp_fault(), .xrsp_large(), .xrsp_ppn(),
    .hw_valid(1'b0), .hw_ready(), .hw_addr('0), .hw_data('0), .hw_mask('0), .hw_last(1'b0),
    .hw_ack(), .sdram_replay(),
    .rb_req(pb_req[1]), .rb_we(pb_we), .rb_addr(pb_addr), .rb_wdata(pb_wdata), .rb_abort(emu_abort),
    .rb_ack(pb_ack[1]), .rb_rdata(pb_rdata[1]), .rb_err(pb_err[1]),
    .hb_valid(hb_valid), .hb_ready(hb_ready), .hb_addr(hb_addr), .hb_count(hb_count),
    .hd_valid(hd_valid), .hd_ready(hd_ready), .hd_data(hd_data), .hd_space(hd_space),
    .clk_tx(clk_tx), .rst_tx_n(rst_tx_n), .sdram_ready(sd_ready),
    .sd_req_valid(sd_req_valid[1:0]), .sd_req_ready(sd_req_ready[1:0]), .sd_req_write(sd_req_write[1:0]),
    .sd_req_addr(sd_req_addr[1:0]), .sd_req_beats(sd_req_beats[1:0]), .sd_req_wdata(sd_req_wdata[1:0]),
    .sd_req_wmask(sd_req_wmask[1:0]), .sd_rd_valid(sd_rd_valid[1]), .sd_rd_data(sd_rd_data),
    .sd_wr_ack(sd_wr_ack[1:0])
  );

  rrs_trace trace (
    .clk(clk), .rst_n(rst_n), .tx_hold(1'b0),
    .tev_valid(tev_valid), .tev_code(tev_code), .tev_data(tev_data),
    .rb_req(pb_req[2]), .rb_we(pb_we), .rb_addr(pb_addr[7:0]), .rb_wdata(pb_wdata),
    .rb_ack(pb_ack[2]), .rb_rdata(pb_rdata[2]), .rb_err(pb_err[2]),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_index(wb_index), .wb_count(wb_count),
    .wd_valid(wd_valid), .wd_ready(wd_ready), .wd_data(wd_data),
    .triggered(triggered),
    .clk_tx(clk_tx), .rst_tx_n(rst_tx_n),
    .sd_req_valid(sd_req_valid[2]), .sd_req_ready(sd_req_ready[2]), .sd_req_write(sd_req_write[2]),
    .sd_req_addr(sd_req_addr[2]), .sd_req_beats(sd_req_beats[2]), .sd_req_wdata(sd_req_wdata[2]),
    .sd_req_wmask(sd_req_wmask[2]), .sd_wr_ack(sd_wr_ack[2])
  );

  sdram_client_model #(.CLIENTS(3)) sdram (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .req_valid(sd_req_valid), .req_ready(sd_req_ready), .req_write(sd_req_write),
    .req_addr(sd_req_addr), .req_beats(sd_req_beats), .req_wdata(sd_req_wdata), .req_wmask(sd_req_wmask),
    .rd_valid(sd_rd_valid), .rd_data(sd_rd_data), .rd_beat(sd_rd_beat), .rd_last(sd_rd_last),
    .wr_ack(sd_wr_ack), .ready(sd_ready)
  );

  logic [7:0]  status;
  logic [31:0] value;
  logic [7:0]  bytes [$];

  task automatic write(input logic [31:0] addr, input logic [31:0] data);
    pc.write_reg(addr, data, status);
    check(status == 8'h00, $sformatf("write of 0x%06x: status 0x%02x", addr, status));
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [31:0] want, input string what);
    pc.read_reg(addr, value, status);
    check(status == 8'h00 && value == want,
          $sformatf("%s: 0x%06x reads 0x%08x status 0x%02x, want 0x%08x", what, addr, value, status, want));
  endtask

  initial begin
    for (int i = 0; i < 4096; i++)
      sdram.poke(27'h0200000 + 27'(8 * i), {$urandom, $urandom});

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    rst_tx_n <= 1'b1;
    @(posedge clk_usb);
    rst_usb_n <= 1'b1;
    wait (sd_ready);

    // emulator registers
    write(32'h102000, 32'd2500);
    write(32'h102400 + 32'd4 * 32'd17, {16'd123, 16'd45678});
    expect_read(32'h102000, 32'd2500, "desc_delay");
    expect_read(32'h102444, {16'd123, 16'd45678}, "extra[17]");
    pc.read_reg(32'h102014, value, status);
    check(status == 8'h01, "no register in the emulator block");
    pc.read_reg(32'h000040, value, status);
    check(status == 8'h01, "core answers no register");

    // host memory through the window
    write(32'h104000, 32'h0300_0010);
    write(32'h104004, 32'h7654_3210);
    write(32'h104008, 32'hFEDC_BA98);
    write(32'h104004, 32'h0000_0001);
    write(32'h104008, 32'h0000_0002);
    write(32'h104000, 32'h0300_0010);
    expect_read(32'h104004, 32'h7654_3210, "window low half");
    expect_read(32'h104008, 32'hFEDC_BA98, "window high half");
    expect_read(32'h104004, 32'h0000_0001, "window next beat");
    expect_read(32'h104008, 32'h0000_0002, "window next beat, high half");
    check(sdram.peek(27'h0300_0010) == 64'hFEDC_BA98_7654_3210, "window write reached host memory");

    // host memory in blocks
    for (int t = 0; t < 3; t++) begin
      int addr, count;
      bit same;
      addr = 32'h0200000 + 8 * $urandom_range(200);
      count = 1 + $urandom_range(300);
      pc.read_block(addr, count, bytes, status);
      same = status == 8'h00 && bytes.size() == 8 * count;
      for (int b = 0; same && b < count; b++) begin
        logic [63:0] want;
        want = sdram.peek(27'(addr + 8 * b));
        for (int i = 0; i < 8; i++)
          if (bytes[8*b + i] != want[8*i +: 8]) same = 0;
      end
      check(same, $sformatf("read_block of %0d beats from 0x%07x", count, addr));
    end
    pc.read_block(32'h0200004, 1, bytes, status);
    check(status == 8'h05, "unaligned read_block gives 0x05");

    // trace: window read back over USB and the ring read as host memory
    write(32'h103008, 32'd8);
    write(32'h103004, 32'h0000_0011);
    write(32'h103010, 32'h0100_0000);
    write(32'h103014, 32'd12);
    write(32'h103000, 32'h1);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      tev_valid = 1'b1;
      tev_code  = (i == 30) ? 8'h11 : 8'h02;
      tev_data  = {32'(i), 32'hA5A5_0000 | 32'(i), 32'(i)};
      @(negedge clk);
      tev_valid = 1'b0;
      repeat (30) @(negedge clk);
    end
    expect_read(32'h103018, 32'd9, "window_count");
    expect_read(32'h103000, 32'h3, "trace armed and triggered");
    pc.read_trace(0, 9, bytes, status);
    begin
      bit same;
      same = status == 8'h00 && bytes.size() == 9 * 18;
      for (int r = 0; same && r < 9; r++) begin
        int i;
        i = 22 + r;
        if (bytes[18*r] != ((i == 30) ? 8'h11 : 8'h02)) same = 0;
        if (bytes[18*r + 1] != ((i == 30) ? 8'h01 : 8'h00)) same = 0;
        if (bytes[18*r + 6] != 8'(i)) same = 0;
        if (bytes[18*r + 10] != 8'(i) || bytes[18*r + 11] != 8'h00 || bytes[18*r + 12] != 8'hA5) same = 0;
      end
      check(same, "read_trace returns the window oldest first");
    end
    pc.read_block(32'h0100_0000, 4 * 10, bytes, status);
    begin
      bit same;
      same = status == 8'h00 && bytes.size() == 320;
      for (int n = 0; same && n < 10; n++) begin
        if (bytes[32*n] != ((n == 0) ? 8'h11 : 8'h02)) same = 0;
        if (bytes[32*n + 6] != 8'(30 + n)) same = 0;
        if (bytes[32*n + 20] != 8'(n) || bytes[32*n + 18] != 0 || bytes[32*n + 24] != 0) same = 0;
      end
      check(same, "trace ring read back as host memory");
    end
    pc.read_trace(1020, 5, bytes, status);
    check(status == 8'h05, "read_trace past the window gives 0x05");

    check(pc.errors == 0, $sformatf("%0d protocol faults at the FIFO pins", pc.errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
