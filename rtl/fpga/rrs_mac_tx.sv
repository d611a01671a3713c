module rrs_mac_tx (
  input  logic        clk_tx,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [1:0]  in_bytes,

  output logic [7:0]  txd,
  output logic        tx_en,
  output logic        tx_er
);

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    GAP_WAIT
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [31:0] word;
  logic [1:0]  byte_index;
  logic [1:0]  last_index;
  logic        last_word;
  logic [5:0]  count;
  logic [31:0] crc, crc_next;
  logic [7:0]  data_byte;
  logic        underrun;
  logic        frame_waiting;

  assign data_byte = (state == PAD) ? 8'h00 : word[8*byte_index +: 8];

  rrs_mac_crc crc_step (.crc(crc), .data(data_byte), .next(crc_next));

  // a word is taken as the last byte of the one before goes out, and the
  // first word during the SFD
  logic word_done;
  assign word_done = state == DATA && byte_index == last_index;
  assign in_ready  = (state == PREAMBLE && step == 4'd7) || (word_done && !last_word);
  assign underrun  = in_ready && !in_valid;

  always_ff @(posedge clk_tx or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      step          <= '0;
      txd           <= '0;
      tx_en         <= 1'b0;
      tx_er         <= 1'b0;
      frame_waiting <= 1'b0;
      byte_index <= '0;
      last_index <= '0;
      last_word  <= 1'b0;
      count      <= '0;
      crc        <= '1;
    end else begin
      tx_er <= 1'b0;

      // the start flag is a cycle late, which keeps the block ram output
      // off the state logic; the word itself stays until it is taken
      frame_waiting <= in_valid && in_sof && !in_ready;

      if (in_valid && in_ready) begin
        word       <= in_data;
        last_word  <= in_eof;
        last_index <= in_eof ? in_bytes - 2'd1 : 2'd3;
        byte_index <= '0;
      end

      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          if (frame_waiting) begin
            state <= PREAMBLE;
            step  <= '0;
          end
        end

        PREAMBLE: begin
          tx_en <= 1'b1;
          txd   <= (step == 4'd7) ? 8'hd5 : 8'h55;
          step  <= step + 4'd1;
          crc   <= '1;
          count <= '0;
          if (step == 4'd7)
            state <= DATA;
        end

        DATA: begin
          tx_en      <= 1'b1;
          txd        <= data_byte;
          tx_er      <= underrun;
          crc        <= crc_next;
          count      <= count + 6'(count != 6'd63);
          byte_index <= byte_index + 2'd1;
          if (word_done && last_word && count < 6'(MIN_DATA - 1))
            state <= PAD;
          else if (word_done && last_word)
            state <= FCS;
          step <= '0;
        end

        PAD: begin
          txd   <= 8'h00;
          crc   <= crc_next;
          count <= count + 6'd1;
          if (count == 6'(MIN_DATA - 1))
            state <= FCS;
        end

        FCS: begin
          txd  <= ~crc[8*step[1:0] +: 8];
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state <= GAP_WAIT;
            step  <= '0;
          end
        end

        // the idle cycle before the next preamble is the last byte of the gap
        default: begin
          tx_en <= 1'b0;
          txd   <= '0;
          step  <= step + 4'd1;
          if (step == 4'(GAP - 2))
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
