module rrs_core_trace #(
  parameter int                 SOURCES = 8,
  // sources whose code changes from event to event
  parameter logic [SOURCES-1:0] CODED   = '0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SOURCES-1:0]        event_valid,
  input  logic [SOURCES-1:0][7:0]   event_code,
  input  logic [SOURCES-1:0][95:0]  event_data,

  output logic                      tev_valid,
  output logic [7:0]                tev_code,
  output logic [95:0]               tev_data,
  output logic [5:0]                dropped
);

  // one waiting event per source; an event that finds its source's slot
  // taken is dropped, so trace never holds up the core
  logic [SOURCES-1:0]       held, grant, load, after_grant;
  logic [SOURCES-1:0][95:0] held_data;
  logic [SOURCES-1:0][7:0]  held_code;

  // round-robin pick from the source after the last one that left. The
  // first held source is found with a prefix OR, which keeps the pick to a
  // few LUT levels across every source
  function automatic logic [SOURCES-1:0] above_first(input logic [SOURCES-1:0] value);
    logic [SOURCES-1:0] below;
    below = value << 1;
    for (int step = 1; step < SOURCES; step *= 2)
      below |= below << step;
    return below;
  endfunction

  logic [SOURCES-1:0] held_after;

  always_comb begin
    held_after = held & after_grant;
    if (held_after != '0)
      grant = held_after & ~above_first(held_after);
    else
      grant = held & ~above_first(held);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      after_grant <= '1;
    else if (held != '0)
      after_grant <= above_first(grant);
  end

  assign load = event_valid & (~held | grant);

  // the drop count leaves a cycle late, off the path of the pick
  logic [SOURCES-1:0] lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lost <= '0;
    else
      lost <= event_valid & held & ~grant;
  end

  always_comb begin
    dropped = '0;
    for (int s = 0; s < SOURCES; s++)
      dropped = dropped + 6'(lost[s]);
  end

  // the slots reset to zero, so that synthesis of the flat design drops the
  // bits that no event of a source uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= '0;
      held_data <= '0;
      held_code <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (!held[s] || grant[s])
          held[s] <= event_valid[s];
        if (load[s]) begin
          held_data[s] <= event_data[s];
          held_code[s] <= event_code[s];
        end
      end
    end
  end

  // a source with a fixed code has its code read from the input as the
  // event leaves, which leaves its code slot without a load
  logic [95:0] picked_data;
  logic [7:0]  picked_code;

  always_comb begin
    picked_data = '0;
    picked_code = '0;
    for (int s = 0; s < SOURCES; s++) begin
      picked_data |= held_data[s] & {96{grant[s]}};
      picked_code |= (CODED[s] ? held_code[s] : event_code[s]) & {8{grant[s]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tev_valid <= 1'b0;
      tev_code  <= '0;
      tev_data  <= '0;
    end else begin
      tev_valid <= held != '0;
      tev_code  <= picked_code;
      tev_data  <= picked_data;
    end
  end

endmodule
