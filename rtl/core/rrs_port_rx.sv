module rrs_port_rx
  import rrs_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             lane_valid,
  output logic             lane_ready,
  input  logic [31:0]      lane_data,
  input  logic             lane_sof,
  input  logic             lane_eof,
  input  logic [1:0]       lane_bytes,
  input  logic             lane_bad,

  input  logic [15:0]      udp_port,
  input  stamp_t           now_stamp,
  input  logic             qp_enable_write,
  input  logic [3:0]       qp_enable_row,
  input  logic [15:0]      qp_enable_data,

  output logic             alloc_valid,
  input  logic             alloc_ready,
  output logic [2:0]       alloc_count,
  input  logic             alloc_done,
  input  logic             alloc_ok,
  input  cell_t            alloc_cells [4],

  output logic             pw_valid,
  input  logic             pw_ready,
  output cell_t            pw_cell,
  output logic [3:0]       pw_word,
  output logic [127:0]     pw_data,

  output logic             commit_valid,
  input  logic             commit_ready,
  output pkt_t             commit_pkt,
  output cell_t            commit_cells [4],

  output logic             abort_valid,
  input  logic             abort_ready,
  output cell_t            abort_cells [4],
  output logic [2:0]       abort_count,

  output logic [31:0]      drop_count [6],
  output logic [31:0]      packet_count
);

  typedef enum logic [2:0] {
    CELLS_IDLE,
    CELLS_ASK,
    CELLS_WAIT,
    CELLS_OK,
    CELLS_DENIED,
    CELLS_SKIP
  } cells_state_t;

  // lane bytes of the word being accepted
  logic [7:0] b0, b1, b2, b3;
  assign b0 = lane_data[7:0];
  assign b1 = lane_data[15:8];
  assign b2 = lane_data[23:16];
  assign b3 = lane_data[31:24];

  logic         take;
  logic [8:0]   word_index;
  logic         ending;

  // header fields
  logic [15:0]  total_length;
  logic [19:0]  checksum_sum;
  logic [16:0]  segment_length;
  logic [3:0]   opcode;
  logic [3:0]   flags;
  qp_t          qp;
  psn_t         psn;
  msn_t         msn;
  logic [15:0]  index;
  logic [20:0]  length;
  logic         rsvd_high;
  logic [9:0]   last_index;
  logic [10:0]  final_bytes;
  logic         length_big;
  logic         qp_enabled;
  logic         qp_on;

  // check results, first failure wins
  logic         fail_ether, fail_ip_fields, fail_checksum, fail_udp, fail_fields, fail_segment;
  logic         header_stage;

  // end of frame
  logic         end_bad, end_incomplete, end_short;

  // cells
  cells_state_t cells_state;
  cell_t        cells [4];
  logic [2:0]   cells_needed;

  // payload assembly
  logic [10:0]  remain;
  logic         segment_done;
  logic [127:0] assembly;
  logic [5:0]   assembly_word;
  logic         assembly_pending;
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [5:0]   hold_word;
  logic         payload_drop;

  // finish record
  logic         finish_valid;
  logic         finish_commit;
  lane_drop_t   reason;
  logic         reason_commit;
  logic         finish_now;

  // word classes
  logic         in_payload;
  logic         phase_zero;
  logic         first_payload_word;
  logic         needs_hold;

  assign in_payload         = word_index >= 9'd14 && !segment_done && remain != '0;
  assign phase_zero         = word_index[1:0] == 2'd2;
  assign first_payload_word = word_index == 9'd14;
  assign needs_hold         = in_payload && phase_zero && !first_payload_word && !payload_drop;
  assign payload_drop       = cells_state == CELLS_SKIP || cells_state == CELLS_DENIED;

  assign lane_ready = rst_n && !ending && !(needs_hold && hold_valid);
  assign take       = lane_valid && lane_ready;

  // frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (take) begin
      if (lane_eof)
        word_index <= '0;
      else if (word_index != '1)
        word_index <= word_index + 9'd1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && take && lane_sof != (word_index == '0))
      $error("%m: sof on lane word %0d", word_index);
  end
`endif

  // header capture
  always_ff @(posedge clk) begin
    if (take) begin
      // the sum starts at 0xf7ff to cancel the ethertype 0x0800 of word 3 in
      // one's complement, and any other ethertype fails the header anyway
      if (word_index == 9'd2)
        checksum_sum <= 20'h0f7ff;
      else if (word_index >= 9'd3 && word_index <= 9'd8)
        checksum_sum <= checksum_sum + {4'd0, b0, b1} + ((word_index == 9'd8) ? 20'd0 : {4'd0, b2, b3});

      case (word_index)
        9'd4: begin
          total_length <= {b0, b1};
        end
        9'd9: begin
          segment_length <= {1'b0, b2, b3} - 17'd24;
        end
        9'd10: begin
          opcode <= b2[7:4];
          flags  <= b2[3:0];
        end
        9'd11: begin
          qp  <= b0;
          psn <= {b1, b2, b3};
        end
        9'd12: begin
          msn   <= {b0, b1};
          index <= {b2, b3};
        end
        // a length above 1 MiB fails the header, so the packet count of
        // the message is only needed in 10 bits
        9'd13: begin
          length      <= {b0[4:0], b1, b2};
          rsvd_high   <= b3 != '0;
          length_big  <= {b0, b1, b2} > 24'd1048576;
          final_bytes <= {b1[1:0] == '0 && b2 == '0 && {b0, b1, b2} != '0, b1[1:0], b2};
          if ({b0, b1, b2} == 24'd0)
            last_index <= '0;
          else
            last_index <= {b0[3:0], b1[7:2]} - 10'(b1[1:0] == '0 && b2 == '0);
        end
        default: ;
      endcase
    end
  end

  // copy of the qp enables, row qp[3:0] and bit qp[7:4]. The ram has no
  // reset, so copy_written holds a row at zero until it is written
  logic [15:0] enable_copy [16];
  logic [15:0] copy_written;

  always_ff @(posedge clk) begin
    if (qp_enable_write)
      enable_copy[qp_enable_row] <= qp_enable_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_written <= '0;
    else if (qp_enable_write)
      copy_written[qp_enable_row] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    qp_enabled <= copy_written[qp[3:0]] && enable_copy[qp[3:0]][qp[7:4]];
    if (segment_length > 17'd1024)
      cells_needed <= 3'd4;
    else if (segment_length == '0)
      cells_needed <= 3'd1;
    else
      cells_needed <= segment_length[10:8] + 3'(segment_length[7:0] != '0);
  end

  // header checks
  logic        checksum_good;
  logic [10:0] expected_segment;
  logic        index_high;

  // with eleven words and the start value the upper four bits stay below
  // 12, so the folded sum is 0xffff only if bits 15:4 are ones and bits 3:0
  // are the complement of bits 19:16
  assign checksum_good = checksum_sum[15:4] == 12'hfff && (checksum_sum[3:0] ^ checksum_sum[19:16]) == 4'hf;

  // an index beyond the last packet fails the fields check, so the segment
  // check only has to be right up to the last index
  assign index_high       = index[15:10] != '0;
  assign expected_segment = (index[9:0] < last_index) ? 11'd1024 : final_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_ether     <= 1'b0;
      fail_ip_fields <= 1'b0;
      fail_checksum  <= 1'b0;
      fail_udp       <= 1'b0;
      fail_fields    <= 1'b0;
      fail_segment   <= 1'b0;
      header_stage   <= 1'b0;
    end else begin
      header_stage <= take && first_payload_word;
      if (take) begin
        case (word_index)
          9'd0: begin
            fail_ether     <= 1'b0;
            fail_ip_fields <= 1'b0;
            fail_checksum  <= 1'b0;
            fail_udp       <= 1'b0;
            fail_fields    <= 1'b0;
            fail_segment   <= 1'b0;
          end
          9'd3: fail_ether <= {b0, b1} != 16'h0800 || b2 != 8'h45;
          9'd5: fail_ip_fields <= b0[5] || {b0[4:0], b1} != '0 || b3 != 8'd17;
          9'd9: begin
            fail_checksum <= !checksum_good;
            fail_udp      <= {b0, b1} != udp_port || b3[1:0] != total_length[1:0]
                          || {b2, b3[7:2]} != total_length[15:2] - 14'd5;
          end
          9'd14: begin
            fail_fields <= flags[3:2] != '0 || rsvd_high || {b0, b1} != '0 || length_big
                        || index_high || index[9:0] > last_index
                        || flags[0] != (index == '0)
                        || flags[1] != (index[9:0] == last_index);
            fail_segment <= segment_length != {6'd0, expected_segment};
          end
          default: ;
        endcase
      end
    end
  end

  // end of frame
  logic [11:0] frame_length;
  assign frame_length = {1'b0, word_index, 2'b00} + ((lane_bytes == 2'd0) ? 12'd4 : {10'd0, lane_bytes});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending         <= 1'b0;
      end_bad        <= 1'b0;
      end_incomplete <= 1'b0;
      end_short      <= 1'b0;
    end else if (take && lane_eof) begin
      ending         <= 1'b1;
      end_bad        <= lane_bad;
      end_incomplete <= word_index < 9'd14 || frame_length < 12'd58;
      end_short      <= total_length[15:12] != '0 || {1'b0, frame_length} < {1'b0, total_length[11:0]} + 13'd14;
    end else if (finish_now) begin
      ending <= 1'b0;
    end
  end

  // cell request
  logic header_good;
  assign header_good = !fail_ether && !fail_ip_fields && !fail_checksum && !fail_udp
                    && opcode == OP_DATA && !fail_fields && !fail_segment && qp_enabled
                    && !(ending && (end_bad || end_incomplete || end_short));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells_state <= CELLS_IDLE;
      qp_on       <= 1'b0;
    end else begin
      case (cells_state)
        CELLS_IDLE:
          if (header_stage) begin
            qp_on <= qp_enabled;
            if (header_good)
              cells_state <= CELLS_ASK;
            else
              cells_state <= CELLS_SKIP;
          end
        CELLS_ASK:
          if (alloc_ready)
            cells_state <= CELLS_WAIT;
        CELLS_WAIT:
          if (alloc_done && alloc_ok)
            cells_state <= CELLS_OK;
          else if (alloc_done)
            cells_state <= CELLS_DENIED;
        default:
          if (finish_now)
            cells_state <= CELLS_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cells_state == CELLS_WAIT && alloc_done)
      for (int i = 0; i < 4; i++)
        cells[i] <= alloc_cells[i];
  end

  assign alloc_valid = cells_state == CELLS_ASK;
  assign alloc_count = cells_needed;

  // payload realignment: payload byte j is frame byte 58 + j, so lane byte b
  // of a word lands at byte (4 * word + b - 58) mod 16 of a 128-bit word
  logic [3:0]  byte_ok;
  logic        ends_here;
  logic [15:0] head_bytes;
  logic [31:0] body_bytes;

  always_comb begin
    for (int b = 0; b < 4; b++)
      byte_ok[b] = {9'd0, b[1:0]} < remain && !(first_payload_word && b < 2);
    ends_here  = remain <= 11'd4;
    head_bytes = {byte_ok[1] ? b1 : 8'h00, byte_ok[0] ? b0 : 8'h00};
    body_bytes = {byte_ok[3] ? b3 : 8'h00, byte_ok[2] ? b2 : 8'h00, head_bytes};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remain           <= '0;
      segment_done     <= 1'b0;
      assembly_word    <= '0;
      assembly_pending <= 1'b0;
      hold_valid       <= 1'b0;
    end else begin
      if (take && word_index == 9'd9)
        remain <= 11'({b2, b3} - 16'd22);
      else if (take && in_payload)
        remain <= remain - 11'd4;

      if (pw_valid && pw_ready)
        hold_valid <= 1'b0;

      if (take && in_payload) begin
        if (phase_zero) begin
          assembly[15:0]   <= body_bytes[31:16];
          assembly[127:16] <= '0;
          if (!first_payload_word) begin
            assembly_word <= assembly_word + 6'd1;
            if (!payload_drop) begin
              hold_valid <= 1'b1;
              hold_data  <= {head_bytes, assembly[111:0]};
              hold_word  <= assembly_word;
            end
          end
          if (ends_here) begin
            segment_done     <= 1'b1;
            assembly_pending <= remain > 11'd2 && !payload_drop;
          end
        end else begin
          case (word_index[1:0])
            2'd3:    assembly[47:16]  <= body_bytes;
            2'd0:    assembly[79:48]  <= body_bytes;
            default: assembly[111:80] <= body_bytes;
          endcase
          if (ends_here) begin
            segment_done     <= 1'b1;
            assembly_pending <= !payload_drop;
          end
        end
      end

      // a segment that ends in the upper half of a phase-zero word leaves a
      // second word behind, which goes out once the hold register is free
      if (assembly_pending && !hold_valid && !payload_drop) begin
        assembly_pending <= 1'b0;
        hold_valid       <= 1'b1;
        hold_data        <= assembly;
        hold_word        <= assembly_word;
      end

      if (payload_drop) begin
        hold_valid       <= 1'b0;
        assembly_pending <= 1'b0;
      end

      if (finish_now) begin
        segment_done  <= 1'b0;
        assembly_word <= '0;
        remain        <= '0;
      end
    end
  end

  assign pw_valid = hold_valid && cells_state == CELLS_OK;
  assign pw_cell  = cells[hold_word[5:4]];
  assign pw_word  = hold_word[3:0];
  assign pw_data  = hold_data;

  // drop reason in check order
  always_comb begin
    reason_commit = 1'b0;
    reason        = DROP_HEADER;
    if (end_bad)
      reason = DROP_FCS;
    else if (end_incomplete)
      reason = DROP_HEADER;
    else if (fail_ether || fail_ip_fields || fail_checksum || fail_udp || end_short)
      reason = DROP_HEADER;
    else if (opcode == OP_ACK)
      reason = DROP_ACK_RX;
    else if (opcode != OP_DATA)
      reason = DROP_HEADER;
    else if (fail_fields || fail_segment)
      reason = DROP_HEADER;
    else if (!qp_on)
      reason = DROP_QP_OFF;
    else if (cells_state == CELLS_DENIED)
      reason = DROP_NO_CELL;
    else
      reason_commit = 1'b1;
  end

  // finish once the cells are settled and every payload word is written
  logic cells_settled, payload_drained;
  assign cells_settled   = !header_stage && cells_state != CELLS_ASK && cells_state != CELLS_WAIT;
  assign payload_drained = cells_state != CELLS_OK || (!hold_valid && !assembly_pending);
  assign finish_now      = ending && cells_settled && payload_drained && !finish_valid;

  // DROP_CORE_RESET stays zero here; the speed bridge counts those frames
  // because this block is in reset when they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid  <= 1'b0;
      finish_commit <= 1'b0;
      packet_count  <= '0;
      for (int r = 0; r < 6; r++)
        drop_count[r] <= '0;
    end else begin
      if (finish_now) begin
        finish_valid  <= reason_commit || cells_state == CELLS_OK;
        finish_commit <= reason_commit;
        if (reason_commit)
          packet_count <= packet_count + 32'd1;
        else
          drop_count[reason] <= drop_count[reason] + 32'd1;
      end else if ((commit_valid && commit_ready) || (abort_valid && abort_ready)) begin
        finish_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_now) begin
      commit_pkt.qp     <= end_incomplete ? '0 : qp;
      commit_pkt.psn    <= psn;
      commit_pkt.msn    <= msn;
      commit_pkt.index  <= index[9:0];
      commit_pkt.length <= length;
      commit_pkt.seglen <= segment_length[10:0];
      commit_pkt.port   <= PORT;
      commit_pkt.stamp  <= now_stamp;
      commit_pkt.pkt    <= cells[0];
      for (int i = 0; i < 4; i++)
        commit_cells[i] <= cells[i];
      abort_count       <= cells_needed;
    end
  end

  assign commit_valid = finish_valid && finish_commit;
  assign abort_valid  = finish_valid && !finish_commit;
  for (genvar i = 0; i < 4; i++) begin : g_abort
    assign abort_cells[i] = commit_cells[i];
  end

endmodule
