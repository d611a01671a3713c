module one_ebr (
  input  logic        clk,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [35:0] wdata,
  output logic [35:0] rdata
);

  logic [35:0] words [512];

  always_ff @(posedge clk) begin
    if (we)
      words[addr] <= wdata;
    rdata <= words[addr];
  end

endmodule
