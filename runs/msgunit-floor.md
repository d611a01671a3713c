# Message unit: floor requests without a floor queue

## Cause

A floor request reached the wait lists through the wait-event queue (eight
entries) and went on into a floor queue of four entries. While the floor queue
was full, the request stayed at the head of the event queue, and every park
behind it waited too. The walk in progress could not end, because the engine
issues a replayed packet only while the event queue holds five events or fewer,
so that the park of the replay finds room. The floor queue is emptied only by
walks, so neither side could move and the unit stopped for good. An earlier
mend let a new walk start past a blocked floor request, but that does not help
while a walk is still running.

The msgunit testbench reaches this state in orphan_qps, where six QPs with no
descriptors ask for floor walks at about the same time, on some seeds of its
ready and delay patterns only. The suite ran seed 1, which passes. A scratch
probe at the point where the case gives up shows the loop on seed 2:

```
PROBE cycle 105908 ev_fill 7 ev_head WE_FLOOR qp 44 floor_count 4 walk_active 1 walk_qp 39 drained 1 side 0 rq 7 rp_valid 1 rp_ready 0 read_room 0
```

## Mend

The floor queue is gone. A floor request now puts its QP on the wake list, as
a wake does, and sets a floor mark in the QP's list flags. The wake list holds
each QP at most once (256 rows), so the request is taken in the cycle it
reaches the head of the event queue, and the next walk of that QP is a floor
walk if the mark is set. A floor walk still serves a wake of the same QP. No
wait event waits on the engine any more. The state machine returns to idle
within a few cycles, and a floor marker enters the side queue as soon as
packet-table responses make room, so the event queue drains, the engine gets
room for its replays and each walk ends. The bypass of the drain check for a
blocked floor request is removed with the queue.

Two orders change. Walks run in the order in which their QPs entered the wake
list, where floor walks used to go ahead of every wake. The floor marker no
longer carries the msn of the request, which the engine never read, so the
event and the side queue lose 16 bits each. The order of packets within a
list, and the put-back of packets that park again during a walk, are as
before.

## Results

The "before" column is c2d45e5 for the seed sweep and 4f7009d, which adds the
eight-seed script on the same RTL, for the script. The "after" column is
6b9ae90.

| Check | before | after |
|---|---|---|
| suite, seeds 1 to 20, behavioural build | orphan_qps fails on seeds 2, 3, 7, 8, 11, 15 and 17 | 20 of 20 pass |
| suite, seeds 1 to 20, ECP5 build | the same seven seeds fail | 20 of 20 pass |
| suite, seeds 21 to 60, behavioural build | not run | 40 of 40 pass |
| packets parked 80 µs after the last arrival of orphan_qps | 167 to 172 | 0 |
| `tests/unit/msgunit/run.sh` | exit 1, 8 of 16 runs fail | exit 0, 16 of 16 pass, planted reference error caught |
| script run time | about 6.5 min | 2 min 24 s |

On a failing seed the case after orphan_qps waits for the testbench's
time-out, so the suite counts two failures:

```
behav seed 2: FAIL orphan_qps (9 errors)
behav seed 2: time-out
behav seed 2: 12 passed, 2 failed
suite failed on behav with seed 2 (exit 0, .../behav.seed2.run.log)
8 suite runs failed
```

Cost, synthesized alone with `synth_ecp5 -nowidelut -nodsp` and not placed:

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| rrs_msgunit_wait, 4f7009d | 1,109 | 91 | 96 | 294 | 3 |
| rrs_msgunit_wait, 6b9ae90 | 1,085 | 91 | 82 | 271 | 3 |
| rrs_msgunit, 4f7009d | 12,266 | 580 | 449 | 3,720 | 29 |
| rrs_msgunit, 6b9ae90 | 12,257 | 580 | 435 | 3,697 | 29 |

The first version of the mend (6c08e67) cleared the whole packet of a floor
marker and took 1,206 LUT4 in the wait lists. 6b9ae90 clears only its msn.

## Checks on 6b9ae90

| Check | Result |
|---|---|
| `tests/unit/msgunit/run.sh build/checks/unit_msgunit` | 18 passed, 0 failed on seeds 1 to 8 in each build, planted reference error caught |
| `tests/unit/hazards/run.sh quick` | 2 passed, 0 failed |
| `tests/unit/core/run.sh all` | 20 passed, 0 failed |
| `tests/tb/run.sh behav message_lengths resets -j 2` | 2 passed, 0 failed |
| `RRS_OUT=build/tb_regress tests/tb/run.sh behav regress -j 2` | 29 passed, 0 failed |
| `tools/lint.sh`, `tools/check_docs.sh` | clean |

## Not checked

No case forces a full event queue behind a floor request on every seed. A
variant of orphan_qps with twelve QPs passed on the old RTL with seeds 1, 4, 5
and 6, so it was not kept. The unit was not placed or timed out of context, and
the top-level cases were not run in the ECP5 build. The change of walk order
was not measured for its effect on completion latency. Neither Murphi model
covers the wait lists' walks, and they were not run.
