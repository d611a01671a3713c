module rrs_msgunit_pick #(
  parameter int N = 256
) (
  input  logic [N-1:0]         request,
  input  logic [$clog2(N)-1:0] start,
  output logic                 found,
  output logic [$clog2(N)-1:0] index
);

  localparam int GROUPS = (N + 15) / 16;
  localparam int WIDE   = GROUPS * 16;
  localparam int IBITS  = $clog2(N);
  localparam int GBITS  = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  function automatic logic [3:0] first16(input logic [15:0] v);
    logic [3:0] r;
    r = 4'd0;
    for (int i = 15; i >= 0; i--)
      if (v[i])
        r = 4'(i);
    return r;
  endfunction

  logic [WIDE-1:0]   wide;
  logic [15:0]       any, later;
  logic [GBITS-1:0]  start_group, next_group;
  logic [15:0]       own, other;
  logic [8:0]        start_wide;

  // the group of start is searched from start onward, then the groups
  // after it, then all groups from the first
  always_comb begin
    wide = WIDE'(request);
    start_wide = 9'(start);
    start_group = GBITS'(start_wide[8:4]);
    any = '0;
    for (int g = 0; g < GROUPS; g++)
      any[g] = |wide[g*16 +: 16];
    own   = wide[start_group*16 +: 16] & ~((16'd1 << start_wide[3:0]) - 16'd1);
    later = any & ~((16'd2 << start_group) - 16'd1);
    next_group = GBITS'((later != '0) ? first16(later) : first16(any));
    other = wide[next_group*16 +: 16];
    found = (any != '0);
    if (own != '0)
      index = IBITS'({start_group, first16(own)});
    else
      index = IBITS'({next_group, first16(other)});
  end

endmodule
