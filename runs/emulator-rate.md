# Host emulator answers at its programmed delay

## Cause

The rate cases program 25 µs delays, but on 310835b the emulator answered
rate_minimum_frames with descriptors after 26.92 µs on average and 31.80 µs at
most, and translations after 27.19 µs and 32.14 µs. With the descriptor pool
at 448 entries (DESC_POOL changed locally, not committed) the load rose and
the answers came later still:

    rate: request to response: descriptors mean 29.43 us, longest 35.90 us; translations mean 29.84 us, longest 36.56 us
    rate: sdram: 124974 cycles, 20.18 M activations/s, 16.98 M reads/s, 11.83 M writes/s, 0.00 M precharges/s, 0.134 M refreshes/s

A scratch probe in the testbench split the time of each request into release
from the delay line, the wait for its read, and the read itself:

    probe xlat n=6547: release late mean 3953 max 10384 ns; release to issue mean 26 max 680; issue to response mean 858 max 2160
    probe backlog max 92 mean 1.79

The sequencer needed about six cycles a request (an insert, a release and a
free-list pop, two cycles each) against 7.47, so it fell up to 10 µs behind.
A translation's two SDRAM reads took 0.86 µs on average and 2.16 µs at most
even when they started on time, which alone breaks a 2 µs bound.

## Fix

* Sequencer. An insert, a release and a free-list pop now overlap the write
  stage of the operation before them when they share no port, with a bypass
  for two inserts into one bucket. Released entries go straight back to a
  queue of four spare entries for the front end. The front end reads the next
  request in the cycle that the last one goes to the sequencer, and the input
  and release registers are queues of two.
* Lead and hold. The delay line runs 2 µs ahead of the clock, or by the
  whole microseconds of the shorter programmed delay when that is less, so
  that a request never enters the line already due and releases keep the
  deadline order. Formed answers wait in hold queues (16 translations, 32
  descriptor beats) until their deadline. A translation answered from its
  directory entry passes through the walk stage, so that answers of one type
  leave in release order.
* Directory entries. The last four directory entries read are kept, and a
  translation whose entry is kept reads only its table entry. A PC write to
  host memory drops them all and stops fills until the directory reads issued
  before it have returned. The rate cases make no such writes, because their
  producer writes go to a core register.
* Every read but a walk leaves one credit and one context place free, because
  a directory beat at the head of the read data waits for its walk, and the
  two could otherwise wait on each other.

The lead alone was tried first, with a lead of 0 to 3 µs and read credit,
hold and context depths of 16 and 32. None met 2 µs in every run. Two runs
with larger queues went into the message unit's stall (all 448 pool entries
held with no request open), so single figures of the core are not stable from
run to run. Keeping directory entries halved the translation reads, and that
met the bound with the original 16-beat read FIFO.

| rate_minimum_frames, pool 448 | descriptors mean / max (µs) | translations mean / max (µs) | result |
|---|---|---|---|
| 310835b | 29.43 / 35.90 | 29.84 / 36.56 | 9669 passed, 378 failed |
| lead 0, no directory entries | 26.23 / 28.58 | 26.31 / 28.54 | not kept |
| lead 2 µs, no directory entries | 25.26 / 27.28 | 25.14 / 26.88 | 10047 passed, 0 failed |
| lead 2 µs, 32-beat reads, 32 held translations | 25.20 / 26.08 | 25.10 / 27.14 | not kept |
| lead 2 µs, directory entries (ca3fc2f) | 25.19 / 25.68 | 25.02 / 25.70 | 10047 passed, 0 failed |

## Results

All rate figures come from `tests/tb/run_rates.sh behav CASE` with the pool
at 448 and the probe wired in, neither committed. The probe measures its
lateness against 25 µs, so its release figures do not apply to the posted
case (descriptors 5 µs, translations 45 µs).

| Case | descriptors mean / max (µs) | translations mean / max (µs) | SDRAM reads | result |
|---|---|---|---|---|
| rate_minimum_frames | 25.19 / 25.68 | 25.02 / 25.70 | 12.17 M/s | 10047 passed, 0 failed |
| rate_minimum_frames_posted | 5.19 / 5.42 | 45.02 / 45.02 | 11.69 M/s | 10041 passed, 0 failed |
| rate_full_frames | 25.17 / 25.24 | 25.02 / 25.02 | 1.73 M/s | 8856 passed, 0 failed |

    probe xlat n=6548: release late mean -1761 max 0 ns; release to issue mean 75 max 1440; issue to response mean 1711 max 2000
    probe backlog max 0 mean -0.81; hold waits xlat 6656 desc 7534; most held xlat 16 desc beats 32; least credit 1

At minimum frames both hold queues filled at times, and a read then waited
for a place (14,190 of 878,031 cycles). The answers stayed inside the bound.

The unit testbench passes in both builds, with a new phase of 60 walks under
one directory entry (59 took the entry from the emulator) followed by a PC
write to that entry. Planted faults in the hold compare, the lead limit and
the drop of the entries on a PC write are each caught.

OUT_OF_CONTEXT

## Not run or not met

* The 2 µs bound is not checked by the rate testbench. The figures above are
  read from its request-to-response line.
* The rate cases were run once each in the behavioural build only, with the
  pool at 448. The other rate cases, the ECP5 build and a run with the pool
  at 384 were not run.
* The ordering of requests across a write that lowers a delay below 2 µs was
  not tested. Requests then queued can be released up to the old lead early,
  which the hold covers.
* No crossing FIFO was changed, so `make synth` and the crossing check were
  not run. The full image was not placed.
