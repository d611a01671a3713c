module rrs_core_counters #(
  parameter int                  COUNTERS    = 64,
  // counters from SWEPT up never step and are left out of the sweep, and
  // words from COUNTERS up are plain ram words
  parameter int                  SWEPT       = COUNTERS,
  parameter int                  WORDS       = 64,
  parameter int                  STEP_BITS   = 8,
  // a counter that can step by more than one a cycle needs the wide
  // accumulator, because a sweep comes round only every SWEPT cycles
  parameter int                  ACC_BITS    = 13,
  parameter int                  NARROW_BITS = 8,
  parameter logic [COUNTERS-1:0] WIDE        = {COUNTERS{1'b1}}
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [COUNTERS-1:0][STEP_BITS-1:0]  step,

  // a register access takes the ram in the cycle of access; hold must be
  // raised the cycle before, so that no sweep write lands on it. A counter
  // write is completed in the next cycle, so access_wdata must still hold
  // the written value then
  input  logic                                hold,
  input  logic                                access,
  input  logic                                access_we,
  input  logic [$clog2(WORDS)-1:0]            access_index,
  input  logic [31:0]                         access_wdata,
  output logic [31:0]                         value
);

  localparam int INDEX_BITS   = $clog2(WORDS);
  localparam int COUNTER_BITS = $clog2(COUNTERS);

  typedef logic [INDEX_BITS-1:0] index_t;

  // each counter is a ram word plus the events since its last visit; a fresh
  // word has not been written since reset and reads as zero
  logic [COUNTERS-1:0][ACC_BITS-1:0] pending, total;
  logic [COUNTERS-1:0]               fresh;

  // one word a cycle is visited and written back in the next cycle with its
  // events added. A register access is a visit out of turn, so the sweep and
  // the register read share one selector
  logic         sweep, visit, visit_counter;
  index_t       sweep_index, visit_index;
  logic [COUNTER_BITS-1:0] visit_slot;

  logic                 back, back_write, back_fresh, plain_read;
  index_t               back_index;
  logic [ACC_BITS-1:0]  back_total;
  logic [STEP_BITS-1:0] back_step;
  logic [31:0]          back_word, back_sum;

  logic         ram_we, ram_re;
  index_t       ram_waddr;
  logic [31:0]  ram_wdata, ram_rdata;

  // the sweep waits a cycle when the word it wants is being written back
  // after a register access
  assign sweep         = !hold && !access && !(back && sweep_index == back_index);
  assign visit_index   = access ? access_index : sweep_index;
  assign visit_slot    = visit_index[COUNTER_BITS-1:0];
  assign visit_counter = visit_index < index_t'(COUNTERS);
  assign visit         = (sweep || access) && visit_counter;

  rrs_sram_1r1w #(.WIDTH(32), .DEPTH(WORDS)) words (
    .clk   (clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .re    (ram_re),
    .raddr (visit_index),
    .rdata (ram_rdata)
  );

  // a written counter takes the written value plus the step of its cycle
  assign back_word = back_write ? access_wdata : back_fresh ? '0 : ram_rdata;
  assign back_sum  = back_word + (back_write ? 32'(back_step) : 32'(back_total));
  assign ram_re    = sweep || (access && !access_we);
  assign ram_we    = back || (access && access_we && !visit_counter);
  assign ram_waddr = back ? back_index : access_index;
  assign ram_wdata = back ? back_sum : access_wdata;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      total[c] = pending[c] + ACC_BITS'(step[c]);
      if (!WIDE[c])
        total[c][ACC_BITS-1:NARROW_BITS] = '0;
    end
  end

  // the accumulators have no asynchronous reset, so that a visit clears them
  // through the flip-flop's reset input instead of a multiplexer on every
  // bit, and the step of the visit cycle goes with the visit. The clear at
  // the first edge after reset would drop a step of that cycle, but no unit
  // counts an event in its first cycle out of reset
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started <= 1'b0;
    else
      started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!started || (visit && visit_slot == COUNTER_BITS'(c)))
        pending[c] <= '0;
      else
        pending[c] <= total[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh       <= '1;
      sweep_index <= '0;
      back        <= 1'b0;
      back_write  <= 1'b0;
      plain_read  <= 1'b0;
    end else begin
      for (int c = 0; c < COUNTERS; c++)
        if (visit && visit_slot == COUNTER_BITS'(c))
          fresh[c] <= 1'b0;

      back       <= visit;
      back_write <= access && access_we;
      plain_read <= access && !access_we && !visit_counter;
      if (sweep)
        sweep_index <= (sweep_index == index_t'(SWEPT - 1)) ? '0 : sweep_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    back_index <= visit_index;
    back_total <= total[visit_slot];
    back_step  <= step[visit_slot];
    back_fresh <= fresh[visit_slot];
  end

  // a read returns the value before the step of its own cycle
  assign value = plain_read ? ram_rdata
               : (back_fresh ? '0 : ram_rdata) + 32'(back_total - ACC_BITS'(back_step));

endmodule
