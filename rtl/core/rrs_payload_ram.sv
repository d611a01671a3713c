module rrs_payload_ram
  import rrs_pkg::*;
#(
  parameter int GROUPS = CELLS / 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_valid,
  input  logic [13:0]  wr_addr,
  input  logic [127:0] wr_data,
  input  logic         inject_single,
  input  logic         inject_double,

  input  logic         rd_valid,
  input  logic [13:0]  rd_addr,
  input  logic         rd_tag,

  output logic         rsp_valid,
  output logic         rsp_tag,
  output logic [127:0] rsp_data,
  output logic         rsp_single,
  output logic         rsp_double
);

  // each group holds 32 cells (512 words) in four 512 x 36 blocks
  localparam int REGIONS = (GROUPS + 3) / 4;

  // write: input register, encode, per-group register, ram
  logic         w0_valid, w1_valid;
  logic [13:0]  w0_addr, w1_addr;
  logic [127:0] w0_data;
  logic [136:0] w0_code, w1_code;
  logic         armed_single, armed_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_valid     <= 1'b0;
      w1_valid     <= 1'b0;
      armed_single <= 1'b0;
      armed_double <= 1'b0;
    end else begin
      w0_valid     <= wr_valid;
      w1_valid     <= w0_valid;
      armed_single <= (armed_single || inject_single) && !w0_valid;
      armed_double <= (armed_double || inject_double) && !w0_valid;
    end
  end

  always_ff @(posedge clk) begin
    w0_addr <= wr_addr;
    w0_data <= wr_data;
    w1_addr <= w0_addr;
    w1_code <= w0_code;
    if (armed_single || inject_single || armed_double || inject_double)
      w1_code[0] <= !w0_code[0];
    if (armed_double || inject_double)
      w1_code[1] <= !w0_code[1];
  end

  rrs_secded_enc encoder (.data(w0_data), .code(w0_code));

  // read: input register, per-group register, ram, gated group output,
  // region or, final or, decode
  logic        r0_valid;
  logic [13:0] r0_addr;
  logic        r0_tag;
  logic [4:0]  tag_line, valid_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid   <= 1'b0;
      valid_line <= '0;
    end else begin
      r0_valid   <= rd_valid;
      valid_line <= {valid_line[3:0], r0_valid};
    end
  end

  always_ff @(posedge clk) begin
    r0_addr  <= rd_addr;
    r0_tag   <= rd_tag;
    tag_line <= {tag_line[3:0], r0_tag};
  end

  logic [136:0] group_out [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         we, re, selected;
    logic [8:0]   waddr, raddr;
    logic [136:0] wdata, rdata;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        we       <= 1'b0;
        re       <= 1'b0;
        selected <= 1'b0;
      end else begin
        we       <= w1_valid && (w1_addr[13:9] == 5'(g));
        re       <= r0_valid && (r0_addr[13:9] == 5'(g));
        selected <= re;
      end
    end

    always_ff @(posedge clk) begin
      waddr <= w1_addr[8:0];
      wdata <= w1_code;
      raddr <= r0_addr[8:0];
    end

    rrs_sram_1r1w #(.WIDTH(137), .DEPTH(512)) memory (
      .clk   (clk),
      .we    (we),
      .waddr (waddr),
      .wdata (wdata),
      .re    (re),
      .raddr (raddr),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      group_out[g] <= selected ? rdata : '0;
    end
  end

  logic [136:0] region_out [REGIONS];
  logic [136:0] read_code;

  always_ff @(posedge clk) begin
    for (int k = 0; k < REGIONS; k++) begin
      logic [136:0] merged;
      merged = '0;
      for (int g = 0; g < GROUPS; g++)
        if (g / 4 == k)
          merged |= group_out[g];
      region_out[k] <= merged;
    end
  end

  always_ff @(posedge clk) begin
    logic [136:0] merged;
    merged = '0;
    for (int k = 0; k < REGIONS; k++)
      merged |= region_out[k];
    read_code <= merged;
  end

  logic [127:0] decoded;
  logic         decoded_single, decoded_double;

  rrs_secded_dec decoder (
    .code         (read_code),
    .data         (decoded),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_single <= 1'b0;
      rsp_double <= 1'b0;
    end else begin
      rsp_valid  <= valid_line[4];
      rsp_single <= valid_line[4] && decoded_single;
      rsp_double <= valid_line[4] && decoded_double;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag  <= tag_line[4];
    rsp_data <= decoded;
  end

endmodule
