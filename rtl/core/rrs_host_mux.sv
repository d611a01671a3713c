module rrs_host_mux
  import rrs_pkg::*;
#(
  parameter int BURSTS      = HOST_OUTSTANDING,
  parameter int IDLE_CYCLES = CORE_MHZ
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        pb_valid,
  output logic [1:0]        pb_ready,
  input  logic [1:0][22:0]  pb_addr,
  input  logic [1:0][127:0] pb_data,
  input  logic [1:0][15:0]  pb_mask,
  input  logic [1:0]        pb_last,
  input  cell_t [1:0]       pb_pkt,
  input  logic [1:0]        pb_pkt_last,
  input  logic [1:0][10:0]  pb_mid,
  input  logic [1:0]        pb_derr,
  input  cell_t [1:0]       pb_cell,
  input  logic [1:0][3:0]   pb_word,
  input  logic [1:0][3:0]   pb_offset,
  input  cell_t [1:0]       pb_next_cell,

  input  logic              cr_valid,
  output logic              cr_ready,
  input  logic [127:0]      cr_data,
  input  logic [22:0]       cr_addr,

  output logic              hw_valid,
  input  logic              hw_ready,
  output logic [22:0]       hw_addr,
  output logic [127:0]      hw_data,
  output logic [15:0]       hw_mask,
  output logic              hw_last,
  input  logic              hw_ack,
  input  logic              sdram_replay,

  input  logic              dq_valid,
  output logic              dq_ready,
  input  logic [7:0]        dq_qp,
  input  logic [11:0]       dq_group,
  input  logic [26:0]       dq_addr,
  input  logic [5:0]        dq_tag,
  input  logic              xq_valid,
  output logic              xq_ready,
  input  logic [11:0]       xq_tag,
  input  logic [7:0]        xq_qp,
  input  logic [26:0]       xq_dir,
  input  logic [19:0]       xq_vpn,

  output logic              dreq_valid,
  input  logic              dreq_ready,
  output logic [7:0]        dreq_qp,
  output logic [11:0]       dreq_group,
  output logic [26:0]       dreq_addr,
  output logic [5:0]        dreq_tag,
  output logic              xreq_valid,
  input  logic              xreq_ready,
  output logic [11:0]       xreq_tag,
  output logic [7:0]        xreq_qp,
  output logic [26:0]       xreq_dir,
  output logic [19:0]       xreq_vpn,
  input  logic              drsp_done,
  input  logic [5:0]        drsp_tag,
  input  logic              xrsp_done,
  input  logic [11:0]       xrsp_tag,

  output logic              rp_valid,
  input  logic              rp_ready,
  output cell_t             rp_cell,
  output logic [3:0]        rp_word,
  input  logic              rp_rsp_valid,
  input  logic [127:0]      rp_rsp_data,

  output logic              free_valid,
  input  logic              free_ready,
  output cell_t             free_pkt,

  output logic              oc_valid,
  input  logic              oc_ready,
  output logic [10:0]       oc_mid,
  output logic [2:0]        oc_code,

  input  logic              rb_req,
  input  logic              rb_we,
  input  logic [15:0]       rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic              rb_ack,
  output logic [31:0]       rb_rdata,
  output logic              rb_err,

  output logic [7:0]        xrsp_qp,
  output logic [19:0]       xrsp_vpn
);

  localparam int ENTRIES      = 512;
  localparam int REPLAY_WORDS = 8;

  // a data burst is replayed from its payload source and lane span
  typedef struct packed {
    cell_t       start_cell;
    logic [3:0]  word;
    logic [3:0]  offset;
    cell_t       next_cell;
    logic [3:0]  first;
    logic [3:0]  final_lane;
    logic [1:0]  extra;
  } span_t;

  // both kinds of entry keep the address of their last beat. a data entry
  // puts its span in the low bits of the body and leaves the rest as it
  // finds it, so only those bits need a multiplexer. bytes 7 and 15 of a
  // completion record are reserved zero and are not kept
  typedef struct packed {
    logic         record;
    logic [22:0]  addr;
    logic         last;
    logic [111:0] body;
  } entry_t;

  localparam int SPAN_BITS = $bits(span_t);

  // a data burst waiting for its replayed beats
  typedef struct packed {
    logic [22:0] addr;
    logic [3:0]  first;
    logic [3:0]  final_lane;
    logic [1:0]  extra;
    logic [3:0]  shift;
    logic [2:0]  words;
    logic        lead;
  } item_t;

  typedef struct packed {
    logic        records;
    logic        pkt_last;
    cell_t       pkt;
    logic [10:0] mid;
    logic        derr;
    logic [9:0]  start;
    logic [1:0]  extra;
  } retire_t;

  typedef enum logic [1:0] {
    SRC_ENGINE0 = 2'd0,
    SRC_ENGINE1 = 2'd1,
    SRC_RECORDS = 2'd2,
    SRC_REPLAY  = 2'd3
  } source_t;

  function automatic logic [111:0] compress(input logic [127:0] record);
    return {record[119:64], record[55:0]};
  endfunction

  function automatic logic [127:0] expand(input logic [111:0] body);
    return {8'd0, body[111:56], 8'd0, body[55:0]};
  endfunction

  function automatic logic [3:0] lowest_lane(input logic [15:0] mask);
    lowest_lane = '0;
    for (int j = 15; j >= 0; j--)
      if (mask[j])
        lowest_lane = 4'(j);
  endfunction

  function automatic logic [3:0] highest_lane(input logic [15:0] mask);
    highest_lane = '0;
    for (int j = 0; j < 16; j++)
      if (mask[j])
        highest_lane = 4'(j);
  endfunction

  function automatic logic [15:0] lane_mask(input logic [3:0] first, input logic [3:0] final_lane,
                                            input logic is_first, input logic is_final);
    lane_mask = 16'hffff;
    if (is_first)
      lane_mask = lane_mask << first;
    if (is_final)
      lane_mask = lane_mask & (16'hffff >> (4'd15 - final_lane));
  endfunction

  // the widest step goes first, so that each later one has fewer bytes to move
  function automatic logic [127:0] align(input logic [255:0] joined, input logic [3:0] shift);
    for (int k = 3; k >= 0; k--)
      if (shift[k])
        joined = joined << (8 << k);
    return joined[255:128];
  endfunction

  // payload words that hold the bytes of a data burst, at most five
  function automatic logic [2:0] words_spanned(input span_t span);
    logic [7:0] reach;
    reach = 8'({span.extra, 4'd0}) + 8'(span.final_lane) + 8'(span.offset) - 8'(span.first);
    return 3'(reach >> 4) + 3'd1;
  endfunction

  function automatic logic [31:0] counter(input logic [31:0] value, input logic event_now,
                                          input logic written, input logic [31:0] wdata);
    return (written ? wdata : value) + 32'(event_now);
  endfunction

  // queue memories

  logic                  entry_we, entry_re;
  logic [8:0]            entry_raddr;
  entry_t                entry_wdata, entry_rdata;
  logic                  retire_we, retire_re;
  logic [8:0]            retire_raddr;
  retire_t               retire_wdata, retire_rdata;

  logic [9:0] entry_tail, entry_head;
  logic [9:0] burst_tail, burst_acked, burst_head;

  rrs_sram_1r1w #(.WIDTH($bits(entry_t)), .DEPTH(ENTRIES)) entries (
    .clk   (clk),
    .we    (entry_we),
    .waddr (entry_tail[8:0]),
    .wdata (entry_wdata),
    .re    (entry_re),
    .raddr (entry_raddr),
    .rdata (entry_rdata)
  );

  rrs_sram_1r1w #(.WIDTH($bits(retire_t)), .DEPTH(ENTRIES)) retires (
    .clk   (clk),
    .we    (retire_we),
    .waddr (burst_tail[8:0]),
    .wdata (retire_wdata),
    .re    (retire_re),
    .raddr (retire_raddr),
    .rdata (retire_rdata)
  );

  // state

  logic          active, muted;
  source_t       source;
  logic [1:0]    burst_count;
  logic          last_engine;
  logic [3:0]    first_held;
  logic [3:0]    shift_held;

  // arrays of two words stay in flip-flops, which here cost fewer cells
  // than distributed RAM
  (* ram_style = "logic" *) logic [127:0] engine_previous [2];

  logic [2:0]    record_count;
  logic [1:0]    record_index;
  logic [22:0]   record_base;
  logic [1:0]    record_feed;
  logic          record_fed;

  logic [$clog2(IDLE_CYCLES+1)-1:0] idle_cycles;

  (* ram_style = "logic" *) logic [167:0] out_slot [2];
  logic [1:0]    out_count;
  logic          out_head, out_tail;

  logic          replay_pending, replaying, start_read_pending, act_read_pending;
  logic          action_free, action_outcome, action_derr;
  cell_t         action_pkt;
  logic [10:0]   action_mid;

  logic [31:0]   count_placed, count_data_errors, count_replays;

  // replay pipeline state
  typedef enum logic [1:0] {FETCH_IDLE, FETCH_WAIT, FETCH_READ} fetch_t;
  typedef enum logic [1:0] {EMIT_IDLE, EMIT_LEAD, EMIT_BEATS} emit_t;

  fetch_t                fetch_state;
  logic [9:0]            replay_ptr;
  cell_t                 read_cell, read_next;
  logic [3:0]            read_word;
  logic [2:0]            read_left;
  logic [3:0]            in_flight, discard;

  (* ram_style = "logic" *) item_t item_slot [2];
  logic [1:0]            item_count;
  logic                  item_head, item_tail;

  // replayed payload words in rows 0 to 7 and waiting completion records
  // from row 8. records are not accepted during a replay, so the memory
  // needs one write port only
  logic [127:0]          word_slot [16];
  logic                  slot_we;
  logic [3:0]            slot_waddr, slot_raddr;
  logic [127:0]          slot_wdata, slot_rdata;
  logic [2:0]            word_write, word_read;
  logic [3:0]            word_count;

  emit_t                 emit_state;
  item_t                 emit_span;
  logic [2:0]            emit_used;
  logic [1:0]            emit_beat;
  logic [127:0]          emit_previous;

  logic                  again_valid, again_last;
  logic [22:0]           again_addr;
  logic [127:0]          again_data, again_previous;
  logic [3:0]            again_shift;
  logic [15:0]           again_mask;

  // beat of the selected source. the engines and the replay hand over
  // payload words as read, and one shifter lines them up with the host
  // address from the word before. the shift of an engine burst is known from
  // the lane and payload offset of its first byte. record bursts pass the
  // again registers like a replay, with no shift

  logic         beat_valid, beat_last;
  logic [22:0]  beat_addr;
  logic [127:0] beat_data;
  logic [15:0]  beat_mask;
  logic         engine;
  logic         out_room, take, finish;
  logic [3:0]   engine_shift;
  logic [255:0] shift_pair;

  assign engine   = source[0];
  assign out_room = out_count != 2'd2;

  assign engine_shift = (burst_count == 2'd0) ? lowest_lane(pb_mask[engine]) - pb_offset[engine] : shift_held;

  always_comb begin
    beat_valid = 1'b0;
    beat_addr  = '0;
    beat_mask  = '0;
    beat_last  = 1'b0;
    case (source)
      SRC_ENGINE0, SRC_ENGINE1: begin
        beat_valid = pb_valid[engine];
        beat_addr  = pb_addr[engine];
        beat_mask  = pb_mask[engine];
        beat_last  = pb_last[engine];
      end
      default: begin
        beat_valid = again_valid;
        beat_addr  = again_addr;
        beat_mask  = again_mask;
        beat_last  = again_last;
      end
    endcase

    if (source[1])
      shift_pair = {again_data, again_previous};
    else
      shift_pair = {pb_data[engine], engine_previous[engine]};
    beat_data = align(shift_pair, source[1] ? again_shift : engine_shift);
  end

  assign take   = active && beat_valid && (muted || out_room);
  assign finish = take && beat_last;

  always_comb begin
    pb_ready = '0;
    if (rst_n && active && !source[1])
      pb_ready[engine] = muted || out_room;
  end

  // completion records wait here until their 64-byte block is complete, the
  // next record does not follow on, or the channel has been idle for 1 us

  logic contiguous, record_room, block_full, idle_expired, record_flush;

  assign contiguous   = cr_addr[22:2] == record_base[22:2] && 3'(cr_addr[1:0]) == 3'(record_base[1:0]) + record_count;
  assign record_room  = record_count == 3'd0 || (record_count != 3'd4 && contiguous);
  assign block_full   = record_count != 3'd0 && 3'(record_base[1:0]) + record_count == 3'd4;
  assign idle_expired = idle_cycles == ($bits(idle_cycles))'(IDLE_CYCLES);
  assign record_flush = record_count != 3'd0 && !(active && source == SRC_RECORDS) &&
                        (block_full || (cr_valid && !contiguous) || idle_expired);

  // burst selection, replayed bursts first, then records, then the engines
  // in turn; an engine whose last beat goes now has not yet shown its next
  // burst, so it sits out this cycle

  logic       slot_free, normal_ok, room_ok, start;
  logic [1:0] engine_offer;
  logic       replay_offer;
  source_t    start_source;

  assign room_ok   = (burst_tail - burst_head) < 10'(BURSTS) &&
                     (entry_tail - entry_head) <= 10'(ENTRIES - 4);
  assign normal_ok = !replay_pending && !replaying && !muted && !sdram_replay && room_ok;
  assign slot_free = !active || finish;

  always_comb begin
    engine_offer = pb_valid;
    if (active && !source[1])
      engine_offer[engine] = 1'b0;
    replay_offer = replaying && again_valid && !(active && source == SRC_REPLAY) && !sdram_replay;

    start        = 1'b0;
    start_source = SRC_ENGINE0;
    if (slot_free) begin
      if (replay_offer) begin
        start        = 1'b1;
        start_source = SRC_REPLAY;
      end else if (normal_ok && record_flush) begin
        start        = 1'b1;
        start_source = SRC_RECORDS;
      end else if (normal_ok && engine_offer != 0) begin
        start        = 1'b1;
        start_source = (engine_offer[1] && (!engine_offer[0] || !last_engine)) ? SRC_ENGINE1 : SRC_ENGINE0;
      end
    end
  end

  logic record_lock;

  assign record_lock = (active && source == SRC_RECORDS) || (start && start_source == SRC_RECORDS);
  assign cr_ready    = rst_n && !record_lock && record_room && !replaying;

  // queue writes, one entry at the last beat of a data burst and one for
  // each record. an engine holds the payload source of a burst until its
  // last beat, so only the first lane is kept from the first beat

  span_t   span_now;
  logic    first_beat;

  assign first_beat = burst_count == 2'd0;

  always_comb begin
    span_now.start_cell = pb_cell[engine];
    span_now.word       = pb_word[engine];
    span_now.offset     = pb_offset[engine];
    span_now.next_cell  = pb_next_cell[engine];
    span_now.first      = first_beat ? lowest_lane(pb_mask[engine]) : first_held;
    span_now.final_lane = highest_lane(pb_mask[engine]);
    span_now.extra      = burst_count;

    entry_wdata = '{source == SRC_RECORDS, beat_addr, beat_last, compress(again_data)};
    if (source != SRC_RECORDS)
      entry_wdata.body[SPAN_BITS-1:0] = span_now;
  end

  assign entry_we = take && source != SRC_REPLAY && (source == SRC_RECORDS || beat_last);

  assign retire_we = finish && source != SRC_REPLAY;

  always_comb begin
    retire_wdata = '0;
    if (source == SRC_RECORDS) begin
      retire_wdata.records = 1'b1;
      retire_wdata.start   = entry_tail - 10'(record_index);
      retire_wdata.extra   = record_index;
    end else begin
      retire_wdata.pkt_last = pb_pkt_last[engine];
      retire_wdata.pkt      = pb_pkt[engine];
      retire_wdata.mid      = pb_mid[engine];
      retire_wdata.derr     = pb_derr[engine];
      retire_wdata.start    = entry_tail;
    end
  end

  // retire queue reads, for the replay start or for the actions of
  // acknowledged bursts

  logic start_read, act_read, action_busy, nothing_unacked;

  assign nothing_unacked = burst_acked == burst_tail;
  assign action_busy     = action_free || action_outcome;
  assign start_read      = replay_pending && !active && !start_read_pending && !sdram_replay && !nothing_unacked;
  assign act_read        = !start_read && burst_head != burst_acked && !action_busy && !act_read_pending;
  assign retire_re       = start_read || act_read;
  assign retire_raddr    = start_read ? burst_acked[8:0] : burst_head[8:0];

  assign free_valid = action_free;
  assign free_pkt   = action_pkt;
  assign oc_valid   = action_outcome;
  assign oc_mid     = action_mid;
  assign oc_code    = action_derr ? 3'd1 : 3'd0;

  // replay fetch from the first unacknowledged burst

  logic  fetch_issue, read_accept, response_kept, response_dropped;
  logic  fetched_record, fetched_data, record_again, again_free;
  span_t fetched_span;
  item_t fetched_item;

  assign fetch_issue  = replaying && fetch_state == FETCH_IDLE && replay_ptr != entry_tail && item_count != 2'd2;
  assign entry_re     = fetch_issue;
  assign entry_raddr  = replay_ptr[8:0];
  assign fetched_span = span_t'(entry_rdata.body[SPAN_BITS-1:0]);

  // a record goes out straight from the memory output, which holds while no
  // other entry is read, once the data bursts ahead of it have gone
  assign fetched_record = fetch_state == FETCH_WAIT && entry_rdata.record;
  assign fetched_data   = fetch_state == FETCH_WAIT && !entry_rdata.record;
  assign again_free     = !again_valid || (take && source[1]);
  assign record_again   = fetched_record && emit_state == EMIT_IDLE && item_count == 0 && again_free;

  always_comb begin
    fetched_item.addr       = {entry_rdata.addr[22:2], entry_rdata.addr[1:0] - fetched_span.extra};
    fetched_item.first      = fetched_span.first;
    fetched_item.final_lane = fetched_span.final_lane;
    fetched_item.extra      = fetched_span.extra;
    fetched_item.shift      = fetched_span.first - fetched_span.offset;
    fetched_item.words      = words_spanned(fetched_span);
    fetched_item.lead       = fetched_span.offset > fetched_span.first;
  end

  assign rp_valid         = rst_n && fetch_state == FETCH_READ && (32'(in_flight) + 32'(word_count) < REPLAY_WORDS);
  assign rp_cell          = read_cell;
  assign rp_word          = read_word;
  assign read_accept      = rp_valid && rp_ready;
  assign response_kept    = rp_rsp_valid && discard == 0;
  assign response_dropped = rp_rsp_valid && discard != 0;

  // replay emit

  item_t                 item;
  logic                  item_pop, word_pop, emit_need, emit_go;
  logic [127:0]          emit_current;

  assign item        = item_slot[item_head];
  assign item_pop    = emit_state == EMIT_IDLE && item_count != 0;

  assign emit_need    = emit_used < emit_span.words;
  assign emit_go      = emit_state == EMIT_BEATS && again_free && (!emit_need || word_count != 0);
  assign emit_current = slot_rdata;
  assign word_pop     = (emit_state == EMIT_LEAD && word_count != 0) || (emit_go && emit_need);

  // record bursts load the again registers one record at a time

  logic record_load;

  assign record_load = active && source == SRC_RECORDS && !record_fed && again_free;

  // shared memory of replay words and records

  assign slot_we    = response_kept || (cr_valid && cr_ready);
  assign slot_waddr = response_kept ? {1'b0, word_write} : {2'b10, record_count[1:0]};
  assign slot_wdata = response_kept ? rp_rsp_data : expand(compress(cr_data));
  assign slot_raddr = replaying ? {1'b0, word_read} : {2'b10, record_feed};
  assign slot_rdata = word_slot[slot_raddr];

  always_ff @(posedge clk)
    if (slot_we)
      word_slot[slot_waddr] <= slot_wdata;

  // sequential state

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active             <= 1'b0;
      muted              <= 1'b0;
      source             <= SRC_ENGINE0;
      burst_count        <= '0;
      last_engine        <= 1'b0;
      record_count       <= '0;
      record_index       <= '0;
      record_feed        <= '0;
      record_fed         <= 1'b0;
      idle_cycles        <= '0;
      out_count          <= '0;
      out_head           <= 1'b0;
      out_tail           <= 1'b0;
      entry_tail         <= '0;
      entry_head         <= '0;
      burst_tail         <= '0;
      burst_acked        <= '0;
      burst_head         <= '0;
      replay_pending     <= 1'b0;
      replaying          <= 1'b0;
      start_read_pending <= 1'b0;
      act_read_pending   <= 1'b0;
      action_free        <= 1'b0;
      action_outcome     <= 1'b0;
      fetch_state        <= FETCH_IDLE;
      replay_ptr         <= '0;
      in_flight          <= '0;
      discard            <= '0;
      item_count         <= '0;
      item_head          <= 1'b0;
      item_tail          <= 1'b0;
      word_write         <= '0;
      word_read          <= '0;
      word_count         <= '0;
      emit_state         <= EMIT_IDLE;
      again_valid        <= 1'b0;
    end else begin
      logic [3:0] in_flight_next, discard_next;

      // bursts
      if (start) begin
        active <= 1'b1;
        source <= start_source;
        if (!start_source[1])
          last_engine <= start_source[0];
      end else if (finish || (sdram_replay && source == SRC_REPLAY)) begin
        active <= 1'b0;
      end
      if (start || finish)
        burst_count <= '0;
      else if (take)
        burst_count <= burst_count + 2'd1;

      if (finish)
        muted <= 1'b0;
      else if (sdram_replay && active && source != SRC_REPLAY)
        muted <= 1'b1;

      // output buffer, emptied by a replay
      if (sdram_replay) begin
        out_count <= '0;
        out_head  <= 1'b0;
        out_tail  <= 1'b0;
      end else begin
        out_count <= out_count + 2'(take && !muted) - 2'(hw_valid && hw_ready);
        if (take && !muted)
          out_tail <= !out_tail;
        if (hw_valid && hw_ready)
          out_head <= !out_head;
      end

      // records
      if (cr_valid && cr_ready) begin
        if (record_count == 3'd0)
          record_base <= cr_addr;
        record_count <= record_count + 3'd1;
      end
      if (take && source == SRC_RECORDS) begin
        record_index <= beat_last ? 2'd0 : record_index + 2'd1;
        if (beat_last)
          record_count <= '0;
      end
      if (start) begin
        record_feed <= '0;
        record_fed  <= 1'b0;
      end else if (record_load) begin
        record_feed <= record_feed + 2'd1;
        record_fed  <= 3'(record_feed) == record_count - 3'd1;
      end

      if (active || out_count != 0 || pb_valid != 0 || replay_pending || replaying)
        idle_cycles <= '0;
      else if (!idle_expired)
        idle_cycles <= idle_cycles + 1'b1;

      // queue pointers
      entry_tail <= entry_tail + 10'(entry_we);
      burst_tail <= burst_tail + 10'(retire_we);
      if (hw_ack && !nothing_unacked)
        burst_acked <= burst_acked + 10'd1;
      if (act_read)
        burst_head <= burst_head + 10'd1;

      // actions of acknowledged bursts
      act_read_pending <= act_read;
      if (act_read_pending) begin
        entry_head <= entry_head + 10'(retire_rdata.extra) + 10'd1;
        if (!retire_rdata.records && retire_rdata.pkt_last) begin
          action_free    <= 1'b1;
          action_outcome <= 1'b1;
        end
      end else begin
        if (free_ready)
          action_free <= 1'b0;
        if (oc_ready)
          action_outcome <= 1'b0;
      end

      // replay start
      start_read_pending <= start_read;
      if (sdram_replay) begin
        replay_pending <= 1'b1;
        replaying      <= 1'b0;
      end else if (replay_pending && !active && !start_read_pending && nothing_unacked) begin
        replay_pending <= 1'b0;
      end else if (start_read_pending) begin
        replay_pending <= 1'b0;
        replaying      <= 1'b1;
        replay_ptr     <= retire_rdata.start;
      end else if (replaying && replay_ptr == entry_tail && fetch_state == FETCH_IDLE && item_count == 0 &&
                   emit_state == EMIT_IDLE && !again_valid && !(active && source == SRC_REPLAY)) begin
        replaying <= 1'b0;
      end

      // replay fetch
      in_flight_next = in_flight + 4'(read_accept) - 4'(response_kept);
      discard_next   = discard - 4'(response_dropped);
      if (sdram_replay) begin
        fetch_state <= FETCH_IDLE;
        in_flight   <= '0;
        discard     <= discard_next + in_flight_next;
      end else begin
        in_flight <= in_flight_next;
        discard   <= discard_next;
        case (fetch_state)
          FETCH_IDLE:
            if (fetch_issue) begin
              replay_ptr  <= replay_ptr + 10'd1;
              fetch_state <= FETCH_WAIT;
            end
          FETCH_WAIT:
            if (record_again) begin
              fetch_state <= FETCH_IDLE;
            end else if (fetched_data) begin
              read_cell   <= fetched_span.start_cell;
              read_next   <= fetched_span.next_cell;
              read_word   <= fetched_span.word;
              read_left   <= fetched_item.words;
              fetch_state <= FETCH_READ;
            end
          default:
            if (read_accept) begin
              read_word <= read_word + 4'd1;
              if (read_word == 4'd15)
                read_cell <= read_next;
              read_left <= read_left - 3'd1;
              if (read_left == 3'd1)
                fetch_state <= FETCH_IDLE;
            end
        endcase
      end

      // replay items and words
      if (sdram_replay) begin
        item_count <= '0;
        item_head  <= 1'b0;
        item_tail  <= 1'b0;
        word_write <= '0;
        word_read  <= '0;
        word_count <= '0;
      end else begin
        item_count <= item_count + 2'(fetched_data) - 2'(item_pop);
        if (fetched_data)
          item_tail <= !item_tail;
        if (item_pop)
          item_head <= !item_head;
        word_write <= word_write + 3'(response_kept);
        word_read  <= word_read + 3'(word_pop);
        word_count <= word_count + 4'(response_kept) - 4'(word_pop);
      end

      // again registers; a record burst cut by a replay still runs to its end
      if (sdram_replay && !(active && source == SRC_RECORDS))
        again_valid <= 1'b0;
      else if (emit_go || record_again || record_load)
        again_valid <= 1'b1;
      else if (take && source[1])
        again_valid <= 1'b0;

      // replay emit
      if (sdram_replay) begin
        emit_state <= EMIT_IDLE;
      end else begin
        case (emit_state)
          EMIT_IDLE:
            if (item_pop)
              emit_state <= item.lead ? EMIT_LEAD : EMIT_BEATS;
          EMIT_LEAD:
            if (word_count != 0)
              emit_state <= EMIT_BEATS;
          default:
            if (emit_go && emit_beat == emit_span.extra)
              emit_state <= EMIT_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && first_beat && !source[1]) begin
      first_held <= span_now.first;
      shift_held <= engine_shift;
    end
    for (int e = 0; e < 2; e++)
      if (take && source == source_t'(e))
        engine_previous[e] <= pb_data[e];

    if (take && !muted)
      out_slot[out_tail] <= {beat_addr, beat_data, beat_mask, beat_last};

    if (act_read_pending) begin
      action_pkt  <= retire_rdata.pkt;
      action_mid  <= retire_rdata.mid;
      action_derr <= retire_rdata.derr;
    end

    if (fetched_data)
      item_slot[item_tail] <= fetched_item;

    // the emitter, a replayed record and a record burst load the again
    // registers in turn, never two in one cycle
    if (emit_go || record_again || record_load) begin
      again_data  <= record_again ? expand(entry_rdata.body) : slot_rdata;
      again_shift <= emit_go ? emit_span.shift : 4'd0;
      again_mask  <= emit_go ? lane_mask(emit_span.first, emit_span.final_lane, emit_beat == 2'd0,
                                         emit_beat == emit_span.extra) : 16'hffff;
    end
    if (emit_go) begin
      again_addr     <= {emit_span.addr[22:2], emit_span.addr[1:0] + emit_beat};
      again_previous <= emit_previous;
      again_last     <= emit_beat == emit_span.extra;
    end else if (record_again) begin
      again_addr <= entry_rdata.addr;
      again_last <= entry_rdata.last;
    end else if (record_load) begin
      again_addr <= {record_base[22:2], record_base[1:0] + record_feed};
      again_last <= 3'(record_feed) == record_count - 3'd1;
    end

    if (item_pop) begin
      emit_span <= item;
      emit_used <= '0;
      emit_beat <= '0;
    end else if (emit_state == EMIT_LEAD && word_count != 0) begin
      emit_previous <= emit_current;
      emit_used     <= 3'd1;
    end else if (emit_go) begin
      emit_previous <= emit_current;
      emit_used     <= emit_used + 3'(emit_need);
      emit_beat     <= emit_beat + 2'd1;
    end
  end

  assign {hw_addr, hw_data, hw_mask, hw_last} = out_slot[out_head];

  // a beat is never offered in the replay cycle, because the far side
  // would take it as the start of a burst that is then cut short
  assign hw_valid = rst_n && out_count != 2'd0 && !sdram_replay;

  // registers

  logic placed_now, data_error_now;

  assign placed_now       = oc_valid && oc_ready && !action_derr;
  assign data_error_now   = oc_valid && oc_ready && action_derr;

  function automatic logic written(input logic [15:0] offset);
    return rb_req && rb_we && rb_addr == offset;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_placed        <= '0;
      count_data_errors   <= '0;
      count_replays       <= '0;
      rb_ack              <= 1'b0;
      rb_err              <= 1'b0;
      rb_rdata            <= '0;
    end else begin
      count_placed        <= counter(count_placed, placed_now, written(16'h00), rb_wdata);
      count_data_errors   <= counter(count_data_errors, data_error_now, written(16'h10), rb_wdata);
      count_replays       <= counter(count_replays, sdram_replay, written(16'h28), rb_wdata);

      rb_ack   <= rb_req;
      rb_err   <= 1'b0;
      rb_rdata <= '0;
      if (rb_req) begin
        case (rb_addr)
          16'h00:  rb_rdata <= rb_we ? '0 : count_placed;
          16'h10:  rb_rdata <= rb_we ? '0 : count_data_errors;
          16'h28:  rb_rdata <= rb_we ? '0 : count_replays;
          16'h40:  rb_rdata <= rb_we ? '0 : 32'(10'(burst_tail - burst_acked));
          default: rb_err   <= 1'b1;
        endcase
      end
    end
  end

  // descriptor and translation requests, logged in issue order until their
  // response is complete and sent again after a replay

  localparam int LOG_ENTRIES = 512;
  localparam int SLOT_BITS   = $clog2(LOG_ENTRIES);
  localparam int ANSWER_ROWS = LOG_ENTRIES / 4;

  typedef logic [SLOT_BITS:0]   position_t;
  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [SLOT_BITS-3:0] row_t;

  typedef struct packed {
    logic        translation;
    logic [11:0] tag;
    logic [7:0]  qp;
    logic [26:0] addr;
    logic [19:0] extra;
  } request_t;

  position_t   log_head, log_tail, head_next, tail_next, walk_ptr, walk_pos;
  logic        log_full, log_we, log_re, turn, release_head;
  request_t    log_rdata;
  logic        pick_translation, prefer_translation, requests_open;
  logic        request_replaying, walk_wait, walk_step, again_request_valid;
  request_t    again_request, new_request, request_out;
  logic        request_offer, request_taken;
  logic        d_retire, x_found, x_retire;
  slot_t       d_position, x_found_position, x_position;
  slot_t       descriptor_positions [64];
  logic        clearing;
  row_t        clear_row;

  rrs_sram_1r1w #(.WIDTH($bits(request_t)), .DEPTH(LOG_ENTRIES)) request_log (
    .clk   (clk),
    .we    (log_we),
    .waddr (slot_t'(log_tail)),
    .wdata (new_request),
    .re    (log_re || x_retire),
    .raddr (x_retire ? x_position : slot_t'(walk_ptr)),
    .rdata (log_rdata)
  );

  // Translation tags index the positions. A fill tag (set and way) takes
  // rows 0 to 1,023, page 0 of a bypass row 1,024 + packet and page 1 row
  // 2,047 - packet. Page 1 of packets 448 to 575 would meet page 0 of
  // packets 0 to 127 there, so it has a table of its own, because the block
  // ram holds 2,048 positions and the tags number 2,180. The key is the
  // row with the spill bit above it. The four prefetch-table tags take the
  // last rows of the spill table, since their set bits would meet a fill.
  function automatic logic [11:0] position_key(input logic [11:0] tag);
    if (tag[11:10] == 2'b01)
      return {1'b1, 11'(tag[1:0])};
    if (!tag[11])
      return {2'b00, tag[9:0]};
    if (!tag[10])
      return {2'b01, tag[9:0]};
    return {tag[9] || &tag[8:6], 1'b1, ~tag[9:0]};
  endfunction

  function automatic logic [7:0] spill_row(input logic bypass, input logic [6:0] low);
    return bypass ? {1'b0, low} : {6'b100000, low[1:0]};
  endfunction

  logic [11:0] log_key, response_key;
  logic        x_spilled;
  slot_t       x_spill_position;
  (* ram_style = "distributed" *) slot_t spill_positions [132];

  assign log_key      = position_key(new_request.tag);
  assign response_key = position_key(xrsp_tag);

  // a retired translation reads its request back for the trace, in a cycle
  // that the walk never reads in, so the walk keeps only its own read
  logic walk_read;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      walk_read <= 1'b0;
    else
      walk_read <= log_re;

  assign xrsp_qp  = log_rdata.qp;
  assign xrsp_vpn = log_rdata.extra;

  rrs_sram_1r1w #(.WIDTH(SLOT_BITS), .DEPTH(2048)) translation_positions (
    .clk   (clk),
    .we    (log_we && new_request.translation && !log_key[11]),
    .waddr (log_key[10:0]),
    .wdata (slot_t'(log_tail)),
    .re    (xrsp_done),
    .raddr (response_key[10:0]),
    .rdata (x_found_position)
  );

  // the translation position is registered once more, so that the block
  // ram output does not reach the answer memories in the same cycle
  always_ff @(posedge clk) begin
    if (log_we && !new_request.translation)
      descriptor_positions[new_request.tag[5:0]] <= slot_t'(log_tail);
    if (log_we && new_request.translation && log_key[11])
      spill_positions[spill_row(new_request.tag[11], new_request.tag[6:0])] <= slot_t'(log_tail);
    if (drsp_done)
      d_position <= descriptor_positions[drsp_tag];
    if (xrsp_done) begin
      x_spilled        <= response_key[11];
      x_spill_position <= spill_positions[spill_row(xrsp_tag[11], xrsp_tag[6:0])];
    end
    if (x_found)
      x_position <= x_spilled ? x_spill_position : x_found_position;
  end

  // Each slot has one answer bit per response kind, packed four slots to a
  // row. A slot is open while the two bits together equal the lap bit of its
  // position, and a response or a turn flips one of them. A new request then
  // needs no write. The rows hold no reset and are cleared after one.
  // Each memory has a single read port, which a response takes for its
  // flip. The head and the walk are checked only while no response is on
  // its way to a flip, which also keeps a turn apart from any response.
  logic [3:0] x_answers [ANSWER_ROWS];
  logic [3:0] d_answers [ANSWER_ROWS];
  position_t  check_ptr;
  logic [3:0] x_row, d_row;
  logic       check_valid, check_open, x_answer_we, d_answer_we;
  row_t       x_read_row, d_read_row, x_answer_row, d_answer_row;
  logic [3:0] x_answer_data, d_answer_data;

  function automatic logic [3:0] flip(input logic [3:0] row, input logic [1:0] slot);
    return row ^ (4'd1 << slot);
  endfunction

  assign check_ptr   = !request_replaying ? log_head : walk_wait ? walk_pos : walk_ptr;
  assign check_valid = !x_found && !x_retire && !d_retire;
  assign x_read_row  = x_retire ? x_position[SLOT_BITS-1:2] : check_ptr[SLOT_BITS-1:2];
  assign d_read_row  = d_retire ? d_position[SLOT_BITS-1:2] : check_ptr[SLOT_BITS-1:2];
  assign x_row       = x_answers[x_read_row];
  assign d_row       = d_answers[d_read_row];
  assign check_open  = (x_row[check_ptr[1:0]] ^ d_row[check_ptr[1:0]]) == check_ptr[SLOT_BITS];

  // one request a cycle is offered, and both kinds take turns
  assign log_full         = log_tail - log_head == position_t'(LOG_ENTRIES);
  assign requests_open    = rst_n && !clearing && !request_replaying && !sdram_replay && !log_full;
  assign pick_translation = xq_valid && (!dq_valid || prefer_translation);

  always_comb begin
    new_request = '0;
    if (pick_translation) begin
      new_request.translation = 1'b1;
      new_request.tag         = xq_tag;
      new_request.qp          = xq_qp;
      new_request.addr        = xq_dir;
      new_request.extra       = xq_vpn;
    end else begin
      new_request.tag         = 12'(dq_tag);
      new_request.qp          = dq_qp;
      new_request.addr        = dq_addr;
      new_request.extra       = 20'(dq_group);
    end
  end

  // nothing is offered in the replay cycle, because the walk starts again
  // from the oldest entry and would send a request taken then a second time
  assign request_out   = request_replaying ? again_request : new_request;
  assign request_offer = !sdram_replay && (request_replaying ? again_request_valid :
                                           requests_open && (dq_valid || xq_valid));
  assign dreq_valid    = request_offer && !request_out.translation;
  assign xreq_valid    = request_offer && request_out.translation;

  assign dreq_qp    = request_out.qp;
  assign dreq_group = request_out.extra[11:0];
  assign dreq_addr  = request_out.addr;
  assign dreq_tag   = request_out.tag[5:0];
  assign xreq_tag   = request_out.tag;
  assign xreq_qp    = request_out.qp;
  assign xreq_dir   = request_out.addr;
  assign xreq_vpn   = request_out.extra;

  assign dq_ready      = requests_open && !pick_translation && dreq_ready;
  assign xq_ready      = requests_open && pick_translation && xreq_ready;
  assign request_taken = (dreq_valid && dreq_ready) || (xreq_valid && xreq_ready);
  assign log_we        = request_taken && !request_replaying;

  // the walk passes an answered entry in one cycle without reading it
  assign walk_step = request_replaying && !walk_wait && (!again_request_valid || request_taken) &&
                     walk_ptr != log_tail && check_valid;
  assign log_re    = walk_step && check_open;

  // A full log whose oldest request is still open turns by one entry. The
  // slot stays where it is and that request becomes the newest, so one late
  // QP does not hold up the requests of the others. After a replay it then
  // follows the requests issued in the meantime. The turn flips the
  // descriptor answer bit of the slot.
  assign release_head = !request_replaying && check_valid && log_head != log_tail && !check_open;
  assign turn         = !request_replaying && check_valid && log_full && check_open;
  assign head_next    = log_head + position_t'(release_head || turn);
  assign tail_next    = log_tail + position_t'(log_we || turn);

  // answer bit writes
  always_comb begin
    x_answer_we   = clearing || x_retire;
    x_answer_row  = clearing ? clear_row : x_position[SLOT_BITS-1:2];
    x_answer_data = clearing ? 4'd0 : flip(x_row, x_position[1:0]);
    d_answer_we   = clearing || d_retire || turn;
    d_answer_row  = clearing ? clear_row : d_read_row;
    d_answer_data = clearing ? 4'd0 : flip(d_row, d_retire ? d_position[1:0] : log_head[1:0]);
  end

  always_ff @(posedge clk) begin
    if (x_answer_we)
      x_answers[x_answer_row] <= x_answer_data;
    if (d_answer_we)
      d_answers[d_answer_row] <= d_answer_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing            <= 1'b1;
      clear_row           <= '0;
      log_head            <= '0;
      log_tail            <= '0;
      prefer_translation  <= 1'b0;
      request_replaying   <= 1'b0;
      walk_ptr            <= '0;
      walk_pos            <= '0;
      walk_wait           <= 1'b0;
      again_request_valid <= 1'b0;
      d_retire            <= 1'b0;
      x_found             <= 1'b0;
      x_retire            <= 1'b0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 1'b1;
        if (clear_row == row_t'(ANSWER_ROWS - 1))
          clearing <= 1'b0;
      end

      if (dq_valid && xq_valid && log_we)
        prefer_translation <= !pick_translation;

      // retire on the complete response
      d_retire <= drsp_done;
      x_found  <= xrsp_done;
      x_retire <= x_found;
      log_head <= head_next;
      log_tail <= tail_next;

      // replay walk from the oldest entry, skipping answered ones
      if (request_taken && request_replaying)
        again_request_valid <= 1'b0;
      if (walk_step)
        walk_ptr <= walk_ptr + 1'b1;
      if (log_re) begin
        walk_wait <= 1'b1;
        walk_pos  <= walk_ptr;
      end
      if (walk_wait && check_valid) begin
        walk_wait <= 1'b0;
        if (check_open)
          again_request_valid <= 1'b1;
      end
      if (request_replaying && !walk_wait && !again_request_valid && walk_ptr == log_tail)
        request_replaying <= 1'b0;

      if (sdram_replay) begin
        request_replaying   <= head_next != tail_next;
        walk_ptr            <= head_next;
        walk_wait           <= 1'b0;
        again_request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (walk_read)
      again_request <= log_rdata;

`ifndef SYNTHESIS
  function automatic logic answered(input slot_t slot);
    position_t position;
    position = log_head + position_t'(slot_t'(slot - slot_t'(log_head)));
    return (x_answers[slot[SLOT_BITS-1:2]][slot[1:0]] ^ d_answers[slot[SLOT_BITS-1:2]][slot[1:0]]) !=
           position[SLOT_BITS];
  endfunction

  always @(posedge clk) begin
    if (rst_n && ((d_retire && position_t'(slot_t'(d_position - slot_t'(log_head))) >= log_tail - log_head) ||
                  (x_retire && position_t'(slot_t'(x_position - slot_t'(log_head))) >= log_tail - log_head)))
      $error("%m: response to a request that is not in the log");
    if (rst_n && ((d_retire && answered(d_position)) || (x_retire && answered(x_position))))
      $error("%m: second response to a logged request");
    if (rst_n && hw_ack && nothing_unacked)
      $error("%m: acknowledgment with no burst outstanding");
    if (rst_n && cr_valid && cr_ready && (cr_data[63:56] != 0 || cr_data[127:120] != 0))
      $error("%m: completion record with reserved bytes set");
    if (rst_n && rp_rsp_valid && in_flight == 0 && discard == 0)
      $error("%m: replay read response with no read outstanding");
  end
`endif

endmodule
