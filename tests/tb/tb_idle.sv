`timescale 1ns / 1ps

module tb_idle;

  // idle time checked after reset before the SDRAM is waited for
  parameter real IDLE_US = 30.0;
  parameter int  MAX_FRAMES = 64;
  parameter int  MAX_BLOCKS = 256;
  parameter int  MAX_WRITES = 256;
  localparam real US = 1000.0;
  // i/o cell and board delay of the SDRAM clock and commands, as in the
  // top-level testbench, so that read data lands in the capture window
  localparam real BOARD_DELAY = 3.3;

  localparam logic [31:0] SYS_ID       = 32'h100000;
  localparam logic [31:0] SYS_STATUS   = 32'h10000C;
  localparam logic [31:0] SYS_ID_VALUE = 32'h52525001;
  localparam logic [3:0]  LINK_STATUS  = 4'b1101;

  logic osc_clk = 1'b0;
  logic reset_n = 1'b0;

  always #20.0 osc_clk = ~osc_clk;

  wire  [7:0]  led;
  wire  [3:0]  eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl;
  wire  [15:0] eth_rxd, eth_txd;
  wire         eth_mdc, eth_mdio;
  wire  [1:0]  sdram_clk, sdram_ba;
  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [12:0] sdram_a;
  wire  [7:0]  sdram_dqm;
  wire  [63:0] sdram_dq;
  wire         usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;

  rrs_top dut (
    .osc_clk(osc_clk), .reset_n(reset_n), .led(led),
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // scenario, from the files that tools/scenario2tb.py writes
  string       case_dir;
  int          frame_count = 0;
  int          frame_port [MAX_FRAMES];
  realtime     frame_at [MAX_FRAMES];
  bit          frame_bad [MAX_FRAMES];
  int          frame_length [MAX_FRAMES];
  int          frame_offset [MAX_FRAMES];
  logic [7:0]  frame_bytes [0:65535];
  int          frame_byte_count = -1;
  realtime     run_end = -1.0;
  int          write_count = 0;
  logic [31:0] write_addr [MAX_WRITES];
  logic [31:0] write_value [MAX_WRITES];
  bit          write_timed [MAX_WRITES];
  realtime     write_at [MAX_WRITES];
  int          zero_count = 0;
  logic [31:0] zero_addr [MAX_WRITES];
  logic [31:0] zero_length [MAX_WRITES];
  int          load_count = 0;
  logic [31:0] load_addr [MAX_BLOCKS];
  logic [63:0] load_data [MAX_BLOCKS];

  // expectations
  logic [31:0]  cq_base;
  int           cq_log2;
  int           cq_total = -1;
  int           record_count = 0;
  logic [127:0] record_data [MAX_FRAMES];
  int           block_count = 0;
  logic [31:0]  block_addr [MAX_BLOCKS];
  logic [511:0] block_data [MAX_BLOCKS];
  logic [63:0]  block_mask [MAX_BLOCKS];

  function automatic bit load_stimulus();
    int fd, fields;
    string line, keyword;
    logic [63:0] a, b, c, d, e;
    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open %s/stimulus.txt", case_dir);
      return 0;
    end
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1)
        continue;
      fields = 1;
      if (keyword == "frame_bytes") begin
        fields = $sscanf(line, "%s %d", keyword, a) - 1;
        frame_byte_count = a;
      end else if (keyword == "end") begin
        fields = $sscanf(line, "%s %d", keyword, a) - 1;
        run_end = a;
      end else if (keyword == "config" || keyword == "start") begin
        fields = $sscanf(line, "%s %h %h", keyword, a, b) - 2;
        if (write_count < MAX_WRITES) begin
          write_addr[write_count] = a;
          write_value[write_count] = b;
          write_timed[write_count] = keyword == "start";
          write_at[write_count] = 0.0;
          write_count++;
        end
      end else if (keyword == "write") begin
        fields = $sscanf(line, "%s %d %h %h", keyword, a, b, c) - 3;
        if (write_count < MAX_WRITES) begin
          write_addr[write_count] = b;
          write_value[write_count] = c;
          write_timed[write_count] = 1'b1;
          write_at[write_count] = a;
          write_count++;
        end
      end else if (keyword == "zero") begin
        fields = $sscanf(line, "%s %h %h", keyword, a, b) - 2;
        if (zero_count < MAX_WRITES) begin
          zero_addr[zero_count] = a;
          zero_length[zero_count] = b;
          zero_count++;
        end
      end else if (keyword == "load") begin
        fields = $sscanf(line, "%s %h %h", keyword, a, b) - 2;
        if (load_count < MAX_BLOCKS) begin
          load_addr[load_count] = a;
          load_data[load_count] = b;
          load_count++;
        end
      end else if (keyword == "frame") begin
        fields = $sscanf(line, "%s %d %d %d %d %d", keyword, a, b, c, d, e) - 5;
        if (frame_count < MAX_FRAMES) begin
          frame_port[frame_count] = a;
          frame_at[frame_count] = b;
          frame_bad[frame_count] = c != 0;
          frame_length[frame_count] = d;
          frame_offset[frame_count] = e;
          frame_count++;
        end
      end else if (keyword != "ack_header") begin
        // a reset or a restore needs the full testbench
        fields = 0;
      end
      if (fields != 1) begin
        $display("stimulus.txt: cannot take: %s", line);
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    return run_end >= 0.0 && frame_byte_count >= 0 && frame_count < MAX_FRAMES &&
           write_count < MAX_WRITES && zero_count < MAX_WRITES && load_count < MAX_BLOCKS;
  endfunction

  function automatic bit load_expect();
    int fd, fields;
    string line, keyword;
    logic [63:0] a, b, c;
    logic [127:0] record;
    logic [511:0] wide;
    fd = $fopen({case_dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open %s/expect.txt", case_dir);
      return 0;
    end
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "%s", keyword) != 1)
        continue;
      fields = 1;
      if (keyword == "cq") begin
        fields = $sscanf(line, "%s %h %d %d", keyword, a, b, c) - 3;
        cq_base = a;
        cq_log2 = b;
        cq_total = c;
      end else if (keyword == "record") begin
        fields = $sscanf(line, "%s %d %h", keyword, a, record) - 2;
        if (record_count < MAX_FRAMES) begin
          record_data[record_count] = record;
          record_count++;
        end
      end else if (keyword == "block") begin
        fields = $sscanf(line, "%s %h %h %h", keyword, a, wide, b) - 3;
        if (block_count < MAX_BLOCKS) begin
          block_addr[block_count] = a;
          block_data[block_count] = wide;
          block_mask[block_count] = b;
          block_count++;
        end
      end else if (keyword != "counter" && keyword != "acks")
        fields = 0;
      if (fields != 1) begin
        $display("expect.txt: cannot take: %s", line);
        $fclose(fd);
        return 0;
      end
    end
    $fclose(fd);
    return cq_total >= 0 && cq_total == record_count && record_count < MAX_FRAMES &&
           block_count < MAX_BLOCKS;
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
      for (int i = 0; i < frame_count; i++)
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

  // sdram devices get their clock from the first low phase after lock, so
  // that the commands they see are those after reset
  logic       devices_clocked = 1'b0;
  wire [1:0]  dev_clk, dev_ba;
  wire        dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n;
  wire [12:0] dev_a;
  wire [7:0]  dev_dqm;

  always @(negedge sdram_clk[0])
    if (led[4] === 1'b1)
      devices_clocked <= 1'b1;

  assign #(BOARD_DELAY) dev_clk   = sdram_clk & {2{devices_clocked}};
  assign #(BOARD_DELAY) dev_cke   = sdram_cke;
  assign #(BOARD_DELAY) dev_cs_n  = sdram_cs_n;
  assign #(BOARD_DELAY) dev_ras_n = sdram_ras_n;
  assign #(BOARD_DELAY) dev_cas_n = sdram_cas_n;
  assign #(BOARD_DELAY) dev_we_n  = sdram_we_n;
  assign #(BOARD_DELAY) dev_ba    = sdram_ba;
  assign #(BOARD_DELAY) dev_a     = sdram_a;
  assign #(BOARD_DELAY) dev_dqm   = sdram_dqm;

  sdram_model device_a (
    .clk(dev_clk[0]), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm[3:0]), .dq(sdram_dq[31:0])
  );

  sdram_model device_b (
    .clk(dev_clk[1]), .cke(dev_cke), .cs_n(dev_cs_n), .ras_n(dev_ras_n), .cas_n(dev_cas_n),
    .we_n(dev_we_n), .ba(dev_ba), .a(dev_a), .dqm(dev_dqm[7:4]), .dq(sdram_dq[63:32])
  );

  usb_fifo_model usb (
    .clkout(usb_clk), .data(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
  );

  // host memory behind the SDRAM pins, by the address map of Interface, Host memory
  function automatic logic [23:0] device_key(input logic [31:0] pa);
    return {pa[7:6], pa[26:14], pa[13:8], pa[5:3]};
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

  function automatic bit preload();
    for (int r = 0; r < zero_count; r++)
      for (longint pa = zero_addr[r]; pa < longint'(zero_addr[r]) + zero_length[r]; pa += 8)
        if (!poke(pa[31:0], '0))
          return 0;
    for (int i = 0; i < load_count; i++)
      if (!poke(load_addr[i], load_data[i]))
        return 0;
    for (longint pa = cq_base; pa < longint'(cq_base) + (longint'(16) << cq_log2); pa += 8)
      if (!poke(pa[31:0], '0))
        return 0;
    return 1;
  endfunction

  function automatic int records_in_ring();
    int found;
    logic [63:0] low;
    found = 0;
    for (int position = 0; position < cq_total; position++) begin
      low = peek(cq_base + 32'(16 * position));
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
      if (sdram_dqm[lane] === 1'b1 || (lane < 4 ? device_a.drive_en[lane] : device_b.drive_en[lane - 4]))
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
  always @(controls or inouts or sdram_dqm or device_a.drive_en or device_b.drive_en)
    if (armed)
      #0.01 sample();

  // the interface promises no toggling before lock; counted and reported
  always @(controls)
    if (!armed && reset_n && !locked_seen && $realtime > 100.0)
      early_changes++;

  // sdram commands on the pins once the controller has initialized
  bit sdram_ready_seen = 1'b0;
  int commands_after_init = 0;

  always @(posedge dev_clk[0])
    if (sdram_ready_seen && dev_cs_n === 1'b0 && {dev_ras_n, dev_cas_n, dev_we_n} !== 3'b111)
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
    if ($value$plusargs("case=%s", case_dir)) begin
      loaded = load_stimulus() && load_expect();
      if (loaded)
        $readmemh({case_dir, "/frames.hex"}, frame_bytes, 0, frame_byte_count - 1);
      for (int i = 0; i < frame_count; i++)
        if (frame_offset[i] + frame_length[i] > frame_byte_count)
          loaded = 1'b0;
    end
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
    check(preload(), "host memory loaded into the SDRAM models");

    // configuration, then the qps enabled at time zero and the timed writes
    for (int i = 0; i < write_count; i++)
      if (!write_timed[i]) begin
        usb.write_reg(write_addr[i], write_value[i], status);
        if (status != 8'h00) begin
          check(1'b0, $sformatf("configuration write %h answered %h", write_addr[i], status));
          report_pins();
          finish();
        end
      end
    t0 = $realtime;
    $display("%0.3f us: scenario time zero", t0 / US);
    traffic = 1'b1;
    for (int i = 0; i < write_count; i++)
      if (write_timed[i]) begin
        if (t0 + write_at[i] > $realtime)
          #(t0 + write_at[i] - $realtime);
        usb.write_reg(write_addr[i], write_value[i], status);
        check(status == 8'h00, $sformatf("register write %h at %0.1f us answered %h", write_addr[i],
                                         ($realtime - t0) / US, status));
      end

    // completions, at most until the end of the scenario
    deadline = t0 + run_end;
    ring = 0;
    while ($realtime < deadline && (ring < cq_total || frames_sent < frame_count)) begin
      #(1.0 * US);
      ring = records_in_ring();
    end
    #(2.0 * US);
    $display("%0.3f us: %0d of %0d frames sent, %0d of %0d completion records written",
             $realtime / US, frames_sent, frame_count, ring, cq_total);

    for (int i = 0; i < record_count; i++) begin
      logic [127:0] record;
      record[63:0] = peek(cq_base + 32'(16 * i));
      record[127:64] = peek(cq_base + 32'(16 * i + 8));
      check(record[31] === 1'b1 && {record[127:32], 1'b0, record[30:0]} === record_data[i],
            $sformatf("completion %0d: %h, expected %h with phase 1", i, record, record_data[i]));
    end
    for (int b = 0; b < block_count; b++) begin
      int bad;
      logic [63:0] beat;
      bad = -1;
      for (int i = 0; i < 64 && bad < 0; i++) begin
        if (i % 8 == 0)
          beat = peek(block_addr[b] + 32'(i));
        if (block_mask[b][i] && beat[8*(i%8) +: 8] !== block_data[b][8*i +: 8])
          bad = i;
      end
      if (bad >= 0 || b < 2 || b == block_count - 1)
        check(bad < 0, $sformatf("host memory block %h%s", block_addr[b],
                                 bad < 0 ? "" : $sformatf(", byte %0d differs", bad)));
      else
        passed++;
    end
    $display("figures: %0d blocks compared, %0d SDRAM commands after initialization", block_count,
             commands_after_init);
    $display("figures: device writes %0d and %0d, reads %0d and %0d", device_a.writes, device_b.writes,
             device_a.reads, device_b.reads);
    check(commands_after_init > 0 && device_a.writes > 0 && device_a.reads > 0,
          "SDRAM reads and writes after initialization");
    check(device_a.errors == 0 && device_b.errors == 0,
          $sformatf("SDRAM device timing (%0d and %0d violations)", device_a.errors, device_b.errors));
    report_pins();
    finish();
  end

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
