# clk_tx side out of context at 166 MHz

The SDRAM controller, the host emulator and the trace capture had been placed
and routed alone at 125 MHz only, and in the placed image clk_tx came out at
about 80 MHz (runs/full-size-4.md). They were routed again against the target
that every prototype unit has alone, a third above its clock: 166 MHz for
clk_tx and 66.7 MHz for clk_core. `flow/ooc.sh` now takes a list of clocks
(`clk_tx=166,clk=66.7`), writes the `ctx.addClock` calls to a pre-pack file,
and fails when nextpnr reports no figure for a named clock, because nextpnr
only warns about a name that is not a net. Group ooc of tests/checks.txt
times the host emulator and the trace at both targets, next to the
controller. Every run is seed 1 with the static placer, as before, except
for the seed table below.

    flow/ooc.sh rrs_sdram build/ooc/sdram 166 rtl/lib/*.sv rtl/fpga/rrs_sdram.sv
    flow/ooc.sh rrs_host_emu build/ooc/host_emu clk_tx=166,clk=66.7 rtl/lib/*.sv rtl/fpga/rrs_host_emu.sv
    flow/ooc.sh rrs_trace build/ooc/trace clk_tx=166,clk=66.7 rtl/lib/*.sv rtl/fpga/rrs_trace.sv

## Results

Before is the RTL of c2d45e5 and after is b8e19d6, both through the flow
above. Logic cells are TRELLIS_COMB after placement.

| Unit | Clock | Before (MHz) | After (MHz) | Cells before | Cells after | FF before | FF after |
|---|---|---|---|---|---|---|---|
| rrs_sdram | clk_tx | 123.98 FAIL | 177.05 | 2,050 | 2,346 | 1,250 | 1,561 |
| rrs_host_emu | clk_tx | 130.28 FAIL | 181.85 | 3,463 | 3,378 | 1,318 | 1,318 |
| rrs_host_emu | clk_core | 85.65 | 82.74 | | | | |
| rrs_trace | clk_tx | 129.03 FAIL | 192.90 | 2,325 | 2,320 | 1,272 | 1,272 |
| rrs_trace | clk_core | 68.29 | 79.05 | | | | |
| ooc_clk_tx (all three) | clk_tx | 83.45 FAIL | 129.89 FAIL | 7,650 | 7,642 | 3,744 | 4,038 |
| ooc_clk_tx (all three) | clk_core | 66.24 FAIL | 81.95 | | | | |

From the logs of b8e19d6:

    Info: Max frequency for clock 'clk': 177.05 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock    'clk': 82.74 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'clk_tx': 181.85 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock 'clk_tx': 192.90 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock    'clk': 79.05 MHz (PASS at 66.70 MHz)
    ERROR: Max frequency for clock 'clk_tx': 129.89 MHz (FAIL at 166.00 MHz)

## Host emulator and trace

Both failed on the read side of an `rrs_fifo_async`, the host-write and
request crossings of the emulator and the stream crossing of the trace. Its
empty flag decoded the synchronized Gray pointer, subtracted the read count
and tested the difference for zero, a carry chain in front of out_valid. The
client's request valid, the controller's ready and the pop then came on top
(7.68 ns in the emulator, 7.75 ns in the trace). Empty is now the equality of
the two Gray pointers and full the equality with the top two bits inverted,
which give the same flags. The counts are still there for the modules that
read them. The same FIFO serves the Ethernet bridges and the register bus.

## SDRAM controller

Most of the controller's long paths ran from the choice of queue head into
the pending entry and the head pointers, and from the request and loader
addresses through the block compares into the wait matrix. The steps, each
routed again:

| Step | Fmax (MHz) | Cells |
|---|---|---|
| before | 123.98 | 2,050 |
| heads in registers, one-hot choice, direction and starvation tests registered with the eligibility | 120.39 | 2,190 |
| block compares against the loader's and each request's address apart, a write decoded while it loads | 136.54 | 2,368 |
| activate kind gated, so that yosys does not merge the pending register into the kind tables | 152.32 | 2,502 |
| head copies refreshed from the queue a cycle after a take, bank readiness from a registered flag | 170.36 | 2,551 |
| copies hold only the write, bank and pair fields, loader compares registered | 176.21 | 2,354 |
| write words registered per client, a head pushed into an empty queue also read from the queue | 177.05 | 2,346 |

Three of these need a word. The choice of head starts from flops alone
because a head may only be taken in a cycle that follows one without a take,
and in such a cycle the heads, `last_write` and `passed_over` have not changed
since the eligibility, direction and starvation tests were registered. yosys
turns the constant kind tables into ROMs and merges a register that drives a
ROM address into the ROM, which put the table lookups in front of the pending
register and onto the path from the choice (the synthesis log shows "merged
address FF to cell" for the tables). Gating the kind with `activate` keeps the
register apart, and was worth 16 MHz. The loader's address holds for seven
cycles before its write is pushed, so its compares with the queue can be
registered, with the compare made at a push standing in for an entry pushed
the cycle before.

The quick unit testbench gave the same log as c2d45e5, line for line, after
every step, and the full run the same rates as in runs/sdram-controller.md
(8.50 and 8.22 cycles a block, 27.0 and 24.3 M accesses a second).

The worst path left alone is 5.65 ns, from `load_addr` through the compare
with a request's address into the wait matrix. The controller grew by 296
cells and 311 flip-flops, mostly the per-client write words and the head
copies.

## The three units together

`tests/unit/proto/ooc_clk_tx.sv` wires the emulator, the trace and the
controller as rrs_top does, so that the paths between them are timed. On
c2d45e5 it reached 83.45 MHz at clk_tx, close to the 80 MHz of the placed
image, on a path from the trace's stream crossing through its empty flag,
the controller's choice of writing client and the decode of the write
(11.98 ns). On b8e19d6 it reaches 129.89 MHz, above the 125 MHz of the
clock but short of 166, and it is listed as known miss ooc-clk-tx. Its worst
path runs from the controller's loader address through the compare with a
request address into the wait matrix (7.70 ns), a path that takes 5.65 ns
with the controller alone. The runs in between showed a path from the
emulator's crossing through the controller's choice of writing client into
the write word (8.41 ns, fixed by the per-client words) and one from the
emulator's request beats through the request decode into the head copies
(7.28 ns, fixed by reading a new head from the queue). Seeds 1 to 4 of the
same netlist span 125.88 to 129.92 MHz, and single runs before and after a
change moved by up to 8 MHz with placement alone.

Two further changes were tried and left out. Registering the wait between
two entries pushed in the same cycle, and entering it a cycle later, took
the compare off the wait matrix but gave 129.87 MHz together. A ready that
does not depend on the client's own valid took the loop from a client's
valid through the controller back to its pop away, but the path from a lower
client's valid through the write priority into a higher client's ready then
gave 112.01 MHz on a worse placement. That change first broke the unit
testbench, because a driver started just after a rising edge raises valid
on that edge, and the monitor then counted an acceptance that the
controller did not see. With the driver waiting for the falling edge, the
quick log matched c2d45e5 again.

Seeds 2 to 4 were placed and routed from the netlists of 6ed7e0a, which
differs from b8e19d6 only in a comment and the unit testbench and gave the
same seed 1 figures:

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rrs_sdram | clk_tx | 177.05 | 169.18 | 177.97 | 168.32 |
| rrs_host_emu | clk_tx | 181.85 | 202.51 | 194.67 | 198.49 |
| rrs_host_emu | clk_core | 82.74 | 83.02 | 82.07 | 83.15 |
| rrs_trace | clk_tx | 192.90 | 191.86 | 189.50 | 207.81 |
| rrs_trace | clk_core | 79.05 | 78.81 | 79.90 | 76.80 |
| ooc_clk_tx | clk_tx | 129.89 | 126.29 | 129.92 | 125.88 |
| ooc_clk_tx | clk_core | 81.95 | 77.28 | 81.58 | 77.85 |

## Checks

On b8e19d6:

| Check | Result |
|---|---|
| tests/unit/sdram/run.sh (full length) | 10 passed, 0 failed, 147 s |
| tests/unit/proto/run.sh full | 16 passed, 0 failed, 237 s |
| tests/tb/run.sh behav message_lengths resets -j 2 | 2 passed (160 and 391 checks) |
| RRS_OUT=build/tb_tx tests/tb/run.sh behav minimum_frames_tx | 1 passed (427 checks) |
| tools/lint.sh | clean |
| make synth, then tools/crossings.py netlist and sources | pass, 83 synchronizers, 159 sampled bits |
| tools/run_checks.py with the four ooc checks above | 3 passed, ooc-clk-tx a known miss |
| make pack | fits, 73,420 logic cells and 43,700 flip-flops (73,384 and 43,406 on c2d45e5) |

## Not checked

No run examined hold. The runs are out of context, so the routes to the pins
and to the core are not in them, and the whole image was not placed again.
The ports of a unit alone are unconstrained, which is why the controller
alone meets 166 MHz while the three together do not. The Ethernet bridges and the
register bus use the same FIFO and were not timed again. Of group ooc only
the four checks above were run, and the ECP5 build of the top-level cases
and the rest of CI were not run.
