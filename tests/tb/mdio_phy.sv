`timescale 1ns / 1ps

module mdio_phy (
  input  wire mdc,
  inout  wire mdio
);

  // IEEE 802.3 clause 22 figures. Each measured MDC time is scaled down by
  // the oscillator tolerance before the compare, because the limits must
  // still hold on a board whose oscillator runs 100 ppm fast
  localparam real PERIOD          = 400.0;
  localparam real PERIOD_SLACK    = 0.4;
  localparam real HIGH_LOW_MIN    = 160.0;
  localparam real OSCILLATOR_PPM  = 100.0;
  localparam real FAST            = 1.0 - OSCILLATOR_PPM * 1.0e-6;
  localparam real SETUP           = 10.0;
  localparam real HOLD            = 10.0;
  localparam real OUTPUT_DELAY    = 300.0;
  localparam int  PREAMBLE        = 32;

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;

  typedef enum int {IDLE, START, OPCODE, PHY, REGISTER, TURNAROUND, DATA} field_t;

  logic [15:0] registers [32][32];
  bit          present [32];

  // frames seen, in order
  int          frame_op [$];
  int          frame_phy [$];
  int          frame_register [$];
  logic [15:0] frame_data [$];

  bit checking = 1'b0;
  int errors = 0;

  logic drive_enable = 1'b0;
  logic drive_value = 1'b0;
  assign mdio = drive_enable ? drive_value : 1'bz;

  function automatic void complain(input string text);
    if (!checking)
      return;
    errors++;
    if (errors <= 10)
      $display("%0.3f us: mdio: error: %s", $realtime / 1000.0, text);
  endfunction

  // a phy answers once it has a register, and its others read 0
  task automatic set_register(input int phy, input int number, input logic [15:0] value);
    if (!present[phy])
      foreach (registers[phy][other])
        registers[phy][other] = '0;
    present[phy] = 1'b1;
    registers[phy][number] = value;
  endtask

  // clock shape
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_change = -1.0;
  realtime frame_period = 0.0;
  bit      in_frame = 1'b0;
  bit      station_bit = 1'b1;

  always @(negedge mdc) begin
    if (last_rise >= 0.0 && ($realtime - last_rise) * FAST < HIGH_LOW_MIN)
      complain($sformatf("MDC high for %0.3f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // the station must hold its data around every rising edge that samples it
  always @(mdio) begin
    if (station_bit && last_rise >= 0.0 && $realtime - last_rise < HOLD)
      complain($sformatf("MDIO changed %0.1f ns after the MDC rise", $realtime - last_rise));
    last_change = $realtime;
  end

  // Read data goes out OUTPUT_DELAY after the rise and the inverse before it,
  // because the clause allows the old value to go at once. The inverse starts
  // 1 ns after the rise so that a sample at the rising edge does not race it.
  task automatic send_bit(input logic value);
    fork
      begin
        #1.0;
        drive_enable = 1'b1;
        drive_value = ~value;
        #(OUTPUT_DELAY - 1.0);
        drive_value = value;
      end
    join_none
  endtask

  task automatic release_line();
    fork
      begin
        #1.0;
        drive_enable = 1'b0;
      end
    join_none
  endtask

  // frame decoder at each rising edge
  field_t      field = IDLE;
  int          ones = 0;
  int          count = 0;
  int          op = 0;
  int          phy;
  int          number;
  logic [15:0] data;
  bit          answer;
  logic        sample;

  always @(posedge mdc) begin
    logic phy_drives;
    realtime period;

    // bits of a read after the address come from the phy or the pull-up
    station_bit = !(op == OP_READ && (field == TURNAROUND || field == DATA));
    phy_drives = answer && (field == DATA || (field == TURNAROUND && count == 1));
    sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
    period = $realtime - last_rise;
    if (last_fall >= 0.0 && ($realtime - last_fall) * FAST < HIGH_LOW_MIN)
      complain($sformatf("MDC low for %0.3f ns", $realtime - last_fall));
    if (last_rise >= 0.0 && period * FAST < PERIOD)
      complain($sformatf("MDC period of %0.3f ns", period));

    // a frame keeps the period of its start bit
    if (in_frame && period > frame_period + PERIOD_SLACK)
      complain($sformatf("MDC period of %0.3f ns inside a frame of %0.3f ns", period, frame_period));
    if (station_bit && last_change >= 0.0 && $realtime - last_change < SETUP)
      complain($sformatf("MDIO changed %0.1f ns before the MDC rise", $realtime - last_change));
    if (phy_drives && mdio !== drive_value)
      complain($sformatf("MDIO reads %b while the PHY drives %b", mdio, drive_value));
    last_rise = $realtime;

    case (field)
      IDLE: begin
        if (sample) begin
          ones++;
        end else if (ones < PREAMBLE) begin
          complain($sformatf("frame start after a preamble of %0d ones", ones));
          ones = 0;
        end else begin
          field = START;
          in_frame = 1'b1;
          frame_period = period;
        end
      end

      START: begin
        if (!sample) begin
          complain("start bits 00");
          field = IDLE;
          in_frame = 1'b0;
          ones = 0;
        end else begin
          field = OPCODE;
          count = 0;
          op = 0;
        end
      end

      OPCODE: begin
        op = op << 1 | int'(sample);
        if (++count == 2) begin
          if (op != OP_WRITE && op != OP_READ)
            complain($sformatf("operation %0d%0d", op >> 1, op & 1));
          field = PHY;
          count = 0;
          phy = 0;
        end
      end

      PHY: begin
        phy = phy << 1 | int'(sample);
        if (++count == 5) begin
          field = REGISTER;
          count = 0;
          number = 0;
        end
      end

      REGISTER: begin
        number = number << 1 | int'(sample);
        if (++count == 5) begin
          field = TURNAROUND;
          count = 0;
          answer = op == OP_READ && present[phy];
        end
      end

      TURNAROUND: begin
        count++;
        if (op == OP_READ && count == 1) begin
          // nobody drives the first bit of a read turnaround
          if (!sample)
            complain("the station drives the first turnaround bit of a read");
          if (answer)
            send_bit(1'b0);
        end else if (op == OP_READ) begin
          if (answer)
            send_bit(registers[phy][number][15]);
        end else if (sample != (count == 1)) begin
          complain($sformatf("write turnaround bit %0d is %b", count, sample));
        end
        if (count == 2) begin
          field = DATA;
          count = 0;
          data = '0;
        end
      end

      DATA: begin
        data = data << 1 | 16'(sample);
        count++;
        if (count < 16) begin
          if (answer)
            send_bit(registers[phy][number][15 - count]);
        end else begin
          if (answer)
            release_line();
          answer = 1'b0;
          if (op == OP_WRITE && present[phy])
            registers[phy][number] = data;
          frame_op.push_back(op);
          frame_phy.push_back(phy);
          frame_register.push_back(number);
          frame_data.push_back(data);
          $display("%0.3f us: mdio: %s phy %0d register %0d data %h", $realtime / 1000.0,
                   op == OP_READ ? "read" : op == OP_WRITE ? "write" : "bad operation", phy, number, data);
          field = IDLE;
          in_frame = 1'b0;
          ones = 0;
        end
      end
    endcase
  end

endmodule
