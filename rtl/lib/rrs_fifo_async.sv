module rrs_fifo_async #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                     rst_n,

  input  logic                     in_clk,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [WIDTH-1:0]         in_data,
  output logic [$clog2(DEPTH):0]   in_count,

  input  logic                     out_clk,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [WIDTH-1:0]         out_data,
  output logic [$clog2(DEPTH):0]   out_count
);

  localparam int ABITS = $clog2(DEPTH);

  initial begin
    if (DEPTH != (1 << ABITS) || DEPTH < 2)
      $fatal(1, "%m: DEPTH must be a power of two of at least 2");
  end

  function automatic logic [ABITS:0] to_gray(input logic [ABITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ABITS:0] from_gray(input logic [ABITS:0] gray);
    logic [ABITS:0] value;
    value[ABITS] = gray[ABITS];
    for (int i = ABITS - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // one reset for both sides, released separately in each clock
  logic in_rst_n, out_rst_n;

  rrs_sync2 in_reset  (.clk(in_clk),  .rst_n(rst_n), .d(1'b1), .q(in_rst_n));
  rrs_sync2 out_reset (.clk(out_clk), .rst_n(rst_n), .d(1'b1), .q(out_rst_n));

  // the Gray code of DEPTH, the distance of a full queue
  localparam logic [ABITS:0] FULL_GRAY = (ABITS+1)'(3) << (ABITS - 1);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [ABITS:0]   write_count, write_gray, read_count, read_gray;
  logic [ABITS:0]   read_gray_in, write_gray_out;
  logic [ABITS:0]   read_seen, write_seen;

  // write side
  assign read_seen = from_gray(read_gray_in);
  assign in_count  = write_count - read_seen;

  // full and empty are Gray compares, which keep the decode and subtract of
  // the counts off the paths through ready and valid
  assign in_ready  = in_rst_n && (write_gray != (read_gray_in ^ FULL_GRAY));

  always_ff @(posedge in_clk) begin
    if (in_valid && in_ready)
      slots[write_count[ABITS-1:0]] <= in_data;
  end

  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (in_valid && in_ready) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end
  end

  rrs_sync2 #(.WIDTH(ABITS + 1)) read_pointer_sync (
    .clk(in_clk), .rst_n(in_rst_n), .d(read_gray), .q(read_gray_in)
  );

  // read side
  assign write_seen = from_gray(write_gray_out);
  assign out_count  = write_seen - read_count;
  assign out_valid  = out_rst_n && (write_gray_out != read_gray);
  assign out_data   = slots[read_count[ABITS-1:0]];

  always_ff @(posedge out_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (out_valid && out_ready) begin
      read_count <= read_count + 1'b1;
      read_gray  <= to_gray(read_count + 1'b1);
    end
  end

  rrs_sync2 #(.WIDTH(ABITS + 1)) write_pointer_sync (
    .clk(out_clk), .rst_n(out_rst_n), .d(write_gray), .q(write_gray_out)
  );

endmodule
