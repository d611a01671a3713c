module rrs_core_holes
  import rrs_pkg::*;
#(
  parameter int RUNS = 512
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic  [BANKS-1:0]       base_valid,
  output logic  [BANKS-1:0]       base_offer,
  input  logic  [BANKS-1:0]       base_take,
  input  qp_t   [BANKS-1:0]       base_qp,
  input  logic  [BANKS-1:0]       lost_valid,
  input  psn_t  [BANKS-1:0]       lost_first,
  input  logic  [BANKS-1:0][7:0]  lost_count,

  input  logic                    clear_valid,
  output logic                    clear_ready,
  input  qp_t                     clear_qp,

  input  logic                    hq_valid,
  output logic                    hq_ready,
  input  qp_t                     hq_qp,
  input  psn_t                    hq_first,
  input  logic [10:0]             hq_count,
  output logic                    hq_rsp_valid,
  output psn_t                    hq_rsp_psn,
  output logic                    hq_rsp_known
);

  localparam int RUN_BITS = $clog2(RUNS);

  typedef logic [RUN_BITS-1:0] run_t;

  typedef struct packed {
    qp_t        qp;
    psn_t       first;
    logic [7:0] count;
  } lost_t;

  // per-qp list of the runs not yet passed by a query; lossy marks a list
  // that missed a run because the pool was empty
  typedef struct packed {
    logic lossy;
    logic valid;
    run_t head;
    run_t tail;
  } list_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_INSERT,
    S_CLEAR_HEAD,
    S_CLEAR_WALK,
    S_QUERY_HEAD,
    S_QUERY_WALK
  } state_t;

  state_t state;

  // runs from each bank, in base-stream order
  logic  [BANKS-1:0] run_room, run_valid, run_pop, run_grant;
  lost_t [BANKS-1:0] run_head;
  logic  [1:0]       run_pick;
  logic              init_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rrs_fifo_sync #(.WIDTH($bits(lost_t)), .DEPTH(4)) runs (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (base_take[b] && lost_valid[b]),
      .in_ready  (run_room[b]),
      .in_data   ({base_qp[b], lost_first[b], lost_count[b]}),
      .out_valid (run_valid[b]),
      .out_ready (run_pop[b]),
      .out_data  (run_head[b]),
      .count     ()
    );

    assign base_offer[b] = base_valid[b] && (!lost_valid[b] || (run_room[b] && init_done));
  end

  rrs_arbiter_rr #(.N(BANKS)) run_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (run_valid),
    .accept      (state == S_IDLE),
    .grant       (run_grant),
    .grant_index (run_pick)
  );

  // free runs form one chain through run_next, linked once after reset
  logic [RUN_BITS:0] init_count;
  logic              free_avail, free_pop, free_push, free_advance;
  run_t              free_head, free_tail;

  assign init_done = init_count[RUN_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      init_count <= '0;
    else if (!init_done)
      init_count <= init_count + 1'b1;
  end

  // memories
  logic         list_re, list_we, data_re, data_we, next_re, next_we;
  qp_t          list_raddr, list_waddr;
  list_t        list_rdata, list_wdata;
  run_t         data_raddr, data_waddr, next_raddr, next_waddr, next_wdata, next_rdata;
  logic [31:0]  data_wdata, data_rdata;

  rrs_sram_1r1w #(.WIDTH($bits(list_t)), .DEPTH(QPS)) lists (
    .clk (clk), .we (list_we), .waddr (list_waddr), .wdata (list_wdata),
    .re (list_re), .raddr (list_raddr), .rdata (list_rdata)
  );

  rrs_sram_1r1w #(.WIDTH(32), .DEPTH(RUNS)) run_data (
    .clk (clk), .we (data_we), .waddr (data_waddr), .wdata (data_wdata),
    .re (data_re), .raddr (data_raddr), .rdata (data_rdata)
  );

  rrs_sram_1r1w #(.WIDTH(RUN_BITS), .DEPTH(RUNS)) run_next (
    .clk (clk), .we (next_we), .waddr (next_waddr), .wdata (next_wdata),
    .re (next_re), .raddr (next_raddr), .rdata (next_rdata)
  );

  // operation in progress
  qp_t         op_qp;
  psn_t        op_run_first, op_first, op_end;
  logic [7:0]  op_run_count;
  run_t        op_tail;
  logic        op_lossy;
  run_t        cursor;
  logic        query_held;
  logic        clear_held;
  qp_t         clear_qp_held, query_qp_held;

  always_ff @(posedge clk) begin
    if (clear_valid && clear_ready)
      clear_qp_held <= clear_qp;
    if (hq_valid && hq_ready)
      query_qp_held <= hq_qp;
  end

  assign hq_ready    = rst_n && !query_held;
  assign clear_ready = rst_n && !clear_held;

  // the walk looks at the run under the cursor
  psn_t run_first, run_end;
  logic run_below, run_inside;

  assign run_first  = data_rdata[31:8];
  assign run_end    = data_rdata[31:8] + 24'(data_rdata[7:0]);
  assign run_below  = !psn_lt(op_first, run_end);
  assign run_inside = psn_lt(run_first, op_end);

  logic start_insert, start_clear, start_query;

  always_comb begin
    start_insert = state == S_IDLE && init_done && run_valid != '0;
    start_clear  = state == S_IDLE && init_done && run_valid == '0 && clear_held;
    start_query  = state == S_IDLE && init_done && run_valid == '0 && !clear_held && query_held;

    run_pop = start_insert ? run_grant : '0;

    list_re    = start_insert || start_clear || start_query;
    list_raddr = start_insert ? run_head[run_pick].qp : start_clear ? clear_qp_held : query_qp_held;

    // the lists start empty; they are cleared while the free chain is linked
    list_we    = !init_done;
    list_waddr = init_done ? op_qp : init_count[$bits(qp_t)-1:0];
    list_wdata = '0;
    data_we    = 1'b0;
    data_waddr = free_head;
    data_wdata = {op_run_first, op_run_count};
    data_re    = 1'b0;
    data_raddr = list_rdata.head;
    next_we    = !init_done;
    next_waddr = init_done ? list_rdata.tail : init_count[RUN_BITS-1:0];
    next_wdata = init_done ? free_head : init_count[RUN_BITS-1:0] + 1'b1;
    next_re    = 1'b0;
    next_raddr = list_rdata.head;
    free_pop   = 1'b0;
    free_push  = 1'b0;

    case (state)
      S_INSERT: begin
        list_we = 1'b1;
        if (free_avail) begin
          free_pop   = 1'b1;
          data_we    = 1'b1;
          next_we    = list_rdata.valid;

          // the successor of the taken run becomes the free head a cycle
          // later, in the idle cycle that always follows an insert
          next_re    = 1'b1;
          next_raddr = free_head;

          list_wdata = '{lossy: list_rdata.lossy, valid: 1'b1,
                         head: list_rdata.valid ? list_rdata.head : free_head, tail: free_head};
        end else begin
          list_wdata       = list_rdata;
          list_wdata.lossy = 1'b1;
        end
      end

      // both heads link the list behind the free tail, and the walk moves
      // the tail over the runs it passes. After a query that passes none the
      // link is never followed.
      S_CLEAR_HEAD: begin
        next_re    = list_rdata.valid;
        next_we    = list_rdata.valid && free_avail;
        next_waddr = free_tail;
        next_wdata = list_rdata.head;
        if (!list_rdata.valid)
          list_we = 1'b1;
      end

      S_CLEAR_WALK: begin
        free_push  = 1'b1;
        next_re    = cursor != op_tail;
        next_raddr = next_rdata;
        list_we    = cursor == op_tail;
      end

      S_QUERY_HEAD: begin
        data_re    = list_rdata.valid;
        next_re    = list_rdata.valid;
        next_we    = list_rdata.valid && free_avail;
        next_waddr = free_tail;
        next_wdata = list_rdata.head;
      end

      S_QUERY_WALK: begin
        if (run_below) begin
          free_push  = 1'b1;
          data_re    = cursor != op_tail;
          data_raddr = next_rdata;
          next_re    = cursor != op_tail;
          next_raddr = next_rdata;
          list_we    = cursor == op_tail;
        end else begin
          list_we    = 1'b1;
          list_wdata = '{lossy: op_lossy, valid: 1'b1, head: cursor, tail: op_tail};
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      query_held   <= 1'b0;
      clear_held   <= 1'b0;
      hq_rsp_valid <= 1'b0;
      hq_rsp_known <= 1'b0;
      hq_rsp_psn   <= '0;
    end else begin
      hq_rsp_valid <= 1'b0;

      if (hq_valid && hq_ready)
        query_held <= 1'b1;
      if (clear_valid && clear_ready)
        clear_held <= 1'b1;

      case (state)
        S_IDLE:
          if (start_insert)
            state <= S_INSERT;
          else if (start_clear)
            state <= S_CLEAR_HEAD;
          else if (start_query)
            state <= S_QUERY_HEAD;

        S_INSERT:
          state <= S_IDLE;

        S_CLEAR_HEAD:
          if (list_rdata.valid)
            state <= S_CLEAR_WALK;
          else begin
            clear_held <= 1'b0;
            state      <= S_IDLE;
          end

        S_CLEAR_WALK:
          if (cursor == op_tail) begin
            clear_held <= 1'b0;
            state      <= S_IDLE;
          end

        S_QUERY_HEAD:
          if (!list_rdata.valid) begin
            query_held   <= 1'b0;
            hq_rsp_valid <= 1'b1;
            hq_rsp_known <= 1'b0;
            state        <= S_IDLE;
          end else
            state <= S_QUERY_WALK;

        S_QUERY_WALK:
          if (!run_below || cursor == op_tail) begin
            query_held   <= 1'b0;
            hq_rsp_valid <= 1'b1;
            hq_rsp_known <= !run_below && run_inside && !op_lossy;
            hq_rsp_psn   <= psn_lt(run_first, op_first) ? op_first : run_first;
            state        <= S_IDLE;
          end

        default:
          state <= S_IDLE;
      endcase
    end
  end

  // free chain, empty once its last run is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head    <= '0;
      free_tail    <= run_t'(RUNS - 1);
      free_avail   <= 1'b1;
      free_advance <= 1'b0;
    end else begin
      free_advance <= free_pop;
      if (free_advance)
        free_head <= next_rdata;
      else if ((state == S_CLEAR_HEAD || state == S_QUERY_HEAD) && list_rdata.valid && !free_avail)
        free_head <= list_rdata.head;

      if (free_push) begin
        free_tail  <= cursor;
        free_avail <= 1'b1;
      end else if (free_pop && free_head == free_tail) begin
        free_avail <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hq_valid && hq_ready) begin
      op_first <= hq_first;
      op_end   <= hq_first + 24'(hq_count);
    end

    if (start_insert) begin
      op_qp        <= run_head[run_pick].qp;
      op_run_first <= run_head[run_pick].first;
      op_run_count <= run_head[run_pick].count;
    end else if (start_clear) begin
      op_qp <= clear_qp_held;
    end else if (start_query) begin
      op_qp <= query_qp_held;
    end

    if (state == S_CLEAR_HEAD || state == S_QUERY_HEAD) begin
      op_tail  <= list_rdata.tail;
      op_lossy <= list_rdata.lossy;
      cursor   <= list_rdata.head;
    end else if ((state == S_CLEAR_WALK || state == S_QUERY_WALK) && free_push) begin
      cursor <= next_rdata;
    end
  end

endmodule
