module rrs_sdram #(
  parameter int CLIENTS          = 3,
  parameter int INIT_WAIT        = 25000,
  parameter int RESTART_WAIT     = 16,
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 937,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 8,
  parameter int T_MRD            = 2,
  parameter int READ_DELAY       = 6,
  parameter int READ_TO_WRITE    = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     por_n,

  input  logic [CLIENTS-1:0]       req_valid,
  output logic [CLIENTS-1:0]       req_ready,
  input  logic [CLIENTS-1:0]       req_write,
  input  logic [CLIENTS-1:0][26:6] req_addr,
  input  logic [CLIENTS-1:0][7:0]  req_beats,
  input  logic [CLIENTS-1:0][63:0] req_wdata,
  input  logic [CLIENTS-1:0][7:0]  req_wmask,

  output logic [CLIENTS-1:0]       rd_valid,
  output logic [63:0]              rd_data,
  output logic [2:0]               rd_beat,
  output logic                     rd_last,
  output logic [CLIENTS-1:0]       wr_ack,

  output logic                     ready,
  output logic                     stat_activate,
  output logic                     stat_refresh,

  output logic                     pad_cke,
  output logic                     pad_cs_n,
  output logic                     pad_ras_n,
  output logic                     pad_cas_n,
  output logic                     pad_we_n,
  output logic [1:0]               pad_ba,
  output logic [12:0]              pad_a,
  output logic [7:0]               pad_dqm,
  output logic [63:0]              pad_dq_out,
  output logic [7:0]               pad_dq_oe,
  input  logic [63:0]              pad_dq_in
);

  localparam int CLIENT_BITS = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;
  localparam int SLOTS       = 4;
  localparam int QUEUE_DEPTH = 2;

  // burst length 2, sequential, CAS latency 3
  localparam logic [12:0] MODE_WORD = 13'h031;
  localparam int BURST = 2;

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // no beats selected stands for the whole block
  function automatic logic [7:0] beat_set(input logic [7:0] beats);
    return (beats == 8'h00) ? 8'hff : beats;
  endfunction

  // schedule depths from the latest column of an access after its activate
  localparam int OFFSET_MAX  = max2(T_RCD, max2(T_RAS - BURST, T_RAS + 1 - T_WR - BURST));
  localparam int COL_DEPTH   = OFFSET_MAX + 2 * 3 + 1;
  localparam int FETCH_DEPTH = COL_DEPTH;
  localparam int TAG_DEPTH   = OFFSET_MAX + 2 * 3 + READ_DELAY + 2;
  localparam int ACK_DEPTH   = OFFSET_MAX + 2 * 3 + 4;
  localparam int ENTRIES     = CLIENTS * QUEUE_DEPTH;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // a queue head passed over this many times goes before all others
  localparam int STARVE_LIMIT = 32;

  // sdram commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef struct packed {
    logic                   write;
    logic [CLIENT_BITS-1:0] client;
    logic [1:0]             slot;
    logic [1:0]             bank;
    logic [12:0]            row;
    logic [5:0]             column;
    logic [7:0]             beats;
    logic [2:0]             last_beat;
    logic [2:0]             pairs;
    logic [3:0][1:0]        pair_order;
    logic [3:0]             offset;
  } access_t;

  // the fields of a queue head that the early checks read
  typedef struct packed {
    logic       write;
    logic [1:0] bank;
    logic [2:0] pairs;
  } head_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        precharge;
    logic [1:0]  bank;
    logic [8:0]  column;
  } column_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [2:0] beat;
  } fetch_t;

  typedef struct packed {
    logic                   valid;
    logic [CLIENT_BITS-1:0] client;
    logic [2:0]             beat;
    logic                   last;
  } tag_t;

  typedef struct packed {
    logic                   valid;
    logic [CLIENT_BITS-1:0] client;
    logic [1:0]             slot;
  } ack_t;

  // bit k set when a wait of the given length is at most k + 1 cycles
  function automatic logic [15:0] thermometer(input int wait_cycles);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++)
      mask[k] = (wait_cycles <= k + 1);
    return mask;
  endfunction

  // timing of an access by its kind and number of column pairs, indexed by
  // {write, pairs} and tabled so that decoding a request needs no arithmetic.
  // The first column of a one-pair read waits for tRAS, because its auto
  // precharge would otherwise start before tRAS has passed.
  function automatic int offset_of(input int write, input int pairs);
    if (write != 0)
      return max2(T_RCD, T_RAS + 1 - T_WR - BURST * pairs);
    return max2(T_RCD, T_RAS - BURST * pairs);
  endfunction

  function automatic int last_column_of(input int write, input int pairs);
    return offset_of(write, pairs) + BURST * (pairs - 1);
  endfunction

  function automatic logic [16*4-1:0] offset_table();
    for (int i = 0; i < 16; i++)
      offset_table[i*4 +: 4] = 4'(offset_of(i / 8, i % 8));
  endfunction

  function automatic logic [16*4-1:0] last_column_table();
    for (int i = 0; i < 16; i++)
      last_column_table[i*4 +: 4] = 4'(last_column_of(i / 8, i % 8));
  endfunction

  function automatic logic [16*5-1:0] bank_hold_table();
    for (int i = 0; i < 16; i++)
      if (i / 8 != 0)
        bank_hold_table[i*5 +: 5] = 5'(max2(T_RC, last_column_of(1, i % 8) + 1 + T_WR + T_RP) - 1);
      else
        bank_hold_table[i*5 +: 5] = 5'(max2(T_RC, last_column_of(0, i % 8) + BURST + T_RP) - 1);
  endfunction

  // column timers as they stand in the cycle after the activate
  function automatic logic [16*16-1:0] read_by_table();
    for (int i = 0; i < 16; i++)
      read_by_table[i*16 +: 16] = thermometer(last_column_of(i / 8, i % 8) + BURST - 1);
  endfunction

  function automatic logic [16*16-1:0] write_by_table();
    for (int i = 0; i < 16; i++)
      write_by_table[i*16 +: 16] = thermometer(last_column_of(i / 8, i % 8) +
                                      ((i / 8 != 0) ? BURST : READ_TO_WRITE) - 1);
  endfunction

  localparam logic [16*4-1:0]  OFFSET      = offset_table();
  localparam logic [16*4-1:0]  LAST_COLUMN = last_column_table();
  localparam logic [16*5-1:0]  BANK_HOLD   = bank_hold_table();
  localparam logic [16*16-1:0] READ_BY     = read_by_table();
  localparam logic [16*16-1:0] WRITE_BY    = write_by_table();

  // schedule slots of the entries of an access, as masks over its kind
  function automatic int plan_of(input int kind, input int pair);
    return int'(OFFSET[kind*4 +: 4]) + BURST * pair;
  endfunction

  function automatic logic [COL_DEPTH*4*16-1:0] column_kinds_table();
    column_kinds_table = '0;
    for (int k = 0; k < 16; k++)
      for (int i = 0; i < k % 8 && i < 4; i++)
        if (plan_of(k, i) >= 1 && plan_of(k, i) - 1 < COL_DEPTH)
          column_kinds_table[((plan_of(k, i) - 1) * 4 + i) * 16 + k] = 1'b1;
  endfunction

  function automatic logic [FETCH_DEPTH*8*16-1:0] fetch_kinds_table();
    fetch_kinds_table = '0;
    for (int k = 8; k < 16; k++)
      for (int i = 0; i < k % 8 && i < 4; i++)
        for (int h = 0; h < 2; h++)
          if (plan_of(k, i) - 2 + h >= 0 && plan_of(k, i) - 2 + h < FETCH_DEPTH)
            fetch_kinds_table[((plan_of(k, i) - 2 + h) * 8 + i * 2 + h) * 16 + k] = 1'b1;
  endfunction

  function automatic logic [TAG_DEPTH*8*16-1:0] tag_kinds_table();
    tag_kinds_table = '0;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < k % 8 && i < 4; i++)
        for (int h = 0; h < 2; h++)
          if (plan_of(k, i) + READ_DELAY - 1 + h < TAG_DEPTH)
            tag_kinds_table[((plan_of(k, i) + READ_DELAY - 1 + h) * 8 + i * 2 + h) * 16 + k] = 1'b1;
  endfunction

  function automatic logic [ACK_DEPTH*16-1:0] ack_kinds_table();
    ack_kinds_table = '0;
    for (int k = 8; k < 16; k++)
      if (int'(LAST_COLUMN[k*4 +: 4]) + 2 < ACK_DEPTH)
        ack_kinds_table[(int'(LAST_COLUMN[k*4 +: 4]) + 2) * 16 + k] = 1'b1;
  endfunction

  localparam logic [COL_DEPTH*4*16-1:0]   COLUMN_KINDS = column_kinds_table();
  localparam logic [FETCH_DEPTH*8*16-1:0] FETCH_KINDS  = fetch_kinds_table();
  localparam logic [TAG_DEPTH*8*16-1:0]   TAG_KINDS    = tag_kinds_table();
  localparam logic [ACK_DEPTH*16-1:0]     ACK_KINDS    = ack_kinds_table();

  // a slot tests only the 16-bit row at its index. A variable bit-select into
  // the whole table becomes a $bmux over all of it for every slot, which
  // write_verilog expands bit by bit and Icarus then takes over an hour to
  // compile in rrs_top.
  function automatic logic has_kind(input logic [15:0] kinds, input logic [3:0] kind);
    return kinds[kind];
  endfunction

  // request decode, done once on entry to the queue
  function automatic access_t decode(input logic write, input logic [CLIENT_BITS-1:0] client,
                                     input logic [1:0] slot, input logic [26:6] addr,
                                     input logic [7:0] beats);
    access_t a;
    logic [3:0][1:0] order;
    logic [2:0] count;
    logic [3:0] kind;
    a = '0;
    a.write  = write;
    a.client = client;
    a.slot   = slot;
    a.bank   = addr[7:6];
    a.row    = addr[26:14];
    a.column = addr[13:8];
    a.beats  = beats;
    for (int b = 0; b < 8; b++)
      if (beats[b])
        a.last_beat = 3'(b);
    // enabled pairs in ascending order from index 0
    count = '0;
    order = '0;
    for (int p = 3; p >= 0; p--)
      if (beats[2*p] || beats[2*p+1]) begin
        order = {order[2:0], 2'(p)};
        count = count + 3'd1;
      end
    a.pair_order  = order;
    a.pairs       = count;
    kind          = {write, count};
    a.offset      = OFFSET[kind*4 +: 4];
    return a;
  endfunction

  // initialization and refresh sequencer
  typedef enum logic [2:0] {
    S_WAIT,
    S_PRECHARGE,
    S_REFRESH,
    S_MODE,
    S_SETTLE,
    S_READY
  } state_t;

  state_t        state;
  logic [15:0]   sequence_wait;
  logic [3:0]    init_refreshes;
  logic          warm;
  logic [11:0]   refresh_timer;
  logic          refresh_pending;
  logic [4:0]    refresh_wait;

  // load stage and queues, one queue per client
  logic                   loading;
  logic [CLIENT_BITS-1:0] load_client;
  logic [CLIENTS-1:0]     load_owner;
  logic [2:0]             load_beat;
  logic [1:0]             load_slot;
  logic [26:6]            load_addr;
  logic [7:0]             load_beats;
  access_t                load_entry;
  logic [SLOTS-1:0]       slot_busy;
  logic [1:0]             free_slot;
  logic                   slot_available;

  logic                   write_start;
  logic [CLIENT_BITS-1:0] write_client;
  logic [7:0]             write_beats;
  logic [CLIENTS-1:0]     write_want, write_owner;
  logic [26:6]            write_addr;
  logic [CLIENTS-1:0]     read_accept;
  logic [CLIENT_BITS-1:0] data_client;
  logic [CLIENTS-1:0]     data_enabled;
  logic [CLIENTS-1:0][7:0] data_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             first_beats;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CLIENTS-1:0]     push;
  access_t                push_entry [CLIENTS];
  logic [20:0]            push_block [CLIENTS];
  logic [CLIENTS-1:0]     push_write;

  access_t                queue [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0] waits_for, waits_next;
  logic [CLIENTS-1:0][ENTRIES-1:0] waits_new;
  logic [ENTRIES-1:0]     load_hit;
  logic [CLIENTS-1:0]     load_request_hit;
  logic [ENTRIES-1:0]     waits;
  logic [ENTRIES-1:0]     occupied;
  logic [ENTRIES-1:0]     popped, popped_late;
  logic [20:0]            queue_block [ENTRIES];
  logic                   queue_write [ENTRIES];
  logic [QUEUE_BITS-1:0]  queue_head  [CLIENTS];
  logic [QUEUE_BITS-1:0]  queue_tail  [CLIENTS];
  logic [QUEUE_BITS:0]    queue_count [CLIENTS];
  access_t                head_entry  [CLIENTS];
  head_t                  head_copy   [CLIENTS];
  head_t                  head_now    [CLIENTS];
  logic [CLIENTS-1:0]     head_changed;
  logic [CLIENTS-1:0]     head_valid, eligible, hazard, urgent, same_direction;
  logic [5:0]             passed_over [CLIENTS];
  logic                   last_write;
  logic [CLIENTS-1:0]     chosen, picked, head_write;
  logic [3:0]             bank_ready_next, bank_near;
  logic [15:0]            kind_ready_next;
  logic                   common_ready_next;
  logic                   take_allowed;
  logic                   take, pending_valid;
  logic                   column_soon_busy, chosen_write;
  logic [CLIENTS-1:0]     eligible_next, eligible_soon, same_direction_soon, urgent_soon;
  /* verilator lint_off UNUSEDSIGNAL */
  access_t                option, head, pending, chosen_entry;
  head_t                  key;
  /* verilator lint_on UNUSEDSIGNAL */

  // write buffer
  logic [71:0]            buffer [SLOTS*8];
  logic                   buffer_we;
  logic [4:0]             buffer_waddr;
  logic [CLIENTS-1:0][71:0] beat_words;
  logic [CLIENT_BITS-1:0] beat_client;
  logic                   beat_we;
  logic [4:0]             beat_waddr;
  logic [71:0]            beat_wdata;
  logic [71:0]            buffer_q;
  logic                   buffer_q_valid;

  // schedule
  column_t  column_slot [COL_DEPTH];
  fetch_t   fetch_slot  [FETCH_DEPTH];
  tag_t     tag_slot    [TAG_DEPTH];
  ack_t     ack_slot    [ACK_DEPTH];
  logic [4:0]           bank_wait [4];
  logic [1:0]           rrd_wait, rrd_wait_next;
  logic [4:0]           bank_wait_next [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]          read_by, write_by;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]          read_by_next, write_by_next;
  column_t  column_new  [COL_DEPTH];
  fetch_t   fetch_new   [FETCH_DEPTH];
  tag_t     tag_new     [TAG_DEPTH];
  ack_t     ack_new     [ACK_DEPTH];
  column_t              column_now, column_entry;
  logic [7:0]           head_beats, head_order;
  fetch_t               fetch_now, fetch_entry;
  tag_t                 tag_now, tag_entry;
  ack_t                 ack_now, ack_entry;
  logic [3:0]           kind;
  logic [1:0]           plan_pair;
  logic                 activate;
  logic                 columns_pending;
  logic                 banks_idle;

  // command chosen this cycle
  logic [3:0]  command;
  logic [1:0]  command_ba;
  logic [12:0] command_a;
  logic        sequence_command;

  assign head_beats = head.beats;
  assign head_order = head.pair_order;
  assign column_now = column_slot[0];
  assign fetch_now  = fetch_slot[0];
  assign tag_now    = tag_slot[0];
  assign ack_now    = ack_slot[0];

  // request acceptance: reads go straight to their client's queue, writes
  // take the loader, one client at a time with client 0 first
  always_comb begin
    free_slot = '0;
    slot_available = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!slot_busy[s]) begin
        free_slot = 2'(s);
        slot_available = 1'b1;
      end

    // the writing client and its fields are picked before the gates common
    // to all clients, which only decide whether the write starts
    for (int c = 0; c < CLIENTS; c++)
      write_want[c] = req_valid[c] && req_write[c] && queue_count[c] < (QUEUE_BITS+1)'(QUEUE_DEPTH);
    write_client = CLIENT_BITS'(CLIENTS - 1);
    write_owner  = CLIENTS'(1) << (CLIENTS - 1);
    write_beats  = beat_set(req_beats[CLIENTS-1]);
    write_addr   = req_addr[CLIENTS-1];
    for (int c = CLIENTS - 2; c >= 0; c--)
      if (write_want[c]) begin
        write_client = CLIENT_BITS'(c);
        write_owner  = CLIENTS'(1) << c;
        write_beats  = beat_set(req_beats[c]);
        write_addr   = req_addr[c];
      end
    write_start = ready && !loading && slot_available && |write_want;

    read_accept = '0;
    if (ready)
      for (int c = 0; c < CLIENTS; c++)
        read_accept[c] = req_valid[c] && !req_write[c] && queue_count[c] < (QUEUE_BITS+1)'(QUEUE_DEPTH) &&
                         !load_owner[c];

    req_ready = read_accept;
    if (loading)
      req_ready[load_client] = 1'b1;
    else if (write_start)
      req_ready[write_client] = 1'b1;
  end

  // write beats into the buffer, beats outside the request masked off
  always_comb begin
    buffer_we    = 1'b0;
    buffer_waddr = '0;
    // masks are gated per client ahead of the choice of writing client
    for (int c = 0; c < CLIENTS; c++) begin
      first_beats     = beat_set(req_beats[c]);
      data_enabled[c] = loading ? load_beats[load_beat] : first_beats[0];
      data_mask[c]    = data_enabled[c] ? req_wmask[c] : 8'h00;
    end
    data_client  = loading ? load_client : write_client;
    if (loading) begin
      buffer_we    = req_valid[load_client];
      buffer_waddr = {load_slot, load_beat};
    end else if (write_start) begin
      buffer_we    = 1'b1;
      buffer_waddr = {free_slot, 3'd0};
    end
  end

  // the loading client never has a read accepted, so its push is the write
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      push[c]       = (load_owner[c] && req_valid[c] && load_beat == 3'd7) || read_accept[c];
      push_write[c] = load_owner[c];
      push_block[c] = push_write[c] ? load_addr : req_addr[c];
      push_entry[c] = push_write[c] ? load_entry : decode(1'b0, CLIENT_BITS'(c), 2'd0, req_addr[c], beat_set(req_beats[c]));
    end
  end

  // a new entry waits for every older entry of another client on the same
  // block when either of them writes. Entries pushed in the same cycle count
  // as older in client order.
  always_comb begin
    for (int d = 0; d < CLIENTS; d++)
      for (int i = 0; i < QUEUE_DEPTH; i++)
        occupied[d * QUEUE_DEPTH + i] = {1'b0, QUEUE_BITS'(QUEUE_BITS'(i) - queue_head[d])} < queue_count[d];
    popped = '0;
    for (int c = 0; c < CLIENTS; c++)
      popped[c * QUEUE_DEPTH + int'(queue_head[c])] = picked[c];

    // the block compares are made against the loader's address and each
    // client's request address apart, and the owner of the loader picks
    // among the results. Only one client writes at a time, so two entries
    // pushed together can only meet as the write and a read.
    for (int c = 0; c < CLIENTS; c++)
      load_request_hit[c] = req_addr[c] == load_addr;

    for (int c = 0; c < CLIENTS; c++) begin
      waits = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (e / QUEUE_DEPTH != c && occupied[e] && (load_owner[c] ? load_hit[e] : queue_block[e] == req_addr[c]) &&
            (queue_write[e] || push_write[c]))
          waits[e] = 1'b1;
      for (int d = 0; d < CLIENTS; d++)
        if (d < c && push[d] && ((push_write[d] && load_request_hit[c]) || (push_write[c] && load_request_hit[d])))
          waits[d * QUEUE_DEPTH + int'(queue_tail[d])] = 1'b1;
      waits_new[c] = waits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      load_client <= '0;
      load_owner  <= '0;
      load_beat   <= '0;
      load_slot   <= '0;
      load_addr   <= '0;
      load_beats  <= '0;
    end else if (loading) begin
      if (req_valid[load_client]) begin
        load_beat <= load_beat + 3'd1;
        if (load_beat == 3'd7) begin
          loading    <= 1'b0;
          load_owner <= '0;
        end
      end
    end else if (write_start) begin
      loading     <= 1'b1;
      load_client <= write_client;
      load_owner  <= write_owner;
      load_beat   <= 3'd1;
      load_slot   <= free_slot;
      load_addr   <= write_addr;
      load_beats  <= write_beats;
    end
  end

  // a write is decoded while its beats load, off the path of its push
  always_ff @(posedge clk)
    load_entry <= decode(1'b1, load_client, load_slot, load_addr, load_beats);

  // a beat is written into the buffer a cycle after it is accepted. Every
  // client's word is registered, and the writing client picks one after the
  // register, which keeps the choice and the clients' valid paths off the
  // data. A beat is fetched five cycles after the last beat of its access at
  // the earliest.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      beat_we <= 1'b0;
    else
      beat_we <= buffer_we;

  always_ff @(posedge clk) begin
    beat_waddr  <= buffer_waddr;
    beat_client <= data_client;
    for (int c = 0; c < CLIENTS; c++)
      beat_words[c] <= {data_mask[c], req_wdata[c]};
  end

  assign beat_wdata = beat_words[beat_client];

  always_ff @(posedge clk) begin
    if (beat_we)
      buffer[beat_waddr] <= beat_wdata;
    if (fetch_now.valid)
      buffer_q <= buffer[{fetch_now.slot, fetch_now.beat}];
  end

  // slots are claimed when a write starts loading and freed at its ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_busy <= '0;
    else begin
      if (ack_now.valid)
        slot_busy[ack_now.slot] <= 1'b0;
      if (write_start)
        slot_busy[free_slot] <= 1'b1;
    end
  end

  // request queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CLIENTS; c++) begin
        queue_head[c]  <= '0;
        queue_tail[c]  <= '0;
        queue_count[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (push[c])
          queue_tail[c] <= queue_tail[c] + 1'b1;
        if (picked[c])
          queue_head[c] <= queue_head[c] + 1'b1;
        queue_count[c] <= queue_count[c] + (QUEUE_BITS+1)'(push[c])
                                         - (QUEUE_BITS+1)'(picked[c]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      waits_next[e] = waits_for[e] & ~popped_late;
    for (int c = 0; c < CLIENTS; c++)
      if (push[c])
        waits_next[c * QUEUE_DEPTH + int'(queue_tail[c])] = waits_new[c];
  end

  // the column of a taken entry is cleared one cycle late, which holds its
  // dependants back one cycle longer but keeps the choice off this path
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      waits_for   <= '0;
      popped_late <= '0;
    end else begin
      waits_for   <= waits_next;
      popped_late <= popped;
    end

  // the compares with the loader's address are registered. The address
  // holds for seven cycles before the write is pushed, and an entry pushed
  // in the cycle before takes the compare made at its push.
  always_ff @(posedge clk)
    for (int c = 0; c < CLIENTS; c++)
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (push[c] && queue_tail[c] == QUEUE_BITS'(i))
          load_hit[c * QUEUE_DEPTH + i] <= push_write[c] || load_request_hit[c];
        else
          load_hit[c * QUEUE_DEPTH + i] <= queue_block[c * QUEUE_DEPTH + i] == load_addr;

  always_ff @(posedge clk)
    for (int c = 0; c < CLIENTS; c++)
      if (push[c]) begin
        queue[c * QUEUE_DEPTH + int'(queue_tail[c])]       <= push_entry[c];
        queue_block[c * QUEUE_DEPTH + int'(queue_tail[c])] <= push_block[c];
        queue_write[c * QUEUE_DEPTH + int'(queue_tail[c])] <= push_write[c];
      end

  // the fields that the early checks read are also held in a register for
  // each head. A head that changes, because it was taken or pushed into an
  // empty queue, is read from the queue in the next cycle and copied at its
  // end, which keeps the choice and the request decode off the copy's inputs.
  always_comb
    for (int c = 0; c < CLIENTS; c++) begin
      head_entry[c] = queue[c * QUEUE_DEPTH + int'(queue_head[c])];
      option        = head_entry[c];
      head_now[c]   = head_changed[c] ? {option.write, option.bank, option.pairs} : head_copy[c];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      head_changed <= '0;
    else
      for (int c = 0; c < CLIENTS; c++)
        head_changed[c] <= picked[c] || (push[c] && queue_count[c] == 0);

  always_ff @(posedge clk)
    for (int c = 0; c < CLIENTS; c++)
      head_copy[c] <= head_now[c];

  always_comb
    for (int c = 0; c < CLIENTS; c++) begin
      head_valid[c] = (queue_count[c] != 0);
      hazard[c]     = |waits_for[c * QUEUE_DEPTH + int'(queue_head[c])];
    end

  // a head is taken one cycle before its activate. Whether it may be taken
  // is worked out a cycle earlier still, from the timers as they will stand,
  // which keeps the choice itself short. No head is taken while an activate
  // goes out, so the heads do not change under that early check.
  always_comb begin
    columns_pending = 1'b0;
    for (int j = 0; j < COL_DEPTH; j++)
      columns_pending |= column_slot[j][$bits(column_t)-1];
    banks_idle = 1'b1;
    for (int b = 0; b < 4; b++)
      banks_idle &= (bank_wait[b] == 0);
    column_soon_busy = column_slot[2][$bits(column_t)-1];

    // ready bits per bank and per kind of access, then one pick per head
    common_ready_next = !refresh_pending && refresh_wait <= 5'd2 && rrd_wait_next <= 2'd1 &&
                        !column_soon_busy;
    for (int b = 0; b < 4; b++)
      bank_ready_next[b] = (activate && head.bank == 2'(b)) ? BANK_HOLD[kind*5 +: 5] <= 5'd1 : bank_near[b];
    for (int k = 0; k < 16; k++)
      kind_ready_next[k] = (k >= 8) ? write_by_next[OFFSET[k*4 +: 4]] : read_by_next[OFFSET[k*4 +: 4]];

    for (int c = 0; c < CLIENTS; c++) begin
      key = head_now[c];
      head_write[c] = key.write;
      eligible_next[c] = head_valid[c] && !hazard[c] && common_ready_next &&
                         bank_ready_next[key.bank] && kind_ready_next[{key.write, key.pairs}];
    end
  end

  // the direction and starvation tests are registered with the eligibility.
  // A cycle in which a head may be taken follows one without a take, and in
  // such a cycle the heads, last_write and passed_over have not changed
  // since the tests were made, so the choice starts from flops alone.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      eligible_soon       <= '0;
      same_direction_soon <= '0;
      urgent_soon         <= '0;
    end else
      for (int c = 0; c < CLIENTS; c++) begin
        eligible_soon[c]       <= eligible_next[c];
        same_direction_soon[c] <= head_write[c] == last_write;
        urgent_soon[c]         <= passed_over[c] >= 6'(STARVE_LIMIT);
      end

  // the gate common to all heads is applied after the choice, which keeps
  // it off the path through the choice into the pending entry
  always_comb begin
    take_allowed = ready && !pending_valid && !refresh_pending;
    for (int c = 0; c < CLIENTS; c++) begin
      eligible[c] = eligible_soon[c];
      same_direction[c] = eligible_soon[c] && same_direction_soon[c];
      urgent[c] = eligible_soon[c] && urgent_soon[c];
    end

    // a head passed over too long goes first, then one in the direction of
    // the last column to save bus turnarounds, then client order
    chosen = '0;
    for (int c = CLIENTS - 1; c >= 0; c--)
      if (urgent[c] || (!(|urgent) && (same_direction[c] || (!(|same_direction) && eligible[c]))))
        chosen = CLIENTS'(1) << c;
    picked = take_allowed ? chosen : '0;

    chosen_write = 1'b0;
    for (int c = 0; c < CLIENTS; c++)
      chosen_write |= chosen[c] && head_write[c];
    take         = take_allowed && |eligible;
    activate     = pending_valid;
    head         = pending;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      last_write    <= 1'b0;
      for (int c = 0; c < CLIENTS; c++) passed_over[c] <= '0;
    end else begin
      pending_valid <= take;
      if (take)
        last_write <= chosen_write;
      for (int c = 0; c < CLIENTS; c++)
        if (!head_valid[c] || picked[c])
          passed_over[c] <= '0;
        else if (take && passed_over[c] != '1)
          passed_over[c] <= passed_over[c] + 6'd1;
    end
  end

`ifndef SYNTHESIS
  // the registered eligibility does not look at head_valid again
  always_ff @(posedge clk)
    if (rst_n && take && !(|(chosen & head_valid)))
      $fatal(1, "%m: a take chose a client whose queue is empty");
`endif

  // chosen is one-hot whenever a head is taken, so the last client needs no
  // test of its own
  always_comb begin
    chosen_entry = head_entry[CLIENTS-1];
    for (int c = CLIENTS - 2; c >= 0; c--)
      if (chosen[c])
        chosen_entry = head_entry[c];
  end

  always_ff @(posedge clk)
    if (take)
      pending <= chosen_entry;

  // entries of the access being activated, each written at the index of
  // the cycle it is due in, less one for the shift. The index of every entry
  // is tabled by kind of access, so each slot only picks among the few
  // entries that can land on it.
  always_comb begin
    // the kind is gated with activate, which every lookup needs anyway. As a
    // bare register it would be merged into the tables as a ROM address, and
    // yosys would pull the lookups in front of the pending register, onto
    // the path from the choice.
    kind = activate ? {head.write, head.pairs} : 4'd0;
    plan_pair = '0;
    column_entry = '0;
    fetch_entry  = '0;
    tag_entry    = '0;

    for (int j = 0; j < COL_DEPTH; j++) begin
      column_new[j] = '0;
      for (int i = 0; i < 4; i++)
        if (activate && has_kind(COLUMN_KINDS[(j * 4 + i) * 16 +: 16], kind)) begin
          plan_pair = head_order[2*i +: 2];
          column_entry.valid     = 1'b1;
          column_entry.write     = head.write;
          column_entry.precharge = (i == int'(head.pairs) - 1);
          column_entry.bank      = head.bank;
          column_entry.column    = {head.column, plan_pair, 1'b0};
          column_new[j] = column_entry;
        end
    end

    for (int j = 0; j < FETCH_DEPTH; j++) begin
      fetch_new[j] = '0;
      for (int i = 0; i < 4; i++)
        for (int h = 0; h < 2; h++)
          if (activate && has_kind(FETCH_KINDS[(j * 8 + i * 2 + h) * 16 +: 16], kind)) begin
            plan_pair = head_order[2*i +: 2];
            fetch_entry.valid = 1'b1;
            fetch_entry.slot  = head.slot;
            fetch_entry.beat  = {plan_pair, h == 1};
            fetch_new[j] = fetch_entry;
          end
    end

    for (int j = 0; j < TAG_DEPTH; j++) begin
      tag_new[j] = '0;
      for (int i = 0; i < 4; i++)
        for (int h = 0; h < 2; h++)
          if (activate && has_kind(TAG_KINDS[(j * 8 + i * 2 + h) * 16 +: 16], kind)) begin
            plan_pair = head_order[2*i +: 2];
            tag_entry.client = head.client;
            tag_entry.valid  = head_beats[{plan_pair, h == 1}];
            tag_entry.beat   = {plan_pair, h == 1};
            tag_entry.last   = (head.last_beat == {plan_pair, h == 1});
            tag_new[j] = tag_entry;
          end
    end

    ack_entry.valid  = 1'b1;
    ack_entry.client = head.client;
    ack_entry.slot   = head.slot;
    for (int j = 0; j < ACK_DEPTH; j++)
      ack_new[j] = (activate && has_kind(ACK_KINDS[j * 16 +: 16], kind)) ? ack_entry : '0;
  end

  // the slots shift towards index 0, and the scheduling rules keep a new
  // entry off every index that is still occupied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < COL_DEPTH; j++)   column_slot[j] <= '0;
      for (int j = 0; j < FETCH_DEPTH; j++) fetch_slot[j]  <= '0;
      for (int j = 0; j < TAG_DEPTH; j++)   tag_slot[j]    <= '0;
      for (int j = 0; j < ACK_DEPTH; j++)   ack_slot[j]    <= '0;
    end else begin
      for (int j = 0; j < COL_DEPTH - 1; j++)   column_slot[j] <= column_slot[j+1] | column_new[j];
      for (int j = 0; j < FETCH_DEPTH - 1; j++) fetch_slot[j]  <= fetch_slot[j+1] | fetch_new[j];
      for (int j = 0; j < TAG_DEPTH - 1; j++)   tag_slot[j]    <= tag_slot[j+1] | tag_new[j];
      for (int j = 0; j < ACK_DEPTH - 1; j++)   ack_slot[j]    <= ack_slot[j+1] | ack_new[j];
      column_slot[COL_DEPTH-1]  <= column_new[COL_DEPTH-1];
      fetch_slot[FETCH_DEPTH-1] <= fetch_new[FETCH_DEPTH-1];
      tag_slot[TAG_DEPTH-1]     <= tag_new[TAG_DEPTH-1];
      ack_slot[ACK_DEPTH-1]     <= ack_new[ACK_DEPTH-1];
    end
  end

  // bank, tRRD and column timers. Bit k of read_by and write_by is set when a
  // column of that kind may go k cycles after the next cycle.
  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_wait_next[b] = (bank_wait[b] != 0) ? bank_wait[b] - 5'd1 : 5'd0;
    rrd_wait_next = (rrd_wait != 0) ? rrd_wait - 2'd1 : 2'd0;
    read_by_next  = {1'b1, read_by[15:1]};
    write_by_next = {1'b1, write_by[15:1]};
    if (activate) begin
      bank_wait_next[head.bank] = BANK_HOLD[kind*5 +: 5];
      rrd_wait_next = 2'(T_RRD - 1);
      read_by_next  = READ_BY[kind*16 +: 16];
      write_by_next = WRITE_BY[kind*16 +: 16];
    end
  end

  // bank_near is set when a bank timer will be at most 2, and so at most 1
  // a cycle later, which takes the timer arithmetic off the early check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) bank_wait[b] <= '0;
      bank_near <= '1;
      rrd_wait <= '0;
      read_by  <= '1;
      write_by <= '1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_wait[b] <= bank_wait_next[b];
        bank_near[b] <= bank_wait_next[b] <= 5'd2;
      end
      rrd_wait <= rrd_wait_next;
      read_by  <= read_by_next;
      write_by <= write_by_next;
    end
  end

  // initialization after every reset, then periodic refresh
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      warm <= 1'b0;
    else if (state == S_READY)
      warm <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= S_WAIT;
      sequence_wait   <= '0;
      init_refreshes  <= '0;
      refresh_timer   <= '0;
      refresh_pending <= 1'b0;
      refresh_wait    <= '0;
      ready           <= 1'b0;
    end else begin
      if (refresh_wait != 0)
        refresh_wait <= refresh_wait - 5'd1;
      if (sequence_wait != 0)
        sequence_wait <= sequence_wait - 16'd1;

      case (state)
        S_WAIT: begin
          // the long power-up wait is needed once. A later reset keeps the
          // refresh gap short, so that the memory contents survive it.
          if (init_refreshes == 0) begin
            sequence_wait  <= warm ? 16'(RESTART_WAIT) : 16'(INIT_WAIT);
            init_refreshes <= 4'(INIT_REFRESHES);
          end else if (sequence_wait == 16'd1)
            state <= S_PRECHARGE;
        end
        S_PRECHARGE: begin
          sequence_wait <= 16'(T_RP);
          state         <= S_REFRESH;
        end
        S_REFRESH: begin
          if (sequence_wait <= 16'd1) begin
            sequence_wait  <= 16'(T_RFC);
            init_refreshes <= init_refreshes - 4'd1;
            if (init_refreshes == 4'd1)
              state <= S_MODE;
          end
        end
        S_MODE: begin
          if (sequence_wait <= 16'd1) begin
            sequence_wait <= 16'(T_MRD);
            state         <= S_SETTLE;
          end
        end
        S_SETTLE: begin
          if (sequence_wait <= 16'd1) begin
            state         <= S_READY;
            ready         <= 1'b1;
            refresh_timer <= 12'(REFRESH_INTERVAL - 1);
          end
        end
        default: begin
          if (refresh_timer == 0) begin
            refresh_timer   <= 12'(REFRESH_INTERVAL - 1);
            refresh_pending <= 1'b1;
          end else
            refresh_timer <= refresh_timer - 12'd1;
          if (refresh_pending && sequence_command) begin
            refresh_pending <= 1'b0;
            refresh_wait    <= 5'(T_RFC - 1);
          end
        end
      endcase
    end
  end

  // command selection: columns first, then activate, then the sequencer
  always_comb begin
    command          = CMD_NOP;
    command_ba       = '0;
    command_a        = '0;
    sequence_command = 1'b0;
    if (column_now.valid) begin
      command    = column_now.write ? CMD_WRITE : CMD_READ;
      command_ba = column_now.bank;
      command_a  = {2'b00, column_now.precharge, 1'b0, column_now.column};
    end else if (activate) begin
      command    = CMD_ACTIVATE;
      command_ba = head.bank;
      command_a  = head.row;
    end else begin
      case (state)
        S_PRECHARGE: begin
          command   = CMD_PRECHARGE;
          command_a = 13'h0400;
        end
        S_REFRESH:
          if (sequence_wait <= 16'd1)
            command = CMD_REFRESH;
        S_MODE:
          if (sequence_wait <= 16'd1) begin
            command   = CMD_MODE;
            command_a = MODE_WORD;
          end
        S_READY:
          if (refresh_pending && refresh_wait == 0 && !columns_pending && banks_idle && !pending_valid) begin
            command          = CMD_REFRESH;
            sequence_command = 1'b1;
          end
        default: ;
      endcase
    end
  end

  // pad registers, before one more stage in the i/o cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <= CMD_INHIBIT;
      pad_ba         <= '0;
      pad_a          <= '0;
      pad_dqm        <= '1;
      pad_dq_out     <= '0;
      pad_dq_oe      <= '0;
      buffer_q_valid <= 1'b0;
      stat_activate  <= 1'b0;
      stat_refresh   <= 1'b0;
    end else begin
      {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <= command;
      pad_ba         <= command_ba;
      pad_a          <= command_a;
      buffer_q_valid <= fetch_now.valid;
      pad_dq_out     <= buffer_q[63:0];
      pad_dqm        <= buffer_q_valid ? ~buffer_q[71:64] : 8'h00;
      pad_dq_oe      <= {8{buffer_q_valid}};
      stat_activate  <= (command == CMD_ACTIVATE);
      stat_refresh   <= (command == CMD_REFRESH);
    end
  end

  assign pad_cke = 1'b1;

  // read data and write acknowledgments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_beat  <= '0;
      rd_last  <= 1'b0;
      wr_ack   <= '0;
    end else begin
      rd_valid <= '0;
      if (tag_now.valid)
        rd_valid[tag_now.client] <= 1'b1;
      rd_beat <= tag_now.beat;
      rd_last <= tag_now.last;
      wr_ack  <= '0;
      if (ack_now.valid)
        wr_ack[ack_now.client] <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    rd_data <= pad_dq_in;

endmodule
