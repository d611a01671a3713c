package rrs_tracker_pkg;

  import rrs_pkg::*;

  // state ram word of one qp, with h, l and m kept as offsets to fit 119 bits
  typedef struct packed {
    logic [8:0]  spare;
    logic [15:0] full;
    logic [15:0] valid;
    logic [15:0] ta;
    logic [15:0] th;
    logic [9:0]  moff;   // m - b - 1, used while h differs from b
    logic [9:0]  loff;   // l - h
    logic [10:0] hoff;   // h - b
    psn_t        base;
  } trk_state_t;

  // no live qp has h more than 1,024 above b, so this offset marks an error
  localparam logic [10:0] HOFF_ERROR = 11'h7ff;

  typedef enum logic [1:0] {
    JOB_PKT  = 2'd0,
    JOB_CONT = 2'd1,
    JOB_WALK = 2'd2,
    JOB_INIT = 2'd3
  } trk_job_kind_t;

  typedef struct packed {
    trk_job_kind_t kind;
    logic [5:0]    qp;
    logic [3:0]    word;
    logic [6:0]    pos;
    pkt_t          pkt;
    logic          walk;
    logic          same;
    logic          armed;
    logic [11:0]   skip;
    logic [7:0]    run;
  } trk_job_t;

  // index of the lowest set bit of four, of which the top one need not be
  // looked at
  function automatic logic [1:0] first_of_four(input logic [2:0] v);
    return v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : 2'd3;
  endfunction

  // for each nibble, whether any bit is set (bits 95:64) and the index of its
  // lowest set bit (two bits a nibble)
  function automatic logic [95:0] nibbles(input logic [127:0] v);
    logic [95:0] result;
    for (int n = 0; n < 32; n++) begin
      result[64 + n]   = |v[n*4 +: 4];
      result[n*2 +: 2] = first_of_four(v[n*4 +: 3]);
    end
    return result;
  endfunction

  // index of the lowest set bit from the nibble results, with bit 7 set when
  // there is none. a group of four nibbles takes part only when its bit of any
  // is set, so the caller masks whole groups through any.
  function automatic logic [7:0] first_one(input logic [7:0] any, input logic [95:0] nibble);
    logic [31:0]      nibble_any;
    logic [31:0][1:0] nibble_low;
    logic [7:0][3:0]  low;
    logic [1:0]       index;
    logic [2:0]       group;
    nibble_any = nibble[95:64];
    nibble_low = nibble[63:0];
    for (int g = 0; g < 8; g++) begin
      index  = first_of_four(nibble_any[g*4 +: 3]);
      low[g] = {index, nibble_low[g*4 + int'(index)]};
    end
    group[2:1] = first_of_four({|any[5:4], |any[3:2], |any[1:0]});
    group[0]   = !any[{group[2:1], 1'b0}];
    return (|any) ? {1'b0, group, low[group]} : 8'h80;
  endfunction

  // hamming position of a data bit in the secded code, which counts positions
  // from 1 and leaves out the powers of two. the thresholds are written out
  // as gates to keep them off carry chains.
  function automatic logic [7:0] hamming_position(input logic [6:0] d);
    logic [5:0] passed;
    logic [2:0] count;
    passed[0] = |d;
    passed[1] = |d[6:2];
    passed[2] = |d[6:4] || (d[3] && (d[2] || (d[1] && d[0])));
    passed[3] = |d[6:5] || (d[4] && d[3] && (d[2] || d[1]));
    passed[4] = d[6] || (d[5] && d[4] && d[3] && |d[2:0]);
    passed[5] = &d[6:3];
    // ones in the thermometer
    count[2] = passed[3];
    count[1] = (passed[1] && !passed[3]) || passed[5];
    count[0] = (passed[0] && !passed[1]) || (passed[2] && !passed[3]) || (passed[4] && !passed[5]);
    return {1'b0, d} + {4'd0, 4'd3 + {1'b0, count}};
  endfunction

endpackage
