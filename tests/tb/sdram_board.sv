`timescale 1ns / 1ps

module sdram_board #(
  // i/o cell and board delay of clock and commands, inside the 3.1 to 3.7 ns
  // of Timing budget, SDRAM. Data is not delayed, which keeps write data
  // valid at the device clock and read data inside the capture window.
  parameter real BOARD_DELAY = 3.3,
  parameter int  STORE_BITS  = 16
) (
  input  logic        locked,
  input  logic [1:0]  clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [7:0]  dqm,
  inout  wire  [63:0] dq
);

  import case_files_pkg::*;

  // The devices get their clock from the first low phase after PLL lock. In
  // a two-state simulator the controller's flops have not seen their reset
  // before the first clk_tx edge, and the pins show a false command until then.
  logic       devices_clocked = 1'b0;
  wire [1:0]  dev_clk, dev_ba;
  wire        dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
  wire [12:0] dev_a;
  wire [7:0]  dev_dqm;

  always @(negedge clk[0])
    if (locked === 1'b1)
      devices_clocked <= 1'b1;

  assign #(BOARD_DELAY) dev_clk   = clk & {2{devices_clocked}};
  assign #(BOARD_DELAY) dev_cke   = cke;
  assign #(BOARD_DELAY) dev_cs_n  = cs_n;
  assign #(BOARD_DELAY) dev_ras_n = ras_n;
  assign #(BOARD_DELAY) dev_cas_n = cas_n;
  assign #(BOARD_DELAY) dev_we_n  = we_n;
  assign #(BOARD_DELAY) dev_ba    = ba;
  assign #(BOARD_DELAY) dev_a     = a;
  assign #(BOARD_DELAY) dev_dqm   = dqm;

  sdram_model #(.STORE_BITS(STORE_BITS)) device_a (
    .clk(dev_clk[0]), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm[3:0]), .dq(dq[31:0])
  );

  sdram_model #(.STORE_BITS(STORE_BITS)) device_b (
    .clk(dev_clk[1]), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm[7:4]), .dq(dq[63:32])
  );

  // host memory behind the pins, by the address map of Interface, Host memory
  function automatic logic [23:0] device_key(input logic [31:0] pa);
    return {pa[7:6], pa[26:14], pa[13:8], pa[5:3]};
  endfunction

  function automatic logic [31:0] key_address(input logic [23:0] key);
    return {5'd0, key[21:9], key[8:3], key[23:22], key[2:0], 3'd0};
  endfunction

  function automatic bit poke(input logic [31:0] pa, input logic [63:0] data);
    int slot_a, slot_b;
    slot_a = device_a.slot_of(device_key(pa), 1'b1);
    slot_b = device_b.slot_of(device_key(pa), 1'b1);
    if (slot_a < 0 || slot_b < 0)
      return 0;
    device_a.store_data[slot_a] = data[31:0];
    device_b.store_data[slot_b] = data[63:32];
    return 1;
  endfunction

  // a beat never written reads as unknown
  function automatic logic [63:0] peek(input logic [31:0] pa);
    int slot_a, slot_b;
    logic [63:0] data;
    slot_a = device_a.slot_of(device_key(pa), 1'b0);
    slot_b = device_b.slot_of(device_key(pa), 1'b0);
    data[31:0]  = (slot_a < 0) ? 32'hx : device_a.store_data[slot_a];
    data[63:32] = (slot_b < 0) ? 32'hx : device_b.store_data[slot_b];
    return data;
  endfunction

  function automatic bit zero(input logic [31:0] addr, input longint length);
    for (longint pa = addr; pa < longint'(addr) + length; pa += 8)
      if (!poke(pa[31:0], '0))
        return 0;
    return 1;
  endfunction

  // the zero and load lines of the case
  function automatic bit preload();
    foreach (zero_addr[i])
      if (!zero(zero_addr[i], zero_length[i]))
        return 0;
    foreach (load_addr[i])
      if (!poke(load_addr[i], load_data[i]))
        return 0;
    return 1;
  endfunction

endmodule
