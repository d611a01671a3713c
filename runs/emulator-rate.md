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
free-list pop, two cycles each) against 7.47, so it fell behind by up to
10 µs.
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
* Directory entries. Up to four directory entries that were read are kept, and a
  translation whose entry is kept reads only its table entry. A PC write to
  host memory drops them all and stops fills until the directory reads issued
  before it have returned. The rate cases make no such writes, because their
  producer writes go to a core register.
* Every read but a walk leaves one credit and one context place free, because
  a directory beat at the head of the read data waits for its walk, and the
  two could otherwise wait on each other.

The sequencer changes and the lead were tried first without the directory
entries, with the read credit, the held translations and the held descriptor
beats varied. One of eight runs met 2 µs. Three failed, two of them in a
stall of the message unit in which the pool is full and no request is open,
so single figures of the core vary from run to run. Keeping directory entries cut the SDRAM reads
from 16.98 to 12.17 M/s, and that met the bound with the original 16-beat read
FIFO.

| rate_minimum_frames, pool 448 | lead (µs) | read beats / held xlat / held desc beats | descriptors mean / max (µs) | translations mean / max (µs) | result |
|---|---|---|---|---|---|
| 310835b | none | 16 / none / none | 29.43 / 35.90 | 29.84 / 36.56 | 9669 passed, 378 failed |
| no directory entries | 0 | 16 / 16 / 32 | 26.23 / 28.58 | 26.31 / 28.54 | stopped after the rate lines |
| no directory entries | 2 | 16 / 16 / 32 | 25.26 / 27.28 | 25.14 / 26.88 | 10047 passed, 0 failed |
| no directory entries | 2 | 32 / 16 / 32 | 25.20 / 26.28 | 25.11 / 26.96 | 10047 passed, 0 failed |
| no directory entries | 3 | 32 / 16 / 32 | 25.21 / 26.58 | 25.12 / 27.30 | 10047 passed, 0 failed |
| no directory entries | 2 | 32 / 32 / 32 | 25.20 / 26.08 | 25.10 / 27.14 | 10047 passed, 0 failed |
| no directory entries | 1 | 32 / 16 / 32 | 25.67 / 35.20 | 26.26 / 36.64 | 7442 passed, 2605 failed |
| no directory entries | 2 | 32 / 32 / 64 | 25.91 / 35.28 | 26.94 / 36.22 | 6767 passed, 3280 failed |
| no directory entries | 3 | 32 / 32 / 64 | 25.28 / 30.44 | 25.38 / 31.84 | 9626 passed, 421 failed |
| directory entries (ca3fc2f) | 2 | 16 / 16 / 32 | 25.19 / 25.68 | 25.02 / 25.70 | 10047 passed, 0 failed |
| an entry filled again while held (a1adb19) | 2 | 16 / 16 / 32 | 25.22 / 26.74 | 25.07 / 27.02 | 10047 passed, 0 failed |
| no second fill (4281436) | 2 | 16 / 16 / 32 | 25.19 / 25.68 | 25.02 / 25.70 | 10047 passed, 0 failed |

A translation that follows a directory miss also misses, to keep the release
order, and in a1adb19 each of those misses filled the entry again and pushed
out the entries of the other QPs. The SDRAM reads rose from 12.17 to 15.59 M/s
and the longest translation took 2.02 µs past its delay, so a fill of an entry
already held is skipped again.

## Results

All rate figures come from `tests/tb/run_rates.sh behav CASE` on 4281436
with the pool at 448 and the probe wired in, neither committed. The probe
measures its lateness against 25 µs, so its release figures do not apply to
the cases with 5 µs descriptor and 45 µs translation delays.

| Case | descriptors mean / max (µs) | translations mean / max (µs) | SDRAM reads | result |
|---|---|---|---|---|
| rate_minimum_frames | 25.19 / 25.68 | 25.02 / 25.70 | 12.17 M/s | 10047 passed, 0 failed |
| rate_minimum_frames_posted | 5.19 / 5.42 | 45.02 / 45.02 | 11.69 M/s | 10041 passed, 0 failed |
| rate_full_frames | 25.17 / 25.24 | 25.02 / 25.02 | 1.73 M/s | 8856 passed, 0 failed |
| rate_one_qp | 25.21 / 25.48 | 25.02 / 25.66 | 9.78 M/s | 10034 passed, 0 failed |
| rate_pages_in_step | 5.16 / 5.18 | 45.02 / 45.02 | 8.95 M/s | 9188 passed, 0 failed |
| rate_pages_spread | 5.16 / 5.26 | 45.02 / 45.02 | 9.39 M/s | 11946 passed, 0 failed |
| rate_one_qp_late | 25.16 / 25.16 | 25.02 / 25.02 | 9.15 M/s | 7355 passed, 0 failed |

With the committed pool of 384 and no probe, `tests/tb/run_rates.sh behav
rate_minimum_frames` and `tests/tb/run_rates.sh ecp5 rate_minimum_frames`
also passed (10047 passed, 0 failed in each), with the same
request-to-response figures and at most 384 of 384 pool entries in use. Both
are still in the known misses, which this record does not change.

    probe xlat n=6548: release late mean -1761 max 0 ns; release to issue mean 75 max 1440; issue to response mean 1711 max 2000
    probe backlog max 0 mean -0.81; hold waits xlat 6656 desc 7534; most held xlat 16 desc beats 32; least credit 1

At minimum frames both hold queues filled at times, and a read then waited
for a place (14,190 of 878,031 cycles). The answers stayed inside the bound.

The unit testbench passes in both builds, with a new phase of 60 walks under
one directory entry (59 took the entry from the emulator) followed by a PC
write to that entry. Planted faults in the hold compare, the lead limit and
the drop of the entries on a PC write are each caught.

The emulator was placed and routed alone before (310835b) and after
(4281436), with `flow/ooc.sh rrs_host_emu build/ooc/host_emu
clk_tx=166,clk=66.7 rtl/lib/*.sv rtl/fpga/rrs_host_emu.sv`:

| Build | clk (MHz) | clk_tx (MHz) | logic cells | LUT4 | LUT RAM blocks | carry | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| 310835b | 82.74 | 181.85 | 3,378 | 2,204 | 76 | 253 | 1,318 | 4 |
| 4281436 | 81.48 | 198.93 | 4,908 | 2,934 | 172 | 329 | 1,532 | 4 |

    Info: Max frequency for clock    'clk': 81.48 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'clk_tx': 198.93 MHz (PASS at 166.00 MHz)
    Info: 	        TRELLIS_COMB:    4908/  83640     5%

The emulator grew by 1,530 logic cells and now exceeds its 3,000-LUT budget
by 1,908, against 378 before. The hold queues take 48 of the 96 new LUT RAM
blocks, the two-place input and release queues 34, and the kept directory
entries about 380 LUT4 and 200 flip-flops. No block RAM was added, because
the last full-size netlist used 207 of the 208.

## Not run or not met

* The figures above were read from the rate testbench's request-to-response
  line, on a branch that did not yet have its check of the 2 µs bound. That
  check passes in every rate case on the merged tree (runs/rates-4.md).
* The rate cases were run once each in the behavioural build, with the pool
  at 448. Of the ECP5 builds only rate_minimum_frames was run, with the pool
  at 384.
* The ordering of requests across a write that lowers a delay below 2 µs was
  not tested. Requests then queued can be released up to the old lead early,
  which the hold covers.
* No crossing FIFO was changed. `make synth` and `python3 tools/crossings.py
  netlist constraints/crossings.json build/top/rrs_top.json` were run on
  4281436 and passed. The full image was not packed or placed, so its LUT
  total and timing with the larger emulator are not known.
