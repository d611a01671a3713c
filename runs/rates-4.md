# Full-length rate runs with the wait lists' drop, and the skewed case

`python3 tools/run_checks.py rates --jobs 5` ran on the tree of fc30b2c, which
merges the wait lists' drop (design review U1, runs/msgunit-walk-order.md)
into 2124a24. Its RTL is that of the commit that carries this record. All 16
checks of that list pass, and each case gives the same figures as on 64e19b9
(runs/rates-3.md) and in both builds:

```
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

rate_minimum_frames takes 6.90 issue cycles and 0.30 held cycles of the
message unit per packet, of 8.40.

## The skewed case

rate_one_qp_skewed was added afterwards for design review W1: one QP at
minimum frames, port 3's path 2 µs longer, the producer written at the first
frame of each group of eight, 48.5 µs descriptors and 1 µs translations, so
that both arrive within 50 µs and the walk delay is not hidden behind a long
translation. It runs at the 70 µs wait limit because the model needs 20 µs
between an outcome and its deadline, and it requires every record within 65
µs of its frame, the default 60 µs wait limit plus 5 µs for the record.
`tests/tb/run_rates.sh behav|ecp5 rate_one_qp_skewed` gave:

| Tree | Result | Peak cells | Peak pool | Longest record lag µs (bound) | Records behind |
|---|---|---|---|---|---|
| 2124a24, walks stop at the limit | 7321 passed, 0 failed | 308 of 576 | 328 of 448 | 53.99 (65) | 0 |
| fc30b2c with this generator, behav | 7320 passed, 1 failed | 370 of 576 | 408 of 448 | 67.45 (65) | 15 |
| fc30b2c with this generator, ecp5 | 7320 passed, 1 failed | 370 of 576 | 408 of 448 | 67.45 (65) | 15 |

```
FAIL rate: completions fell behind at 615.482 us, 1800 records against 1801 frames that ended 65 us before; at most 15 behind, at 810.021 us
```

Every packet is placed at the 70 µs limit. By estimate, not traced, the drop
stays at two groups under this skew, so every wake, one every 1.34 µs, walks
about three groups and the walker falls behind. At the default 60 µs limit
the late packets would be wait losses. The check is listed as the known misses rates-skewed-behav and
rates-skewed-ecp5, and the fault stays open (design review W1).

## Not run

Trace capture was off and the senders sat at exactly +100 ppm. Skew of seven
groups or more, which makes every wake walk the whole list, was not run.
