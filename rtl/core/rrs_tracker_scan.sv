module rrs_tracker_scan (
  input  logic       hk_clk,
  input  logic       hk_phase,
  input  logic       rst_n,

  output logic       scan_req,
  output logic [5:0] scan_qp,
  input  logic       scan_done,
  input  logic       scan_due,

  output logic       fire_req,
  output logic [5:0] fire_qp
);

  logic started, done_seen;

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
        if (scan_due) begin
          fire_req <= !fire_req;
          fire_qp  <= scan_qp;
        end
        scan_qp  <= scan_qp + 6'd1;
        scan_req <= !scan_req;
      end
    end
  end

endmodule
