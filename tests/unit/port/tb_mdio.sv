`timescale 1ns / 1ps

module tb_mdio;

  localparam int PHY_ADDRESS = 5;

  // phy output delay after the rising edge of MDC, 0 to 300 ns in clause 22
  realtime phy_delay = 0.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] start_command = '0;
  logic [31:0] command;
  logic        busy;
  logic [15:0] read_data;
  wire         mdc;
  tri1         mdio;

  int passed = 0;
  int failed = 0;

  always #10 clk = ~clk;

  rrs_mdio dut (
    .clk(clk), .rst_n(rst_n), .start(start), .start_command(start_command), .command(command),
    .busy(busy), .read_data(read_data), .pin_mdc(mdc), .pin_mdio(mdio)
  );

  task automatic check(input bit ok, input string text);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // clause-22 phy: registers of one address, setup and hold checked at the pins
  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  realtime     mdio_changed = 0.0, mdc_rose = -1000.0, mdc_fell = 0.0;
  int          frames_seen = 0;
  int          timing_errors = 0;
  int          contention = 0;

  assign mdio = phy_drive ? phy_bit : 1'bz;

  always @(mdio) begin
    if ($realtime - mdc_rose < 10.0 && !phy_drive) begin
      timing_errors++;
      $display("%0t: MDIO changed %0.1f ns after MDC rose", $realtime, $realtime - mdc_rose);
    end
    mdio_changed = $realtime;
  end

  // the master must have released MDIO whenever the phy drives it
  always @(posedge clk)
    if (phy_drive && dut.tristate_q !== 1'b1) contention++;

  realtime high_times [$], low_times [$];

  always @(negedge mdc) begin
    mdc_fell = $realtime;
    if (mdc_rose >= 0.0) high_times.push_back($realtime - mdc_rose);
  end

  task automatic sample(output logic value);
    @(posedge mdc);
    if ($realtime - mdc_rose < 441.0) low_times.push_back($realtime - mdc_fell);
    mdc_rose = $realtime;
    if ($realtime - mdio_changed < 10.0 && !phy_drive) begin
      timing_errors++;
      $display("%0t: MDIO set up %0.1f ns before MDC rose", $realtime, $realtime - mdio_changed);
    end
    value = mdio;
  endtask

  task automatic phy_send(input logic value);
    // drives a bit phy_delay after the rising edge that precedes it
    #(phy_delay);
    phy_drive = 1'b1;
    phy_bit = value;
  endtask

  initial begin : phy
    logic value;
    logic [1:0] operation, start_bits, turnaround;
    logic [4:0] address, register;
    logic [15:0] data;
    int ones;
    forever begin
      ones = 0;
      do begin
        sample(value);
        if (value === 1'b1) ones++;
        else if (value === 1'b0 && ones < 32) ones = 0;
      end while (!(value === 1'b0 && ones >= 32));
      sample(value);
      start_bits = {1'b0, value};
      for (int i = 1; i >= 0; i--) begin sample(value); operation[i] = value; end
      for (int i = 4; i >= 0; i--) begin sample(value); address[i] = value; end
      for (int i = 4; i >= 0; i--) begin sample(value); register[i] = value; end
      frames_seen++;
      if (start_bits !== 2'b01) begin
        $display("%0t: start bits %b", $realtime, start_bits);
        timing_errors++;
      end
      if (operation === 2'b10 && address == PHY_ADDRESS) begin
        // turnaround: released, then 0, then the data
        sample(value);
        fork phy_send(1'b0); join_none
        sample(value);
        for (int i = 15; i >= 0; i--) begin
          fork phy_send(phy_registers[register][i]); join_none
          sample(value);
        end
        #(phy_delay);
        phy_drive = 1'b0;
      end else if (operation === 2'b01) begin
        sample(turnaround[1]);
        sample(turnaround[0]);
        for (int i = 15; i >= 0; i--) begin sample(value); data[i] = value; end
        if (turnaround !== 2'b10) begin
          $display("%0t: write turnaround %b", $realtime, turnaround);
          timing_errors++;
        end
        if (address == PHY_ADDRESS) phy_registers[register] = data;
      end
    end
  end

  task automatic issue(input logic [1:0] operation, input logic [4:0] address, input logic [4:0] register,
                       input logic [15:0] data);
    @(negedge clk);
    start = 1'b1;
    start_command = {operation, address, register, 4'hF, data};
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic finish_frame(output int cycles);
    cycles = 0;
    while (busy) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic run_commands();
    int cycles, frames_before;
    frames_before = frames_seen;

    // write, and a second command while busy
    issue(2'd1, 5'(PHY_ADDRESS), 5'd4, 16'hA5C3);
    check(busy === 1'b1, "busy after a write command");
    check(command === {2'd1, 5'(PHY_ADDRESS), 5'd4, 4'd0, 16'hA5C3}, "command reads back without bits 19:16");
    repeat (100) @(negedge clk);
    issue(2'd2, 5'(PHY_ADDRESS), 5'd9, 16'h0000);
    check(command[31:30] === 2'd1, "a command while busy is not taken");
    finish_frame(cycles);
    check(cycles == 1430 - 102, $sformatf("busy for 1,430 cycles (%0d after the second command)", cycles));
    repeat (50) @(negedge clk);
    check(frames_seen == frames_before + 1, $sformatf("one frame for two commands, %0d seen", frames_seen - frames_before));
    check(phy_registers[4] === 16'hA5C3, $sformatf("phy register 4 written, %h", phy_registers[4]));
    check(phy_registers[9] === 16'h1009 && phy_registers[4] !== 16'h1004, "the ignored read left register 9 alone");

    // read back
    issue(2'd2, 5'(PHY_ADDRESS), 5'd4, 16'h0000);
    finish_frame(cycles);
    check(read_data === 16'hA5C3, $sformatf("read data %h, expected a5c3", read_data));
    issue(2'd2, 5'(PHY_ADDRESS), 5'd31, 16'h0000);
    finish_frame(cycles);
    check(read_data === 16'h101F, $sformatf("read data %h, expected 101f", read_data));

    // an absent phy leaves the line pulled up
    issue(2'd2, 5'd7, 5'd1, 16'h0000);
    finish_frame(cycles);
    check(read_data === 16'hFFFF, $sformatf("absent phy reads %h, expected ffff", read_data));

    // a write leaves the read data alone, and operations 0 and 3 start nothing
    issue(2'd1, 5'(PHY_ADDRESS), 5'd2, 16'h0042);
    finish_frame(cycles);
    check(read_data === 16'hFFFF && phy_registers[2] === 16'h0042, "write after read");
    frames_before = frames_seen;
    issue(2'd0, 5'(PHY_ADDRESS), 5'd3, 16'h1111);
    check(busy === 1'b0, "operation 0 starts nothing");
    issue(2'd3, 5'(PHY_ADDRESS), 5'd3, 16'h1111);
    check(busy === 1'b0 && command[31:30] === 2'd1, "operation 3 starts nothing");
    repeat (1500) @(negedge clk);
    check(frames_seen == frames_before && mdc === 1'b0 && mdio === 1'b1, "idle after ignored commands");

  endtask

  initial begin
    repeat (3) @(negedge clk);
    check(mdc === 1'b0 && mdio === 1'b1 && busy === 1'b0 && command === '0 && read_data === '0,
          "reset: MDC low, MDIO released, registers 0");
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int run = 0; run < 2; run++) begin
      phy_delay = run == 0 ? 0.0 : 300.0;
      for (int i = 0; i < 32; i++) phy_registers[i] = 16'h1000 + 16'(i);
      run_commands();
    end

    check(timing_errors == 0, $sformatf("%0d setup, hold or format errors at the phy", timing_errors));
    check(contention == 0, $sformatf("master drove MDIO in %0d cycles while the phy drove it", contention));
    foreach (high_times[i])
      if (high_times[i] != 220.0) begin
        check(1'b0, $sformatf("MDC high for %0.1f ns, expected 220", high_times[i]));
        break;
      end
    foreach (low_times[i])
      if (low_times[i] != 220.0) begin
        check(1'b0, $sformatf("MDC low for %0.1f ns inside a frame, expected 220", low_times[i]));
        break;
      end
    check(high_times.size() == 10 * 65 && low_times.size() == 10 * 64,
          $sformatf("%0d MDC pulses and %0d low phases for ten frames", high_times.size(), low_times.size()));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
