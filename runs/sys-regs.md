# System and prototype-port registers

The system block answered link with a constant 5, rx_frames with 0, the link
bits of status with ones and the MDIO registers with nothing, and eth_mdc and
eth_mdio were tied off. Each port now takes its in-band status and counts the
frames of its MAC in rx_clk (rtl/fpga/rrs_port_status.sv), and the status
crosses to clk_core through two flops with a check that two samples agree
(crossing 15) and the count as a 32-bit Gray code (crossing 16). A clause-22
master (rtl/fpga/rrs_mdio.sv) drives MDC at clk_core / 20 and MDIO from
I/O-cell registers. A command written while a frame runs is ignored.

The first pack of the new image failed:

    ERROR: CE signal or polarity mismatch for IO flipflop mdio.capture_reg with other IOFFs at location.

The input register of eth_mdio sampled only at the edge that raises MDC, but
the I/O registers of one pin share one clock enable, and the output and
tristate registers of the pin run in every cycle. The input register now
samples in every cycle and the master keeps only the sample of that edge.
The unit testbench checks the timing at the PHY side, and a planted fault
that keeps the sample of one cycle later now fails it, which it did not
while the register had its own enable.

Figures from 1724041 (main 54c004d with this work and the testbench of the
system register cases merged). The tree at caa7bbc, on main c2d45e5, gave the
same results with its own cell counts. main 54c004d was synthesized and packed
alone for the comparison.

    make synth                      53,362 LUT4, 4,447 CCU2C, 44,282 TRELLIS_FF
    make pack                       TRELLIS_COMB 73,980 / 83,640 (88%), every resource fits the device
    crossings.py netlist            15 in-band status  register  16  16  pass
                                    16 frame count     register 128 128  pass
    crossings.py sources            91 synchronizers, 303 sampled bits, 0 not driven by a register
    check_io.py cells               36 pins checked, 0 problems
    check_io.py budget              MDIO write setup 188.820, hold 188.576, read setup 93.873, hold 3.172 ns
                                    19 margins, 0 failures
    tests/unit/port/run.sh          152 passed, 0 failed (tb_port_status 11, tb_mdio 32, 16 faults caught)
    tb behav message_lengths resets 2 passed, 0 failed
    tb ecp5 message_lengths resets  2 passed, 0 failed
    tb behav regress                36 passed, 0 failed

| Figure | 54c004d | 1724041 |
|---|---|---|
| LUT4 | 52,895 | 53,362 |
| CCU2C | 4,373 | 4,447 |
| TRELLIS_FF | 43,633 | 44,282 |
| Logic cells after packing | 73,337 (87.7%) | 73,980 (88.5%) |
| Synchronizer bits found by the netlist check | 155 | 299 |
| I/O margins | 15 | 19 |
| Top-level regress cases in the list | 29 | 36 |

The four ports and the master cost 643 logic cells and 649 flip-flops, most
of them in the four 32-bit counts, their Gray registers and their two-flop
synchronizers.

The final head dee4825, with main 237f3c1 merged (rate runs, clk_tx mends),
gave 53,332 LUT4, 4,424 CCU2C, 44,576 TRELLIS_FF and 73,876 logic cells after
packing, and passed the same checks: lint, the port unit run (152 passed),
both crossing checks, check_lpf.py, check_io.py (36 pins, 19 margins, 0
failures), the two short cases in both builds, the 36 regression cases and
`make four-state` in both builds (2 passed, 0 failed each).

`make four-state` failed in both builds after the merge of the testbench, with
"FAIL scenario loaded (+case=DIR)". The case loader now also reads the file of
extra scenario keys, which tests/tb/run_icarus.sh did not write. The script
now writes it, and the run passes in both builds on 1724041 with that change
(behavioral 208 s, ECP5 384 s, each 2 passed, 0 failed, an unknown planted on
eth_mdc caught).

The netlist smoke case, the full top-level list and place and route were not
run. The MDIO margins rest on the assumed board flight and I/O-cell skew of
the timing budget, and no run measured them.
