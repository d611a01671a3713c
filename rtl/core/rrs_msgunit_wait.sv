module rrs_msgunit_wait
  import rrs_pkg::*;
  import rrs_msgunit_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      now_us,
  input  logic [6:0]       wait_limit,

  input  logic             ev_valid,
  output logic             ev_ready,
  input  wait_event_t      ev,
  output logic [3:0]       ev_count,
  output logic             orphan_pending,
  output logic             park_pending,

  output logic             rp_valid,
  input  logic             rp_ready,
  output replay_t          rp,

  output logic             pt_req_valid,
  input  logic             pt_req_ready,
  output cell_t            pt_pkt,
  input  logic             pt_rsp_valid,
  input  pkt_t             pt_rsp_pkt,

  input  qp_t              probe_qp,
  output logic             probe_waiting,
  output logic             probe_listed,
  output logic             probe_orphans,
  output logic             change_valid,
  output qp_t              change_qp,
  output logic             change_waiting,
  output logic             settle_valid,
  output qp_t              settle_qp,
  output logic [31:0]      parked_now
);

  typedef struct packed {
    logic [9:0] orphans;
    cell_t      tail;
    cell_t      head;
  } heads_t;

  // the lists of the qps come first, then one list per pool block
  localparam int LISTS = QPS + BLOCKS;

  typedef logic [8:0] list_t;

  function automatic list_t block_list(input block_t block);
    return list_t'(QPS) + list_t'(block);
  endfunction

  // a packet's link word names the packet after it and, where it is known,
  // the low group bits of that packet's msn
  typedef struct packed {
    logic       known;
    logic [6:0] group;
    cell_t      next;
  } link_t;

  // a is at or past b within 64 groups. the fetched descriptors of a qp
  // span at most 58 groups from its head
  function automatic logic group_ge(input logic [6:0] a, input logic [6:0] b);
    logic [6:0] d;
    d = a - b;
    return !d[6];
  endfunction

  // groups by which low lies below high, DROP_ANY for that many or more
  typedef logic [2:0] drop_t;
  localparam drop_t DROP_ANY = 3'd7;

  function automatic drop_t drop_of(input logic [6:0] high, input logic [6:0] low);
    logic [6:0] d;
    d = high - low;
    if (group_ge(low, high))
      return '0;
    return (d >= 7'(DROP_ANY)) ? DROP_ANY : d[2:0];
  endfunction

  function automatic drop_t drop_max(input drop_t a, input drop_t b);
    return (a > b) ? a : b;
  endfunction

  typedef struct packed {
    logic        marker;
    qp_t         qp;
    logic [6:0]  group;
    logic [15:0] t0;
    logic        counted;
    logic        expire;
    logic        claim;
    logic        block_walked;
  } side_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PARK,
    S_RESOLVE,
    S_WALK_HEAD,
    S_WALK_READ,
    S_WALK_ISSUE,
    S_AGE_HEAD,
    S_AGE_READ,
    S_AGE_ISSUE,
    S_SPLICE_READ,
    S_SPLICE,
    S_SPLICE_LINK,
    S_WALK_END,
    S_WAKE_BLOCK
  } state_t;

  state_t state;

  // event queue

  logic        ev_out_valid, ev_pop;
  wait_event_t ev_head;
  logic [3:0]  ev_fill;
  logic [3:0]  orphan_events, park_events;

  rrs_fifo_sync #(.WIDTH($bits(wait_event_t)), .DEPTH(8)) event_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ev_valid),
    .in_ready  (ev_ready),
    .in_data   (ev),
    .out_valid (ev_out_valid),
    .out_ready (ev_pop),
    .out_data  (ev_head),
    .count     (ev_fill)
  );

  assign ev_count = ev_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_events <= '0;
      park_events   <= '0;
    end else begin
      orphan_events <= orphan_events
                     + 4'(ev_valid && ev_ready && ev.kind == WE_PARK && ev.orphan_new)
                     - 4'(ev_pop && ev_head.kind == WE_PARK && ev_head.orphan_new);
      park_events   <= park_events
                     + 4'(ev_valid && ev_ready && ev.kind == WE_PARK)
                     - 4'(ev_pop && ev_head.kind == WE_PARK);
    end
  end

  assign orphan_pending = (orphan_events != 0);
  assign park_pending   = (park_events != 0);

  // memories

  logic           heads_we, heads_re;
  list_t          heads_waddr, heads_raddr;
  heads_t         heads_wdata, heads_rdata, heads_word;

  logic           links_we, links_re;
  cell_t          links_waddr, links_raddr;
  link_t          links_wdata, links_rdata;

  logic           stamps_we, stamps_re;
  cell_t          stamps_waddr, stamps_raddr;
  logic [16:0]    stamps_wdata, stamps_rdata;

  rrs_sram_1r1w #(.WIDTH($bits(heads_t)), .DEPTH(LISTS)) heads_ram (
    .clk (clk), .we (heads_we), .waddr (heads_waddr), .wdata (heads_wdata),
    .re (heads_re), .raddr (heads_raddr), .rdata (heads_rdata)
  );

  // the rows above the cells hold the wake list in the link memory and the
  // age list in the stamp memory, one row per list
  localparam logic [9:0] LIST_BASE = 10'(CELLS);

  logic           link_port_we, link_port_re, stamp_port_we, stamp_port_re;
  logic [9:0]     link_port_waddr, link_port_raddr, stamp_port_waddr, stamp_port_raddr;
  logic [17:0]    link_port_wdata;
  logic [16:0]    stamp_port_wdata;

  rrs_sram_1r1w #(.WIDTH(18), .DEPTH(CELLS + LISTS)) links_ram (
    .clk (clk), .we (link_port_we), .waddr (link_port_waddr), .wdata (link_port_wdata),
    .re (link_port_re), .raddr (link_port_raddr), .rdata (links_rdata)
  );

  rrs_sram_1r1w #(.WIDTH(17), .DEPTH(CELLS + LISTS)) stamps_ram (
    .clk (clk), .we (stamp_port_we), .waddr (stamp_port_waddr), .wdata (stamp_port_wdata),
    .re (stamp_port_re), .raddr (stamp_port_raddr), .rdata (stamps_rdata)
  );

  // per-list flags in distributed ram, read and written at one list per
  // cycle by the state machine, plus copies at the qps that the engine and
  // the change check read. banks of sixteen words let a reset clear them in
  // sixteen cycles
  typedef struct packed {
    logic waiting;
    logic orphans;
  } list_state_t;

  // limit holds the highest group after a fill that woke the qp while it
  // was listed or walked. top is the highest group parked since the list was
  // last empty, and no packet lies more than drop groups below one ahead of
  // it. a drop of DROP_ANY stands for any, and its next wake walks the
  // whole list
  typedef struct packed {
    logic [6:0] top;
    drop_t      drop;
    logic [6:0] limit;
    logic floor_pending;
    logic wake_listed;
    logic aging;
    logic init;
  } list_marks_t;

  localparam int STATE_BANKS = (LISTS + 31) / 32;
  localparam int MARK_BANKS  = (LISTS + 15) / 16;

  logic        clearing;
  logic [3:0]  clear_row;
  list_t       flag_list;
  qp_t         aux_qp;
  logic        flag_we;
  list_state_t state_now, state_new, state_probe;
  logic        aux_waiting;
  list_marks_t marks_now, marks_new;
  logic [3:0]  state_banks [STATE_BANKS];
  logic [3:0]  probe_banks [8];
  logic [1:0]  aux_banks [8];
  logic [3:0]  state_pair, probe_pair, state_write;
  logic [1:0]  aux_pair;
  list_marks_t marks_banks [MARK_BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 4'd1;
      if (clear_row == 4'd15)
        clearing <= 1'b0;
    end
  end

  // the two-bit states of list and list ^ 16 share a word, so a write keeps
  // the other half as read on the flag port
  for (genvar b = 0; b < STATE_BANKS; b++) begin : g_states
    logic [3:0] state_words [16];

    always_ff @(posedge clk) begin
      if (clearing)
        state_words[clear_row] <= '0;
      else if (flag_we && flag_list[8:5] == 4'(b))
        state_words[flag_list[3:0]] <= state_write;
    end

    assign state_banks[b] = state_words[flag_list[3:0]];
    if (b < 8) begin : g_qp_reads
      assign probe_banks[b] = state_words[probe_qp[3:0]];
      assign aux_banks[b]   = {state_words[aux_qp[3:0]][3], state_words[aux_qp[3:0]][1]};
    end
  end

  for (genvar b = 0; b < MARK_BANKS; b++) begin : g_flags
    logic [$bits(list_marks_t)-1:0] marks_words [16];

    always_ff @(posedge clk) begin
      if (clearing)
        marks_words[clear_row] <= '0;
      else if (flag_we && flag_list[8:4] == 5'(b))
        marks_words[flag_list[3:0]] <= marks_new;
    end

    assign marks_banks[b] = list_marks_t'(marks_words[flag_list[3:0]]);
  end

  assign marks_now     = marks_banks[flag_list[8:4]];
  assign state_pair    = state_banks[flag_list[8:5]];
  assign probe_pair    = probe_banks[probe_qp[7:5]];
  assign aux_pair      = aux_banks[aux_qp[7:5]];
  assign state_now     = list_state_t'(flag_list[4] ? state_pair[3:2] : state_pair[1:0]);
  assign state_probe   = list_state_t'(probe_qp[4] ? probe_pair[3:2] : probe_pair[1:0]);
  assign aux_waiting   = aux_qp[4] ? aux_pair[1] : aux_pair[0];
  assign state_write   = flag_list[4] ? {state_new, state_pair[1:0]} : {state_pair[3:2], state_new};
  assign probe_orphans = state_probe.orphans;

  // a list word that was never written reads as an empty list. every state
  // that uses the word has its qp on the flag port
  assign heads_word = marks_now.init ? heads_rdata : '0;

  // side queue pairs each packet-table read with its stamp

  logic  side_in_valid, side_in_ready, side_out_valid, side_pop;
  side_t side_in, side_head;
  logic [2:0] side_count;

  rrs_fifo_sync #(.WIDTH($bits(side_t)), .DEPTH(4)) side_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (side_in_valid),
    .in_ready  (side_in_ready),
    .in_data   (side_in),
    .out_valid (side_out_valid),
    .out_ready (side_pop),
    .out_data  (side_head),
    .count     (side_count)
  );

  // the queue keeps the qp only in the packet fields, where a marker puts
  // its own and the first limit of its walk as the group of its msn. a
  // floor marker never reads the rest of its packet
  typedef struct packed {
    logic        marker;
    pkt_t        pkt;
    logic [15:0] t0;
    logic        counted;
    logic        expire;
    logic        claim;
    logic        block_walked;
  } queued_t;

  logic    rq_in_valid, rq_in_ready;
  queued_t rq_in, rq_out;
  logic [3:0] rq_count;

  rrs_fifo_sync #(.WIDTH($bits(queued_t)), .DEPTH(8)) replay_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rq_in_valid),
    .in_ready  (rq_in_ready),
    .in_data   (rq_in),
    .out_valid (rp_valid),
    .out_ready (rp_ready),
    .out_data  (rq_out),
    .count     (rq_count)
  );

  always_comb begin
    rp         = '0;
    rp.marker  = rq_out.marker;
    rp.qp      = rq_out.pkt.qp;
    rp.msn     = rq_out.pkt.msn;
    rp.pkt     = rq_out.pkt;
    rp.t0      = rq_out.t0;
    rp.counted = rq_out.counted;
    rp.expire  = rq_out.expire;
    rp.claim   = rq_out.claim;
    rp.block_walked = rq_out.block_walked;
  end

  // a marker passes once every read before it has been answered
  always_comb begin
    rq_in_valid   = 1'b0;
    side_pop      = 1'b0;
    rq_in.marker  = side_out_valid && side_head.marker;
    rq_in.pkt     = pt_rsp_pkt;
    rq_in.t0      = side_head.t0;
    rq_in.counted = side_head.counted;
    rq_in.expire  = side_head.expire;
    rq_in.claim   = side_head.claim;
    rq_in.block_walked = side_head.block_walked;
    if (rq_in.marker) begin
      rq_in_valid   = 1'b1;
      rq_in.pkt.qp  = side_head.qp;
      rq_in.pkt.msn = {6'd0, side_head.group, 3'd0};
      side_pop      = rq_in_ready;
    end else if (pt_rsp_valid) begin
      rq_in_valid   = 1'b1;
      side_pop      = 1'b1;
    end
  end

  // room for every read in flight, so a response is never refused
  logic read_room;
  assign read_room = (4'(side_count) + rq_count) <= 4'd6 && side_in_ready;

  // walk and age bookkeeping
  // qps whose lists are to be walked, and waiting qps in the order that
  // aging visits them. a qp is on the wake list at most once, and a floor
  // request only marks its walk as a floor walk. the request is therefore
  // taken at once and never holds up the parks of the walk in progress
  logic       wake_push, wake_valid, wake_pop, age_push, age_valid, age_pop;
  list_t      wake_head, age_head;
  logic       wake_refill, age_refill;
  logic [1:0][8:0] list_write_index, list_read_index, list_read_next, list_write_next;

  function automatic logic [8:0] ring_next(input logic [8:0] index);
    return (index == 9'(LISTS - 1)) ? '0 : index + 9'd1;
  endfunction

  // a pop reads the entry behind the head, which arrives in the next cycle
  // and is then kept. a push into an empty list, or onto a last entry that
  // leaves, goes to the head directly
  for (genvar list = 0; list < 2; list++) begin : g_list
    logic       push, pop, refill, from_ram;
    list_t      rdata, held;
    logic [8:0] count;

    assign push   = list == 0 ? wake_push : age_push;
    assign pop    = list == 0 ? wake_pop : age_pop;
    assign rdata  = list == 0 ? links_rdata[8:0] : stamps_rdata[8:0];
    assign refill = pop && count > 9'd1;
    assign list_read_next[list]  = ring_next(list_read_index[list]);
    assign list_write_next[list] = ring_next(list_write_index[list]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count                  <= '0;
        list_write_index[list] <= '0;
        list_read_index[list]  <= '0;
        from_ram               <= 1'b0;
        held                   <= '0;
      end else begin
        count <= count + 9'(push) - 9'(pop);
        if (push)
          list_write_index[list] <= list_write_next[list];
        if (pop)
          list_read_index[list] <= list_read_next[list];
        from_ram <= refill;
        if (push && (count == 9'd0 || (count == 9'd1 && pop)))
          held <= flag_list;
        else if (from_ram)
          held <= rdata;
      end
    end

    if (list == 0) begin : g_wake
      assign wake_valid  = count != 0;
      assign wake_refill = refill;
      assign wake_head   = from_ram ? rdata : held;
    end else begin : g_age
      assign age_valid  = count != 0;
      assign age_refill = refill;
      assign age_head   = from_ram ? rdata : held;
    end
  end

  // the states that use a list never use the packet words of its memory
  assign link_port_we     = links_we || wake_push;
  assign link_port_waddr  = wake_push ? LIST_BASE + 10'(list_write_index[0]) : links_waddr;
  assign link_port_wdata  = wake_push ? 18'(flag_list) : links_wdata;
  assign link_port_re     = links_re || wake_refill;
  assign link_port_raddr  = wake_refill ? LIST_BASE + 10'(list_read_next[0]) : links_raddr;
  assign stamp_port_we    = stamps_we || age_push;
  assign stamp_port_waddr = age_push ? LIST_BASE + 10'(list_write_index[1]) : stamps_waddr;
  assign stamp_port_wdata = age_push ? 17'(flag_list) : stamps_wdata;
  assign stamp_port_re    = stamps_re || age_refill;
  assign stamp_port_raddr = age_refill ? LIST_BASE + 10'(list_read_next[1]) : stamps_raddr;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n && ((links_we && wake_push) || (links_re && wake_refill)
                  || (stamps_we && age_push) || (stamps_re && age_refill)))
      $error("%m: a list access meets a packet access of its memory");
`endif

  qp_t        walk_qp;
  list_t      walk_list;
  logic       walk_marker, walk_block;
  cell_t      walk_ptr, walk_tail;
  logic [6:0] walk_group, walk_limit, walk_first_limit;
  logic       walk_known, walk_limited, walk_again, walk_whole;
  drop_t      walk_drop;
  logic [1:0] walk_turn;
  list_t      age_list;
  logic [3:0] age_pops;
  heads_t     held;
  link_t      held_next;
  logic [16:0] held_stamp;
  logic       aged;
  logic [15:0] age;
  logic       marker_due;
  logic       walk_active;

  logic [9:0] orphans_after;

  // a walk takes the whole list of its qp and sends its packets back one by
  // one, while new packets of the qp park meanwhile. a packet of the walk
  // that parks again is put after the ones that came back before it and
  // ahead of the new ones, so that the list stays in order of arrival and
  // its head is its oldest packet, which is all that ageing looks at. this
  // holds for the qp of the latest walk. an expired packet that parks
  // again goes to the tail, so that ageing moves on past it
  list_t      insert_list;
  logic       insert_on, insert_valid, fresh_valid;
  cell_t      insert_tail, fresh_head;
  logic [6:0] fresh_group;
  logic       fresh_known;
  logic       park_back, park_after;

  // a walk links the packets at or past its limit that it passes into a
  // chain, which goes back ahead of the rest of the walk. the packets of a
  // walk that park again go ahead of that chain and of the fresh packets, so
  // their groups are checked against the highest of them and against the
  // first packet put back
  logic       kept_valid;
  cell_t      kept_head, kept_tail;
  logic [6:0] kept_group, kept_top;
  drop_t      kept_drop;
  logic       back_valid, follow_valid;
  logic [6:0] back_top, follow_group;
  logic       park_fresh;

  // a wake walk hands back the packets of the groups below its limit. it
  // stops at the first packet at or past the limit plus the drop of its
  // list, since none behind that one can lie below the limit, and puts the
  // rest back as one piece. the packets that it passes at or past the limit
  // are linked up again in their order without a replay. the group of a list
  // head is not kept, so a walk always hands back its first packet. a wake
  // of the qp being walked raises the limit, and the qp goes to the back of
  // the wake list as soon as the walk ends, so that a packet whose fill came
  // just after the walk passed it waits for one short walk of each other qp
  // at most
  logic       walking_event, walk_stop, walk_reached, walk_keep;
  logic [6:0] limit_new, walk_end_group;

  // the list that an event names. a wake of both lists takes its qp list
  // first and its block list in the cycle after
  list_t ev_list;

  always_comb
    case (ev_head.kind)
      WE_PARK: ev_list = ev_head.on_block ? block_list(ev_head.block) : list_t'(ev_head.qp);
      WE_WAKE: ev_list = (state == S_WAKE_BLOCK || !ev_head.qp_wake) ? block_list(ev_head.block)
                                                                    : list_t'(ev_head.qp);
      default: ev_list = list_t'(ev_head.qp);
    endcase

  assign walking_event  = walk_active && ev_list == walk_list;
  assign walk_end_group = walk_limit + 7'(walk_drop);
  assign walk_reached   = walk_limited && walk_known && group_ge(walk_group, walk_limit);
  assign walk_stop      = walk_limited && !walk_whole && walk_known && group_ge(walk_group, walk_end_group);

  // the next step follows at once while nothing else waits for the state
  // machine, which takes two cycles a packet instead of three
  logic walk_on;

  assign walk_on = !ev_valid && !ev_out_valid && !marker_due && walk_turn != 2'd3
                && !(walk_limited && !walk_whole && links_rdata.known
                     && group_ge(links_rdata.group, walk_end_group));

  // a qp waits while its own list or the list of one of its blocks holds
  // packets, and the packets of a walk that has not ended still wait. a
  // fill wakes the qp list only while that list is waiting. each qp counts
  // its block lists that hold packets, in distributed ram with a copy for
  // the probe, and a block list keeps its qp in the orphan count of its
  // list word, which a block list has no use for
  qp_t         list_qp;
  logic [5:0]  blocks_now, blocks_probe, blocks_new;
  logic        blocks_we;
  logic [5:0]  blocks_banks [16];
  logic [5:0]  blocks_probe_banks [16];

  for (genvar b = 0; b < 16; b++) begin : g_blocks
    logic [5:0] count_words [16];

    always_ff @(posedge clk) begin
      if (clearing)
        count_words[clear_row] <= '0;
      else if (blocks_we && list_qp[7:4] == 4'(b))
        count_words[list_qp[3:0]] <= blocks_new;
    end

    assign blocks_banks[b]       = count_words[list_qp[3:0]];
    assign blocks_probe_banks[b] = count_words[probe_qp[3:0]];
  end

  assign blocks_now   = blocks_banks[list_qp[7:4]];
  assign blocks_probe = blocks_probe_banks[probe_qp[7:4]];

  assign probe_listed  = state_probe.waiting || (walk_active && !walk_block && probe_qp == walk_qp);
  assign probe_waiting = state_probe.waiting || (walk_active && probe_qp == walk_qp) || blocks_probe != '0;

  function automatic logic [6:0] group_max(input logic [6:0] a, input logic [6:0] b);
    return group_ge(b, a) ? b : a;
  endfunction

  always_comb
    limit_new = (marks_now.wake_listed || walking_event) ? group_max(marks_now.limit, ev_head.group)
                                                          : ev_head.group;

  assign park_back  = ev_head.walked && insert_on && ev_list == insert_list;
  assign park_after = park_back && insert_valid;

  // order checks of a park
  drop_t      park_drop, back_drop;

  assign park_fresh = !park_back && !state_now.waiting && !(insert_on && ev_list == insert_list);
  assign park_drop  = drop_of(marks_now.top, ev_head.group);
  assign back_drop  = drop_max(back_valid ? drop_of(back_top, ev_head.group) : '0,
                               follow_valid ? drop_of(ev_head.group, follow_group) : '0);

  // a walk starts only once every packet of the one before has come back,
  // which takes the three cycles from a replay's issue to its event
  logic [1:0] replay_issued;
  logic       drained;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      replay_issued <= '0;
    else
      replay_issued <= {replay_issued[0], rp_valid && rp_ready};

  assign drained = side_count == '0 && rq_count == '0 && replay_issued == '0;

  // every parked packet holds a cell of its own, so the count fits the cells
  logic [$clog2(CELLS+1)-1:0] parked;

  assign parked_now = 32'(parked);

  always_comb begin
    orphans_after = heads_word.orphans + 10'(ev_head.orphan_new);
    if (ev_head.orphan_done && orphans_after != 0)
      orphans_after = orphans_after - 10'd1;
  end

  // the qp whose flags the state machine reads and writes this cycle. while
  // a walk runs, its steps take turns with age visits, so that a long walk
  // does not hold up the packets that reach their limit meanwhile
  logic idle_free, walk_start, age_visit, age_stale;
  logic       age_turn, age_free, walk_step;

  always_comb begin
    flag_list = ev_list;
    case (state)
      S_IDLE:
        if (!marker_due && !ev_out_valid)
          flag_list = (!walk_active && wake_valid) ? wake_head : age_head;
      S_WALK_HEAD, S_SPLICE_READ, S_SPLICE, S_WALK_END:
        flag_list = walk_list;
      S_AGE_HEAD, S_AGE_ISSUE:
        flag_list = age_list;
      default: ;
    endcase
    idle_free  = state == S_IDLE && !marker_due && !ev_out_valid;
    walk_start = idle_free && !walk_active && drained && wake_valid;
    age_turn   = walk_active ? walk_turn == 2'd3 : !wake_valid;
    age_free   = idle_free && age_turn && age_valid && read_room;
    age_visit  = age_free && state_now.waiting;
    age_stale  = age_free && !state_now.waiting;
    walk_step  = idle_free && walk_active && !age_free;
  end

  // the qp of the list on the flag port, and whether another list of that
  // qp holds packets, in which case a change of this one leaves the qp
  // waiting and is not reported. a block list gains packets at a park or a
  // splice and gives them up when a walk takes it or ageing empties it
  logic        flag_block, wake_take, change_hold, list_gains, list_empties;

  assign flag_block = flag_list >= list_t'(QPS);
  always_comb
    case (state)
      S_PARK:      list_qp = ev_head.qp;
      S_AGE_ISSUE: list_qp = flag_block ? held.orphans[7:0] : flag_list[7:0];
      default:     list_qp = flag_block ? heads_word.orphans[7:0] : flag_list[7:0];
    endcase
  assign aux_qp = list_qp;

  assign list_gains   = (state == S_PARK || state == S_SPLICE) && !state_now.waiting;
  assign list_empties = (state == S_WALK_HEAD && state_now.waiting)
                     || (state == S_AGE_ISSUE && aged && read_room && pt_req_ready && held.head == held.tail);
  assign blocks_we    = flag_block && (list_gains || list_empties);
  assign blocks_new   = list_gains ? blocks_now + 6'd1 : blocks_now - 6'd1;
  assign change_hold  = flag_block ? (aux_waiting || blocks_now > (list_empties ? 6'd1 : 6'd0))
                                   : blocks_now != '0;

  // a wake or floor request at the head of the event queue, and the block
  // half of a wake that names both lists
  assign wake_take = (state == S_IDLE && !marker_due && ev_out_valid
                      && (ev_head.kind == WE_WAKE || ev_head.kind == WE_FLOOR))
                  || state == S_WAKE_BLOCK;

  always_comb begin
    state_new = state_now;
    marks_new = marks_now;
    flag_we   = 1'b0;
    wake_push = 1'b0;
    wake_pop  = 1'b0;
    age_push  = 1'b0;
    age_pop   = 1'b0;
    if (wake_take) begin
      flag_we = 1'b1;
      marks_new.wake_listed = !walking_event;
      marks_new.limit       = limit_new;
      if (ev_head.kind == WE_FLOOR)
        marks_new.floor_pending = 1'b1;
      wake_push = !marks_now.wake_listed && !walking_event;
    end

    case (state)
      S_IDLE: begin
        if (walk_start) begin
          flag_we = 1'b1;
          marks_new.floor_pending = 1'b0;
          marks_new.wake_listed   = 1'b0;
          wake_pop = 1'b1;
        end else if (age_stale) begin
          flag_we = 1'b1;
          marks_new.aging = 1'b0;
          age_pop = 1'b1;
        end
      end

      S_PARK: begin
        flag_we = 1'b1;
        state_new.waiting = 1'b1;
        state_new.orphans = !flag_block && orphans_after != 0;
        marks_new.init    = 1'b1;
        marks_new.aging   = 1'b1;
        age_push = !marks_now.aging;
        if (park_fresh) begin
          marks_new.top  = ev_head.group;
          marks_new.drop = '0;
        end else begin
          marks_new.top  = group_max(marks_now.top, ev_head.group);
          marks_new.drop = drop_max(marks_now.drop, park_back ? back_drop : park_drop);
        end
      end

      S_RESOLVE: begin
        flag_we = 1'b1;
        state_new.orphans = heads_word.orphans > 10'd1;
        marks_new.init    = 1'b1;
      end

      // a whole walk or a floor walk takes the disorder of the list with it
      S_WALK_HEAD: begin
        flag_we = 1'b1;
        state_new.waiting = 1'b0;
        if (walk_whole || !walk_limited)
          marks_new.drop = '0;
      end

      S_SPLICE: begin
        flag_we = 1'b1;
        state_new.waiting = 1'b1;
        marks_new.init    = 1'b1;
        marks_new.aging   = 1'b1;
        age_push = !marks_now.aging;
        marks_new.drop = drop_max(marks_now.drop,
                                  drop_max(kept_drop, back_valid ? drop_of(back_top, walk_group) : '0));
      end

      S_WALK_END: begin
        if (walk_again) begin
          flag_we = 1'b1;
          marks_new.wake_listed = 1'b1;
          wake_push = !marks_now.wake_listed;
        end
      end

      // a visit that ends sends its qp to the back of the list, or out of
      // it once the list of packets is empty
      S_AGE_ISSUE: begin
        if (!aged) begin
          age_pop  = 1'b1;
          age_push = 1'b1;
        end else if (read_room && pt_req_ready) begin
          flag_we = 1'b1;
          marks_new.init = 1'b1;
          if (held.head == held.tail) begin
            state_new.waiting = 1'b0;
            marks_new.aging   = 1'b0;
            age_pop = 1'b1;
          end else if (age_pops == 4'd7) begin
            // a few pops per visit, then the other lists get their turn
            age_pop  = 1'b1;
            age_push = 1'b1;
          end
        end
      end

      default: ;
    endcase
  end

  assign age  = now_us - held_stamp[15:0];
  assign aged = age >= {9'd0, wait_limit};

  // a walk marks the packets that are past their limit as well, so that
  // the engine discards them like the ones that ageing hands back. those
  // and every packet of a floor walk may take a pool entry for a record
  logic [15:0] walk_age;
  logic        walk_aged;

  assign walk_age  = now_us - stamps_rdata[15:0];
  assign walk_aged = walk_age >= {9'd0, wait_limit};
  assign walk_keep = walk_reached && !walk_aged;

  always_comb begin
    ev_pop        = 1'b0;
    heads_re      = 1'b0;
    heads_we      = 1'b0;
    heads_wdata   = '0;
    links_re      = 1'b0;
    links_we      = 1'b0;
    stamps_re     = 1'b0;
    stamps_we     = 1'b0;

    // every state that reads or writes a list word has its qp on the flag
    // port, and a packet word is named by the walk or by the list head
    heads_raddr   = flag_list;
    heads_waddr   = flag_list;
    links_raddr   = (state == S_AGE_HEAD) ? heads_word.head : walk_ptr;
    links_waddr   = heads_word.tail;
    links_wdata   = '{known: 1'b1, group: ev_head.group, next: ev_head.pkt};
    stamps_raddr  = links_raddr;
    stamps_waddr  = ev_head.pkt;
    stamps_wdata  = {ev_head.counted, ev_head.t0};
    pt_req_valid  = 1'b0;
    pt_pkt        = '0;
    side_in_valid = 1'b0;
    side_in.marker  = state == S_IDLE;
    side_in.qp      = walk_qp;
    side_in.group   = walk_first_limit;
    side_in.t0      = (state == S_AGE_ISSUE) ? held_stamp[15:0] : stamps_rdata[15:0];
    side_in.counted = (state == S_AGE_ISSUE) ? held_stamp[16] : stamps_rdata[16];
    side_in.expire  = (state == S_AGE_ISSUE) || (state == S_WALK_ISSUE && walk_aged);
    side_in.claim   = side_in.expire || (state == S_WALK_ISSUE && walk_marker);
    side_in.block_walked = state == S_WALK_ISSUE && walk_block;

    case (state)
      S_IDLE: begin
        if (marker_due) begin
          side_in_valid  = 1'b1;
        end else if (ev_out_valid) begin
          case (ev_head.kind)
            WE_PARK: begin
              stamps_we    = 1'b1;
              heads_re     = 1'b1;
              if (park_after && fresh_valid) begin
                links_we    = 1'b1;
                links_waddr = ev_head.pkt;
                links_wdata = '{known: fresh_known, group: fresh_group, next: fresh_head};
              end
            end
            WE_RESOLVED: begin
              heads_re    = 1'b1;
            end
            default:
              ev_pop = !(ev_head.kind == WE_WAKE && ev_head.qp_wake && ev_head.on_block);
          endcase
        end else if (walk_step) begin
          // the chain goes back ahead of the packet where the walk stops
          if (walk_stop && kept_valid) begin
            links_we    = 1'b1;
            links_waddr = kept_tail;
            links_wdata = '{known: 1'b1, group: walk_group, next: walk_ptr};
          end
        end else if (walk_start) begin
          heads_re    = 1'b1;
        end else if (age_visit) begin
          heads_re    = 1'b1;
        end
      end

      S_PARK: begin
        ev_pop      = 1'b1;
        heads_we    = 1'b1;
        heads_wdata.orphans = flag_block ? 10'(ev_head.qp) : orphans_after;
        heads_wdata.tail    = ev_head.pkt;
        heads_wdata.head    = state_now.waiting ? heads_word.head : ev_head.pkt;
        if (state_now.waiting)
          links_we = 1'b1;
        if (park_after) begin
          links_waddr = insert_tail;
          if (fresh_valid)
            heads_wdata.tail = heads_word.tail;
        end else if (park_back && state_now.waiting) begin
          heads_wdata.head = ev_head.pkt;
          heads_wdata.tail = heads_word.tail;
          links_waddr = ev_head.pkt;
          links_wdata = '{known: 1'b0, group: '0, next: heads_word.head};
        end
      end

      S_WAKE_BLOCK: begin
        ev_pop = 1'b1;
      end

      S_RESOLVE: begin
        ev_pop      = 1'b1;
        heads_we    = 1'b1;
        heads_wdata = heads_word;
        if (heads_word.orphans != 0)
          heads_wdata.orphans = heads_word.orphans - 10'd1;
      end

      S_WALK_READ: begin
        links_re     = 1'b1;
        stamps_re    = 1'b1;
      end

      S_WALK_ISSUE: begin
        if (walk_keep) begin
          links_we    = kept_valid;
          links_waddr = kept_tail;
          links_wdata = '{known: 1'b1, group: walk_group, next: walk_ptr};
        end else if (read_room) begin
          pt_req_valid  = 1'b1;
          pt_pkt        = walk_ptr;
          side_in_valid = pt_req_ready;
        end
      end

      S_AGE_HEAD: begin
        links_re     = 1'b1;
        stamps_re    = 1'b1;
      end

      S_AGE_ISSUE: begin
        if (aged && read_room) begin
          pt_req_valid  = 1'b1;
          pt_pkt        = held.head;
          side_in_valid = pt_req_ready;
          if (pt_req_ready) begin
            heads_we    = 1'b1;
            heads_wdata = held;
            heads_wdata.head = held_next.next;
          end
        end
      end

      S_SPLICE_READ: begin
        heads_re = 1'b1;
      end

      // the rest of the walk goes back ahead of the packets that parked
      // since the walk began, and behind those of the walk that parked again
      S_SPLICE: begin
        heads_we    = 1'b1;
        heads_wdata = heads_word;
        if (!state_now.waiting) begin
          heads_wdata.head = walk_ptr;
          heads_wdata.tail = walk_tail;
        end else if (insert_valid) begin
          links_we    = 1'b1;
          links_waddr = insert_tail;
          links_wdata = '{known: walk_known, group: walk_group, next: walk_ptr};
          if (!fresh_valid)
            heads_wdata.tail = walk_tail;
        end else begin
          heads_wdata.head = walk_ptr;
          links_we    = 1'b1;
          links_waddr = walk_tail;
          links_wdata = '{known: 1'b0, group: '0, next: heads_word.head};
        end
      end

      S_SPLICE_LINK: begin
        links_we    = 1'b1;
        links_waddr = walk_tail;
        links_wdata = '{known: fresh_known, group: fresh_group, next: fresh_head};
      end

      default: ;
    endcase

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      walk_qp       <= '0;
      walk_list     <= '0;
      walk_block    <= 1'b0;
      walk_marker   <= 1'b0;
      walk_ptr      <= '0;
      walk_tail     <= '0;
      age_list      <= '0;
      age_pops      <= '0;
      held          <= '0;
      held_next     <= '0;
      held_stamp    <= '0;
      marker_due    <= 1'b0;
      walk_active   <= 1'b0;
      walk_turn     <= '0;
      insert_list   <= '0;
      insert_on     <= 1'b0;
      insert_valid  <= 1'b0;
      fresh_valid   <= 1'b0;
      insert_tail   <= '0;
      fresh_head    <= '0;
      fresh_group   <= '0;
      fresh_known   <= 1'b0;
      walk_group    <= '0;
      walk_known    <= 1'b0;
      walk_limit    <= '0;
      walk_first_limit <= '0;
      walk_limited  <= 1'b0;
      walk_again    <= 1'b0;
      walk_whole    <= 1'b0;
      walk_drop     <= '0;
      kept_valid    <= 1'b0;
      kept_head     <= '0;
      kept_tail     <= '0;
      kept_group    <= '0;
      kept_top      <= '0;
      kept_drop     <= '0;
      back_valid    <= 1'b0;
      back_top      <= '0;
      follow_valid  <= 1'b0;
      follow_group  <= '0;
      change_valid  <= 1'b0;
      change_qp     <= '0;
      change_waiting <= 1'b0;
      settle_valid  <= 1'b0;
      settle_qp     <= '0;
      parked        <= '0;
    end else begin
      change_valid <= 1'b0;
      settle_valid <= 1'b0;

      // the last orphan of a qp has left, so a head that waited for it can
      // look for lost messages again
      if ((state == S_PARK && !flag_block && heads_word.orphans != 0 && orphans_after == 0)
          || (state == S_RESOLVE && heads_word.orphans == 10'd1)) begin
        settle_valid <= 1'b1;
        settle_qp    <= ev_head.qp;
      end

      if (wake_take && walking_event) begin
        walk_again <= 1'b1;
        if (ev_head.kind == WE_WAKE)
          walk_limit <= group_max(walk_limit, ev_head.group);
      end

      case (state)
        S_IDLE: begin
          if (marker_due) begin
            if (side_in_ready)
              marker_due <= 1'b0;
          end else if (ev_out_valid) begin
            case (ev_head.kind)
              WE_PARK:     state <= S_PARK;
              WE_RESOLVED: state <= S_RESOLVE;
              default:
                if (ev_head.kind == WE_WAKE && ev_head.qp_wake && ev_head.on_block)
                  state <= S_WAKE_BLOCK;
            endcase
          end else if (walk_step) begin
            walk_turn <= walk_turn + 2'd1;
            if (walk_stop) begin
              if (kept_valid) begin
                walk_ptr   <= kept_head;
                walk_group <= kept_group;
              end
              state <= S_SPLICE_READ;
            end else if ((read_room && pt_req_ready) || walk_reached) begin
              state <= S_WALK_READ;
            end
          end else if (walk_start) begin
            // a block list is handed back whole. a floor walk is limited
            // like a wake, to the group after the head, and closed by its
            // marker
            walk_qp       <= list_qp;
            walk_list     <= flag_list;
            walk_block    <= flag_block;
            walk_marker   <= marks_now.floor_pending && !flag_block;
            walk_limited  <= !flag_block;
            walk_limit    <= marks_now.limit;
            walk_first_limit <= marks_now.limit;
            walk_whole    <= marks_now.drop == DROP_ANY && !flag_block;
            walk_drop     <= marks_now.drop;
            walk_again    <= 1'b0;
            state         <= S_WALK_HEAD;
          end else if (age_visit) begin
            walk_turn <= '0;
            age_list <= flag_list;
            if (flag_list != age_list)
              age_pops <= '0;
            state  <= S_AGE_HEAD;
          end
        end

        S_PARK: begin
          parked <= parked + 1'b1;
          if (park_back) begin
            back_valid   <= 1'b1;
            back_top     <= back_valid ? group_max(back_top, ev_head.group) : ev_head.group;
            insert_valid <= 1'b1;
            insert_tail  <= ev_head.pkt;
            if (!insert_valid) begin
              fresh_valid <= state_now.waiting;
              fresh_head  <= heads_word.head;
              fresh_known <= 1'b0;
            end
          end else if (insert_on && ev_list == insert_list && insert_valid && !fresh_valid) begin
            fresh_valid <= 1'b1;
            fresh_head  <= ev_head.pkt;
            fresh_known <= 1'b1;
            fresh_group <= ev_head.group;
          end
          if (!state_now.waiting && !change_hold) begin
            change_valid   <= 1'b1;
            change_qp      <= ev_head.qp;
            change_waiting <= 1'b1;
          end
          state <= S_IDLE;
        end

        S_RESOLVE:
          state <= S_IDLE;

        S_WALK_HEAD: begin
          if (state_now.waiting) begin
            walk_ptr   <= heads_word.head;
            walk_known <= 1'b0;
            walk_tail  <= heads_word.tail;
            walk_qp    <= list_qp;
            change_valid   <= !change_hold;
            change_qp      <= list_qp;
            change_waiting <= 1'b0;
            walk_active    <= 1'b1;
            insert_on      <= 1'b1;
            insert_list    <= walk_list;
            insert_valid   <= 1'b0;
            fresh_valid    <= 1'b0;
            kept_valid     <= 1'b0;
            back_valid     <= 1'b0;
            follow_valid   <= 1'b0;
            state <= S_IDLE;
          end else begin
            // an empty list still answers a floor walk with its marker
            marker_due <= walk_marker;
            state <= S_IDLE;
          end
        end

        S_WALK_READ:
          state <= S_WALK_ISSUE;

        S_WALK_ISSUE: begin
          // one packet per visit, so events are never held up behind a walk
          if (walk_keep || (read_room && pt_req_ready)) begin
            if (walk_keep) begin
              kept_valid <= 1'b1;
              kept_tail  <= walk_ptr;
              kept_top   <= kept_valid ? group_max(kept_top, walk_group) : walk_group;
              if (!kept_valid) begin
                kept_head  <= walk_ptr;
                kept_group <= walk_group;
                kept_drop  <= '0;
              end else begin
                kept_drop  <= drop_max(kept_drop, drop_of(kept_top, walk_group));
              end
            end else begin
              parked <= parked - 1'b1;
            end
            if (walk_ptr == walk_tail && (walk_keep || kept_valid)) begin
              // the kept chain goes back as the rest of the walk
              if (kept_valid) begin
                walk_ptr   <= kept_head;
                walk_group <= kept_group;
              end
              walk_known <= 1'b1;
              if (!walk_keep)
                walk_tail <= kept_tail;
              state <= S_SPLICE_READ;
            end else if (walk_ptr == walk_tail) begin
              marker_due  <= walk_marker;
              walk_active <= 1'b0;
              state <= S_WALK_END;
            end else begin
              walk_ptr   <= links_rdata.next;
              walk_known <= links_rdata.known;
              walk_group <= links_rdata.group;
              if (walk_on) begin
                walk_turn <= walk_turn + 2'd1;
                state <= S_WALK_READ;
              end else begin
                state <= S_IDLE;
              end
            end
          end else begin
            state <= S_IDLE;
          end
        end

        S_WALK_END, S_WAKE_BLOCK:
          state <= S_IDLE;

        S_SPLICE_READ:
          state <= S_SPLICE;

        // the rest of the walk counts as parked since the walk began, so the
        // packets of the walk that park again go ahead of it
        S_SPLICE: begin
          walk_active  <= 1'b0;
          follow_valid <= 1'b1;
          follow_group <= walk_group;
          marker_due   <= walk_marker;
          if (!state_now.waiting) begin
            insert_valid   <= 1'b0;
            change_valid   <= !change_hold;
            change_qp      <= walk_qp;
            change_waiting <= 1'b1;
          end
          if (state_now.waiting && insert_valid && fresh_valid) begin
            state <= S_SPLICE_LINK;
          end else begin
            fresh_valid <= 1'b1;
            fresh_head  <= walk_ptr;
            fresh_known <= walk_known;
            fresh_group <= walk_group;
            state <= S_WALK_END;
          end
        end

        S_SPLICE_LINK: begin
          fresh_head  <= walk_ptr;
          fresh_known <= walk_known;
          fresh_group <= walk_group;
          state <= S_WALK_END;
        end

        S_AGE_HEAD: begin
          held  <= heads_word;
          state <= S_AGE_READ;
        end

        S_AGE_READ: begin
          held_next  <= links_rdata;
          held_stamp <= stamps_rdata;
          state      <= S_AGE_ISSUE;
        end

        S_AGE_ISSUE: begin
          if (!aged) begin
            state <= S_IDLE;
          end else if (!(read_room && pt_req_ready)) begin
            state <= S_IDLE;
          end else begin
            parked <= parked - 1'b1;
            age_pops   <= age_pops + 4'd1;
            if (age_list == insert_list && held.head == insert_tail)
              insert_valid <= 1'b0;
            if (held.head == held.tail) begin
              change_valid    <= !change_hold;
              change_qp       <= list_qp;
              change_waiting  <= 1'b0;
            end
            state <= S_IDLE;
          end
        end

        default:
          state <= S_IDLE;
      endcase

    end
  end

endmodule
