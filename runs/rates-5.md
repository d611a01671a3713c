# Rate cases for the message unit's waits, on the RTL of 9a4c6dd

Five rate cases were added (Rates and budgets, Full-length runs), and
rate_one_qp_skewed now programs the default 60 µs wait limit and is predicted
at 70 µs. Each of the six was run once in each build with
`tests/tb/run_rates.sh behav|ecp5 CASE`. The RTL is that of 9a4c6dd, so every
case was expected to fail, and every case did. Every ECP5 run gives the same
figures as the behavioural one.

| Case | Result | Placed | Wait losses | Drops no cell / overflow | Out of window | Records | Longest record lag µs (bound) |
|---|---|---|---|---|---|---|---|
| rate_path_skew | 6983 passed, 336 failed | 3680 | 168 | 0 / 152 | 0 | 4000 of 4000 | 477.09 (65) |
| rate_producer_after_frame | 4846 passed, 2492 failed | 1552 | 860 | 0 / 164 | 1424 | 2576 of 4000 | 483.26 (80) |
| rate_slow_qps_posted | 6772 passed, 866 failed | 3254 | 603 | 117 / 101 | 0 | 3996 of 4075 | 406.65 (90) |
| rate_slow_translations | 7512 passed, 11 failed | 4071 | 4 | 0 / 0 | 0 | 4075 of 4075 | 51.44 (90) |
| rate_lost_frame | 1330 passed, 108 failed | 598 | 602 | 113 / 0 | 0 | 1248 of 1314 | 611.83 (320) |
| rate_one_qp_skewed | 5211 passed, 2110 failed | 1936 | 1020 | 34 / 76 | 934 | 3035 of 4000 | 512.23 (65) |

Placed and wait losses are the counters after the run. The model expects
every packet placed and no wait loss, except in rate_lost_frame, where it
expects 679 placed and 634 wait losses. The out-of-window drops follow the
other drops, because the testbench's senders do not slow down for a hole.

In rate_path_skew, rate_producer_after_frame, rate_slow_qps_posted and
rate_one_qp_skewed the pool reaches 448 of 448 entries, frames are dropped at
the speed bridges (drop_overflow) and, in two of them, for want of a cell, and
the records fall hundreds behind. In three of them the records then stop for
good:

```
FAIL rate: completions stopped at 2576 of 4000 records, the last at 1144.674 us, 225.293 us after the last frame ends, and none came in the 2000 us allowed after the traffic
```

rate_path_skew writes all 4,000 records, the last 439 µs after the traffic.

rate_slow_translations loses four packets of the slow QPs (for example QP 207
msn 2 and QP 221 msn 14) as wait losses, while every emulator answer kept to
its delay:

```
rate: request to response: 75 translations with an extra delay of their qp, and every translation 25.02 to 25.98 us without it
```

A second behavioural run, with a print of every translation request of the
slow QPs added to a copy of the testbench, showed where the four losses come
from. Every slow page but four was requested when the packet two before it was
accepted, about 60 µs ahead. The pages of QP 207 msns 2, 7 and 9 and of QP 221
msn 14 were requested 2.6 to 3.3 µs after their own packets arrived, so their
answers came 110 µs later, past the 70 µs limit:

```
probe: 221.169 us: translation request qp 207 vpn 43c07 tag 31
probe: 603.767 us: translation request qp 221 vpn 47449 tag 292
```

At the acceptance of QP 207 msn 0, for example, no request went out, and at
that of msn 1 only the page of msn 3 was requested. The specification lets a
prefetch be left out while the subsystem is busy, so this case also fails on
an RTL that leaves out a prefetch within that rule. Why these four were left
out was not traced.

In rate_lost_frame QP 10's next_msn reads 40 at 20 µs before the hole timeout,
as expected, but the cells run out while its 634 packets without a descriptor
wait (576 of 576 in the second half of the window), 113 frames are dropped,
and the records stop at 1,248 of 1,314.

The emulator's response bound failed in five of the six cases, for example
descriptors 5.16 to 9.02 µs for 5 µs in rate_lost_frame and translations up to
6.62 µs for 1 µs in rate_one_qp_skewed.

## Checks seen to fail on a bad input

The behavioural image of rate_slow_translations, whose run writes every
record, was run again with `+rate_records=4076`, and once without
`+rate_xlat_extra`:

```
+rate_records=4076:
FAIL rate: completions stopped at 4075 of 4076 records, the last at 1021.122 us, 51.435 us after the last frame ends, and none came in the 2000 us allowed after the traffic
without +rate_xlat_extra:
FAIL rate: responses outside their programmed delays plus 2.00 us: descriptors 25.16 to 25.16 us for 25.00, translations 25.02 to 110.11 us for 25.00 and the extra delay of their qp
```

In its own run both checks pass, with every record written 51.4 µs after the
last frame ends. The four new tests of the model's scenario keys fail when run
against the model without those keys (`RRS_MODEL_DIR`).

rate_four_qps_late, run with `tests/tb/run_rates.sh behav rate_four_qps_late`
on the same tree, still passes with 7355 passed, 0 failed, as in rates-4, and
its last record is written 48.1 µs after the traffic.

## Not run

Trace capture and any other seed. The cause of the four prefetches left out
in rate_slow_translations was not traced further than the requests.
