# Cases for design review B1, B3 and R10 with the pool full

Two message-unit cases were written from the review of the block wait lists
(rows B1 and B3) and the microarchitecture, and one full-length rate case for
row R10 with descriptors posted ahead. Each was run on 9a4c6dd, the tree
before the block wait lists, on 94f7458, which carries them, and the unit
cases also on b11d548 (block lists before the fixes of B1 and B3). The rate
case was also run on f4d8961, the wait-list RTL of 94f7458 without the later
prefetch-queue and emulator changes.

## Message-unit cases

parked_at_floor starts QP 11 at msn 65533 with nothing posted, so that msns 5
and 9 park without a record at the start and msn 8 25 µs later. The producer
then posts msns 65533 to 4 only, and PSNs of msns 6 and 7 are declared lost.
Msns 5, 8 and 9 must be wait losses, 6 and 7 message lost, and no record of
msn 8 may be written while its packet waits. QPs 14 and 15 park a packet of
msn 14 without a record between eight lost messages and a later message whose
packet took a record at its wait limit (msn 15 in the same group, msn 16 in
the next), so a search that passed the floor would declare msn 14 lost.

handed_back_ahead parks msn 9 of QPs 18 and 19 without a record, requests
group 1 with a 300 µs descriptor, then parks msns 8, 10 and 11 behind it. The
responses of group 0 come back to back and wake both lists, which hand msn 9
back. Msn 9 must be discarded within its wait limit plus 12 µs
(Specification, Timers and limits), and the pool must be as free after the
late responses as before the case.

`tests/unit/msgunit/run.sh` (both builds, seeds 1 to 8, and the planted
reference error, which was caught on every tree where it ran) gave the
results below. On b11d548 the two builds were run by hand on the same seeds,
without the planted reference error.

| Tree | Suite | parked_at_floor | handed_back_ahead, msn 9 discarded after |
|---|---|---|---|
| 9a4c6dd | 24 passed, 0 failed, every seed and build | pass | 59.48 and 59.64 µs |
| b11d548 | 24 passed, 0 failed, every seed and build | pass | 59.34 and 59.42 µs |
| f4d8961 | 24 passed, 0 failed, every seed and build | pass | 59.34 and 59.42 µs |
| 94f7458 | 26 passed, 0 failed, every seed and build | pass | 59.66 and 59.74 µs |

On 9a4c6dd a floor walk hands back every packet, and msns 5, 8 and 9 lie in
the QP's eight direct slots by then, so all three take records before the
search for lost messages starts. On b11d548 the operation trace of QP 11
shows the floor walk hand back 5 and 9 and leave 8 with the floor at 8, which
is the state of row B1. The search then steps over 7 and 8 and stops at 9,
so nothing is declared until msn 8 reaches its limit. On f4d8961 the same search stops at 8. Neither design declared a
parked message lost in these cases. Row B3 was not reproduced either. Msn 9
leaves at its limit on every tree.

Each case was seen to fail once on a fault planted in a scratch copy of
9a4c6dd, with the other cases passing:

| Planted fault | Result |
|---|---|
| the lost search passes one message beyond the floor | parked_at_floor fails: QP 14 msn 14 written as message lost (status 0x40) while its packet waits |
| a packet that a walk hands back parks at the tail of its list | handed_back_ahead fails: msn 9 discarded 89.96 and 89.64 µs after its frame |

## Rate case rate_unposted_qp

`tests/tb/run_rates.sh behav rate_unposted_qp [--seed N]` and the ECP5 build
for seed 210 gave:

| Tree | Seed, build | Result | Peak cells | Records | Longest record lag µs | Frames dropped |
|---|---|---|---|---|---|---|
| 9a4c6dd | 210 behav | 5335 passed, 3051 failed | 576 of 576 | 3193 of 6548 | 712.20 | 3194 |
| 9a4c6dd | 211 behav | stopped by an assertion at 2202.18 µs | 576 of 576 | 2981 of 6548 | 740.82 | 2620 on ports 1 to 3 |
| 9a4c6dd | 212 behav | 5252 passed, 3123 failed | 576 of 576 | 3228 of 6548 | 704.90 | 3446 |
| 9a4c6dd | 213 behav | 5265 passed, 3108 failed | 576 of 576 | 3178 of 6548 | 619.48 | 3385 |
| 9a4c6dd | 210 ecp5 | 5335 passed, 3051 failed | 576 of 576 | 3193 of 6548 | 712.20 | log not kept |
| f4d8961 | 210 to 213 behav, 210 ecp5 | 8372 to 8389 passed, 1 failed | 296 to 297 | 6548 of 6548 | 70.62 to 70.66 | 0 |
| 94f7458 | 210 to 213 behav | 8372 to 8389 passed, 1 failed | 296 to 299 | 6548 of 6548 | 70.64 to 70.68 | 0 |
| 94f7458 | 210 ecp5 | 8385 passed, 1 failed | 296 of 576 | 6548 of 6548 | 70.66 | 0 |

On 9a4c6dd the pool stays at 448 of 448 entries from the first samples on.
In whole blocks the three posted QPs need 19 each while their heads lie
inside a group, 57 of the 56, so the fetch of one QP at a time waits for a
block. In seed 210 the cells rise from 276 at 66 µs of traffic to 576 at
566 µs and stay there to the end of the traffic, no byte is placed after
about 500 µs, the ports drop about 800 frames each and the records fall
behind from 305 µs on. Packets therefore stay parked far past their wait
limit. By the microarchitecture an expired packet that finds no pool entry
and every note taken parks again, which would hold its cell without bound,
but which packets held the cells was not traced. Seed 211 stops on the
message unit's assertion

    blocks 17 and 30 of qp 61 share the low group bits (groups 137 and 201)

after the traffic. In seed 210, 80 pool entries stay taken and 82 records are
never written in the 2,200 µs that the run goes on after the traffic. The
block wait lists of f4d8961 and 94f7458 clear the fault, with every packet of
QPs 60 to 62 placed and every packet of QP 63 a wait loss with its record.

Every run fails the response check with descriptor answers up to 11.38 µs
for the programmed 5 µs.

    FAIL rate: responses outside their programmed delays plus 2.00 us: descriptors 5.16 to 11.38 us for 5.00, translations 40.02 to 40.02 us for 40.00 and the extra delay of their qp

The first producer write of each posted QP requests 19 groups, 57 in all, and
their answers fall due together. Two scratch runs of seed 210 bear this out. On
9a4c6dd, with 120 descriptors of each QP kept in the pool, so that the first
writes request 48 groups, the longest answer was 10.30 µs and every other
check passed. On 94f7458, with the first 152 messages posted one group a
microsecond, the run passed in full (8386 passed, 0 failed), with descriptor
answers of 5.19 µs on average and 5.36 µs at most. The case keeps the single
first write, so it fails on 94f7458 until the Specification's 2 µs bound on
answers allows for such a burst or the emulator answers it faster.

| Tree, scratch change | Result | Descriptor answers mean/max µs |
|---|---|---|
| 9a4c6dd, committed case | 5335 passed, 3051 failed | 5.63/11.38 |
| 9a4c6dd, 120 descriptors a QP in the pool | 8385 passed, 1 failed | 5.36/10.30 |
| 94f7458, committed case | 8385 passed, 1 failed | 5.46/11.38 |
| 94f7458, first posting one group a microsecond | 8386 passed, 0 failed | 5.19/5.36 |

## Not run

The rate case ran on f4d8961 and 94f7458 but not on b11d548. Trace capture
was off, and which packets held the cells on 9a4c6dd was not traced. The
planted faults were made in copies of 9a4c6dd only.
