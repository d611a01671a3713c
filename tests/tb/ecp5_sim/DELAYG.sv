`timescale 1ns / 1ps

// fixed input delay; the modes take the tap counts that nextpnr writes into
// the bitstream, at 25 ps a tap
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = "DELAY0"
) (
  input  logic A,
  output logic Z
);

  localparam int TAPS = DEL_MODE == "SCLK_CENTERED" ? 39 :
                        DEL_MODE == "SCLK_ALIGNED"  ? 50 :
                        DEL_MODE == "SCLK_ZEROHOLD" ? 59 :
                        DEL_MODE == "ECLK_CENTERED" ? 11 :
                        DEL_MODE == "ECLK_ALIGNED"  ? 21 : -1;

  initial begin
    if (TAPS < 0)
      $fatal(1, "%m: DEL_MODE %s is not modelled", DEL_MODE);
  end

  initial Z = A;

  always @(A)
    Z <= #(TAPS * 0.025) A;

endmodule
