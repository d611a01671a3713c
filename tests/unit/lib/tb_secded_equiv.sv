`timescale 1ns / 1ps

module tb_secded_equiv;

  logic [127:0] data, decoded;
  logic [136:0] code, received;
  logic         single_error, double_error;

  rrs_secded_enc encoder (.data, .code);
  rrs_secded_dec decoder (.code(received), .data(decoded), .single_error, .double_error);

  int passed = 0, failed = 0;

  // reference code and decoder, written bit by bit from the hamming positions
  function automatic int position(input int d);
    int p;
    p = 1;
    for (int i = 0; i <= d; i++) begin
      p++;
      while ((p & (p - 1)) == 0)
        p++;
    end
    return p;
  endfunction

  int positions [128];

  function automatic logic [136:0] reference_encode(input logic [127:0] value);
    logic [136:0] result;
    result = {9'b0, value};
    for (int d = 0; d < 128; d++)
      for (int i = 0; i < 8; i++)
        if (positions[d][i])
          result[128 + i] ^= value[d];
    result[136] = ^result[135:0];
    return result;
  endfunction

  function automatic logic [129:0] reference_decode(input logic [136:0] word);
    logic [7:0]   syndrome;
    logic         parity, single, double;
    logic [127:0] value;
    syndrome = word[135:128];
    for (int d = 0; d < 128; d++)
      if (word[d])
        syndrome ^= 8'(positions[d]);
    parity = ^word;
    value  = word[127:0];
    for (int d = 0; d < 128; d++)
      if (parity && syndrome == 8'(positions[d]))
        value[d] = !value[d];
    single = parity && syndrome <= 8'd136;
    double = syndrome != 0 && !single;
    return {double, single, value};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  int mismatches;

  task automatic compare(input logic [136:0] word);
    logic [129:0] expected;
    received = word;
    #1;
    expected = reference_decode(word);
    if ({double_error, single_error, decoded} !== expected) begin
      mismatches++;
      if (mismatches < 4)
        $display("word %h: data %h single %b double %b, expected %h single %b double %b",
                 word, decoded, single_error, double_error, expected[127:0], expected[128], expected[129]);
    end
  endtask

  task automatic report(input string name, input int count);
    if (mismatches == 0) begin
      passed++;
      $display("%s: %0d words match", name, count);
    end else begin
      failed++;
      $display("%s: %0d of %0d words differ", name, mismatches, count);
    end
  endtask

  initial begin
    int count;
    logic [136:0] clean;

    foreach (positions[d])
      positions[d] = position(d);

    // both codes are linear, so agreement on every unit vector covers all data
    mismatches = 0;
    for (int d = -1; d < 128; d++) begin
      data = '0;
      if (d >= 0)
        data[d] = 1'b1;
      #1;
      if (code !== reference_encode(data))
        mismatches++;
    end
    for (int n = 0; n < 1000; n++) begin
      data = random_data();
      #1;
      if (code !== reference_encode(data))
        mismatches++;
    end
    report("encoder", 1129);

    // every single flip on 64 data words each
    mismatches = 0;
    count = 0;
    for (int n = 0; n < 64; n++) begin
      data = (n == 0) ? '0 : (n == 1) ? '1 : random_data();
      #1 clean = code;
      compare(clean);
      count++;
      for (int b = 0; b < 137; b++) begin
        logic [136:0] word;
        word = clean;
        word[b] = !word[b];
        compare(word);
        count++;
      end
    end
    report("single flips", count);

    // every pair of positions on four data words, then random pairs
    mismatches = 0;
    count = 0;
    for (int n = 0; n < 4; n++) begin
      data = random_data();
      #1 clean = code;
      for (int first = 0; first < 137; first++)
        for (int second = first + 1; second < 137; second++) begin
          logic [136:0] word;
          word = clean;
          word[first]  = !word[first];
          word[second] = !word[second];
          compare(word);
          count++;
        end
    end
    for (int n = 0; n < 200000; n++) begin
      logic [136:0] word;
      int first, second;
      first  = $urandom_range(136);
      second = $urandom_range(135);
      if (second >= first)
        second++;
      data = random_data();
      #1 word = code;
      word[first]  = !word[first];
      word[second] = !word[second];
      compare(word);
      count++;
    end
    report("double flips", count);

    // random words, nearly all of them beyond two flips
    mismatches = 0;
    for (int n = 0; n < 100000; n++)
      compare({9'($urandom()), random_data()});
    report("random words", 100000);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
