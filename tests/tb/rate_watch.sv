`timescale 1ns / 1ps

module rate_watch #(
  parameter int CELLS = 576,
  parameter int POOL  = 384
) (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic [9:0]  free_count,
  input logic [9:0]  pool_free,
  input logic        hw_valid,
  input logic        hw_ready,
  input logic [22:0] hw_addr,
  input logic [15:0] hw_mask,
  input logic [127:0] hw_data,
  input logic        dreq_valid,
  input logic        dreq_ready,
  input logic [5:0]  dreq_tag,
  input logic        drsp_valid,
  input logic        drsp_ready,
  input logic        drsp_last,
  input logic [5:0]  drsp_tag,
  input logic        xreq_valid,
  input logic        xreq_ready,
  input logic [11:0] xreq_tag,
  input logic [7:0]  xreq_qp,
  input logic        xrsp_valid,
  input logic        xrsp_ready,
  input logic [11:0] xrsp_tag,
  input logic        issue_valid,
  input logic [3:0]  issue_kind,
  input logic        issue_replay,
  input logic        issue_accepted,
  input logic        issue_held,

  input logic        clk_tx,
  input logic [8:0]  emulator_outstanding,
  input logic        cs_n,
  input logic        ras_n,
  input logic        cas_n,
  input logic        we_n
);

  localparam real SDRAM_PEAK_MBS = 1000.0;

  // set by the testbench before traffic
  bit          enabled = 1'b0;
  realtime     from_time, until_time, traffic_end;
  real         sender_ppm;
  logic [31:0] ring_base, ring_bytes;

  function automatic bit inside_window();
    return enabled && $realtime >= from_time && $realtime < until_time;
  endfunction

  // frames at the phys, by the start of their preamble
  int      port_frames [4];
  realtime port_first [4], port_last [4];
  real     port_wire_ns [4];
  longint  port_payload [4];
  int      last_wire_bytes [4];
  int      last_payload [4];

  initial
    for (int p = 0; p < 4; p++) begin
      port_frames[p] = 0;
      port_wire_ns[p] = 0.0;
      port_payload[p] = 0;
    end

  // the span runs from the first to the last start in the window, so the
  // last frame's own time and payload are left out of the sums
  // completion records against frame ends. Every rate case sends one-packet
  // messages, so by any time the records written must cover the frames that
  // ended +rate_record_us=N earlier, and +rate_records=N are written in all
  int      records_expected = -1;
  realtime record_bound = -1.0;
  realtime frame_end [$];
  int      frames_due = 0;
  int      records = 0;
  longint  record_bytes = 0;

  // +rate_open_qps=QP,QP leaves the frames and records of qps whose outcomes
  // are left open out of the pacing, since their records wait on the pool
  bit      open_qp [256];
  bit      open_bad = 1'b0;
  string   open_text = "";
  int      paced = 0;
  longint  open_bytes = 0;
  realtime record_last = -1.0;
  realtime record_lag_max = 0.0;
  int      record_lag_number = 0;
  realtime behind_first = -1.0;
  int      behind_first_records = 0, behind_first_due = 0;
  realtime behind_worst_at = -1.0;
  int      behind_worst = 0;

  // every record must also be written by +rate_resume_us=N after the traffic
  realtime resume_bound = -1.0;

  // +rate_back_to_back=0 for a case that leaves frame slots empty
  bit      back_to_back = 1'b1;

  initial begin
    int value;
    if ($value$plusargs("rate_records=%d", value))
      records_expected = value;
    if ($value$plusargs("rate_record_us=%d", value))
      record_bound = value * 1000.0;
    if ($value$plusargs("rate_resume_us=%d", value))
      resume_bound = value * 1000.0;
    if ($value$plusargs("rate_back_to_back=%d", value))
      back_to_back = value != 0;
  end

  initial begin
    string text;
    int qp, at;
    if ($value$plusargs("rate_open_qps=%s", text)) begin
      open_text = text;
      at = 0;
      while (at < text.len()) begin
        qp = 0;
        if (!(text[at] inside {["0":"9"]}))
          open_bad = 1'b1;
        while (at < text.len() && text[at] inside {["0":"9"]}) begin
          qp = qp * 10 + (text[at] - "0");
          at++;
        end
        if (qp > 255)
          open_bad = 1'b1;
        else
          open_qp[qp] = 1'b1;
        if (at < text.len() && text[at] != ",")
          open_bad = 1'b1;
        at++;
      end
    end
  end

  task automatic wait_for_records();
    while (records_expected >= 0 && records < records_expected && $realtime < traffic_end + resume_bound)
      #(1000.0);
  endtask

  function automatic void record_paced();
    paced++;
    if (paced <= frame_end.size() && $realtime - frame_end[paced - 1] > record_lag_max) begin
      record_lag_max = $realtime - frame_end[paced - 1];
      record_lag_number = paced;
    end
  endfunction

  function automatic void frame(input int port, input int length, input int payload, input int qp);
    if (enabled && !open_qp[qp[7:0]])
      frame_end.push_back($realtime + real'(8 + length + 4) * 8.0);
    if (!inside_window())
      return;
    if (port_frames[port] == 0) begin
      port_first[port] = $realtime;
    end else begin
      port_wire_ns[port] += real'(last_wire_bytes[port]) * 8.0 * (1.0 - sender_ppm * 1.0e-6);
      port_payload[port] += last_payload[port];
    end
    port_last[port] = $realtime;
    last_wire_bytes[port] = 8 + length + 4 + 12;
    last_payload[port] = payload;
    port_frames[port]++;
  endfunction

  // core side: cells, host writes, requests in flight
  longint  core_cycles = 0;
  longint  cells_sum [2] = '{0, 0};
  longint  cells_cycles [2] = '{0, 0};
  int      cells_peak = 0;
  longint  placed_bytes = 0;
  longint  ring_bytes_written = 0;
  int      descriptors_open = 0, descriptors_peak = 0;
  int      translations_open = 0, translations_peak = 0;
  int      pool_peak = 0;
  realtime drained_at = -1.0;

  // message unit issue cycles by operation kind, and cycles in which an
  // operation waited on a hazard or a full queue with nothing issued
  localparam string KINDS [16] = '{"none", "packet", "outcome", "try", "scan", "lost", "prefetch",
                                   "fetch", "request", "fill", "rewind", "register", "enable",
                                   "start", "floor", "owed prefetch"};
  longint  issued [16] = '{default: 0};
  longint  replays = 0, accepted = 0, held = 0;

  // request to response at the core boundary, by tag. With +rate_desc_ns,
  // +rate_xlat_ns and +rate_answer_ns every response must come no earlier
  // than its programmed delay and at most rate_answer_ns after it, plus one
  // response time (8 beats or 1) for each answer of its kind that the core
  // took after that delay had passed, because the response channel carries
  // one beat a core cycle
  realtime descriptor_sent [64];
  realtime translation_sent [4096];
  bit      descriptor_seen [64];
  bit      translation_seen [4096];
  real     descriptor_wait_sum = 0.0, translation_wait_sum = 0.0;
  realtime descriptor_wait_max = 0.0, translation_wait_max = 0.0;
  realtime descriptor_wait_min = -1.0, translation_wait_min = -1.0;
  int      descriptor_answers = 0, translation_answers = 0;
  localparam int LOG = 512;
  realtime descriptor_done [LOG], translation_done [LOG];
  realtime descriptor_late_max = 0.0, translation_late_max = 0.0;
  real     core_period_ns = 20.0;

  // answers of the log taken at or after a time, newest first
  function automatic int taken_since(ref realtime done [LOG], input int count, input realtime since);
    int n;
    n = 0;
    while (n < count && n < LOG && done[(count - 1 - n) % LOG] >= since)
      n++;
    return n;
  endfunction
  int      desc_delay_ns = -1, xlat_delay_ns = -1, answer_bound_ns = -1;

  // +rate_xlat_extra=QP:NS,QP:NS gives the emulator's extra translation
  // delays, which the check takes off each wait of their qps
  realtime translation_extra [256];
  realtime translation_extra_of [4096];
  realtime translation_net_min = -1.0, translation_net_max = 0.0;
  int      extra_answers = 0;
  bit      extra_bad = 1'b0;

  initial begin
    string text;
    void'($value$plusargs("rate_desc_ns=%d", desc_delay_ns));
    void'($value$plusargs("rate_xlat_ns=%d", xlat_delay_ns));
    void'($value$plusargs("rate_answer_ns=%d", answer_bound_ns));
    foreach (translation_extra[q])
      translation_extra[q] = 0.0;
    if ($value$plusargs("rate_xlat_extra=%s", text)) begin
      int at, qp, ns;
      at = 0;
      while (at < text.len()) begin
        int stop;
        stop = at;
        while (stop < text.len() && text[stop] != ",")
          stop++;
        if ($sscanf(text.substr(at, stop - 1), "%d:%d", qp, ns) != 2 || qp < 0 || qp > 255 || ns < 0)
          extra_bad = 1'b1;
        else
          translation_extra[qp] = realtime'(ns);
        at = stop + 1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      descriptors_open = 0;
      translations_open = 0;
    end else if (enabled) begin
      descriptors_open += int'(dreq_valid && dreq_ready) - int'(drsp_valid && drsp_ready && drsp_last);
      translations_open += int'(xreq_valid && xreq_ready) - int'(xrsp_valid && xrsp_ready);
      if (dreq_valid && dreq_ready) begin
        descriptor_sent[dreq_tag] = $realtime;
        descriptor_seen[dreq_tag] = 1'b1;
      end
      if (xreq_valid && xreq_ready) begin
        translation_sent[xreq_tag] = $realtime;
        translation_seen[xreq_tag] = 1'b1;
        translation_extra_of[xreq_tag] = translation_extra[xreq_qp];
      end
      if (drsp_valid && drsp_ready && drsp_last && descriptor_seen[drsp_tag]) begin
        realtime waited;
        waited = $realtime - descriptor_sent[drsp_tag];
        descriptor_seen[drsp_tag] = 1'b0;
        if (desc_delay_ns >= 0) begin
          realtime late;
          late = waited - desc_delay_ns
               - 8.0 * core_period_ns * taken_since(descriptor_done, descriptor_answers,
                                                    descriptor_sent[drsp_tag] + desc_delay_ns);
          if (late > descriptor_late_max) descriptor_late_max = late;
        end
        descriptor_done[descriptor_answers % LOG] = $realtime;
        descriptor_wait_sum += waited;
        descriptor_answers++;
        if (waited > descriptor_wait_max) descriptor_wait_max = waited;
        if (descriptor_wait_min < 0.0 || waited < descriptor_wait_min) descriptor_wait_min = waited;
      end
      if (xrsp_valid && xrsp_ready && translation_seen[xrsp_tag]) begin
        realtime waited;
        waited = $realtime - translation_sent[xrsp_tag];
        translation_seen[xrsp_tag] = 1'b0;
        translation_wait_sum += waited;
        translation_answers++;
        if (waited > translation_wait_max) translation_wait_max = waited;
        if (translation_wait_min < 0.0 || waited < translation_wait_min) translation_wait_min = waited;
        if (translation_extra_of[xrsp_tag] > 0.0)
          extra_answers++;
        waited -= translation_extra_of[xrsp_tag];
        if (xlat_delay_ns >= 0) begin
          realtime late;
          late = waited - xlat_delay_ns
               - core_period_ns * taken_since(translation_done, translation_answers - 1,
                                              translation_sent[xrsp_tag] + translation_extra_of[xrsp_tag]
                                              + xlat_delay_ns);
          if (late > translation_late_max) translation_late_max = late;
        end
        translation_done[(translation_answers - 1) % LOG] = $realtime;
        if (waited > translation_net_max) translation_net_max = waited;
        if (translation_net_min < 0.0 || waited < translation_net_min) translation_net_min = waited;
      end
      if (descriptors_open > descriptors_peak) descriptors_peak = descriptors_open;
      if (translations_open > translations_peak) translations_peak = translations_open;
      if (POOL - int'(pool_free) > pool_peak) pool_peak = POOL - int'(pool_free);
      if (CELLS - int'(free_count) > cells_peak) cells_peak = CELLS - int'(free_count);
      if (drained_at < 0.0 && $realtime >= traffic_end && int'(free_count) == CELLS)
        drained_at = $realtime;

      // records written and records due
      if (hw_valid && hw_ready && {5'd0, hw_addr, 4'd0} >= ring_base &&
          {5'd0, hw_addr, 4'd0} < ring_base + ring_bytes) begin
        record_bytes += $countones(hw_mask);
        if (hw_mask == 16'hFFFF && open_qp[hw_data[23:16]])
          open_bytes += 16;
        while (record_bytes >= 16 * longint'(records + 1)) begin
          records++;
          record_last = $realtime;
        end
        while (record_bytes - open_bytes >= 16 * longint'(paced + 1))
          record_paced();
      end
      if (record_bound >= 0.0)
        while (frames_due < frame_end.size() && frame_end[frames_due] + record_bound <= $realtime)
          frames_due++;
      if (frames_due > paced) begin
        if (behind_first < 0.0) begin
          behind_first = $realtime;
          behind_first_records = paced;
          behind_first_due = frames_due;
        end
        if (frames_due - paced > behind_worst) begin
          behind_worst = frames_due - paced;
          behind_worst_at = $realtime;
        end
      end
    end

    if (inside_window()) begin
      if (issue_valid)
        issued[issue_kind]++;
      replays += longint'(issue_valid && issue_replay);
      accepted += longint'(issue_valid && issue_accepted);
      held += longint'(!issue_valid && issue_held);
    end

    if (inside_window()) begin
      int half;
      half = ($realtime < (from_time + until_time) / 2.0) ? 0 : 1;
      core_cycles++;
      cells_sum[half] += CELLS - int'(free_count);
      cells_cycles[half]++;
      if (hw_valid && hw_ready) begin
        logic [31:0] pa;
        pa = {5'd0, hw_addr, 4'd0};
        if (pa >= ring_base && pa < ring_base + ring_bytes)
          ring_bytes_written += $countones(hw_mask);
        else
          placed_bytes += $countones(hw_mask);
      end
    end
  end

  // samples over time with +rate_samples_us=N, for diagnosis
  initial begin
    int every_us;
    if ($value$plusargs("rate_samples_us=%d", every_us) && every_us > 0) begin
      wait (enabled);
      forever begin
        #(every_us * 1000.0);
        $display("rate sample: %0.1f us: %0d cells, %0d pool entries, %0d descriptor and %0d translation requests open, %0d emulator requests, %0d bytes placed, %0d records",
                 $realtime / 1000.0, CELLS - int'(free_count), POOL - int'(pool_free), descriptors_open,
                 translations_open, int'(emulator_outstanding), placed_bytes, records);
      end
    end
  end

  // sdram commands on the pads
  longint tx_cycles = 0;
  longint activates = 0, reads = 0, writes = 0, precharges = 0, refreshes = 0, others = 0;
  int     emulator_peak = 0;

  always @(posedge clk_tx) begin
    if (enabled && int'(emulator_outstanding) > emulator_peak)
      emulator_peak = int'(emulator_outstanding);
    if (inside_window()) begin
      tx_cycles++;
      if (!cs_n)
        case ({ras_n, cas_n, we_n})
          3'b011:  activates++;
          3'b101:  reads++;
          3'b100:  writes++;
          3'b010:  precharges++;
          3'b001:  refreshes++;
          3'b111:  ;
          default: others++;
        endcase
    end
  end

  // figures, each printed on a line of its own; returns the failed checks
  task automatic report(output int failures, output int passes);
    real span_us, rate, expected, occupancy, payload_mbs, all_rate, all_payload, seconds;
    real commands, beats;
    failures = 0;
    passes = 0;
    seconds = (until_time - from_time) * 1.0e-9;
    $display("rate: window %0.3f us to %0.3f us, sender %0.0f ppm", from_time / 1000.0, until_time / 1000.0,
             sender_ppm);

    all_rate = 0.0;
    all_payload = 0.0;
    for (int p = 0; p < 4; p++) begin
      if (port_frames[p] < 2 || port_last[p] <= port_first[p]) begin
        $display("FAIL rate: port %0d has %0d frames in the window, too few to measure", p, port_frames[p]);
        failures++;
        continue;
      end
      span_us = (port_last[p] - port_first[p]) / 1000.0;
      rate = real'(port_frames[p] - 1) / span_us * 1.0e6;
      payload_mbs = real'(port_payload[p]) / span_us;
      occupancy = port_wire_ns[p] / (port_last[p] - port_first[p]);
      all_rate += rate;
      all_payload += payload_mbs;
      $display("rate: port %0d: %0d frames in %0.3f us, %0.0f frames/s, payload %0.2f MB/s, line occupancy %0.4f%%",
               p, port_frames[p], span_us, rate, payload_mbs, 100.0 * occupancy);
      // back to back at the sender's clock, within the 8 ns of one phy cycle
      // at each end of the span
      expected = 1.0 - 16.0 / (port_last[p] - port_first[p]);
      if (!back_to_back) begin
        $display("rate: port %0d line occupancy not checked, the case leaves frame slots empty", p);
      end else if (occupancy < expected) begin
        $display("FAIL rate: port %0d line occupancy %0.4f%%, below %0.4f%%", p, 100.0 * occupancy, 100.0 * expected);
        failures++;
      end else begin
        passes++;
      end
    end
    $display("rate: all ports: %0.0f frames/s, payload %0.2f MB/s", all_rate, all_payload);

    if (core_cycles == 0 || tx_cycles == 0 || cells_cycles[0] == 0 || cells_cycles[1] == 0) begin
      $display("FAIL rate: no core or SDRAM cycles counted in the window");
      failures++;
      return;
    end
    $display("rate: placed %0.2f MB/s, completion records %0.2f MB/s", real'(placed_bytes) / seconds * 1.0e-6,
             real'(ring_bytes_written) / seconds * 1.0e-6);
    $display("rate: cells in use: peak %0d of %0d, mean %0.1f in the first half of the window and %0.1f in the second",
             cells_peak, CELLS, real'(cells_sum[0]) / real'(cells_cycles[0]),
             real'(cells_sum[1]) / real'(cells_cycles[1]));
    if (drained_at < 0.0) begin
      $display("FAIL rate: the cells were never all free again after the last frame");
      failures++;
    end else begin
      $display("rate: every cell free %0.3f us after the last frame ends", (drained_at - traffic_end) / 1000.0);
      passes++;
    end
    if (accepted == 0) begin
      $display("FAIL rate: the message unit took no packet in the window");
      failures++;
    end else begin
      string text;
      longint busy;
      busy = 0;
      text = "";
      for (int k = 1; k < 16; k++) begin
        busy += issued[k];
        if (issued[k] != 0)
          text = {text, $sformatf(", %s %0.2f", KINDS[k], real'(issued[k]) / real'(accepted))};
      end
      $display("rate: message unit per packet taken: %0.2f issue cycles and %0.2f held, of %0.2f cycles%s, replays %0.2f",
               real'(busy) / real'(accepted), real'(held) / real'(accepted), real'(core_cycles) / real'(accepted),
               text, real'(replays) / real'(accepted));
    end
    $display("rate: in flight: peak %0d descriptor requests, %0d translation requests, %0d emulator requests, %0d of %0d pool entries",
             descriptors_peak, translations_peak, emulator_peak, pool_peak, POOL);
    if (descriptor_answers == 0 || translation_answers == 0) begin
      $display("FAIL rate: %0d descriptor and %0d translation responses, too few to time", descriptor_answers,
               translation_answers);
      failures++;
    end else begin
      $display("rate: request to response: descriptors mean %0.2f us, longest %0.2f us; translations mean %0.2f us, longest %0.2f us",
               descriptor_wait_sum / descriptor_answers / 1000.0, descriptor_wait_max / 1000.0,
               translation_wait_sum / translation_answers / 1000.0, translation_wait_max / 1000.0);
      $display("rate: request to response: descriptors shortest %0.2f us, translations shortest %0.2f us",
               descriptor_wait_min / 1000.0, translation_wait_min / 1000.0);
      passes++;
      if (extra_answers != 0)
        $display("rate: request to response: %0d translations with an extra delay of their qp, and every translation %0.2f to %0.2f us without it",
                 extra_answers, translation_net_min / 1000.0, translation_net_max / 1000.0);
      if (desc_delay_ns < 0 || xlat_delay_ns < 0 || answer_bound_ns < 0 || extra_bad) begin
        $display("FAIL rate: response times not checked, +rate_desc_ns, +rate_xlat_ns and +rate_answer_ns are needed, and +rate_xlat_extra must read QP:NS,QP:NS");
        failures++;
      end else begin
        $display("rate: request to response: at most %0.2f us (descriptors) and %0.2f us (translations) after the programmed delay and the answers taken since it",
                 descriptor_late_max / 1000.0, translation_late_max / 1000.0);
        if (descriptor_wait_min < desc_delay_ns || translation_net_min < xlat_delay_ns
            || descriptor_late_max > answer_bound_ns || translation_late_max > answer_bound_ns) begin
          $display("FAIL rate: responses outside their programmed delays plus %0.2f us and the answers taken since: descriptors %0.2f to %0.2f us for %0.2f, translations %0.2f to %0.2f us for %0.2f and the extra delay of their qp",
                   answer_bound_ns / 1000.0, descriptor_wait_min / 1000.0, descriptor_wait_max / 1000.0,
                   desc_delay_ns / 1000.0, translation_net_min / 1000.0, translation_net_max / 1000.0,
                   xlat_delay_ns / 1000.0);
          failures++;
        end else begin
          passes++;
        end
      end
    end

    if (open_bad) begin
      $display("FAIL rate: +rate_open_qps=%s must read QP,QP with every QP from 0 to 255", open_text);
      failures++;
    end else if (open_text != "") begin
      $display("rate: completions of qps %s left out of the pacing, %0d records", open_text, open_bytes / 16);
    end
    if (records_expected < 0 || record_bound < 0.0) begin
      $display("FAIL rate: completions not checked, +rate_records and +rate_record_us are needed");
      failures++;
    end else begin
      $display("rate: completions: %0d of %0d records, at most %0.2f us after the end of the frame of the same number (record %0d), at most %0d records behind, bound %0.0f us",
               records, records_expected, record_lag_max / 1000.0, record_lag_number, behind_worst,
               record_bound / 1000.0);
      if (behind_first >= 0.0) begin
        $display("FAIL rate: completions fell behind at %0.3f us, %0d records against %0d frames that ended %0.0f us before; at most %0d behind, at %0.3f us",
                 behind_first / 1000.0, behind_first_records, behind_first_due, record_bound / 1000.0,
                 behind_worst, behind_worst_at / 1000.0);
        failures++;
      end else begin
        passes++;
      end
      $display("rate: completions after the traffic: %0d of %0d records by %0.3f us after the last frame ends, the last at %0.3f us, limit %0.0f us",
               records, records_expected, ($realtime - traffic_end) / 1000.0,
               records == 0 ? 0.0 : (record_last - traffic_end) / 1000.0, resume_bound / 1000.0);
      if (resume_bound < 0.0) begin
        $display("FAIL rate: completions after the traffic not checked, +rate_resume_us is needed");
        failures++;
      end else if (records < records_expected && $realtime < traffic_end + resume_bound) begin
        $display("FAIL rate: %0d of %0d records by the report, %0.3f us after the last frame and before the limit of %0.0f us",
                 records, records_expected, ($realtime - traffic_end) / 1000.0, resume_bound / 1000.0);
        failures++;
      end else if (records < records_expected) begin
        if (records == 0)
          $display("FAIL rate: completions stopped at 0 of %0d records, none written", records_expected);
        else
          $display("FAIL rate: completions stopped at %0d of %0d records, the last at %0.3f us, %0.3f us after the last frame ends, and none came in the %0.0f us allowed after the traffic",
                   records, records_expected, record_last / 1000.0, (record_last - traffic_end) / 1000.0,
                   resume_bound / 1000.0);
        failures++;
      end else if (records > records_expected) begin
        $display("FAIL rate: %0d records written against %0d messages", records, records_expected);
        failures++;
      end else begin
        $display("rate: every record written %0.3f us after the last frame ends", (record_last - traffic_end) / 1000.0);
        passes++;
      end
    end

    commands = real'(activates + reads + writes + precharges + refreshes + others);
    beats = 2.0 * real'(reads + writes);
    $display("rate: sdram: %0d cycles, %0.2f M activations/s, %0.2f M reads/s, %0.2f M writes/s, %0.2f M precharges/s, %0.3f M refreshes/s",
             tx_cycles, real'(activates) / seconds * 1.0e-6, real'(reads) / seconds * 1.0e-6,
             real'(writes) / seconds * 1.0e-6, real'(precharges) / seconds * 1.0e-6,
             real'(refreshes) / seconds * 1.0e-6);
    $display("rate: sdram: commands in %0.2f%% of cycles, data in %0.2f%% of cycles, %0.1f MB/s of %0.0f",
             100.0 * commands / real'(tx_cycles), 100.0 * beats / real'(tx_cycles),
             beats * 8.0 / seconds * 1.0e-6, SDRAM_PEAK_MBS);
  endtask

endmodule
