module rrs_secded_enc (
  input  logic [127:0] data,
  output logic [136:0] code
);

  // data bit d sits at the d-th hamming position that is not a power of two.
  // bits 7:4 of the position name its row and bits 3:0 its column, so each
  // check bit is a sum of row or column parities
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
  logic [7:0]  check;
  logic        overall;

  always_comb begin
    for (int u = 1; u < 9; u++)
      row_parity[u] = ^(data & ROWS[u*128 +: 128]);
    for (int l = 0; l < 16; l++)
      column_parity[l] = ^(data & COLUMNS[l*128 +: 128]);

    // the overall parity of data and check bits counts a data bit at row u
    // and column l 1 + |u| + |l| times, so it is taken from the columns of
    // even weight and the rows of odd weight, and row 0 is never needed
    check   = '0;
    overall = 1'b0;
    for (int l = 0; l < 16; l++) begin
      for (int i = 0; i < 4; i++)
        if (l[i])
          check[i] ^= column_parity[l];
      if ($countones(l) % 2 == 0)
        overall ^= column_parity[l];
    end
    for (int u = 1; u < 9; u++) begin
      for (int i = 0; i < 4; i++)
        if (u[i])
          check[4 + i] ^= row_parity[u];
      if ($countones(u) % 2 == 1)
        overall ^= row_parity[u];
    end

    code = {overall, check, data};
  end

endmodule
