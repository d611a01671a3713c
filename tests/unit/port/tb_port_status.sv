`timescale 1ns / 1ps

module tb_port_status;

  logic        rx_clk = 1'b0;
  logic        clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  rxd = 4'h0;
  logic        rx_dv = 1'b0;
  logic        rx_er = 1'b0;
  logic        frame_end = 1'b0;
  logic        port_down = 1'b0;
  logic [3:0]  link;
  logic [31:0] frames_gray;

  int passed = 0;
  int failed = 0;

  always #4.1 rx_clk = ~rx_clk;
  always #10 clk = ~clk;

  rrs_port_status dut (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .rxd(rxd), .rx_dv(rx_dv), .rx_er(rx_er), .frame_end(frame_end),
    .clk(clk), .rst_n(rst_n), .port_down(port_down), .link(link), .frames_gray(frames_gray)
  );

  task automatic check(input bit ok, input string text);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  function automatic logic [31:0] from_gray(input logic [31:0] gray);
    logic [31:0] value;
    value[31] = gray[31];
    for (int i = 30; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // every sample in clk_core decodes to the last value or one more
  logic [31:0] seen = '0;
  int          jumps = 0;

  always @(posedge clk) begin
    logic [31:0] now;
    #1;
    now = from_gray(frames_gray);
    if (rst_n && !port_down && now != seen && now != seen + 32'd1) begin
      jumps++;
      if (jumps <= 5) $display("%0t: frame count went from %0d to %0d", $realtime, seen, now);
    end
    seen = port_down ? '0 : now;
  end

  task automatic idle(input logic [3:0] status, input int cycles);
    repeat (cycles) begin
      @(posedge rx_clk);
      rxd <= status;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end
  endtask

  task automatic frame(input int length, input bit ends);
    repeat (length) begin
      @(posedge rx_clk);
      rxd <= 4'($urandom);
      rx_dv <= 1'b1;
      rx_er <= ($urandom % 50) == 0;
    end
    if (ends) begin
      @(posedge rx_clk);
      frame_end <= 1'b1;
      @(posedge rx_clk);
      frame_end <= 1'b0;
    end
  endtask

  initial begin
    int count;
    repeat (4) @(posedge clk);
    check(link === 4'h0 && from_gray(frames_gray) === 32'd0, "reset values");
    rst_n = 1'b1;
    rx_rst_n = 1'b1;

    // in-band status
    idle(4'hD, 20);
    repeat (6) @(posedge clk);
    check(link === 4'hD, $sformatf("link %h after status d, expected d", link));
    frame(300, 1'b0);
    check(link === 4'hD, "link held through a frame");
    idle(4'h0, 4);
    repeat (6) @(posedge clk);
    check(link === 4'h0, $sformatf("link %h after status 0", link));
    rx_er <= 1'b1;
    rxd <= 4'hF;
    repeat (20) @(posedge rx_clk);
    check(link === 4'h0, "carrier extension is not status");
    idle(4'h5, 4);
    repeat (6) @(posedge clk);
    check(link === 4'h5, $sformatf("link %h after status 5", link));

    // frame count through the gray crossing
    count = 0;
    repeat (300) begin
      frame(8 + $urandom % 40, 1'b1);
      count++;
      idle(4'hD, 12);
    end
    repeat (8) @(posedge clk);
    check(from_gray(frames_gray) == 32'(count), $sformatf("%0d frames counted, %0d sent",
                                                          from_gray(frames_gray), count));
    check(jumps == 0, $sformatf("%0d samples were neither the last count nor one more", jumps));

    // a port reset clears both and the count starts again from zero
    @(posedge clk);
    port_down <= 1'b1;
    @(posedge clk);
    rx_rst_n <= 1'b0;
    @(posedge clk);
    #1;
    check(link === 4'h0, "link cleared in the cycle after the port goes down");
    repeat (10) @(posedge clk);
    rx_rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    port_down <= 1'b0;
    check(from_gray(frames_gray) == 32'd0, "frame count zero after a port reset");
    idle(4'hD, 10);
    frame(30, 1'b1);
    idle(4'hD, 10);
    repeat (8) @(posedge clk);
    check(link === 4'hD && from_gray(frames_gray) == 32'd1, "link and count after the reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
