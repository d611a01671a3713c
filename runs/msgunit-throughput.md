# Message unit throughput and the end of an overload

## Cause

At minimum frames the message unit falls behind, and before this work the
overload never ended. A packet without a record that passed its wait limit and
could take no pool entry parked again. While it stayed parked, its QP kept its
orphan mark, which stops the search for lost messages, so a head behind lost
messages never moved, the QP's blocks were never freed and the packets held
their cells for good.

## Fix

On 6b2ef64 such a packet is discarded as a wait loss without a record and its
cells are freed, and the wait lists ask for a try of a QP when its last orphan
leaves. On 4df4544 the last outcome of a head without holes completes the head
in its own execute cycle instead of queueing a try, which saves one issue
cycle a message. The rate watch of f8faf3b prints the issue cycles per packet
taken, by operation kind.

The unit case overload_drain fills the pool from one QP behind eight lost
messages. On the revision before 6b2ef64 it fails:

    error at cycle 112747: 32 packets still parked 90 us after the last arrival
    error at cycle 152747: not settled: 0 of 368 records, 32 packets open

## Results

Rate runs in the behavioural build, `tests/tb/run_rates.sh behav CASE`. The
first column of each case is runs/rates-1.md (78c220b), the others ran on the
working trees of 6b2ef64 (without the try of the last orphan) and of 4df4544.

| Figure | minimum_frames, before | minimum_frames, 6b2ef64 | posted, before | posted, 6b2ef64 | posted, 4df4544 |
|---|---|---|---|---|---|
| result | 3567 passed, 6476 failed | 3569 passed, 6474 failed | 5246 passed, 4791 failed | 5244 passed, 4793 failed | 7748 passed, 2289 failed |
| placed of 6,548 | 202 | 202 | 1,847 | 1,844 | 4,310 |
| wait losses | 1,436 | 6,160 | 1,262 | 4,565 | 2,142 |
| every cell free after the last frame | never | 78.1 us | never | 81.6 us | 102.4 us |
| issue cycles per packet taken | not measured | 4.36 | not measured | 5.08 | 6.50 |
| held cycles per packet taken | not measured | 0.85 | not measured | 0.96 | 0.91 |

    rate: message unit per packet taken: 6.50 issue cycles and 0.91 held, of 8.54 cycles, packet 1.40,
    outcome 0.74, try 1.59, prefetch 0.90, fetch 0.72, request 0.16, fill 0.86, rewind 0.01,
    register 0.12, floor 0.00, replays 0.40

The figures per packet are means over the rate window, in which most packets
of the failing runs pass their limit and take no outcome, so they understate
the work of a packet that is placed. The wait-loss counts after 6b2ef64 include
the packets that now leave without a record.

rate_one_qp was run on the merged tree before any change, and again on the
working tree of 6b2ef64 without the try of the last orphan, with the same
figures in both: 1,780 packets placed, completions stop at msn 1,888, every
cell is free 0.9 us after the last frame, and 384 pool entries stay held. The
record of msn 1,504 says message lost although its packet was received:

    FAIL qp 48 completion 1504: 00000000002e7dbb00000000403005e0, expected 000000000000000000000002013005e0

The stall at msn 1,504 of runs/rates-1.md is gone after the floor-walk mend,
but this wrong record is a new failure and its cause was not traced.

## Tried and left out

Each of these kept the message-unit suite from passing, always in the case
pool_reclaim, whose packets then passed their wait limit:

* base moves ask for no try while the head waits for its outcome (a per-QP
  quiet flag), about 0.6 issue cycles a packet less; 7 of 12 seeds failed
* a retire asks for a fetch only when the walk can use the freed room; 6 of 8
  seeds failed
* fills, outcomes, register accesses and descriptor addresses may issue behind
  a fetch in its execute cycle; seed 7 of 12 failed

In pool_reclaim a packet whose fill arrives just after a walk passed it waits
for the next full walk of a list of several hundred packets, so small changes
of issue order move it past its limit.

## Not run or not checked

* The ECP5 build of the rate runs, and any rate run on the final commit.
* Out-of-context timing of the final commit. A run on 6b2ef64 was still in
  nextpnr after two hours under the machine's load and gave no figure.
* The per-packet issue figures of a run that keeps up, since no minimum-frame
  run does.
