module rrs_xcache_nodes
  import rrs_pkg::*;
  import rrs_xcache_pkg::*;
#(
  parameter int SCAN_LIMIT = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [RECORD_STAMP_BITS-1:0] now,
  input  logic [6:0]            wait_limit,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  cmd_t                  cmd,

  output logic                  unlink_valid,
  input  logic                  unlink_take,
  output unlink_t               unlink,

  output logic                  pj_valid,
  input  logic                  pj_ready,
  output logic [9:0]            pj_pkt,
  output logic [10:0]           pj_mid,
  output logic [10:0]           pj_len,
  output logic [26:0]           pj_pa0,
  output logic [10:0]           pj_len0,
  output logic [26:0]           pj_pa1,

  output logic                  oc_valid,
  input  logic                  oc_ready,
  output logic [10:0]           oc_mid,
  output logic [2:0]            oc_code,

  output logic                  free_valid,
  input  logic                  free_ready,
  output logic [9:0]            free_pkt,

  // translation responses, always taken; the caller keeps no more
  // outstanding than the queue rows hold
  input  logic                  rsp_in_valid,
  input  logic [RSP_BITS-1:0]   rsp_in_data,
  output logic                  rsp_valid,
  input  logic                  rsp_pop,
  output logic [RSP_BITS-1:0]   rsp_data
);

  localparam int PJ_BITS = 10 + 11 + 11 + 27 + 11 + 27;

  localparam int QUEUE_BASE = CELLS;

  localparam logic [2:0] OC_FAULT     = 3'd2;
  localparam logic [2:0] OC_WAIT_LOSS = 3'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_PLACE,
    S_PARK,
    S_PARK_SECOND,
    S_VISIT_READ,
    S_VISIT_HOLD,
    S_VISIT_DATA,
    S_SCAN_READ,
    S_SCAN_HOLD,
    S_SCAN_DATA,
    S_ORPHANS,
    S_CLEAR
  } state_t;

  state_t     state;
  cmd_t       cur;
  node_t      node;
  logic [5:0] count;

  // the orphan pass reads a record a cycle and judges it as it arrives,
  // from the memory output, which holds while no read is made
  logic [9:0] orphan_next, orphan_pkt;
  logic       orphan_pending;

  // memories; their outputs are registered before use, because the block
  // ram clock-to-output time leaves too little of the cycle

  logic          record_we, record_re;
  logic [9:0]    record_waddr, record_raddr;
  record_t       record_wdata, record_rdata, record_held;
  logic [1:0]    link_we, node_link_we;
  logic          link_re, node_link_re;
  logic [9:0]    link_waddr [2], node_link_waddr [2];
  logic [15:0]   link_wdata [2], node_link_wdata [2];
  logic [9:0]    link_raddr;
  logic [15:0]   link_rdata [2];
  logic [15:0]   link_held [2];
  logic          queue_write, queue_read, stall;

  rrs_sram_1r1w #(.WIDTH($bits(record_t)), .DEPTH(CELLS)) records (
    .clk   (clk),
    .we    (record_we),
    .waddr (record_waddr),
    .wdata (record_wdata),
    .re    (record_re),
    .raddr (record_raddr),
    .rdata (record_rdata)
  );

  for (genvar page = 0; page < 2; page++) begin : g_link
    rrs_sram_1r1w #(.WIDTH(16), .DEPTH(LINK_ROWS)) links (
      .clk   (clk),
      .we    (link_we[page]),
      .waddr (link_waddr[page]),
      .wdata (link_wdata[page]),
      .re    (link_re),
      .raddr (link_raddr),
      .rdata (link_rdata[page])
    );
  end

  // response queue: words go through the link rows above the packets and a
  // two-word output queue, or straight to the output queue when it has room
  // and nothing is stored; the queue reads only when the node engine does not
  localparam int QUEUE_ROWS = LINK_ROWS - QUEUE_BASE;
  localparam int ROW_BITS   = $clog2(QUEUE_ROWS);

  logic [9:0]          write_row, read_row;
  logic [ROW_BITS:0]   stored;
  logic                read_pending, bypass;
  logic [1:0]          queued, queued_after_pop;
  logic [RSP_BITS-1:0] queue [2];

  assign rsp_valid        = queued != 0;
  assign rsp_data         = queue[0];
  assign queued_after_pop = queued - 2'(rsp_pop);
  assign bypass           = rsp_in_valid && stored == 0 && !read_pending && queued_after_pop < 2;
  assign queue_write      = rsp_in_valid && !bypass;
  assign queue_read       = !node_link_re && stored != 0 && (queued_after_pop + 2'(read_pending)) < 2;
  assign stall            = queue_write && node_link_we != '0;

  always_comb begin
    link_re    = node_link_re || queue_read;
    link_raddr = node_link_re ? node[9:0] : read_row;
    for (int page = 0; page < 2; page++) begin
      link_we[page]    = queue_write || (node_link_we[page] && !stall);
      link_waddr[page] = queue_write ? write_row : node_link_waddr[page];
      link_wdata[page] = node_link_wdata[page];
    end
    if (queue_write) begin
      link_wdata[0] = rsp_in_data[15:0];
      link_wdata[1] = 16'(rsp_in_data[RSP_BITS-1:16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row    <= 10'(QUEUE_BASE);
      read_row     <= 10'(QUEUE_BASE);
      stored       <= '0;
      read_pending <= 1'b0;
      queued       <= '0;
    end else begin
      if (queue_write)
        write_row <= (write_row == 10'(LINK_ROWS - 1)) ? 10'(QUEUE_BASE) : write_row + 1'b1;
      if (queue_read)
        read_row <= (read_row == 10'(LINK_ROWS - 1)) ? 10'(QUEUE_BASE) : read_row + 1'b1;
      stored       <= stored + (ROW_BITS+1)'(queue_write) - (ROW_BITS+1)'(queue_read);
      read_pending <= queue_read;
      queued       <= queued_after_pop + 2'(read_pending) + 2'(bypass);
    end
  end

  always_ff @(posedge clk) begin
    logic [RSP_BITS-1:0] arriving;
    arriving = read_pending ? RSP_BITS'({link_rdata[1], link_rdata[0]}) : rsp_in_data;
    if (rsp_pop) begin
      queue[0] <= (queued == 2) ? queue[1] : arriving;
      queue[1] <= arriving;
    end else if (queued == 0) begin
      queue[0] <= arriving;
    end else if (queued == 1) begin
      queue[1] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_VISIT_HOLD || state == S_SCAN_HOLD) begin
      record_held  <= record_rdata;
      link_held[0] <= link_rdata[0];
      link_held[1] <= link_rdata[1];
    end
  end

  // output registers

  logic              pj_push, oc_push, free_push;
  logic              out_room;
  logic [PJ_BITS-1:0] pj_word;
  logic [13:0]       oc_word;
  logic [9:0]        free_word;

  assign out_room = (!pj_valid || pj_ready) && (!oc_valid || oc_ready) && (!free_valid || free_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pj_valid   <= 1'b0;
      oc_valid   <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (pj_ready)
        pj_valid <= 1'b0;
      if (pj_push)
        pj_valid <= 1'b1;
      if (oc_ready)
        oc_valid <= 1'b0;
      if (oc_push)
        oc_valid <= 1'b1;
      if (free_ready)
        free_valid <= 1'b0;
      if (free_push)
        free_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pj_push)
      {pj_pkt, pj_mid, pj_len, pj_pa0, pj_len0, pj_pa1} <= pj_word;
    if (oc_push)
      {oc_mid, oc_code} <= oc_word;
    if (free_push)
      free_pkt <= free_word;
  end

  function automatic logic [PJ_BITS-1:0] placement(
      input logic [9:0] pkt, input logic [10:0] mid, input logic [10:0] len,
      input logic [11:0] offset, input logic crossing,
      input logic [PPN_BITS-1:0] ppn0, input logic [PPN_BITS-1:0] ppn1);
    logic [12:0] head_len;
    head_len = crossing ? 13'd4096 - 13'(offset) : 13'(len);
    return {pkt, mid, len, ppn0, offset, 11'(head_len), crossing ? ppn1 : 15'd0, 12'd0};
  endfunction

  // visit of one node: the page's result or its expiry is applied to the
  // packet record, and the packet leaves once no page is outstanding

  logic       visit_page;
  node_t      visit_next;
  result_t    visit_result, visit_other;
  logic       visit_late, visit_done;
  record_t    visit_record;

  always_comb begin
    visit_record = record_held;
    visit_page   = node[NODE_BITS-1];
    visit_next   = node_t'(link_held[visit_page]);
    visit_other  = result_t'(link_held[!visit_page]);
    visit_result = '{fault: cur.fault, ppn: cur.ppn0};
    visit_late   = cur.kind == CMD_EXPIRED || record_expired(now, record_held.t0, wait_limit);

    visit_record.need[visit_page] = 1'b0;
    visit_record.expired = record_held.expired || visit_late;
    visit_record.fault   = record_held.fault || (!visit_late && visit_result.fault);
    visit_done = visit_record.need == 2'b00;
  end

  // park writes, one per page, into the link ram of the page or of the tail
  // that the page is linked behind; two writes to one ram take two cycles

  logic [1:0]  park_act, park_target;
  logic [9:0]  park_addr [2];
  logic [15:0] park_data [2];
  logic        park_clash;

  always_comb begin
    node_t tails [2];
    tails[0] = cur.node_a;
    tails[1] = cur.node_b;
    for (int page = 0; page < 2; page++) begin
      park_act[page] = (page == 0 || cur.crossing) && (!cur.need[page] || cur.append[page]);
      if (cur.need[page]) begin
        park_target[page] = tails[page][NODE_BITS-1];
        park_addr[page]   = tails[page][9:0];
        park_data[page]   = 16'({1'(page), cur.pkt});
      end else begin
        park_target[page] = 1'(page);
        park_addr[page]   = cur.pkt;
        park_data[page]   = {1'b0, page == 0 ? cur.ppn0 : cur.ppn1};
      end
    end
    park_clash = &park_act && park_target[0] == park_target[1];
  end

  // control

  logic take_next, finish;
  logic [1:0] orphan_lost;
  logic       orphan_hold;

  always_comb begin
    orphan_lost = '0;
    if (orphan_pending && (cur.all || record_rdata.epoch == cur.epoch))
      orphan_lost = record_rdata.need & ~record_rdata.bypass;
    orphan_hold = orphan_lost != 0 && (record_rdata.need & ~orphan_lost) == 2'b00 && !out_room;
  end

  assign cmd_ready = take_next;
  assign take_next = (state == S_IDLE || finish) && cmd_valid;

  always_comb begin
    finish       = 1'b0;
    record_we    = 1'b0;
    record_re    = 1'b0;
    record_waddr = cur.pkt;
    record_wdata = '0;
    record_raddr = node[9:0];
    node_link_we    = '0;
    node_link_re    = 1'b0;
    node_link_waddr = '{default: '0};
    node_link_wdata = '{default: '0};
    pj_push      = 1'b0;
    oc_push      = 1'b0;
    free_push    = 1'b0;
    pj_word      = state == S_PLACE
                 ? placement(cur.pkt, cur.mid, cur.len, cur.offset, cur.crossing, cur.ppn0, cur.ppn1)
                 : placement(node[9:0], visit_record.mid, visit_record.len, visit_record.offset,
                             record_crossing(visit_record.offset, visit_record.len),
                             visit_page ? visit_other.ppn : visit_result.ppn,
                             visit_page ? visit_result.ppn : visit_other.ppn);
    oc_word      = '0;
    free_word    = node[9:0];

    case (state)
      S_PLACE: begin
        pj_push   = out_room && !cur.fault;
        oc_push   = out_room && cur.fault;
        free_push = out_room && cur.fault;
        oc_word   = {cur.mid, OC_FAULT};
        free_word = cur.pkt;
        finish    = out_room;
      end

      // a page either has its result, joins a list behind an older tail, or
      // starts a list or waits on a bypass and needs no write
      S_PARK, S_PARK_SECOND: begin
        if (state == S_PARK) begin
          record_we    = 1'b1;
          record_wdata = '{mid: cur.mid, len: cur.len, offset: cur.offset, t0: cur.t0,
                           need: cur.need, bypass: cur.bypass, epoch: cur.epoch,
                           expired: 1'b0, fault: cur.fault};
        end
        for (int page = 0; page < 2; page++) begin
          if (park_act[page] && (state == S_PARK ? (page == 0 || !park_clash) : page == 1)) begin
            node_link_we[park_target[page]]    = 1'b1;
            node_link_waddr[park_target[page]] = park_addr[page];
            node_link_wdata[park_target[page]] = park_data[page];
          end
        end
        finish = state == S_PARK_SECOND || !park_clash;
      end

      S_VISIT_READ: begin
        record_re    = out_room;
        node_link_re = out_room;
      end

      S_VISIT_DATA: begin
        record_we    = 1'b1;
        record_waddr = node[9:0];
        record_wdata = visit_record;
        if (!visit_done) begin
          if (cur.kind != CMD_EXPIRED) begin
            node_link_we[visit_page]    = 1'b1;
            node_link_waddr[visit_page] = node[9:0];
            node_link_wdata[visit_page] = visit_result;
          end
        end else if (visit_record.expired || visit_record.fault) begin
          oc_push   = 1'b1;
          free_push = 1'b1;
          oc_word   = {visit_record.mid, visit_record.expired ? OC_WAIT_LOSS : OC_FAULT};
        end else begin
          pj_push = 1'b1;
        end
        case (cur.kind)
          CMD_WALK:    finish = node == cur.node_b;
          CMD_EXPIRED: finish = count == 6'd1;
          default:     finish = 1'b1;
        endcase
      end

      S_SCAN_READ: begin
        record_re    = 1'b1;
        node_link_re = 1'b1;
      end

      // a page of the epoch that waits on a way is dropped; a packet with a
      // bypass page still out is left expired for its response to end
      S_ORPHANS: begin
        record_raddr = orphan_next;
        record_waddr = orphan_pkt;
        record_wdata = record_rdata;
        record_wdata.need    = record_rdata.need & ~orphan_lost;
        record_wdata.expired = 1'b1;
        if (orphan_lost != 0 && !orphan_hold) begin
          record_we = 1'b1;
          if (record_wdata.need == 2'b00) begin
            oc_push   = 1'b1;
            free_push = 1'b1;
            oc_word   = {record_rdata.mid, OC_WAIT_LOSS};
            free_word = orphan_pkt;
          end
        end
        record_re = !orphan_hold && orphan_next != 10'(CELLS);
        finish    = !orphan_hold && orphan_next == 10'(CELLS);
      end

      S_CLEAR: begin
        record_we    = 1'b1;
        record_waddr = orphan_next;
        record_wdata = '0;
      end

      default: ;
    endcase

    // a response written to the queue takes the link write ports, so a node
    // step that writes a link waits a cycle
    if (stall) begin
      record_we = 1'b0;
      finish    = 1'b0;
    end
  end

  // sequence

  logic scan_late;
  assign scan_late = record_expired(now, record_held.t0, wait_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_CLEAR;
      cur            <= '0;
      node           <= NIL;
      count          <= '0;
      unlink_valid   <= 1'b0;
      unlink         <= '0;
      orphan_next    <= '0;
      orphan_pkt     <= '0;
      orphan_pending <= 1'b0;
    end else begin
      if (unlink_take)
        unlink_valid <= 1'b0;

      case (state)
        S_VISIT_READ:
          if (record_re)
            state <= S_VISIT_HOLD;
        S_VISIT_HOLD:
          state <= S_VISIT_DATA;
        S_VISIT_DATA:
          if (!finish && !stall) begin
            node  <= visit_next;
            count <= count - 6'd1;
            state <= S_VISIT_READ;
          end
        S_PARK:
          if (!finish && !stall)
            state <= S_PARK_SECOND;
        S_ORPHANS:
          if (!orphan_hold) begin
            orphan_pending <= record_re;
            orphan_pkt     <= orphan_next;
            orphan_next    <= orphan_next + 10'(record_re);
          end
        // the records are cleared after a reset, so that the orphan pass
        // never takes an old word for a parked packet
        S_CLEAR: begin
          orphan_next <= orphan_next + 1'b1;
          if (orphan_next == 10'(CELLS - 1))
            state <= S_IDLE;
        end
        S_SCAN_READ:
          state <= S_SCAN_HOLD;
        S_SCAN_HOLD:
          state <= S_SCAN_DATA;
        S_SCAN_DATA: begin
          if (scan_late && count < 6'(SCAN_LIMIT)) begin
            if (node == cur.node_b) begin
              unlink_valid <= 1'b1;
              unlink <= '{set: cur.mid[9:2], way: cur.mid[1:0], first: cur.node_a, last: cur.node_b,
                          count: count + 6'd1, all: 1'b1, next: NIL, next_t0: '0};
              state <= S_IDLE;
            end else begin
              count <= count + 6'd1;
              node  <= visit_next;
              state <= S_SCAN_READ;
            end
          end else begin
            unlink_valid <= 1'b1;
            unlink <= '{set: cur.mid[9:2], way: cur.mid[1:0], first: cur.node_a, last: cur.node_b,
                        count: count, all: 1'b0, next: node,
                        next_t0: record_held.t0[STAMP_BITS-1:0]};
            state <= S_IDLE;
          end
        end
        default: ;
      endcase

      if (finish && !take_next)
        state <= S_IDLE;

      if (take_next) begin
        cur   <= cmd;
        node  <= cmd.node_a;
        count <= (cmd.kind == CMD_EXPIRED) ? 6'(cmd.len) : 6'd0;
        orphan_next    <= '0;
        orphan_pending <= 1'b0;
        case (cmd.kind)
          CMD_PLACE:   state <= S_PLACE;
          CMD_PARK:    state <= S_PARK;
          CMD_SCAN:    state <= S_SCAN_READ;
          CMD_ORPHANS: state <= S_ORPHANS;
          default:     state <= S_VISIT_READ;
        endcase
      end
    end
  end

endmodule
