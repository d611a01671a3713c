# Crossing check against the crossing table

The routed crossing check could not miss a crossing. tools/gray_skew.py took
every bit that nextpnr showed leaving one clock for another and failed only
when fewer than `--expect` bits were found (default 1), and the Makefile passed
neither `--expect` nor `--match`. Nothing compared the crossings found with the
table of the clocks and resets document, and that table described another
design: it had no FIFO in front of the receive frame buffer, listed two
crossings that do not exist (the link bits are constants and the receive counts
are kept in clk_core), and lacked the transmit busy flag, the trace
write-acknowledge count and the PC-write beat.

The table is now constraints/crossings.json, written from the RTL, with the
synchronizer and source registers of every path. The document's table is
generated from it. tools/crossings.py checks the synthesized netlist against
it, and the elaborated RTL for synchronizers that sample a decode, and
tools/gray_skew.py takes it with `--crossings` for the routed design.

## Synthesized netlist of 0a1924d

`make synth` on 0a1924d took 4 min 46 s. Every path of the table is found,
and no path from a register of one clock to a register of another is left
over:

    python3 tools/crossings.py netlist constraints/crossings.json build/top/rrs_top.json
      1 receive bridge write pointer                 register      16     16  pass
      3 transmit bridge busy flag                    register       4      4  pass
      7 PC-write beat                                data          54    any  pass
     10 SDRAM initialized                            register       1      1  pass
     11 command fields                               data       10115    any  pass
     14 in-reset status                              register       6      6  pass
    PASS

The SDRAM-initialized level passes here only because synth_ecp5 recodes the
controller's state machine one-hot ("Found FSM state register
rrs_top.sdram.state" in the log), which turns `state == S_READY` into a single
flop. yosys also merges the two identical synchronizers of that level, so the
netlist holds one. In the RTL the level is a compare of three state bits, and
the check of the elaborated RTL fails on it:

    python3 tools/crossings.py sources build/top/rrs_top_rtl.json --elaborate flow/synth.ys
    80 synchronizers, 154 sampled bits, 2 not driven by a register
    error: host_emu.ready_sync.d[0] is driven by a $eq cell, not by a register (rtl/fpga/rrs_sdram.sv:392.19-392.35)
    error: sdram_ready_sync.d[0] is driven by a $eq cell, not by a register (rtl/fpga/rrs_sdram.sv:392.19-392.35)
    FAIL

The check `crossings` of tests/checks.txt runs both and is listed in
tests/known_misses.txt until the controller drives the level from a register.

## Routed test design

The full image does not route (runs/full-size-4.md), so the routed check was
run on the small Gray-crossing design of tests/cases/flow, which now has a
level synchronizer besides its FIFO. With that synchronizer renamed, the
earlier check still passed and the new one fails:

    error: crossing 2, count wrapped: 0 bits found in the routed design, the table gives 1
    error: unlisted crossing: wrapped_TRELLIS_FF_Q (clk_fast$TRELLIS_IO_IN) to flag_sync.meta_TRELLIS_FF_Q M (clk_slow$TRELLIS_IO_IN) on wrapped
    FAIL

| Case | Check before | Check after |
|---|---|---|
| test design as it is, routed | pass, 11 bits | pass, 11 bits, every path found |
| level synchronizer renamed, routed | pass, 11 bits | fail, path missing and one unlisted |
| level synchronizer removed, routed | pass, 10 bits | fail, path missing |
| level fed from a compare, netlist and RTL | no check | fail, decode |
| 0a1924d, synthesized netlist | no check | pass, 14 crossings |
| 0a1924d, elaborated RTL | no check | fail, SDRAM initialized from a $eq |

    python3 -m pytest tests/unit/flow -q
    42 passed in 14.46s

## Not checked

The routed check has not run on the whole image, which does not route. nextpnr
does not time a write into distributed RAM through to its read port, so the
words of the crossing FIFOs are found only in the synthesized netlist and are
bounded in the routed design only where the report shows them. The report
names one launch clock per net, so a destination register whose logic mixes
two clocks shows only one of them, and such a bundled-data bit can go
unbounded. The data paths of the table are required to be found, but their
number of bits is not fixed.
