`timescale 1ns / 1ps

module tb_speed_bridge;

  logic clk = 1'b0, rx_clk = 1'b0, clk_tx = 1'b0;
  realtime clk_half = 10ns;
  always #(clk_half) clk = ~clk;
  always #4.0004 rx_clk = ~rx_clk;
  always #3.9996 clk_tx = ~clk_tx;

  logic rst_n = 1'b0, rx_rst_n = 1'b0, core_rst_n = 1'b0, tx_rst_n = 1'b0;

  int errors, case_errors, passed, failed;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
    case_errors++;
  endfunction

  // receive bridge
  logic        in_valid, in_sof, in_eof, in_bad;
  logic [31:0] in_data;
  logic [1:0]  in_bytes;
  logic        lane_valid, lane_ready, lane_sof, lane_eof, lane_bad;
  logic [31:0] lane_data;
  logic [1:0]  lane_bytes;
  logic [31:0] rx_full_drops, rx_reset_drops;

  rrs_speed_bridge_rx #(.DEPTH(512)) bridge_rx (
    .rx_clk, .rx_rst_n, .in_valid, .in_data, .in_sof, .in_eof, .in_bytes, .in_bad,
    .clk, .rst_n, .core_rst_n,
    .lane_valid, .lane_ready, .lane_data, .lane_sof, .lane_eof, .lane_bytes, .lane_bad,
    .full_drops(rx_full_drops), .reset_drops(rx_reset_drops)
  );

  // frames: word 0 carries the frame number, the rest a pattern of it
  typedef struct {
    int  id;
    int  words;
    bit  bad;
    time first;
    time last;
    bit  cut;
  } frame_t;

  frame_t rx_sent [$];
  int     rx_next;
  int     rx_delivered;
  int     rx_cut_seen;
  bit     rx_got [int];
  time    reset_start [$], reset_end [$];

  function automatic logic [31:0] pattern(int id, int w);
    return (w == 0) ? 32'(id) : 32'(id * 65537 + w * 2654435761);
  endfunction

  // source on rx_clk, one word every four cycles like the MAC
  int  rx_queue [$];
  int  rx_cut_at = -1;
  int  rx_gap = -1;
  bit  rx_busy;

  initial begin
    in_valid = 0;
    in_sof = 0;
    in_eof = 0;
    in_bad = 0;
    in_bytes = 0;
    in_data = 0;
    forever begin
      @(posedge rx_clk);
      #1;
      if (rx_queue.size() != 0 && rx_rst_n) begin
        automatic int words = rx_queue.pop_front();
        automatic frame_t f;
        rx_busy = 1;
        f.id = rx_sent.size();
        f.words = words;
        f.bad = (f.id % 7) == 3;
        f.cut = 0;
        for (int w = 0; w < words; w++) begin
          if (w == rx_cut_at) begin
            f.cut = 1;
            rx_cut_at = -1;
            rx_rst_n = 0;
            in_valid = 0;
            break;
          end
          in_valid = 1;
          in_sof = (w == 0);
          in_eof = (w == words - 1);
          in_bytes = 2'(w + f.id);
          in_bad = f.bad && (w == words - 1);
          in_data = pattern(f.id, w);
          if (w == 0)
            f.first = $time;
          f.last = $time;
          @(posedge rx_clk);
          #1;
          in_valid = 0;
          repeat (3) @(posedge rx_clk);
          #1;
        end
        rx_sent.push_back(f);
        repeat ((rx_gap >= 0) ? rx_gap : 5 + f.id % 3) @(posedge rx_clk);
        #1;
        rx_busy = 0;
      end
    end
  end

  // lane consumer
  int  lane_ready_percent = 100;
  int  lane_word;
  int  lane_id;

  // with lane_worst set, lane_ready follows the longest holds of the port
  // receive logic: 16 cycles after every end of frame, 7 before payload word
  // 22 and one before each later word that starts a 16-byte payload word.
  // A frame whose number is a multiple of hold_every is further held until
  // the next frame is complete in the buffer and hold_extra cycles more
  bit  lane_worst;
  int  hold_left;
  int  hold_every, hold_extra;
  bit  hold_for_commit;
  int  buffer_peak;
  int  buffer_depth = 1 << ($bits(bridge_rx.write_pointer) - 1);

  always @(posedge clk) begin
    if (!core_rst_n)
      lane_word = 0;
    if (lane_valid && lane_ready) begin
      if (lane_sof != (lane_word == 0))
        fail("lane sof out of place");
      if (lane_word == 0) begin
        lane_id = int'(lane_data);
        if (lane_id < rx_next || lane_id >= rx_sent.size() + 1)
          fail($sformatf("frame %0d out of order, next is %0d", lane_id, rx_next));
        rx_next = lane_id + 1;
        rx_got[lane_id] = 1;
      end
      if (lane_id < rx_sent.size() && rx_sent[lane_id].cut) begin
        // a frame cut by a port reset ends in one bad word after its prefix
        if (lane_eof) begin
          if (!lane_bad)
            fail($sformatf("cut frame %0d not marked bad", lane_id));
          rx_cut_seen++;
        end else if (lane_data != pattern(lane_id, lane_word)) begin
          fail($sformatf("cut frame %0d word %0d differs", lane_id, lane_word));
        end
      end else begin
        if (lane_data != pattern(lane_id, lane_word))
          fail($sformatf("frame %0d word %0d differs", lane_id, lane_word));
        if (lane_eof != (lane_word == rx_sent[lane_id].words - 1))
          fail($sformatf("frame %0d eof at word %0d", lane_id, lane_word));
        if (lane_eof && (lane_bad != rx_sent[lane_id].bad || lane_bytes != 2'(lane_word + lane_id)))
          fail($sformatf("frame %0d end flags differ", lane_id));
      end
      lane_word = lane_eof ? 0 : lane_word + 1;
      if (lane_eof)
        rx_delivered++;

      if (lane_eof) begin
        hold_left = 16;
        hold_for_commit = hold_every != 0 && lane_id % hold_every == 0;
      end else if (lane_word == 22) begin
        hold_left = 7;
      end else if (lane_word > 22 && lane_word % 4 == 2) begin
        hold_left = 1;
      end
    end

    if (!lane_worst) begin
      lane_ready <= core_rst_n && $urandom_range(99) < lane_ready_percent;
    end else if (hold_for_commit) begin
      lane_ready <= 1'b0;
      if (bridge_rx.frame_done) begin
        hold_for_commit = 0;
        hold_left = hold_extra;
      end
    end else begin
      lane_ready <= core_rst_n && hold_left == 0;
      if (hold_left > 0)
        hold_left--;
    end
  end

  // words held in the frame buffer, including the frame being written
  always @(posedge clk) begin
    automatic int held = int'(bridge_rx.write_pointer - bridge_rx.read_pointer)
                         & ((1 << $bits(bridge_rx.write_pointer)) - 1);
    if (held > buffer_peak)
      buffer_peak = held;
  end

  // with the lane always ready, a frame leaves the bridge at one word a
  // cycle once it and every frame before it are in; a frame whose stay by
  // that bound touches no core reset must be delivered
  task automatic check_delivery(int from);
    time busy_until = 0;
    for (int i = from; i < rx_sent.size(); i++) begin
      automatic time arrive = rx_sent[i].last + 300ns;
      automatic time leave = ((arrive > busy_until) ? arrive : busy_until) + rx_sent[i].words * 20ns + 100ns;
      automatic bit clear = !rx_sent[i].cut;
      foreach (reset_start[r])
        if (leave + 100ns > reset_start[r] && rx_sent[i].first < reset_end[r] + 200ns) begin
          clear = 0;
          if (reset_end[r] > leave)
            leave = reset_end[r];
        end
      busy_until = leave;
      if (clear && !rx_got.exists(i))
        fail($sformatf("frame %0d lost", i));
    end
  endtask

  // transmit bridge
  logic        ackf_valid, ackf_ready, ackf_sof, ackf_eof;
  logic [31:0] ackf_data;
  logic [1:0]  ackf_bytes;
  logic        out_valid, out_ready, out_sof, out_eof;
  logic [31:0] out_data;
  logic [1:0]  out_bytes;
  logic [31:0] tx_full_drops;

  rrs_speed_bridge_tx #(.DEPTH(128)) bridge_tx (
    .clk, .rst_n, .ackf_valid, .ackf_ready, .ackf_data, .ackf_sof, .ackf_eof, .ackf_bytes,
    .clk_tx, .tx_rst_n, .out_valid, .out_ready, .out_data, .out_sof, .out_eof, .out_bytes,
    .full_drops(tx_full_drops)
  );

  int  tx_queue [$];
  int  tx_abandon_at = -1;
  int  tx_frames_written;
  int  tx_frames_started;
  int  tx_frames_done;
  int  tx_next;
  int  tx_lost;
  int  tx_words [$];
  bit  tx_reset_seen;

  // core side writer
  initial begin
    ackf_valid = 0;
    ackf_sof = 0;
    ackf_eof = 0;
    ackf_data = 0;
    ackf_bytes = 0;
    forever begin
      @(posedge clk);
      #1;
      if (tx_queue.size() != 0) begin
        automatic int words = tx_queue.pop_front();
        automatic int id = tx_words.size();
        tx_words.push_back(words);
        for (int w = 0; w < words; w++) begin
          automatic bit ready;
          if (w == tx_abandon_at) begin
            tx_abandon_at = -1;
            break;
          end
          ackf_valid = 1;
          ackf_sof = (w == 0);
          ackf_eof = (w == words - 1);
          ackf_bytes = 2'(id);
          ackf_data = pattern(id, w);
          do begin
            @(negedge clk);
            ready = ackf_ready;
            @(posedge clk);
            #1;
          end while (!ready);
          // frames lost to a transmit reset are never started
          if (w == 0 && tx_reset_seen) begin
            tx_frames_started = tx_frames_written;
            tx_reset_seen = 0;
          end else if (w == 0 && tx_frames_started != tx_frames_written) begin
            fail($sformatf("frame %0d accepted while %0d earlier frames wait", id,
                           tx_frames_written - tx_frames_started));
          end
          if (w == words - 1)
            tx_frames_written++;
        end
        ackf_valid = 0;
      end
    end
  end

  // MAC side reader: starts on a whole frame and then needs a word every
  // four cycles
  int  mac_word;
  int  mac_id;
  int  mac_wait;

  always @(posedge clk_tx or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      out_ready <= 0;
      mac_word <= 0;
      mac_wait <= 0;
    end else begin
      out_ready <= 0;
      if (mac_word != 0 && mac_wait == 3 && !out_valid)
        fail("transmit buffer ran dry in mid-frame");
      if (out_valid && out_ready) begin
        if (out_sof != (mac_word == 0))
          fail("MAC sof out of place");
        if (mac_word == 0) begin
          mac_id = int'(out_data);
          tx_frames_started++;
          if (mac_id < tx_next)
            fail($sformatf("frame %0d out of order", mac_id));
          tx_lost += mac_id - tx_next;
          tx_next = mac_id + 1;
        end
        if (out_data != pattern(mac_id, mac_word) || out_bytes != 2'(mac_id))
          fail($sformatf("transmit frame %0d word %0d differs", mac_id, mac_word));
        if (out_eof != (mac_word == tx_words[mac_id] - 1))
          fail($sformatf("transmit frame %0d eof at word %0d", mac_id, mac_word));
        mac_word <= out_eof ? 0 : mac_word + 1;
        if (out_eof)
          tx_frames_done++;
        mac_wait <= 0;
      end else if (mac_word != 0 || out_valid) begin
        mac_wait <= (mac_wait == 3) ? 3 : mac_wait + 1;
        out_ready <= mac_wait >= 2;
      end
    end
  end

  task automatic wait_idle(int limit = 300000);
    int timeout = 0;
    while ((rx_queue.size() != 0 || tx_queue.size() != 0 || rx_busy || ackf_valid
            || lane_valid || out_valid || mac_word != 0 || bridge_rx.cross_valid
            || bridge_rx.read_pointer != bridge_rx.write_pointer
            || bridge_tx.read_pointer != bridge_tx.write_pointer) && timeout < limit) begin
      @(posedge clk);
      timeout++;
    end
    repeat (300) @(posedge clk);
    if (timeout >= limit)
      fail("time-out");
  endtask

  task automatic finish_case(string name);
    wait_idle();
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
    automatic int delivered_before, full_before, reset_before, first;
    errors = 0;
    case_errors = 0;
    passed = 0;
    failed = 0;
    #100;
    rst_n = 1;
    rx_rst_n = 1;
    core_rst_n = 1;
    tx_rst_n = 1;
    repeat (10) @(posedge clk);

    // frames of every length through the receive bridge
    for (int i = 1; i <= 380; i += 7)
      rx_queue.push_back(i);
    wait_idle();
    if (rx_full_drops != 0 || rx_delivered != rx_sent.size())
      fail($sformatf("%0d frames sent, %0d delivered, %0d dropped when full", rx_sent.size(), rx_delivered,
                     rx_full_drops));
    finish_case("receive bridge, frames of 1 to 380 words");

    // core reset in mid-frame, many times at varied points
    delivered_before = rx_delivered;
    full_before = rx_full_drops;
    reset_before = rx_reset_drops;
    first = rx_sent.size();
    for (int trial = 0; trial < 40; trial++) begin
      for (int i = 0; i < 6; i++)
        rx_queue.push_back(1 + (trial * 13 + i * 37) % 200);
      repeat (200 + (trial * 97) % 700) @(posedge clk);
      #3;
      core_rst_n = 0;
      reset_start.push_back($time);
      repeat (1 + trial % 40) @(posedge clk);
      #3;
      core_rst_n = 1;
      reset_end.push_back($time);
      wait_idle();
    end
    wait_idle();
    if (rx_delivered - delivered_before + rx_full_drops - full_before
        + rx_reset_drops - reset_before != rx_sent.size() - first)
      fail($sformatf("%0d frames sent, %0d delivered, %0d dropped when full, %0d in reset",
                     rx_sent.size() - first, rx_delivered - delivered_before,
                     rx_full_drops - full_before, rx_reset_drops - reset_before));
    if (rx_reset_drops == reset_before)
      fail("no frame dropped in core reset");
    check_delivery(first);
    $display("  core reset: %0d frames, %0d delivered, %0d dropped in reset", rx_sent.size() - first,
             rx_delivered - delivered_before, rx_reset_drops - reset_before);
    finish_case("receive bridge, core reset in mid-frame, 40 times");

    // a start word that reaches the buffer in the first cycle after the
    // core reset ends belongs to a frame that is kept
    begin
      automatic int id;
      @(posedge clk);
      #3;
      core_rst_n = 0;
      id = rx_sent.size();
      rx_queue.push_back(25);
      do @(negedge clk); while (!(bridge_rx.cross_valid && bridge_rx.cross_out.sof));
      core_rst_n = 1;
      wait_idle();
      if (!rx_got.exists(id))
        fail("frame starting in the first cycle after the core reset was dropped");
      finish_case("receive bridge, frame start in the first cycle after a core reset");
    end

    // line rate against the longest holds of the port logic. The sender is
    // 100 ppm fast and clk_core 100 ppm slow, shown here as clk_core 200 ppm
    // slow, and 22 idle rx_clk cycles follow each frame, as after the FCS,
    // gap and preamble of a 1,518-byte frame
    delivered_before = rx_delivered;
    full_before = rx_full_drops;
    first = rx_sent.size();
    clk_half = 10.002ns;
    rx_gap = 22;
    lane_worst = 1;
    buffer_peak = 0;
    for (int i = 0; i < 20; i++)
      rx_queue.push_back(379);
    for (int i = 0; i < 8; i++) begin
      rx_queue.push_back(379);
      for (int j = 0; j < 20; j++)
        rx_queue.push_back(15);
    end
    for (int i = 0; i < 60; i++)
      rx_queue.push_back(15 + (i * 97) % 365);
    wait_idle();
    if (rx_full_drops != full_before)
      fail($sformatf("%0d frames dropped for want of room", rx_full_drops - full_before));
    if (rx_delivered - delivered_before != rx_sent.size() - first)
      fail($sformatf("%0d frames sent, %0d delivered", rx_sent.size() - first, rx_delivered - delivered_before));
    if (buffer_peak > 379)
      fail($sformatf("%0d words held, more than the 379 of one frame of 1,518 bytes", buffer_peak));
    $display("  longest port holds: %0d frames, at most %0d of %0d words held", rx_sent.size() - first,
             buffer_peak, buffer_depth);
    finish_case("receive bridge, line rate with the longest holds of the port logic");

    // the same with every fourth frame held until the next is complete in
    // the buffer and 200 cycles more
    delivered_before = rx_delivered;
    full_before = rx_full_drops;
    first = rx_sent.size();
    buffer_peak = 0;
    hold_every = 4;
    hold_extra = 200;
    for (int i = 0; i < 24; i++)
      rx_queue.push_back(379);
    wait_idle();
    if (rx_full_drops != full_before)
      fail($sformatf("%0d frames dropped for want of room", rx_full_drops - full_before));
    if (rx_delivered - delivered_before != rx_sent.size() - first)
      fail($sformatf("%0d frames sent, %0d delivered", rx_sent.size() - first, rx_delivered - delivered_before));
    if (buffer_peak <= 379)
      fail($sformatf("the holds left at most %0d words in the buffer", buffer_peak));
    $display("  held past the next frame: %0d frames, at most %0d of %0d words held", rx_sent.size() - first,
             buffer_peak, buffer_depth);
    finish_case("receive bridge, line rate with a lane hold of 200 cycles past a full frame");
    hold_every = 0;
    hold_for_commit = 0;
    lane_worst = 0;
    rx_gap = -1;
    clk_half = 10ns;

    // the lane stalls long enough that frames do not fit
    delivered_before = rx_delivered;
    full_before = rx_full_drops;
    reset_before = rx_reset_drops;
    first = rx_sent.size();
    lane_ready_percent = 0;
    for (int i = 0; i < 30; i++)
      rx_queue.push_back(100 + i * 9);
    wait (rx_queue.size() == 0);
    repeat (4000) @(posedge clk);
    lane_ready_percent = 100;
    wait_idle();
    if (rx_full_drops == full_before)
      fail("no frame dropped for want of room");
    if (rx_delivered - delivered_before + rx_full_drops - full_before != rx_sent.size() - first)
      fail("frames neither delivered nor counted");
    $display("  full: %0d frames, %0d delivered, %0d dropped", rx_sent.size() - first,
             rx_delivered - delivered_before, rx_full_drops - full_before);
    finish_case("receive bridge, frames that do not fit are dropped whole");

    // port reset in mid-frame: the core sees the cut frame as bad
    for (int trial = 0; trial < 10; trial++) begin
      automatic int cut_before = rx_cut_seen;
      rx_cut_at = 3 + trial * 11;
      rx_queue.push_back(200);
      rx_queue.push_back(20);
      wait (!rx_rst_n);
      repeat (5 + trial) @(posedge rx_clk);
      #1;
      rx_rst_n = 1;
      wait_idle();
      if (rx_cut_seen != cut_before + 1)
        fail("cut frame not delivered as bad");
    end
    finish_case("receive bridge, port reset in mid-frame");

    // transmit bridge: whole frames, one waiting frame at most
    for (int i = 1; i <= 60; i++)
      tx_queue.push_back(1 + (i * 17) % 100);
    finish_case("transmit bridge, frames of 1 to 100 words");

    // a frame abandoned by the core side is discarded whole
    tx_abandon_at = 10;
    tx_queue.push_back(40);
    tx_queue.push_back(30);
    tx_queue.push_back(31);
    wait_idle();
    if (tx_lost != 1)
      fail($sformatf("%0d frames lost, expected 1", tx_lost));
    finish_case("transmit bridge, frame cut on the core side");

    // transmit reset while the MAC reads a frame
    for (int trial = 0; trial < 10; trial++) begin
      tx_queue.push_back(90);
      tx_queue.push_back(31);
      tx_queue.push_back(31);
      wait (mac_word == 20 + trial * 5);
      #1;
      tx_rst_n = 0;
      repeat (3) @(posedge clk);
      #1;
      tx_rst_n = 1;
      tx_reset_seen = 1;
      wait_idle();
    end
    tx_queue.push_back(31);
    wait_idle();
    if (tx_next != tx_words.size())
      fail("last frame after the transmit resets not sent");
    finish_case("transmit bridge, clk_tx reset in mid-frame");

    // frame larger than the transmit buffer is dropped
    tx_queue.push_back(200);
    wait_idle();
    tx_reset_seen = 1;
    tx_queue.push_back(31);
    wait_idle();
    if (tx_full_drops != 1)
      fail($sformatf("%0d transmit frames dropped, expected 1", tx_full_drops));
    finish_case("transmit bridge, frame larger than the buffer");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("ERROR: simulation time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
