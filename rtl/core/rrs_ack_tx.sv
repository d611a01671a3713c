module rrs_ack_tx
  import rrs_pkg::*;
#(
  parameter logic [1:0] PORT      = 2'd0,
  parameter int         ACK_DEPTH = QPS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BANKS-1:0]        ack_valid,
  output logic [BANKS-1:0]        ack_ready,
  input  ack_entry_t [BANKS-1:0]  ack_entry,

  input  logic [47:0]             local_mac,
  input  logic [47:0]             peer_mac,
  input  logic [31:0]             local_ip,
  input  logic [31:0]             peer_ip,
  input  logic [15:0]             udp_port,

  output logic                    ackf_valid,
  input  logic                    ackf_ready,
  output logic [31:0]             ackf_data,
  output logic                    ackf_sof,
  output logic                    ackf_eof,
  output logic [1:0]              ackf_bytes,

  output logic                    entry_merged,
  output logic [31:0]             entry_drops,
  output logic [31:0]             frame_count
);

  localparam int SLOT_BITS = $clog2(ACK_DEPTH);

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [SLOT_BITS:0]   pointer_t;

  // a slot is two words of the queue memory: word 0 holds kind, flag, qp and
  // cum_psn, word 1 the ack_psn of a data entry. A timeout entry has
  // ack_psn = cum_psn - 1 and is written as word 0 alone
  typedef struct packed {
    logic  data;
    logic  timeout;
    qp_t   qp;
    psn_t  cum_psn;
  } slot_word_t;

  typedef struct packed {
    logic  waiting;
    logic  timeout;
    slot_t slot;
  } qp_row_t;

  // bank input registers
  logic [BANKS-1:0]       held;
  ack_entry_t [BANKS-1:0] held_entry;
  logic [BANKS-1:0]       grant;
  logic [1:0]             grant_index;
  logic                   accept;

  rrs_arbiter_rr #(.N(BANKS)) bank_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (held),
    .accept      (accept),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // ready depends only on registers, so the core can combine the readies of
  // all four ports for an entry that goes to every port
  assign ack_ready = rst_n ? (~held | (grant & {BANKS{accept}})) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (ack_valid[b] && ack_ready[b])
          held[b] <= 1'b1;
        else if (grant[b] && accept)
          held[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (ack_valid[b] && ack_ready[b])
        held_entry[b] <= ack_entry[b];
  end

  // merge stage; a data entry writes its second word in the next cycle, so
  // the stage takes nothing then
  logic       next_valid;
  ack_entry_t next_entry;
  logic       scrubbing;

  assign accept = !scrubbing && !(next_valid && !next_entry.timeout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= accept && grant != '0;
  end

  always_ff @(posedge clk) begin
    if (accept && grant != '0)
      next_entry <= held_entry[grant_index];
  end

  // per-QP table: whether the QP has a slot in the queue, its flag and the
  // slot. It has no reset and is cleared in the cycles after one. Yosys
  // would fold next_entry into a block-RAM read port, and the port's one
  // block RAM is the queue
  (* ram_style = "distributed" *) qp_row_t qp_table [QPS];
  qp_row_t   row;
  logic      table_write;
  qp_t       table_qp;
  qp_row_t   table_row;
  logic [8:0] scrub_count;

  assign scrubbing = !scrub_count[8];
  assign row       = qp_table[next_entry.qp];

  always_ff @(posedge clk) begin
    if (table_write)
      qp_table[table_qp] <= table_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scrub_count <= '0;
    else if (scrubbing)
      scrub_count <= scrub_count + 9'd1;
  end

  // claimed entry, read from the queue for the frame
  logic        claim;
  logic [1:0]  read_phase;
  logic        fetched_ready;
  qp_t         fetched_qp;
  logic        fetched_timeout;
  psn_t        fetched_ack;
  psn_t        fetched_cum;

  // queue slots in [head, tail) wait in queue order; the frame builder
  // claims the slot at head when it reads it, and from then on an entry of
  // that QP starts a new slot. The claimed QP is known once word 0 is read,
  // and its row is cleared later, so a full queue can reuse the slot before
  // the row is cleared; the claim is therefore matched by QP, not by slot
  pointer_t   head, tail, waiting;
  logic       claim_valid;
  slot_t      claim_slot;
  qp_t        claim_qp;
  logic       claim_done;
  logic       claimed_row;
  logic       merge, append, full;
  slot_t      target;
  logic       second_valid;
  slot_t      second_slot;
  psn_t       second_ack;
  slot_word_t first_word;

  assign waiting     = tail - head;
  assign full        = waiting == pointer_t'(ACK_DEPTH);
  assign claimed_row = claim_valid && next_entry.qp == claim_qp;
  assign merge       = next_valid && row.waiting && !claimed_row;
  assign append      = next_valid && !merge && !full;
  assign target      = merge ? row.slot : tail[SLOT_BITS-1:0];

  always_comb begin
    first_word.data    = !next_entry.timeout;
    first_word.timeout = next_entry.timeout || (merge && row.timeout);
    first_word.qp      = next_entry.qp;
    first_word.cum_psn = next_entry.cum_psn;
  end

  // queue memory
  logic                   queue_we, queue_re;
  logic [SLOT_BITS:0]     queue_waddr, queue_raddr;
  logic [$bits(slot_word_t)-1:0] queue_wdata, queue_rdata;
  slot_word_t             read_word;

  assign read_word = queue_rdata;
  assign claim_qp  = (read_phase == 2'd1) ? read_word.qp : fetched_qp;

  always_comb begin
    queue_we    = merge || append || second_valid;
    queue_waddr = second_valid ? {second_slot, 1'b1} : {target, 1'b0};
    queue_wdata = second_valid ? $bits(slot_word_t)'(second_ack) : first_word;
  end

  rrs_sram_1r1w #(.WIDTH($bits(slot_word_t)), .DEPTH(2 * ACK_DEPTH)) queue (
    .clk   (clk),
    .we    (queue_we),
    .waddr (queue_waddr),
    .wdata (queue_wdata),
    .re    (queue_re),
    .raddr (queue_raddr),
    .rdata (queue_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= (merge || append) && !next_entry.timeout;
  end

  always_ff @(posedge clk) begin
    second_slot <= target;
    second_ack  <= next_entry.ack_psn;
  end

  // frame builder
  logic [4:0]  build_word;
  logic [4:0]  build_next;
  logic        building;
  logic        load;
  logic        output_free;
  logic [3:0]  frame_entries;
  logic [3:0]  sent_entries;
  logic [3:0]  claimed_entries;
  psn_t        current_ack;
  psn_t        current_cum;
  logic        current_used;
  logic [15:0] ip_sum;
  logic [31:0] word_data;
  logic        fetch_word;
  logic        fetch;
  logic        snapshot;
  logic        fetched_used;

  logic [3:0] snapshot_count;
  assign snapshot_count = (32'(waiting) > 32'd8) ? 4'd8 : 4'(waiting);

  assign fetched_used = sent_entries < frame_entries;
  assign output_free  = !ackf_valid || ackf_ready;
  assign build_next   = (build_word == 5'd30) ? 5'd0 : build_word + 5'd1;
  assign fetch_word   = building && build_word >= 5'd14 && !build_word[0] && build_word != 5'd30;
  assign load         = output_free && !(fetch_word && fetched_used && !fetched_ready);
  assign fetch        = load && fetch_word;
  assign snapshot     = load && building && build_word == 5'd11;

  // the first entry is claimed as the frame fixes its count, the others as
  // soon as the one before has gone into the frame. A slot that the merge
  // stage writes in this cycle is claimed in the next
  always_comb begin
    claim = 1'b0;
    if (snapshot)
      claim = snapshot_count != '0;
    else if (building && build_word > 5'd11)
      claim = claimed_entries < frame_entries;
    claim = claim && !claim_valid && read_phase == '0 && !fetched_ready
            && !((merge || append) && target == head[SLOT_BITS-1:0]);
  end

  assign queue_re    = claim || (read_phase == 2'd1 && read_word.data);
  assign queue_raddr = claim ? {head[SLOT_BITS-1:0], 1'b0} : {claim_slot, 1'b1};

  // the clear of a claimed row waits for a cycle in which the merge stage
  // leaves the table alone, and is dropped if the stage has given the QP a
  // new slot meanwhile
  always_comb begin
    table_write = 1'b1;
    table_qp    = next_entry.qp;
    table_row   = {1'b1, first_word.timeout, target};
    claim_done  = 1'b0;
    if (scrubbing) begin
      table_qp  = scrub_count[7:0];
      table_row = '0;
    end else if (!(merge || append)) begin
      table_write = claim_valid && read_phase != 2'd1;
      table_qp    = fetched_qp;
      table_row   = '0;
      claim_done  = table_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid   <= 1'b0;
      read_phase    <= '0;
      fetched_ready <= 1'b0;
    end else begin
      if (claim)
        claim_valid <= 1'b1;
      else if (claim_done || (append && claimed_row))
        claim_valid <= 1'b0;

      case (read_phase)
        2'd0:    read_phase <= claim ? 2'd1 : 2'd0;
        2'd1:    read_phase <= read_word.data ? 2'd2 : 2'd0;
        default: read_phase <= 2'd0;
      endcase

      if ((read_phase == 2'd1 && !read_word.data) || read_phase == 2'd2)
        fetched_ready <= 1'b1;
      else if (fetch && fetched_used)
        fetched_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (claim)
      claim_slot <= head[SLOT_BITS-1:0];
    if (read_phase == 2'd1) begin
      fetched_qp      <= read_word.qp;
      fetched_timeout <= read_word.timeout;
      fetched_ack     <= read_word.cum_psn - 24'd1;
      fetched_cum     <= read_word.cum_psn;
    end
    if (read_phase == 2'd2)
      fetched_ack <= psn_t'(queue_rdata);
  end

  // checksum of the fixed IPv4 header: total length 108, TTL 64, UDP. The
  // addresses are added one halfword a cycle with an end-around carry and
  // two more cycles fold the last carries. A new address reaches ip_sum
  // within 13 cycles of its write, long before a frame can carry it
  localparam logic [15:0] HEADER_SUM = 16'h4500 + 16'd108 + 16'h4011;

  logic [2:0]  sum_phase;
  logic [16:0] sum_acc;
  logic [15:0] sum_base, sum_term;

  always_comb begin
    sum_base = (sum_phase == 3'd0) ? HEADER_SUM : sum_acc[15:0];
    case (sum_phase)
      3'd0:    sum_term = local_ip[31:16];
      3'd1:    sum_term = local_ip[15:0];
      3'd2:    sum_term = peer_ip[31:16];
      3'd3:    sum_term = peer_ip[15:0];
      default: sum_term = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_phase <= '0;
    else
      sum_phase <= (sum_phase == 3'd5) ? 3'd0 : sum_phase + 3'd1;
  end

  always_ff @(posedge clk) begin
    sum_acc <= {1'b0, sum_base} + {1'b0, sum_term} + 17'(sum_phase != 3'd0 && sum_acc[16]);
    if (sum_phase == 3'd0)
      ip_sum <= sum_acc[15:0];
  end

  // word selects, one-hot and decoded a word ahead; the word is then an
  // and-or of its sources rather than a mux tree on build_word
  logic [11:0] select_header;
  logic        select_fetched, select_odd, select_cum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_header  <= 12'd1;
      select_fetched <= 1'b0;
      select_odd     <= 1'b0;
      select_cum     <= 1'b0;
    end else if (load && (building || waiting != '0)) begin
      select_header  <= {select_header[10:0], build_word == 5'd30};
      select_fetched <= build_next >= 5'd14 && !build_next[0] && build_next != 5'd30;
      select_odd     <= build_next >= 5'd15 && build_next[0];
      select_cum     <= build_next >= 5'd16 && !build_next[0];
    end
  end

  // frame bytes 4w to 4w + 3, lowest byte first; unused entries are zero
  logic [31:0] entry_head, entry_odd, entry_cum;

  assign entry_head = {fetched_qp, 6'd0, fetched_timeout, 1'b1, 16'h0000}
                    & {32{select_fetched && fetched_used}};
  assign entry_odd  = {current_cum[23:16], current_ack[7:0], current_ack[15:8], current_ack[23:16]}
                    & {32{select_odd && current_used}};
  assign entry_cum  = {16'h0000, current_cum[7:0], current_cum[15:8]}
                    & {32{select_cum && current_used}};

  logic [31:0] header [12];

  assign header[0]  = {peer_mac[23:16], peer_mac[31:24], peer_mac[39:32], peer_mac[47:40]};
  assign header[1]  = {local_mac[39:32], local_mac[47:40], peer_mac[7:0], peer_mac[15:8]};
  assign header[2]  = {local_mac[7:0], local_mac[15:8], local_mac[23:16], local_mac[31:24]};
  assign header[3]  = {8'h00, 8'h45, 8'h00, 8'h08};
  assign header[4]  = {8'h00, 8'h00, 8'd108, 8'h00};
  assign header[5]  = {8'd17, 8'd64, 8'h00, 8'h00};
  assign header[6]  = {local_ip[23:16], local_ip[31:24], ~ip_sum[7:0], ~ip_sum[15:8]};
  assign header[7]  = {peer_ip[23:16], peer_ip[31:24], local_ip[7:0], local_ip[15:8]};
  assign header[8]  = {udp_port[7:0], udp_port[15:8], peer_ip[7:0], peer_ip[15:8]};
  assign header[9]  = {8'd88, 8'h00, udp_port[7:0], udp_port[15:8]};
  assign header[10] = {6'd0, PORT, {OP_ACK, 4'd0}, 16'h0000};
  assign header[11] = {28'd0, snapshot_count};

  always_comb begin
    word_data = entry_head | entry_odd | entry_cum;
    for (int w = 0; w < 12; w++)
      word_data |= header[w] & {32{select_header[w]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ackf_valid    <= 1'b0;
      ackf_sof      <= 1'b0;
      ackf_eof      <= 1'b0;
      ackf_bytes    <= '0;
      ackf_data     <= '0;
      building      <= 1'b0;
      build_word    <= '0;
      frame_entries   <= '0;
      sent_entries    <= '0;
      claimed_entries <= '0;
      head            <= '0;
      tail            <= '0;
      entry_drops   <= '0;
      frame_count   <= '0;
      entry_merged  <= 1'b0;
      current_ack   <= '0;
      current_cum   <= '0;
      current_used  <= 1'b0;
    end else begin
      if (output_free)
        ackf_valid <= 1'b0;
      if (load) begin
        if (building || waiting != '0) begin
          ackf_valid <= 1'b1;
          ackf_data  <= word_data;
          ackf_sof   <= build_word == 5'd0;
          ackf_eof   <= build_word == 5'd30;
          ackf_bytes <= (build_word == 5'd30) ? 2'd2 : 2'd0;
          building   <= build_word != 5'd30;
          build_word <= build_next;
          if (build_word == 5'd30)
            frame_count <= frame_count + 32'd1;
        end
      end

      if (snapshot) begin
        frame_entries   <= snapshot_count;
        sent_entries    <= '0;
        claimed_entries <= 4'(claim);
      end else if (claim) begin
        claimed_entries <= claimed_entries + 4'd1;
      end

      if (claim)
        head <= head + 1'b1;

      if (fetch) begin
        current_ack  <= fetched_ack;
        current_cum  <= fetched_cum;
        current_used <= fetched_used;
        if (fetched_used)
          sent_entries <= sent_entries + 4'd1;
      end

      entry_merged <= merge;
      if (append)
        tail <= tail + 1'b1;
      if (next_valid && !merge && full)
        entry_drops <= entry_drops + 32'd1;
    end
  end

endmodule
