`timescale 1ns / 1ps

module tb_ack_tx #(
  parameter int ACK_DEPTH = 32
);
  import rrs_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam logic [1:0] PORT = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [BANKS-1:0]       ack_valid, ack_ready;
  ack_entry_t [BANKS-1:0] ack_entry;
  logic [47:0]            local_mac, peer_mac;
  logic [31:0]            local_ip, peer_ip;
  logic [15:0]            udp_port;
  logic                   ackf_valid, ackf_ready, ackf_sof, ackf_eof;
  logic [31:0]            ackf_data;
  logic [1:0]             ackf_bytes;
  logic                   entry_merged;
  logic [31:0]            entry_drops, frame_count;

  rrs_ack_tx #(.PORT(PORT), .ACK_DEPTH(ACK_DEPTH)) dut (.*);

  int errors, case_errors, passed, failed;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
    case_errors++;
  endfunction

  // byte-level ack frame
  function automatic bytes_t build_ack(ack_entry_t entries [$]);
    bytes_t f;
    int sum;
    for (int i = 5; i >= 0; i--) f.push_back(peer_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(local_mac[8*i +: 8]);
    f = {f, 8'h08, 8'h00};
    f = {f, 8'h45, 8'h00, 8'h00, 8'd108, 8'h00, 8'h00, 8'h00, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00};
    for (int i = 3; i >= 0; i--) f.push_back(local_ip[8*i +: 8]);
    for (int i = 3; i >= 0; i--) f.push_back(peer_ip[8*i +: 8]);
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += (int'(f[i]) << 8) + int'(f[i + 1]);
    while (sum > 65535)
      sum = (sum & 65535) + (sum >> 16);
    sum = ~sum & 65535;
    f[24] = 8'(sum >> 8);
    f[25] = 8'(sum);
    f = {f, udp_port[15:8], udp_port[7:0], udp_port[15:8], udp_port[7:0], 8'h00, 8'd88, 8'h00, 8'h00};
    f = {f, 8'h20, 8'(PORT), 8'(entries.size())};
    for (int i = 0; i < 13; i++) f.push_back(8'h00);
    for (int e = 0; e < 8; e++) begin
      if (e < entries.size()) begin
        f.push_back(entries[e].timeout ? 8'h03 : 8'h01);
        f.push_back(entries[e].qp);
        for (int i = 2; i >= 0; i--) f.push_back(entries[e].ack_psn[8*i +: 8]);
        for (int i = 2; i >= 0; i--) f.push_back(entries[e].cum_psn[8*i +: 8]);
      end else begin
        for (int i = 0; i < 8; i++) f.push_back(8'h00);
      end
    end
    return f;
  endfunction

  // reference queue, fed in the order the merge stage takes entries; an
  // entry leaves it when the frame builder claims its slot. The probes are
  // read at the falling edge, where they hold what the next rising edge acts on
  ack_entry_t ref_queue [$];      // waiting entries, queue order
  int         ref_drops;
  int         ref_merges;
  int         merges_seen;
  ack_entry_t expected_frames [$][$];
  int         entries_in, entries_out;

  always @(negedge clk) begin
    if (rst_n) begin
      automatic bit append;
      automatic ack_entry_t entry;
      append = 0;
      entry = dut.next_entry;

      if (dut.next_valid) begin
        automatic int at;
        at = -1;
        entries_in++;
        foreach (ref_queue[i])
          if (ref_queue[i].qp == entry.qp)
            at = i;
        // a merged entry keeps flag bit 1 if either entry had it
        if (at >= 0) begin
          entry.timeout = entry.timeout || ref_queue[at].timeout;
          ref_queue[at] = entry;
          ref_merges++;
        end
        else if (ref_queue.size() >= ACK_DEPTH)
          ref_drops++;
        else
          append = 1;
      end

      if (dut.snapshot) begin
        automatic ack_entry_t none [$];
        expected_frames.push_back(none);
      end

      if (dut.claim) begin
        if (ref_queue.size() == 0 || expected_frames.size() == 0)
          fail("claim of an empty queue");
        else
          expected_frames[expected_frames.size() - 1].push_back(ref_queue.pop_front());
      end

      if (append)
        ref_queue.push_back(entry);
    end
  end

  always @(posedge clk)
    if (rst_n && entry_merged)
      merges_seen++;

  // frame monitor
  bytes_t frame;
  int     frames_seen;

  always @(posedge clk) begin
    if (rst_n && ackf_valid && ackf_ready) begin
      if (ackf_sof != (frame.size() == 0))
        fail("sof out of place");
      for (int b = 0; b < 4; b++)
        if (!ackf_eof || ackf_bytes == 0 || b < ackf_bytes)
          frame.push_back(ackf_data[8*b +: 8]);
      if (ackf_eof) begin
        frames_seen++;
        if (expected_frames.size() == 0) begin
          fail("frame without a snapshot");
        end else begin
          automatic ack_entry_t entries [$];
          automatic bytes_t want;
          automatic bit seen [256];
          entries = expected_frames.pop_front();
          want = build_ack(entries);
          foreach (seen[i])
            seen[i] = 0;
          entries_out += entries.size();
          if (entries.size() == 0)
            fail("frame with no entry");
          foreach (entries[i]) begin
            if (seen[entries[i].qp])
              fail($sformatf("qp %0d twice in one frame", entries[i].qp));
            seen[entries[i].qp] = 1;
          end
          if (frame.size() != 122)
            fail($sformatf("frame of %0d bytes", frame.size()));
          else
            foreach (want[i])
              if (frame[i] != want[i])
                fail($sformatf("frame %0d byte %0d is %02x, expected %02x", frames_seen, i,
                               frame[i], want[i]));
        end
        frame = {};
      end
    end
  end

  // bank drivers; ready depends only on registers, so it is sampled at the
  // falling edge
  ack_entry_t to_send [BANKS][$];
  int         gap_percent = 0;
  int         sent_count [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    initial begin
      ack_valid[bank] = 0;
      ack_entry[bank] = '0;
      wait (rst_n);
      forever begin
        @(posedge clk);
        #1;
        while (to_send[bank].size() != 0) begin
          automatic bit ready;
          while ($urandom_range(99) < gap_percent) begin
            ack_valid[bank] = 0;
            @(posedge clk);
            #1;
          end
          ack_valid[bank] = 1;
          ack_entry[bank] = to_send[bank].pop_front();
          do begin
            @(negedge clk);
            ready = ack_ready[bank];
            @(posedge clk);
            #1;
          end while (!ready);
          sent_count[bank]++;
          ack_valid[bank] = 0;
        end
      end
    end
  end

  // output pacing: ready_percent, or a MAC that takes one word every
  // mac_period cycles and idles between frames for the gap
  int  ready_percent = 100;
  bit  hold_output = 0;

  always @(posedge clk) begin
    ackf_ready <= !hold_output && $urandom_range(99) < ready_percent;
  end

  // a timeout entry always has ack_psn = cum_psn - 1, and the queue keeps
  // only its cum_psn
  function automatic ack_entry_t entry(int qp, int ack, int cum, bit timeout = 0);
    ack_entry_t e;
    e.timeout = timeout;
    e.qp = 8'(qp);
    e.ack_psn = timeout ? 24'(cum - 1) : 24'(ack);
    e.cum_psn = 24'(cum);
    return e;
  endfunction

  task automatic drain();
    int timeout = 0;
    while (timeout < 200000) begin
      automatic bit busy = ackf_valid || dut.next_valid || dut.held != 0 || dut.waiting != 0
                         || expected_frames.size() != 0;
      for (int b = 0; b < BANKS; b++)
        busy |= to_send[b].size() != 0 || ack_valid[b];
      if (!busy)
        break;
      @(posedge clk);
      timeout++;
    end
    repeat (10) @(posedge clk);
    if (timeout >= 200000)
      fail("time-out");
  endtask

  task automatic finish_case(string name);
    drain();
    if (entry_drops != 32'(ref_drops))
      fail($sformatf("%0d entries dropped, reference %0d", entry_drops, ref_drops));
    if (frame_count != 32'(frames_seen))
      fail($sformatf("frame counter %0d, %0d frames seen", frame_count, frames_seen));
    if (merges_seen != ref_merges)
      fail($sformatf("%0d merges signalled, reference %0d", merges_seen, ref_merges));
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, case_errors);
    end
    case_errors = 0;
  endtask

  initial begin
    errors = 0;
    case_errors = 0;
    passed = 0;
    failed = 0;
    local_mac = 48'h02_00_00_00_00_01;
    peer_mac  = 48'h02_00_00_00_00_02;
    local_ip  = 32'h0a_00_00_01;
    peer_ip   = 32'hc0_a8_01_fe;
    udp_port  = 16'd4800;
    ackf_ready = 0;
    repeat (5) @(posedge clk);
    rst_n = 1;

    // one entry alone makes a frame
    to_send[0].push_back(entry(4, 100, 101));
    finish_case("single entry");

    // merge while the output is held: entries for a waiting QP replace it
    hold_output = 1;
    to_send[1].push_back(entry(1, 10, 11));
    to_send[1].push_back(entry(5, 20, 21));
    to_send[1].push_back(entry(1, 12, 11));
    to_send[1].push_back(entry(9, 30, 31));
    to_send[1].push_back(entry(5, 22, 23, 1));
    to_send[1].push_back(entry(1, 13, 14));
    to_send[1].push_back(entry(5, 24, 25));
    repeat (40) @(posedge clk);
    if (dut.waiting != 3)
      fail($sformatf("%0d entries waiting after merge, expected 3", dut.waiting));
    hold_output = 0;
    finish_case("merge by QP in place");

    // two banks give one new QP entries in back-to-back cycles; the second
    // finds the slot that the first has just taken
    hold_output = 1;
    for (int i = 0; i < 4; i++)
      to_send[i].push_back(entry(200 + i / 2, 60 + i, 50 + i));
    repeat (20) @(posedge clk);
    if (dut.waiting != 2)
      fail($sformatf("%0d entries waiting after back-to-back merges, expected 2", dut.waiting));
    hold_output = 0;
    finish_case("back-to-back entries of a new QP");

    // more than eight waiting entries take two frames
    hold_output = 1;
    for (int i = 0; i < 13; i++)
      to_send[i % 4].push_back(entry(i * 4 + (i % 4), 1000 + i, 900 + i));
    repeat (40) @(posedge clk);
    hold_output = 0;
    finish_case("thirteen entries in two frames");

    // a full queue drops entries of new QPs and still merges old ones
    hold_output = 1;
    for (int i = 0; i < ACK_DEPTH + 5; i++)
      to_send[0].push_back(entry(i, 5000 + i, 4000 + i));
    to_send[0].push_back(entry(3, 7777, 7000));
    repeat (ACK_DEPTH * 3 + 40) @(posedge clk);
    hold_output = 0;
    finish_case("full queue drops new QPs and merges old ones");

    // entries that arrive while a frame is being sent
    ready_percent = 30;
    for (int i = 0; i < 200; i++)
      to_send[i % 4].push_back(entry((i * 7) % 24, i, i / 2, i % 11 == 0));
    finish_case("entries during frames, slow output");

    // four banks at one entry a cycle, random output stalls
    ready_percent = 60;
    gap_percent = 0;
    for (int i = 0; i < 4000; i++)
      to_send[i % 4].push_back(entry($urandom_range(63) * 4 + (i % 4), $urandom, $urandom,
                                     $urandom_range(20) == 0));
    finish_case("four banks at full rate");

    // random everything
    gap_percent = 50;
    ready_percent = 50;
    for (int i = 0; i < 4000; i++)
      to_send[i % 4].push_back(entry($urandom_range(255), $urandom, $urandom, $urandom_range(1)));
    finish_case("random entries and stalls");

    // minimum frames at line rate: one entry every 33 cycles on many QPs,
    // a MAC that sends a 146-byte ack frame slot every 58 cycles
    begin
      automatic int entries_before = entries_in;
      automatic int drops_before = ref_drops;
      automatic int frames_before = frames_seen;
      gap_percent = 0;
      ready_percent = 100;
      fork
        begin
          for (int i = 0; i < 3000; i++) begin
            to_send[i % 4].push_back(entry((i * 37) % 256, i, i));
            repeat (33) @(posedge clk);
          end
        end
        begin
          for (int i = 0; i < 2000; i++) begin
            hold_output = 1;
            repeat (27) @(posedge clk);
            hold_output = 0;
            do begin
              @(posedge clk);
              #1;
            end while (!(ackf_valid && ackf_eof && ackf_ready));
            @(posedge clk);
          end
        end
      join_any
      disable fork;
      hold_output = 0;
      drain();
      if (ref_drops != drops_before || entry_drops != 32'(drops_before))
        fail("entries dropped at line rate");
      $display("line rate: %0d entries in, %0d frames", entries_in - entries_before, frames_seen - frames_before);
      finish_case("line-rate entries with MAC pacing, no drop");
    end

    // reset while a frame goes out, once every entry has been taken; an entry
    // presented during the reset is taken in the first cycle after it
    ready_percent = 100;
    hold_output = 0;
    for (int i = 0; i < 20; i++)
      to_send[i % 4].push_back(entry(i, 100 + i, 50 + i));
    do begin
      @(posedge clk);
      #1;
    end while (!(ackf_valid && dut.build_word == 5'd20 && dut.held == '0 && to_send[0].size() == 0
                 && to_send[1].size() == 0 && to_send[2].size() == 0 && to_send[3].size() == 0));
    rst_n = 0;
    @(posedge clk);
    #1;
    for (int b = 0; b < BANKS; b++)
      to_send[b].delete();
    do begin
      @(posedge clk);
      #1;
    end while (ack_valid != '0);
    ref_queue.delete();
    ref_drops = 0;
    ref_merges = 0;
    merges_seen = 0;
    expected_frames.delete();
    frame = {};
    frames_seen = 0;
    to_send[2].push_back(entry(77, 7, 6));
    repeat (3) @(posedge clk);
    #1;
    if (ack_ready != '0 || ackf_valid || entry_drops != 0 || frame_count != 0)
      fail("ready or frame output during the reset, or counters not cleared");
    if (!ack_valid[2])
      fail("entry not presented during the reset");
    rst_n = 1;
    @(posedge clk);
    #2;
    if (ack_valid[2])
      fail("entry not taken in the first cycle after the reset");
    finish_case("reset in mid-frame, entry taken in the first cycle after it");

    $display("%0d entries in, %0d written into frames, %0d dropped, %0d frames", entries_in,
             entries_out, ref_drops, frames_seen);
    if (frames_seen == 0)
      fail("no frame");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR: simulation time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
