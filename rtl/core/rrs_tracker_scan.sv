module rrs_tracker_scan
  import rrs_tracker_pkg::*;
(
  input  logic        hk_clk,
  input  logic        hk_phase,
  input  logic        rst_n,
  input  logic [15:0] now_us,
  input  logic [13:0] hole_timeout,

  output logic        scan_req,
  output logic [5:0]  scan_qp,
  input  logic        scan_done,
  input  trk_state_t  scan_state,
  input  logic        scan_double,

  output logic        fire_req,
  output logic [5:0]  fire_qp
);

  logic        started, done_seen, due;
  logic [15:0] since;

  always_comb begin
    since = now_us - ((scan_state.hoff == 11'd0) ? scan_state.ta : scan_state.th);
    due = 1'b0;
    if (scan_double)
      due = 1'b1;
    else if (scan_state.hoff == 11'd0)
      due = (scan_state.loff != 10'd0) && (since >= {2'b0, hole_timeout});
    else if (scan_state.hoff <= 11'd1024)
      due = (since >= {2'b0, hole_timeout});
  end

  // requests and results are toggles, so each is taken once whatever the
  // phase of the core cycle in which the other side samples it
  always_ff @(posedge hk_clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      done_seen <= 1'b0;
      scan_req  <= 1'b0;
      scan_qp   <= 6'd0;
      fire_req  <= 1'b0;
      fire_qp   <= 6'd0;
    end else if (hk_phase) begin
      if (!started) begin
        started  <= 1'b1;
        scan_req <= !scan_req;
      end else if (scan_done != done_seen) begin
        done_seen <= scan_done;
        if (due) begin
          fire_req <= !fire_req;
          fire_qp  <= scan_qp;
        end
        scan_qp  <= scan_qp + 6'd1;
        scan_req <= !scan_req;
      end
    end
  end

endmodule
