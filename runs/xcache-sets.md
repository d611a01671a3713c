# Translation cache: set rate and ways lost to a double error

## Cause and fix

A set was held from the issue of an operation until its write, so one set took an operation every 6 cycles, and jobs are taken in order, so a job to a busy set held every job behind it. With four QPs whose buffers reach the same sets together, the four lookups of one message index and the prefetches two messages on meet in the same few sets, and rate_pages_in_step lost packets. An operation may now issue two cycles behind the last operation on its set. It then takes that operation's output word from the write stage instead of reading the memory, and its read is not made, so it cannot meet the write in the memory. At one and at three to five cycles behind it still waits. A job or prefetch that can issue two cycles behind goes ahead of the sweep, because a cycle later its set is closed for four cycles. A fill also waits while a sweep of its set is in flight, which the old hold gave by itself, so that a scan never starts on a list that a fill has handed out. One set now takes an operation every 2 cycles, the rate of the job port.

A set read with a double error was written back empty, and the wait lists of its pending ways went with it. The fills that came back found no pending way, and the sweep no longer saw the lists, so their packets kept their cells and their messages never completed. The corrupt word cannot say which packets were on those lists, and the node memories have no room for a set number per packet without another block RAM, so the lost packets are found by elimination. The cache keeps an error epoch that flips at such an error. Every way holds the epoch of its allocation, and every packet record the epoch in which the packet parked, which of its pages wait on a bypass request, and which still wait at all. Records now clear their need bits when the packet leaves and are cleared after a reset, because a stale record would otherwise look like a parked packet. Once every fill of a way allocated before the error has been applied, a page of the old epoch that still waits on a way can only have waited on a lost list. A pass of the node engine over the 576 records, one a cycle, then drops such pages. A packet with no page left is a wait loss and is freed at once, and a packet whose other page waits on a bypass response is marked expired and ends as a wait loss when that response comes. The lost set takes no way until the pass, as before, but it no longer waits for every request in the unit to be answered. A second set lost before the pass holds every set until no fill is outstanding, and the pass then drops waiting pages of every epoch.

An injected error is flipped into the stored code of the next write, but an operation two cycles behind that write took the clean word forwarded and then wrote the set again, so the error was never read or counted. A forwarded operation now takes the injected error of the write that it forwards from, as the skipped read would have, so an injection is always seen by the next operation on its set.

The outcome is a wait loss because the packet was received, waited for a translation, and was discarded without any of its data being written, which is what the host already reads from a wait loss (status bit 5 and the discarded count). Placing the packet would need its virtual address and QP again, which only the message unit holds. The reference model does not model the set memory, so a scenario lists such packets under the new key lost_ways. The crossing bit of a record is worked out from offset and length again, which keeps the record at 54 bits in its three block RAMs.

## Runs

Unit testbench, `tests/unit/xcache/run.sh` on the commit of this record, behavioral seeds 1 and 2, ECP5 seed 3 and 17 planted faults, 21 passed and 0 failed. Lines of the behavioral run:

```
stat same set: 64 jobs accepted over 128 cycles
stat pages in step: 3000 jobs accepted over 23976 cycles, 3030 stall cycles, 3000 prefetches over 23979 cycles
stat packets on ways lost to a double error: 6 packets, 5 placed, 6 requests
stat lost ways with a bypass page and a second set: 3 packets, 1 placed, 8 requests
stat injection under a two-cycle chain: 2 packets, 1 placed, 2 requests
stat double error between the lookups of a crossing packet: 2 packets, 1 placed, 3 requests
stat double error during the discard pass: 4 packets, 2 placed, 4 requests
```

The same testbench with the RTL of main:

```
stat same set: 64 jobs accepted over 382 cycles
error at cycle 6038: jobs to one set were not taken at one every 2 cycles
error at cycle 32356: jobs waited 9228 cycles, more than 2 a job
error at cycle 316274: no progress: 1 jobs in flight, 0 queued, 0 responses pending
error at cycle 517125: no progress: 2 jobs in flight, 0 queued, 0 responses pending
```

The two double-error cases also stall on 8d08917, which has the set-rate change alone. On 7c1eed5 the injection case fails with `uncorrectable counter moved by 0, expected 1`. Two more cases check that the epoch cannot change between the two lookups of a crossing packet, nor under a running pass. In the first, a crossing packet's first lookup takes an injected error forwarded from the allocation ahead of it, and the packet is placed. In the second, an error is injected while the pass runs and a packet parks behind it, and that packet is placed too. Both cases also fail on 7c1eed5, because there the forwarded operation misses the injection. Five new planted faults are caught: no forwarding (7 tests fail), no injected error on a forwarded word, no discard (2), bypass pages discarded with the lost page (2) and need bits kept when a packet leaves (4). Two old planted faults, no reset clear and no intake drop of known prefetches, were no longer caught by the first version of the new cases. The in-step case left four prefetched ways unused in set 220, so the reset case found its set full and went by bypass whatever the clear did, and the faster set hid a missing intake drop. The in-step case now prefetches only pages that a job uses, and the shared-pages case counts the prefetches that reach the pipeline. A check of the second page of a crossing job that always passes, planted by hand and not kept in the script, makes page-crossing segments fail with a read of a set in the cycle of its write.

When a planted fault no longer matched its line, the script ran the copy that an earlier run had left and counted the fault as caught. It now removes the copy first and counts a fault that does not apply as a failure. With the forward fault's old line it reported `FAIL  mutant-forward: the planted fault does not apply` and `20 passed, 1 failed`.

The hazard testbench, `tests/unit/hazards/run.sh`, planted its three translation-cache faults in lines that the set rule replaced, so they were moved to the new lines. The lookup interlock then no longer failed the case of a job behind a crossing job. That job reads two cycles behind the second page at the earliest, where it takes the forwarded word, so the case was dropped from that fault's list. The testbench then gives 11 passed and 0 failed. The core-level testbench, `tests/unit/core/run.sh all`, gives 20 passed and 0 failed on 335fdcc and on 2331efc.

The rate case rate_pages_in_step, not yet in this tree, was run from its generator in a copy of each tree (seed 205, behavioral build), with a counter of the cycles in which the job register waited on its set and in which the message unit's job output was held:

```
main:  FAIL rate: completions fell behind at 606.801 us, 1456 records against 1457 frames that ended 90 us before; at most 4552 behind, at 1444.184 us
main:  FAIL rate: completions stopped at 2272 of 6560 records, the last at 1480.488 us, 106.486 us after the last frame ends and 24.341 us before this report
335fdcc:  PASS  rate_pages_in_step: 9188 passed, 0 failed (238 s)
```

On 335fdcc, seed 205 also passes in the ECP5 build with the same figures, and seed 1 passes in the behavioral build with 6,560 records, a peak of 292 cells and a record lag of 50.15 µs. On 2331efc, which adds the forwarded injected error, seed 205 passes in the behavioral build with the same figures. Seed 1 was not run on main. The full-size rate case rate_full_frames passes in the behavioral build on 7c1eed5 with 452,125 frames/s, 462.98 MB/s of payload and at most 88 cells, the figures of runs/rates-1.md. The waiting counts below cover the whole 1,000 µs window, which on main includes the time after its completions fell behind at 607 µs.

| Figure | main 75d664a | 335fdcc |
|---|---|---|
| records written | 2,272 of 6,560 | 6,560 of 6,560 |
| wait losses | 4,055 | 0 |
| peak cells | 576 of 576 | 289 of 576 |
| record lag | 854.66 µs | 49.54 µs (bound 90) |
| cycles a job waited on its set | 2,902 of 50,086 | 2,079 of 50,086 |
| cycles the job output was held | 2,835 of 50,086 | 2,225 of 50,086 |
| same-set jobs back to back (unit) | 382 cycles for 64 | 128 cycles for 64 |
| packets on lost ways (unit) | never freed | wait loss, freed |

Top level, `tests/tb/run.sh behav all -j 2` on 705e7ab: all 54 cases pass. `tests/tb/run.sh ecp5 all -j 2` on 335fdcc, after the merge of main, and `tests/tb/run.sh behav all -j 2` on 2331efc: 50 pass in each, and the four MDIO cases (mdio_write_read, mdio_command_while_busy, core_reset_system_registers, tx_usb_reset_system_registers) fail with `mdio: error: MDC period of 440.0 ns inside a frame`. That is main's MDC of clk_core / 22 against the MDIO PHY model of this tree, which still expects 400 ns, and it does not involve the translation cache.

The regression case xcache_double_error, also not yet in this tree (its scenario lists the stranded packet under lost_ways), was run in copies of 335fdcc and 2331efc, and it passes in both builds on each with 137 checks, among them free_cells 576, wait_losses 1, placed 5, completions 6, core_status 2 and one uncorrectable error of memory 11. On main, behavioral build:

```
FAIL  xcache_double_error: 126 passed, 19 failed (16 s)
FAIL 707.898 us: free_cells at 00000024 reads 0000023e (574) with status 00, expected 00000240 (576) under mask ffffffff with status 00
FAIL 708.448 us: completions at 00000914 reads 00000002 (2) with status 00, expected 00000006 (6) under mask ffffffff with status 00
```

Synthesis and pack of the whole image on 7c1eed5 (`make synth`, `tools/check_lpf.py`, `make pack`) give 74,594 logic cells of 83,640 (89.2%) and 207 of 208 block RAMs, and every resource fits. The image of main was not synthesized for comparison.

Out of context, `flow/ooc.sh rrs_xcache build/ooc/xcache 66.7 ...` on seed 1:

| RTL | LUT4 | Carry | FF | LUT-RAM blocks | EBRs | Logic cells | Routed Fmax |
|---|---|---|---|---|---|---|---|
| main 75d664a | 3,603 | 260 | 2,580 | 49 | 11 | 4,571 | 90.18 MHz |
| set forwarding, 8d08917 | 3,748 | 260 | 2,583 | 49 | 11 | 4,716 | 80.98 MHz |
| both mends, 585773b | 4,058 | 287 | 2,648 | 50 | 11 | 5,106 | 81.63 MHz |
| injected error forwarded, 2331efc | 3,992 | 288 | 2,648 | 50 | 11 | 5,042 | 79.64 MHz |

The critical path after the mends runs from the compare registers through the update stage into the command queue, 12.25 ns, of which 9.70 ns is routing. A run of the same RTL before the crossing function of the record took its final form gave 77.65 MHz and 5,123 cells. Main gave 90.18 MHz in the same flow, against 78.68 MHz in runs/xcache-mends.md.

## Not checked

The Murphi pipeline model keys its lookups at the level of a table entry with its own bypasses, and it models neither the set word nor the epochs, so the forwarding and the discard of lost packets were not model-checked. The design-review table has no rows for this change yet. Of the rate cases only rate_pages_in_step (seed 205 in both builds and seed 1 in the behavioral build on 335fdcc, seed 205 in the behavioral build on 2331efc and on main) and rate_full_frames (behavioral, 7c1eed5) were run. The cases rate_pages_spread and rate_one_qp_late and the other minimum-frame cases were not run. The node memories (records and links) have no SECDED. Packets on a lost list are held until every older fill in the cache has been applied, and until then the lost set sends a bypass request for every miss. Worked by hand and not run: one QP at line rate with all its buffers in one page and 50 µs translations, hit by an error 49 µs into its fill, holds about 292 lost packets beside the 298 + 46 cells of the wait budget, 636 against 576, so frames are dropped for about 10 µs. A QP whose translations come 1 ms late holds its set in bypass for that long, and its bypass requests can fill the emulator's 384. Dropping the lost pages at once would need the set of each page in its record, which costs a fourth record block RAM, the device's last. The discard pass holds the node engine for 576 cycles, about 11.5 µs, in which no placement is made, and no case measures its effect at line rate. Only seed 1 was placed and routed out of context, and hold is not reported.
