module rrs_secded_dec (
  input  logic [136:0] code,
  output logic [127:0] data,
  output logic         single_error,
  output logic         double_error
);

  // the same layout as the encoder, with the position of each data bit
  function automatic logic [1023:0] data_positions();
    logic [1023:0] result;
    int p;
    p = 1;
    for (int d = 0; d < 128; d++) begin
      p++;
      while ((p & (p - 1)) == 0)
        p++;
      result[d*8 +: 8] = 8'(p);
    end
    return result;
  endfunction

  localparam logic [1023:0] POSITIONS = data_positions();

  // the check bits of the data as read come from the encoder itself; a
  // single flip leaves its position as the syndrome and the parity odd
  logic [136:0] again;
  logic [7:0]   syndrome;
  logic         parity;
  logic [7:0]   low_match, middle_match;
  logic [2:0]   high_match;
  logic         in_code, zero;

  rrs_secded_enc recode (.data (code[127:0]), .code (again));

  always_comb begin
    syndrome = code[135:128] ^ again[135:128];
    parity   = code[136] ^ again[136] ^ ^syndrome;

    // the syndrome is decoded in three parts, the top one with the parity,
    // so that the correction of each data bit is one four-input function
    for (int v = 0; v < 8; v++) begin
      low_match[v]    = syndrome[2:0] == 3'(v);
      middle_match[v] = syndrome[5:3] == 3'(v);
    end
    for (int v = 0; v < 3; v++)
      high_match[v] = parity && syndrome[7:6] == 2'(v);

    for (int d = 0; d < 128; d++) begin
      logic [7:0] p;
      p = POSITIONS[d*8 +: 8];
      data[d] = code[d] ^ (high_match[p[7:6]] && middle_match[p[5:3]] && low_match[p[2:0]]);
    end

    // positions 1 to 136 are all in use, so an odd number of flips whose
    // syndrome lies above them is at least a triple error and uncorrectable
    in_code      = high_match[0] || high_match[1] || (high_match[2] && (middle_match[0] || (middle_match[1] && low_match[0])));
    zero         = low_match[0] && middle_match[0] && syndrome[7:6] == 2'd0;
    single_error = in_code;
    double_error = !in_code && !zero;
  end

endmodule
