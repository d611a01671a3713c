# Message unit: wake walks of a list out of msn order

## Cause

A wake walk handed back the parked packets of its QP up to the first one whose
group was at or past the wake's limit, and put that one and the rest of the
list back in one piece. The stop is only safe while the list is in msn order,
and the list is in order of arrival, which path skew breaks. In the case of
row U1 of the Design review, QP 5 parks msns 9 to 15, 16 and 8 in that order.
The wake after group 1's fill stops at msn 16, and msn 8 stays behind it with
its descriptor on chip until ageing discards it as a wait loss, where the
specification gives placed.

## Fix

Every QP keeps two more fields in the list flags of the wait engine, which are
in distributed RAM: the highest group parked since the list was last empty (7
bits) and a drop (3 bits). The drop bounds how many groups a packet may lie
below a packet ahead of it on the list. A packet that parks below the highest
group raises the drop to its distance below it, and a packet of a walk that
parks again raises it from the packets put back around it. The value 7 stands
for seven groups or more.

A wake walk now stops at the first packet at or past its limit plus the drop,
because no packet behind that one can lie below the limit. The packets at or
past the limit that it passes are linked into a chain in their order by one
link write each, without a replay, and the chain goes back ahead of the rest.
A list in msn order has a drop of 0, so its walk stops at the limit as before.
A drop of 7 makes the walk go through the whole list, and a whole walk or a
floor walk recomputes the drop from what it puts back. Floor walks, ageing at
the heads and the raise of the limit by a wake during the walk are unchanged.

The first version was a single mark that made the next wake walk the whole
list (3d62516, merged as cdf78e0). It passed every check below except under path skew. With
1.2 µs of skew on rate_one_qp_late the mark was set at almost every group, and
whole walks of a list of about 300 packets delayed the fills until a
descriptor response took 26.94 µs against the 27 µs that the rate case allows.
A two-bit drop (47a2a8c) passed at 1.2 µs and failed at 3 µs (translations
27.04 µs), where the drop saturated. The three-bit drop passes both.

A packet that a walk hands back from behind a packet of its chain, and that
parks again because its descriptor is still missing (a partly posted group),
goes ahead of the chain. Ageing then reaches the older packets of the chain
late by at most the time between the two arrivals.

## Results

Before is main 6ba21b9, after is 940e22f (the branch merged with that main).
The top-level case walk_out_of_order was copied into the tree for these runs
only, from the generator that writes it, and the merged model generates the
same file.

| Check | before | after |
|---|---|---|
| walk_out_of_order, behavioural build | FAIL, 139 passed, 9 failed | PASS, 148 passed, 0 failed |
| walk_out_of_order, ECP5 build | not run | PASS, 148 passed, 0 failed |
| msgunit unit case skewed_park, seed 1, behavioural | FAIL, 3 errors | PASS |
| `tests/unit/msgunit/run.sh`, seeds 1 to 8, both builds | not run | 16 of 16 pass (22 cases each), planted reference error caught |
| msgunit unit suite, seeds 9 to 40, behavioural | not run | 32 of 32 pass |
| `tests/unit/core/run.sh all` | not run | 20 passed, 0 failed |
| `tests/tb/run.sh behav regress -j 2` | not run | 38 passed, 0 failed |
| `tools/lint.sh` | | clean, 79 waivers |
| rate_one_qp_late, issue / held cycles per packet taken | 7.11 / 0.31 | 7.11 / 0.31 |
| rate_pages_in_step, issue / held cycles per packet taken | 5.56 / 0.11 | 5.56 / 0.11 |
| rrs_msgunit out of context, Fmax after routing (66.7 MHz target) | 33.54 MHz | 34.40 MHz |
| LUT4 / TRELLIS_DPR16X4 / FF / CCU2C / DP16KD | 14,544 / 486 / 5,000 / 627 / 29 | 15,016 / 534 / 5,058 / 690 / 29 |
| TRELLIS_COMB placed | 19,100 | 20,054 |

The failing lines of walk_out_of_order before the fix:

    FAIL 453.695 us: placed at 00000900 reads 0000000f (15) ... expected 00000010 (16)
    FAIL 454.261 us: wait_losses at 0000090c reads 00000002 (2) ... expected 00000001 (1)
    FAIL host memory 0100ab95: 00, expected dc

and of skewed_park:

    error at cycle 33443: packets open after the fills of group 1: 2, 4 and 4, expected 1, 3 and 3
    error at cycle 37762: qp 240 msn 8 index 0 freed by the unit, expected outcome 0

Both rate cases pass before and after with the same table, and their message
unit lines are identical:

    rate: message unit per packet taken: 7.11 issue cycles and 0.31 held, of 8.40 cycles, packet 2.01,
    outcome 1.00, try 1.51, prefetch 1.00, fetch 0.34, request 0.12, fill 1.00, register 0.12, replays 1.01

After the branch was merged with main 2124a24 (head 21eb81b, which lists
walk_out_of_order among the regression cases), `tests/tb/run.sh behav regress
-j 2` gave 40 passed, 0 failed, with walk_out_of_order at 148 passed and
note_head_try at 145 passed. The message-unit suite, `tests/unit/core/run.sh
all`, the lint and the document build gave the results of the table again. The
two rate cases on 2124a24 and on 21eb81b give identical tables and these lines:

    rate_one_qp_late:   7.05 issue cycles and 0.28 held, ... replays 1.00
    rate_pages_in_step: 5.52 issue cycles and 0.15 held, ... replays 0.00

The RTL of the message unit is the same in 940e22f and 21eb81b, so the out of
context run was not repeated.

rate_one_qp_late was also run with its port skew set to (0, 400, 800, 1200) ns
and to (0, 1000, 2000, 3000) ns, from a scratch copy of the generator that is
not committed.

| Skew | Build | Result | Issue cycles | Peak pool | Longest desc / xlat response | Longest record lag |
|---|---|---|---|---|---|---|
| 1.2 µs | main 6ba21b9 | 7356 passed, 0 failed | 6.43 | 336 | 25.94 / 26.52 µs | 52.22 µs |
| 1.2 µs | single mark (cdf78e0) | 1 failed | 6.61 | 368 | 26.94 / 27.28 µs | 58.49 µs |
| 1.2 µs | 940e22f | 7356 passed, 0 failed | 6.47 | 360 | 26.42 / 26.90 µs | 56.70 µs |
| 3 µs | main 6ba21b9 | 7356 passed, 0 failed | 6.27 | 344 | 26.12 / 26.64 µs | 53.38 µs |
| 3 µs | two-bit drop (47a2a8c) | 1 failed | 6.13 | 376 | 26.46 / 27.04 µs | 58.64 µs |
| 3 µs | three-bit drop (55351e5) | 7356 passed, 0 failed | 6.14 | 360 | 26.06 / 26.88 µs | 58.60 µs |

The failing check in both failed runs:

    FAIL rate: responses outside their programmed delays plus 2.00 us: descriptors 25.34 to 26.94 us
    for 25.00, translations 25.44 to 27.28 us for 25.00

The two fields cost 2,560 bits of distributed RAM. The flag word grows from 11
to 21 bits, which takes six DPR16X4 cells in each of its 16 banks instead of
three, the 48 more cells in the table. The chain and the order checks add
about 470 LUT4 and 58 flip flops. The routed Fmax is one placement seed each
and lies within seed noise. The unit still misses its 66.7 MHz target, and its
critical path starts at x_bref in the execute stage, not in the wait lists.

skewed_park runs three QPs. QP 240 is the case of row U1 with group 2 never
posted. QP 241 keeps an ordered chain (msns 16, 17 and 18) after group 1's
wake, and QP 242 keeps msns 24, 16 and 17, a chain out of order. The case runs
from an initial block of its own, because adding it to the block that calls
every case made Verilator split that block and lose the join of a fork in the
C++ it writes.

## Not run

With skew the change costs latency that main does not pay, because main hands
a stranded packet back at the next wake, which comes soon while descriptors
keep arriving. At 1.2 µs the longest record lag rises from 52.2 to 56.7 µs and
the peak pool from 336 to 360 entries. No project rate case has skew, so this
is measured only by the scratch runs above, and skew beyond seven groups
(about 9 µs at minimum frames on one QP) was not run. Whether the mark or drop
was ever raised in the two project rate cases was not traced, but their figures
are unchanged. The ECP5 build of the regression cases, the other rate cases
and a full-size image were not run. Groups are compared within 64 groups, as
the stop at the limit already was, so a packet parked more than 64 groups past
another on its list can hide a break in the order.
