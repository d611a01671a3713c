# Out-of-context timing of the message unit

rrs_msgunit was placed and routed out of context with `flow/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 for the LFE5U-85F-8BG381, static placer, seed 1) against 66.7 MHz, a third above clk_core. The unit synthesizes and places, but it misses both of its targets by a wide margin. It closes at a third of the target frequency, below clk_core itself, and needs about eight times the logic of its estimate.

```
flow/ooc.sh rrs_msgunit build/msgunit/ooc2 66.7 rtl/core/rrs_msgunit_pkg.sv rtl/lib/rrs_secded_enc.sv \
    rtl/lib/rrs_secded_dec.sv rtl/lib/rrs_ecc_ram.sv rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_msgunit_pick.sv \
    rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv
```

## Results

| Run | Fmax after placement | Fmax after routing | LUT4 | CCU2C | DPR16X4 | FF | EBR | Placed COMB |
|---|---|---|---|---|---|---|---|---|
| first complete run | 17.37 MHz | 22.16 MHz | 36,437 | 1,177 | 245 | 10,153 | 31 | 40,703 (48%) |
| after the three cuts below | 21.17 MHz | not reached | 36,785 | 1,168 | 245 | 10,128 | 31 | 41,025 (49%) |
| target and estimate | | 66.7 MHz | 5,000 LUTs | | | | 8 | |

```
ERROR: Max frequency for clock 'clk': 22.16 MHz (FAIL at 66.70 MHz)
Info: 9.15 ns logic, 35.97 ns routing
Info: Max frequency for clock 'clk': 21.17 MHz (FAIL at 66.70 MHz)      (second run, placed)
```

The router of the second run had not converged after 1 h 39 min (1,129 overused wires, falling by about 10 per 1,000 iterations), and the run was stopped there. The first run took 44 min in all.

The DPR16X4 cells are the storage of the flop-mode `rrs_fifo_sync` queues, which yosys maps to distributed RAM.

## Block RAM

| Memory | Words | Bits | EBR |
|---|---|---|---|
| QP state and configuration, SECDED | 512 | 137 | 4 |
| Direct slots: descriptor and message record, SECDED | 2,048 | 137 | 16 |
| Pool slots: descriptor and message record, SECDED | 384 | 137 | 4 |
| Copy of the tracker base | 256 | 24 | 1 |
| Next msn and fetch pointer for the scheduler | 256 | 32 | 1 |
| Outstanding descriptor requests by tag | 64 | 43 | 2 |
| Wait-list heads, tails and orphan counts | 256 | 30 | 1 |
| Wait-list links | 576 | 10 | 1 |
| Wait-list stamps | 576 | 17 | 1 |
| Total | | | 31 |

The message record lives in the slot of its descriptor, so every one of the 2,432 slots needs a 128-bit word. The rates document counts 8 EBRs for the direct descriptors and 3 for the pool and nothing for records, QP state or wait lists. Its device total of 192 becomes 212 with this unit, four more than the device has.

## First run

The first synthesis reported combinational loops through `lost_holes`, a temporary declared inside a case branch of the execute block, and was stopped. read_slang keeps such a variable between evaluations, so a branch that does not assign it turns it into a latch. Every temporary of the execute block is now declared at module level and given a default at the top of the block. The next run showed no loop (`Found 0 SCCs`).

## Cause of the missed frequency

The critical path crosses the whole execute stage in one cycle: the forwarding compare on the QP-state word, the state decode, the prefetch horizon (next + ahead), the located slot, the record update of an outcome, the completion decision with the last PSN and its serial compare against the base copy, and finally the enables of the 48-entry block table. Routing is 80% of the 45 ns, because the 40,000 cells spread over half the device.

Three cuts were made for the second run, each checked by the unit testbench in both memory builds:

- the forwarding choice is registered while the operation is in S, so no address compare remains in the execute cycle;
- an outcome for the message due next queues a try of it instead of completing it in the same cycle as the record update;
- the packet count of a message is kept in its record (11 of the 12 spare bits), so the completion decision no longer derives it from the length.

The cuts raised the post-placement estimate from 17.37 to 21.17 MHz. No routed figure exists for them.

Meeting 66.7 MHz needs the execute stage split over two cycles. The QP-state word is read by almost every operation of a busy QP, so a split stage needs either a third forwarding level from the second half into the first, which brings the long path back, or a split of the state word so that operations of one QP touch different words. Neither was attempted in this run.

## Cause of the logic size

A synthesis stopped before LUT mapping counts about 60,700 two-input multiplexers (and 17,400 OR, 15,800 AND and 5,200 XOR gates). The run did not split them by source. From the structure of the source they come mainly from four places:

- the 48-entry block table (owner, group and four 8-bit masks per block), read at one index and written at another in every cycle, with a reclaim search across all blocks;
- fourteen 256-bit per-QP flag vectors (try, fetch, starved, hold, enable request, hole query, scan, floor walk, generation, enabled, error, and the wait engine's waiting, orphan and wake vectors), each read at one QP and set or cleared at others in the same cycle;
- flop queues of wide words (records, translation jobs, replays, descriptor beats, follow-on operations);
- the 128-bit execute datapath, which assembles the QP-state, slot and record words for every kind of operation.

Flags that only the execute stage reads (hole query, scan, floor walk, generation, error) can move into the QP-state word, and the queues of records and replays can narrow or move into block RAM. Together these would remove a few thousand LUTs, not the factor of eight.

## Area reduction

The unit was cut from 36,268 to 13,756 LUT4 after `synth_ecp5 -nowidelut`, with the block RAM count unchanged at 31. It is still above its limit of 12,000 LUT4, and the routed frequency rose only from 22.16 to 26.95 MHz. The steps below were each checked with the unit testbench in both memory builds before the next one.

Most of the logic sat in per-QP flags kept as 256-bit flop vectors. Every case branch of the execute stage set or cleared bits of them at a computed index, so each flag bit became a multiplexer across operation kinds, and three 256-wide pickers searched them every cycle. The flags now live where their readers are. Hole query busy, scan busy and floor wait use the three spare bits of the QP-state word. Enabled, generation, error, enable pending and the two written marks of the QP RAM words sit in a per-QP table in distributed RAM that only the execute stage reads and writes. The scheduler keeps try, fetch and enable work with the hold and starved marks in a second table, and the QPs with work wait in a list of QP numbers, so no picker remains. One table access per cycle serves, in this order, a wait-list change, a victim, a pick, an execute event, a base update and the release of a starved QP. The wait lists do the same with their waiting, orphan, wake and list-valid flags, and visit the QPs to wake and the waiting QPs from two lists.

The page directory bases moved to distributed RAM as well and are cleared with the tables. The block table keeps alloc, owner, group, newest, owner waiting and an idle mark in flops for its searches. A copy of owner and group, with the four slot masks, is kept in distributed RAM for the reads at one index, which removed about 2,100 LUT4 by itself. The fill data and the request checks travel beside the pipeline instead of inside every operation.

The changes are seen at the ports in three ways. After a reset the tables take 16 cycles to clear, and no operation issues and no base update is taken in that time. QPs are served in the order in which their work arrived rather than by QP number, and starved QPs are released one per free table cycle after a room event.

| Step | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| before | | 36,268 | 1,168 | 245 | 10,128 | 31 |
| 1 | flag set and clear as scalars for the QP of the operation, one decoder | 33,063 | 1,168 | 245 | 10,128 | 31 |
| 2 | three flags in the QP-state word, grouped pickers, fill data beside the pipeline | 30,393 | 943 | 245 | 9,360 | 31 |
| 3 | scheduler work list and tables, block masks in distributed RAM | 20,927 | 962 | 391 | 5,899 | 31 |
| 4 | wait-list flags in distributed RAM, wake and age lists | 17,273 | 969 | 503 | 4,914 | 31 |
| 5 | RAM written marks in the execute table | 16,498 | 965 | 535 | 4,402 | 31 |
| 6 | one slot-word path, one owner compare for the execute QP | 16,173 | 969 | 531 | 4,370 | 31 |
| 7 | owner and group copy for indexed reads | 14,087 | 969 | 576 | 4,370 | 31 |
| 8 | page directory bases in distributed RAM | 13,756 | 964 | 580 | 4,162 | 31 |

| Run | Fmax after placement | Fmax after routing | Logic cells | FF | LUT-RAM | EBR |
|---|---|---|---|---|---|---|
| first complete run | 17.37 MHz | 22.16 MHz | 40,703 (48%) | 10,153 | 245 | 31 |
| step 6 | 22.29 MHz | 25.16 MHz | 21,775 (26%) | 4,370 | 531 | 31 |
| step 7 | 23.39 MHz | 27.26 MHz | 19,959 (23%) | 4,370 | 576 | 31 |
| step 8 | 22.88 MHz | 26.95 MHz | 19,634 (23%) | 4,162 | 580 | 31 |

```
yosys -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/rrs_secded_enc.sv rtl/lib/rrs_secded_dec.sv rtl/lib/rrs_ecc_ram.sv \
    rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv rtl/core/rrs_msgunit_wait.sv \
    rtl/core/rrs_msgunit.sv rtl/wrap/ecp5/*.sv --top rrs_msgunit; hierarchy -top rrs_msgunit;
    synth_ecp5 -top rrs_msgunit -nowidelut; stat"
flow/ooc.sh rrs_msgunit $OUT 66.7 rtl/lib/*.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv \
    rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv
ERROR: Max frequency for clock 'clk': 26.95 MHz (FAIL at 66.70 MHz)
Info: 7.85 ns logic, 29.26 ns routing
```

The critical path of steps 7 and 8 now starts in the issue stage. It runs from the read index of the follow-on queue through the candidate choice, the block lookup and the pool address to the read enable of the pool RAM, over 42 cells in step 8. In step 6 it ran from the registered block index through the block update to the write data of the QP RAM.

Step 8 passes the unit testbench in both memory builds with the planted reference error caught, `tests/unit/hazards/run.sh quick`, `tests/unit/core/run.sh all` (19 passed) and `tools/lint.sh`. The short top-level cases in the behavioral build pass apart from minimum_frames_tx, which fails with 269 of 320 completions counted. The unchanged unit fails that case in the same way (23 failures against 22), so the cause lies outside this unit.

The execute stage was not split, so the timing target is not met. Only seed 1 was placed, and hold was not checked. The ECP5 top-level build and the long top-level cases were not run. Of the remaining logic, the three SECDED decoders take about 920 LUT4, the block lookup at issue about 1,000, and the register read and the execute branches of the completion attempt about 1,200.

## Logic cells

The unit was cut again, and counted this time in logic cells after packing (`TRELLIS_COMB` from `nextpnr-ecp5 --pack-only`), because a carry cell takes two of them and a 16 x 4 distributed RAM about seven. The before row is the source of step 8. Both rows were synthesized with the same library files, so the SECDED rework in progress at the time counts in both.

The masks of posted and window entries that plan a fetch each took eight 16-bit subtractions and compares, one per entry of the group. One subtraction now serves all eight, because an entry changes only the low three bits of the difference or borrows one from the rest. The ring masks and the limit of the ring-full test are shifted constants instead of a power of two less one, which saves their carry chains.

The ten event counters left their 32-bit registers for a 16-word table in distributed RAM at their register index. Each counter gathers its events in an 8-bit count, and a fold index adds one count into its word per cycle. A register read returns the word plus its count, so the value seen at the register bus is the one the registers held. A register write to a counter takes the RAM port for that cycle, and the fold waits. A count is folded every 16 cycles, plus one for each counter write in that time, and no counter gains more than 8 in a cycle (reclaims). Because a register access takes several cycles, a count stays well below 255, and the testbench flags one that would pass it. The table is cleared with the per-QP tables in the 16 cycles after a reset, when no operation issues. The parked count is 10 bits wide, since every parked packet holds a cell of its own.

Queues carry only the bits that can be nonzero. A completion record takes 104 bits instead of 128, a translation job and a prefetch keep the 13-bit page directory base instead of the 27-bit address, and a descriptor request keeps the 21-bit line address. The replay queue keeps QP and MSN only in the packet fields, where a floor marker puts its own.

The two-bit tables that are read on two ports hold two QPs (qp and qp ^ 16) in each 4-bit word. These are the waiting and orphan flags of the wait lists and the written marks of the QP RAM words. A write keeps the other half as read on its own port in the same cycle. The other execute flags use a table of their own.

The owner compare of the block lookup at issue travels with the operation to the execute stage, and replaces a second 48-way compare against the QP in execute. A block that changes hands in the meantime is compared again with its new owner.

| Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|
| before | 13,741 | 965 | 624 | 4,206 | 29 | 19,885 (23.8%) |
| after | 13,221 | 606 | 594 | 4,044 | 29 | 18,347 (21.9%) |
| aim | | | | | 29 | 14,000 |

```
yosys -q -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/rrs_secded_enc.sv rtl/lib/rrs_secded_dec.sv rtl/lib/rrs_ecc_ram.sv \
    rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv rtl/core/rrs_msgunit_wait.sv \
    rtl/core/rrs_msgunit.sv rtl/wrap/ecp5/*.sv --top rrs_msgunit; synth_ecp5 -top rrs_msgunit -nowidelut -nodsp \
    -json $OUT/m.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --out-of-context --json $OUT/m.json --pack-only -l $OUT/m.pack.log
Info: 	        TRELLIS_COMB:   19885/  83640    23%      (before)
Info: 	        TRELLIS_COMB:   18347/  83640    21%      (after)
```

The unit was placed and routed with `flow/ooc.sh` (seed 1, against 66.7 MHz) as it stood before the ring-mask change, which was not placed and routed. It reached 25.43 MHz after placement and 28.43 MHz after routing, against 22.88 and 26.95 MHz before. The critical path is the one of step 8, from the read index of the follow-on queue through the candidate choice and the block lookup to the read enable of the pool RAM, now over 48 cells.

```
flow/ooc.sh rrs_msgunit $OUT 66.7 rtl/lib/*.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv \
    rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv
Info: Max frequency for clock 'clk': 25.43 MHz (FAIL at 66.70 MHz)
ERROR: Max frequency for clock 'clk': 28.43 MHz (FAIL at 66.70 MHz)
Info: 8.49 ns logic, 26.69 ns routing
Info: 	        TRELLIS_COMB:   18489/  83640    22%
```

The unit testbench in both memory builds with the planted reference error caught, `tests/unit/hazards/run.sh quick` (2 passed), `tests/unit/core/run.sh all` (19 passed) and `tools/lint.sh` pass on the final source. The top-level cases, the ECP5 top-level build and the full hazard run with its planted faults were not run.

The aim of 14,000 logic cells is not met. Of what remains, the distributed RAM holds about 4,000 cells. The four 256-entry QP lists take 128 of its 594 RAMs, the block words 75, the request table 44 and the queues 231. The largest logic left is the 48-way compare of the block lookup at issue, the 48-way owner compare of the wait-list changes, the choice among the eleven issue candidates, the register read and the three SECDED decoders.

## Queue words and shared ports

The execute stage gave most queue words a default of zero and filled them only in the branch that pushes them, so every bit of those words was a multiplexer across operation kinds. The words of the translation job, free, prefetch, hole query, record, descriptor request, plan and prefetch request queues, of the request table and of the base copy are now set for every operation, and only the push depends on the branch. The wait lists do the same for their side and replay queues and for the addresses and write data of their three memories, whose qp is always the one on the flag port. A queue slot that is not pushed and a memory address that is not read cannot be seen, so the ports behave as before.

The same reasoning removed a few wide selects. An access of the config word changes no field of the QP state, so the write data of the QP RAM is the state word with the written config fields put in, instead of a choice between two 128-bit words. A rewind carries the group that it looks up, so neither issue nor execute subtracts one from it. Each saturating count of a slot has one incrementer, shared by packets and outcomes.

Two reads at a computed index went. A register access to an event counter folds that counter in the same cycle, so the read and the fold share the adder and the read port of the counter RAM, and the fold index waits for that cycle as it did for a write. The newest and owner-waiting marks of a block are written only where they change, so execute no longer reads them at the block index.

An and-or form of the issue operand select was tried first. It gave 18,393 cells against 18,370, so yosys already maps the case select as well, and it was dropped.

| Step | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR | Logic cells |
|---|---|---|---|---|---|---|---|
| before | source of the previous section, library as committed | 13,244 | 606 | 594 | 4,044 | 29 | 18,370 (22.0%) |
| 1 | block marks written where they change, counter read through the fold | 13,215 | 604 | 594 | 4,044 | 29 | 18,333 |
| 2 | execute queue words set for every operation | 12,732 | 590 | 590 | 4,044 | 29 | 17,798 |
| 3 | rewind group, follow-on defaults, packet count from the upper length bits | 12,736 | 578 | 590 | 4,044 | 29 | 17,774 |
| 4 | config fields written into the state word, wait-list words and addresses | 12,386 | 578 | 590 | 4,044 | 29 | 17,424 |
| 5 | one incrementer per slot count, direct outcome address from the qp | 12,343 | 566 | 590 | 4,020 | 29 | 17,349 (20.7%) |
| aim | | | | | | 29 | 13,000 |

```
yosys -q -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/rrs_secded_enc.sv rtl/lib/rrs_secded_dec.sv rtl/lib/rrs_ecc_ram.sv \
    rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv rtl/core/rrs_msgunit_wait.sv \
    rtl/core/rrs_msgunit.sv rtl/wrap/ecp5/*.sv --top rrs_msgunit; synth_ecp5 -top rrs_msgunit -nowidelut -nodsp \
    -json $OUT/m.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --out-of-context --json $OUT/m.json --pack-only -l $OUT/m.pack.log
Info: 	        TRELLIS_COMB:   18370/  83640    21%      (before)
Info: 	        TRELLIS_COMB:   17349/  83640    20%      (step 5)
```

Step 5 was placed and routed with `flow/ooc.sh` (seed 1, against 66.7 MHz) in 8 min 35 s. It reached 24.28 MHz after placement and 29.86 MHz after routing, against 25.43 and 28.43 MHz before these steps. The critical path now starts at the round-robin pick of the accepted-packet streams and runs through the candidate choice and the block lookup to the read enable of the pool RAM, over 40 cells, so it is the path of the earlier runs with another source.

```
flow/ooc.sh rrs_msgunit $OUT 66.7 rtl/lib/*.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv \
    rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv
Info: Max frequency for clock 'clk': 24.28 MHz (FAIL at 66.70 MHz)
ERROR: Max frequency for clock 'clk': 29.86 MHz (FAIL at 66.70 MHz)
Info: 7.67 ns logic, 25.82 ns routing
Info: 	        TRELLIS_COMB:   17349/  83640    20%
```

Step 5 passes the unit testbench in both memory builds with the planted reference error caught, `tests/unit/hazards/run.sh quick` (2 passed), `tests/unit/core/run.sh all` (19 passed), `tools/lint.sh` and the five short top-level cases in the behavioral build, `minimum_frames_tx` included. These ran on the committed tree with the files of this unit replaced. The ECP5 top-level build, the long top-level cases and the full hazard run with its planted faults were not run, and only seed 1 was placed.

A shared search for a free block or a victim, and a pool fill checked against the group of its lookup, were tried after step 5. Together they saved 8 cells, so they were dropped.

The aim of 13,000 cells is not met, and the cuts above do not change the structure of the unit. A gate profile before LUT mapping (step 4, 27,566 gates) puts the largest remaining logic in the block table: the 48-way tag compare at issue (about 2,300 gates), the owner compare of the wait-list changes (816) and the victim and owner-tracking vectors (about 800). The issue operand select takes 1,170 and the SECDED encoders and decoders about 2,300. The 590 distributed RAMs hold about 3,900 cells, mostly real storage: the four 256-entry QP lists, the block words with three read ports, the request table and the queues. Reaching 13,000 cells needs changes to the block table and the QP lists themselves, not only to how their values are selected.

## Size of the block table

Two builds of the unit, made only to size the block table and not
functional, were synthesized and packed. With the tag compare at issue tied to
a miss the unit packs into 16,509 cells (840 fewer than 17,349), and with the
owner-waiting marks never changed, which removes the 48-way compare against
the QP of a wait-list change, into 16,824 (525 fewer). The two compares of the
block table therefore account for at most about 1,400 cells, and most of the
excess over the estimate lies elsewhere in the unit.

A narrower tag compare was built and passed the unit, hazard (quick and full),
core and short top-level tests. It compares the owner and the low six group
bits at issue, because a QP's blocks span at most 50 consecutive groups, and
checks the seven high bits from a 48 x 7 distributed-RAM table in the next
stage. It packed into 17,030 cells (319 fewer) and routed at 29.19 MHz out of
context. It was not taken: the saving is within the 300 to 400 cells by which
abc9 moves similar variants, and its correctness rests on the 50-group bound,
which only a simulation check watched.

## Not covered

- Only seed 1 was run, and ooc.sh reports setup only.
- The synthesized netlist was not simulated.
- The wait-list engine, the scheduler and the block table were not timed separately, since the unit fails as a whole.
- After the second run a few registers that nothing read were removed from the source. That source was not synthesized again.

## Lists in spare memory rows and the lookup index

The four 256-entry QP lists were flop-mode queues that yosys mapped to 128 distributed RAMs. The scheduler now keeps a list of the rows of its work table, 16 entries of 4 bits, and serves the QPs of the head row round robin, reading all sixteen banks of the row at once. After a room event, starved QPs are found by reading rows of the work table in free table cycles, starting from the row where the last search stopped, until a row has none left. The wake and age lists of the wait lists moved into the rows above the 576 packet words of the link and stamp memories, which stay one EBR each at 832 words. The states that push or pop a list never use the packet words of the same memory in that cycle, and a simulation check flags a collision. Descriptor request tags are handed out in order after a reset and then reused in the order of their release, from a queue instead of a 64-way search in execute.

The block lookup at issue compares the owner and the low six group bits, and execute compares the whole group as before. Every MSN from next to fetch of a QP is kept, in a direct slot or the pool, so at most 392 of them are, and the blocks of a QP lie within 50 consecutive groups. Six bits therefore name one block. A simulation check flags a new block that shares the low bits with another block of its QP, and another flags a lookup that matches two blocks. Because at most one block matches, the block index is the OR of the matching indices. The priority chain that it replaces was the longest part of the critical path.

A fetch chooses its victim block in S, away from the blocks of its own QP, and reads it in execute through the block port of its missed lookup. Execute takes the victim only if the pick in S found one, and rejects it if it has become busy meanwhile or if the operation in S has looked it up. A first version passed the tests but let the index that an empty pick leaves (block 0) reach execute unchecked, so a fetch could have reclaimed a block of its own QP. A completed and a lost message now leave through one retire branch.

| Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | Logic cells | Fmax placed | Fmax routed, seed 1 | seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| before (b7a4d89) | 12,301 | 566 | 590 | 4,020 | 29 | 17,307 (20.7%) | 26.10 MHz | 29.28 MHz | 28.10 MHz |
| lists, six-bit lookup, victim in S | 11,370 | 575 | 447 | 3,647 | 29 | 15,548 (18.6%) | 25.40 MHz | 29.27 MHz | |
| and the OR index | 11,859 | 575 | 447 | 3,647 | 29 | 16,037 (19.2%) | 29.41 MHz | 35.74 MHz | 34.11 MHz |
| and the found flag of the victim pick (final) | 11,742 | 575 | 447 | 3,648 | 29 | 15,920 (19.0%) | 27.96 MHz | 33.95 MHz | 35.17 MHz |

The before row was synthesized, placed and routed again from the committed source with the same commands. It routed at 29.28 MHz, against 29.86 MHz in the step 5 run above. The six-bit lookup saves 284 cells and 336 flops (measured before the OR index, 15,832 against 15,548 cells). The OR index adds 489 LUT4 in its synthesis, within the spread that abc9 shows between similar variants, and the routed figures move by about 2 MHz between seeds and between builds that differ in one signal.

```
yosys -q -l $OUT/synth.log -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/*.sv rtl/core/rrs_msgunit_pkg.sv \
    rtl/core/rrs_msgunit_pick.sv rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv rtl/wrap/ecp5/*.sv \
    --top rrs_msgunit; hierarchy -top rrs_msgunit; synth_ecp5 -top rrs_msgunit -nowidelut -nodsp \
    -json $OUT/rrs_msgunit.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $OUT/rrs_msgunit.json --out-of-context --pack-only
flow/ooc.sh rrs_msgunit $OUT 66.7 rtl/lib/*.sv rtl/core/rrs_msgunit_pkg.sv rtl/core/rrs_msgunit_pick.sv \
    rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv
Info: Max frequency for clock 'clk': 27.96 MHz (FAIL at 66.70 MHz)
ERROR: Max frequency for clock 'clk': 33.95 MHz (FAIL at 66.70 MHz)
Info: 6.38 ns logic, 23.07 ns routing
Info: 	        TRELLIS_COMB:   15920/  83640    19%
```

Seed 2 was placed and routed with the same nextpnr-ecp5 options and `--seed 2`.

The critical path no longer passes through issue. It starts at the block index of the operation in execute, reads its block word, and runs through the slot word and the completion decision, with its two 24-bit carry chains (end PSN and the serial compare against the base copy), to the clock enable of the block-table flops. The execute stage itself is now the limit, so the target still needs that stage split over two cycles. A three-operand form of the serial compare routed at 33.85 MHz against 35.74 MHz for the same source without it and was not kept.

Three variants failed and were not taken. With exclusive operations running alone and nothing issued behind a fetch in S or execute, pool_reclaim failed with 577 errors, wait losses of QP 13 from MSN 392 on. With the fetch block back to the execute cycle only, the ecc case failed (2 single errors corrected, expected 3): its injected pool error landed on a word that was written again before any read of it, because the issue order had moved. The committed per-QP hazard check stays. A pick register between the candidate choice and the issue stage, with queue credits for three operations ahead, failed pool_reclaim (409 errors) and ecc in the same way, and with a faster starved search pool_reclaim got worse (1,834 errors). The pool there is fought over by the idle QP, which fetches its reclaimed descriptors again as soon as room appears, so that case is sensitive to issue timing. A free-tag list in distributed RAM in place of the queue packed into 15,601 cells against 15,548 and was dropped.

The final source passes the unit testbench in both memory builds with the planted reference error caught (13 passed, 0 failed each), `tests/unit/core/run.sh all` (19 passed, 0 failed), `tests/unit/hazards/run.sh` with its planted faults (10 passed, 0 failed), `tools/lint.sh`, the five short top-level cases in the behavioral build (5 passed, 0 failed) and the four short cases in the ECP5 build (4 passed, 0 failed). Hold was not checked, and the long top-level cases, the planted-fault table and the four-state run were not run.
