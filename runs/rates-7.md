# Full-length rate runs on d8a0244, with rate_unposted_qp

`python3 tools/run_checks.py rates --jobs 7` ran every check of group `rates`
but those of rate_unposted_qp and rates-lost-frame-behav, and a second call
with `--jobs 5` ran the five rate_unposted_qp checks. rates-lost-frame-behav
ran alone with `tests/tb/run_rates.sh behav rate_lost_frame`. The tree was
dbc2746, whose RTL is that of d8a0244: the wait lists count, per QP, their
block lists that hold packets, in place of 56 compares of each block list's
owner.

```
rates:            known misses: 1, unexpected failures: 0    26 passed, 1 failed
rate_unposted_qp: known misses: 0, unexpected failures: 0     5 passed, 0 failed
rate_lost_frame behav: 1343 passed, 95 failed (known miss)
```

Every case of runs/rates-6.md gives the same result line, peak cells, peak
pool and record lag as it did on e3a442c, in both builds. The change to the
wait engine left these runs unchanged cycle for cycle, as far as these figures
show.

| Case | Result (both builds) | Peak cells | Peak pool | Longest record lag µs (bound) | Longest answer lateness µs, descriptors / translations |
|---|---|---|---|---|---|
| rate_minimum_frames | 10048 passed, 0 failed | 309 of 576 | 368 of 448 | 53.21 (90) | 0.18 / 0.36 |
| rate_full_frames | 8857 passed, 0 failed | 84 of 576 | 40 of 448 | 52.04 (90) | |
| rate_minimum_frames_posted | 10042 passed, 0 failed | 282 of 576 | 400 of 448 | 48.08 (90) | |
| rate_one_qp | 10035 passed, 0 failed | 313 of 576 | 344 of 448 | 55.10 (90) | |
| rate_pages_in_step | 9189 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) | |
| rate_pages_spread | 11947 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) | |
| rate_one_qp_late | 7356 passed, 0 failed | 295 of 576 | 320 of 448 | 50.49 (90) | |
| rate_four_qps_late | 7355 passed, 0 failed | 298 of 576 | 328 of 448 | 51.11 (90) | |
| rate_one_qp_skewed | 7321 passed, 0 failed | 302 of 576 | 320 of 448 | 51.46 (65) | 0.16 / 0.74 |
| rate_path_skew | 7319 passed, 0 failed | 274 of 576 | 304 of 448 | 46.85 (65) | 0.16 / 0.90 |
| rate_producer_after_frame | 7338 passed, 0 failed | 251 of 576 | 296 of 448 | 48.93 (80) | 0.88 / 1.18 |
| rate_slow_qps_posted | 7638 passed, 0 failed | 295 of 576 | 448 of 448 | 51.02 (90) | 0.86 / 0.02 |
| rate_slow_translations | 7523 passed, 0 failed | 297 of 576 | 328 of 448 | 51.80 (90) | 0.42 / 0.96 |
| rate_unposted_qp, seed 210 | 8386 passed, 0 failed | 296 of 576 | 448 of 448 | 70.66 (90) | 1.42 / 0.02 |
| rate_lost_frame | 1343 passed, 95 failed | 576 of 576 | 448 of 448 | 615.51 (320) | |

Lateness was read from the behavioural logs of the cases where the table
gives it. rate_unposted_qp on seeds 211, 212 and 213 (behavioural build)
passes with 8390, 8375 and 8373 checks, peak cells 297 to 299, the pool at
448 of 448 and records within 70.64 to 70.68 µs. Every packet of QP 63 is a
wait loss with its record, and every other packet is placed.

## rate_unposted_qp against runs/wait-list-cases.md

On 94f7458 the case failed only its response check, with descriptor answers
up to 11.38 µs for a 5 µs delay. The answers are the same here (longest
11.38 µs), but the check now counts one response time for each answer of the
same kind taken after a response's delay ended. The first producer write of
each posted QP requests 19 groups at once, 57 in all, which the channel
carries at eight beats a group, so the latest answer is 1.42 µs late by that
measure and the check passes.

## rate_lost_frame

The result is that of runs/rates-6.md, figure for figure:

```
figures: qp 10 producer kept 390 ahead of 664 records in 43 writes, 1054 of 1064 messages posted
figures: qp 11 producer kept 40 ahead of 150 records in 86 writes, 190 of 250 messages posted
figures: qp 10 base 11924605 next_msn 1061
figures: qp 11 base 13920352 next_msn 220
FAIL rate: completions stopped at 1281 of 1314 records, the last at 1082.348 us, 489.216 us after the last frame ends, and none came in the 2000 us allowed after the traffic
```

The 33 records that never come are the last 3 messages of QP 10 and the last
30 of QP 11, 1314 - 1281. Port 3, which carries every frame of QP 11, dropped
45 frames for want of a cell while QP 10's packets held all 576 cells. A
message whose packets were all dropped at the end of its QP's stream is never
known to the receiver (Specification, Hole timer and idle tail), so its
record never comes. The 33 match such messages, and after the run every cell
is free and no request is outstanding (free_cells 576, outstanding 0), so no
packet of them waits on chip. Which frames were dropped was not traced. By
these counts the stop is a consequence of design review U2, not a separate
fault.

## Not run

Trace capture was off and the senders sat at exactly +100 ppm. Only seed 1 of
each paced case was run, and rate_unposted_qp on seeds 210 to 213.
