`timescale 1ns / 1ps

module tb_port_rx;
  import rrs_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam logic [15:0] UDP_PORT = 16'd4800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // dut
  logic             lane_valid, lane_ready, lane_sof, lane_eof, lane_bad;
  logic [31:0]      lane_data;
  logic [1:0]       lane_bytes;
  logic             qp_enable_write;
  logic [3:0]       qp_enable_row;
  logic [15:0]      qp_enable_data;
  logic             alloc_valid, alloc_ready, alloc_done, alloc_ok;
  logic [2:0]       alloc_count;
  cell_t            alloc_cells [4];
  logic             pw_valid, pw_ready;
  cell_t            pw_cell;
  logic [3:0]       pw_word;
  logic [127:0]     pw_data;
  logic             commit_valid, commit_ready;
  pkt_t             commit_pkt;
  stamp_t           now_stamp = '0;
  cell_t            commit_cells [4];
  logic             abort_valid, abort_ready;
  cell_t            abort_cells [4];
  logic [2:0]       abort_count;
  logic [31:0]      drop_count [6];
  logic [31:0]      packet_count;

  rrs_port_rx #(.PORT(2'd2)) dut (.udp_port(UDP_PORT), .*);

  // enables as the register block holds them
  logic [QPS-1:0] qp_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      qp_enable <= '0;
    else if (qp_enable_write)
      for (int b = 0; b < 16; b++)
        qp_enable[16 * b + int'(qp_enable_row)] <= qp_enable_data[b];
  end

  // row write as the register block makes it, held for one cycle. Call it
  // away from a rising edge
  task automatic write_row(int row, logic [15:0] bits);
    qp_enable_write = 1;
    qp_enable_row = 4'(row);
    qp_enable_data = bits;
    @(posedge clk);
    #1;
    qp_enable_write = 0;
  endtask

  function automatic logic [15:0] row_of(logic [QPS-1:0] enables, int row);
    logic [15:0] bits;
    for (int b = 0; b < 16; b++)
      bits[b] = enables[16 * b + row];
    return bits;
  endfunction

  // one qp on or off, written as its row with one bit changed
  task automatic enable_qp(int qp, bit value);
    logic [15:0] bits = row_of(qp_enable, qp % 16);
    bits[qp / 16] = value;
    write_row(qp % 16, bits);
  endtask

  task automatic set_enables(logic [QPS-1:0] enables);
    for (int r = 0; r < 16; r++)
      write_row(r, row_of(enables, r));
  endtask

  // knobs
  int gap_percent      = 0;
  bit abandon          = 0;
  int ready_percent    = 100;
  int alloc_max_delay  = 8;
  int alloc_min_delay  = 1;

  // expected outcome per frame, in lane order
  typedef struct {
    int       reason;      // lane_drop_t, or -1 for commit
    bit       deny;
    bit       header_ok;
    bit       fixed;       // reason set by the case, not by the enable monitor
    pkt_t     pkt;
    bytes_t   payload;
  } outcome_t;

  typedef struct {
    int    frame;
    cell_t cells [4];
    int    count;
  } grant_t;

  outcome_t sent [$];
  bytes_t   frames [$];
  bit       frame_bad [$];
  int       finish_index;
  int       commit_queue [$];
  grant_t   open_grants [$];
  int       errors;
  int       case_errors;
  int       passed, failed;

  // byte-level frame rules
  function automatic int packets_of(int length);
    return (length == 0) ? 1 : (length + 1023) / 1024;
  endfunction

  function automatic int segment_of(int length, int index);
    int n = packets_of(length);
    if (index < n - 1)
      return 1024;
    return length - index * 1024;
  endfunction

  function automatic int be16(bytes_t f, int at);
    return (int'(f[at]) << 8) | int'(f[at + 1]);
  endfunction

  function automatic int be24(bytes_t f, int at);
    return (int'(f[at]) << 16) | (int'(f[at + 1]) << 8) | int'(f[at + 2]);
  endfunction

  function automatic int ip_sum(bytes_t f);
    int sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += be16(f, i);
    while (sum > 16'hffff)
      sum = (sum & 16'hffff) + (sum >> 16);
    return sum;
  endfunction

  function automatic void fix_checksum(ref bytes_t f);
    int sum;
    f[24] = 0;
    f[25] = 0;
    sum = ip_sum(f);
    f[24] = 8'((~sum >> 8) & 8'hff);
    f[25] = 8'(~sum & 8'hff);
  endfunction

  function automatic bytes_t good_frame(int qp, int psn, int msn, int index, int length, int seed);
    bytes_t f;
    int seg = segment_of(length, index);
    int n = packets_of(length);
    int total = 20 + 8 + 16 + seg;
    int flags = ((index == 0) ? 1 : 0) | ((index == n - 1) ? 2 : 0);
    f = {8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
         8'h08, 8'h00};
    f = {f, 8'h45, 8'h00, 8'(total >> 8), 8'(total), 8'h12, 8'h34, 8'h40, 8'h00, 8'd64, 8'd17,
         8'h00, 8'h00, 8'd10, 8'd0, 8'd0, 8'd2, 8'd10, 8'd0, 8'd0, 8'd1};
    f = {f, 8'hc0, 8'h00, 8'(UDP_PORT >> 8), 8'(UDP_PORT), 8'((total - 20) >> 8), 8'(total - 20),
         8'h00, 8'h00};
    f = {f, 8'(8'h10 | flags), 8'h03, 8'(qp), 8'(psn >> 16), 8'(psn >> 8), 8'(psn),
         8'(msn >> 8), 8'(msn), 8'(index >> 8), 8'(index), 8'(length >> 16), 8'(length >> 8),
         8'(length), 8'h00, 8'h00, 8'h00};
    for (int i = 0; i < seg; i++)
      f.push_back(8'((i * 7 + seed * 13 + (i >> 8)) & 8'hff));
    while (f.size() < 60)
      f.push_back(8'h00);
    fix_checksum(f);
    return f;
  endfunction

  // reason by the specification's check order, -1 for a good packet
  function automatic int classify(bytes_t f, bit bad, bit [QPS-1:0] enable, bit deny);
    int total, udp_length, opcode, flags, length, index, n, seg;
    if (bad)
      return int'(DROP_FCS);
    if (f.size() < 58)
      return int'(DROP_HEADER);
    if (be16(f, 12) != 16'h0800 || f[14] != 8'h45)
      return int'(DROP_HEADER);
    if (ip_sum(f) != 16'hffff || f[20][5] || (be16(f, 20) & 16'h1fff) != 0 || f[23] != 8'd17)
      return int'(DROP_HEADER);
    total = be16(f, 16);
    udp_length = be16(f, 38);
    if (be16(f, 36) != int'(UDP_PORT) || udp_length != total - 20 || total + 14 > f.size())
      return int'(DROP_HEADER);
    opcode = f[42] >> 4;
    if (opcode != 1)
      return (opcode == 2) ? int'(DROP_ACK_RX) : int'(DROP_HEADER);
    flags = f[42] & 4'hf;
    length = be24(f, 52);
    index = be16(f, 50);
    n = packets_of(length);
    if ((flags & 12) != 0 || be24(f, 55) != 0 || length > 1048576 || index >= n
        || ((flags & 1) != 0) != (index == 0) || ((flags & 2) != 0) != (index == n - 1))
      return int'(DROP_HEADER);
    seg = segment_of(length, index);
    if (udp_length - 24 != seg)
      return int'(DROP_HEADER);
    if (!enable[f[44]])
      return int'(DROP_QP_OFF);
    if (deny)
      return int'(DROP_NO_CELL);
    return -1;
  endfunction

  task automatic send(bytes_t f, bit bad = 0, bit deny = 0);
    outcome_t o;
    o.reason = classify(f, bad, qp_enable, deny);
    o.deny = deny;
    o.header_ok = classify(f, bad, '1, deny) inside {-1, int'(DROP_NO_CELL)};
    o.fixed = 0;
    o.pkt = '0;
    o.payload = {};
    if (o.header_ok) begin
      int seg = be16(f, 38) - 24;
      o.pkt.qp     = f[44];
      o.pkt.psn    = 24'(be24(f, 45));
      o.pkt.msn    = 16'(be16(f, 48));
      o.pkt.index  = 10'(be16(f, 50));
      o.pkt.length = 21'(be24(f, 52));
      o.pkt.seglen = 11'(seg);
      o.pkt.port   = 2'd2;
      for (int i = 0; i < seg; i++)
        o.payload.push_back(f[58 + i]);
    end
    sent.push_back(o);
    frames.push_back(f);
    frame_bad.push_back(bad);
  endtask

  // a frame sees the enable bit held in the cycle in which its lane word 14
  // is taken, so an enable write made in that cycle or later misses it
  int     driven;
  longint word14_edge, write_edge;

  always @(posedge clk) begin
    if (rst_n && lane_valid && lane_ready && dut.word_index == 9'd14 && driven > 0) begin
      automatic int k = driven - 1;
      word14_edge = $time;
      if (sent[k].header_ok && !sent[k].fixed)
        sent[k].reason = !qp_enable[sent[k].pkt.qp] ? int'(DROP_QP_OFF)
                       : sent[k].deny ? int'(DROP_NO_CELL) : -1;
    end
    if (rst_n && qp_enable_write)
      write_edge = $time;
  end

  // background enable writes, mostly single qps turned on or off
  bit random_writes = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (random_writes && rst_n && $urandom_range(24) == 0) begin
        if ($urandom_range(3) == 0)
          write_row($urandom_range(15), 16'($urandom | $urandom));
        else
          enable_qp($urandom_range(255), $urandom_range(3) != 0);
      end
    end
  end

  // lane driver; ready is sampled at the falling edge because it depends
  // only on registers
  initial begin
    lane_valid = 0;
    lane_sof = 0;
    lane_eof = 0;
    lane_bad = 0;
    lane_data = '0;
    lane_bytes = '0;
    driven = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      #1;
      while (frames.size() != 0 && !abandon) begin
        automatic bytes_t f = frames.pop_front();
        automatic bit bad = frame_bad.pop_front();
        automatic int words = (f.size() + 3) / 4;
        driven++;
        for (int w = 0; w < words; w++) begin
          automatic bit ready;
          while ($urandom_range(99) < gap_percent) begin
            lane_valid = 0;
            @(posedge clk);
            #1;
          end
          lane_valid = 1;
          lane_sof = (w == 0);
          lane_eof = (w == words - 1);
          lane_bytes = 2'(f.size() - 4 * w);
          lane_bad = bad && (w == words - 1);
          for (int b = 0; b < 4; b++)
            lane_data[8*b +: 8] = (4 * w + b < f.size()) ? f[4 * w + b] : 8'hee;
          do begin
            @(negedge clk);
            ready = lane_ready;
            if (abandon)
              break;
            @(posedge clk);
            #1;
          end while (!ready);
          if (abandon) begin
            abandon = 0;
            break;
          end
        end
        lane_valid = 0;
      end
    end
  end

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
    case_errors++;
  endfunction

  // payload model: cells, word writes, commit and abort
  logic [127:0] cell_memory [CELLS][16];
  bit           cell_used [CELLS];
  int           cell_writes [CELLS][16];
  int           alloc_timer;
  bit           alloc_busy;
  bit           alloc_grant;
  int           alloc_frame;
  int           alloc_size;

  function automatic bit take_cells(int count, output cell_t cells [4]);
    int got = 0;
    for (int i = 0; i < 4; i++)
      cells[i] = cell_t'(1023);
    for (int c = 0; c < CELLS && got < count; c++)
      if (!cell_used[c]) begin
        cell_used[c] = 1;
        cells[got] = cell_t'(c);
        for (int w = 0; w < 16; w++) begin
          cell_writes[c][w] = 0;
          cell_memory[c][w] = '0;
        end
        got++;
      end
    return got == count;
  endfunction

  // every finished frame moves exactly one counter
  logic [31:0] last_drop [6];
  logic [31:0] last_packets;

  initial begin
    alloc_ready = 0;
    alloc_done = 0;
    alloc_ok = 0;
    pw_ready = 0;
    commit_ready = 0;
    abort_ready = 0;
    alloc_busy = 0;
    for (int c = 0; c < CELLS; c++)
      cell_used[c] = 0;
    for (int i = 0; i < 4; i++)
      alloc_cells[i] = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int moved;
      automatic int reason;
      moved = 0;
      reason = -2;
      for (int r = 0; r < 6; r++)
        if (drop_count[r] != last_drop[r]) begin
          moved += int'(drop_count[r] - last_drop[r]);
          reason = r;
        end
      if (packet_count != last_packets) begin
        moved += int'(packet_count - last_packets);
        reason = -1;
      end
      if (moved > 1)
        fail("two counters moved in one cycle");
      if (moved == 1) begin
        if (finish_index >= sent.size())
          fail("frame finished that was not sent");
        else begin
          if (reason != sent[finish_index].reason)
            fail($sformatf("frame %0d finished with reason %0d, expected %0d", finish_index,
                           reason, sent[finish_index].reason));
          if (reason == -1)
            commit_queue.push_back(finish_index);
          finish_index++;
        end
      end
    end
    last_drop    <= drop_count;
    last_packets <= packet_count;

    // cell request
    alloc_done <= 0;
    if (alloc_valid && alloc_ready) begin
      if (alloc_busy)
        fail("cell request while one is outstanding");
      if (alloc_count < 1 || alloc_count > 4)
        fail($sformatf("cell count %0d", alloc_count));
      if (finish_index < sent.size() && sent[finish_index].reason < 0) begin
        automatic int want;
        want = (sent[finish_index].pkt.seglen == 0) ? 1
             : (int'(sent[finish_index].pkt.seglen) + 255) / 256;
        if (alloc_count != 3'(want))
          fail($sformatf("cell count %0d, expected %0d", alloc_count, want));
      end
      alloc_busy  <= 1;
      alloc_timer <= $urandom_range(alloc_max_delay - 1, alloc_min_delay - 1);
      alloc_grant <= !(finish_index < sent.size() && sent[finish_index].deny);
      alloc_frame <= finish_index;
      alloc_size  <= int'(alloc_count);
    end
    if (alloc_busy) begin
      if (alloc_timer == 0) begin
        automatic grant_t g;
        alloc_busy <= 0;
        alloc_done <= 1;
        if (alloc_grant && take_cells(alloc_size, g.cells)) begin
          g.frame = alloc_frame;
          g.count = alloc_size;
          open_grants.push_back(g);
          alloc_ok <= 1;
          alloc_cells <= g.cells;
        end else begin
          alloc_ok <= 0;
        end
      end else begin
        alloc_timer <= alloc_timer - 1;
      end
    end

    // payload words go to the newest grant
    if (pw_valid && pw_ready) begin
      automatic int slot;
      slot = -1;
      if (open_grants.size() != 0)
        for (int i = 0; i < open_grants[$].count; i++)
          if (open_grants[$].cells[i] == pw_cell)
            slot = i;
      if (slot < 0)
        fail($sformatf("payload write to cell %0d not granted to this frame", pw_cell));
      else begin
        cell_memory[pw_cell][pw_word] = pw_data;
        cell_writes[pw_cell][pw_word]++;
      end
    end

    // commit and abort close the oldest grant
    if (commit_valid && commit_ready) begin
      if (commit_queue.size() == 0 || open_grants.size() == 0)
        fail("unexpected commit");
      else begin
        automatic int frame;
        automatic grant_t g;
        frame = commit_queue.pop_front();
        g = open_grants.pop_front();
        if (g.frame != frame)
          fail($sformatf("commit of frame %0d with the cells of frame %0d", frame, g.frame));
        check_commit(sent[frame], g);
      end
    end
    if (abort_valid && abort_ready) begin
      if (open_grants.size() == 0)
        fail("abort without granted cells");
      else begin
        automatic grant_t g;
        g = open_grants.pop_front();
        if (abort_count != 3'(g.count))
          fail($sformatf("abort of %0d cells, %0d granted", abort_count, g.count));
        for (int i = 0; i < g.count; i++) begin
          if (abort_cells[i] != g.cells[i])
            fail("abort returns other cells");
          cell_used[g.cells[i]] = 0;
        end
      end
    end

    alloc_ready  <= $urandom_range(99) < ready_percent;
    pw_ready     <= $urandom_range(99) < ready_percent;
    commit_ready <= $urandom_range(99) < ready_percent;
    abort_ready  <= $urandom_range(99) < ready_percent;
  end

  task automatic check_commit(outcome_t o, grant_t g);
    int words;
    o.pkt.pkt = g.cells[0];
    if (commit_pkt != o.pkt)
      fail($sformatf("commit %p, expected %p", commit_pkt, o.pkt));
    if (commit_pkt.pkt != g.cells[0])
      fail("packet number is not the first cell");
    for (int i = 0; i < g.count; i++)
      if (commit_cells[i] != g.cells[i])
        fail("commit cells differ from the grant");
    words = (o.payload.size() + 15) / 16;
    for (int k = 0; k < g.count * 16; k++) begin
      int c = g.cells[k / 16];
      int w = k % 16;
      int want_writes = (k < words) ? 1 : 0;
      if (cell_writes[c][w] != want_writes)
        fail($sformatf("payload word %0d written %0d times", k, cell_writes[c][w]));
      if (k < words)
        for (int b = 0; b < 16; b++) begin
          byte unsigned want = (16 * k + b < o.payload.size()) ? o.payload[16 * k + b] : 8'h00;
          if (cell_memory[c][w][8*b +: 8] != want)
            fail($sformatf("payload byte %0d is %02x, expected %02x", 16 * k + b,
                           cell_memory[c][w][8*b +: 8], want));
        end
    end
    // committed cells pass to the tracker; the model frees them at once
    for (int i = 0; i < g.count; i++)
      cell_used[g.cells[i]] = 0;
  endtask

  task automatic drain();
    int timeout = 0;
    while ((finish_index < sent.size() || commit_queue.size() != 0 || open_grants.size() != 0
            || alloc_busy) && timeout < 2000000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (timeout >= 2000000)
      fail($sformatf("time-out with %0d frames outstanding", sent.size() - finish_index));
  endtask

  task automatic finish_case(string name);
    drain();
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, case_errors);
    end
    case_errors = 0;
  endtask

  task automatic random_frames(int count);
    for (int i = 0; i < count; i++) begin
      automatic int length = ($urandom_range(3) == 0) ? $urandom_range(1048576) : $urandom_range(1100);
      automatic int n = packets_of(length);
      automatic int index = $urandom_range(n - 1);
      automatic int qp = $urandom_range(255);
      automatic int mutate = $urandom_range(30);
      automatic bit bad = $urandom_range(40) == 0;
      automatic bit deny = $urandom_range(30) == 0;
      automatic bytes_t f = good_frame(qp, $urandom, $urandom_range(65535), index, length, i);
      case (mutate)
        0: f[12] ^= 8'h01;
        1: begin f[14] ^= 8'h01; fix_checksum(f); end
        2: f[26] ^= 8'h40;
        3: begin f[20] ^= 8'h20; fix_checksum(f); end
        4: begin f[23] ^= 8'h01; fix_checksum(f); end
        5: f[36] ^= 8'h01;
        6: f[38] ^= 8'h01;
        7: begin f[17] += 8'(1 + $urandom_range(6)); fix_checksum(f); end
        8: f[42] = 8'h20 | (f[42] & 8'h0f);
        9: f[42] = 8'(($urandom_range(15) << 4) | (f[42] & 8'h0f));
        10: f[55 + $urandom_range(2)] ^= 8'(1 << $urandom_range(7));
        11: f[42] ^= 8'(1 << $urandom_range(3));
        12: f[50 + $urandom_range(4)] ^= 8'(1 << $urandom_range(7));
        13: if (f.size() > 61) f = f[0:f.size() - 2 - $urandom_range(3)];
        default: ;
      endcase
      send(f, bad, deny);
    end
  endtask

  bytes_t f;

  initial begin
    errors = 0;
    case_errors = 0;
    passed = 0;
    failed = 0;
    finish_index = 0;
    qp_enable_write = 0;
    qp_enable_row = '0;
    qp_enable_data = '0;
    repeat (5) @(posedge clk);
    rst_n = 1;
    @(posedge clk);

    // no qp takes frames until its row is written
    send(good_frame(5, 10, 1, 0, 10, 1));
    send(good_frame(9, 11, 1, 0, 10, 2));
    send(good_frame(255, 12, 1, 0, 10, 3));
    for (int i = 0; i < 3; i++) begin
      sent[i].fixed = 1;
      sent[i].reason = int'(DROP_QP_OFF);
    end
    finish_case("every QP off after reset");

    // every qp on but 9
    @(negedge clk);
    set_enables(~(QPS'(1) << 9));

    // good frames of every length class
    begin
      automatic int lengths[] = '{0, 1, 2, 3, 4, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 255, 256,
                        257, 511, 512, 513, 767, 768, 769, 1000, 1023, 1024};
      foreach (lengths[i])
        send(good_frame(5, 100 + i, 7, 0, lengths[i], i));
      finish_case("good frames, one-packet messages of 0 to 1024 bytes");
    end

    // multi-packet messages: first, middle and last segments
    send(good_frame(6, 2000, 1, 0, 3000, 1));
    send(good_frame(6, 2001, 1, 1, 3000, 2));
    send(good_frame(6, 2002, 1, 2, 3000, 3));
    send(good_frame(7, 3000, 2, 1023, 1048576, 4));
    send(good_frame(7, 3001, 3, 1, 1025, 5));
    finish_case("good frames, segments of multi-packet messages");

    // check 1
    f = good_frame(5, 1, 1, 0, 10, 1); f[12] = 8'h86; f[13] = 8'hdd; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[14] = 8'h65; fix_checksum(f); send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[14] = 8'h46; fix_checksum(f); send(f);
    finish_case("check 1: EtherType, version, IHL");

    // check 2
    f = good_frame(5, 1, 1, 0, 10, 1); f[25] ^= 8'h01; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[20] |= 8'h20; fix_checksum(f); send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[21] = 8'h08; fix_checksum(f); send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[20] = 8'h41; fix_checksum(f); send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[23] = 8'd6; fix_checksum(f); send(f);
    finish_case("check 2: checksum, MF, fragment offset, protocol");

    // check 3
    f = good_frame(5, 1, 1, 0, 10, 1); f[37] ^= 8'h01; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[39] += 1; send(f);
    f = good_frame(5, 1, 1, 0, 100, 1); f[17] += 4; f[39] += 4; fix_checksum(f); send(f);
    f = good_frame(5, 1, 1, 0, 100, 1); f[17] += 4; f[39] += 4; f[42] = 8'h20; fix_checksum(f); send(f);
    finish_case("check 3: UDP port, UDP length, total length past the frame");

    // check 4
    f = good_frame(5, 1, 1, 0, 10, 1); f[42] = 8'h23; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[42] = 8'h03; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[42] = 8'hf3; send(f);
    finish_case("check 4: opcode, ack counted apart");

    // check 5
    f = good_frame(5, 1, 1, 0, 10, 1); f[55] = 8'h01; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[56] = 8'h80; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[57] = 8'h01; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[42] |= 8'h04; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[42] |= 8'h08; send(f);
    f = good_frame(5, 1, 1, 0, 1024, 1); f[52] = 8'h10; f[53] = 8'h00; f[54] = 8'h01; send(f);
    f = good_frame(5, 1, 1, 1, 1025, 1); f[51] = 8'd2; send(f);
    f = good_frame(5, 1, 1, 1, 3000, 1); f[42] |= 8'h01; send(f);
    f = good_frame(5, 1, 1, 0, 3000, 1); f[42] &= 8'hfe; send(f);
    f = good_frame(5, 1, 1, 1, 3000, 1); f[42] |= 8'h02; send(f);
    f = good_frame(5, 1, 1, 2, 3000, 1); f[42] &= 8'hfd; send(f);
    f = good_frame(5, 1, 1, 5, 1048576, 1); f[50] |= 8'h04; send(f);
    f = good_frame(5, 1, 1, 1023, 1048576, 1); f[50] = 8'h04; f[51] = 8'h00; send(f);
    send(good_frame(5, 1, 1, 1, 2048, 1));
    send(good_frame(5, 1, 1, 1023, 1047553, 1));
    finish_case("check 5: reserved bits, length limit, index, first and last");

    // check 6
    f = good_frame(5, 1, 1, 0, 10, 1); f[54] = 8'd11; send(f);
    f = good_frame(5, 1, 1, 0, 1025, 1); send(f);
    f = good_frame(5, 1, 1, 0, 1025, 1); f[17] -= 8; f[39] -= 8; fix_checksum(f);
    void'(f.pop_back()); send(f);
    finish_case("check 6: segment length");

    // order of checks: the first failing check decides the counter
    f = good_frame(5, 1, 1, 0, 10, 1); f[12] = 8'h86; f[42] = 8'h23; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[37] ^= 8'h01; f[42] = 8'h23; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[42] = 8'h23; f[55] = 8'h01; send(f);
    f = good_frame(9, 1, 1, 0, 10, 1); f[55] = 8'h01; send(f);
    f = good_frame(9, 1, 1, 0, 10, 1); f[42] = 8'h23; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f[12] = 8'h86; send(f, 1);
    f = good_frame(9, 1, 1, 0, 10, 1); send(f, 1, 1);
    f = good_frame(9, 1, 1, 0, 10, 1); send(f, 0, 1);
    finish_case("check order, QP disabled, FCS error");

    // cells denied and frames cut after the grant
    send(good_frame(5, 1, 1, 0, 700, 1), 0, 1);
    send(good_frame(5, 2, 1, 0, 700, 2), 1);
    send(good_frame(5, 3, 1, 0, 0, 3), 1);
    f = good_frame(5, 1, 1, 0, 300, 1); f = f[0:99]; send(f, 1);
    f = good_frame(5, 1, 1, 0, 300, 1); f = f[0:99]; send(f);
    send(good_frame(5, 4, 1, 0, 1024, 4));
    finish_case("no cell, FCS error after the grant, frames cut short");

    // runts and headers cut short
    f = good_frame(5, 1, 1, 0, 10, 1); f = f[0:56]; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f = f[0:19]; send(f);
    f = good_frame(5, 1, 1, 0, 10, 1); f = f[0:2]; send(f, 1);
    send(good_frame(5, 5, 1, 0, 2, 5));
    finish_case("frames shorter than the header");

    // stalls everywhere
    gap_percent = 30;
    ready_percent = 40;
    begin
      automatic int lengths[] = '{0, 1, 2, 17, 64, 100, 1024, 333, 15, 16};
      foreach (lengths[i])
        send(good_frame(5, 300 + i, 7, 0, lengths[i], 40 + i));
      f = good_frame(5, 1, 1, 0, 10, 1); f[42] = 8'h23; send(f);
      send(good_frame(5, 400, 1, 0, 700, 1), 1);
    end
    finish_case("good and bad frames with lane gaps and payload stalls");

    // enable writes from three cycles before to one cycle after the cycle in
    // which lane word 14 is taken, turning qp 9 on and qp 5 off
    gap_percent = 0;
    ready_percent = 100;
    for (int d = -3; d <= 1; d++) begin
      for (int turn_on = 0; turn_on < 2; turn_on++) begin
        automatic int qp = turn_on ? 9 : 5;
        automatic bit seen = (d < 0) ? turn_on : !turn_on;
        send(good_frame(qp, 600 + d, 1, 0, 40, 60 + d));
        sent[$].fixed = 1;
        sent[$].reason = seen ? -1 : int'(DROP_QP_OFF);
        do @(negedge clk); while (!(lane_valid && lane_ready && dut.word_index == 9'd11));
        repeat (d + 3) @(negedge clk);
        enable_qp(qp, turn_on);
        drain();
        if ((write_edge - word14_edge) / 20 != d)
          fail($sformatf("enable write %0d cycles from lane word 14, meant %0d",
                         (write_edge - word14_edge) / 20, d));
        @(negedge clk);
        enable_qp(qp, !turn_on);
      end
    end
    finish_case("QP enabled and disabled around the header check");

    // random frames
    gap_percent = 10;
    ready_percent = 80;
    random_frames(1500);
    finish_case("random frames and mutations");

    // random frames while qps are turned on and off
    random_writes = 1;
    random_frames(600);
    drain();
    random_writes = 0;
    finish_case("random frames and mutations, enable writes alongside");
    @(negedge clk);
    set_enables(~(QPS'(1) << 9));

    // rate: back-to-back minimum frames with the slowest cell grant
    gap_percent = 0;
    ready_percent = 100;
    alloc_min_delay = 8;
    begin
      automatic longint start, stop;
      automatic int count = 200;
      for (int i = 0; i < count; i++)
        send(good_frame(5, 5000 + i, 1, 0, 2, i));
      @(posedge clk);
      start = $time;
      drain();
      stop = $time;
      $display("minimum frames: %0.1f cycles a frame", real'(stop - start) / 20.0 / count);
      if ((stop - start) / 20 > count * 33)
        fail("minimum frames take longer than 33 cycles each");
      finish_case("minimum frames back to back, cell grant after 8 cycles");
    end

    // reset in mid-frame; the next frame is presented during the reset and
    // must be taken in the first cycle after it, while row 5 of the enables
    // is written. The reset leaves every other qp off
    begin
      automatic bit zero = 1;
      send(good_frame(5, 7000, 1, 0, 1024, 70));
      do @(posedge clk); while (dut.word_index != 9'd40);
      #1;
      rst_n = 0;
      abandon = 1;
      do @(posedge clk); while (abandon);
      finish_index = sent.size();
      commit_queue.delete();
      open_grants.delete();
      alloc_busy = 0;
      for (int c = 0; c < CELLS; c++)
        cell_used[c] = 0;
      send(good_frame(5, 7001, 1, 0, 100, 71));
      sent[$].fixed = 1;
      sent[$].reason = -1;
      repeat (4) @(posedge clk);
      for (int r = 0; r < 6; r++)
        zero &= drop_count[r] == 0;
      if (!zero || packet_count != 0)
        fail("counters not cleared by the reset");
      if (!lane_valid || lane_ready)
        fail("lane word not held off during the reset");
      #1;
      rst_n = 1;
      fork
        write_row(5, 16'h0001);
      join_none
      @(posedge clk);
      #1;
      if (dut.word_index != 9'd1)
        fail("lane word not taken in the first cycle after the reset");
      send(good_frame(6, 7002, 1, 0, 100, 72));
      send(good_frame(21, 7003, 1, 0, 100, 73));
      send(good_frame(5, 7004, 1, 0, 100, 74));
      for (int i = 1; i <= 3; i++) begin
        sent[sent.size() - i].fixed = 1;
        sent[sent.size() - i].reason = (i == 1) ? -1 : int'(DROP_QP_OFF);
      end
      finish_case("reset in mid-frame, frame taken in the first cycle after it");
    end

    // totals
    for (int r = 0; r < 6; r++)
      $display("drop counter %0d: %0d", r, drop_count[r]);
    $display("packets: %0d", packet_count);
    if (finish_index == 0)
      fail("no frame finished");
    $display("%0d frames finished", finish_index);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("ERROR: simulation time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
