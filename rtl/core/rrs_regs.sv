module rrs_regs
  import rrs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          rb_req,
  input  logic                          rb_we,
  input  logic [19:0]                   rb_addr,
  input  logic [31:0]                   rb_wdata,
  output logic                          rb_ack,
  output logic [31:0]                   rb_rdata,
  output logic                          rb_err,

  // settings
  input  logic [31:0]                   time_us,
  output logic [13:0]                   hole_timeout,
  output logic [6:0]                    wait_limit,
  output logic [15:0]                   udp_port,
  output logic                          qp_enable_write,
  output logic [3:0]                    qp_enable_row,
  output logic [15:0]                   qp_enable_data,
  output logic [PORTS-1:0][47:0]        local_mac,
  output logic [PORTS-1:0][47:0]        peer_mac,
  output logic [PORTS-1:0][31:0]        local_ip,
  output logic [PORTS-1:0][31:0]        peer_ip,
  output logic [15:0][12:0]             pd_base,
  output logic [20:0]                   cq_base,

  // counter sources
  input  logic [PORTS-1:0][5:0][31:0]   lane_drops,
  input  logic [PORTS-1:0][31:0]        lane_packets,
  input  logic [PORTS-1:0][2:0]         ack_entries_taken,
  input  logic [PORTS-1:0]              ack_merges,
  input  logic [PORTS-1:0][31:0]        ack_drops,
  input  logic [PORTS-1:0][31:0]        ack_frames,
  input  logic [BANKS-1:0]              drop_take,
  input  trk_verdict_t [BANKS-1:0]      drop_verdict,
  input  logic [BANKS-1:0]              timeout_take,
  input  logic [BANKS-1:0]              tail_take,
  input  logic [BANKS-1:0]              lost_take,
  input  logic [BANKS-1:0][7:0]         lost_count,
  input  logic                          fault_take,
  input  logic                          wait_loss_take,
  input  logic                          empty_placed_take,
  input  logic [$clog2(CELLS+1)-1:0]    free_count,
  input  logic [15:0]                   payload_single_count,
  input  logic [15:0]                   payload_double_count,
  input  logic [15:0]                   table_single_count,
  input  logic [15:0]                   table_double_count,
  input  logic [BANKS-1:0][15:0]        state_single_count,
  input  logic [BANKS-1:0][15:0]        state_double_count,
  input  logic [BANKS-1:0][15:0]        bitmap_single_count,
  input  logic [BANKS-1:0][15:0]        bitmap_double_count,
  input  logic [5:0]                    event_drops,
  input  logic                          xc_uncorrectable,
  input  logic                          mu_uncorrectable,
  output logic [1:0]                    core_status,
  // one pulse per counted error, memory m single at 2m and double at 2m + 1
  output logic [19:0]                   ecc_steps,

  // error injection and the writes that consume it
  output logic                          inject_payload_single,
  output logic                          inject_payload_double,
  output logic                          inject_table_single,
  output logic                          inject_table_double,
  output logic [BANKS-1:0]              inject_state_single,
  output logic [BANKS-1:0]              inject_state_double,
  output logic [BANKS-1:0]              inject_bitmap_single,
  output logic [BANKS-1:0]              inject_bitmap_double,
  input  logic                          payload_write,
  input  logic                          table_write,
  input  logic [BANKS-1:0]              bank_write,

  // qp start and tracker readback
  output logic [BANKS-1:0]              qp_init_valid,
  input  logic [BANKS-1:0]              qp_init_ready,
  output logic [5:0]                    qp_init_qp,
  output psn_t                          qp_init_psn,
  output logic                          holes_clear_valid,
  input  logic                          holes_clear_ready,
  output qp_t                           holes_clear_qp,
  output logic [BANKS-1:0]              trk_rd_valid,
  output logic [5:0]                    trk_rd_qp,
  input  logic [BANKS-1:0]              trk_rd_ack,
  input  psn_t [BANKS-1:0]              trk_rd_base,
  input  logic [BANKS-1:0]              trk_rd_error,

  // local register ports of the units
  output logic                          mu_req,
  output logic                          mu_we,
  output logic [15:0]                   mu_addr,
  output logic [31:0]                   mu_wdata,
  input  logic                          mu_ack,
  input  logic [31:0]                   mu_rdata,
  input  logic                          mu_err,
  output logic                          xc_req,
  output logic                          xc_we,
  output logic [15:0]                   xc_addr,
  output logic [31:0]                   xc_wdata,
  input  logic                          xc_ack,
  input  logic [31:0]                   xc_rdata,
  input  logic                          xc_err,
  output logic                          hm_req,
  output logic                          hm_we,
  output logic [15:0]                   hm_addr,
  output logic [31:0]                   hm_wdata,
  input  logic                          hm_ack,
  input  logic [31:0]                   hm_rdata,
  input  logic                          hm_err,

  // register writes for the trace
  output logic                          reg_write,
  output logic [19:0]                   reg_write_addr,
  output logic [31:0]                   reg_write_data
);

  localparam logic [31:0] CORE_ID = 32'h52520100;

  // counter numbering
  localparam int PORT_COUNTERS = 10;
  localparam int BANK_COUNTERS = 7;
  localparam int C_PORT        = 0;
  localparam int C_BANK        = C_PORT + PORTS * PORT_COUNTERS;
  localparam int C_FAULTS      = C_BANK + BANKS * BANK_COUNTERS;
  localparam int C_WAIT        = C_FAULTS + 1;
  localparam int C_PLACED      = C_WAIT + 1;
  localparam int C_ECC         = C_PLACED + 1;
  localparam int ECC_LOCAL     = 10;
  localparam int C_EVENTS      = C_ECC + 2 * ECC_LOCAL;
  localparam int C_ADDRESS     = C_EVENTS + 1;
  localparam int COUNTERS      = C_ADDRESS + PORTS * 6;

  // the port addresses are read back from a copy kept as counters that never
  // step, and the start values of the qps sit in the upper half of the same
  // ram, which saves the read multiplexer and a block ram
  localparam int WORDS         = 512;
  localparam int START_BASE    = 256;

  typedef enum logic [1:0] {
    UNIT_MU = 2'd0,
    UNIT_XC = 2'd1,
    UNIT_HM = 2'd2
  } unit_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_UNIT,
    S_TRACKER,
    S_ERROR_DESC,
    S_START_READ,
    S_START,
    S_ENABLE,
    S_COUNTER
  } state_t;

  // request
  state_t      state;
  logic        req_we;
  logic [19:0] req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge clk) begin
    if (rb_req && state == S_IDLE) begin
      req_we    <= rb_we;
      req_addr  <= rb_addr;
      req_wdata <= rb_wdata;
    end
  end

  // address classes
  logic [11:0] offset;
  logic        in_global, in_qp;
  logic [7:0]  qp;
  logic [5:0]  qp_offset;

  assign offset    = req_addr[11:0];
  assign in_global = req_addr[19:12] == 8'h00;
  assign in_qp     = req_addr[19:14] == 6'b000001;
  assign qp        = req_addr[13:6];
  assign qp_offset = req_addr[5:0];

  // the qp enables live in distributed ram, row qp[3:0] and bit qp[7:4]. A
  // request reads its row as it is taken, and an enable write stores the
  // whole row back. The ram has no reset, so copy_written marks the rows
  // written since reset
  logic [15:0] enable_copy [16];
  logic [15:0] copy_written;
  logic [15:0] copy_read, copy_word, copy_update;
  logic        qp_on;
  logic        enable_write, enable_value;

  assign copy_read = copy_written[rb_addr[9:6]] ? enable_copy[rb_addr[9:6]] : '0;

  always_ff @(posedge clk) begin
    if (rb_req && state == S_IDLE) begin
      copy_word <= copy_read;
      qp_on     <= copy_read[rb_addr[13:10]];
    end
  end

  always_comb begin
    copy_update           = copy_word;
    copy_update[qp[7:4]]  = enable_value;
  end

  always_ff @(posedge clk) begin
    if (enable_write)
      enable_copy[qp[3:0]] <= copy_update;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_written <= '0;
    else if (enable_write)
      copy_written[qp[3:0]] <= 1'b1;
  end

  // every parser keeps a copy and takes the same row writes
  assign qp_enable_write = enable_write;
  assign qp_enable_row   = qp[3:0];
  assign qp_enable_data  = copy_update;

  // counters
  logic [COUNTERS-1:0][7:0] step;
  logic                     counter_access, counter_hold, counter_access_we;
  logic [8:0]               counter_access_index;
  logic [31:0]              counter_access_wdata, counter_value;

  // the unit counters move by at most one a cycle, so their low bit tells
  // whether they moved
  logic [PORTS-1:0][5:0] lane_drop_seen;
  logic [PORTS-1:0]      lane_packet_seen, ack_drop_seen, ack_frame_seen;
  logic [2*ECC_LOCAL-1:0] ecc_seen, ecc_now;

  assign ecc_steps = ecc_now ^ ecc_seen;

  always_comb begin
    ecc_now[0] = payload_single_count[0];
    ecc_now[1] = payload_double_count[0];
    ecc_now[2] = table_single_count[0];
    ecc_now[3] = table_double_count[0];
    for (int b = 0; b < BANKS; b++) begin
      ecc_now[4 + 2 * b]  = bitmap_single_count[b][0];
      ecc_now[5 + 2 * b]  = bitmap_double_count[b][0];
      ecc_now[12 + 2 * b] = state_single_count[b][0];
      ecc_now[13 + 2 * b] = state_double_count[b][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drop_seen   <= '0;
      lane_packet_seen <= '0;
      ack_drop_seen    <= '0;
      ack_frame_seen   <= '0;
      ecc_seen         <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < 6; r++)
          lane_drop_seen[p][r] <= lane_drops[p][r][0];
        lane_packet_seen[p] <= lane_packets[p][0];
        ack_drop_seen[p]    <= ack_drops[p][0];
        ack_frame_seen[p]   <= ack_frames[p][0];
      end
      ecc_seen <= ecc_now;
    end
  end

  always_comb begin
    step = '0;

    for (int p = 0; p < PORTS; p++) begin
      step[C_PORT + p * PORT_COUNTERS + 0] = 8'(lane_packets[p][0] ^ lane_packet_seen[p]);
      step[C_PORT + p * PORT_COUNTERS + 1] = 8'(lane_drops[p][DROP_FCS][0] ^ lane_drop_seen[p][DROP_FCS]);
      step[C_PORT + p * PORT_COUNTERS + 2] = 8'(lane_drops[p][DROP_HEADER][0] ^ lane_drop_seen[p][DROP_HEADER]);
      step[C_PORT + p * PORT_COUNTERS + 3] = 8'(lane_drops[p][DROP_QP_OFF][0] ^ lane_drop_seen[p][DROP_QP_OFF]);
      step[C_PORT + p * PORT_COUNTERS + 4] = 8'(lane_drops[p][DROP_NO_CELL][0] ^ lane_drop_seen[p][DROP_NO_CELL]);
      step[C_PORT + p * PORT_COUNTERS + 5] = 8'(lane_drops[p][DROP_ACK_RX][0] ^ lane_drop_seen[p][DROP_ACK_RX]);
      step[C_PORT + p * PORT_COUNTERS + 6] = 8'(ack_entries_taken[p]);
      step[C_PORT + p * PORT_COUNTERS + 7] = 8'(ack_merges[p]);
      step[C_PORT + p * PORT_COUNTERS + 8] = 8'(ack_drops[p][0] ^ ack_drop_seen[p]);
      step[C_PORT + p * PORT_COUNTERS + 9] = 8'(ack_frames[p][0] ^ ack_frame_seen[p]);
    end

    for (int b = 0; b < BANKS; b++) begin
      step[C_BANK + b * BANK_COUNTERS + 0] = 8'(drop_take[b] && drop_verdict[b] == TRK_STALE);
      step[C_BANK + b * BANK_COUNTERS + 1] = 8'(drop_take[b] && drop_verdict[b] == TRK_WINDOW);
      step[C_BANK + b * BANK_COUNTERS + 2] = 8'(drop_take[b] && drop_verdict[b] == TRK_DUP);
      step[C_BANK + b * BANK_COUNTERS + 3] = 8'(drop_take[b] && drop_verdict[b] == TRK_QP_ERROR);
      step[C_BANK + b * BANK_COUNTERS + 4] = 8'(timeout_take[b]);
      step[C_BANK + b * BANK_COUNTERS + 5] = 8'(tail_take[b]);
      step[C_BANK + b * BANK_COUNTERS + 6] = lost_take[b] ? lost_count[b] : 8'd0;
    end

    step[C_FAULTS] = 8'(fault_take);
    step[C_WAIT]   = 8'(wait_loss_take);
    step[C_PLACED] = 8'(empty_placed_take);

    for (int e = 0; e < 2 * ECC_LOCAL; e++)
      step[C_ECC + e] = 8'(ecc_steps[e]);

    step[C_EVENTS] = 8'(event_drops);
  end

  // a write meets an increment by loading the written value plus the step
  function automatic logic [COUNTERS-1:0] wide_counters();
    logic [COUNTERS-1:0] wide;
    wide = '0;
    for (int p = 0; p < PORTS; p++)
      wide[C_PORT + p * PORT_COUNTERS + 6] = 1'b1;
    for (int b = 0; b < BANKS; b++)
      wide[C_BANK + b * BANK_COUNTERS + 6] = 1'b1;
    wide[C_EVENTS] = 1'b1;
    return wide;
  endfunction

  localparam logic [COUNTERS-1:0] WIDE = wide_counters();

  rrs_core_counters #(.COUNTERS(COUNTERS), .SWEPT(C_ADDRESS), .WORDS(WORDS), .WIDE(WIDE)) counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .step         (step),
    .hold         (counter_hold),
    .access       (counter_access),
    .access_we    (counter_access_we),
    .access_index (counter_access_index),
    .access_wdata (counter_access_wdata),
    .value        (counter_value)
  );

  // counter behind an address, if any. The products of the block number
  // are written as shifts, which map to fewer cells and a shorter decode
  // path than the constant multiplies
  logic        counter_hit;
  logic [6:0]  counter_index;

  always_comb begin
    counter_hit   = 1'b0;
    counter_index = '0;
    if (in_global) begin
      if (offset == 12'h028) begin
        counter_hit   = 1'b1;
        counter_index = 7'(C_EVENTS);
      end else if (offset[11:10] == 2'b01 && offset[7:0] < 8'h18 && offset[1:0] == 2'b00) begin
        counter_hit   = 1'b1;
        counter_index = 7'(C_ADDRESS + int'({offset[9:8], 2'b00}) + int'({offset[9:8], 1'b0}) + int'(offset[4:2]));
      end else if (offset[11:10] == 2'b01 && offset[7:0] >= 8'h40 && offset[7:0] <= 8'h64 && offset[1:0] == 2'b00) begin
        counter_hit   = 1'b1;
        counter_index = 7'(C_PORT + int'({offset[9:8], 3'b000}) + int'({offset[9:8], 1'b0}) + int'(offset[7:2]) - 16);
      end else if (offset[11:8] == 4'h8 && offset[5:0] <= 6'h18 && offset[1:0] == 2'b00) begin
        counter_hit   = 1'b1;
        counter_index = 7'(C_BANK + int'({offset[7:6], 3'b000}) - int'(offset[7:6]) + int'(offset[5:2]));
      end else if (offset == 12'h908) begin
        counter_hit   = 1'b1;
        counter_index = 7'(C_FAULTS);
      end else if (offset[11:8] == 4'hA && offset[7:4] < 4'(ECC_LOCAL) && offset[3:0] <= 4'h4 && offset[1:0] == 2'b00) begin
        counter_hit   = 1'b1;
        counter_index = 7'(C_ECC + 2 * int'(offset[7:4]) + int'(offset[2]));
      end
    end
  end

  // counters are read and written in the decode cycle. Wait losses are the
  // message unit's count plus the cache's, and placed packets the host
  // mux's count plus the zero-length ones, which the message unit places
  // without the mux. The second part of each is kept here, so a write loads
  // the unit's part and clears this one
  logic wait_access, placed_access;

  assign wait_access          = in_global && offset == 12'h90C;
  assign placed_access        = in_global && offset == 12'h900;
  // the qp start values are plain ram words without a reset, so they are
  // written to zero in the 256 cycles after reset. A request that arrives
  // meanwhile waits in pending
  logic [8:0] wipe_index;
  logic       wiping, pending;

  assign wiping = !wipe_index[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wipe_index <= '0;
      pending    <= 1'b0;
    end else begin
      if (wiping)
        wipe_index <= wipe_index + 1'b1;
      if (rb_req && wiping)
        pending <= 1'b1;
      else if (!wiping)
        pending <= 1'b0;
    end
  end

  assign counter_hold         = wiping || (state == S_IDLE && (rb_req || pending));

  logic start_we, start_re;
  logic address_high;

  assign start_we = state == S_DECODE && req_we && in_qp && qp_offset == 6'h04 && !qp_on;
  assign start_re = state == S_DECODE && req_we && in_qp && qp_offset == 6'h00 && req_wdata[0] && !qp_on;

  assign address_high = offset[11:10] == 2'b01 && (offset[7:0] == 8'h00 || offset[7:0] == 8'h0C);

  assign counter_access    = wiping || (state == S_DECODE && (counter_hit || wait_access || placed_access || start_we || start_re));
  assign counter_access_we = wiping || (req_we && !start_re);

  always_comb begin
    counter_access_index = 9'(counter_index);
    counter_access_wdata = req_wdata;
    if (wiping) begin
      counter_access_index = 9'(START_BASE) + {1'b0, wipe_index[7:0]};
      counter_access_wdata = '0;
    end else if (start_we || start_re) begin
      counter_access_index = 9'(START_BASE + int'(qp));
      counter_access_wdata = {8'd0, req_wdata[23:0]};
    end else if (wait_access || placed_access) begin
      counter_access_index = wait_access ? 9'(C_WAIT) : 9'(C_PLACED);
      counter_access_wdata = '0;
    end else if (address_high) begin
      counter_access_wdata = {16'd0, req_wdata[15:0]};
    end
  end

  // forwarding: unit and local address
  logic        forward;
  unit_t       forward_unit;
  logic [15:0] forward_addr;
  logic        forward_add_part;

  always_comb begin
    forward          = 1'b1;
    forward_unit     = UNIT_MU;
    forward_addr     = '0;
    forward_add_part = 1'b0;
    if (in_qp) begin
      forward_addr = 16'h8000 | {3'd0, qp, qp_offset[4:0]};
      if (qp_offset == 6'h20)
        forward_addr = 16'hA400 | {6'd0, qp, 2'b00};
      else if (qp_offset > 6'h18 || qp_offset[1:0] != 2'b00)
        forward = 1'b0;
    end else if (in_global) begin
      case (offset)
        12'h014: forward_addr = 16'hA000;
        12'h018: forward_addr = 16'hA004;
        12'h01C: forward_addr = 16'hA008;
        12'h02C: forward_addr = 16'hA00C;
        12'h030: forward_addr = 16'hA010;
        12'h900: begin forward_unit = UNIT_HM; forward_addr = 16'h0000; forward_add_part = 1'b1; end
        12'h904: forward_addr = 16'hA018;
        12'h90C: begin forward_addr = 16'hA01C; forward_add_part = 1'b1; end
        12'h910: begin forward_unit = UNIT_HM; forward_addr = 16'h0010; end
        12'h914: forward_addr = 16'hA014;
        12'h918: forward_addr = 16'hA020;
        12'h91C: begin forward_unit = UNIT_XC; forward_addr = 16'h0000; end
        12'h920: begin forward_unit = UNIT_XC; forward_addr = 16'h0004; end
        12'h924: forward_addr = 16'hA024;
        12'h928: begin forward_unit = UNIT_HM; forward_addr = 16'h0028; end
        12'hAA0: forward_addr = 16'hA02C;
        12'hAA4: forward_addr = 16'hA030;
        12'hAA8: forward_addr = 16'hA034;
        12'hAB0: begin forward_unit = UNIT_XC; forward_addr = 16'h0040; end
        12'hAB4: begin forward_unit = UNIT_XC; forward_addr = 16'h0044; end
        12'hAB8: begin forward_unit = UNIT_XC; forward_addr = 16'h0048; end
        default:
          if (offset[11:6] == 6'b110000)
            forward_addr = 16'hA100 | {10'd0, offset[5:0]};
          else
            forward = 1'b0;
      endcase
    end else begin
      forward = 1'b0;
    end
  end

  // local registers
  logic [PORTS-1:0][15:0] local_mac_hi, peer_mac_hi;
  logic [PORTS-1:0][31:0] local_mac_lo, peer_mac_lo;
  logic                   status_qp_error, status_uncorrectable;
  logic [ECC_LOCAL-1:0]   inject_single_armed, inject_double_armed;

  assign core_status = {status_uncorrectable, status_qp_error};

  for (genvar p = 0; p < PORTS; p++) begin : g_mac
    assign local_mac[p] = {local_mac_hi[p], local_mac_lo[p]};
    assign peer_mac[p]  = {peer_mac_hi[p], peer_mac_lo[p]};
  end

  logic        local_hit;
  logic [31:0] local_value;

  always_comb begin
    local_hit   = in_global;
    local_value = '0;
    if (in_global && offset[11:8] == 4'hA && offset[7:4] < 4'(ECC_LOCAL) && offset[3:0] == 4'h8) begin
      local_value = {30'd0, inject_double_armed[offset[7:4]], inject_single_armed[offset[7:4]]};
    end else begin
      case (offset)
        12'h000: local_value = CORE_ID;
        12'h004: local_value = {30'd0, core_status};
        12'h008: local_value = {18'd0, hole_timeout};
        12'h00C: local_value = {25'd0, wait_limit};
        12'h010: local_value = {16'd0, udp_port};
        12'h020: local_value = time_us;
        12'h024: local_value = 32'(free_count);
        default: local_hit = 1'b0;
      endcase
    end
    if (counter_hit)
      local_hit = 1'b1;
  end

  // start value of the qp being started, read in the decode cycle
  psn_t start_psn;

  always_ff @(posedge clk) begin
    if (state == S_START_READ)
      start_psn <= counter_value[23:0];
  end

  // access sequencer
  logic        counter_read;
  logic [31:0] local_part;
  unit_t       unit;
  logic        unit_ack, unit_err;
  logic [31:0] unit_rdata;
  logic [1:0]  bank;
  logic        init_sent, clear_sent;
  logic        tracker_error;

  assign bank = qp[1:0];

  always_comb begin
    case (unit)
      UNIT_XC: begin unit_ack = xc_ack; unit_err = xc_err; unit_rdata = xc_rdata; end
      UNIT_HM: begin unit_ack = hm_ack; unit_err = hm_err; unit_rdata = hm_rdata; end
      default: begin unit_ack = mu_ack; unit_err = mu_err; unit_rdata = mu_rdata; end
    endcase
  end

  assign qp_init_qp        = qp[7:2];
  assign qp_init_psn       = start_psn;
  assign qp_init_valid     = (state == S_START && !init_sent) ? (4'b0001 << bank) : '0;
  assign holes_clear_valid = state == S_START && !clear_sent;
  assign holes_clear_qp    = qp;
  assign trk_rd_qp         = qp[7:2];

  logic issue;
  logic [15:0] issue_addr;
  logic [31:0] issue_wdata;
  unit_t       issue_unit;
  logic        issue_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      unit         <= UNIT_MU;
      rb_ack       <= 1'b0;
      rb_err       <= 1'b0;
      rb_rdata     <= '0;
      mu_req       <= 1'b0;
      xc_req       <= 1'b0;
      hm_req       <= 1'b0;
      trk_rd_valid <= '0;
      init_sent    <= 1'b0;
      clear_sent   <= 1'b0;
      tracker_error <= 1'b0;
      reg_write    <= 1'b0;
    end else begin
      rb_ack       <= 1'b0;
      rb_err       <= 1'b0;
      mu_req       <= 1'b0;
      xc_req       <= 1'b0;
      hm_req       <= 1'b0;
      trk_rd_valid <= '0;
      reg_write    <= 1'b0;

      if (issue) begin
        unit <= issue_unit;
        case (issue_unit)
          UNIT_XC: xc_req <= 1'b1;
          UNIT_HM: hm_req <= 1'b1;
          default: mu_req <= 1'b1;
        endcase
      end

      case (state)
        S_IDLE:
          if ((rb_req || pending) && !wiping)
            state <= S_DECODE;

        S_DECODE: begin
          reg_write <= req_we;
          if (in_qp && qp_offset == 6'h1C) begin
            trk_rd_valid[bank] <= 1'b1;
            state <= S_TRACKER;
          end else if (in_qp && qp_offset == 6'h24) begin
            trk_rd_valid[bank] <= 1'b1;
            state <= S_TRACKER;
          end else if (start_re) begin
            state <= S_START_READ;
          end else if (counter_hit && !req_we) begin
            state <= S_COUNTER;
          end else if (forward) begin
            state <= S_UNIT;
          end else begin
            rb_ack   <= 1'b1;
            rb_err   <= !local_hit;
            rb_rdata <= (local_hit && !req_we) ? local_value : '0;
            state    <= S_IDLE;
          end
        end

        S_UNIT:
          if (unit_ack) begin
            rb_ack   <= 1'b1;
            rb_err   <= unit_err;
            rb_rdata <= req_we ? '0 : forward_add_part ? unit_rdata + local_part :
                        (in_global && offset == 12'hAA8) ? {30'd0, unit_rdata[1:0]} : unit_rdata;
            state    <= S_IDLE;
          end

        S_TRACKER:
          if (trk_rd_ack[bank]) begin
            if (qp_offset == 6'h1C) begin
              rb_ack   <= 1'b1;
              rb_rdata <= req_we ? '0 : {8'd0, trk_rd_base[bank]};
              state    <= S_IDLE;
            end else begin
              tracker_error <= trk_rd_error[bank];
              state         <= S_ERROR_DESC;
            end
          end

        S_ERROR_DESC:
          if (mu_ack) begin
            rb_ack   <= 1'b1;
            rb_rdata <= req_we ? '0 : {30'd0, mu_rdata[1], tracker_error};
            state    <= S_IDLE;
          end

        S_START_READ: begin
          init_sent  <= 1'b0;
          clear_sent <= 1'b0;
          state      <= S_START;
        end

        S_START: begin
          if (qp_init_ready[bank])
            init_sent <= 1'b1;
          if (holes_clear_ready)
            clear_sent <= 1'b1;
          if ((init_sent || qp_init_ready[bank]) && (clear_sent || holes_clear_ready))
            state <= S_ENABLE;
        end

        S_COUNTER: begin
          rb_ack   <= 1'b1;
          rb_rdata <= counter_value;
          state    <= S_IDLE;
        end

        S_ENABLE:
          if (mu_ack) begin
            rb_ack   <= 1'b1;
            rb_err   <= mu_err;
            state    <= S_IDLE;
          end

        default:
          state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      counter_read <= 1'b0;
    else
      counter_read <= counter_access && !req_we;
  end

  always_ff @(posedge clk) begin
    if (counter_read)
      local_part <= counter_value;
  end

  // unit accesses go out in the cycle after their decision
  always_comb begin
    issue       = 1'b0;
    issue_unit  = forward_unit;
    issue_addr  = forward_addr;
    issue_we    = req_we;
    issue_wdata = req_wdata;
    if (in_global && offset == 12'hAA8)
      issue_wdata = {30'd0, req_wdata[1:0]};
    if (state == S_DECODE && forward && !start_re
        && !(in_qp && (qp_offset == 6'h1C || qp_offset == 6'h24)))
      issue = 1'b1;
    if (state == S_TRACKER && trk_rd_ack[bank] && qp_offset == 6'h24) begin
      issue      = 1'b1;
      issue_unit = UNIT_MU;
      issue_addr = 16'hA800 | {6'd0, qp, 2'b00};
      issue_we   = 1'b0;
    end
    if (state == S_START && (init_sent || qp_init_ready[bank]) && (clear_sent || holes_clear_ready)) begin
      issue      = 1'b1;
      issue_unit = UNIT_MU;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mu_we    <= issue_we;
      mu_addr  <= issue_addr;
      mu_wdata <= issue_wdata;
      xc_we    <= issue_we;
      xc_addr  <= issue_addr;
      xc_wdata <= issue_wdata;
      hm_we    <= issue_we;
      hm_addr  <= issue_addr;
      hm_wdata <= issue_wdata;
    end
  end

  assign reg_write_addr = req_addr;
  assign reg_write_data = req_wdata;

  // settings, written in the decode cycle; a qp takes frames once the
  // tracker and message unit have started it, and none from the write that
  // stops it
  logic       local_write;
  logic [8:0] qps_on;

  assign local_write  = state == S_DECODE && req_we && in_global;
  assign enable_value = state == S_ENABLE;
  assign enable_write = (state == S_DECODE && req_we && in_qp && qp_offset == 6'h00 && !req_wdata[0])
                     || (state == S_ENABLE && mu_ack && !mu_err);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hole_timeout <= 14'd200;
      wait_limit   <= 7'd60;
      udp_port     <= 16'd4800;
      local_mac_hi <= '0;
      local_mac_lo <= '0;
      local_ip     <= '0;
      peer_mac_hi  <= '0;
      peer_mac_lo  <= '0;
      peer_ip      <= '0;
      pd_base      <= '0;
      cq_base      <= '0;
      qps_on       <= '0;
    end else begin
      if (local_write) begin
        case (offset)
          12'h008: hole_timeout <= (req_wdata[13:0] < 14'd10) ? 14'd10 : req_wdata[13:0];
          12'h00C: wait_limit   <= (req_wdata[6:0] > 7'd70) ? 7'd70 : (req_wdata[6:0] == '0) ? 7'd1 : req_wdata[6:0];
          12'h010: udp_port     <= req_wdata[15:0];
          12'h014: if (qps_on == 0) cq_base <= req_wdata[26:6];
          default: ;
        endcase
        if (offset[11:10] == 2'b01) begin
          case (offset[7:0])
            8'h00: local_mac_hi[offset[9:8]] <= req_wdata[15:0];
            8'h04: local_mac_lo[offset[9:8]] <= req_wdata;
            8'h08: local_ip[offset[9:8]]     <= req_wdata;
            8'h0C: peer_mac_hi[offset[9:8]]  <= req_wdata[15:0];
            8'h10: peer_mac_lo[offset[9:8]]  <= req_wdata;
            8'h14: peer_ip[offset[9:8]]      <= req_wdata;
            default: ;
          endcase
        end
        if (offset[11:6] == 6'b110000)
          pd_base[offset[5:2]] <= req_wdata[26:14];
      end

      if (enable_write && enable_value != qp_on)
        qps_on <= enable_value ? qps_on + 9'd1 : qps_on - 9'd1;
    end
  end

  // error injection: a pulse to the memory, and an armed bit until a write
  // to that memory is seen
  logic [ECC_LOCAL-1:0] inject_single_now, inject_double_now, memory_written;

  always_comb begin
    for (int m = 0; m < ECC_LOCAL; m++) begin
      inject_single_now[m] = local_write && offset == 12'hA08 + 12'(m * 16) && req_wdata[0];
      inject_double_now[m] = local_write && offset == 12'hA08 + 12'(m * 16) && req_wdata[1];
    end
    memory_written[0] = payload_write;
    memory_written[1] = table_write;
    for (int b = 0; b < BANKS; b++) begin
      memory_written[2 + b] = bank_write[b];
      memory_written[6 + b] = bank_write[b];
    end
  end

  assign inject_payload_single = inject_single_now[0];
  assign inject_payload_double = inject_double_now[0];
  assign inject_table_single   = inject_single_now[1];
  assign inject_table_double   = inject_double_now[1];
  assign inject_bitmap_single  = inject_single_now[5:2];
  assign inject_bitmap_double  = inject_double_now[5:2];
  assign inject_state_single   = inject_single_now[9:6];
  assign inject_state_double   = inject_double_now[9:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_single_armed  <= '0;
      inject_double_armed  <= '0;
      status_qp_error      <= 1'b0;
      status_uncorrectable <= 1'b0;
    end else begin
      inject_single_armed <= (inject_single_armed & ~memory_written) | inject_single_now;
      inject_double_armed <= (inject_double_armed & ~memory_written) | inject_double_now;

      // a double error in tracker state or bitmap puts a qp in error
      for (int b = 0; b < BANKS; b++)
        if (step[C_ECC + 5 + 2 * b] != 0 || step[C_ECC + 13 + 2 * b] != 0)
          status_qp_error <= 1'b1;
      for (int m = 0; m < ECC_LOCAL; m++)
        if (step[C_ECC + 2 * m + 1] != 0)
          status_uncorrectable <= 1'b1;
      if (xc_uncorrectable)
        status_uncorrectable <= 1'b1;

      if (mu_uncorrectable)
        status_uncorrectable <= 1'b1;
    end
  end

endmodule
