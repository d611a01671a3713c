module rrs_mac_rx (
  input  logic        rx_clk,
  input  logic        rst_n,

  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_eof,
  output logic [1:0]  out_bytes,
  output logic        out_bad
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA,
    DISCARD
  } state_t;

  state_t      state;
  logic [31:0] crc, crc_next;
  logic        crc_good;
  logic [10:0] count;
  logic        long_enough;
  logic        at_limit;
  logic        error;

  // the last four bytes are the FCS, so a byte is passed on only once four
  // more have followed it
  logic [31:0] delay;
  logic [2:0]  delay_count;

  // a full word waits in the output register, not yet valid, until the
  // next byte shows it is not the last one
  logic [31:0] pack;
  logic [1:0]  pack_count;
  logic        pending_valid;
  logic        first_word;

  rrs_mac_crc crc_step (.crc(crc), .data(rxd), .next(crc_next));

  logic data_byte, frame_end, too_long;
  logic [7:0] oldest;

  // length and FCS verdicts are kept as flags, one byte ahead, so that no
  // compare sits between the byte count and the output word
  assign oldest    = delay[7:0];
  assign data_byte = state == DATA && rx_dv && delay_count == 3'd4 && !at_limit;
  assign too_long  = state == DATA && rx_dv && at_limit;
  assign frame_end = state == DATA && (!rx_dv || too_long);

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      // the pins are ignored until RX_CTL has been low for a cycle, so the
      // rest of a frame cut by the reset is not taken for a new frame
      state         <= DISCARD;
      crc           <= '1;
      crc_good      <= 1'b0;
      count         <= '0;
      long_enough   <= 1'b0;
      at_limit      <= 1'b0;
      error         <= 1'b0;
      delay_count   <= '0;
      pack_count    <= '0;
      pending_valid <= 1'b0;
      first_word    <= 1'b1;
      out_valid     <= 1'b0;
      out_sof       <= 1'b0;
      out_eof       <= 1'b0;
      out_bytes     <= '0;
      out_bad       <= 1'b0;
    end else begin
      out_valid <= 1'b0;

      // frame start
      case (state)
        IDLE:
          if (rx_dv && rxd == 8'hd5)
            state <= DATA;
          else if (rx_dv)
            state <= PREAMBLE;
        PREAMBLE:
          if (!rx_dv)
            state <= IDLE;
          else if (rxd == 8'hd5)
            state <= DATA;
        DISCARD:
          if (!rx_dv && !rx_er)
            state <= IDLE;
        default: ;
      endcase

      if (state != DATA) begin
        crc           <= '1;
        crc_good      <= 1'b0;
        count         <= '0;
        long_enough   <= 1'b0;
        at_limit      <= 1'b0;
        error         <= 1'b0;
        delay_count   <= '0;
        pack_count    <= '0;
        pending_valid <= 1'b0;
        first_word    <= 1'b1;
      end

      // frame bytes
      if (state == DATA && rx_dv && !too_long) begin
        crc         <= crc_next;
        crc_good    <= crc_next == 32'hdebb20e3;
        count       <= count + 11'd1;
        long_enough <= long_enough || count == 11'(MIN_FRAME - 1);
        at_limit    <= count == 11'(MAX_FRAME - 1);
        error       <= error || rx_er;
        delay <= {rxd, delay[31:8]};
        if (delay_count != 3'd4)
          delay_count <= delay_count + 3'd1;
      end

      if (data_byte) begin
        if (pending_valid) begin
          out_valid     <= 1'b1;
          out_sof       <= first_word;
          out_eof       <= 1'b0;
          out_bytes     <= 2'd0;
          out_bad       <= 1'b0;
          first_word    <= 1'b0;
          pending_valid <= 1'b0;
        end
        case (pack_count)
          2'd0:    pack[7:0]   <= oldest;
          2'd1:    pack[15:8]  <= oldest;
          2'd2:    pack[23:16] <= oldest;
          default: pack[31:24] <= oldest;
        endcase
        pack_count <= pack_count + 2'd1;
        if (pack_count == 2'd3) begin
          out_data      <= {oldest, pack[23:0]};
          pending_valid <= 1'b1;
        end
      end

      // frame end: the last word carries the verdict
      if (frame_end) begin
        if (rx_dv)
          state <= DISCARD;
        else
          state <= IDLE;
        if (pack_count != 2'd0 || pending_valid) begin
          out_valid <= 1'b1;
          if (pack_count != 2'd0)
            out_data <= pack;
          out_sof   <= first_word;
          out_eof   <= 1'b1;
          out_bytes <= pack_count;
          out_bad   <= too_long || error || !long_enough || !crc_good;
        end
      end
    end
  end

endmodule
