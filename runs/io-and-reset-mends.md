# Reset timing of clk_tx and clk_usb, RGMII and USB I/O cells, SDRAM ready

## Reset of clk_tx and clk_usb

A write of the reset register asserted rst_tx_n through the asynchronous clear
of its synchronizer at the clk_core edge where the hold bit rose, 4 ns after a
clk_tx edge. The SDRAM pad registers and the MAC transmit outputs were cleared
there, and the I/O registers and ODDRX1F cells behind them, which have no
reset, took a mix of old and cleared bits at the next clk_tx edge. The USB
bridge outputs had the same hazard in clk_usb. The edge watcher that the
testbench gained for this case failed minimum_frames_tx and resets on
0a1924d at these registers.

The register resets of clk_tx and clk_usb are now asserted and released
through the two flops of their own clock. The clk_core sides stop at the
request and ignore the counts and levels coming back, and they reset their
ends of the crossings only once the domain is seen in reset, while the far
ends are held. A first version stopped the clk_core sides on the in-reset
status as well, which reads 1 for two cycles after power-on, so the host
emulator would have sent one sdram_replay after power-on. The stop is now
a held bit of the reset controller that only a register request sets. The core and port resets keep their asynchronous assertion,
because only clk_core reads what the core reset clears, and a port reset
clears both ends of its receive crossing at once (and must work without
rx_clk).

## RGMII receive and USB bridge pins

The receive inputs went straight into IDDRX1F and the bridge pins used fabric
registers, unlike their budgets. Each receive data and control input now has
a DELAYG in SCLK_CENTERED mode (39 taps) in its I/O cell, and every bridge pin
an I/O register, the falling-edge inputs with the input clock inverted in the
cell. The new check tools/check_io.py finds both in the netlist and the pack
log, and works the budget margins out again from the tables of the timing
budget.

    before (0a1924d netlist)   cells: 34 pins checked, 53 problems
                               RGMII receive   hold  -1.847 ns  NEGATIVE
                               FAIL the USB bridge pins are not all on i/o registers
    after  (this branch)       cells: 34 pins checked, 0 problems
                               RGMII receive   hold  -0.872 ns  NEGATIVE
                               15 margins, 1 failures

The receive hold margin stays negative. The clock insertion of the primary
network is assumed to lie between 1.0 and 2.5 ns, a range wider than the
1.198 ns that the RGMII window leaves, so no fixed delay closes it (68 taps
would give -0.15 ns on both sides). The io-budget check is listed as a known
miss with that figure.

## SDRAM initialized

ready left rrs_sdram as the decode of the state and went into two
synchronizers. It is now a flop set on the step into S_READY. The other
crossing sources are flops already.

## Figures

| | 0a1924d | this branch |
|---|---|---|
| LUT4 after synthesis | 50,760 | 50,547 |
| TRELLIS_FF after synthesis | 41,901 | 41,923 |
| TRELLIS_COMB after packing | 70,332 (84.1%) | 70,127 (83.8%) |
| TRELLIS_FF after packing | 41,681 | 41,673 |
| IOLOGIC, SIOLOGIC | 80, 58 | 94, 58 |
| DP16KD | 207 | 207 |
| DELAYG | 0 | 20 |
| RGMII receive setup, hold | 1.545, -1.847 ns | 0.570, -0.872 ns |
| USB bridge input setup, data setup | not budgeted as built | 0.984, 1.492 ns |
| SDRAM write data setup | 1.547 ns (enable not counted) | 1.453 ns |

## Runs

| Run | Result |
|---|---|
| make synth, make pack, tools/check_lpf.py | pass, every resource fits, 169 port bits |
| tools/check_io.py cells with the pack log | 34 pins checked, 0 problems |
| tools/check_io.py budget | 15 margins, 1 failure (RGMII receive hold) |
| tests/tb/run.sh behav minimum_frames_tx resets, with the edge watcher | 426 and 390 passed, 0 failed |
| tests/tb/run.sh ecp5 message_lengths resets, with the edge watcher | 159 and 390 passed, 0 failed |
| tests/tb/run_icarus.sh behav | 2 passed, 0 failed |
| tests/unit/sdram/run.sh quick | 10 passed, 0 failed |
| tests/unit/port/run.sh | 91 passed, 0 failed |
| tests/unit/proto/run.sh quick | 4 passed, 0 failed |
| tests/unit/proto/run.sh full, before the held bit | 16 passed, 0 failed |
| python3 -m pytest tests/unit/flow | 41 passed |

The edge watcher of the testbench comes from another branch and was applied
for these runs only; its USB part names the new I/O-cell nets of the bridge.
The synthesis and packing figures are of the final commit; the top-level and
unit runs were repeated after the held bit except run.sh full of the
prototype units and the port units, which it does not reach. Place and route,
the full top-level case list and the netlist simulation were not run. The margins rest on the assumed clock insertion and tap delay, which
no run measures.
