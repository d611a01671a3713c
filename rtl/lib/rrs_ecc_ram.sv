module rrs_ecc_ram #(
  parameter int DEPTH          = 512,
  parameter bit EXTERNAL_CHECK = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [127:0]             wdata,
  input  logic [8:0]               wcheck,
  input  logic                     inject_single,
  input  logic                     inject_double,

  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic                     rvalid,
  output logic [127:0]             rdata,
  output logic [8:0]               rcheck,
  output logic                     single_error,
  output logic                     double_error
);

  logic [136:0] write_code, stored_code, read_code;
  logic         armed_single, armed_double;
  logic         flip_single, flip_double;
  logic         read_pending;
  logic [127:0] decoded;
  logic         decoded_single, decoded_double;

  // a caller that keeps the check bits of its words itself passes them in
  // wcheck and gets the stored ones back in rcheck
  if (EXTERNAL_CHECK) begin : g_external
    assign write_code = {wcheck, wdata};
  end else begin : g_encoder
    rrs_secded_enc encoder (.data(wdata), .code(write_code));
  end

  // injection arms on a pulse and fires on the next write, which may be in
  // the same cycle as the pulse
  assign flip_single = inject_single || armed_single;
  assign flip_double = inject_double || armed_double;

  always_comb begin
    stored_code = write_code;
    if (flip_single || flip_double)
      stored_code[0] = !write_code[0];
    if (flip_double)
      stored_code[1] = !write_code[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_single <= 1'b0;
      armed_double <= 1'b0;
    end else begin
      armed_single <= flip_single && !we;
      armed_double <= flip_double && !we;
    end
  end

  rrs_sram_1r1w #(.WIDTH(137), .DEPTH(DEPTH)) memory (
    .clk   (clk),
    .we    (we),
    .waddr (waddr),
    .wdata (stored_code),
    .re    (re),
    .raddr (raddr),
    .rdata (read_code)
  );

  rrs_secded_dec decoder (
    .code         (read_code),
    .data         (decoded),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  // decode register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid       <= 1'b0;
      single_error <= 1'b0;
      double_error <= 1'b0;
    end else begin
      read_pending <= re;
      rvalid       <= read_pending;
      single_error <= read_pending && decoded_single;
      double_error <= read_pending && decoded_double;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata  <= decoded;
      rcheck <= read_code[136:128];
    end
  end

endmodule
