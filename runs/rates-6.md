# Full-length rate runs with block wait lists and credited prefetches

`python3 tools/run_checks.py rates --jobs 9 --logs build/checks/rates` ran on
the tree of 4f10443. Its first nine checks built their images from that tree,
and the other nineteen from e3a442c, whose only RTL change reads the waiting
bit of a QP list through a narrower port, the same bit as before. The commit
that carries this record has the RTL of e3a442c.

```
known misses: 0, unexpected failures: 2
26 passed, 2 failed
```

The two failures are rate_lost_frame in both builds, which design review U2
still fails. They are listed as known misses from this commit on. Every other
case passes in both builds, and the ECP5 build gives the behavioural result
line in every case.

| Case | Result (both builds) | Peak cells | Peak pool | Longest record lag µs (bound) | Longest answer lateness µs, descriptors / translations |
|---|---|---|---|---|---|
| rate_minimum_frames | 10048 passed, 0 failed | 309 of 576 | 368 of 448 | 53.21 (90) | 0.18 / 0.36 |
| rate_full_frames | 8857 passed, 0 failed | 84 of 576 | 40 of 448 | 52.04 (90) | 0.16 / 0.02 |
| rate_minimum_frames_posted | 10042 passed, 0 failed | 282 of 576 | 400 of 448 | 48.08 (90) | 0.22 / 0.14 |
| rate_one_qp | 10035 passed, 0 failed | 313 of 576 | 344 of 448 | 55.10 (90) | 0.18 / 1.04 |
| rate_pages_in_step | 9189 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) | 0.16 / 0.02 |
| rate_pages_spread | 11947 passed, 0 failed | 283 of 576 | 384 of 448 | 48.45 (90) | 0.16 / 0.02 |
| rate_one_qp_late | 7356 passed, 0 failed | 295 of 576 | 320 of 448 | 50.49 (90) | 0.16 / 0.02 |
| rate_four_qps_late | 7355 passed, 0 failed | 298 of 576 | 328 of 448 | 51.11 (90) | 0.26 / 0.42 |
| rate_one_qp_skewed | 7321 passed, 0 failed | 302 of 576 | 320 of 448 | 51.46 (65) | 0.16 / 0.74 |
| rate_path_skew | 7319 passed, 0 failed | 274 of 576 | 304 of 448 | 46.85 (65) | 0.16 / 0.90 |
| rate_producer_after_frame | 7338 passed, 0 failed | 251 of 576 | 296 of 448 | 48.93 (80) | 0.88 / 1.18 |
| rate_slow_qps_posted | 7638 passed, 0 failed | 295 of 576 | 448 of 448 | 51.02 (90) | 0.86 / 0.02 |
| rate_slow_translations | 7523 passed, 0 failed | 297 of 576 | 328 of 448 | 51.80 (90) | 0.42 / 0.96 |
| rate_lost_frame | 1343 passed, 95 failed | 576 of 576 | 448 of 448 | 615.51 (320) | 3.32 / 4.10 |

The answer lateness counts from the later of a response's programmed delay and
the answers of its kind taken since that delay ended. Against runs/rates-5.md,
where the same six new and changed cases failed on 9a4c6dd, every one of them
but rate_lost_frame now places every packet. rate_minimum_frames takes 6.85
issue cycles and 0.23 held cycles of the message unit per packet, of 8.40, and
rate_one_qp_skewed 6.70 and 0.22.

rate_lost_frame still holds every cell while QP 10's packets without a
descriptor wait past their limit, so QP 11 loses frames for want of a cell and
completions stop for good:

```
FAIL 689.647 us: drop_no_cell[3] at 00000750 reads 0000002d (45) with status 00, expected 00000000 (0)
FAIL rate: completions stopped at 1281 of 1314 records, the last at 1082.348 us, 489.216 us after the last frame ends, and none came in the 2000 us allowed after the traffic
figures: qp 11 producer kept 40 ahead of 150 records in 86 writes, 190 of 250 messages posted
figures: qp 11 base 13920352 next_msn 220
```

After the run QP 11 has completed 220 messages while its following host, which
counted 150 of its records, posted only 190. Why the host saw fewer records
than QP 11 completed, and why the last 30 messages of QP 11 never complete,
was not traced.

## Not run

Trace capture was off and the senders sat at exactly +100 ppm. Only seed 1 of
each paced case was run here.
