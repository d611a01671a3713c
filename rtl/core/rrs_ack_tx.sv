module rrs_ack_tx
  import rrs_pkg::*;
#(
  parameter logic [1:0] PORT      = 2'd0,
  parameter int         ACK_DEPTH = 32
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

  output logic [31:0]             entry_drops,
  output logic [31:0]             frame_count
);

  localparam int SLOT_BITS = $clog2(ACK_DEPTH);

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [SLOT_BITS:0]   pointer_t;

  // bank input registers
  logic [BANKS-1:0]       held;
  ack_entry_t [BANKS-1:0] held_entry;
  logic [BANKS-1:0]       grant;
  logic [1:0]             grant_index;

  rrs_arbiter_rr #(.N(BANKS)) bank_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (held),
    .accept      (1'b1),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // ready depends only on registers, so the core can combine the readies of
  // all four ports for an entry that goes to every port
  assign ack_ready = rst_n ? (~held | grant) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (ack_valid[b] && ack_ready[b])
          held[b] <= 1'b1;
        else if (grant[b])
          held[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (ack_valid[b] && ack_ready[b])
        held_entry[b] <= ack_entry[b];
  end

  // merge stage
  logic       next_valid;
  ack_entry_t next_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= grant != '0;
  end

  always_ff @(posedge clk) begin
    if (grant != '0)
      next_entry <= held_entry[grant_index];
  end

  // queue slots in [head, taken) belong to the frame being sent and slots in
  // [taken, tail) are waiting; a QP has at most one waiting slot
  ack_entry_t slot_entry [ACK_DEPTH];
  qp_t        slot_qp    [ACK_DEPTH];
  pointer_t   head, taken, tail;

  slot_t      found;
  slot_t      found_offset;
  pointer_t   waiting;
  logic       hit;
  logic       merge;
  logic       full;
  logic       append;

  // per-QP slot table, read while the entry moves into the merge stage; a
  // slot written in that same cycle comes from the bypass instead, and the
  // colliding read is not issued
  qp_t        lookup_qp;
  slot_t      table_slot;
  logic       recent_valid;
  qp_t        recent_qp;
  slot_t      recent_slot;

  assign lookup_qp = held_entry[grant_index].qp;

  rrs_sram_1r1w #(.WIDTH(SLOT_BITS), .DEPTH(QPS)) qp_slot (
    .clk   (clk),
    .we    (append),
    .waddr (next_entry.qp),
    .wdata (tail[SLOT_BITS-1:0]),
    .re    (grant != '0 && !(append && next_entry.qp == lookup_qp)),
    .raddr (lookup_qp),
    .rdata (table_slot)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      recent_valid <= 1'b0;
    else
      recent_valid <= append;
  end

  always_ff @(posedge clk) begin
    recent_qp   <= next_entry.qp;
    recent_slot <= tail[SLOT_BITS-1:0];
  end

  assign found        = (recent_valid && recent_qp == next_entry.qp) ? recent_slot : table_slot;
  assign found_offset = found - taken[SLOT_BITS-1:0];
  assign waiting      = tail - taken;
  assign hit          = {1'b0, found_offset} < waiting && slot_qp[found] == next_entry.qp;
  assign full         = tail - head == pointer_t'(ACK_DEPTH);
  assign append       = next_valid && !merge && !full;

  // an unwritten table entry is unknown in a four-state simulation, and the
  // if below resolves it as a miss, which is also what the hardware decides
  always_comb begin
    merge = 1'b0;
    if (hit)
      merge = 1'b1;
  end

  // the tables carry no reset; an unwritten table entry can only point at a
  // slot that fails the range or QP compare
  always_ff @(posedge clk) begin
    if (next_valid) begin
      if (merge) begin
        slot_entry[found] <= next_entry;
      end else if (!full) begin
        slot_entry[tail[SLOT_BITS-1:0]] <= next_entry;
        slot_qp[tail[SLOT_BITS-1:0]]    <= next_entry.qp;
      end
    end
  end

  // flag bit 1 survives a merge, so it is kept in a memory of its own beside
  // the slot memory. A merge only ever sets it, so it needs no read at found
  // and is written only when the new entry carries it
  logic  slot_timeout [ACK_DEPTH];
  logic  timeout_write;
  slot_t timeout_slot;

  assign timeout_write = next_valid && (merge ? next_entry.timeout : !full);
  assign timeout_slot  = merge ? found : tail[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (timeout_write)
      slot_timeout[timeout_slot] <= next_entry.timeout;
  end

  // frame builder
  logic [4:0]  build_word;
  logic [4:0]  build_next;
  logic        building;
  logic        load;
  logic [3:0]  frame_entries;
  logic [3:0]  sent_entries;
  psn_t        current_ack;
  psn_t        current_cum;
  logic        current_used;
  ack_entry_t  fetched;
  logic [15:0] ip_sum;
  logic [31:0] word_data;
  logic        fetch;
  logic        snapshot;

  assign load       = !ackf_valid || ackf_ready;
  assign build_next = (build_word == 5'd30) ? 5'd0 : build_word + 5'd1;
  assign fetch      = load && building && build_word >= 5'd14 && !build_word[0] && build_word != 5'd30;
  assign snapshot   = load && building && build_word == 5'd11;
  always_comb begin
    fetched         = slot_entry[head[SLOT_BITS-1:0]];
    fetched.timeout = slot_timeout[head[SLOT_BITS-1:0]];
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

  logic [3:0] snapshot_count;
  assign snapshot_count = (32'(waiting) > 32'd8) ? 4'd8 : 4'(waiting);

  logic fetched_used;
  assign fetched_used = sent_entries < frame_entries;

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

  assign entry_head = {fetched.qp, 6'd0, fetched.timeout, 1'b1, 16'h0000}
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
      frame_entries <= '0;
      sent_entries  <= '0;
      head          <= '0;
      taken         <= '0;
      tail          <= '0;
      entry_drops   <= '0;
      frame_count   <= '0;
      current_ack   <= '0;
      current_cum   <= '0;
      current_used  <= 1'b0;
    end else begin
      if (load) begin
        ackf_valid <= 1'b0;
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
        frame_entries <= snapshot_count;
        sent_entries  <= '0;
        taken         <= taken + pointer_t'(snapshot_count);
      end

      if (fetch) begin
        current_ack  <= fetched.ack_psn;
        current_cum  <= fetched.cum_psn;
        current_used <= fetched_used;
        if (fetched_used) begin
          sent_entries <= sent_entries + 4'd1;
          head         <= head + 1'b1;
        end
      end

      if (next_valid && !merge) begin
        if (full)
          entry_drops <= entry_drops + 32'd1;
        else
          tail <= tail + 1'b1;
      end
    end
  end

endmodule
