# Full-length rate runs after the message-unit and translation-cache mends

`python3 tools/run_checks.py rates --jobs 5` ran on d26f1b9, which holds the
translation-cache set forwarding and lost-way mends, the message-unit walk,
try, prefetch and note mends, and the new cases of the rate generator. The
commits after it up to the one that carries this record change run records,
documents and tests only. Every case gives the same figures in both builds, so
each is shown once.

```
MISS  rates-minimum-behav                392.1 s  exit 1; known miss
MISS  rates-minimum-ecp5                 597.6 s  exit 1; known miss
known misses: 2, unexpected failures: 0
12 passed, 2 failed
```

| Case | Result | Records | Peak cells | Peak pool | Longest record lag (bound) |
|---|---|---|---|---|---|
| rate_full_frames | 8856 passed, 0 failed | 500 of 500 | 88 | 40 | 52.98 µs (90) |
| rate_minimum_frames_posted | 10041 passed, 0 failed | 6,548 of 6,548 | 290 | 384 | 49.77 µs |
| rate_one_qp | 10034 passed, 0 failed | 6,548 of 6,548 | 339 | 376 | 58.29 µs |
| rate_pages_in_step | 9188 passed, 0 failed | 6,560 of 6,560 | 290 | 384 | 49.63 µs |
| rate_pages_spread | 11946 passed, 0 failed | 6,560 of 6,560 | 286 | 384 | 48.91 µs |
| rate_one_qp_late | 7355 passed, 0 failed | 4,000 of 4,000 | 305 | 328 | 52.30 µs |
| rate_minimum_frames | 6837 passed, 3210 failed | 4,753 of 6,548 | 576 | 384 | 422.69 µs |

Before these mends only rate_full_frames passed (runs/rates-1.md), and the
one-QP and in-step cases stopped completing for good (runs/rate-tests.md).

rate_minimum_frames (four QPs, a producer write for each 5 µs of messages at
its first message, 25 µs descriptor and translation delays) still fails:

```
FAIL 1442.540 us: free_cells ... reads 0000002b (43) ... expected 00000240 (576)
FAIL 1443.107 us: wait_losses ... reads 0000055f (1375) ... expected 00000000 (0)
FAIL 1443.607 us: placed ... reads 00000d5d (3421) ... expected 00001994 (6548)
FAIL 1446.141 us: drop_no_cell[0] ... reads 00000131 (305) ... expected 00000000 (0)
```

Every descriptor of a busy QP lies far past its eight direct slots, so all of
them sit in the pool, and the four QPs need about 368 of its 384 entries at
the nominal delays (Rates, descriptors and translations in flight). The
emulator answered descriptor requests in 26.92 µs on average and 31.80 µs at
most, translations in 27.19 and 32.14 µs, for 25 µs delays. Once responses
come late the pool fills, the fetch waits for room and the unit falls behind.
The peak pool of the posted and in-step cases is also 384 of 384, which the
rates document does not derive (design review U5).

Not run: the four-QP variant with producer writes 2 µs before each group of
eight, and design-review case R10 at line rate with descriptors posted 100 µs
ahead. Trace capture was off in every case.
