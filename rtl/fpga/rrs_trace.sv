module rrs_trace #(
  parameter int RATE_CYCLES = 25,
  parameter int RATE_BURST  = 256,
  parameter int CROSS_DEPTH = 16,
  parameter int WINDOW      = 512
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tx_hold,

  input  logic          tev_valid,
  input  logic [7:0]    tev_code,
  input  logic [95:0]   tev_data,

  input  logic          rb_req,
  input  logic          rb_we,
  input  logic [7:0]    rb_addr,
  input  logic [31:0]   rb_wdata,
  output logic          rb_ack,
  output logic [31:0]   rb_rdata,
  output logic          rb_err,

  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [9:0]    wb_index,
  input  logic [10:0]   wb_count,
  output logic          wd_valid,
  input  logic          wd_ready,
  output logic [143:0]  wd_data,

  output logic          triggered,

  input  logic          clk_tx,
  input  logic          rst_tx_n,
  output logic          sd_req_valid,
  input  logic          sd_req_ready,
  output logic          sd_req_write,
  output logic [26:6]   sd_req_addr,
  output logic [7:0]    sd_req_beats,
  output logic [63:0]   sd_req_wdata,
  output logic [7:0]    sd_req_wmask,
  input  logic          sd_wr_ack
);

  localparam int AW = $clog2(WINDOW);
  localparam int SIDE   = 2;

  // registers
  logic        active, stopped, force_pending;
  logic [7:0]  trigger_code, trigger_qp;
  logic        trigger_qp_match;
  logic [AW-1:0] pretrigger, pretrigger_armed;
  logic [31:0] post_count;
  logic [26:6] ring_base, ring_base_armed;
  logic [4:0]  ring_log2, ring_log2_armed;
  logic [31:0] event_mask [8];
  logic [31:0] written, dropped;

  logic        arm_now, force_now, stop_now;
  logic        written_load, dropped_load;
  logic [31:0] written_add, dropped_add;

  // cycle stamp
  logic [31:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle <= '0;
    else
      cycle <= cycle + 1'b1;
  end

  // event stage
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [95:0] ev_data;
  logic [31:0] ev_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_code  <= '0;
      ev_data  <= '0;
      ev_cycle <= '0;
    end else begin
      ev_valid <= tev_valid;
      ev_code  <= tev_code;
      ev_data  <= tev_data;
      ev_cycle <= cycle;
    end
  end

  // window and stream memory
  logic         ram_we, ram_re;
  logic [AW-1:0] ram_waddr, ram_raddr;
  logic [143:0] ram_wdata, ram_rdata;

  rrs_sram_1r1w #(.WIDTH(144), .DEPTH(WINDOW)) window (
    .clk(clk), .we(ram_we), .waddr(ram_waddr), .wdata(ram_wdata),
    .re(ram_re), .raddr(ram_raddr), .rdata(ram_rdata)
  );

  // capture state: before the trigger the window is a ring of the newest
  // records; after it the rest of the memory holds the stream
  logic [AW-1:0] write_pointer;
  logic [AW:0]   held;
  logic [AW-1:0] trigger_addr;
  logic [AW:0]   window_total;
  logic [AW-1:0] window_start;
  logic [AW:0]   stream_room;
  logic [AW-1:0] stream_write, stream_read;
  logic [AW:0]   stream_count;
  logic        trigger_queued;
  logic [31:0] next_n;
  logic [5:0]  skipped;
  logic [8:0]  tokens;
  logic [4:0]  token_timer;

  // exact numbers of records kept after a long run of drops
  logic [31:0] side_n [SIDE];
  logic [$clog2(SIDE)-1:0] side_head, side_tail;
  logic [$clog2(SIDE):0]   side_count;
  logic        side_push, side_pop;

  logic        is_trigger, masked_in, stream_event, stream_take, stream_drop;
  logic        gap_big;
  logic        stop_by_count;
  logic [143:0] record;

  assign masked_in  = event_mask[ev_code[7:5]][ev_code[4:0]];
  assign is_trigger = active && !triggered && ev_valid &&
                      (force_pending || (ev_code == trigger_code &&
                                         (!trigger_qp_match || ev_data[7:0] == trigger_qp)));
  assign stream_event = active && triggered && ev_valid && masked_in;
  // records dropped since the last one kept, held at 63; from 31 on the next
  // record kept carries its number exactly through the side queue
  assign gap_big  = skipped >= 6'd31;
  assign stream_take = stream_event && !tx_hold && tokens != 0 && stream_count < stream_room &&
                       (!gap_big || int'(side_count) < SIDE);
  assign stream_drop = stream_event && !stream_take;
  assign stop_by_count = stream_event && post_count != 0 && next_n == post_count;

  // spare record bits 15:10 carry the low bits of n through the memory
  always_comb begin
    record = {ev_data, ev_cycle, 6'd0, 1'b0, is_trigger, ev_code};
    if (stream_event) begin
      record[9]     = skipped != 0;
      record[15:10] = {gap_big, next_n[4:0]};
    end
  end

  assign window_start = triggered ? trigger_addr - window_total[AW-1:0] + 1'b1
                                  : write_pointer - held[AW-1:0];

  always_comb begin
    ram_we    = 1'b0;
    ram_waddr = write_pointer;
    ram_wdata = record;
    if (active && ev_valid && !triggered && (is_trigger || (masked_in && pretrigger_armed != 0)))
      ram_we = 1'b1;
    if (stream_take) begin
      ram_we    = 1'b1;
      ram_waddr = trigger_addr + 1'b1 + stream_write;
    end
  end

  assign side_push = stream_take && gap_big;

  always_ff @(posedge clk) begin
    if (side_push)
      side_n[side_tail] <= next_n;
  end

  // mover: memory to the crossing, five words a record: the block and half,
  // then the four beats of the record's 32 bytes
  typedef enum logic [2:0] {
    M_IDLE,
    M_READ,
    M_PLACE,
    M_BEAT0,
    M_BEAT1,
    M_BEAT2,
    M_BEAT3
  } mstate_t;

  mstate_t      mstate;
  logic [143:0] moving;
  logic [31:0]  moving_n, mover_last_n;
  logic [26:6]  moving_block;
  logic         moving_half, moving_old;
  logic         mover_from_trigger;
  logic         mover_wants, mover_read;
  logic         pushed;
  logic         cross_valid, cross_ready;
  logic [63:0]  cross_data;
  logic [$clog2(CROSS_DEPTH):0] cross_count;
  logic [4:0]   moving_low, low_step;
  logic [31:0]  recovered_n;
  logic [20:0]  ring_mask;

  assign moving_low  = ram_rdata[14:10];
  assign low_step    = moving_low - mover_last_n[4:0];
  assign recovered_n = ram_rdata[15] ? side_n[side_head] : mover_last_n + 32'(low_step);
  assign ring_mask   = 21'((1 << (ring_log2_armed - 5'd5)) - 1);
  assign side_pop    = mstate == M_READ && !mover_from_trigger && ram_rdata[15];
  assign pushed      = mstate == M_BEAT3 && cross_ready;

  assign mover_wants = mstate == M_IDLE && (trigger_queued || stream_count != 0) &&
                       int'(cross_count) <= CROSS_DEPTH - 5 && !tx_hold && !arm_now;

  always_comb begin
    cross_valid = 1'b0;
    cross_data  = '0;
    case (mstate)
      M_PLACE: begin cross_valid = 1'b1; cross_data = 64'({moving_block, moving_half}); end
      M_BEAT0: begin cross_valid = 1'b1; cross_data = moving[63:0];   end
      M_BEAT1: begin cross_valid = 1'b1; cross_data = moving[127:64]; end
      M_BEAT2: begin cross_valid = 1'b1; cross_data = {moving_n, 16'd0, moving[143:128]}; end
      M_BEAT3: cross_valid = 1'b1;
      default: ;
    endcase
  end

  // window burst reads go through one output register, a record every few
  // cycles, which is far faster than the bridge takes them. The read port
  // alternates between them and the mover when both want it.
  logic         window_busy, window_wants, window_read, read_turn;
  logic [AW:0]   window_left;
  logic [AW-1:0] window_addr;
  logic         window_pending, out_pop;
  logic [143:0] cleaned;

  assign wb_ready     = !window_busy;
  assign window_wants = window_busy && window_left != 0 && !wd_valid && !window_pending;
  assign mover_read   = mover_wants && !(window_wants && read_turn);
  assign window_read  = window_wants && !mover_read;
  assign out_pop      = wd_valid && wd_ready;

  assign ram_re    = mover_read || window_read;
  assign ram_raddr = window_read ? window_addr
                                 : (trigger_queued ? trigger_addr : trigger_addr + 1'b1 + stream_read);

  always_comb begin
    cleaned = ram_rdata;
    cleaned[15:10] = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy    <= 1'b0;
      window_left    <= '0;
      window_addr    <= '0;
      window_pending <= 1'b0;
      read_turn      <= 1'b0;
      wd_valid       <= 1'b0;
      wd_data        <= '0;
    end else begin
      if (mover_wants && window_wants)
        read_turn <= !read_turn;

      if (wb_valid && wb_ready) begin
        window_busy <= 1'b1;
        window_left <= (AW+1)'(wb_count);
        window_addr <= window_start + AW'(wb_index);
      end else if (window_read) begin
        window_addr <= window_addr + 1'b1;
        window_left <= window_left - 1'b1;
      end else if (window_busy && window_left == 0 && !window_pending && !wd_valid)
        window_busy <= 1'b0;

      window_pending <= window_read;
      if (window_pending) begin
        wd_valid <= 1'b1;
        wd_data  <= cleaned;
      end else if (out_pop)
        wd_valid <= 1'b0;
    end
  end

  // crossing to clk_tx and the count of records written coming back
  logic        cross_reset_n;
  logic        tx_valid_word, tx_pop_word;
  logic [63:0] tx_word;

  // the ends are reset only once clk_tx is, because a pointer cleared while
  // the other side still runs reads as a false count there
  logic tx_down;

  rrs_sync2 #(.RESET_VALUE(1'b1)) tx_down_sync (.clk(clk), .rst_n(rst_n), .d(~rst_tx_n), .q(tx_down));

  assign cross_reset_n = rst_n && !tx_down;

  rrs_fifo_async #(.WIDTH(64), .DEPTH(CROSS_DEPTH)) stream_fifo (
    .rst_n(cross_reset_n),
    .in_clk(clk), .in_valid(cross_valid), .in_ready(cross_ready), .in_data(cross_data),
    .in_count(cross_count),
    .out_clk(clk_tx), .out_valid(tx_valid_word), .out_ready(tx_pop_word), .out_data(tx_word),
    .out_count()
  );

  logic [3:0] acks_gray_tx, acks_gray_core, acks_seen;
  logic [3:0] acks_bin, ack_step;

  rrs_sync2 #(.WIDTH(4)) ack_sync (.clk(clk), .rst_n(cross_reset_n), .d(acks_gray_tx), .q(acks_gray_core));

  assign acks_bin = {acks_gray_core[3], ^acks_gray_core[3:2], ^acks_gray_core[3:1], ^acks_gray_core[3:0]};
  // counted a cycle late to keep the decode off the counter paths; the
  // count restarts from zero when clk_tx is reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack_step <= '0;
    else
      ack_step <= tx_hold ? 4'd0 : acks_bin - acks_seen;
  end

  // records in flight past the mover, those of an earlier capture apart
  logic [4:0]  flight, old_flight, old_step, flight_next, old_flight_next;
  logic [11:0] lost_now;
  logic        tx_hold_seen;
  logic        trigger_take, trigger_drop, token_use;

  assign old_step    = (5'(ack_step) < old_flight) ? 5'(ack_step) : old_flight;
  assign flight_next     = flight + 5'(pushed) - 5'(ack_step);
  assign old_flight_next = old_flight - old_step + 5'(pushed && moving_old);
  assign lost_now = 12'(stream_count) + 12'(trigger_queued) +
                    12'(mstate != M_IDLE && !moving_old && !pushed) + 12'(flight_next - old_flight_next);

  assign trigger_take = is_trigger && !tx_hold && tokens != 0;
  assign trigger_drop = is_trigger && !trigger_take;
  assign token_use    = stream_take || trigger_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggered      <= 1'b0;
      write_pointer  <= '0;
      held           <= '0;
      trigger_addr   <= '0;
      window_total   <= '0;
      stream_room    <= '0;
      stream_write   <= '0;
      stream_read    <= '0;
      stream_count   <= '0;
      trigger_queued <= 1'b0;
      next_n         <= '0;
      skipped        <= '0;
      tokens         <= 9'(RATE_BURST);
      token_timer    <= '0;
      side_head      <= '0;
      side_tail      <= '0;
      side_count     <= '0;
      mstate         <= M_IDLE;
      moving         <= '0;
      moving_n       <= '0;
      moving_block   <= '0;
      moving_half    <= 1'b0;
      moving_old     <= 1'b0;
      mover_last_n   <= '1;
      mover_from_trigger <= 1'b0;
      acks_seen      <= '0;
      flight         <= '0;
      old_flight     <= '0;
      tx_hold_seen   <= 1'b0;
    end else begin
      tx_hold_seen <= tx_hold;

      // rate: a token every RATE_CYCLES, at most RATE_BURST held
      if (token_timer == 5'(RATE_CYCLES - 1)) begin
        token_timer <= '0;
        tokens <= tokens + 9'(tokens != 9'(RATE_BURST)) - 9'(token_use);
      end else begin
        token_timer <= token_timer + 1'b1;
        tokens <= tokens - 9'(token_use);
      end

      // capture
      if (active && ev_valid && !triggered) begin
        if (is_trigger) begin
          triggered      <= 1'b1;
          trigger_addr   <= write_pointer;
          window_total   <= held + 1'b1;
          stream_room    <= (AW+1)'(WINDOW) - held - 1'b1;
          stream_write   <= '0;
          stream_read    <= '0;
          trigger_queued <= trigger_take;
          next_n         <= 32'd1;
          skipped        <= trigger_take ? 6'd0 : 6'd1;
        end else if (masked_in && pretrigger_armed != 0) begin
          write_pointer <= write_pointer + 1'b1;
          if (held < (AW+1)'(pretrigger_armed))
            held <= held + 1'b1;
        end
      end

      if (stream_event)
        next_n <= next_n + 1'b1;
      if (stream_take) begin
        skipped      <= '0;
        stream_write <= ((AW+1)'(stream_write) == stream_room - 1'b1) ? '0 : stream_write + 1'b1;
      end else if (stream_drop && skipped != 6'd63)
        skipped <= skipped + 1'b1;

      if (side_push)
        side_tail <= side_tail + 1'b1;
      if (side_pop)
        side_head <= side_head + 1'b1;
      side_count <= side_count + ($clog2(SIDE)+1)'(side_push) - ($clog2(SIDE)+1)'(side_pop);

      // mover
      case (mstate)
        M_IDLE: begin
          if (mover_read) begin
            mstate <= M_READ;
            mover_from_trigger <= trigger_queued;
            if (trigger_queued)
              trigger_queued <= 1'b0;
            else
              stream_read <= ((AW+1)'(stream_read) == stream_room - 1'b1) ? '0 : stream_read + 1'b1;
          end
        end
        M_READ: begin
          logic [31:0] n;
          logic [20:0] offset;
          n = mover_from_trigger ? 32'd0 : recovered_n;
          offset = n[21:1] & (ring_mask >> 1);
          moving        <= cleaned;
          moving_n      <= n;
          mover_last_n  <= n;
          moving_block  <= ring_base_armed + offset;
          moving_half   <= n[0];
          mstate        <= M_PLACE;
        end
        M_PLACE: if (cross_ready) mstate <= M_BEAT0;
        M_BEAT0: if (cross_ready) mstate <= M_BEAT1;
        M_BEAT1: if (cross_ready) mstate <= M_BEAT2;
        M_BEAT2: if (cross_ready) mstate <= M_BEAT3;
        M_BEAT3: if (cross_ready) begin mstate <= M_IDLE; moving_old <= 1'b0; end
        default: mstate <= M_IDLE;
      endcase

      stream_count <= stream_count + (AW+1)'(stream_take) - (AW+1)'(mover_read && !trigger_queued);

      acks_seen  <= acks_bin;
      flight     <= flight_next;
      old_flight <= old_flight_next;

      if (arm_now) begin
        triggered      <= 1'b0;
        write_pointer  <= '0;
        held           <= '0;
        window_total   <= '0;
        stream_count   <= '0;
        trigger_queued <= 1'b0;
        side_head      <= '0;
        side_tail      <= '0;
        side_count     <= '0;
        next_n         <= '0;
        skipped        <= '0;
        mover_last_n   <= '1;
        tokens         <= 9'(RATE_BURST);
        old_flight     <= flight_next;
        moving_old     <= mstate != M_IDLE && mstate != M_READ && !pushed;
        if (mstate == M_READ)
          mstate <= M_IDLE;
      end

      // a clk_tx reset loses the stream and everything in flight; the next
      // record kept carries its number exactly, since the mover's count no
      // longer follows
      if (tx_hold) begin
        if (!tx_hold_seen)
          skipped <= 6'd63;
        stream_count   <= '0;
        stream_read    <= stream_write;
        trigger_queued <= 1'b0;
        side_head      <= '0;
        side_tail      <= '0;
        side_count     <= '0;
        mstate         <= M_IDLE;
        moving_old     <= 1'b0;
        acks_seen      <= '0;
        flight         <= '0;
        old_flight     <= '0;
      end
    end
  end

  // register block
  logic [31:0] reg_rdata;
  logic        reg_err;

  assign arm_now   = rb_req && rb_we && rb_addr == 8'h00 && rb_wdata[0];
  assign force_now = rb_req && rb_we && rb_addr == 8'h00 && rb_wdata[1];
  assign stop_now  = rb_req && rb_we && rb_addr == 8'h00 && rb_wdata[2];

  assign written_load = rb_req && rb_we && rb_addr == 8'h20;
  assign dropped_load = rb_req && rb_we && rb_addr == 8'h24;
  assign written_add  = 32'(ack_step) - 32'(old_step);
  assign dropped_add  = 32'(stream_drop) + 32'(trigger_drop) +
                        ((tx_hold && !tx_hold_seen) ? 32'(lost_now) : 32'd0);

  always_comb begin
    reg_err   = 1'b0;
    reg_rdata = '0;
    case (rb_addr)
      8'h00: reg_rdata = {29'd0, stopped, triggered, active};
      8'h04: reg_rdata = {15'd0, trigger_qp_match, trigger_qp, trigger_code};
      8'h08: reg_rdata = 32'(pretrigger);
      8'h0C: reg_rdata = post_count;
      8'h10: reg_rdata = {5'd0, ring_base, 6'd0};
      8'h14: reg_rdata = {27'd0, ring_log2};
      8'h18: reg_rdata = 32'(triggered ? window_total : held);
      8'h20: reg_rdata = written;
      8'h24: reg_rdata = dropped;
      default: begin
        if (rb_addr[7:5] == 3'b010 && rb_addr[1:0] == 2'd0)
          reg_rdata = event_mask[rb_addr[4:2]];
        else
          reg_err = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active           <= 1'b0;
      stopped          <= 1'b0;
      force_pending    <= 1'b0;
      trigger_code     <= '0;
      trigger_qp       <= '0;
      trigger_qp_match <= 1'b0;
      pretrigger       <= AW'(WINDOW / 2);
      pretrigger_armed <= AW'(WINDOW / 2);
      post_count       <= '0;
      ring_base        <= '0;
      ring_base_armed  <= '0;
      ring_log2        <= 5'd20;
      ring_log2_armed  <= 5'd20;
      for (int w = 0; w < 8; w++) event_mask[w] <= '1;
      written          <= '0;
      dropped          <= '0;
      rb_ack           <= 1'b0;
      rb_rdata         <= '0;
      rb_err           <= 1'b0;
    end else begin
      rb_ack   <= rb_req;
      rb_rdata <= reg_rdata;
      rb_err   <= rb_req && reg_err;

      if (is_trigger)
        force_pending <= 1'b0;
      if (stop_by_count) begin
        active  <= 1'b0;
        stopped <= 1'b1;
      end

      written <= (written_load ? rb_wdata : written) + written_add;
      dropped <= (dropped_load ? rb_wdata : dropped) + dropped_add;

      if (rb_req && rb_we) begin
        case (rb_addr)
          8'h04: begin
            trigger_code     <= rb_wdata[7:0];
            trigger_qp       <= rb_wdata[15:8];
            trigger_qp_match <= rb_wdata[16];
          end
          8'h08: pretrigger <= rb_wdata[AW-1:0];
          8'h0C: post_count <= rb_wdata;
          8'h10: ring_base  <= rb_wdata[26:6];
          8'h14: ring_log2  <= (rb_wdata[4:0] < 5'd12) ? 5'd12 : (rb_wdata[4:0] > 5'd26) ? 5'd26 : rb_wdata[4:0];
          default: begin
            if (rb_addr[7:5] == 3'b010 && rb_addr[1:0] == 2'd0)
              event_mask[rb_addr[4:2]] <= rb_wdata;
          end
        endcase
      end

      if (arm_now) begin
        active           <= 1'b1;
        stopped          <= 1'b0;
        force_pending    <= 1'b0;
        pretrigger_armed <= pretrigger;
        ring_base_armed  <= ring_base;
        ring_log2_armed  <= ring_log2;
        written          <= '0;
        dropped          <= '0;
      end
      if (force_now && (active || arm_now) && (!triggered || arm_now))
        force_pending <= 1'b1;
      if (stop_now && (active || arm_now)) begin
        active  <= 1'b0;
        stopped <= 1'b1;
      end
    end
  end

  // clk_tx writer: the place word, then the record's four beats in its half
  // of the block; the beats of the other half go with their mask clear
  logic        writing, writing_half;
  logic [2:0]  beat;
  logic [3:0]  acks_count;
  logic        beat_in_half;

  assign beat_in_half = beat[2] == writing_half;
  assign tx_pop_word  = writing ? (beat_in_half && sd_req_valid && sd_req_ready) : tx_valid_word;
  assign sd_req_valid = writing && (!beat_in_half || tx_valid_word);
  assign sd_req_write = 1'b1;
  assign sd_req_beats = writing_half ? 8'hF0 : 8'h0F;
  assign sd_req_wdata = tx_word;
  assign sd_req_wmask = beat_in_half ? 8'hFF : 8'h00;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      writing      <= 1'b0;
      writing_half <= 1'b0;
      sd_req_addr  <= '0;
      beat         <= '0;
      acks_count   <= '0;
      acks_gray_tx <= '0;
    end else begin
      if (!writing && tx_valid_word) begin
        writing      <= 1'b1;
        sd_req_addr  <= tx_word[21:1];
        writing_half <= tx_word[0];
        beat         <= '0;
      end
      if (writing && sd_req_valid && sd_req_ready) begin
        beat <= beat + 1'b1;
        if (beat == 3'd7)
          writing <= 1'b0;
      end
      if (sd_wr_ack) begin
        acks_count   <= acks_count + 1'b1;
        acks_gray_tx <= (acks_count + 1'b1) ^ ((acks_count + 1'b1) >> 1);
      end
    end
  end

endmodule
