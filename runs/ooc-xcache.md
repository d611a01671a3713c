# Translation cache, out-of-context timing

The translation cache (`rrs_xcache` with `rrs_xcache_nodes` and `rrs_xcache_ram`) closes at the 66.7 MHz out-of-context target on the LFE5U-85F-8BG381 with 4,172 logic cells, 2,464 flip-flops and 12 block RAMs. All four seeds route and pass.

```
flow/ooc.sh rrs_xcache build/xcache/ooc 66.7 rtl/core/rrs_xcache_pkg.sv rtl/lib/rrs_fifo_sync.sv \
  rtl/core/rrs_xcache_ram.sv rtl/core/rrs_xcache_nodes.sv rtl/core/rrs_xcache.sv
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/xcache/ooc/rrs_xcache.json \
  --out-of-context --freq 66.7 --placer static --seed N      # N = 2, 3, 4
```

| Seed | Routed Fmax | Result |
|---|---|---|
| 1 (script) | 82.73 MHz | pass |
| 2 | 84.04 MHz | pass |
| 3 | 86.90 MHz | pass |
| 4 | 88.07 MHz | pass |

```
Info: 	              DP16KD:      12/    208     5%
Info: 	          TRELLIS_FF:    2464/  83640     2%
Info: 	        TRELLIS_COMB:    4172/  83640     4%
Info: 	        TRELLIS_RAMW:      49/  10455     0%
Info: Max frequency for clock 'clk': 82.73 MHz (PASS at 66.70 MHz)
```

The logic cells are 3,202 LUT4, 261 carry cells (two cells each) and 49 LUT-RAM blocks for the command, request and resweep queues. Synthesized alone, the SECDED set memory takes 636 LUT4 and the node engine 509 LUT4 and 31 carry cells. The 12 block RAMs are six for the set words (256 x 205), three for the packet records (576 x 54), one for each of the two link memories (576 x 16) and one for the response queue (512 x 27). The critical path of seed 1 runs from the registered expiry result of the compare stage through the way update to the write register (14 levels, 2.56 ns logic and 9.53 ns routing). The script's first frequency line is the placer's estimate, and the figures above are the routed ones.

## Runs that decided something

The first complete version failed at 51.41 MHz and was 70% over the 4,200-LUT budget of the unit. Its compare stage decoded the set word, compared tags, chose the victim, built the new word and the node-engine command, and set a per-set waiting bit, all in one cycle of 19 LUT levels. The fix split that stage into a compare stage (tag match, victim, expired heads) and an update stage that rewrites one way only. It also dropped the per-set waiting bits and rewrote the SECDED correction, so that two decoded halves of the syndrome select each data bit in one LUT. The longer pipeline then held a job in its register too long for one job every 8 cycles, so a second job context was added. Those changes gave 70.27 MHz and 5,932 cells.

The next run failed at 64.05 MHz in the node engine. Block RAM clock-to-output was 4.26 ns, and the record output fed the age compare and the placement word directly. The record and link outputs are now registered (a visit takes three cycles instead of two), and the depth-two output queues became plain output registers. That run reached 77.47 MHz with 4,485 cells.

The area came down to the budget in three steps. Only the four counters named for translation in the register description were kept, and each op rewrites one way through a single selected copy. The two job contexts, whose 2:1 selects cost about 230 LUTs, were replaced by job fields that travel with each op down the pipeline, trading LUTs for flip-flops. The list-head age checks compare against a cutoff registered once per cycle. Widening the packet-record stamps to 13 bits, so that a late bypass response is judged correctly, added 66 cells back. Last, the queue credit checks were moved a cycle ahead, which took the credit adders off the issue path and raised seed 1 from 73.64 MHz to 82.73 MHz.

| Run | Change | LUT4 | Carry | Logic cells | FF | Routed Fmax |
|---|---|---|---|---|---|---|
| 1 | first complete version | 5,404 | 515 | 7,150 | 2,060 | 51.41 MHz, fail |
| 2 | compare and update stages, SECDED correction by halves, no waiting bits, two job contexts | 4,482 | 375 | 5,932 | 2,038 | 70.27 MHz |
| 3 | one way rewritten per op, four counters | 3,481 | 278 | 4,713 | 1,942 | 64.05 MHz, fail |
| 4 | node-engine RAM outputs registered, output registers | 3,441 | 280 | 4,485 | 2,122 | 77.47 MHz |
| 6 | job fields carried by each op | 3,189 | 276 | 4,217 | 2,427 | 78.88 MHz |
| 7 | 13-bit record stamps | 3,257 | 281 | 4,283 | 2,452 | 79.55 MHz |
| 8 | registered cutoff for list heads, one placement builder | 3,193 | 265 | 4,175 | 2,460 | 73.64 MHz |
| final | queue credits a cycle ahead | 3,202 | 261 | 4,172 | 2,464 | 82.73 MHz |

Run 5 tried folding the overall parity into the even-weight data positions. It grew the SECDED memory from 636 to 697 LUT4 alone and was reverted. Run 8 was also placed and routed with seeds 2 to 4 (67.19, 73.51 and 74.64 MHz) before the credit change.

## Not checked

Hold time is not reported by this flow, and the run is out of context, so no placement against the rest of the core was made. The 12 block RAMs exceed the six that the resource plan gives the unit, because the plan does not count the packet records, the link memories and the response queue.

## Block RAM count

The whole image needs more block RAMs than the device has, so the unit was examined for a count of 8 or fewer. It now takes 11, one less than before, against 6 in the resource plan. The translation responses no longer have a block of their own. They queue in rows 576 to 1,023 of the two link memories, which the 576 packets leave unused, with a two-word output queue like that of `rrs_fifo_sync`. A response written to those rows takes both link write ports, so a node-engine step that writes a link waits one cycle. The queue reads only in cycles where the node engine does not. The queue holds 448 responses, so the request credit now allows 448 requests in flight instead of 512, which is still above the 384 that the host emulator keeps.

| Memory | Words x bits | Block mode | EBRs before | EBRs after |
|---|---|---|---|---|
| Set words | 256 x 205 (196 data, 9 check) | 512 x 36 | 6 | 6 |
| Packet records | 576 x 54 | 1,024 x 18 | 3 | 3 |
| Links, one per page | 1,024 x 16, twice | 1,024 x 18 | 2 | 2 |
| Response queue | 512 x 27, now in the link rows | 512 x 36 | 1 | 0 |

```
flow/ooc.sh rrs_xcache build/h_misc/ooc 66.7 rtl/lib/*.sv rtl/core/rrs_xcache_pkg.sv \
  rtl/core/rrs_xcache_ram.sv rtl/core/rrs_xcache_nodes.sv rtl/core/rrs_xcache.sv
Info: Max frequency for clock 'clk': 80.66 MHz (PASS at 66.70 MHz)
Info: 	              DP16KD:      11/    208     5%
Info: 	          TRELLIS_FF:    2455/  83640     2%
Info: 	        TRELLIS_COMB:    4289/  83640     5%
```

| Build | LUT4 | Carry | FF | LUT-RAM blocks | EBRs | Logic cells | Routed Fmax, seed 1 |
|---|---|---|---|---|---|---|---|
| before | 3,202 | 261 | 2,464 | 49 | 12 | 4,172 | 82.73 MHz |
| after | 3,333 | 256 | 2,455 | 49 | 11 | 4,289 | 80.66 MHz |

The LUT4, carry and flip-flop counts are from `synth_ecp5 -nowidelut` on the unit. The critical path is still the compare-to-update path of the set pipeline. Seed 2 routes at 86.31 MHz, and seeds 3 and 4 were not run. Hold time is not reported, as before. The unit tests with their six planted faults, the hazard tests (quick) and the core unit tests (all) pass with the change.

A way holds a 16-bit tag, 2 state bits and a 31-bit body. The body is the page number of a valid way, or for a pending way the head and tail of its wait list (11 bits each), the head stamp (8 bits) and the prefetch bit. Four 49-bit ways and their code are 205 bits, more than the 180 bits of five blocks, so the set memory needs six. The sixth block leaves room for the page-size bit of the 2 MiB change, since 4 x 50 + 9 = 209 bits still fit in 216. Four blocks hold 135 data bits, and even a way without its list takes 33 bits (tag, page number and state), so with the page-size bit 4 x 34 + 9 = 145 bits do not fit. Taking the list fields out of the set word needs a memory of 1,024 ways of at least 22 bits, which is two more blocks, so sets and lists take six blocks either way.

The node memories are indexed by packet number. With 576 packets every memory is deeper than 512 and is built from 1,024 x 18 blocks, so the 54-bit record takes three blocks and each link one. The two links cannot share a block, because together they need 1,152 words. Records and links cannot share lanes either, because a park writes the record at its own packet and a link at the tail packet of a list in the same cycle. The plan counts none of these memories, because it keeps the wait link and the job fields in the packet table.

The changes below would lower the count further. Neither was made, and 8 is not reached without one of them.

| Change | EBRs saved | Cost |
|---|---|---|
| Wait link and job fields kept in the packet table, as planned | 5 | a packet-table read per visit, in the payload unit |
| 512 sets of two 48-bit ways (15-bit tag) in three blocks | 3 | half the associativity, an architecture change for review |

The record also carries an 11-bit message number that the core fills with the packet number. It could be dropped, but the remaining 43 bits still need three 18-bit lanes.
