module rrs_secded_dec (
  input  logic [136:0] code,
  output logic [127:0] data,
  output logic         single_error,
  output logic         double_error
);

  // the same layout as the encoder, with the position of each data bit
  function automatic logic [1023:0] positions();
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

  localparam logic [1023:0] POSITIONS = positions();

  function automatic logic [1151:0] row_masks();
    logic [1151:0] masks;
    masks = '0;
    for (int d = 0; d < 128; d++)
      masks[POSITIONS[d*8+4 +: 4]*128 + d] = 1'b1;
    return masks;
  endfunction

  function automatic logic [2047:0] column_masks();
    logic [2047:0] masks;
    masks = '0;
    for (int d = 0; d < 128; d++)
      masks[POSITIONS[d*8 +: 4]*128 + d] = 1'b1;
    return masks;
  endfunction

  localparam logic [1151:0] ROWS    = row_masks();
  localparam logic [2047:0] COLUMNS = column_masks();

  logic [8:1]  row_parity;
  logic [15:0] column_parity;
  logic [7:0]  syndrome;
  logic        parity;
  logic [7:0]  low_match, middle_match;
  logic [2:0]  high_match;
  logic        in_code, zero;

  always_comb begin
    for (int u = 1; u < 9; u++)
      row_parity[u] = ^(code[127:0] & ROWS[u*128 +: 128]);
    for (int l = 0; l < 16; l++)
      column_parity[l] = ^(code[127:0] & COLUMNS[l*128 +: 128]);

    // syndrome and overall parity
    syndrome = code[135:128];
    for (int l = 0; l < 16; l++)
      for (int i = 0; i < 4; i++)
        if (l[i])
          syndrome[i] ^= column_parity[l];
    for (int u = 1; u < 9; u++)
      for (int i = 0; i < 4; i++)
        if (u[i])
          syndrome[4 + i] ^= row_parity[u];
    parity = code[136] ^ ^code[135:128] ^ ^column_parity;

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
