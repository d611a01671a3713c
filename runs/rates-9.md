# Full-length rate runs on f441881

`python3 tools/run_checks.py rates --jobs 6` ran every check of group `rates`
on f441881: the two note windows, the held-QP reclaim rule, the lane turns,
the halved receive frame buffers, the prefetch table and the reported
prefetches. The fresh-clone CI, the top-level runs, the coverage run and the
four-state run went on beside it.

```
rates:            known misses: 2, unexpected failures: 2
37 passed, 4 failed
```

The two known misses are rate_two_lost_frames in both builds. The two other
failures are rate_two_lost_same_bank in both builds, whose known-miss lines
were added after f441881 (c022a4f), so this run counted them as unexpected.
Both cases fail on the same late discards, below.

| Case | Result (both builds) | Peak cells | Peak pool | Longest record lag µs (bound) |
|---|---|---|---|---|
| rate_four_qps_late | 7355 passed, 0 failed | 298 of 576 | 328 of 448 | 51.11 (90) |
| rate_full_frames | 8857 passed, 0 failed | 84 of 576 | 40 of 448 | 52.04 (90) |
| rate_held_reclaim | 1906 passed, 0 failed | 340 of 576 | 448 of 448 | 43.54 (80) |
| rate_lost_frame | 1438 passed, 0 failed | 340 of 576 | 448 of 448 | 272.51 (320) |
| rate_minimum_frames | 10048 passed, 0 failed | 309 of 576 | 368 of 448 | 53.21 (90) |
| rate_minimum_frames_posted | 10042 passed, 0 failed | 282 of 576 | 400 of 448 | 48.08 (90) |
| rate_one_qp | 10035 passed, 0 failed | 313 of 576 | 344 of 448 | 55.10 (90) |
| rate_one_qp_late | 7356 passed, 0 failed | 295 of 576 | 320 of 448 | 50.49 (90) |
| rate_one_qp_skewed | 7321 passed, 0 failed | 302 of 576 | 320 of 448 | 51.46 (65) |
| rate_pages_in_step | 9189 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) |
| rate_pages_spread | 11947 passed, 0 failed | 282 of 576 | 384 of 448 | 48.25 (90) |
| rate_path_skew | 7319 passed, 0 failed | 274 of 576 | 304 of 448 | 46.85 (65) |
| rate_producer_after_frame | 7338 passed, 0 failed | 251 of 576 | 296 of 448 | 48.93 (80) |
| rate_short_frames | 21795 passed, 0 failed | 227 of 576 | 280 of 448 | 52.28 (90) |
| rate_slow_qps_posted | 7638 passed, 0 failed | 295 of 576 | 448 of 448 | 50.37 (90) |
| rate_slow_translations | 7523 passed, 0 failed | 294 of 576 | 336 of 448 | 50.88 (90) |
| rate_two_lost_frames | 3062 passed, 1 failed | 393 of 576 | 448 of 448 | 46.16 (80) |
| rate_two_lost_same_bank | 3028 passed, 2 failed | 400 of 576 | 448 of 448 | 64.84 (80) |
| rate_unposted_qp | 8386 passed, 0 failed | 295 of 576 | 448 of 448 | 70.66 (90) |

rate_unposted_qp ran on seeds 211, 212 and 213 in the behavioural build as
well; all pass.

rate_held_reclaim, which failed on 45c3b0d with 55 of QP 41's 250 messages
wait losses and 94 pool reclaims (runs/rates-9-before.md), passes: QP 3, held
by its hole, reclaims nothing, and pool_reclaims reads 0.

In rate_two_lost_frames no port drops a frame, all 250 messages of QP 33 are
placed and at most 393 of 576 cells are in use, against 94, 88, 87 and 92
frames dropped, 74 messages of QP 33 not placed and 576 cells on 45c3b0d. The
one failing check is free_cells 120 µs after the last frame:

```
FAIL 719.799 us: free_cells at 00000024 reads 000001af (431) with status 00, expected 00000240 (576)
rate: every cell free 145.418 us after the last frame ends
```

A print of the discards on 74d81f8 (the same RTL, not committed) showed 375
expired packets of QPs 3 and 90 discarded 86 to 96 µs or more after their
frames, against 60 + 12 µs. They are replays of the wait lists, which wait
behind the completions that follow the two hole timeouts.
rate_two_lost_same_bank, with the steady QP in the tracker bank of QP 3,
places every message of QP 35 and fails the same check (free_cells 381 at
that time, every cell free 158.8 µs after the last frame) and the answer
check, with translations up to 4.08 µs after their delay against 2 µs.

The held cases also hold a lane at its commit after the hole timeouts:

```
rate_two_lost_frames:     receive frame buffer peak 74, 89, 74 and 15 of 512 words; lane_ready low for at most 218, 247, 207 and 5 cycles
rate_two_lost_same_bank:  receive frame buffer peak 74, 104, 74 and 149 of 512 words; lane_ready low for at most 224, 286, 213 and 376 cycles
```

That is within the 1,123 cycles that a 512-word buffer absorbs at minimum
frames (runs/receive-frame-buffer.md), and no frame was dropped.

rate_short_frames, 89-byte frames for 2.5 ms, passes with at most 23 words
in any receive frame buffer and lane_ready low for at most 2 cycles, so the
overrun that design review F1 worked by hand does not occur.

The other cases give the same result lines as on 153094b (runs/rates-8.md).
Their peak cells, peak pool and longest record lag are the same too, except
in rate_pages_spread (283 to 282 cells, 48.45 to 48.25 µs),
rate_slow_qps_posted (51.02 to 50.37 µs), rate_slow_translations (297 to 294
cells, 328 to 336 pool entries, 51.80 to 50.88 µs) and rate_unposted_qp (296
to 295 cells).

Not run on this RTL: any case in which three or more QPs lose frames at once
(design review W1), and the rate runs with trace capture.
