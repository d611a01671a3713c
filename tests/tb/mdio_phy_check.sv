`timescale 1ns / 1ps

module mdio_phy_check;

  logic mdc = 1'b0;
  logic drive_enable = 1'b0;
  logic drive_value = 1'b1;
  wire  mdio;

  pullup (mdio);
  assign mdio = drive_enable ? drive_value : 1'bz;

  mdio_phy phy (.mdc(mdc), .mdio(mdio));

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // how the station drives one frame
  typedef struct {
    real high;
    real low;
    real change;          // time from a rise to the next bit on the line
    int  preamble;
    bit  sample_at_fall;
    bit  drive_turnaround;
    bit  drive_data;
    int  write_turnaround;
    real stretch;         // added to the low phase before the last data rise
  } station_t;

  function automatic station_t nominal();
    return '{high: 220.0, low: 220.0, change: 220.0, preamble: 32, sample_at_fall: 1'b0,
             drive_turnaround: 1'b0, drive_data: 1'b0, write_turnaround: 2, stretch: 0.0};
  endfunction

  // one bit, from the rise before it to the rise that samples it
  task automatic clock_bit(input station_t station, input bit drive, input logic value, input real low,
                           output logic sampled);
    if (station.change < station.high) begin
      #(station.change);
      drive_enable = drive;
      drive_value = value;
      #(station.high - station.change);
      sampled = mdio;
      mdc = 1'b0;
      #(low);
    end else begin
      #(station.high);
      sampled = mdio;
      mdc = 1'b0;
      // a zero delay here would hide the change from the model in Verilator
      if (station.change > station.high)
        #(station.change - station.high);
      drive_enable = drive;
      drive_value = value;
      #(station.high + low - station.change);
    end
    if (!station.sample_at_fall)
      sampled = mdio;
    mdc = 1'b1;
  endtask

  task automatic idle(input int bits);
    logic sampled;
    station_t station;
    station = nominal();
    for (int i = 0; i < bits; i++)
      clock_bit(station, 1'b0, 1'b1, station.low, sampled);
  endtask

  task automatic frame(input station_t station, input int op, input int phy_address, input int number,
                       input logic [15:0] data, output logic [15:0] read_data);
    logic [13:0] head;
    logic sampled;
    head = {2'b01, 2'(op), 5'(phy_address), 5'(number)};
    read_data = '0;
    for (int i = 0; i < station.preamble; i++)
      clock_bit(station, 1'b1, 1'b1, station.low, sampled);
    for (int i = 13; i >= 0; i--)
      clock_bit(station, 1'b1, head[i], station.low, sampled);
    if (op != 2) begin
      clock_bit(station, 1'b1, station.write_turnaround[1], station.low, sampled);
      clock_bit(station, 1'b1, station.write_turnaround[0], station.low, sampled);
      for (int i = 15; i >= 0; i--)
        clock_bit(station, 1'b1, data[i], station.low + (i == 0 ? station.stretch : 0.0), sampled);
    end else begin
      clock_bit(station, station.drive_turnaround, 1'b0, station.low, sampled);
      clock_bit(station, 1'b0, 1'b1, station.low, sampled);
      for (int i = 15; i >= 0; i--) begin
        clock_bit(station, station.drive_data, 1'b1, station.low + (i == 0 ? station.stretch : 0.0), sampled);
        read_data[i] = sampled;
      end
    end
  endtask

  // a variant passes when the model's verdict is as expected
  task automatic variant(input string name, input station_t station, input int op, input bit bad);
    logic [15:0] data;
    int earlier;
    idle(40);
    earlier = phy.errors;
    frame(station, op, 5, 9, 16'hBEEF, data);
    idle(4);
    check((phy.errors != earlier) == bad,
          $sformatf("%s: %0d model errors, %s", name, phy.errors - earlier, bad ? "some expected" : "none expected"));
  endtask

  initial begin
    station_t station;
    logic [15:0] data;
    int earlier;

    idle(8);
    phy.checking = 1'b1;
    phy.set_register(5, 9, 16'h0000);

    // good frames
    frame(nominal(), 1, 5, 9, 16'hBEEF, data);
    idle(4);
    check(phy.errors == 0 && phy.registers[5][9] == 16'hBEEF, "write of beef to phy 5 register 9");
    frame(nominal(), 2, 5, 9, 16'h0000, data);
    check(phy.errors == 0 && data == 16'hBEEF, $sformatf("read of phy 5 register 9 at the rise: %h", data));
    idle(4);
    frame(nominal(), 2, 6, 9, 16'h0000, data);
    idle(4);
    check(phy.errors == 0 && data == 16'hFFFF, $sformatf("read of absent phy 6 from the pull-up: %h", data));
    check(phy.frame_op.size() == 3 && phy.frame_data[1] == 16'hBEEF, "three frames logged");
    station = nominal();
    station.high = 170.0;
    station.low = 270.0;
    variant("MDC high 170 ns, low 270 ns", station, 1, 1'b0);
    station = nominal();
    station.high = 200.05;
    station.low = 200.05;
    station.change = 200.05;
    variant("MDC period 400.1 ns", station, 1, 1'b0);
    station = nominal();
    station.high = 160.02;
    station.low = 279.98;
    variant("MDC high 160.02 ns", station, 1, 1'b0);
    station = nominal();
    station.change = 428.0;
    variant("data 12 ns before the rise", station, 1, 1'b0);
    station = nominal();
    station.change = 12.0;
    variant("data 12 ns after the rise", station, 1, 1'b0);

    // bad frames, each of which the model must report
    // the pull-up reads as preamble, so the short one follows a frame at once
    idle(40);
    frame(nominal(), 1, 5, 9, 16'hBEEE, data);
    earlier = phy.errors;
    station = nominal();
    station.preamble = 31;
    frame(station, 1, 5, 9, 16'hBEEF, data);
    idle(4);
    check(phy.errors != earlier, $sformatf("preamble of 31 ones: %0d model errors, some expected",
                                           phy.errors - earlier));
    variant("operation 11", nominal(), 3, 1'b1);
    variant("operation 00", nominal(), 0, 1'b1);
    station = nominal();
    station.write_turnaround = 0;
    variant("write turnaround 00", station, 1, 1'b1);
    station = nominal();
    station.high = 190.0;
    station.low = 190.0;
    variant("MDC period 380 ns", station, 1, 1'b1);
    station = nominal();
    station.high = 150.0;
    station.low = 290.0;
    variant("MDC high 150 ns", station, 1, 1'b1);

    // the clause-22 minimum exactly, with nothing left for an oscillator 100 ppm fast
    station = nominal();
    station.high = 200.0;
    station.low = 200.0;
    station.change = 200.0;
    variant("MDC period 400 ns", station, 1, 1'b1);
    station = nominal();
    station.high = 160.0;
    station.low = 280.0;
    variant("MDC high 160 ns", station, 1, 1'b1);
    station = nominal();
    station.high = 280.0;
    station.low = 160.0;
    variant("MDC low 160 ns", station, 1, 1'b1);
    station = nominal();
    station.stretch = 50.0;
    variant("MDC period 490 ns inside a frame of 440 ns", station, 1, 1'b1);
    station = nominal();
    station.change = 432.0;
    variant("data 8 ns before the rise", station, 1, 1'b1);
    station = nominal();
    station.change = 8.0;
    variant("data 8 ns after the rise", station, 1, 1'b1);
    station = nominal();
    station.drive_turnaround = 1'b1;
    variant("station drives the first read turnaround bit low", station, 2, 1'b1);
    station = nominal();
    station.drive_data = 1'b1;
    variant("station drives read data high", station, 2, 1'b1);

    // a station that samples at the falling edge reads the phy's old or inverted bit
    idle(40);
    station = nominal();
    station.sample_at_fall = 1'b1;
    frame(station, 2, 5, 9, 16'h0000, data);
    idle(4);
    check(data != 16'hBEEF, $sformatf("read sampled at the falling edge is wrong: %h", data));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
