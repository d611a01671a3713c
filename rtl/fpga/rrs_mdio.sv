module rrs_mdio #(
  // MDC runs at clk / (2 x HALF)
  parameter int HALF = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [31:0] start_command,
  output logic [31:0] command,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        pin_mdc,
  inout  wire         pin_mdio
);

  localparam int BITS = 64;
  localparam int TURNAROUND = 46;

  logic [1:0]  operation;
  logic [4:0]  phy, register;
  logic [15:0] write_data;
  logic [6:0]  bit_index;
  logic [4:0]  phase;
  logic        reading, accept;
  logic [BITS-1:0] frame;

  assign command = {operation, phy, register, 4'd0, write_data};
  assign reading = operation == 2'd2;
  assign accept  = start && !busy && (start_command[31:30] == 2'd1 || start_command[31:30] == 2'd2);

  // preamble, start, operation, addresses, turnaround and data, first bit on the left
  assign frame = {32'hFFFF_FFFF, 2'b01, operation, phy, register, 2'b10, write_data};

  // frame sequencing
  logic mdio_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation  <= '0;
      phy        <= '0;
      register   <= '0;
      write_data <= '0;
      busy       <= 1'b0;
      bit_index  <= '0;
      phase      <= '0;
      read_data  <= '0;
    end else if (accept) begin
      operation  <= start_command[31:30];
      phy        <= start_command[29:25];
      register   <= start_command[24:20];
      write_data <= start_command[15:0];
      busy       <= 1'b1;
      bit_index  <= '0;
      phase      <= '0;
    end else if (busy) begin
      if (phase == 5'(2 * HALF - 1)) begin
        phase     <= '0;
        bit_index <= bit_index + 7'd1;
        if (bit_index == 7'(BITS))
          busy <= 1'b0;
      end else
        phase <= phase + 5'd1;

      // the i/o registers of one pin share their clock enable, so the input
      // register samples in every cycle and only its sample from the edge
      // that raised MDC is kept
      if (reading && phase == 5'(HALF + 1) && bit_index >= 7'(BITS - 16) && bit_index < 7'(BITS))
        read_data <= {read_data[14:0], mdio_in};
    end
  end

  // pins, each from its own i/o register. MDIO changes with the falling
  // edge of MDC and is sampled at the edge that raises it. The last bit is
  // followed by one more MDC period with MDIO released, so that the PHY
  // ends its read data at a rising edge
  logic       mdc_next, data_next, drive_next;
  logic       rst, data_q, tristate_q, mdio_pad;
  logic [5:0] position;

  assign rst        = !rst_n;
  assign mdc_next   = busy && phase >= 5'(HALF);
  assign position   = 6'(BITS - 1) - bit_index[5:0];
  assign data_next  = bit_index < 7'(BITS) ? frame[position] : 1'b1;
  assign drive_next = busy && bit_index < 7'(BITS) && !(reading && bit_index >= 7'(TURNAROUND));

  OFS1P3DX mdc_reg      (.D(mdc_next),    .SP(1'b1),   .SCLK(clk), .CD(rst), .Q(pin_mdc));
  OFS1P3DX data_reg     (.D(data_next),   .SP(1'b1),   .SCLK(clk), .CD(rst), .Q(data_q));
  OFS1P3BX tristate_reg (.D(!drive_next), .SP(1'b1),   .SCLK(clk), .PD(rst), .Q(tristate_q));
  IFS1P3DX capture_reg  (.D(mdio_pad),    .SP(1'b1),   .SCLK(clk), .CD(rst), .Q(mdio_in));
  BB       pad          (.I(data_q), .T(tristate_q), .O(mdio_pad), .B(pin_mdio));

endmodule
