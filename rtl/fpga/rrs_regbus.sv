module rrs_regbus #(
  parameter int TIMEOUT      = 65536,
  parameter int BURST_DEPTH  = 16,
  parameter int TRACE_WINDOW = 512
) (
  input  logic              clk_usb,
  input  logic              rst_usb_n,

  input  logic              rx_valid,
  output logic              rx_ready,
  input  logic [7:0]        rx_data,
  output logic              tx_valid,
  input  logic              tx_ready,
  output logic [7:0]        tx_data,
  output logic              tx_last,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              usb_hold,
  input  logic              core_in_reset,

  output logic              rb_req,
  output logic              rb_we,
  output logic [19:0]       rb_addr,
  output logic [31:0]       rb_wdata,
  input  logic              rb_ack,
  input  logic [31:0]       rb_rdata,
  input  logic              rb_err,

  // prototype blocks: 0 system and ports, 1 host emulator and window, 2 trace
  output logic [2:0]        pb_req,
  output logic              pb_we,
  output logic [14:0]       pb_addr,
  output logic [31:0]       pb_wdata,
  input  logic [2:0]        pb_ack,
  input  logic [2:0][31:0]  pb_rdata,
  input  logic [2:0]        pb_err,
  output logic              emu_abort,

  output logic              hb_valid,
  input  logic              hb_ready,
  output logic [26:3]       hb_addr,
  output logic [16:0]       hb_count,
  input  logic              hd_valid,
  output logic              hd_ready,
  input  logic [63:0]       hd_data,
  output logic [$clog2(BURST_DEPTH):0] hd_space,

  output logic              wb_valid,
  input  logic              wb_ready,
  output logic [9:0]        wb_index,
  output logic [10:0]       wb_count,
  input  logic              wd_valid,
  output logic              wd_ready,
  input  logic [143:0]      wd_data
);

  localparam logic [7:0] CMD_NOP   = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h02;
  localparam logic [7:0] CMD_HOST  = 8'h03;
  localparam logic [7:0] CMD_TRACE = 8'h04;

  localparam logic [7:0] ST_DONE     = 8'h00;
  localparam logic [7:0] ST_NO_REG   = 8'h01;
  localparam logic [7:0] ST_IN_RESET = 8'h02;
  localparam logic [7:0] ST_TIMEOUT  = 8'h03;
  localparam logic [7:0] ST_UNKNOWN  = 8'h04;
  localparam logic [7:0] ST_BAD      = 8'h05;

  // burst bytes: last entry, byte count less one, bytes in address order
  localparam int ENTRY_BITS = 1 + 3 + 64;

  logic                  burst_in_valid, burst_in_ready;
  logic [ENTRY_BITS-1:0] burst_in_data;
  logic [$clog2(BURST_DEPTH):0] burst_in_count;
  logic                  burst_out_valid, burst_out_ready;
  logic [ENTRY_BITS-1:0] burst_out_data;

  // the clk_core ends of crossings 10 and 11 are reset only once clk_usb is,
  // because a register cleared while its reader still runs is read as a
  // toggle or a false count there
  logic usb_down;

  rrs_sync2 #(.RESET_VALUE(1'b1)) usb_down_sync (.clk(clk), .rst_n(rst_n), .d(~rst_usb_n), .q(usb_down));

  rrs_fifo_async #(.WIDTH(ENTRY_BITS), .DEPTH(BURST_DEPTH)) burst_fifo (
    .rst_n(rst_n && !usb_down),
    .in_clk(clk), .in_valid(burst_in_valid), .in_ready(burst_in_ready),
    .in_data(burst_in_data), .in_count(burst_in_count),
    .out_clk(clk_usb), .out_valid(burst_out_valid), .out_ready(burst_out_ready),
    .out_data(burst_out_data), .out_count()
  );

  assign hd_space = ($clog2(BURST_DEPTH)+1)'(BURST_DEPTH) - burst_in_count;

  // command framing in clk_usb
  typedef enum logic [2:0] {
    U_CODE,
    U_ARGS,
    U_WAIT,
    U_STATUS,
    U_DATA,
    U_BURST
  } ustate_t;

  // handshake fields, held by their sender until the other toggle returns
  logic        ack_toggle;
  logic [7:0]  resp_status;
  logic [31:0] resp_data;

  ustate_t     ustate;
  logic [7:0]  command;
  logic [63:0] args;
  logic [3:0]  args_left;
  logic        req_toggle, ack_seen;
  logic        ack_toggle_usb;
  logic [7:0]  status_usb;
  logic [1:0]  data_index;
  logic [2:0]  burst_byte;


  logic        rx_take;
  logic        tx_take;
  logic        burst_last_entry;
  logic [2:0]  burst_bytes;

  assign rx_ready = (ustate == U_CODE) || (ustate == U_ARGS);
  assign rx_take  = rx_valid && rx_ready;
  assign tx_take  = tx_valid && tx_ready;

  assign burst_last_entry = burst_out_data[67];
  assign burst_bytes      = burst_out_data[66:64];

  always_comb begin
    tx_valid = 1'b0;
    tx_data  = status_usb;
    tx_last  = 1'b0;
    burst_out_ready = 1'b0;
    case (ustate)
      U_STATUS: begin
        tx_valid = 1'b1;
        tx_last  = status_usb != ST_DONE || command == CMD_WRITE;
      end
      U_DATA: begin
        tx_valid = 1'b1;
        tx_data  = resp_data[{~data_index, 3'b000} +: 8];
        tx_last  = data_index == 2'd3;
      end
      U_BURST: begin
        tx_valid = burst_out_valid;
        tx_data  = burst_out_data[8 * burst_byte +: 8];
        tx_last  = burst_last_entry && burst_byte == burst_bytes;
        burst_out_ready = tx_ready && burst_byte == burst_bytes;
      end
      default: ;
    endcase
  end

  rrs_sync2 ack_sync (.clk(clk_usb), .rst_n(rst_usb_n), .d(ack_toggle), .q(ack_toggle_usb));

  always_ff @(posedge clk_usb or negedge rst_usb_n) begin
    if (!rst_usb_n) begin
      ustate     <= U_CODE;
      command    <= CMD_NOP;
      args       <= '0;
      args_left  <= '0;
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
      status_usb <= ST_DONE;
      data_index <= '0;
      burst_byte <= '0;
    end else begin
      case (ustate)
        U_CODE: begin
          if (rx_take) begin
            command <= rx_data;
            args    <= '0;
            case (rx_data)
              CMD_NOP:   ;
              CMD_WRITE: begin ustate <= U_ARGS; args_left <= 4'd8; end
              CMD_READ:  begin ustate <= U_ARGS; args_left <= 4'd4; end
              CMD_HOST:  begin ustate <= U_ARGS; args_left <= 4'd6; end
              CMD_TRACE: begin ustate <= U_ARGS; args_left <= 4'd4; end
              default: begin
                status_usb <= ST_UNKNOWN;
                ustate     <= U_STATUS;
              end
            endcase
          end
        end

        U_ARGS: begin
          if (rx_take) begin
            args      <= {args[55:0], rx_data};
            args_left <= args_left - 1'b1;
            if (args_left == 4'd1) begin
              req_toggle <= !req_toggle;
              ustate     <= U_WAIT;
            end
          end
        end

        U_WAIT: begin
          if (ack_toggle_usb != ack_seen) begin
            ack_seen   <= ack_toggle_usb;
            status_usb <= resp_status;
            ustate     <= U_STATUS;
          end
        end

        U_STATUS: begin
          if (tx_take) begin
            data_index <= '0;
            burst_byte <= '0;
            if (tx_last)
              ustate <= U_CODE;
            else if (command == CMD_READ)
              ustate <= U_DATA;
            else
              ustate <= U_BURST;
          end
        end

        U_DATA: begin
          if (tx_take) begin
            data_index <= data_index + 1'b1;
            if (tx_last)
              ustate <= U_CODE;
          end
        end

        U_BURST: begin
          if (tx_take) begin
            burst_byte <= (burst_byte == burst_bytes) ? 3'd0 : burst_byte + 1'b1;
            if (tx_last)
              ustate <= U_CODE;
          end
        end

        default: ustate <= U_CODE;
      endcase
    end
  end

  // register master in clk_core
  typedef enum logic [2:0] {
    C_IDLE,
    C_WAIT,
    C_HOST_START,
    C_HOST_DATA,
    C_TRACE_START,
    C_TRACE_DATA
  } cstate_t;

  typedef enum logic [2:0] {
    T_NONE,
    T_CORE,
    T_SYS,
    T_EMU,
    T_TRACE
  } target_t;

  cstate_t     cstate;
  logic        req_toggle_core, req_seen;
  logic        muted, flip;
  target_t     target;
  logic [14:0] offset;
  logic [16:0] wait_count;
  logic [16:0] remaining;
  logic [1:0]  piece;
  logic        piece_valid;
  logic [143:0] record;

  // the request fields are stable here, because the clk_usb side holds them
  // until the acknowledge toggle comes back
  logic [7:0]  req_command;
  logic [31:0] req_addr, req_data;
  logic [31:0] host_addr;
  logic [16:0] host_beats;
  logic [15:0] trace_index, trace_count;
  logic        host_bad, trace_bad;
  logic [33:0] host_end;

  assign req_command = command;
  assign req_addr    = (command == CMD_WRITE) ? args[63:32] : args[31:0];
  assign req_data    = args[31:0];
  assign host_addr   = args[47:16];
  assign host_beats  = (args[15:0] == 16'd0) ? 17'h10000 : {1'b0, args[15:0]};
  assign host_end    = {2'b00, host_addr} + {14'd0, host_beats, 3'b000};
  assign host_bad    = host_addr[2:0] != 3'd0 || host_end > 34'h8000000;
  assign trace_index = args[31:16];
  assign trace_count = args[15:0];
  assign trace_bad   = trace_count == 16'd0 || 17'(trace_index) + 17'(trace_count) > 17'(TRACE_WINDOW);

  always_comb begin
    target = T_NONE;
    offset = '0;
    if (req_addr[31:24] == 8'd0 && req_addr[1:0] == 2'd0) begin
      if (req_addr[23:20] == 4'h0)
        target = T_CORE;
      else if (req_addr[23:0] < 24'h101400) begin
        target = T_SYS;
        offset = 15'(req_addr[23:0] - 24'h100000);
      end else if (req_addr[23:0] >= 24'h102000 && req_addr[23:0] < 24'h102800) begin
        target = T_EMU;
        offset = 15'(req_addr[10:0]);
      end else if (req_addr[23:0] >= 24'h103000 && req_addr[23:0] < 24'h103100) begin
        target = T_TRACE;
        offset = 15'(req_addr[7:0]);
      end else if (req_addr[23:0] >= 24'h104000 && req_addr[23:0] < 24'h104010) begin
        target = T_EMU;
        offset = 15'h2000 | 15'(req_addr[3:0]);
      end
    end
  end

  rrs_sync2 req_sync (.clk(clk), .rst_n(rst_n), .d(req_toggle), .q(req_toggle_core));

  logic        slave_ack, slave_err;
  logic [31:0] slave_rdata;
  logic        piece_push;

  always_comb begin
    case (target)
      T_CORE:  begin slave_ack = rb_ack;    slave_err = rb_err;    slave_rdata = rb_rdata;    end
      T_SYS:   begin slave_ack = pb_ack[0]; slave_err = pb_err[0]; slave_rdata = pb_rdata[0]; end
      T_EMU:   begin slave_ack = pb_ack[1]; slave_err = pb_err[1]; slave_rdata = pb_rdata[1]; end
      T_TRACE: begin slave_ack = pb_ack[2]; slave_err = pb_err[2]; slave_rdata = pb_rdata[2]; end
      default: begin slave_ack = 1'b0;      slave_err = 1'b1;      slave_rdata = '0;          end
    endcase
  end

  // burst entries; while muted the data is taken and dropped
  assign hd_ready   = (cstate == C_HOST_DATA) && (muted || burst_in_ready);
  assign wd_ready   = (cstate == C_TRACE_DATA) && !piece_valid;
  assign piece_push = piece_valid && (muted || burst_in_ready);

  always_comb begin
    burst_in_valid = 1'b0;
    burst_in_data  = '0;
    if (cstate == C_HOST_DATA) begin
      burst_in_valid = hd_valid && !muted;
      burst_in_data  = {remaining == 17'd1, 3'd7, hd_data};
    end else if (piece_valid) begin
      burst_in_valid = !muted;
      case (piece)
        2'd0:    burst_in_data = {1'b0, 3'd7, record[63:0]};
        2'd1:    burst_in_data = {1'b0, 3'd7, record[127:64]};
        default: burst_in_data = {remaining == 17'd0, 3'd1, 48'd0, record[143:128]};
      endcase
    end
  end

  assign rb_wdata = pb_wdata;
  assign rb_we    = pb_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate      <= C_IDLE;
      req_seen    <= 1'b0;
      ack_toggle  <= 1'b0;
      muted       <= 1'b0;
      resp_status <= ST_DONE;
      resp_data   <= '0;
      rb_req      <= 1'b0;
      rb_addr     <= '0;
      pb_req      <= '0;
      pb_we       <= 1'b0;
      pb_addr     <= '0;
      pb_wdata    <= '0;
      emu_abort   <= 1'b0;
      flip        <= 1'b0;
      wait_count  <= '0;
      hb_valid    <= 1'b0;
      hb_addr     <= '0;
      hb_count    <= '0;
      wb_valid    <= 1'b0;
      wb_index    <= '0;
      wb_count    <= '0;
      remaining   <= '0;
      piece       <= '0;
      piece_valid <= 1'b0;
      record      <= '0;
    end else begin
      rb_req    <= 1'b0;
      pb_req    <= '0;
      emu_abort <= 1'b0;
      flip      <= 1'b0;

      case (cstate)
        C_IDLE: begin
          muted <= 1'b0;
          if (!usb_hold && req_toggle_core != req_seen) begin
            req_seen   <= req_toggle_core;
            wait_count <= '0;
            pb_we      <= req_command == CMD_WRITE;
            pb_addr    <= offset;
            pb_wdata   <= req_data;
            rb_addr    <= req_addr[19:0];
            resp_data  <= '0;
            case (req_command)
              CMD_WRITE, CMD_READ: begin
                case (target)
                  T_NONE: begin
                    resp_status <= ST_NO_REG;
                    flip        <= 1'b1;
                  end
                  T_CORE: begin
                    if (core_in_reset) begin
                      resp_status <= ST_IN_RESET;
                      flip        <= 1'b1;
                    end else begin
                      rb_req <= 1'b1;
                      cstate <= C_WAIT;
                    end
                  end
                  T_SYS:   begin pb_req <= 3'b001; cstate <= C_WAIT; end
                  T_EMU:   begin pb_req <= 3'b010; cstate <= C_WAIT; end
                  default: begin pb_req <= 3'b100; cstate <= C_WAIT; end
                endcase
              end
              CMD_HOST: begin
                resp_status <= host_bad ? ST_BAD : ST_DONE;
                flip        <= 1'b1;
                if (!host_bad) begin
                  hb_valid  <= 1'b1;
                  hb_addr   <= host_addr[26:3];
                  hb_count  <= host_beats;
                  remaining <= host_beats;
                  cstate    <= C_HOST_START;
                end
              end
              default: begin
                resp_status <= trace_bad ? ST_BAD : ST_DONE;
                flip        <= 1'b1;
                if (!trace_bad) begin
                  wb_valid  <= 1'b1;
                  wb_index  <= trace_index[9:0];
                  wb_count  <= trace_count[10:0];
                  remaining <= 17'(trace_count);
                  cstate    <= C_TRACE_START;
                end
              end
            endcase
          end
        end

        C_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (slave_ack) begin
            resp_status <= slave_err ? ST_NO_REG : ST_DONE;
            resp_data   <= slave_rdata;
            flip        <= 1'b1;
            cstate      <= C_IDLE;
          end else if (target == T_CORE && core_in_reset) begin
            resp_status <= ST_IN_RESET;
            flip        <= 1'b1;
            cstate      <= C_IDLE;
          end else if (int'(wait_count) >= TIMEOUT - 1) begin
            resp_status <= ST_TIMEOUT;
            flip        <= 1'b1;
            emu_abort   <= target == T_EMU;
            cstate      <= C_IDLE;
          end
        end

        C_HOST_START: begin
          if (hb_ready) begin
            hb_valid <= 1'b0;
            cstate   <= C_HOST_DATA;
          end
        end

        C_HOST_DATA: begin
          if (hd_valid && hd_ready) begin
            remaining <= remaining - 1'b1;
            if (remaining == 17'd1)
              cstate <= C_IDLE;
          end
        end

        C_TRACE_START: begin
          if (wb_ready) begin
            wb_valid <= 1'b0;
            cstate   <= C_TRACE_DATA;
          end
        end

        C_TRACE_DATA: begin
          if (wd_valid && wd_ready) begin
            record      <= wd_data;
            piece       <= '0;
            piece_valid <= 1'b1;
            remaining   <= remaining - 1'b1;
          end else if (piece_push) begin
            piece <= piece + 1'b1;
            if (piece == 2'd2) begin
              piece_valid <= 1'b0;
              if (remaining == 17'd0)
                cstate <= C_IDLE;
            end
          end
        end

        default: cstate <= C_IDLE;
      endcase

      // the toggle flips one cycle after the response fields are set
      if (flip && !muted && !usb_hold)
        ack_toggle <= !ack_toggle;

      // a clk_usb reset takes the handshake back to its reset state; the
      // access in progress still completes but answers no one
      if (usb_hold && cstate != C_IDLE)
        muted <= 1'b1;
      if (usb_down) begin
        req_seen   <= 1'b0;
        ack_toggle <= 1'b0;
      end
    end
  end

endmodule
