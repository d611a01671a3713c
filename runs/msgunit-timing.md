# Message unit timing: completion figures, delayed writes and the issue grant

The message unit was placed and routed out of context against 66.7 MHz on
c2d45e5, before these changes, and on bbd0682, after them, seeds 1 to 4 each.
It still misses the target. The routed Fmax rose from 31.16 to 32.50 MHz
before to 34.22 to 36.15 MHz after, and the unit packs into 163 fewer logic
cells.

    flow/ooc.sh rrs_msgunit build/ooc/msgunit 66.7 rtl/lib/*.sv rtl/core/rrs_msgunit_pkg.sv \
        rtl/core/rrs_msgunit_pick.sv rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv

Seeds 2 to 4 ran the nextpnr-ecp5 command of `flow/ooc.sh` with `--seed N` on
the netlist that the script synthesized, two at a time.

## Cause

On c2d45e5 the worst path of every seed lay in the execute stage, 32.09 ns on
seed 1 (7.32 ns logic, 24.77 ns routing). It started at the written mark of
the QP-state word, chose between the forwarded and the read word, subtracted
next from the message's msn for the window and the pool claim, located the
slot and selected its word, added the packet count to the first PSN,
subtracted that end PSN from the base, and went through the completion
decision and the retire to the block table.

    Info:      logic  0.35  5.14 ...  (loc_msn - st.next)
    Info:      logic  0.35  6.88 ...  (pool claim, loc_msn - st.next < 392)
    Info:      logic  0.35 15.04 ...  (end_psn)
    Info:      logic  0.35 16.72 ...  (end_gap)
    Info:      setup  0.00 32.09 ...  (block table flop)
    ERROR: Max frequency for clock 'clk': 31.16 MHz (FAIL at 66.70 MHz)

## Changes

No change adds a cycle anywhere, and the unit's outputs stay the same in
every cycle (see Checks), so the rates of the rates document hold as before.

| Commit | Change | Logic cells | Routed, seed 1 |
|---|---|---|---|
| c2d45e5 | before | 16,474 | 31.16 MHz |
| eae1cbc | completion figures of the direct and the pool word side by side, the head placed by the pool match alone; pool read skip from the lookup's match vector | 16,233 | 34.49 MHz |
| 944821f | memory writes a cycle after execute, with a third forwarding stage; one-hot issue grant with the exclusive compares beside the hazard checks | 16,407 | 36.35 MHz |
| 28f5f2e | carry-save base compare; the block entry that a retire leaves worked out ahead of the decision; pool read address as an or of the blocks of each kind | 16,408 | 37.95 MHz |
| bbd0682 | completion figures take only the slot fields they use | 16,311 | 34.22 MHz |

A completion needs msn == next, where the slot always lies in the direct
window, so the pool match alone places the head and the window subtraction
leaves the path. The end PSN and the compare with the base are worked out for
both slot words beside the locate, and the compare is one carry chain after a
carry-save step (base + ~first + ~packets + 2).

A write now reaches the QP-state, direct and pool memories from the first
forwarding register, a cycle after execute, so the SECDED encoder and the
route to the block RAMs leave the execute cycle. An operation then misses the
writes of the three cycles before its execute rather than two, and a third
forwarding register covers the oldest. The read skip compares against the
write that the memory takes in the cycle of the read. The full hazard run has
a new planted fault without the third stage, and its three tests catch it.

At issue the lowest ready source is granted one-hot and the operation word and
lookup key are or-ed from it. The lookup matches only for kinds that look up,
so the pool read address ors the lookup's block with the free, outcome and
fill blocks and waits for no choice after the lookup.

bbd0682 differs from 28f5f2e only in the arguments of one function, yet it
synthesized to 97 fewer cells and routed 3.7 MHz lower on seed 1. abc and the
placer move this unit by that much between equal sources, so single-seed
figures of the steps above are rough.

## Results

| Seed | c2d45e5 placed | c2d45e5 routed | bbd0682 placed | bbd0682 routed |
|---|---|---|---|---|
| 1 | 26.50 MHz | 31.16 MHz | 28.91 MHz | 34.22 MHz |
| 2 | 26.61 MHz | 32.04 MHz | 28.10 MHz | 35.44 MHz |
| 3 | 27.60 MHz | 32.50 MHz | 29.44 MHz | 36.15 MHz |
| 4 | 27.73 MHz | 32.19 MHz | 31.13 MHz | 35.62 MHz |

| Build | Logic cells | FF | LUT RAM cells | EBR |
|---|---|---|---|---|
| c2d45e5 | 16,474 | 3,720 | 449 | 29 |
| bbd0682 | 16,311 | 4,227 | 449 | 29 |

The 507 added flops are mostly the second write address and the third data
register of each memory's forwarding.

After the changes the issue and the execute stage limit the unit in turn:

| Seed | Worst path of bbd0682 | Length |
|---|---|---|
| 1 | issue: replay queue head, hazard and exclusive checks, grant, lookup, read skip, pool RAM read enable | 29.22 ns |
| 2 | execute: posted mask of a fetch from producer and fetch, walk plan, block entry and its idle mark | 28.22 ns |
| 3 | execute: block word, packet's slot update, slot write data, try mark, work-event queue | 27.67 ns |
| 4 | issue: as seed 1, ending at a pool RAM address bit | 28.08 ns |

    Info: 5.33 ns logic, 23.89 ns routing
    Info:      setup  0.00 29.22 Source pool_ram.memory.g_row[0].g_column[3].block.ebr.CEB
    ERROR: Max frequency for clock 'clk': 34.22 MHz (FAIL at 66.70 MHz)

## Tried and dropped

| Variant, on the commit before | Logic cells | Routed |
|---|---|---|
| grant by the carry chain (go & -go), on 944821f | 16,851 | 33.36 MHz, seed 1 |
| grant from an or of the sources below each, operation word by masked or, on 944821f with the base compare and retire entry of 28f5f2e | 16,761 | 36.27 MHz, seed 1, against 16,640 cells and 36.30 MHz without it |
| a second grant and key for the lookup and the pool read port, on 28f5f2e | 16,882 | 35.15 MHz, seed 1 |
| operation word by masked or with the chained grant, on bbd0682 | 16,694 | 38.33 MHz, seed 2 |
| grant from an or of the sources below each, operation word by masked or, on bbd0682 | 16,558 | 37.34, 36.28, 37.69 and 36.18 MHz, seeds 1 to 4 |

The first four gained no more than the spread between seeds, and each cost
cells. The last was faster than bbd0682 on all four seeds, by 1.5 MHz on the
mean, but packs into 247 more cells, 84 more than c2d45e5, so it was not taken
while the unit must not grow. A build
of 944821f with the carry-chain grant and its pool read address and enable
through a register, which does not work and was made only to see the execute
stage alone, routed at 38.82 MHz on seed 1, with the execute stage at
25.76 ns.

## What the target needs

Both stages are now 27 to 29 ns long against 15 ns at 66.7 MHz, with routing
about four fifths of each, and many paths lie within a few nanoseconds of the
worst. Restructuring inside the cycle will not close that. The issue choice
needs a cycle of its own before the lookup, with the hazard checks and queue
credits one operation deeper, and the execute stage needs its decisions
registered before the writes, with forwarding from the second half into the
first. An earlier pick register between the choice and the lookup changed
the issue order and failed the unit cases pool_reclaim and ecc, which depend
on issue timing, so those cases, or the pool contention behind pool_reclaim,
come first.

## Checks

On bbd0682 these pass: `tests/unit/msgunit/run.sh` (18 passed in both memory
builds, planted reference error caught), `tests/unit/hazards/run.sh quick` and
the full hazard run with its seven planted faults, `tests/unit/core/run.sh
all` (20 passed) and `tools/lint.sh`.
`tests/tb/run.sh behav message_lengths header_errors resets checker_flip -j 2`
passes 4 of 4, and `RRS_OUT=build/tb_regress tests/tb/run.sh behav regress -j 2`
passes 29 of 29.

`tests/unit/msgunit/lockstep.py` binds rrs_msgunit of a given revision
beside the working tree's unit and compares every output in every cycle after
reset. Against c2d45e5, the 18 unit cases and, with `--core`, the 17
behavioral core cases show no difference on bbd0682. Each step before it was
compared with c2d45e5 in the same way by an earlier form of the script.
`--plant` changes one queue credit of the reference and is reported at once
(1,655,989 differing outputs in the unit cases).

    python3 tests/unit/msgunit/lockstep.py c2d45e5
    pass unit: no differences
    python3 tests/unit/msgunit/lockstep.py c2d45e5 --core
    17 passed, 0 failed

## Not checked

Hold was not checked, since the out-of-context runs report setup only. The
ECP5 top-level build, the long top-level cases, the planted-fault table and
the four-state run were not run. The Murphi pipeline model abstracts the
matcher's forwarding and was not run again. The whole image was not placed.
