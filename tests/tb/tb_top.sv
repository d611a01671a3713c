`timescale 1ns / 1ps

module tb_top;

  import case_files_pkg::*;

  localparam int  STORE_BITS      = 19;
  localparam real CORE_CYCLE      = 20.0;
  localparam real US              = 1000.0;

  localparam logic [31:0] CORE_ID        = 32'h000000;
  localparam logic [31:0] SYS_ID         = 32'h100000;
  localparam logic [31:0] SYS_RESET      = 32'h100004;
  localparam logic [31:0] SYS_RESET_HOLD = 32'h100008;
  localparam logic [31:0] SYS_STATUS     = 32'h10000C;
  localparam logic [31:0] HM_ADDRESS     = 32'h104000;
  localparam logic [31:0] HM_DATA_LO     = 32'h104004;
  localparam logic [31:0] HM_DATA_HI     = 32'h104008;
  localparam logic [31:0] CORE_ID_VALUE  = 32'h52520100;
  localparam logic [31:0] SYS_ID_VALUE   = 32'h52525001;

  localparam logic [6:0] RESET_TX   = 7'h10;
  localparam logic [6:0] RESET_CORE = 7'h20;
  localparam logic [6:0] RESET_USB  = 7'h40;

  // board clock, with an optional offset in ppm (+osc_ppm=N), and reset
  logic osc_clk = 1'b0;
  logic reset_n = 1'b0;

  initial begin
    int ppm;
    real half;
    realtime next;
    half = 20.0;
    if ($value$plusargs("osc_ppm=%d", ppm))
      half = 20.0 * (1.0 - ppm * 1.0e-6);
    next = 0.0;
    forever begin
      next += half;
      #(next - $realtime);
      osc_clk = ~osc_clk;
    end
  end

  // pins
  `include "pins.svh"

  // sdram devices behind the board
  sdram_board #(.STORE_BITS(STORE_BITS)) board (
    .locked(led[4]), .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // usb fifo chip and pc
  usb_fifo_model usb (
    .clkout(usb_clk), .data(usb_d), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
  );

  // phy management bus, with the board's pull-up
  pullup (eth_mdio);

  mdio_phy management (.mdc(eth_mdc), .mdio(eth_mdio));

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  task automatic finish(input string why);
    if (why != "")
      $display("%0.3f us: %s", $realtime / 1000.0, why);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "testbench failed");
    $finish;
  endtask

  string case_dir;

  // the ring is cleared again after a core reset
  function automatic void clear_ring();
    void'(board.zero(cq_base, longint'(16) << cq_log2));
  endfunction

  // register access over the usb bridge; posted writes are answered in order
  int posted = 0;
  int collected = 0;
  int post_errors = 0;

  task automatic usb_post(input logic [31:0] addr, input logic [31:0] value);
    usb.send(8'h01);
    usb.send_word(addr, 4);
    usb.send_word(value, 4);
    posted++;
  endtask

  task automatic usb_drain();
    while (collected != posted)
      @(posedge usb_clk);
  endtask

  initial begin
    logic [7:0] status;
    bit ok;
    forever begin
      while (collected == posted)
        @(posedge usb_clk);
      usb.receive(status, ok);
      collected++;
      if (!ok || status != 8'h00) begin
        post_errors++;
        if (post_errors <= 10)
          $display("%0.3f us: posted write %0d answered %h", $realtime / 1000.0, collected, ok ? status : 8'hFF);
      end
    end
  end

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] value, output logic [7:0] status);
    usb_drain();
    usb.write_reg(addr, value, status);
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] value, output logic [7:0] status);
    usb_drain();
    usb.read_reg(addr, value, status);
  endtask

  task automatic delay_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // phys and their traffic. With +sender_ppm=N every sender's clock runs N
  // ppm off, so its frames keep to the scenario's times on that clock
  bit      traffic = 1'b0;
  realtime t0;
  real     time_scale = 1.0;
  int      edge_mode [4];
  realtime edge_time [4];
  int      edge_length [4];
  int      edge_offset [4];
  int      frames_sent [4];

  function automatic void frame_data(input int offset, input int length, output logic [7:0] data[$]);
    data = {};
    for (int i = 0; i < length; i++)
      data.push_back(frame_bytes[offset + i]);
  endfunction

  // segment length from the IPv4 total length, past the UDP and transport headers
  function automatic int payload_length(input int offset, input int length);
    int total;
    if (length < 18)
      return 0;
    total = {frame_bytes[offset + 16], frame_bytes[offset + 17]};
    return total > 44 ? total - 44 : 0;
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_port
    rgmii_phy #(.PORT(p)) phy (
      .rxc(eth_rxc[p]), .rx_ctl(eth_rx_ctl[p]), .rxd(eth_rxd[4*p +: 4]),
      .txc(eth_txc[p]), .tx_ctl(eth_tx_ctl[p]), .txd(eth_txd[4*p +: 4])
    );

    initial begin
      logic [7:0] data [$];
      frames_sent[p] = 0;
      wait (traffic);
      foreach (frame_port[i])
        if (frame_port[i] == p) begin
          delay_until(t0 + frame_at[i] * time_scale);
          frame_data(frame_offset[i], frame_length[i], data);
          phy.send(data, frame_bad[i]);
          frames_sent[p]++;
`ifndef NETLIST
          rates.frame(p, frame_length[i], payload_length(frame_offset[i], frame_length[i]),
                      frame_length[i] > 44 ? int'(frame_bytes[frame_offset[i] + 44]) : 0);
`endif
        end
    end

`ifndef NETLIST
    // receive frame buffer, words held at most, and the longest run of
    // cycles with lane_ready low outside a core reset
    int buffer_peak = 0;
    int stall_run = 0, stall_longest = 0;

    always @(posedge dut.clk_core) begin
      int held;
      held = int'(dut.g_port[p].bridge_rx.write_pointer - dut.g_port[p].bridge_rx.read_pointer)
           & ((1 << $bits(dut.g_port[p].bridge_rx.write_pointer)) - 1);
      if (held > buffer_peak)
        buffer_peak = held;
      stall_run = (dut.rst_core_n && !dut.lane_ready[p]) ? stall_run + 1 : 0;
      if (stall_run > stall_longest)
        stall_longest = stall_run;
    end
`endif

    initial begin
      wait (traffic);
      foreach (status_port[i])
        if (status_port[i] == p) begin
          delay_until(t0 + status_at[i]);
          phy.status = status_value[i];
          $display("%0.3f us: port %0d: in-band status %h", $realtime / 1000.0, p, status_value[i]);
        end
    end

    initial begin
      wait (traffic);
      foreach (extension_port[i])
        if (extension_port[i] == p) begin
          delay_until(t0 + extension_at[i]);
          phy.extension += extension_cycles[i];
          $display("%0.3f us: port %0d: %0d cycles of carrier extension", $realtime / 1000.0, p,
                   extension_cycles[i]);
        end
    end

    // a frame whose preamble starts right as a reset ends: mode 1 for the
    // port's own reset, mode 2 for the core reset
    initial begin
      logic [7:0] data [$];
      edge_mode[p] = 0;
      forever begin
        wait (edge_mode[p] != 0);
        frame_data(edge_offset[p], edge_length[p], data);
`ifdef NETLIST
        delay_until(edge_time[p]);
`else
        if (edge_mode[p] == 1)
          @(posedge dut.rst_rx_n[p]);
        else
          @(posedge dut.rst_core_n);
`endif
        $display("%0.3f us: port %0d: frame at the end of a reset", $realtime / 1000.0, p);
        phy.send_now(data);
        edge_mode[p] = 0;
      end
    end
  end

  task automatic set_excuse(input realtime from, input realtime till);
    g_port[0].phy.excuse_from = from;
    g_port[0].phy.excuse_until = till;
    g_port[1].phy.excuse_from = from;
    g_port[1].phy.excuse_until = till;
    g_port[2].phy.excuse_from = from;
    g_port[2].phy.excuse_until = till;
    g_port[3].phy.excuse_from = from;
    g_port[3].phy.excuse_until = till;
  endtask

  task automatic set_checking();
    management.checking = 1'b1;
    g_port[0].phy.checking = 1'b1;
    g_port[1].phy.checking = 1'b1;
    g_port[2].phy.checking = 1'b1;
    g_port[3].phy.checking = 1'b1;
  endtask

`ifndef NETLIST
  // requests at the core boundary. The ones still open at sdram_replay must
  // come out again unchanged, in their order, before any new one.
  typedef struct {
    bit          translation;
    int          tag;
    logic [66:0] fields;
  } request_t;

  request_t open_requests [$];
  request_t replay_due [$];
  int request_errors = 0;
  int replayed_requests = 0;
  int descriptor_beats = 0;

  function automatic string request_text(input request_t request);
    return $sformatf("%s request tag %0d (%h)", request.translation ? "translation" : "descriptor",
                     request.tag, request.fields);
  endfunction

  function automatic void request_answered(input bit translation, input int tag);
    foreach (open_requests[i])
      if (open_requests[i].translation == translation && open_requests[i].tag == tag) begin
        open_requests.delete(i);
        return;
      end
    request_errors++;
    $display("%0.3f us: %s response tag %0d with no request open", $realtime / 1000.0,
             translation ? "translation" : "descriptor", tag);
  endfunction

  function automatic void request_sent(input request_t request);
    if (replay_due.size() == 0) begin
      open_requests.push_back(request);
      return;
    end
    if (request.translation == replay_due[0].translation && request.tag == replay_due[0].tag &&
        request.fields == replay_due[0].fields) begin
      replayed_requests++;
      void'(replay_due.pop_front());
      return;
    end
    request_errors++;
    $display("%0.3f us: %s sent with %0d requests still to replay, first %s", $realtime / 1000.0,
             request_text(request), replay_due.size(), request_text(replay_due[0]));
    replay_due = {};
    open_requests.push_back(request);
  endfunction

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      open_requests = {};
      replay_due = {};
      descriptor_beats = 0;
    end else begin
      // the message unit cannot take a descriptor again after part of it
      if (dut.sdram_replay && descriptor_beats != 0) begin
        request_errors++;
        $display("%0.3f us: descriptor response cut by the clk_tx reset after %0d beats", $realtime / 1000.0,
                 descriptor_beats);
      end
      if (dut.sdram_replay)
        replay_due = open_requests;
      if (dut.drsp_valid && dut.drsp_ready)
        descriptor_beats = dut.drsp_last ? 0 : descriptor_beats + 1;
      if (dut.drsp_valid && dut.drsp_ready && dut.drsp_last)
        request_answered(1'b0, int'(dut.drsp_tag));
      if (dut.xrsp_valid && dut.xrsp_ready)
        request_answered(1'b1, int'(dut.xrsp_tag));
      if (dut.dreq_valid && dut.dreq_ready)
        request_sent('{1'b0, int'(dut.dreq_tag), 67'({dut.dreq_qp, dut.dreq_group, dut.dreq_addr})});
      if (dut.xreq_valid && dut.xreq_ready)
        request_sent('{1'b1, int'(dut.xreq_tag), 67'({dut.xreq_qp, dut.xreq_dir, dut.xreq_vpn})});
    end
  end

  task automatic check_requests();
    $display("figures: %0d requests sent again after sdram_replay", replayed_requests);
    check(request_errors == 0 && replay_due.size() == 0,
          "requests open at sdram_replay sent again in order before new ones");
    foreach (open_requests[i])
      if (i < 4)
        $display("open at the end: %s", request_text(open_requests[i]));
    check(open_requests.size() == 0,
          $sformatf("every descriptor and translation request answered (%0d open)", open_requests.size()));
  endtask
`endif

`ifndef NETLIST
  // rate figures of the full-length runs, taken when +rate_settle_us=N is given
  logic issue_held;

  always_comb begin
    issue_held = 1'b0;
    for (int c = 1; c < 11; c++)
      issue_held = issue_held || dut.core.messages.cand_ok[c];
  end

  rate_watch #(.POOL(rrs_pkg::DESC_POOL)) rates (
    .clk_core(dut.clk_core), .rst_core_n(dut.rst_core_n), .free_count(10'(dut.core.free_count)),
    .pool_free(dut.core.messages.pool_free_entries),
    .hw_valid(dut.hw_valid), .hw_ready(dut.hw_ready), .hw_addr(dut.hw_addr), .hw_mask(dut.hw_mask),
    .hw_data(dut.hw_data),
    .dreq_valid(dut.dreq_valid), .dreq_ready(dut.dreq_ready), .dreq_tag(dut.dreq_tag),
    .drsp_valid(dut.drsp_valid), .drsp_ready(dut.drsp_ready), .drsp_last(dut.drsp_last),
    .drsp_tag(dut.drsp_tag), .xreq_valid(dut.xreq_valid), .xreq_ready(dut.xreq_ready),
    .xreq_tag(dut.xreq_tag), .xreq_qp(dut.xreq_qp), .xrsp_valid(dut.xrsp_valid), .xrsp_ready(dut.xrsp_ready),
    .xrsp_tag(dut.xrsp_tag),
    .issue_valid(dut.core.messages.i_issue), .issue_kind(4'(dut.core.messages.i_op.kind)),
    .issue_replay(dut.core.messages.i_source == 4'd7), .issue_accepted(dut.core.messages.i_source == 4'd9),
    .issue_held(issue_held),
    .clk_tx(dut.clk_tx), .emulator_outstanding(dut.host_emu.outstanding), .cs_n(dut.pad_cs_n),
    .ras_n(dut.pad_ras_n), .cas_n(dut.pad_cas_n), .we_n(dut.pad_we_n)
  );

  task automatic start_rates(input int settle_us, input real ppm);
    realtime first, last, last_end;
    first = frame_at[0];
    last = frame_at[0];
    last_end = 0.0;
    foreach (frame_at[i]) begin
      realtime end_at;
      end_at = frame_at[i] + (8 + frame_length[i] + 4) * 8.0;
      if (frame_at[i] < first) first = frame_at[i];
      if (frame_at[i] > last) last = frame_at[i];
      if (end_at > last_end) last_end = end_at;
    end
    rates.sender_ppm = ppm;
    rates.from_time = t0 + (first + settle_us * US) * time_scale;
    rates.until_time = t0 + last * time_scale;
    rates.traffic_end = t0 + last_end * time_scale;
    rates.ring_base = cq_base;
    rates.ring_bytes = 32'd16 << cq_log2;
    rates.enabled = 1'b1;
  endtask

  task automatic report_rates();
    int failures, passes;
    rates.report(failures, passes);
    passed += passes;
    failed += failures;
  endtask
`endif

`ifndef NETLIST
  // pads and crossing sources change only at their own clock edges
  edge_watch #(.WIDTH(5)) sdram_command_watch (
    .clk(dut.clk_tx), .held(1'b0),
    .value({dut.pad_cke, dut.pad_cs_n, dut.pad_ras_n, dut.pad_cas_n, dut.pad_we_n})
  );
  edge_watch #(.WIDTH(15)) sdram_address_watch (.clk(dut.clk_tx), .held(1'b0), .value({dut.pad_ba, dut.pad_a}));
  edge_watch #(.WIDTH(8)) sdram_mask_watch (.clk(dut.clk_tx), .held(1'b0), .value(dut.pad_dqm));
  edge_watch #(.WIDTH(64)) sdram_data_watch (.clk(dut.clk_tx), .held(1'b0), .value(dut.pad_dq_out));
  edge_watch #(.WIDTH(8)) sdram_enable_watch (.clk(dut.clk_tx), .held(1'b0), .value(dut.pad_dq_oe));

  for (genvar p = 0; p < 4; p++) begin : g_tx_watch
    edge_watch #(.WIDTH(10)) mac_watch (
      .clk(dut.clk_tx), .held(1'b0),
      .value({dut.g_port[p].tx_en, dut.g_port[p].tx_er, dut.g_port[p].txd})
    );
  end

  // the bridge chip samples on its clock, and the bridge drives on both edges.
  // The data pins are left out because the chip drives them too.
  edge_watch #(.WIDTH(4), .BOTH_EDGES(1'b1)) usb_watch (
    .clk(usb_clk), .held(1'b0), .value({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n})
  );

  edge_watch #(.WIDTH(8)) emulator_ack_watch (
    .clk(dut.clk_tx), .held(!dut.host_emu.cross_reset_n),
    .value({dut.host_emu.ack1_gray_tx, dut.host_emu.ack0_gray_tx})
  );
  edge_watch #(.WIDTH(4)) trace_ack_watch (
    .clk(dut.clk_tx), .held(!dut.trace.cross_reset_n), .value(dut.trace.acks_gray_tx)
  );

  bind rrs_fifo_async edge_watch #(.WIDTH($bits(write_gray))) write_pointer_watch (
    .clk(in_clk), .held(!out_rst_n), .value(write_gray)
  );
  bind rrs_fifo_async edge_watch #(.WIDTH($bits(read_gray))) read_pointer_watch (
    .clk(out_clk), .held(!in_rst_n), .value(read_gray)
  );
`endif

  // register writes and resets at their times
  int reset_errors = 0;
  logic [31:0] marks [int];

  task automatic reset_action(input int index);
    logic [7:0] status;
    logic [31:0] value, high;
    logic [6:0] domains;
    int in_reset, port, first;

    domains = action_value[index][6:0];
    reg_write(SYS_RESET_HOLD, action_hold[index], status);
    if (status != 8'h00) begin
      reset_errors++;
      $display("%0.3f us: reset_hold write answered %h", $realtime / 1000.0, status);
    end

    if (domains & RESET_TX)
      set_excuse($realtime, $realtime + 10.0 * US);

    // the frame waits for the release, so it is armed before the write
    port = action_edge_port[index];
    if (port >= 0) begin
      edge_length[port] = action_edge_length[index];
      edge_offset[port] = action_edge_offset[index];
      edge_time[port] = $realtime + (action_hold[index] * CORE_CYCLE) + 2.0 * US;
      edge_mode[port] = (domains & RESET_CORE) ? 2 : 1;
    end

    // the write that resets clk_usb gets no answer, and the pc purges afterwards
    if (domains & RESET_USB) begin
      usb.send(8'h01);
      usb.send_word(SYS_RESET, 4);
      usb.send_word(action_value[index], 4);
      #(12.0 * US);
      usb.purge();
      reg_read(SYS_ID, value, status);
      check(status == 8'h00 && value == SYS_ID_VALUE, "first command after the clk_usb reset is answered");
      return;
    end

    reg_write(SYS_RESET, action_value[index], status);
    if (status != 8'h00) begin
      reset_errors++;
      $display("%0.3f us: reset write answered %h", $realtime / 1000.0, status);
    end

    if (domains & RESET_CORE) begin
      in_reset = 0;
      status = 8'h02;
      for (int poll = 0; poll < 400 && status == 8'h02; poll++) begin
        reg_read(CORE_ID, value, status);
        if (status == 8'h02)
          in_reset++;
      end
      check(in_reset > 0, "core register access during the core reset is answered with the in-reset code");
      check(status == 8'h00 && value == CORE_ID_VALUE, "first core register access after the core reset");

      clear_ring();
      first = action_restore_first[index];
      for (int i = 0; i < action_restore_count[index]; i++)
        usb_post(restore_addr[first + i], restore_value[first + i]);
      usb_drain();
    end

    if ((domains & RESET_TX) && action_has_probe[index]) begin
      logic [7:0] status_address, status_low;
      reg_write(HM_ADDRESS, action_probe_addr[index], status_address);
      reg_read(HM_DATA_LO, value, status_low);
      reg_read(HM_DATA_HI, high, status);
      check(status_address == 8'h00 && status_low == 8'h00 && status == 8'h00 &&
            {high, value} == action_probe_data[index],
            $sformatf("host memory beat %h read across the clk_tx reset: %h, expected %h",
                      action_probe_addr[index], {high, value}, action_probe_data[index]));
    end
  endtask

  // a register access that the scenario checks: the status, and for a read
  // the bits of the mask, equal to the value or at least the value
  task automatic checked_access(input int index);
    logic [31:0] addr, expected, mask, value;
    logic [7:0] status;
    addr = action_addr[index];
    expected = action_value[index];
    mask = action_mask[index];
    if (action_kind[index] == ACTION_CHECKED_WRITE) begin
      reg_write(addr, expected, status);
      check(status == action_status[index],
            $sformatf("%0.3f us: write of %h to %s at %h answered %h, expected %h", $realtime / 1000.0,
                      expected, action_name[index], addr, status, action_status[index]));
      return;
    end
    if (action_kind[index] == ACTION_POLL) begin
      poll(index);
      return;
    end
    reg_read(addr, value, status);
    if (action_kind[index] == ACTION_MARK) begin
      check(status == 8'h00, $sformatf("%0.3f us: %s at %h read as the base of a difference: status %h",
                                       $realtime / 1000.0, action_name[index], addr, status));
      marks[action_slot[index]] = value;
      return;
    end
    if (action_kind[index] == ACTION_DIFFERENCE) begin
      logic [31:0] step;
      step = value - marks[action_slot[index]];
      check(marks.exists(action_slot[index]) && status == 8'h00 && step >= expected && step <= action_upper[index],
            $sformatf("%0.3f us: %s at %h reads %0d, %0d on from %0d, with status %h, expected a step of %0d to %0d",
                      $realtime / 1000.0, action_name[index], addr, value, step, marks[action_slot[index]],
                      status, expected, action_upper[index]));
      return;
    end
    if (action_kind[index] == ACTION_READ_AT_LEAST) begin
      check(status == action_status[index] && (status != 8'h00 || (value & mask) >= expected),
            $sformatf("%0.3f us: %s at %h reads %h (%0d) with status %h, expected at least %h (%0d) under mask %h with status %h",
                      $realtime / 1000.0, action_name[index], addr, value, value, status, expected,
                      expected, mask, action_status[index]));
      return;
    end
    check(status == action_status[index] && (status != 8'h00 || (value & mask) == expected),
          $sformatf("%0.3f us: %s at %h reads %h (%0d) with status %h, expected %h (%0d) under mask %h with status %h",
                    $realtime / 1000.0, action_name[index], addr, value, value, status, expected,
                    expected, mask, action_status[index]));
  endtask

  // reads until the bits under the mask equal the value
  task automatic poll(input int index);
    logic [31:0] value;
    logic [7:0] status;
    realtime start;
    int reads;
    start = $realtime;
    reads = 0;
    do begin
      reg_read(action_addr[index], value, status);
      reads++;
    end while (!(status == 8'h00 && (value & action_mask[index]) == action_value[index]) &&
               $realtime - start < action_within[index]);
    check(status == 8'h00 && (value & action_mask[index]) == action_value[index],
          $sformatf("%0.3f us: %s at %h reads %h with status %h after %0d reads in %0.3f us, expected %h under mask %h within %0.3f us",
                    $realtime / 1000.0, action_name[index], action_addr[index], value, status, reads,
                    ($realtime - start) / 1000.0, action_value[index], action_mask[index],
                    action_within[index] / 1000.0));
    $display("%0.3f us: %s at %h reads %h after %0d reads in %0.3f us", $realtime / 1000.0, action_name[index],
             action_addr[index], value, reads, ($realtime - start) / 1000.0);
  endtask

  // qps that the host keeps ahead: the producer follows the records seen at
  // the host-write channel, and the writes go out between the timed actions
  int follow_done [$];
  int follow_posted [$];
  int follow_writes [$];
  realtime follow_last [$];

  function automatic void follow_reset();
    follow_done = {};
    follow_posted = {};
    follow_writes = {};
    follow_last = {};
    foreach (follow_qp[i]) begin
      follow_done.push_back(0);
      follow_posted.push_back(follow_ahead[i] < follow_count[i] ? follow_ahead[i] : follow_count[i]);
      follow_writes.push_back(0);
      follow_last.push_back(-1.0e9);
    end
  endfunction

`ifndef NETLIST
  always @(posedge dut.clk_core)
    if (dut.rst_core_n && dut.hw_valid && dut.hw_ready && dut.hw_mask == 16'hFFFF &&
        {5'd0, dut.hw_addr, 4'd0} >= cq_base && {5'd0, dut.hw_addr, 4'd0} < cq_base + (32'd16 << cq_log2))
      foreach (follow_qp[i])
        if (i < follow_done.size() && int'(dut.hw_data[23:16]) == follow_qp[i])
          follow_done[i] = int'(16'(dut.hw_data[15:0] - follow_start[i])) + 1;
`endif

  task automatic follow_posts();
    foreach (follow_qp[i]) begin
      int want;
      want = follow_done[i] + follow_ahead[i];
      if (want > follow_count[i])
        want = follow_count[i];
      if (want > follow_posted[i] && $realtime >= follow_last[i] + follow_every_us[i] * US) begin
        usb_post(follow_addr[i], 32'(16'(follow_start[i] + 16'(want))));
        follow_posted[i] = want;
        follow_writes[i]++;
        follow_last[i] = $realtime;
      end
    end
  endtask

  task automatic host_until(input realtime when);
    if (follow_qp.size() == 0) begin
      delay_until(when);
      return;
    end
    // a remainder below the 1 ps precision is a zero delay and would never end the loop
    while (when - $realtime >= 0.001) begin
      follow_posts();
      delay_until($realtime + US < when ? $realtime + US : when);
    end
  endtask

  task automatic run_actions();
    foreach (action_order[k]) begin
      int i;
      i = action_order[k];
      host_until(t0 + action_at[i]);
      case (action_kind[i])
        ACTION_WRITE: usb_post(action_addr[i], action_value[i]);
        ACTION_RESET: begin
          usb_drain();
          reset_action(i);
        end
        default: checked_access(i);
      endcase
    end
    usb_drain();
  endtask

  // read back and compare
  task automatic read_memory(input logic [31:0] addr, input int beats, output logic [7:0] bytes[$],
                             output bit ok);
    logic [7:0] chunk [$];
    logic [7:0] status;
    bytes = {};
    ok = 1'b1;
    for (int done = 0; done < beats && ok; ) begin
      int count;
      count = (beats - done > 4096) ? 4096 : beats - done;
      usb_drain();
      usb.read_block(addr + 32'(8 * done), count, chunk, status);
      ok = status == 8'h00 && chunk.size() == 8 * count;
      if (!ok)
        $display("%0.3f us: burst read of %0d beats at %h answered %h with %0d bytes", $realtime / 1000.0, count,
                 addr + 32'(8 * done), status, chunk.size());
      foreach (chunk[i]) bytes.push_back(chunk[i]);
      done += count;
    end
  endtask

  // figures for diagnosis, printed and not compared
  task automatic show_figures();
    logic [31:0] addr [14] = '{32'h000024, 32'h000900, 32'h000904, 32'h000908, 32'h00090C, 32'h000910,
                               32'h000914, 32'h000918, 32'h00091C, 32'h000920, 32'h000924, 32'h000928,
                               32'h102008, 32'h000030};
    string name [14] = '{"free_cells", "placed", "length_errors", "faults", "wait_losses", "data_errors",
                         "completions", "desc_requests", "xlat_requests", "xlat_bypass", "pool_reclaims", "replays",
                         "outstanding", "cq_waits"};
    string text;
    logic [31:0] value;
    logic [7:0] status;
    text = "figures:";
    foreach (addr[i]) begin
      reg_read(addr[i], value, status);
      text = {text, $sformatf(" %s %0d", name[i], value)};
      if (status != 8'h00)
        text = {text, $sformatf(" (status %h)", status)};
    end
    $display("%s", text);

    // base and next msn of every qp the scenario enables
    foreach (start_addr[i]) begin
      logic [31:0] base, next_msn;
      reg_read(start_addr[i] + 32'h1C, base, status);
      reg_read(start_addr[i] + 32'h20, next_msn, status);
      $display("figures: qp %0d base %0d next_msn %0d", (start_addr[i] - 32'h4000) / 32'h40, base, next_msn);
    end
  endtask

  // leds at the times the scenario gives
  initial begin
    wait (traffic);
    foreach (led_time[i]) begin
      delay_until(t0 + led_time[i]);
      check(led[led_index[i]] === led_value[i],
            $sformatf("%0.3f us: LED %0d is %b, expected %b", $realtime / 1000.0, led_index[i],
                      led[led_index[i]], led_value[i]));
    end
  end

  // every ack entry queued is merged, dropped or carried by a frame on the wire
  task automatic check_ack_accounting();
    logic [31:0] entries, merged, dropped, sent;
    logic [7:0] status [4];
    int carried, frames_seen;
    for (int p = 0; p < 4; p++) begin
      logic [31:0] block;
      block = 32'h000400 + 32'(p) * 32'h100;
      reg_read(block + 32'h58, entries, status[0]);
      reg_read(block + 32'h5C, merged, status[1]);
      reg_read(block + 32'h60, dropped, status[2]);
      reg_read(block + 32'h64, sent, status[3]);
      case (p)
        0: begin carried = g_port[0].phy.ack_entries; frames_seen = g_port[0].phy.ack_frames; end
        1: begin carried = g_port[1].phy.ack_entries; frames_seen = g_port[1].phy.ack_frames; end
        2: begin carried = g_port[2].phy.ack_entries; frames_seen = g_port[2].phy.ack_frames; end
        default: begin carried = g_port[3].phy.ack_entries; frames_seen = g_port[3].phy.ack_frames; end
      endcase
      check({status[0], status[1], status[2], status[3]} == '0 && entries == merged + dropped + 32'(carried) && sent == 32'(frames_seen),
            $sformatf("port %0d ack entries: %0d queued, %0d merged, %0d dropped, %0d in %0d frames on the wire; %0d frames counted",
                      p, entries, merged, dropped, carried, frames_seen, sent));
    end
  endtask

  // every management frame on the bus, as the case commands them
  task automatic check_mdio();
    int seen, mismatch;
    string name [3] = '{"bad operation", "write", "read"};
    seen = management.frame_op.size();
    mismatch = -1;
    for (int i = 0; i < seen || i < expected_mdio_op.size(); i++)
      if (i >= seen || i >= expected_mdio_op.size() || management.frame_op[i] != expected_mdio_op[i] ||
          management.frame_phy[i] != expected_mdio_phy[i] ||
          management.frame_register[i] != expected_mdio_register[i] ||
          management.frame_data[i] != expected_mdio_data[i]) begin
        mismatch = i;
        break;
      end
    if (mismatch >= 0 && mismatch < seen)
      $display("FAIL mdio frame %0d: %s phy %0d register %0d data %h", mismatch,
               name[management.frame_op[mismatch] % 3], management.frame_phy[mismatch],
               management.frame_register[mismatch], management.frame_data[mismatch]);
    if (mismatch >= 0 && mismatch < expected_mdio_op.size())
      $display("FAIL mdio frame %0d expected: %s phy %0d register %0d data %h", mismatch,
               name[expected_mdio_op[mismatch] % 3], expected_mdio_phy[mismatch],
               expected_mdio_register[mismatch], expected_mdio_data[mismatch]);
    check(mismatch < 0, $sformatf("%0d MDIO frames seen, %0d expected, in order", seen, expected_mdio_op.size()));
    check(management.errors == 0,
          $sformatf("MDIO frame format and MDC and MDIO timing at the PHY (%0d errors)", management.errors));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [7:0] status;
    foreach (counter_addr[i]) begin
      reg_read(counter_addr[i], value, status);
      check(status == 8'h00 && value == counter_value[i],
            $sformatf("counter %s at %h: %0d (status %h), expected %0d", counter_name[i],
                      counter_addr[i], value, status, counter_value[i]));
    end
  endtask

  task automatic check_blocks();
    int first, shown, as_before, open_blocks;
    logic [7:0] bytes [$];
    bit ok;
    shown = 0;
    first = 0;
    as_before = 0;
    open_blocks = 0;
    while (first < block_addr.size()) begin
      int last, beats;
      last = first;
      while (last + 1 < block_addr.size() && block_addr[last + 1] == block_addr[last] + 64 && last - first < 511)
        last++;
      beats = 8 * (last - first + 1);
      read_memory(block_addr[first], beats, bytes, ok);
      for (int b = first; b <= last; b++) begin
        int bad, other_bad;
        bad = -1;
        other_bad = -1;
        for (int i = 0; i < 64; i++)
          if (block_mask[b][i] && (!ok || bytes[64 * (b - first) + i] !== block_data[b][8*i +: 8])) begin
            bad = i;
            break;
          end
        if (block_open[b]) begin
          open_blocks++;
          for (int i = 0; i < 64; i++)
            if (block_mask[b][i] && (!ok || bytes[64 * (b - first) + i] !== block_other[b][8*i +: 8])) begin
              other_bad = i;
              break;
            end
          if (bad >= 0 && other_bad < 0) begin
            bad = -1;
            as_before++;
          end
        end
        if (bad >= 0 && shown < 20) begin
          shown++;
          if (block_open[b])
            $display("FAIL host memory %h: %h, expected %h as placed, or the block as before the run (%h at byte %0d)",
                     block_addr[b] + 32'(bad), ok ? bytes[64 * (b - first) + bad] : 8'hxx, block_data[b][8*bad +: 8],
                     block_other[b][8*other_bad +: 8], other_bad);
          else
            $display("FAIL host memory %h: %h, expected %h", block_addr[b] + 32'(bad),
                     ok ? bytes[64 * (b - first) + bad] : 8'hxx, block_data[b][8*bad +: 8]);
        end
        if (bad >= 0) failed++;
        else passed++;
      end
      first = last + 1;
    end
    $display("host memory: %0d blocks compared", block_addr.size());
    if (open_blocks != 0)
      $display("figures: %0d blocks of qps left open, %0d of them as before the run", open_blocks, as_before);
  endtask

  int open_placed = 0;
  int open_lost = 0;

  task automatic check_ring();
    int size, extra;
    logic [7:0] bytes [$];
    logic [127:0] ring [$];
    int ring_qp [$];
    bit ok, phases;
    int qps [$];
    size = 1 << cq_log2;
    read_memory(cq_base, 2 * size, bytes, ok);
    check(ok, "completion ring read back");
    if (!ok)
      return;
    phases = 1'b1;
    extra = 0;
    for (int position = 0; position < size; position++) begin
      logic [127:0] record;
      for (int i = 0; i < 16; i++)
        record[8*i +: 8] = bytes[16 * position + i];
      if (position < cq_total) begin
        // the first pass around the ring writes phase 1
        if (record[31] !== 1'b1) begin
          if (phases)
            $display("FAIL completion ring position %0d has phase %b", position, record[31]);
          phases = 1'b0;
        end
        record[31] = 1'b0;
        ring.push_back(record);
        ring_qp.push_back(int'(record[23:16]));
      end else if (record != '0) begin
        if (extra < 5)
          $display("FAIL completion ring position %0d holds %h past the %0d expected records",
                   position, record, cq_total);
        extra++;
      end
    end
    check(phases, $sformatf("phase bits of the %0d completion records", cq_total));

    foreach (record_qp[i])
      if (!(record_qp[i] inside {qps}))
        qps.push_back(record_qp[i]);
    foreach (ring_qp[i])
      if (!(ring_qp[i] inside {qps})) begin
        if (extra < 5)
          $display("FAIL completion ring position %0d holds a record of qp %0d, which expects none",
                   i, ring_qp[i]);
        extra++;
      end
    check(extra == 0, "completion ring holds nothing but the expected records");

    foreach (qps[k]) begin
      logic [127:0] expected [$];
      logic [127:0] other [$];
      logic [127:0] actual [$];
      bit open [$];
      int q, mismatch, whole, losses;
      q = qps[k];
      foreach (record_qp[i])
        if (record_qp[i] == q) begin
          expected.push_back(record_data[i]);
          other.push_back(record_other[i]);
          open.push_back(record_open[i]);
        end
      foreach (ring_qp[i]) if (ring_qp[i] == q) actual.push_back(ring[i]);
      mismatch = -1;
      for (int i = 0; i < expected.size() || i < actual.size(); i++)
        if (i >= expected.size() || i >= actual.size() || (expected[i] != actual[i] && other[i] != actual[i])) begin
          mismatch = i;
          break;
        end
      if (mismatch >= 0 && mismatch < open.size() && open[mismatch])
        $display("FAIL qp %0d completion %0d: %h, expected %h (placed) or %h (wait loss)", q, mismatch,
                 mismatch < actual.size() ? actual[mismatch] : 128'h0, expected[mismatch], other[mismatch]);
      else if (mismatch >= 0)
        $display("FAIL qp %0d completion %0d: %h, expected %h", q, mismatch,
                 mismatch < actual.size() ? actual[mismatch] : 128'h0,
                 mismatch < expected.size() ? expected[mismatch] : 128'h0);
      check(mismatch < 0, $sformatf("qp %0d: %0d completions in msn order (%0d in the ring)", q,
                                    expected.size(), actual.size()));

      // records of a qp left open, by the form they took
      whole = 0;
      losses = 0;
      foreach (actual[i]) begin
        if (actual[i][30:24] == 7'h01) whole++;
        if (actual[i][29]) losses++;
        if (i < open.size() && open[i] && actual[i] == expected[i]) open_placed++;
        if (i < open.size() && open[i] && actual[i] != expected[i] && actual[i] == other[i]) open_lost++;
      end
      $display("figures: qp %0d: %0d records, %0d placed in full, %0d with wait losses", q, actual.size(), whole,
               losses);
    end

    foreach (placed_qp[k]) begin
      int records, whole;
      records = 0;
      whole = 0;
      foreach (ring_qp[i])
        if (ring_qp[i] == placed_qp[k]) begin
          records++;
          if (ring[i][30:24] == 7'h01 && ring[i][119:104] == 16'd0)
            whole++;
        end
      check(records == placed_qp_count[k] && whole == placed_qp_count[k],
            $sformatf("qp %0d: every one of its %0d messages placed in full (%0d records, %0d placed in full)",
                      placed_qp[k], placed_qp_count[k], records, whole));
    end

    // one packet for each record of a qp left open, beside the predicted packets of the others
    if (open_placed_base >= 0) begin
      logic [31:0] placed, losses;
      logic [7:0] placed_status, losses_status;
      reg_read(32'h000900, placed, placed_status);
      reg_read(32'h00090C, losses, losses_status);
      check(placed_status == 8'h00 && losses_status == 8'h00 && placed == 32'(open_placed_base + open_placed) &&
            losses == 32'(open_wait_base + open_lost),
            $sformatf("placed %0d and wait_losses %0d, expected %0d and %0d: %0d and %0d predicted, %0d records placed and %0d wait losses of the qps left open",
                      placed, losses, open_placed_base + open_placed, open_wait_base + open_lost, open_placed_base,
                      open_wait_base, open_placed, open_lost));
    end
  endtask

  // no host write lands outside the predicted blocks
  function automatic int stray_writes();
    bit known [logic [31:0]];
    int stray;
    foreach (block_addr[i]) known[block_addr[i]] = 1'b1;
    stray = 0;
    for (int slot = 0; slot < (1 << STORE_BITS); slot++)
      for (int device = 0; device < 2; device++) begin
        logic used;
        logic [23:0] key;
        logic [31:0] data, pa;
        used = device ? board.device_b.store_used[slot] : board.device_a.store_used[slot];
        if (!used)
          continue;
        key = device ? board.device_b.store_key[slot] : board.device_a.store_key[slot];
        data = device ? board.device_b.store_data[slot] : board.device_a.store_data[slot];
        pa = board.key_address(key);
        if (known.exists({pa[31:6], 6'd0}) || (pa >= cq_base && pa < cq_base + (32'd16 << cq_log2)))
          continue;
        if (data != 32'h0) begin
          if (stray < 5)
            $display("FAIL host memory %h holds %h outside every predicted block", pa + 4 * device, data);
          stray++;
        end
      end
    return stray;
  endfunction

  // main sequence
  realtime deadline;
  realtime enabled_at = -1.0;
  int      start_posts = 0;
  int      usb_errors_before = 0;

  initial begin
    logic [31:0] value;
    logic [7:0] status;
    int usb_stall;
    int sender_ppm, settle_us;
    bit loaded;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case=DIR given");
      failed++;
      finish("could not load the inputs");
    end
    loaded = load_case(case_dir);
    if (!loaded) begin
      failed++;
      finish("could not load the inputs");
    end
    check(1'b1, "inputs loaded");
    foreach (mdio_preset_phy[i])
      management.set_register(mdio_preset_phy[i], mdio_preset_register[i], mdio_preset_value[i]);
    follow_reset();
`ifdef NETLIST
    if (follow_qp.size() != 0) begin
      failed++;
      finish("a host that follows the records needs the RTL build");
    end
`endif
    $display("case %s: %0d frames, %0d actions, %0d blocks, %0d completions, end at %0.0f ns",
             case_dir, frame_port.size(), action_kind.size(), block_addr.size(), cq_total, run_end);

    if (!$value$plusargs("usb_stall=%d", usb_stall))
      usb_stall = 0;
    if ($value$plusargs("sender_ppm=%d", sender_ppm))
      time_scale = 1.0 - sender_ppm * 1.0e-6;
    else
      sender_ppm = 0;
    usb.rx_gap_percent = usb_stall;
    usb.tx_stall_percent = usb_stall;
    usb.response_timeout = 60000;

    for (int p = 0; p < 4; p++) begin
      case (p)
        0: g_port[0].phy.addresses(local_mac, peer_mac, local_ip, peer_ip, 16'(udp_port));
        1: g_port[1].phy.addresses(local_mac, peer_mac, local_ip, peer_ip, 16'(udp_port));
        2: g_port[2].phy.addresses(local_mac, peer_mac, local_ip, peer_ip, 16'(udp_port));
        default: g_port[3].phy.addresses(local_mac, peer_mac, local_ip, peer_ip, 16'(udp_port));
      endcase
    end
    // power-on, lock and the identifiers
    deadline = 2000.0 * US;
    #(1.0 * US);
    reset_n = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 2500 && led[4] !== 1'b1; wait_cycles++)
      #(40.0);
    check(led[4] === 1'b1, "PLL lock shown on LED 4");
    #(2.0 * US);
    set_checking();
`ifndef NETLIST
    edge_watch_pkg::enabled = 1'b1;
`endif
    // the bridge pins are undefined until its reset has been applied, which a
    // two-state simulator only does at the first clock edge
    usb_errors_before = usb.errors;
    $display("receive clock offsets at lock: %0.1f %0.1f %0.1f %0.1f ppm", g_port[0].phy.ppm,
             g_port[1].phy.ppm, g_port[2].phy.ppm, g_port[3].phy.ppm);

    reg_read(SYS_ID, value, status);
    check(status == 8'h00 && value == SYS_ID_VALUE,
          $sformatf("sys_id over USB: %h, status %h", value, status));
    if (status == 8'hFF) begin
      failed++;
      finish("no answer from the USB bridge");
    end
    reg_read(CORE_ID, value, status);
    check(status == 8'h00 && value == CORE_ID_VALUE,
          $sformatf("core_id over USB: %h, status %h", value, status));

    // host memory once the sdram is initialized
    status = 8'hFF;
    value = '0;
    for (int poll = 0; poll < 100 && !(status == 8'h00 && value[0]); poll++) begin
      #(5.0 * US);
      reg_read(SYS_STATUS, value, status);
    end
    check(status == 8'h00 && value[0], "SDRAM initialized after power-on");
    check(led[5] === 1'b1, "SDRAM initialized shown on LED 5");
    check(board.preload(), "host memory loaded into the SDRAM models");

    // configuration, then every qp enabled at time zero
    foreach (config_addr[i])
      usb_post(config_addr[i], config_value[i]);
    usb_drain();
    check(post_errors == 0, $sformatf("%0d configuration writes answered done", config_addr.size()));
    if (post_errors != 0)
      finish("configuration failed");

    t0 = $realtime;
    $display("%0.3f us: scenario time zero, every qp enabled", t0 / 1000.0);
    if ($value$plusargs("rate_settle_us=%d", settle_us)) begin
`ifdef NETLIST
      failed++;
      finish("rate figures need the RTL build");
`else
      if (frame_at.size() == 0) begin
        failed++;
        finish("rate figures need frames");
      end
      start_rates(settle_us, real'(sender_ppm));
`endif
    end
    deadline = t0 + run_end + 3000.0 * US + 20.0 * (block_addr.size() * 64 + (16 << cq_log2));
    foreach (start_addr[i])
      usb_post(start_addr[i], start_value[i]);
    start_posts = posted;
    fork
      begin
        while (collected < start_posts)
          @(posedge usb_clk);
        enabled_at = $realtime;
      end
    join_none
    traffic = 1'b1;
    run_actions();
    host_until(t0 + run_end);

    // results
    check(reset_errors == 0, "reset register writes answered done");
    check(post_errors == 0, $sformatf("%0d register writes answered done", posted));
    // the model enables every qp at time zero, which the bridge takes a while to do
    if (frame_at.size() != 0) begin
      realtime first_frame;
      first_frame = frame_at[0];
      foreach (frame_at[i]) if (frame_at[i] < first_frame) first_frame = frame_at[i];
      check(enabled_at >= 0.0 && enabled_at <= t0 + first_frame,
            $sformatf("every qp enabled by %0.3f us, before the first frame at %0.3f us", enabled_at / 1000.0,
                      (t0 + first_frame) / 1000.0));
    end
    for (int p = 0; p < 4; p++) begin
      int sent;
      sent = 0;
      foreach (frame_port[i]) if (frame_port[i] == p) sent++;
      check(frames_sent[p] == sent, $sformatf("port %0d sent its %0d frames by the end", p, sent));
    end
`ifndef NETLIST
    $display("figures: receive frame buffer peak %0d, %0d, %0d and %0d of %0d words", g_port[0].buffer_peak,
             g_port[1].buffer_peak, g_port[2].buffer_peak, g_port[3].buffer_peak,
             1 << ($bits(dut.g_port[0].bridge_rx.write_pointer) - 1));
    $display("figures: lane_ready low for at most %0d, %0d, %0d and %0d cycles", g_port[0].stall_longest,
             g_port[1].stall_longest, g_port[2].stall_longest, g_port[3].stall_longest);
`endif
    foreach (follow_qp[i])
      $display("figures: qp %0d producer kept %0d ahead of %0d records in %0d writes at least %0d us apart, %0d of %0d messages posted",
               follow_qp[i], follow_ahead[i], follow_done[i], follow_writes[i], follow_every_us[i], follow_posted[i],
               follow_count[i]);
`ifndef NETLIST
    if (rates.enabled)
      rates.wait_for_records();
`endif
    show_figures();
`ifndef NETLIST
    if (rates.enabled)
      report_rates();
`endif
    check_counters();
    if (ack_accounting)
      check_ack_accounting();
    check_blocks();
    check_ring();
    check(stray_writes() == 0, "no host write outside the predicted blocks");
`ifndef NETLIST
    check_requests();
`endif

    check_mdio();
    check(board.device_a.errors == 0 && board.device_b.errors == 0,
          $sformatf("SDRAM device timing (%0d and %0d violations)", board.device_a.errors,
                    board.device_b.errors));
`ifndef NETLIST
    $display("figures: %0d changes of pad and crossing registers watched", edge_watch_pkg::changes);
    check(edge_watch_pkg::errors == 0,
          $sformatf("pad and crossing registers change only at their clock edges (%0d of %0d changes off an edge)",
                    edge_watch_pkg::errors, edge_watch_pkg::changes));
`endif
    check(usb.errors == usb_errors_before,
          $sformatf("USB FIFO protocol (%0d faults after reset)", usb.errors - usb_errors_before));
    for (int p = 0; p < 4; p++) begin
      int frames_seen, errors, excused;
      real low, high;
      case (p)
        0: begin frames_seen = g_port[0].phy.ack_frames; errors = g_port[0].phy.ack_errors;
                 excused = g_port[0].phy.excused; low = g_port[0].phy.ppm_low; high = g_port[0].phy.ppm_high; end
        1: begin frames_seen = g_port[1].phy.ack_frames; errors = g_port[1].phy.ack_errors;
                 excused = g_port[1].phy.excused; low = g_port[1].phy.ppm_low; high = g_port[1].phy.ppm_high; end
        2: begin frames_seen = g_port[2].phy.ack_frames; errors = g_port[2].phy.ack_errors;
                 excused = g_port[2].phy.excused; low = g_port[2].phy.ppm_low; high = g_port[2].phy.ppm_high; end
        default: begin frames_seen = g_port[3].phy.ack_frames; errors = g_port[3].phy.ack_errors;
                 excused = g_port[3].phy.excused; low = g_port[3].phy.ppm_low; high = g_port[3].phy.ppm_high; end
      endcase
      $display("port %0d: %0d ack frames, %0d cut by a clk_tx reset, receive clock %0.1f to %0.1f ppm",
               p, frames_seen, excused, low, high);
      check(errors == 0, $sformatf("port %0d ack frames well formed with a good FCS", p));
      if (acks_expected[p])
        check(frames_seen > 0, $sformatf("port %0d sent ack frames", p));
    end
    finish("");
  end

  // a run that passes its deadline, or the +timeout_us=N given, fails
  initial begin
    int limit;
    realtime cap;
    deadline = 2000.0 * US;
    cap = $value$plusargs("timeout_us=%d", limit) ? limit * US : 1.0e15;
    forever begin
      #(10.0 * US);
      if ($realtime > deadline || $realtime > cap) begin
        failed++;
        finish("time-out");
      end
    end
  end

endmodule
