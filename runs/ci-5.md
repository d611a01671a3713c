# CI runs on 3783563, 188268f and f6702ae

`make ci` was run on 3783563, the tree with the register, message-unit,
translation-cache, trace, I/O and release-check mends merged. It passed 24
checks and failed two:

    FAIL  unit-port                          206.1 s  exit 1
          | tb_xcheck.behav: build failed
    MISS  io-budget                            2.6 s  exit 1; known miss: the RGMII receive hold margin is -0.872 ns ...
    known misses: 1, unexpected failures: 1
    24 passed, 2 failed

The behavioural SRAM model's power-on fill hashed the instance name with the
string method getc, which Icarus rejects, so the four-state unit build of the
port failed. The hash now indexes the string (78b1390), and the port unit
tests passed, 103 of 103. Synthesis gave 52,596 LUT4, 4,352 CCU2C, 1,426
TRELLIS_DPR16X4, 43,058 TRELLIS_FF and 207 DP16KD, and the packer placed
72,960 of 83,640 logic cells (87.2%).

`.ci/run` was then run on a2b2c1b in a fresh clone, with HOME pointing to a
folder that does not exist. It failed the new crossing check:

    error: unlisted crossing: regbus.burst_fifo.out_reset.meta_TRELLIS_FF_DI_Q_LUT4_B_Z_... (clk_core) to usb_bridge.tx_queue.g_flops.slots.0.0 DI (clk_usb)
    known misses: 1, unexpected failures: 1
    25 passed, 2 failed

Yosys had named four response-field registers of the register bridge after a
net of the burst-read FIFO, and crossing 11 left out every source under that
FIFO. Crossing 11 now leaves out only the FIFO's entries, and the paths that
name their synchronizer are matched before the data paths (188268f). Both
netlists then pass.

`.ci/run` on 188268f, again in a fresh clone with an empty HOME, installed its
packages and passed in 600 s:

    PASS  synth                              508.5 s
    PASS  unit-xcache                        513.3 s
    PASS  tb-regress                         157.3 s
    PASS  crossings                           14.4 s
    PASS  io-cells                             2.6 s
    MISS  io-budget                            2.4 s  exit 1; known miss: ...
    known misses: 1, unexpected failures: 0
    26 passed, 1 failed

Its synthesis gave 52,711 LUT4, 4,366 CCU2C, 1,426 TRELLIS_DPR16X4, 43,160
TRELLIS_FF and 207 DP16KD, packed into 73,119 logic cells (87.4%). The one
known miss is the RGMII receive hold margin, which is a missed target
(doc/timing_budget.rst). CI runs the four short top-level cases and the
planted-byte case in both builds, the clk_tx reset case, and the 28
regression cases in the behavioural build. The other top-level cases, the
four-state run and the netlist run are outside CI and were run separately
(README).

`.ci/run` on 8ac5d7c, which adds the frame stamp, failed the crossing check
again, with 750 unlisted crossings. That synthesis had named the register
bridge's clk_usb command registers after nets of the trace and the host
emulator:

    error: unlisted crossing: trace.rb_req_TRELLIS_FF_Q_DI_LUT4_Z_C_... (clk_usb) to host_emu.tx_hold_... CE (clk_core)
    error: 740 more unlisted crossings

Each register keeps its RTL source in its src attribute (here
rtl/fpga/rrs_regbus.sv), so the table now maps the source files of the
single instances of rtl/fpga to their instance paths, and a register with a
generated name that no path takes is tried again under that instance
(f6702ae). `.ci/run` on f6702ae, in a fresh clone with an empty HOME, passed
in 543 s:

    PASS  synth                              453.5 s
    PASS  crossings                           13.7 s
    known misses: 1, unexpected failures: 0
    26 passed, 1 failed

Its synthesis gave 53,204 LUT4, 4,373 CCU2C, 1,442 TRELLIS_DPR16X4, 43,656
TRELLIS_FF and 207 DP16KD, packed into 73,730 logic cells (88.2%). The frame
stamp added about 500 flip-flops and 600 logic cells.

`.ci/run` on f81c294, where the core's ECC trace events take the register
block's counter steps, passed in a fresh clone with an empty HOME in 519 s,
26 checks and the same known miss.
