module rrs_sram_1r1w #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  // a colliding read returns the old word inverted, so a missing bypass
  // corrupts data in every build instead of only on silicon
  always_ff @(posedge clk) begin
    if (re)
      rdata <= (we && waddr == raddr) ? ~mem[raddr] : mem[raddr];
  end

`ifndef SYNTHESIS
  // +sram_random=SEED gives every word arbitrary power-on contents, as an
  // ASIC SRAM has. Each instance draws from the seed and its own name, so
  // the memories differ and a run can be repeated.
  localparam int FILL = ((WIDTH + 31) / 32) * 32;

  initial begin
    int unsigned seed, state;
    string name;
    byte character;
    logic [FILL-1:0] word;
    if ($value$plusargs("sram_random=%d", seed)) begin
      name = $sformatf("%m");
      state = seed ^ 32'h9E3779B9;
      for (int i = 0; i < name.len(); i++) begin
        character = name[i];
        state = (state ^ {24'd0, character}) * 32'h01000193;
      end
      for (int i = 0; i < DEPTH; i++) begin
        for (int position = 0; position < FILL; position += 32) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          word[position +: 32] = state;
        end
        mem[i] = word[WIDTH-1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (re && we && waddr == raddr)
      $error("%m: read and write of address %0d in the same cycle", raddr);
  end
`endif

endmodule
