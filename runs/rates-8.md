# Full-length rate runs on 153094b, with the note window

`python3 tools/run_checks.py rates --jobs 6` ran every check of group `rates`
on the tree of 153094b: the message unit's note window, the owner's notes
ahead of pool entries, no translation prefetch for messages whose packets all
have outcomes, and the hole lists' free runs linked through their link memory.
rate_lost_frame is no longer a known miss.

```
rates:            known misses: 0, unexpected failures: 0    33 passed, 0 failed
rate_lost_frame behav: 1438 passed, 0 failed
rate_lost_frame ecp5:  1438 passed, 0 failed
```

In rate_lost_frame QP 10's packets without a record place leave notes and
free their cells at their wait limit, at most 340 of 576 cells are in use,
every port's drop_no_cell count reads 0, and all 1,314 records are written,
the last 56.3 µs after the last frame. On c1b2299 the same case held 576 of
576 cells and failed 95 checks (runs/rates-7.md).

```
rate: cells in use: peak 340 of 576, mean 301.0 in the first half of the window and 73.9 in the second
rate: request to response: at most 0.90 us (descriptors) and 0.02 us (translations) after the programmed delay and the answers taken since it
rate: completions: 1314 of 1314 records, at most 272.51 us after the end of the frame of the same number (record 245), at most 0 records behind, bound 320 us
```

Every other case gives the same result line, peak cells, peak pool and longest
record lag as on d8a0244 (runs/rates-7.md), in both builds. The note window is
not used in them.

| Case | Result (both builds) | Peak cells | Peak pool | Longest record lag µs (bound) |
|---|---|---|---|---|
| rate_minimum_frames | 10048 passed, 0 failed | 309 of 576 | 368 of 448 | 53.21 (90) |
| rate_full_frames | 8857 passed, 0 failed | 84 of 576 | 40 of 448 | 52.04 (90) |
| rate_minimum_frames_posted | 10042 passed, 0 failed | 282 of 576 | 400 of 448 | 48.08 (90) |
| rate_one_qp | 10035 passed, 0 failed | 313 of 576 | 344 of 448 | 55.10 (90) |
| rate_pages_in_step | 9189 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) |
| rate_pages_spread | 11947 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) |
| rate_one_qp_late | 7356 passed, 0 failed | 295 of 576 | 320 of 448 | 50.49 (90) |
| rate_four_qps_late | 7355 passed, 0 failed | 298 of 576 | 328 of 448 | 51.11 (90) |
| rate_one_qp_skewed | 7321 passed, 0 failed | 302 of 576 | 320 of 448 | 51.46 (65) |
| rate_path_skew | 7319 passed, 0 failed | 274 of 576 | 304 of 448 | 46.85 (65) |
| rate_producer_after_frame | 7338 passed, 0 failed | 251 of 576 | 296 of 448 | 48.93 (80) |
| rate_slow_qps_posted | 7638 passed, 0 failed | 295 of 576 | 448 of 448 | 51.02 (90) |
| rate_slow_translations | 7523 passed, 0 failed | 297 of 576 | 328 of 448 | 51.80 (90) |
| rate_lost_frame | 1438 passed, 0 failed | 340 of 576 | 448 of 448 | 272.51 (320) |
| rate_unposted_qp, seed 210 | 8386 passed, 0 failed | 296 of 576 | 448 of 448 | 70.66 (90) |

rate_unposted_qp on seeds 211, 212 and 213 (behavioural build) passed with 8390,
8375 and 8373 checks, at most 299 cells and record lags of 70.64 to 70.68 µs.

Not run on this RTL: the rate runs with trace capture, and any case in which
several QPs lose frames at once (design review, N1).
