module rrs_reset_ctrl #(
  parameter int PORTS = 4
) (
  input  logic             clk_core,
  input  logic             clk_tx,
  input  logic             clk_usb,
  input  logic [PORTS-1:0] rx_clk,
  input  logic             arst_n,

  input  logic             request,
  input  logic [6:0]       request_domains,
  input  logic [15:0]      hold_cycles,
  output logic [6:0]       holding,
  output logic [6:0]       in_reset,
  output logic [6:0]       held,

  output logic             rst_sys_n,
  output logic             rst_core_n,
  output logic             rst_tx_n,
  output logic             rst_tx_power_n,
  output logic             rst_usb_n,
  output logic [PORTS-1:0] rst_rx_n
);

  // domain bits as in the reset register
  localparam int TX   = PORTS;
  localparam int CORE = PORTS + 1;
  localparam int USB  = PORTS + 2;

  logic [15:0] remaining [7];

  rrs_sync2 sys_release (.clk(clk_core), .rst_n(arst_n), .d(1'b1), .q(rst_sys_n));

  // register resets, held for hold_cycles from the cycle after the write
  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      holding <= '0;
      for (int d = 0; d < 7; d++) remaining[d] <= '0;
    end else begin
      for (int d = 0; d < 7; d++) begin
        if (request && request_domains[d]) begin
          holding[d]   <= 1'b1;
          remaining[d] <= hold_cycles;
        end else if (remaining[d] > 16'd1)
          remaining[d] <= remaining[d] - 16'd1;
        else begin
          remaining[d] <= '0;
          holding[d]   <= 1'b0;
        end
      end
    end
  end

  // register resets of the core and the ports: asserted at once, released
  // through two flops of the domain's own clock
  rrs_sync2 core_release (.clk(clk_core), .rst_n(arst_n & ~holding[CORE]), .d(1'b1), .q(rst_core_n));

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rrs_sync2 rx_release (.clk(rx_clk[p]), .rst_n(arst_n & ~holding[p]), .d(1'b1), .q(rst_rx_n[p]));
  end

  // clk_tx and clk_usb drive pins and crossing registers that nothing resets
  // at the same moment, so their register resets are asserted as well as
  // released at an edge of their own clock, two or three cycles late
  rrs_sync2 tx_release  (.clk(clk_tx),  .rst_n(arst_n), .d(~holding[TX]),  .q(rst_tx_n));
  rrs_sync2 tx_power    (.clk(clk_tx),  .rst_n(arst_n), .d(1'b1),          .q(rst_tx_power_n));
  rrs_sync2 usb_release (.clk(clk_usb), .rst_n(arst_n), .d(~holding[USB]), .q(rst_usb_n));

  // domains now in reset, read back in clk_core
  rrs_sync2 #(.WIDTH(PORTS + 2), .RESET_VALUE('1)) status (
    .clk(clk_core),
    .rst_n(rst_sys_n),
    .d({~rst_usb_n, ~rst_tx_n, ~rst_rx_n}),
    .q({in_reset[USB], in_reset[TX], in_reset[PORTS-1:0]})
  );
  assign in_reset[CORE] = ~rst_core_n;

  // held from a register request until the domain is seen out of reset, so
  // not at power-on; the clk_core sides stop for this time
  logic [6:0] held_after;

  always_ff @(posedge clk_core or negedge rst_sys_n) begin
    if (!rst_sys_n)
      held_after <= '0;
    else
      held_after <= (holding | held_after) & in_reset;
  end

  assign held = holding | held_after;

endmodule
