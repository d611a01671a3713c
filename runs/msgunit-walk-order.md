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

Every QP keeps two more fields in the list flags of the wait engine (distributed
RAM): the highest group parked since the list was last empty (7 bits) and a
mark that the list may be out of order (1 bit). A packet that parks below the
highest group sets the mark. A packet of a walk that parks again sets it if its
group lies below that of a packet of the same walk that parked again before it,
or above the group of the first packet put back.

A wake walk of a marked list goes through the whole list. It hands back every
packet below the limit, the first packet (whose group is not kept) and every
packet past its wait limit, as before. The other packets are linked into a
chain in their order by one link write each, without a replay, and the chain
goes back the way the rest of a stopped walk did. The walk clears the mark when
it takes the list and sets it again if the chain is out of order. A walk of an
unmarked list still stops at its limit, and floor walks, ageing at the heads and
the raise of the limit by a wake during the walk are unchanged.

A packet of a whole walk that parks again, which needs a partly posted group,
goes ahead of the chain although the chain may hold older packets. Ageing then
reaches those late by at most the time between the two arrivals.

## Results

Before is main 6ba21b9, after is the branch merged with it. The top-level case
walk_out_of_order was copied into the tree for these runs only, from the
generator that writes it, and the merged model generates the same file.

| Check | before | after |
|---|---|---|
| walk_out_of_order, behavioural build | FAIL, 139 passed, 9 failed | PASS, 148 passed, 0 failed |
| walk_out_of_order, ECP5 build | not run | PASS, 148 passed, 0 failed |
| msgunit unit case skewed_park, seed 1, behavioural | FAIL, 3 errors | PASS |
| `tests/unit/msgunit/run.sh`, seeds 1 to 8, both builds | not run | 16 of 16 pass (22 cases each), planted reference error caught |
| `tests/unit/core/run.sh all` | not run | 20 passed, 0 failed |
| `tests/tb/run.sh behav regress -j 2` | not run | 38 passed, 0 failed |
| rate_one_qp_late, issue / held cycles per packet taken | 7.11 / 0.31 | 7.11 / 0.31 |
| rate_pages_in_step, issue / held cycles per packet taken | 5.56 / 0.11 | 5.56 / 0.11 |
| rrs_msgunit out of context, Fmax after routing (66.7 MHz target) | 33.54 MHz | 35.39 MHz |
| LUT4 / TRELLIS_DPR16X4 / FF / CCU2C / DP16KD | 14,544 / 486 / 5,000 / 627 / 29 | 14,829 / 518 / 5,053 / 647 / 29 |
| TRELLIS_COMB placed | 19,100 | 19,637 |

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

The two fields cost 2,048 bits of distributed RAM, which is the 32 more
DPR16X4 cells. The chain and the order checks add about 290 LUT4 and 53 flip
flops. The routed Fmax is one placement seed each and lies within seed noise.
The unit still misses its 66.7 MHz target, and its critical path starts at
x_bref in the execute stage, not in the wait lists.

skewed_park runs three QPs. QP 240 is the case of row U1 with group 2 never
posted. QP 241 keeps an ordered chain (msns 16, 17 and 18) after group 1's
wake, and QP 242 keeps msns 24, 16 and 17, a chain out of order that keeps the
mark set until groups 2 and 3 arrive. The case runs from an initial block of its
own, because adding it to the block that calls every case made Verilator split
that block and lose the join of a fork in the C++ it writes.

## Not run

The rate cases with skew between ports, where whole walks would be frequent, do
not exist, so the cost of whole walks at line rate is not measured. The two
rate cases that were run give the same figures before and after, but whether
either of them ever set the mark was not traced. The ECP5 build of the regression cases, the other
rate cases and a full-size image were not run. Groups are compared within 64
groups, as the stop at the limit already was, so a packet parked more than 64
groups past another on its list can hide a break in the order.
