`timescale 1ns / 1ps

module tb_idle;

  import case_files_pkg::*;

  // idle time checked after reset before the SDRAM is waited for
  parameter real IDLE_US = 30.0;
  localparam real US = 1000.0;

  localparam logic [31:0] SYS_ID       = 32'h100000;
  localparam logic [31:0] SYS_STATUS   = 32'h10000C;
  localparam logic [31:0] SYS_ID_VALUE = 32'h52525001;
  localparam logic [3:0]  LINK_STATUS  = 4'b1101;

  logic osc_clk = 1'b0;
  logic reset_n = 1'b0;

  always #20.0 osc_clk = ~osc_clk;

  // pins
  `include "pins.svh"

  string case_dir;

  // cases that need the top-level testbench are refused, and the records
  // are compared with the ring in file order
  function automatic bit runnable();
    foreach (action_kind[i])
      if (action_kind[i] != ACTION_WRITE) begin
        $display("stimulus.txt: a reset or a checked register access needs the top-level testbench");
        return 0;
      end
    if (led_time.size() != 0 || ack_accounting) begin
      $display("expect.txt: LED and ack checks need the top-level testbench");
      return 0;
    end
    return cq_total == record_data.size();
  endfunction

  function automatic logic [31:0] crc32(input int offset, input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= {24'h0, frame_bytes[offset + i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // phys: in-band status while idle, frames of the scenario on their ports
  bit      traffic = 1'b0;
  realtime t0 = 0.0;
  int      frames_sent = 0;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic       rxc = 1'b0;
    logic       rx_ctl = 1'b0;
    logic [3:0] rxd = LINK_STATUS;
    logic [7:0] line [$];
    int         idle_cycles = 100;

    assign eth_rxc[p] = rxc;
    assign eth_rx_ctl[p] = rx_ctl;
    assign eth_rxd[4*p +: 4] = rxd;

    // data changes on the internal clock and RXC follows 2 ns later
    initial begin
      logic [7:0] value;
      logic       valid;
      #(1.0 + 0.7 * p);
      forever begin
        valid = line.size() != 0;
        value = valid ? line.pop_front() : {LINK_STATUS, LINK_STATUS};
        idle_cycles = valid ? 0 : idle_cycles + 1;
        rxd = value[3:0];
        rx_ctl = valid;
        #2.0 rxc = 1'b1;
        #2.0;
        rxd = value[7:4];
        rx_ctl = valid;
        #2.0 rxc = 1'b0;
        #2.0;
      end
    end

    initial begin
      logic [31:0] fcs;
      wait (traffic);
      foreach (frame_port[i])
        if (frame_port[i] == p) begin
          if (t0 + frame_at[i] > $realtime)
            #(t0 + frame_at[i] - $realtime);
          while (line.size() != 0 || idle_cycles < 12)
            @(posedge rxc);
          fcs = crc32(frame_offset[i], frame_length[i]);
          if (frame_bad[i])
            fcs = ~fcs;
          for (int k = 0; k < 7; k++) line.push_back(8'h55);
          line.push_back(8'hD5);
          for (int k = 0; k < frame_length[i]; k++) line.push_back(frame_bytes[frame_offset[i] + k]);
          for (int k = 0; k < 4; k++) line.push_back(fcs[8*k +: 8]);
          frames_sent++;
        end
    end
  end

  sdram_board board (
    .locked(led[4]), .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  usb_fifo_model usb (
    .clkout(usb_clk), .data(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
  );

  // completion records written so far
  function automatic int records_in_ring();
    int found;
    logic [63:0] low;
    found = 0;
    for (int position = 0; position < cq_total; position++) begin
      low = board.peek(cq_base + 32'(16 * position));
      if (low[31] === 1'b1)
        found++;
    end
    return found;
  endfunction

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", what);
  endtask

  task automatic finish();
    $display("%0.3f us: end of run", $realtime / US);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // outputs that must be 0 or 1 once out of reset, and the inouts that may
  // float but must never be unknown
  wire [66:0] controls = {led, eth_txc, eth_tx_ctl, eth_txd, eth_mdc, sdram_clk, sdram_cke,
                          sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
                          sdram_dqm, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n};
  wire [72:0] inouts = {eth_mdio, usb_d, sdram_dq};

  // a write beat may carry unknown bytes in the lanes that its mask leaves
  // out, because the devices ignore them, and a device model shows its read
  // data as unknown between output hold and access time; such lanes are
  // counted apart
  logic [72:0] inouts_checked;
  int          masked_unknown = 0;

  always_comb begin
    inouts_checked = inouts;
    for (int lane = 0; lane < 8; lane++)
      if (sdram_dqm[lane] === 1'b1 || (lane < 4 ? board.device_a.drive_en[lane] : board.device_b.drive_en[lane - 4]))
        inouts_checked[8*lane +: 8] = '0;
  end

  int  bad_controls = 0;
  int  bad_inouts = 0;
  int  early_changes = 0;
  bit  armed = 1'b0;
  bit  locked_seen = 1'b0;

  function automatic bit has_xz(input logic [66:0] value);
    for (int i = 0; i < 67; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit has_x(input logic [72:0] value);
    for (int i = 0; i < 73; i++)
      if (value[i] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic sample();
    if (has_xz(controls)) begin
      bad_controls++;
      if (bad_controls <= 10)
        $display("%0.3f us: control output unknown or floating: %b", $realtime / US, controls);
    end
    if (has_x(inouts_checked)) begin
      bad_inouts++;
      if (bad_inouts <= 10)
        $display("%0.3f us: inout unknown: %b, sdram_dqm %b", $realtime / US, inouts, sdram_dqm);
    end else if (has_x(inouts)) begin
      masked_unknown++;
    end
  endtask

  // sampled 10 ps after a change, so that the data pins and their mask are
  // seen after the same clock edge
  always @(controls or inouts or sdram_dqm or board.device_a.drive_en or board.device_b.drive_en)
    if (armed)
      #0.01 sample();

  // the interface promises no toggling before lock; counted and reported
  always @(controls)
    if (!armed && reset_n && !locked_seen && $realtime > 100.0)
      early_changes++;

  // sdram commands on the pins once the controller has initialized
  bit sdram_ready_seen = 1'b0;
  int commands_after_init = 0;

  always @(posedge board.dev_clk[0])
    if (sdram_ready_seen && board.dev_cs_n === 1'b0 &&
        {board.dev_ras_n, board.dev_cas_n, board.dev_we_n} !== 3'b111)
      commands_after_init++;

  task automatic report_pins();
    if (early_changes != 0)
      $display("note: %0d changes of control outputs between reset release and PLL lock", early_changes);
    check(armed && bad_controls == 0, $sformatf("control outputs known after reset (%0d bad samples)", bad_controls));
    check(armed && bad_inouts == 0, $sformatf("inouts never unknown after reset (%0d bad samples)", bad_inouts));
    $display("figures: %0d samples with unknown bytes in masked or device-driven SDRAM lanes", masked_unknown);
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0] status;
    bit loaded;
    int ring;
    realtime deadline;

    loaded = 1'b0;
    if ($value$plusargs("case=%s", case_dir))
      loaded = load_case(case_dir) && runnable();
    check(loaded, "scenario loaded (+case=DIR)");
    usb.response_timeout = 6000;

    #(1.0 * US);
    reset_n = 1'b1;
    wait (led[4] === 1'b1);
    locked_seen = 1'b1;
    $display("%0.3f us: PLL locked", $realtime / US);

    // two-flop releases in every domain, then every output must be known
    #(1.0 * US);
    armed = 1'b1;
    sample();
    if ($test$plusargs("plant_x")) begin
      #(1.0 * US);
      force dut.eth_mdc = 1'bx;
      #(100.0);
      release dut.eth_mdc;
    end
    #(IDLE_US * US);

    // the planted run stops here, because it only shows that the check sees
    // an unknown value
    if ($test$plusargs("plant_x") || !loaded) begin
      report_pins();
      finish();
    end

    // sdram initialization, 200 us after lock
    reg_read_retry(SYS_ID, value, status);
    check(status == 8'h00 && value == SYS_ID_VALUE, $sformatf("sys_id over USB: %h, status %h", value, status));
    status = 8'hFF;
    value = '0;
    for (int poll = 0; poll < 80 && !(status == 8'h00 && value[0]); poll++) begin
      #(5.0 * US);
      usb.read_reg(SYS_STATUS, value, status);
    end
    sdram_ready_seen = status == 8'h00 && value[0];
    $display("%0.3f us: SDRAM initialized", $realtime / US);
    check(sdram_ready_seen && led[5] === 1'b1, "SDRAM initialized after power-on, shown on LED 5");
    check(board.preload() && board.zero(cq_base, longint'(16) << cq_log2),
          "host memory loaded into the SDRAM models");

    // configuration, then the qps enabled at time zero and the timed writes
    foreach (config_addr[i]) begin
      usb.write_reg(config_addr[i], config_value[i], status);
      if (status != 8'h00) begin
        check(1'b0, $sformatf("configuration write %h answered %h", config_addr[i], status));
        report_pins();
        finish();
      end
    end
    t0 = $realtime;
    $display("%0.3f us: scenario time zero", t0 / US);
    traffic = 1'b1;
    foreach (start_addr[i])
      timed_write(start_addr[i], start_value[i], 0.0);
    foreach (action_addr[i])
      timed_write(action_addr[i], action_value[i], action_at[i]);

    // completions, at most until the end of the scenario
    deadline = t0 + run_end;
    ring = 0;
    while ($realtime < deadline && (ring < cq_total || frames_sent < frame_port.size())) begin
      #(1.0 * US);
      ring = records_in_ring();
    end
    #(2.0 * US);
    $display("%0.3f us: %0d of %0d frames sent, %0d of %0d completion records written",
             $realtime / US, frames_sent, frame_port.size(), ring, cq_total);

    foreach (record_data[i]) begin
      logic [127:0] record;
      record[63:0] = board.peek(cq_base + 32'(16 * i));
      record[127:64] = board.peek(cq_base + 32'(16 * i + 8));
      check(record[31] === 1'b1 && {record[127:32], 1'b0, record[30:0]} === record_data[i],
            $sformatf("completion %0d: %h, expected %h with phase 1", i, record, record_data[i]));
    end
    foreach (block_addr[b]) begin
      int bad;
      logic [63:0] beat, mask;
      logic [511:0] data;
      bad = -1;
      mask = block_mask[b];
      data = block_data[b];
      for (int i = 0; i < 64 && bad < 0; i++) begin
        if (i % 8 == 0)
          beat = board.peek(block_addr[b] + 32'(i));
        if (mask[i] && beat[8*(i%8) +: 8] !== data[8*i +: 8])
          bad = i;
      end
      if (bad >= 0 || b < 2 || b == block_addr.size() - 1)
        check(bad < 0, $sformatf("host memory block %h%s", block_addr[b],
                                 bad < 0 ? "" : $sformatf(", byte %0d differs", bad)));
      else
        passed++;
    end
    $display("figures: %0d blocks compared, %0d SDRAM commands after initialization", block_addr.size(),
             commands_after_init);
    $display("figures: device writes %0d and %0d, reads %0d and %0d", board.device_a.writes,
             board.device_b.writes, board.device_a.reads, board.device_b.reads);
    check(commands_after_init > 0 && board.device_a.writes > 0 && board.device_a.reads > 0,
          "SDRAM reads and writes after initialization");
    check(board.device_a.errors == 0 && board.device_b.errors == 0,
          $sformatf("SDRAM device timing (%0d and %0d violations)", board.device_a.errors,
                    board.device_b.errors));
    report_pins();
    finish();
  end

  task automatic timed_write(input logic [31:0] addr, input logic [31:0] value, input realtime at);
    logic [7:0] status;
    if (t0 + at > $realtime)
      #(t0 + at - $realtime);
    usb.write_reg(addr, value, status);
    check(status == 8'h00, $sformatf("register write %h at %0.1f us answered %h", addr, ($realtime - t0) / US,
                                     status));
  endtask

  // the bridge answers once its reset is released in clk_usb
  task automatic reg_read_retry(input logic [31:0] addr, output logic [31:0] value, output logic [7:0] status);
    status = 8'hFF;
    for (int attempt = 0; attempt < 3 && status == 8'hFF; attempt++) begin
      usb.read_reg(addr, value, status);
      if (status == 8'hFF)
        usb.purge();
    end
  endtask

  initial begin
    #(1000.0 * US);
    check(1'b0, "run ended before its time-out");
    report_pins();
    finish();
  end

endmodule
