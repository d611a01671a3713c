module gray_crossing (
  input  logic       clk_fast,
  input  logic       clk_slow,
  input  logic       reset_n,
  output logic [7:0] data,
  output logic       valid
);

  logic [7:0] count;
  logic       in_ready, out_valid;
  logic [7:0] out_data;

  always_ff @(posedge clk_fast or negedge reset_n)
    if (!reset_n)
      count <= '0;
    else if (in_ready)
      count <= count + 8'd1;

  rrs_fifo_async #(.WIDTH(8), .DEPTH(16)) fifo (
    .rst_n(reset_n),
    .in_clk(clk_fast),
    .in_valid(1'b1),
    .in_ready(in_ready),
    .in_data(count),
    .in_count(),
    .out_clk(clk_slow),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_count()
  );

  // a level that says the count has wrapped once
  logic wrapped, wrapped_slow;

  always_ff @(posedge clk_fast or negedge reset_n)
    if (!reset_n)
      wrapped <= 1'b0;
    else if (in_ready && count == 8'hFF)
      wrapped <= 1'b1;

  rrs_sync2 wrap_sync (.clk(clk_slow), .rst_n(reset_n), .d(wrapped), .q(wrapped_slow));

  always_ff @(posedge clk_slow) begin
    data  <= out_data;
    valid <= out_valid && !wrapped_slow;
  end

endmodule
