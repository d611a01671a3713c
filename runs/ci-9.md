# CI in a fresh clone, on the RTL of d8a0244

`.ci/run` ran twice in a fresh clone with an empty HOME. The first run, of
a51db60, came while the message unit's out-of-context run was still routing
on one core, and failed two checks:

    known misses: 0, unexpected failures: 2
    26 passed, 2 failed
    real 34m28.595s

| Check | Failure | Cause | Fix in 2410612 |
|---|---|---|---|
| flow-tools | test_full_log_gives_its_row and test_stalled_run_shows_its_records: `no figure for resume` | since c1446f0 the rate watch prints the completions after the traffic and tools/rate_table.py requires that line, but the test's log did not carry it | the test's log carries the line, and a new test shows a log without it failing |
| unit-hazards | xcache-behav, `fill before park, way pending for a packet`: `lookup read at c-1, so the alignment was not reached` for four shifts | since the sweep takes priority only while behind its pace, whether a job waits for the sweep's turn varies from trial to trial, which moved the lookup a cycle from its calibrated place | the testbench holds the sweep's pace for the whole run, behind by default (two of every three slots, as the trials were calibrated) and ahead with +sweep_ahead, and run.sh runs both |

A first try at the hazard fix, which started each trial only with the sweep
between sets 120 and 150 and ahead of its pace, left three trials unable to
start within 5,000 cycles, because their sets could never lie far from the
sweep then. It was dropped. `tests/unit/hazards/run.sh` (full) then passed 12
of 12, every planted fault caught in the default mode. The planted faults are
not run with +sweep_ahead.

The second run, of 75fdaa0, with no other heavy job on the machine, passed:

    known misses: 0, unexpected failures: 0
    28 passed, 0 failed
    real 29m16.154s

The pack log shows 82,494 of 83,640 TRELLIS_COMB (98.6%) and 207 of 208
DP16KD, against 79,310 on 090e2a2 (runs/ci-8.md): the block wait lists, the
credited and owed prefetches and the 16-entry prefetch queues. A pack of
e3a442c, with 56 owner compares in the wait lists, gave 83,824 and did not fit
(runs/msgunit-block-lists.md).

The run took 29 minutes against the aim of twenty. The longest checks were
unit-xcache (1,571 s of its 2,400 s limit, 882 s and 1,139 s in
runs/ci-8.md) and synth (855 s, 480 s then). Why both grew by this much was
not traced.
