`timescale 1ns / 1ps

package edge_watch_pkg;
  bit enabled = 1'b0;
  int errors = 0;
  int changes = 0;
endpackage

// a register that feeds a pad or a crossing may change only at an edge of the
// clock that launches it, or while the logic that samples it is held in
// reset. The check runs a picosecond after the change, so that a reset that
// falls in the same time step as the change is seen whatever the order.
module edge_watch #(
  parameter int WIDTH = 1,
  parameter bit BOTH_EDGES = 1'b0
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             held
);
  import edge_watch_pkg::*;

  realtime edge_time = -1.0;
  realtime held_time = -1.0;

  always @(posedge clk) edge_time = $realtime;
  always @(negedge clk) if (BOTH_EDGES) edge_time = $realtime;
  always @(posedge held) held_time = $realtime;

  always @(value) begin : watch
    realtime at;
    logic [WIDTH-1:0] seen;
    at = $realtime;
    seen = value;
    if (enabled) begin
      changes++;
      if (edge_time != at) begin
        #0.001;
        if (!(held && held_time <= at)) begin
          errors++;
          if (errors <= 10)
            $display("%0.3f us: %m changed to %h %0.3f ns after the last clock edge", at / 1000.0, seen,
                     at - edge_time);
        end
      end
    end
  end
endmodule
