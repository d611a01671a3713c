module rrs_speed_bridge_rx #(
  parameter int DEPTH       = 1024,
  parameter int CROSS_DEPTH = 8
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic [1:0]  in_bytes,
  input  logic        in_bad,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  output logic        lane_valid,
  input  logic        lane_ready,
  output logic [31:0] lane_data,
  output logic        lane_sof,
  output logic        lane_eof,
  output logic [1:0]  lane_bytes,
  output logic        lane_bad,

  output logic [31:0] full_drops,
  output logic [31:0] reset_drops
);

  localparam int ABITS = $clog2(DEPTH);

  typedef logic [ABITS:0] pointer_t;

  // crossing to clk_core; the core side drains it every cycle, so it only
  // fills during a reset
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic [1:0]  bytes;
    logic        bad;
    logic [31:0] data;
  } cross_t;

  logic   cross_in_ready, cross_valid, cross_ready;
  cross_t cross_in, cross_out;
  logic   pushing;
  logic   push;

  assign cross_in = {in_sof, in_eof, in_bytes, in_bad, in_data};
  assign push     = in_valid && cross_in_ready && (in_sof || pushing);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n)
      pushing <= 1'b0;
    else if (in_valid)
      pushing <= push && !in_eof;
  end

`ifndef SYNTHESIS
  always_ff @(posedge rx_clk) begin
    if (rx_rst_n && rst_n && in_valid && pushing && !cross_in_ready)
      $error("%m: crossing FIFO full in mid-frame");
  end
`endif

  rrs_fifo_async #(.WIDTH($bits(cross_t)), .DEPTH(CROSS_DEPTH)) crossing (
    .rst_n     (rx_rst_n && rst_n),
    .in_clk    (rx_clk),
    .in_valid  (push),
    .in_ready  (cross_in_ready),
    .in_data   (cross_in),
    .in_count  (),
    .out_clk   (clk),
    .out_valid (cross_valid),
    .out_ready (cross_ready),
    .out_data  (cross_out),
    .out_count ()
  );

  logic rx_running;
  rrs_sync2 rx_reset_sync (.clk(clk), .rst_n(rst_n), .d(rx_rst_n), .q(rx_running));

  // frame buffer: [read, commit) holds whole frames for the lane and
  // [commit, write) the frame being received
  logic [35:0] buffer_wdata, buffer_rdata;
  logic        buffer_we, buffer_re;
  pointer_t    write_pointer, commit_pointer, read_pointer;

  rrs_sram_1r1w #(.WIDTH(36), .DEPTH(DEPTH)) buffer (
    .clk   (clk),
    .we    (buffer_we),
    .waddr (write_pointer[ABITS-1:0]),
    .wdata (buffer_wdata),
    .re    (buffer_re),
    .raddr (read_pointer[ABITS-1:0]),
    .rdata (buffer_rdata)
  );

  typedef enum logic [1:0] {
    KEEP,
    DROP_FULL,
    DROP_RESET
  } fate_t;

  logic     in_frame;
  fate_t    fate, fate_next;
  logic     room;
  logic     close_now;
  logic     take;
  logic     frame_done;
  logic     rewind;
  logic     count_full, count_reset;
  pointer_t    frames_held;
  pointer_t    flushed;
  logic [ABITS+1:0] reset_step;

  assign room = write_pointer - read_pointer != pointer_t'(DEPTH);

  // a frame cut by a port reset is closed with a bad end word, so that the
  // core counts it as an FCS error
  assign close_now   = in_frame && (!rx_running || (cross_valid && cross_out.sof));
  assign cross_ready = !close_now;
  assign take        = cross_valid && cross_ready && (cross_out.sof || in_frame);

  always_comb begin
    fate_t current;
    current = fate;
    if (take && cross_out.sof)
      current = KEEP;
    if (current == KEEP && !core_rst_n)
      current = DROP_RESET;
    if (current == KEEP && !room)
      current = DROP_FULL;
    fate_next = current;

    buffer_we    = 1'b0;
    buffer_wdata = {cross_out.eof, cross_out.bytes, cross_out.bad, cross_out.data};
    frame_done   = 1'b0;
    rewind       = 1'b0;
    count_full   = 1'b0;
    count_reset  = 1'b0;

    if (close_now || take) begin
      if (close_now)
        buffer_wdata = {1'b1, 2'd0, 1'b1, 32'd0};
      if (current == KEEP) begin
        buffer_we  = 1'b1;
        frame_done = close_now || cross_out.eof;
      end else begin
        rewind = 1'b1;
        if (close_now || cross_out.eof) begin
          count_full  = current == DROP_FULL;
          count_reset = current == DROP_RESET;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame       <= 1'b0;
      fate           <= KEEP;
      write_pointer  <= '0;
      commit_pointer <= '0;
      full_drops     <= '0;
      reset_drops    <= '0;
    end else begin
      if (close_now) begin
        in_frame <= 1'b0;
        fate     <= KEEP;
      end else if (take) begin
        in_frame <= !cross_out.eof;
        if (cross_out.eof)
          fate <= KEEP;
        else
          fate <= fate_next;
      end

      if (buffer_we)
        write_pointer <= write_pointer + 1'b1;
      else if (rewind)
        write_pointer <= commit_pointer;

      if (frame_done)
        commit_pointer <= write_pointer + 1'b1;

      full_drops  <= full_drops + 32'(count_full);
      reset_drops <= reset_drops + 32'(reset_step);
    end
  end

  // lane side; the word on the lane is the ram output, read one cycle
  // earlier and held while the lane stalls
  logic advance;
  logic fresh;
  logic lane_loaded;

  assign advance   = core_rst_n && read_pointer != commit_pointer && (!lane_loaded || lane_ready);
  assign buffer_re = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      lane_loaded  <= 1'b0;
      lane_sof     <= 1'b0;
      fresh        <= 1'b1;
      frames_held  <= '0;
    end else if (!core_rst_n) begin
      read_pointer <= commit_pointer;
      lane_loaded  <= 1'b0;
      fresh        <= 1'b1;
      frames_held  <= '0;
    end else begin
      if (advance) begin
        read_pointer <= read_pointer + 1'b1;
        lane_loaded  <= 1'b1;
        lane_sof     <= fresh || buffer_rdata[35];
        fresh        <= 1'b0;
      end else if (lane_ready) begin
        lane_loaded <= 1'b0;
      end
      frames_held <= frames_held + pointer_t'(frame_done) - pointer_t'(lane_loaded && lane_ready && lane_eof);
    end
  end

  // frames still held when the core enters reset are dropped and counted
  assign flushed    = core_rst_n ? '0 : frames_held;
  assign reset_step = {1'b0, flushed} + (ABITS+2)'(count_reset);

  assign lane_valid = lane_loaded && core_rst_n;
  assign lane_eof   = buffer_rdata[35];
  assign lane_bytes = buffer_rdata[34:33];
  assign lane_bad   = buffer_rdata[32];
  assign lane_data  = buffer_rdata[31:0];

endmodule
