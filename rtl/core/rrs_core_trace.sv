module rrs_core_trace #(
  parameter int SOURCES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SOURCES-1:0]        event_valid,
  input  logic [SOURCES-1:0][7:0]   event_code,
  input  logic [SOURCES-1:0][95:0]  event_data,

  output logic                      tev_valid,
  output logic [7:0]                tev_code,
  output logic [95:0]               tev_data,
  output logic [4:0]                dropped
);

  localparam int ID_BITS = $clog2(SOURCES);

  // one waiting event per source; an event that finds its source's slot
  // taken is dropped, so trace never holds up the core
  logic [SOURCES-1:0]       held, grant;
  logic [SOURCES-1:0][95:0] held_data;
  logic [ID_BITS-1:0]       pick;

  rrs_arbiter_rr #(.N(SOURCES)) arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (held),
    .accept      (1'b1),
    .grant       (grant),
    .grant_index (pick)
  );

  always_comb begin
    dropped = '0;
    for (int s = 0; s < SOURCES; s++)
      dropped = dropped + 5'(event_valid[s] && held[s] && !grant[s]);
  end

  // the slots reset to zero, so that synthesis of the flat design drops the
  // bits that no event of a source uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= '0;
      held_data <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (!held[s] || grant[s])
          held[s] <= event_valid[s];
        if (event_valid[s] && (!held[s] || grant[s]))
          held_data[s] <= event_data[s];
      end
    end
  end

  // every source has a fixed code, so the code is read from the input as
  // the event leaves instead of being held with it
  logic [95:0] picked_data;

  always_comb begin
    picked_data = '0;
    for (int s = 0; s < SOURCES; s++)
      picked_data |= held_data[s] & {96{grant[s]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tev_valid <= 1'b0;
      tev_code  <= '0;
      tev_data  <= '0;
    end else begin
      tev_valid <= held != '0;
      tev_code  <= event_code[pick];
      tev_data  <= picked_data;
    end
  end

endmodule
