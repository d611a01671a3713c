module rrs_place
  import rrs_pkg::*;
#(
  parameter int WORD_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pj_valid,
  output logic         pj_ready,
  input  cell_t        pj_pkt,
  input  logic [10:0]  pj_mid,
  input  logic [10:0]  pj_len,
  input  logic [26:0]  pj_pa0,
  input  logic [10:0]  pj_len0,
  input  logic [26:0]  pj_pa1,

  output logic         pt_req_valid,
  input  logic         pt_req_ready,
  output cell_t        pt_pkt,
  input  logic         pt_rsp_valid,
  input  cell_t [3:0]  pt_rsp_cells,
  input  logic         pt_rsp_double,

  output logic         rd_valid,
  input  logic         rd_ready,
  output cell_t        rd_cell,
  output logic [3:0]   rd_word,
  input  logic         rd_rsp_valid,
  input  logic [127:0] rd_data,
  input  logic         rd_double,

  input  logic         rp_valid,
  output logic         rp_ready,
  input  cell_t        rp_cell,
  input  logic [3:0]   rp_word,
  output logic         rp_rsp_valid,
  output logic [127:0] rp_rsp_data,
  output logic         rp_rsp_double,

  output logic         pb_valid,
  input  logic         pb_ready,
  output logic [22:0]  pb_addr,
  output logic [127:0] pb_data,
  output logic [15:0]  pb_mask,
  output logic         pb_last,
  output cell_t        pb_pkt,
  output logic         pb_pkt_last,
  output logic [10:0]  pb_mid,
  output logic         pb_derr,
  output cell_t        pb_cell,
  output logic [3:0]   pb_word,
  output logic [3:0]   pb_offset,
  output cell_t        pb_next_cell
);

  typedef struct packed {
    cell_t       pkt;
    logic [10:0] mid;
    logic [10:0] len;
    logic [26:0] pa0;
    logic [10:0] len0;
    logic [26:0] pa1;
  } job_t;

  localparam int COUNT_BITS = $clog2(WORD_DEPTH + 1);

  // two job slots, each free again once its reads are issued and the
  // builder has taken it

  job_t        slot_job [2];
  cell_t [3:0] slot_cells [2];
  logic [1:0]  slot_derr;
  logic [1:0]  accepted, looked_up, answered, read_done, built;
  logic [1:0]  in_use;

  function automatic logic [1:0] span(input logic [1:0] from, input logic [1:0] to);
    return to - from;
  endfunction

  assign in_use   = (span(read_done, accepted) > span(built, accepted)) ? span(read_done, accepted) :
                                                                          span(built, accepted);
  assign pj_ready = rst_n && in_use != 2'd2;

  assign pt_req_valid = looked_up != accepted;
  assign pt_pkt       = slot_job[looked_up[0]].pkt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted  <= '0;
      looked_up <= '0;
      answered  <= '0;
    end else begin
      accepted  <= accepted + 2'(pj_valid && pj_ready);
      looked_up <= looked_up + 2'(pt_req_valid && pt_req_ready);
      answered  <= answered + 2'(pt_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pj_valid && pj_ready)
      slot_job[accepted[0]] <= '{pj_pkt, pj_mid, pj_len, pj_pa0, pj_len0, pj_pa1};
    if (pt_rsp_valid) begin
      slot_cells[answered[0]] <= pt_rsp_cells;
      slot_derr[answered[0]]  <= pt_rsp_double;
    end
  end

  // payload reads; credits keep a place in the word queue for every read in
  // flight, because a response cannot be held back. words_held counts the
  // reads in flight and the words queued together

  logic                  read_slot;
  logic [5:0]            read_index;
  logic                  read_started, read_last;
  logic                  own_request, own_accept, replay_accept;
  logic [COUNT_BITS-1:0] words_held;
  logic [COUNT_BITS-1:0] word_count;

  assign read_slot   = read_done[0];
  assign read_last   = read_index == 6'((slot_job[read_slot].len - 11'd1) >> 4);
  assign own_request = read_done != answered && 32'(words_held) < WORD_DEPTH;

  assign rd_valid      = rp_valid || own_request;
  assign rd_cell       = rp_valid ? rp_cell : slot_cells[read_slot][read_index[5:4]];
  assign rd_word       = rp_valid ? rp_word : read_index[3:0];
  assign rp_ready      = rp_valid && rd_ready;
  assign replay_accept = rp_valid && rd_ready;
  assign own_accept    = own_request && !rp_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done    <= '0;
      read_index   <= '0;
      read_started <= 1'b0;
    end else if (own_accept) begin
      read_done    <= read_done + 2'(read_last);
      read_index   <= read_last ? '0 : read_index + 6'd1;
      read_started <= !read_last;
    end
  end

  // responses return in request order, so a one-bit tag per read routes them
  logic tag_valid, tag_replay;

  rrs_fifo_sync #(.WIDTH(1), .DEPTH(16)) tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (own_accept || replay_accept),
    .in_ready  (),
    .in_data   (replay_accept),
    .out_valid (tag_valid),
    .out_ready (rd_rsp_valid),
    .out_data  (tag_replay),
    .count     ()
  );

  logic own_response;

  assign own_response  = rd_rsp_valid && !tag_replay;
  assign rp_rsp_valid  = rd_rsp_valid && tag_replay;
  assign rp_rsp_data   = rd_data;
  assign rp_rsp_double = rd_double;

  logic         word_pop, word_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      words_held <= '0;
    else
      words_held <= words_held + COUNT_BITS'(own_accept) - COUNT_BITS'(word_pop);
  end

  logic [127:0] word_data;

  rrs_fifo_sync #(.WIDTH(129), .DEPTH(WORD_DEPTH)) words (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (own_response),
    .in_ready  (),
    .in_data   ({rd_double, rd_data}),
    .out_valid (),
    .out_ready (word_pop),
    .out_data  ({word_double, word_data}),
    .count     (word_count)
  );

  // beat builder: beat k holds segment bytes 16k - s to 16k - s + 15, s being
  // the byte offset of pa0, and carries payload word k. the host-write mux
  // keeps word k - 1 and shifts the pair, so both engines share its shifter.
  // a last beat past the final word carries a stale word, but only in lanes
  // that its mask leaves out. a page split falls on a beat boundary, because
  // the first piece ends a 4 KiB page, so one shift serves both pieces. the
  // counters run down per beat to keep subtraction off the burst decision,
  // which is the critical path. no piece crosses a 4 KiB page, so only
  // pa[11:4] of the address counts up

  logic         active, in_burst, at_first;
  job_t         job;
  cell_t [3:0]  cells;
  logic [3:0]   shift, final_lane;
  logic [6:0]   beats_left, words_left, piece_left, second_piece;
  logic [10:0]  position;
  logic [22:0]  address;
  logic [1:0]   remaining;
  logic         derr;

  logic         take;
  logic [2:0]   block_left, burst_beats, need;
  logic         start_ok, emit, packet_last, burst_end;
  logic [15:0]  mask;
  logic [7:0]   first_byte;

  assign take = !active && (built != read_done || read_started);

  always_comb begin
    block_left  = 3'd4 - 3'(address[1:0]);
    burst_beats = (piece_left < 7'(block_left)) ? 3'(piece_left) : block_left;
    need        = (words_left < 7'(burst_beats)) ? 3'(words_left) : burst_beats;
    start_ok    = word_count >= COUNT_BITS'(need);

    emit     = active && (!pb_valid || pb_ready) && (in_burst || start_ok);
    word_pop = emit && words_left != 0;

    packet_last = beats_left == 7'd1;
    burst_end   = in_burst ? (remaining == 2'd1) : (burst_beats == 3'd1);

    mask = 16'hffff;
    if (at_first)
      mask = mask << shift;
    if (packet_last)
      mask = mask & (16'hffff >> (4'd15 - final_lane));

    first_byte = at_first ? 8'd0 : position[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      built    <= '0;
      active   <= 1'b0;
      in_burst <= 1'b0;
      pb_valid <= 1'b0;
    end else begin
      built <= built + 2'(take);

      if (take)
        active <= 1'b1;
      else if (emit && packet_last)
        active <= 1'b0;

      if (emit)
        in_burst <= !burst_end;

      if (emit)
        pb_valid <= 1'b1;
      else if (pb_ready)
        pb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      job_t        next;
      logic [11:0] reach;
      logic [6:0]  first_piece;
      next         = slot_job[built[0]];
      reach        = 12'(next.pa0[3:0]) + 12'(next.len) + 12'd15;
      first_piece  = (next.len0 < next.len) ? 7'((12'(next.pa0[3:0]) + 12'(next.len0)) >> 4) : 7'(reach >> 4);
      job          <= next;
      cells        <= slot_cells[built[0]];
      derr         <= slot_derr[built[0]];
      shift        <= next.pa0[3:0];
      final_lane   <= 4'(next.pa0[3:0] + 4'(next.len) - 4'd1);
      beats_left   <= 7'(reach >> 4);
      words_left   <= 7'((12'(next.len) + 12'd15) >> 4);
      piece_left   <= first_piece;
      second_piece <= 7'(reach >> 4) - first_piece;
      position     <= 11'd0 - 11'(next.pa0[3:0]);
      address      <= next.pa0[26:4];
      at_first     <= 1'b1;
    end else if (emit) begin
      logic derr_now;
      derr_now    = derr || (word_pop && word_double);
      derr        <= derr_now;
      beats_left  <= beats_left - 7'd1;
      words_left  <= words_left - 7'(words_left != 0);
      position    <= position + 11'd16;
      at_first    <= 1'b0;

      // cells[0] is the cell of the next beat
      if (!at_first && position[7:4] == 4'hf)
        cells <= {cells[3], cells[3:1]};

      remaining   <= in_burst ? remaining - 2'd1 : 2'(burst_beats - 3'd1);
      if (piece_left == 7'd1) begin
        piece_left <= second_piece;
        address    <= job.pa1[26:4];
      end else begin
        piece_left <= piece_left - 7'd1;
        address    <= {address[22:8], address[7:0] + 8'd1};
      end

      pb_addr     <= address;
      pb_data     <= word_data;
      pb_mask     <= mask;
      pb_last     <= burst_end;
      pb_pkt      <= job.pkt;
      pb_pkt_last <= packet_last;
      pb_mid      <= job.mid;
      pb_derr     <= derr_now;
      if (!in_burst) begin
        pb_cell      <= cells[0];
        pb_next_cell <= cells[1];
        pb_word      <= first_byte[7:4];
        pb_offset    <= first_byte[3:0];
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n && pj_valid && pj_ready) begin
      if (pj_len == 0 || pj_len > 11'd1024 || pj_len0 == 0 || pj_len0 > pj_len)
        $error("%m: job for packet %0d with length %0d, first piece %0d", pj_pkt, pj_len, pj_len0);
      if (pj_len0 < pj_len && (13'(pj_pa0[11:0]) + 13'(pj_len0) != 13'd4096 || pj_pa1[11:0] != 0))
        $error("%m: job for packet %0d splits away from a page boundary", pj_pkt);
    end
    if (rst_n && pt_rsp_valid && answered == looked_up)
      $error("%m: packet table response without a lookup");
    if (rst_n && rd_rsp_valid && !tag_valid)
      $error("%m: payload response without a read");
  end
`endif

endmodule
