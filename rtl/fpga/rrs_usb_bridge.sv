module rrs_usb_bridge #(
  parameter int RX_DEPTH = 16,
  parameter int TX_DEPTH = 16,
  // reads give way to pending response bytes after this many transfers
  parameter int READ_RUN = 64
) (
  input  logic       clk,
  input  logic       rst_n,

  inout  wire  [7:0] pin_data,
  input  logic       pin_rxf_n,
  input  logic       pin_txe_n,
  output logic       pin_rd_n,
  output logic       pin_wr_n,
  output logic       pin_oe_n,
  output logic       pin_siwu_n,

  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_last
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_ENABLE,
    S_READ,
    S_WRITE
  } state_t;

  // every pin has its register in the i/o cell, and the cells of one pin
  // share one reset net
  logic       rst;
  logic [7:0] pin_data_in;

  assign rst = !rst_n;

  // inputs are taken on the falling edge, half a period after the bridge
  // launches them, because a capture on the rising edge would fail hold.
  // IFS1P3DX has no clock inversion, so the registers are inferred and the
  // attribute puts them in the i/o cell with its input clock inverted
  (* syn_useioff = 1, ioff_dir = "input" *) logic [7:0] data_captured;
  (* syn_useioff = 1, ioff_dir = "input" *) logic       rxf_captured, txe_captured;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) begin
      data_captured <= '0;
      rxf_captured  <= 1'b1;
      txe_captured  <= 1'b1;
    end else begin
      data_captured <= pin_data_in;
      rxf_captured  <= pin_rxf_n;
      txe_captured  <= pin_txe_n;
    end
  end

  // byte queues
  localparam int RX_BITS = $clog2(RX_DEPTH + 1);

  logic               rx_push;
  logic [RX_BITS-1:0] rx_count;

  rrs_fifo_sync #(.WIDTH(8), .DEPTH(RX_DEPTH), .RAM_DEPTH(RX_DEPTH + 1)) rx_queue (
    .clk(clk), .rst_n(rst_n),
    .in_valid(rx_push), .in_ready(), .in_data(data_captured),
    .out_valid(rx_valid), .out_ready(rx_ready), .out_data(rx_data),
    .count(rx_count)
  );

  logic       tx_head_valid, tx_head_last, tx_pop;
  logic [7:0] tx_head_data;

  rrs_fifo_sync #(.WIDTH(9), .DEPTH(TX_DEPTH), .RAM_DEPTH(TX_DEPTH + 1)) tx_queue (
    .clk(clk), .rst_n(rst_n),
    .in_valid(tx_valid), .in_ready(tx_ready), .in_data({tx_last, tx_data}),
    .out_valid(tx_head_valid), .out_ready(tx_pop), .out_data({tx_head_last, tx_head_data}),
    .count()
  );

  // transfers seen at this edge, from the strobes driven since the last one.
  // rd_n, oe_n and wr_n are the fabric copies of the strobes in the i/o cells
  state_t state, state_next;
  logic   rd_n, oe_n, wr_n, rd_n_next, oe_n_next, wr_n_next, siwu_n_next;
  logic   data_oe, data_oe_next;
  logic [7:0] data_out, data_out_next;
  logic   read_taken, write_taken;
  logic   byte_on_bus, byte_last, byte_on_bus_next, byte_last_next;
  logic   rx_room;
  logic [$clog2(READ_RUN+1)-1:0] read_run, read_run_next;

  assign read_taken  = !rd_n && !oe_n && !rxf_captured;
  assign write_taken = !wr_n && !txe_captured;
  assign rx_push     = read_taken;

  // a transfer can land in this edge and another after rd# is raised, so
  // stop three short; the falling-edge inputs stay off this path, which has
  // half a period
  assign rx_room = int'(rx_count) <= RX_DEPTH - 3;

  assign tx_pop = tx_head_valid &&
                  ((state == S_WRITE && write_taken) ||
                   (state == S_IDLE && !byte_on_bus && !txe_captured));

  always_comb begin
    state_next       = state;
    rd_n_next        = rd_n;
    oe_n_next        = oe_n;
    wr_n_next        = wr_n;
    siwu_n_next      = 1'b1;
    data_oe_next     = data_oe;
    data_out_next    = data_out;
    byte_on_bus_next = byte_on_bus;
    byte_last_next   = byte_last;
    read_run_next    = read_run;

    case (state)
      S_IDLE: begin
        read_run_next = '0;
        if ((byte_on_bus || tx_head_valid) && !txe_captured) begin
          state_next   = S_WRITE;
          data_oe_next = 1'b1;
          wr_n_next    = 1'b0;
          if (!byte_on_bus) begin
            data_out_next    = tx_head_data;
            byte_last_next   = tx_head_last;
            byte_on_bus_next = 1'b1;
          end
        end else if (!rxf_captured && rx_room) begin
          state_next = S_ENABLE;
          oe_n_next  = 1'b0;
        end
      end

      // oe# leads rd# by one clock
      S_ENABLE: begin
        if (!rxf_captured && rx_room) begin
          state_next = S_READ;
          rd_n_next  = 1'b0;
        end else begin
          state_next = S_IDLE;
          oe_n_next  = 1'b1;
        end
      end

      S_READ: begin
        if (read_taken)
          read_run_next = read_run + 1'b1;
        if (rxf_captured || !rx_room ||
            ((byte_on_bus || tx_head_valid) && int'(read_run) >= READ_RUN - 1)) begin
          state_next = S_IDLE;
          rd_n_next  = 1'b1;
          oe_n_next  = 1'b1;
        end
      end

      S_WRITE: begin
        if (write_taken) begin
          if (byte_last)
            siwu_n_next = 1'b0;
          if (tx_head_valid) begin
            data_out_next  = tx_head_data;
            byte_last_next = tx_head_last;
          end else begin
            byte_on_bus_next = 1'b0;
            state_next       = S_IDLE;
            wr_n_next        = 1'b1;
            data_oe_next     = 1'b0;
          end
        end else if (txe_captured) begin
          // the bridge is full, so give the bus up and keep the byte
          state_next   = S_IDLE;
          wr_n_next    = 1'b1;
          data_oe_next = 1'b0;
        end
      end

      default: state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      rd_n        <= 1'b1;
      oe_n        <= 1'b1;
      wr_n        <= 1'b1;
      data_oe     <= 1'b0;
      data_out    <= '0;
      byte_on_bus <= 1'b0;
      byte_last   <= 1'b0;
      read_run    <= '0;
    end else begin
      state       <= state_next;
      rd_n        <= rd_n_next;
      oe_n        <= oe_n_next;
      wr_n        <= wr_n_next;
      data_oe     <= data_oe_next;
      data_out    <= data_out_next;
      byte_on_bus <= byte_on_bus_next;
      byte_last   <= byte_last_next;
      read_run    <= read_run_next;
    end
  end

  // output registers in the i/o cells, loaded with the fabric copies
  OFS1P3BX rd_reg   (.D(rd_n_next),   .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pin_rd_n));
  OFS1P3BX oe_reg   (.D(oe_n_next),   .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pin_oe_n));
  OFS1P3BX wr_reg   (.D(wr_n_next),   .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pin_wr_n));
  OFS1P3BX siwu_reg (.D(siwu_n_next), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pin_siwu_n));

  for (genvar i = 0; i < 8; i++) begin : g_data
    logic data_q, tristate_q;

    OFS1P3DX data_reg     (.D(data_out_next[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(data_q));
    OFS1P3BX tristate_reg (.D(!data_oe_next),    .SP(1'b1), .SCLK(clk), .PD(rst), .Q(tristate_q));
    BB       pad          (.I(data_q), .T(tristate_q), .O(pin_data_in[i]), .B(pin_data[i]));
  end

endmodule
