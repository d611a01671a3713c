module rrs_port_status (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic        frame_end,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_down,
  output logic [3:0]  link,
  output logic [31:0] frames_gray
);

  // rx_clk side
  logic [3:0]  status;
  logic [31:0] frames, frames_gray_rx;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      status         <= '0;
      frames         <= '0;
      frames_gray_rx <= '0;
    end else begin
      if (!rx_dv && !rx_er)
        status <= rxd;
      if (frame_end) begin
        frames         <= frames + 32'd1;
        frames_gray_rx <= (frames + 32'd1) ^ ((frames + 32'd1) >> 1);
      end
    end
  end

  // clk_core side
  logic [3:0] status_seen, status_before;

  rrs_sync2 #(.WIDTH(4))  status_sync (.clk(clk), .rst_n(rst_n), .d(status), .q(status_seen));
  rrs_sync2 #(.WIDTH(32)) frames_sync (.clk(clk), .rst_n(rst_n), .d(frames_gray_rx), .q(frames_gray));

  // the status bits cross as independent levels, so a sample taken while
  // they change can mix two values; a value is taken only once two
  // successive samples agree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_before <= '0;
      link          <= '0;
    end else begin
      status_before <= status_seen;
      if (port_down)
        link <= '0;
      else if (status_seen == status_before)
        link <= status_seen;
    end
  end

endmodule
