`timescale 1ns / 1ps

module tb_payload;

  import rrs_pkg::*;

  localparam int ENGINES      = 2;
  localparam int READ_LATENCY = 7;

  logic clk = 0;
  always #10 clk = !clk;

  logic rst_n = 0;
  int   cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // dut
  logic  [PORTS-1:0]          alloc_valid = '0, alloc_ready;
  logic  [PORTS-1:0][2:0]     alloc_count = '0;
  logic  [PORTS-1:0]          alloc_done, alloc_ok;
  cell_t [PORTS-1:0][3:0]     alloc_cells;
  logic  [PORTS-1:0]          pw_valid = '0, pw_ready;
  cell_t [PORTS-1:0]          pw_cell = '0;
  logic  [PORTS-1:0][3:0]     pw_word = '0;
  logic  [PORTS-1:0][127:0]   pw_data = '0;
  logic  [PORTS-1:0]          commit_valid = '0, commit_ready;
  pkt_t  [PORTS-1:0]          commit_pkt = '0;
  cell_t [PORTS-1:0][3:0]     commit_cells = '0;
  logic  [PORTS-1:0]          abort_valid = '0, abort_ready;
  cell_t [PORTS-1:0][3:0]     abort_cells = '0;
  logic  [PORTS-1:0][2:0]     abort_count = '0;
  logic  [PORTS-1:0]          cmt_valid, cmt_ready = '0;
  pkt_t  [PORTS-1:0]          cmt_pkt;
  logic                       pt_req_valid = 0, pt_req_ready;
  cell_t                      pt_pkt = '0;
  logic                       pt_rsp_valid, pt_rsp_double;
  pkt_t                       pt_rsp_pkt;
  cell_t [3:0]                pt_rsp_cells;
  logic  [ENGINES-1:0]        rd_valid = '0, rd_ready;
  cell_t [ENGINES-1:0]        rd_cell = '0;
  logic  [ENGINES-1:0][3:0]   rd_word = '0;
  logic  [ENGINES-1:0]        rd_rsp_valid, rd_single, rd_double;
  logic  [ENGINES-1:0][127:0] rd_data;
  logic                       free_valid = 0, free_ready;
  cell_t                      free_pkt = '0;
  logic  [$clog2(CELLS+1)-1:0] free_count;
  logic                       inject_payload_single = 0, inject_payload_double = 0;
  logic                       inject_table_single = 0, inject_table_double = 0;
  logic  [15:0]               payload_single_count, payload_double_count;
  logic  [15:0]               table_single_count, table_double_count;

  rrs_payload #(.ENGINES(ENGINES)) dut (.*);

  // checks, one pass or fail each
  typedef enum int {
    ALLOC_TIME, ALLOC_CELLS, NO_DENY, WRITE_WAIT, CMT_ORDER, TABLE_READ, READ_DATA,
    READ_LATENCY_FIXED, FREE_COUNT, PAYLOAD_SINGLE, PAYLOAD_DOUBLE, TABLE_SINGLE, TABLE_DOUBLE,
    EXHAUST, LAST_WORD, RESET_QUIET, RESET_FIRST_CYCLE, RESET_FREE_COUNT, CHECKS
  } check_t;

  int errors [CHECKS];
  int hits   [CHECKS];

  task automatic fail(input check_t check, input string text);
    errors[check]++;
    if (errors[check] <= 3)
      $display("%0d: %s: %s", cycle, check.name(), text);
  endtask

  // model
  typedef enum int {FREE, HELD, STORED} cell_state_t;

  typedef struct {
    pkt_t        pkt;
    cell_t [3:0] cells;
    int          count;
    int          flip;
  } entry_t;

  cell_state_t  state [CELLS];
  logic [127:0] words [CELLS * 16];
  int           word_flip [CELLS * 16];
  entry_t       table_model [CELLS];
  int           leaked = 0;
  int           payload_armed = 0, table_armed = 0;
  bit           plentiful = 1;

  pkt_t   expected_cmt [PORTS][$];
  entry_t lookups [$];
  entry_t engine_work [ENGINES][$];
  entry_t frees [$];
  int     busy = 0;

  function automatic int cells_for(input int seglen);
    return (seglen <= 256) ? 1 : (seglen + 255) / 256;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // lanes
  task automatic allocate(input int p, input int n, output bit ok, output cell_t [3:0] cells);
    int start;
    start = cycle;
    alloc_valid[p] = 1;
    alloc_count[p] = 3'(n);
    #1;
    while (!alloc_ready[p]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    alloc_valid[p] = 0;
    while (!alloc_done[p])
      @(negedge clk);
    hits[ALLOC_TIME]++;
    if (cycle - start > 8)
      fail(ALLOC_TIME, $sformatf("lane %0d done %0d cycles after the request", p, cycle - start));
    ok    = alloc_ok[p];
    cells = alloc_cells[p];
    if (ok) begin
      hits[ALLOC_CELLS]++;
      for (int i = 0; i < n; i++) begin
        if (state[cells[i]] != FREE)
          fail(ALLOC_CELLS, $sformatf("cell %0d handed out while %s", cells[i], state[cells[i]].name()));
        state[cells[i]] = HELD;
      end
    end
    if (plentiful)
      hits[NO_DENY]++;
    if (!ok && plentiful) begin
      fail(NO_DENY, $sformatf("lane %0d denied %0d cells with %0d free", p, n, free_count));
    end
  endtask

  task automatic write_word(input int p, input cell_t target, input int word, input bit paced,
                            inout int next_time);
    int start;
    while (paced && cycle < next_time)
      @(negedge clk);
    start = cycle;
    pw_valid[p] = 1;
    pw_cell[p]  = target;
    pw_word[p]  = 4'(word);
    pw_data[p]  = random_word();
    #1;
    while (!pw_ready[p]) begin
      @(negedge clk);
      #1;
    end
    if (paced) begin
      hits[WRITE_WAIT]++;
      if (cycle - start > 3)
        fail(WRITE_WAIT, $sformatf("lane %0d waited %0d cycles to write", p, cycle - start));
    end
    next_time = start + 4;
    words[target * 16 + word]     = pw_data[p];
    word_flip[target * 16 + word] = payload_armed;
    payload_armed = 0;
    @(negedge clk);
    pw_valid[p] = 0;
  endtask

  task automatic commit(input int p, input entry_t entry);
    commit_valid[p] = 1;
    commit_pkt[p]   = entry.pkt;
    commit_cells[p] = entry.cells;
    #1;
    while (!commit_ready[p]) begin
      @(negedge clk);
      #1;
    end
    entry.flip = table_armed;
    table_armed = 0;
    table_model[entry.pkt.pkt] = entry;
    for (int i = 0; i < entry.count; i++)
      state[entry.cells[i]] = STORED;
    expected_cmt[p].push_back(entry.pkt);
    @(negedge clk);
    commit_valid[p] = 0;
  endtask

  task automatic abort(input int p, input cell_t [3:0] cells, input int n);
    abort_valid[p] = 1;
    abort_cells[p] = cells;
    abort_count[p] = 3'(n);
    #1;
    while (!abort_ready[p]) begin
      @(negedge clk);
      #1;
    end
    for (int i = 0; i < n; i++)
      state[cells[i]] = FREE;
    @(negedge clk);
    abort_valid[p] = 0;
  endtask

  task automatic packet(input int p, input int seglen, input bit paced, input bit keep);
    bit          ok;
    cell_t [3:0] cells;
    int          n, next_time;
    entry_t      entry;
    n = cells_for(seglen);
    allocate(p, n, ok, cells);
    if (!ok)
      return;
    next_time = 0;
    for (int w = 0; w < (seglen + 15) / 16; w++)
      write_word(p, cells[w / 16], w % 16, paced, next_time);
    entry.pkt        = pkt_t'({$urandom(), $urandom(), $urandom(), $urandom()});
    entry.pkt.pkt    = cells[0];
    entry.pkt.seglen = 11'(seglen);
    entry.pkt.port   = 2'(p);
    entry.cells      = cells;
    entry.count      = n;
    if (keep)
      commit(p, entry);
    else
      abort(p, cells, n);
  endtask

  function automatic int random_seglen();
    case ($urandom_range(3))
      0:       return $urandom_range(16);
      1:       return 1024;
      default: return $urandom_range(1024);
    endcase
  endfunction

  task automatic lane(input int p, input int packets, input bit paced);
    @(negedge clk);
    for (int k = 0; k < packets; k++) begin
      packet(p, random_seglen(), paced, $urandom_range(4) != 0);
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  // cmt monitor
  bit cmt_random = 1;

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++)
      cmt_ready[p] <= cmt_random ? 1'($urandom_range(2) != 0) : 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (cmt_valid[p] && cmt_ready[p]) begin
          hits[CMT_ORDER]++;
          if (expected_cmt[p].size() == 0) begin
            fail(CMT_ORDER, $sformatf("lane %0d committed packet %0d unexpectedly", p, cmt_pkt[p].pkt));
          end else begin
            pkt_t expected;
            expected = expected_cmt[p].pop_front();
            if (cmt_pkt[p] !== expected)
              fail(CMT_ORDER, $sformatf("lane %0d cmt %h, expected %h", p, cmt_pkt[p], expected));
            else
              lookups.push_back(table_model[expected.pkt]);
          end
        end
      end
    end
  end

  // table lookups for both engines
  int next_engine = 0;

  task automatic lookup_loop();
    forever begin
      entry_t entry;
      while (lookups.size() == 0)
        @(negedge clk);
      entry = lookups.pop_front();
      busy++;
      pt_req_valid = 1;
      pt_pkt       = entry.pkt.pkt;
      #1;
      while (!pt_req_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      pt_req_valid = 0;
      @(negedge clk);
      hits[TABLE_READ]++;
      if (!pt_rsp_valid)
        fail(TABLE_READ, "no table response two cycles after the request");
      if (entry.flip == 2) begin
        hits[TABLE_DOUBLE]++;
        if (!pt_rsp_double)
          fail(TABLE_DOUBLE, "double error in the table not reported");
      end else begin
        pkt_t kept;
        // the table leaves the frame stamp out
        kept       = entry.pkt;
        kept.stamp = '0;
        if (pt_rsp_double)
          fail(TABLE_READ, "unexpected double error");
        if (pt_rsp_pkt !== kept)
          fail(TABLE_READ, $sformatf("entry %h, expected %h", pt_rsp_pkt, kept));
        for (int i = 0; i < entry.count; i++)
          if (pt_rsp_cells[i] !== entry.cells[i])
            fail(TABLE_READ, $sformatf("cell %0d is %0d, expected %0d", i, pt_rsp_cells[i], entry.cells[i]));
      end
      engine_work[next_engine].push_back(entry);
      next_engine = (next_engine + 1) % ENGINES;
      busy--;
    end
  endtask

  // placement engines
  typedef struct {
    int           accepted;
    logic [127:0] data;
    int           flip;
  } read_t;

  read_t pending_reads [ENGINES][$];
  int    latency_seen = -1;

  task automatic engine_loop(input int e);
    forever begin
      entry_t entry;
      int     nwords;
      while (engine_work[e].size() == 0)
        @(negedge clk);
      entry = engine_work[e].pop_front();
      busy++;
      nwords = (int'(entry.pkt.seglen) + 15) / 16;
      for (int w = 0; w < nwords; w++) begin
        cell_t target;
        target = entry.cells[w / 16];
        rd_valid[e] = 1;
        rd_cell[e]  = target;
        rd_word[e]  = 4'(w % 16);
        #1;
        while (!rd_ready[e]) begin
          @(negedge clk);
          #1;
        end
        pending_reads[e].push_back('{cycle, words[target * 16 + w % 16], word_flip[target * 16 + w % 16]});
        @(negedge clk);
        rd_valid[e] = 0;
        if ($urandom_range(3) == 0)
          @(negedge clk);
      end
      while (pending_reads[e].size() != 0)
        @(negedge clk);
      frees.push_back(entry);
      busy--;
    end
  endtask

  for (genvar e = 0; e < ENGINES; e++) begin : g_read_monitor
    always @(posedge clk) begin
      if (rst_n && rd_rsp_valid[e]) begin
        if (pending_reads[e].size() == 0) begin
          fail(READ_DATA, $sformatf("engine %0d response without a request", e));
        end else begin
          read_t item;
          int    latency;
          item    = pending_reads[e].pop_front();
          latency = cycle - item.accepted;
          hits[READ_LATENCY_FIXED]++;
          if (latency_seen < 0)
            latency_seen = latency;
          if (latency != latency_seen || latency != READ_LATENCY)
            fail(READ_LATENCY_FIXED, $sformatf("engine %0d latency %0d", e, latency));
          case (item.flip)
            -1: ;
            1: begin
              hits[PAYLOAD_SINGLE]++;
              if (!rd_single[e] || rd_double[e] || rd_data[e] !== item.data)
                fail(PAYLOAD_SINGLE, "single error not corrected and flagged");
            end
            2: begin
              hits[PAYLOAD_DOUBLE]++;
              if (rd_single[e] || !rd_double[e])
                fail(PAYLOAD_DOUBLE, "double error not flagged");
            end
            default: begin
              hits[READ_DATA]++;
              if (rd_data[e] !== item.data || rd_single[e] || rd_double[e])
                fail(READ_DATA, $sformatf("engine %0d read %h, expected %h", e, rd_data[e], item.data));
            end
          endcase
        end
      end
    end
  end

  // frees
  task automatic free_loop();
    forever begin
      entry_t entry;
      while (frees.size() == 0)
        @(negedge clk);
      entry = frees.pop_front();
      busy++;
      free_valid = 1;
      free_pkt   = entry.pkt.pkt;
      #1;
      while (!free_ready) begin
        @(negedge clk);
        #1;
      end
      for (int i = 0; i < entry.count; i++)
        state[entry.cells[i]] = FREE;
      if (entry.flip == 2)
        leaked += entry.count;
      @(negedge clk);
      free_valid = 0;
      busy--;
    end
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (busy == 0 && lookups.size() == 0 && frees.size() == 0 &&
          engine_work[0].size() == 0 && engine_work[1].size() == 0 &&
          expected_cmt[0].size() + expected_cmt[1].size() + expected_cmt[2].size() + expected_cmt[3].size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic check_free_count(input check_t check);
    int model_free;
    model_free = 0;
    foreach (state[c])
      model_free += int'(state[c] == FREE);
    hits[check]++;
    if (int'(free_count) != model_free - leaked)
      fail(check, $sformatf("free_count %0d, model %0d less %0d leaked", free_count, model_free, leaked));
  endtask

  task automatic pulse(ref logic signal);
    signal = 1;
    @(negedge clk);
    signal = 0;
    @(negedge clk);
  endtask

  int passed = 0, failed = 0;

  initial begin
    foreach (state[c])
      state[c] = FREE;
    repeat (3) @(negedge clk);
    rst_n = 1;

    fork
      lookup_loop();
      engine_loop(0);
      engine_loop(1);
      free_loop();
    join_none

    // line-rate lanes, then back-to-back lanes
    fork
      lane(0, 400, 1);
      lane(1, 400, 1);
      lane(2, 400, 1);
      lane(3, 400, 1);
    join
    fork
      lane(0, 200, 0);
      lane(1, 200, 0);
      lane(2, 200, 0);
      lane(3, 200, 0);
    join
    drain();
    check_free_count(FREE_COUNT);

    // error injection, one lane at a time
    pulse(inject_payload_single);
    payload_armed = 1;
    packet(0, 40, 0, 1);
    drain();
    pulse(inject_payload_double);
    payload_armed = 2;
    packet(1, 40, 0, 1);
    drain();
    pulse(inject_table_single);
    table_armed = 1;
    packet(2, 300, 0, 1);
    drain();
    pulse(inject_table_double);
    table_armed = 2;
    packet(3, 600, 0, 1);
    drain();
    hits[PAYLOAD_SINGLE]++;
    if (payload_single_count != 1)
      fail(PAYLOAD_SINGLE, $sformatf("counter %0d", payload_single_count));
    hits[PAYLOAD_DOUBLE]++;
    if (payload_double_count != 1)
      fail(PAYLOAD_DOUBLE, $sformatf("counter %0d", payload_double_count));
    // each table entry is read twice, by the lookup and by the free
    hits[TABLE_SINGLE]++;
    if (table_single_count != 2)
      fail(TABLE_SINGLE, $sformatf("counter %0d", table_single_count));
    hits[TABLE_DOUBLE]++;
    if (table_double_count != 2 || leaked != 3)
      fail(TABLE_DOUBLE, $sformatf("counter %0d, %0d cells leaked", table_double_count, leaked));
    check_free_count(TABLE_DOUBLE);

    // the last word is readable in the first cycle of cmt
    begin
      bit          ok;
      cell_t [3:0] cells;
      int          next_time;
      entry_t      entry;
      logic [127:0] last;
      cmt_random = 0;
      allocate(2, 1, ok, cells);
      next_time = 0;
      write_word(2, cells[0], 0, 0, next_time);
      entry.pkt        = '0;
      entry.pkt.pkt    = cells[0];
      entry.pkt.seglen = 11'd16;
      entry.pkt.port   = 2'd2;
      entry.cells      = cells;
      entry.count      = 1;
      entry.flip       = 0;
      last = words[cells[0] * 16];
      fork
        commit(2, entry);
        begin
          while (!cmt_valid[2])
            @(negedge clk);
          rd_valid[1] = 1;
          rd_cell[1]  = cells[0];
          rd_word[1]  = 4'd0;
          #1;
          while (!rd_ready[1]) begin
            @(negedge clk);
            #1;
          end
          pending_reads[1].push_back('{cycle, last, 0});
          hits[LAST_WORD]++;
          @(negedge clk);
          rd_valid[1] = 0;
        end
      join
      drain();
      cmt_random = 1;
    end

    // run the list dry: fours until denied, then ones
    plentiful = 0;
    begin
      cell_t [3:0] held [$];
      int          sizes [$];
      int          available, taken;
      bit          ok;
      cell_t [3:0] cells;
      available = int'(free_count);
      taken = 0;
      forever begin
        int n;
        n = (available - taken >= 4) ? 4 : 1;
        allocate(0, n, ok, cells);
        if (!ok)
          break;
        held.push_back(cells);
        sizes.push_back(n);
        taken += n;
      end
      hits[EXHAUST]++;
      if (taken != available || free_count != 0)
        fail(EXHAUST, $sformatf("%0d of %0d cells handed out, free_count %0d", taken, available, free_count));
      while (held.size() != 0)
        abort(held.size() % PORTS, held.pop_front(), sizes.pop_front());
      drain();
      check_free_count(EXHAUST);
    end
    plentiful = 1;

    // reset in mid-packet with every request held up
    fork
      packet(1, 1024, 1, 1);
      begin
        repeat (20) @(negedge clk);
        #3 rst_n = 0;
      end
    join_any
    @(negedge clk);
    alloc_valid  = '1;
    alloc_count  = '{default: 3'd1};
    pw_valid     = '1;
    commit_valid = '1;
    abort_valid  = '1;
    rd_valid     = '1;
    pt_req_valid = 1;
    free_valid   = 1;
    repeat (5) begin
      @(negedge clk);
      hits[RESET_QUIET]++;
      if (alloc_ready != 0 || pw_ready != 0 || commit_ready != 0 || abort_ready != 0 ||
          rd_ready != 0 || pt_req_ready || free_ready || cmt_valid != 0 || rd_rsp_valid != 0)
        fail(RESET_QUIET, $sformatf("ready in reset: alloc %b pw %b commit %b abort %b rd %b pt %b free %b cmt %b rsp %b",
             alloc_ready, pw_ready, commit_ready, abort_ready, rd_ready, pt_req_ready, free_ready, cmt_valid, rd_rsp_valid));
    end
    commit_valid = '0;
    abort_valid  = '0;
    free_valid   = 0;
    rst_n = 1;
    #1;
    hits[RESET_FIRST_CYCLE]++;
    if (alloc_ready == 0 || pw_ready == 0 || rd_ready == 0 || !pt_req_ready)
      fail(RESET_FIRST_CYCLE, $sformatf("ready alloc %b pw %b rd %b pt %b", alloc_ready, pw_ready, rd_ready, pt_req_ready));
    for (int e = 0; e < ENGINES; e++)
      if (rd_ready[e])
        pending_reads[e].push_back('{cycle, '0, -1});
    @(negedge clk);
    alloc_valid  = '0;
    pw_valid     = '0;
    rd_valid     = '0;
    pt_req_valid = 0;
    repeat (20) @(negedge clk);
    hits[RESET_FREE_COUNT]++;
    if (free_count != CELLS - 1)
      fail(RESET_FREE_COUNT, $sformatf("free_count %0d after reset and one grant", free_count));

    for (check_t check = check_t'(0); check != CHECKS; check = check.next()) begin
      if (errors[check] == 0 && hits[check] > 0) begin
        passed++;
      end else begin
        failed++;
        $display("%s: %0d errors in %0d checks", check.name(), errors[check], hits[check]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
