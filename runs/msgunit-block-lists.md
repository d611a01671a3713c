# Message unit: wait lists per pool block, limited floor walks, credited prefetches

## Cause

Minimum frames at line rate park every packet for 25 to 48 µs, and the wait
engine must park and hand back about six packets a microsecond. With one list
per QP a wake walk stopped at its limit plus the list's drop, so 2 µs of skew
on one port kept the drop at one or two groups and every wake passed over a
group or two of later packets before it stopped (design review W1). A floor
walk handed back the whole list, about 210 packets in rate_producer_after_frame,
and took 28 µs. The walker fell behind, the lanes backed up into the speed
bridges and the late packets passed their wait limit (runs/rates-5.md).

Separately, prefetch requests that found their queue full were dropped (design
review U4), and a QP whose pool entries were reclaimed fetched them again as
soon as an entry freed, which took the pool from the busy QPs again.

## Mend

A packet whose message has a pool entry with its descriptor requested now waits
on the list of that pool block, and the last beat of the response hands the
block's list back whole. The QP lists keep the limit and the drop for the
direct slots and the packets that arrive before their descriptor is requested.
A floor walk is limited like a wake to the group after the head, and its marker
carries that limit so that the floor stays at or below the packets without a
record that the walk leaves.

A review of that change from the documents alone (design review, rows B1 to
B5) found that the search for lost messages could pass a message at the floor,
and that a packet handed back by a QP list could park on a block list behind
younger packets. Both were mended before the runs below.

Packet and replay operations issue only with room in the prefetch request
queue, and prefetch operations only with room in the prefetch queue, both now
16 entries. A fill does not wait for prefetch room: a fill of u or u + 1 that
finds none marks its QP as owing the prefetch, and an owed-prefetch operation
makes it later. A reclaimed QP fetches into its direct slots only until one of
its packets parks.

Making every prefetch loaded the translation cache with about 1,800 more
prefetches in rate_minimum_frames, and the sweep's fixed two slots in three
left jobs and prefetches too few. The sweep now takes priority only while it is
behind a pass of 256 sets in 400 cycles. Eight QPs in eight 2 MiB regions made
every translation read its directory entry again, so the host emulator keeps
eight directory entries instead of four.

## Results

Scratch trees built from the branches before they were merged, behavioural
build, one run each with `tests/tb/run_rates.sh behav CASE`:

| Case | Tree | Result | Longest record lag µs (bound) |
|---|---|---|---|
| rate_one_qp_skewed | one list per QP (runs/rates-4.md) | 7320 passed, 1 failed | 67.45 (65) |
| rate_one_qp_skewed | block lists | 7321 passed, 0 failed | 52.37 (65) |
| rate_four_qps_late | block lists | 7355 passed, 0 failed | 50.99 (90) |
| rate_path_skew | block lists and credited prefetches | 7319 passed, 0 failed | 46.72 (65) |
| rate_producer_after_frame | block lists, no prefetch credits | 7338 passed, 0 failed | 51.42 (80) |
| rate_producer_after_frame | with prefetch credits and the old sweep share | completions stopped at 3,140 of 4,000 | 1,654 (80) |
| rate_producer_after_frame | with the sweep behind its pace only | 7338 passed, 0 failed | 54.65 (80) |
| rate_slow_qps_posted | block lists, no reclaim mark | completions stopped at 3,285 of 4,075 | (90) |
| rate_slow_qps_posted | all of the above, four directory entries | 7637 passed, 1 failed (response bound) | 50.94 (90) |
| rate_slow_translations | all of the above | 7523 passed, 0 failed | 51.94 (90) |

```
rate: message unit per packet taken: 6.83 issue cycles and 1.79 held, of 10.95 cycles
rate: in flight: peak 48 descriptor requests, 79 translation requests, 87 emulator requests, 448 of 448 pool entries
FAIL rate: completions stopped at 3140 of 4000 records, the last at 2429.083 us
```

(rate_producer_after_frame with prefetch credits and the old sweep share.)

The one failure left in rate_slow_qps_posted was the response check, with
descriptors up to 3.42 µs after their 25 µs delay. No response was held at the
core (a count added for the purpose read 0 to 3 cycles). Counted from the later
of its deadline and the answer before it, no descriptor answer was more than
1.08 µs late, so the late ones came behind answers due at about the same time,
which the response channel carries at one group per eight core cycles (the
slow QPs' 240 posted messages are requested together at enable). Which answers
they were was not traced. The check now adds one response time for each answer
of the same kind that the core took after the delay ended, and with it the run
passes with at most 0.92 µs; with `+rate_answer_ns=500` the same image fails
the check.

The message-unit suite passes seeds 1 to 8 in both builds after each step (24
cases on the merged tree). unit-xcache passes 21 of 21 with each sweep share,
and unit-proto (full) 18 of 18 with eight directory entries. The full
`make rates` on the merged tree is runs/rates-6.md.

## Not run

No run combines skew with producer writes after the first frame. A packet
without a record more than 64 groups ahead of a limit compares as below it and
is handed back and parked again, which costs walk steps; no case measures it.

## On d8a0244

d8a0244 replaces the wait lists' 56 compares of each block list's owner with
a count, per QP, of its block lists that hold packets, kept in distributed
RAM beside the QP lists' drop. Synthesized alone, the wait engine took 2,683
LUT4 and 394 flip-flops against 4,019 and 898 with the compares (2,064 and
368 with one list per QP). A pack of the whole image on e3a442c, with the
compares, gave 83,824 logic cells of 83,640 and did not fit; its log was not
kept. The image of d8a0244 fits (runs/ci-9.md).

On the tree of dbc2746, whose RTL is that of d8a0244:

| Run | Result |
|---|---|
| `tests/unit/msgunit/run.sh` | 26 passed, 0 failed on seeds 1 to 8 in both builds; planted reference error caught (24 passed, 2 failed) |
| `tests/unit/core/run.sh all` | 20 passed, 0 failed (17 cases behavioral, 2 ECP5, planted expectation error caught) |
| `flow/ooc.sh rrs_msgunit build/ooc/msgunit 66.7 ...` (seed 1) | 32.99 MHz routed against 66.7; 23,042 logic cells, 651 distributed-RAM cells, 5,362 flip-flops, 29 EBRs |

    Info: Max frequency for clock 'clk': 32.99 MHz (FAIL at 66.70 MHz)
    Info: 5.87 ns logic, 24.44 ns routing

Before d8a0244 the same run gave 33.56 MHz and 23,894 logic cells, and with
one list per QP 34.40 MHz and 20,054 (runs/msgunit-walk-order.md). The
out-of-context check itself ended at its 7,200 s time-out, because it ran
beside the rate runs. nextpnr finished later and its log gives the figures
above. The worst path ends at the read enable of the pool memory, 30.31 ns
with 24.44 ns of routing. Its start is a flip-flop that yosys named after a
net of the outcome channel, and the path was not traced further.
