# Translation prefetches that find their set full

## Cause

rrs_xcache dropped a prefetch that missed and found no way it could take, because the four ways of its set were pending or held unused prefetched pages. OP_PREFETCH sends a request only with a way, so nothing was asked for, and the packet of that page missed when it came and sent its own request. Where the translation takes longer than the wait limit, that packet is a wait loss although its prefetch was made in time. The credits of the message unit (runs/prefetch-credits.md) cover a full prefetch queue only.

## Mend

The cache reports a prefetch that neither hits nor takes a way on pf_lost_valid and pf_lost_qp in its update cycle. A set emptied or held after a double error counts as well, and a prefetch dropped at intake as one of the last four pages does not. The message unit sets the owed mark of the QP, so the owed-prefetch operation asks again for u and u + 1 as they then stand, and a retry that meets a full set is reported again.

The reports wait in a 16-entry queue. At each microsecond tick the entries waiting then, at most four, are let out one a cycle, so a QP whose set stays full retries once a microsecond. With eight or more entries waiting they leave without waiting for a tick, so that the queue never refuses a report. A report sets its mark through the port that clears the mark of an issued owed-prefetch operation, in a cycle without one.

## Pacing

In the set pipeline a prefetch ranks below fills, unlinks, the error pass and jobs, and above the sweep only while the sweep is ahead of its pace. In the message unit the owed-prefetch operation is the lowest source and the prefetch operation the next, but both fill the prefetch request queue that packet and replay operations need room in. A retry loop therefore cannot take a slot from a fill or a job. It can push the sweep behind its pace and fill the request queue.

Unpaced (the queue let out at once, a planted change in a scratch build), one QP whose prefetch is reported on every try was prefetched 77 times in 20 µs in the message-unit testbench, a round every 13 cycles, each round an owed-prefetch operation and two prefetch operations. Paced, it was prefetched 20 times.

The cost in the set pipeline was measured with a scratch copy of the translation-cache testbench (not committed). It runs the case pages in step at line rate (3,000 jobs, a job and a prefetch every 8 cycles, 2,250-cycle translations) with a fifth page of a set of four unused prefetched pages prefetched at a fixed period, queued behind the prefetches already due.

| Retry period | Stands for | Retries | Job stall cycles | Sweep behind | Longest pass | Span of the other prefetches |
|---|---|---|---|---|---|---|
| none | | 0 | 2,826 | 78% of cycles | 543 cycles | 24,369 cycles |
| 50 cycles | one QP, paced | 525 | 2,916 | 82% | 545 | 24,369 |
| 13 cycles | one QP, unpaced | 2,020 | 2,943 | 84% | 571 | 24,378 |
| 12 cycles | four QPs, paced | 2,187 | 2,971 | 85% | 571 | 24,372 |
| 3 cycles | four QPs, unpaced | 10,474 | 4,015 | 100% | 1,023 or more (counter full) | 26,844 |

The pass counter saturates at 1,023 cycles, against a pace of 400. Four unpaced QPs keep the sweep behind its pace throughout and delay the other prefetches by a tenth, while four paced QPs cost about what one unpaced QP does.

## Logic cells

make synth and make pack, logic cells (TRELLIS_COMB) of the whole image. The last two rows are the same logic apart from the crowding threshold (10 and 8 entries), so the spread that abc gives this image is several hundred cells.

| Netlist | LUT4 | CCU2C | DPR16X4 | Logic cells |
|---|---|---|---|---|
| 45c3b0d, before | 59,267 | 4,776 | 1,738 | 82,659 |
| mark through a write port of its own, the fill's mark registered | 59,459 | 4,784 | 1,740 | 82,891 |
| mark through the clear port, threshold 10 | 59,185 | 4,785 | 1,740 | 82,619 |
| mark through the clear port, threshold 8 (committed) | 59,522 | 4,775 | 1,740 | 82,924 of 83,640 |

A write port of its own needs a decoder of the report's QP, where the fill's mark shares the decoder of the execute stage's QP with the other per-QP marks. No block RAM was added (208 of 208). The image was not placed.

## Results

| Run | Result |
|---|---|
| tests/unit/xcache/run.sh (behavioural, SECDED, second seed, ECP5, 18 planted faults) | 22 of 22 runs, 26 of 26 cases in each build; the new planted fault, a report never made, fails 4 cases |
| tests/unit/msgunit/run.sh (both builds, seeds 1 to 8) | 16 of 16 runs, 32 cases each; planted reference error caught |
| tests/unit/core/run.sh all | 20 of 20 |
| tests/unit/hazards/run.sh quick | 3 of 3 |
| tests/tb/run.sh behav short | 5 of 5 |

On the tree before the mend the new checks fail: the translation-cache testbench 23 of 26 (no report of the prefetch into a set of four pending ways, and the packet on its page sends its own request), the message-unit testbench 31 of 32 (prefetch_lost). In the message unit a report that clears its mark instead of setting it, a queue let out at once, and up to sixteen reports let out a tick each fail prefetch_lost. In the cache a report of prefetches that hit fails the case shared pages at line rate.

## Not run

No top-level case puts a prefetch into a set of four pending ways, and the rate runs were not repeated. Neither the ECP5 top-level build nor the lockstep comparison of the message unit was run. A retry takes a way only once one becomes replaceable. A way filled by prefetch stays unreplaceable until a packet uses it, so a set of four such ways can hold a retry past the wait limit of the packet it serves. That case was found by reading and was not run.
