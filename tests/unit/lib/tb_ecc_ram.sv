`timescale 1ns / 1ps

module tb_ecc_ram;

  localparam int DEPTH = 576;
  localparam int ABITS = $clog2(DEPTH);

  logic clk = 0;
  always #10 clk = !clk;

  logic             rst_n = 0;
  logic             we = 0, re = 0, inject_single = 0, inject_double = 0;
  logic [ABITS-1:0] waddr = '0, raddr = '0;
  logic [127:0]     wdata = '0;
  logic [8:0]       wcheck = '0;
  logic             rvalid;
  logic [127:0]     rdata;
  logic [8:0]       rcheck;
  logic             single_error, double_error;

  rrs_ecc_ram #(.DEPTH(DEPTH)) dut (.*);

  logic [127:0] model [DEPTH];
  logic [1:0]   flipped [DEPTH];

  // expected read results, by the cycle in which they are due
  typedef struct {
    int           due;
    logic [127:0] data;
    logic [1:0]   flips;
  } expect_t;

  expect_t expected [$];
  int      cycle = 0;
  int      latency_errors = 0, data_errors = 0, flag_errors = 0;
  int      singles_seen = 0, doubles_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // checker, sampled just before each edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.size() != 0 && expected[0].due == cycle) begin
        expect_t item;
        item = expected.pop_front();
        if (!rvalid) begin
          latency_errors++;
        end else begin
          if (item.flips != 2 && rdata !== item.data)
            data_errors++;
          if (single_error !== (item.flips == 1) || double_error !== (item.flips == 2))
            flag_errors++;
          singles_seen += int'(single_error);
          doubles_seen += int'(double_error);
        end
      end else if (rvalid || single_error || double_error) begin
        latency_errors++;
      end
    end
  end

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  int passed = 0, failed = 0;

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1;

    // fill
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      we = 1;
      waddr = ABITS'(a);
      wdata = random_data();
      model[a] = wdata;
      flipped[a] = 0;
    end
    @(negedge clk);
    we = 0;

    // traffic with injection, reads due two cycles after re
    for (int n = 0; n < 20000; n++) begin
      @(negedge clk);
      inject_single = ($urandom_range(199) == 0);
      inject_double = !inject_single && ($urandom_range(199) == 0);
      re    = ($urandom_range(1) == 1);
      raddr = ABITS'($urandom_range(DEPTH - 1));
      we    = ($urandom_range(2) == 0);
      waddr = ABITS'($urandom_range(DEPTH - 1));
      if (we && re && waddr == raddr)
        we = 0;
      wdata = random_data();
      if (re)
        expected.push_back('{cycle + 2, model[raddr], flipped[raddr]});
      #1;
      if (we) begin
        model[waddr]   = wdata;
        flipped[waddr] = dut.flip_double ? 2 : dut.flip_single ? 1 : 0;
      end
    end
    @(negedge clk);
    we = 0;
    re = 0;
    inject_single = 0;
    inject_double = 0;
    repeat (4) @(negedge clk);

    if (latency_errors == 0 && expected.size() == 0) passed++; else failed++;
    if (data_errors == 0) passed++; else failed++;
    if (flag_errors == 0 && singles_seen > 0 && doubles_seen > 0) passed++; else failed++;
    $display("ecc ram: latency errors %0d, data errors %0d, flag errors %0d, singles %0d, doubles %0d",
             latency_errors, data_errors, flag_errors, singles_seen, doubles_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
