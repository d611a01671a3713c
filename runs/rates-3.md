# Full-length rate runs with the 448-entry pool and the emulator's lead

`python3 tools/run_checks.py rates --jobs 5` ran on the tree of 64e19b9, whose
RTL is that of 9ebc6e9: the descriptor pool at 448 entries (6ba21b9) and the
host emulator that starts its reads 2 µs ahead and holds each answer until its
deadline (runs/emulator-rate.md). The wait-list change for design review U1
is not in it. Every case gives the same figures in both builds, so each is
shown once.

```
PASS  rates-minimum-behav                335.3 s  (listed as a known miss: cut it from the list)
PASS  rates-minimum-ecp5                 506.1 s  (listed as a known miss: cut it from the list)
known misses: 0, unexpected failures: 0
16 passed, 0 failed
```

| Case | Result | Peak cells | Peak pool | Descriptors mean/max µs | Translations mean/max µs | Records | Longest record lag µs (bound) |
|---|---|---|---|---|---|---|---|
| rate_four_qps_late | 7355 passed, 0 failed | 298 of 576 | 336 of 448 | 25.16/25.16 | 25.02/25.02 | 4000 of 4000 | 50.92 (90) |
| rate_full_frames | 8857 passed, 0 failed | 84 of 576 | 40 of 448 | 25.17/25.24 | 25.02/25.02 | 500 of 500 | 52.24 (90) |
| rate_minimum_frames | 10048 passed, 0 failed | 326 of 576 | 384 of 448 | 25.19/25.68 | 25.02/25.70 | 6548 of 6548 | 56.35 (90) |
| rate_minimum_frames_posted | 10042 passed, 0 failed | 283 of 576 | 400 of 448 | 5.19/5.42 | 45.02/45.02 | 6548 of 6548 | 48.46 (90) |
| rate_one_qp | 10035 passed, 0 failed | 314 of 576 | 352 of 448 | 25.21/25.48 | 25.02/25.66 | 6548 of 6548 | 53.89 (90) |
| rate_one_qp_late | 7356 passed, 0 failed | 297 of 576 | 320 of 448 | 25.16/25.16 | 25.02/25.02 | 4000 of 4000 | 50.81 (90) |
| rate_pages_in_step | 9189 passed, 0 failed | 283 of 576 | 384 of 448 | 5.16/5.18 | 45.02/45.02 | 6560 of 6560 | 48.66 (90) |
| rate_pages_spread | 11947 passed, 0 failed | 282 of 576 | 384 of 448 | 5.16/5.26 | 45.02/45.02 | 6560 of 6560 | 48.36 (90) |

Each run now also checks that every descriptor and translation response at the
core boundary comes no earlier than its programmed delay and at most 2 µs
after it. The check failed on the emulator before its change in every
minimum-frame case, for example descriptors 25.34 to 26.68 µs and translations
25.42 to 27.20 µs for 25 µs delays in rate_four_qps_late, and 36.56 µs at most
in rate_minimum_frames.

## Before and after

| Figure, rate_minimum_frames | d26f1b9 (runs/rates-2.md) | pool 448, emulator of main before | 64e19b9 |
|---|---|---|---|
| result | 6837 passed, 3210 failed | 9621 passed, 427 failed | 10048 passed, 0 failed |
| records | 4,753 of 6,548 | 6,548 of 6,548 | 6,548 of 6,548 |
| peak pool | 384 of 384 | 448 of 448 | 384 of 448 |
| peak cells | 576 | 469 | 326 |
| translations mean / longest | 27.19 / 32.14 µs | 29.82 / 36.56 µs | 25.02 / 25.70 µs |
| longest record lag | 422.69 µs | 82.47 µs | 56.35 µs |

The middle column is a behavioural run of the working tree of 6ba21b9 with a
16-entry prefetch request queue, which was not kept.

rate_four_qps_late (four QPs, producer written 2 µs before each group of
eight, 25 µs delays) is new. On the working tree of 6ba21b9 it already placed
every packet with the 448-entry pool and failed only the response check.

## Not run

Trace capture was off, no port had skew, and the senders sat at exactly
+100 ppm. The two exploratory emulator variants that went into a message-unit
stall (runs/emulator-rate.md) were not analysed further.
