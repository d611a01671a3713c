module rrs_payload
  import rrs_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // lanes
  input  logic  [PORTS-1:0]              alloc_valid,
  output logic  [PORTS-1:0]              alloc_ready,
  input  logic  [PORTS-1:0][2:0]         alloc_count,
  output logic  [PORTS-1:0]              alloc_done,
  output logic  [PORTS-1:0]              alloc_ok,
  output cell_t [PORTS-1:0][3:0]         alloc_cells,

  input  logic  [PORTS-1:0]              pw_valid,
  output logic  [PORTS-1:0]              pw_ready,
  input  cell_t [PORTS-1:0]              pw_cell,
  input  logic  [PORTS-1:0][3:0]         pw_word,
  input  logic  [PORTS-1:0][127:0]       pw_data,

  input  logic  [PORTS-1:0]              commit_valid,
  output logic  [PORTS-1:0]              commit_ready,
  input  pkt_t  [PORTS-1:0]              commit_pkt,
  input  cell_t [PORTS-1:0][3:0]         commit_cells,

  input  logic  [PORTS-1:0]              abort_valid,
  output logic  [PORTS-1:0]              abort_ready,
  input  cell_t [PORTS-1:0][3:0]         abort_cells,
  input  logic  [PORTS-1:0][2:0]         abort_count,

  output logic  [PORTS-1:0]              cmt_valid,
  input  logic  [PORTS-1:0]              cmt_ready,
  output pkt_t  [PORTS-1:0]              cmt_pkt,

  // packet table
  input  logic                           pt_req_valid,
  output logic                           pt_req_ready,
  input  cell_t                          pt_pkt,
  output logic                           pt_rsp_valid,
  output pkt_t                           pt_rsp_pkt,
  output cell_t [3:0]                    pt_rsp_cells,
  output logic                           pt_rsp_double,

  // placement reads
  input  logic  [ENGINES-1:0]            rd_valid,
  output logic  [ENGINES-1:0]            rd_ready,
  input  cell_t [ENGINES-1:0]            rd_cell,
  input  logic  [ENGINES-1:0][3:0]       rd_word,
  output logic  [ENGINES-1:0]            rd_rsp_valid,
  output logic  [ENGINES-1:0][127:0]     rd_data,
  output logic  [ENGINES-1:0]            rd_single,
  output logic  [ENGINES-1:0]            rd_double,

  // free
  input  logic                           free_valid,
  output logic                           free_ready,
  input  cell_t                          free_pkt,
  output logic  [$clog2(CELLS+1)-1:0]    free_count,

  // error injection and counters
  input  logic                           inject_payload_single,
  input  logic                           inject_payload_double,
  input  logic                           inject_table_single,
  input  logic                           inject_table_double,
  output logic  [15:0]                   payload_single_count,
  output logic  [15:0]                   payload_double_count,
  output logic  [15:0]                   table_single_count,
  output logic  [15:0]                   table_double_count
);

  localparam int LANE_BITS = $clog2(PORTS);

  // table entry: pkt_t without its stamp and pkt fields, then cells 1 to 3
  localparam int PKT_BITS  = $bits(pkt_t);
  localparam int LOW_BITS  = $bits(stamp_t) + $bits(cell_t);
  localparam int INFO_BITS = PKT_BITS - LOW_BITS;

  function automatic logic [127:0] pack_entry(input pkt_t pkt, input cell_t [3:0] cells);
    return 128'({cells[3], cells[2], cells[1], pkt[PKT_BITS-1:LOW_BITS]});
  endfunction

  function automatic logic [2:0] cells_used(input logic [10:0] seglen);
    return (seglen <= 11'd256) ? 3'd1 : 3'(({1'b0, seglen} + 12'd255) >> 8);
  endfunction

  // allocator and free list
  logic        ret_valid, ret_ready;
  cell_t [3:0] ret_cells;
  logic [2:0]  ret_count;

  rrs_payload_alloc allocator (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (alloc_valid),
    .req_ready  (alloc_ready),
    .req_count  (alloc_count),
    .done       (alloc_done),
    .ok         (alloc_ok),
    .cells      (alloc_cells),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_cells  (ret_cells),
    .ret_count  (ret_count),
    .free_count (free_count)
  );

  // payload writes, one lane a cycle; a lane makes at most one word every
  // four cycles, so round robin over four lanes never holds one for longer
  logic [PORTS-1:0]     write_grant;
  logic [LANE_BITS-1:0] write_lane;

  rrs_arbiter_rr #(.N(PORTS)) write_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (pw_valid),
    .accept      (1'b1),
    .grant       (write_grant),
    .grant_index (write_lane)
  );

  assign pw_ready = rst_n ? write_grant : '0;

  // placement reads, one engine a cycle
  logic [ENGINES-1:0]         read_grant;
  logic [$clog2(ENGINES)-1:0] read_engine;
  logic                       rsp_valid, rsp_tag, rsp_single, rsp_double;
  logic [127:0]               rsp_data;

  rrs_arbiter_rr #(.N(ENGINES)) read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (rd_valid),
    .accept      (1'b1),
    .grant       (read_grant),
    .grant_index (read_engine)
  );

  assign rd_ready = rst_n ? read_grant : '0;

  rrs_payload_ram payload (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (pw_ready != 0),
    .wr_addr       ({pw_cell[write_lane], pw_word[write_lane]}),
    .wr_data       (pw_data[write_lane]),
    .inject_single (inject_payload_single),
    .inject_double (inject_payload_double),
    .rd_valid      (rd_ready != 0),
    .rd_addr       ({rd_cell[read_engine], rd_word[read_engine]}),
    .rd_tag        (read_engine[0]),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .rsp_single    (rsp_single),
    .rsp_double    (rsp_double)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign rd_rsp_valid[e] = rsp_valid && (rsp_tag == e[0]);
    assign rd_data[e]      = rsp_data;
    assign rd_single[e]    = rsp_single && (rsp_tag == e[0]);
    assign rd_double[e]    = rsp_double && (rsp_tag == e[0]);
  end

  // commits: table write, then two cycles to the cmt register so that the
  // payload write of the last word (three stages) lands first
  logic [PORTS-1:0]     commit_room, commit_grant;
  logic [LANE_BITS-1:0] commit_lane;
  logic                 t1_valid, t2_valid;
  logic [LANE_BITS-1:0] t1_lane, t2_lane;
  pkt_t                 t1_pkt, t2_pkt;
  cell_t [3:0]          t1_cells;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      commit_room[p] = !cmt_valid[p] && !(t1_valid && t1_lane == LANE_BITS'(p)) &&
                       !(t2_valid && t2_lane == LANE_BITS'(p));
  end

  rrs_arbiter_rr #(.N(PORTS)) commit_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (commit_valid & commit_room),
    .accept      (1'b1),
    .grant       (commit_grant),
    .grant_index (commit_lane)
  );

  assign commit_ready = rst_n ? commit_grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid  <= 1'b0;
      t2_valid  <= 1'b0;
      cmt_valid <= '0;
    end else begin
      t1_valid <= commit_ready != 0;
      t2_valid <= t1_valid;
      for (int p = 0; p < PORTS; p++) begin
        if (t2_valid && t2_lane == LANE_BITS'(p))
          cmt_valid[p] <= 1'b1;
        else if (cmt_ready[p])
          cmt_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    t1_lane  <= commit_lane;
    t1_pkt   <= commit_pkt[commit_lane];
    t1_cells <= commit_cells[commit_lane];
    t2_lane  <= t1_lane;
    t2_pkt   <= t1_pkt;
    for (int p = 0; p < PORTS; p++)
      if (t2_valid && t2_lane == LANE_BITS'(p))
        cmt_pkt[p] <= t2_pkt;
  end

  // packet table reads, shared by pt requests and frees
  logic       table_re, table_rvalid, table_single, table_double;
  cell_t      table_raddr;
  logic [127:0] table_rdata;
  logic [1:0] table_request, table_grant;
  logic       table_pick;
  logic [1:0] free_line, lookup_line;
  cell_t      index_line [2];
  logic       free_room;

  rrs_ecc_ram #(.DEPTH(CELLS)) packet_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .we            (t1_valid),
    .waddr         (t1_pkt.pkt),
    .wdata         (pack_entry(t1_pkt, t1_cells)),
    .wcheck        ('0),
    .inject_single (inject_table_single),
    .inject_double (inject_table_double),
    .re            (table_re),
    .raddr         (table_raddr),
    .rvalid        (table_rvalid),
    .rdata         (table_rdata),
    .rcheck        (),
    .single_error  (table_single),
    .double_error  (table_double)
  );

  assign table_request = {free_valid && free_room, pt_req_valid};

  rrs_arbiter_rr #(.N(2)) table_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (table_request),
    .accept      (1'b1),
    .grant       (table_grant),
    .grant_index (table_pick)
  );

  assign pt_req_ready = rst_n && table_grant[0];
  assign free_ready   = rst_n && table_grant[1];
  assign table_re     = pt_req_ready || free_ready;
  assign table_raddr  = table_pick ? free_pkt : pt_pkt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_line   <= '0;
      lookup_line <= '0;
    end else begin
      free_line   <= {free_line[0], table_grant[1]};
      lookup_line <= {lookup_line[0], table_grant[0]};
    end
  end

  always_ff @(posedge clk) begin
    index_line[0] <= table_raddr;
    index_line[1] <= index_line[0];
  end

  pkt_t        entry_pkt;
  cell_t [3:0] entry_cells;

  always_comb begin
    entry_pkt   = pkt_t'({table_rdata[INFO_BITS-1:0], stamp_t'(0), index_line[1]});
    entry_cells = {table_rdata[INFO_BITS +: 3 * $bits(cell_t)], index_line[1]};
  end

  assign pt_rsp_valid  = lookup_line[1];
  assign pt_rsp_pkt    = entry_pkt;
  assign pt_rsp_cells  = entry_cells;
  assign pt_rsp_double = lookup_line[1] && table_double;

  // returned cells: frees read from the table, aborts from the lanes; a free
  // is taken only with room for every free still in the table pipeline
  logic                 free_arrives, abort_push;
  logic [PORTS-1:0]     abort_grant;
  logic [LANE_BITS-1:0] abort_lane;
  logic [2:0]           returns_queued;
  logic [1:0]           frees_in_flight;
  logic [42:0]          return_in;

  assign free_arrives = free_line[1] && !table_double;

  rrs_arbiter_rr #(.N(PORTS)) abort_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (abort_valid),
    .accept      (abort_push),
    .grant       (abort_grant),
    .grant_index (abort_lane)
  );

  assign abort_push  = (abort_valid != 0) && !free_line[1] &&
                       (32'(returns_queued) + 32'(frees_in_flight) < 4);
  assign abort_ready = (abort_push && rst_n) ? abort_grant : '0;
  assign free_room   = (32'(returns_queued) + 32'(frees_in_flight) + 32'(abort_push)) < 4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frees_in_flight <= '0;
    else
      frees_in_flight <= frees_in_flight + 2'(free_ready) - 2'(free_line[1]);
  end

  always_comb begin
    if (free_line[1])
      return_in = {cells_used(entry_pkt.seglen), entry_cells};
    else
      return_in = {abort_count[abort_lane], abort_cells[abort_lane]};
  end

  rrs_fifo_sync #(.WIDTH(43), .DEPTH(4)) returns (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (free_arrives || abort_push),
    .in_ready  (),
    .in_data   (return_in),
    .out_valid (ret_valid),
    .out_ready (ret_ready),
    .out_data  ({ret_count, ret_cells}),
    .count     (returns_queued)
  );

  // error counters, saturating
  function automatic logic [15:0] bump(input logic [15:0] count, input logic hit);
    return (hit && count != '1) ? count + 1'b1 : count;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_single_count <= '0;
      payload_double_count <= '0;
      table_single_count   <= '0;
      table_double_count   <= '0;
    end else begin
      payload_single_count <= bump(payload_single_count, rsp_single);
      payload_double_count <= bump(payload_double_count, rsp_double);
      table_single_count   <= bump(table_single_count, table_rvalid && table_single);
      table_double_count   <= bump(table_double_count, table_rvalid && table_double);
    end
  end

endmodule
