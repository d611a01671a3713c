# Full-length rate runs

## Runs

`make rates` ran on 78c220b, both builds, two checks at a time, in 24 min
44 s. The case rate_minimum_frames_posted was added in d487052 and ran there
with `RRS_OUT=build/rates2 tests/tb/run_rates.sh behav|ecp5
rate_minimum_frames_posted`, the two builds side by side, in 100 s and 107 s
of build and 260 s and 433 s of simulation. The three scenarios of 78c220b
come out of the generator of d487052 byte for byte.

```
FAIL  rates-one-qp-behav                 388.5 s  exit 1
FAIL  rates-minimum-behav                392.8 s  exit 1
PASS  rates-full-behav                   349.8 s
FAIL  rates-minimum-ecp5                 626.5 s  exit 1
FAIL  rates-one-qp-ecp5                  583.0 s  exit 1
PASS  rates-full-ecp5                    464.2 s
2 passed, 4 failed
```

Every case has 1,100 µs of back-to-back frames from senders at +100 ppm, with
the board oscillator at -100 ppm. The behavioural and the ECP5 build give the
same figures in every case, to the last digit, so the table shows each case
once. The window runs from 100 µs after the first frame to the start of the
last.

| Figure | full_frames | minimum_frames | minimum_frames_posted | one_qp |
|---|---|---|---|---|
| result | 8852 passed, 0 failed | 3567 passed, 6476 failed | 5246 passed, 4791 failed | 5176 passed, 4854 failed |
| frames/s, four ports (each port) | 452,125 (113,031) | 5,952,976 (1,488,244) | 5,952,976 (1,488,244) | 5,952,976 (1,488,244) |
| payload MB/s, four ports | 462.98 | 11.91 | 11.91 | 11.91 |
| placed MB/s | 462.46 | 0.16 | 3.07 | 3.05 |
| completion records MB/s | 7.21 | 20.55 | 42.97 | 20.10 |
| placed, of the packets sent | 500 of 500 | 202 of 6,548 | 1,847 of 6,548 | 1,780 of 6,548 |
| wait losses | 0 | 1,436 | 1,262 | 0 |
| frames dropped | 0 | 4,334 no cell | 2,863 no cell | 4,020 out of window, 199 bridge overflow |
| peak cells of 576; mean, first and second half | 88; 81.4, 81.8 | 576; 536.9, 576.0 | 576; 414.2, 575.9 | 564; 363.5, 551.5 |
| every cell free again after the last frame | 43.6 µs | never | never | never |
| peak descriptor / translation / emulator requests | 12 / 14 / 24 | 39 / 130 / 148 | 14 / 299 / 302 | 27 / 222 / 240 |
| peak pool entries of 384 | 40 | 384 | 384 | 384 |
| descriptor request to response, mean / longest | 25.39 / 25.78 µs | 25.47 / 26.50 µs | 5.87 / 10.70 µs | 25.77 / 30.10 µs |
| translation request to response, mean / longest | 25.55 / 25.96 µs | 25.58 / 26.12 µs | 45.95 / 51.79 µs | 26.23 / 31.10 µs |
| SDRAM activations | 9.09 M/s | 1.49 M/s | 6.44 M/s | 5.11 M/s |
| SDRAM commands, share of cycles | 32.95% | 3.73% | 13.04% | 9.56% |
| SDRAM data, share of cycles | 51.15% (511.5 MB/s) | 4.86% | 15.58% | 10.73% |

Every port ran back to back at the sender's clock in every case. The
full-size case meets the rates document: 452,125 packets a second against
452,125, placement within 0.2% of the payload, 9.09 M activations a second
against 10.8 M planned with the PC, and 51% of the data bus against 58%
planned without the PC (no trace was captured, so its 64 MB/s is missing
here). Nothing of R8 is shown, because no minimum-frame run keeps placing.

## Cause

At minimum frames with every message in its own page the message unit cannot
take one packet every 8.4 cycles. Probes in a scratch copy of the testbench
(not committed) counted the operations that the unit's issue stage took in
each 500 cycles of a 400 µs variant of rate_minimum_frames_posted, where every
descriptor is on chip before its packet:

```
slots 300 us: 500 cycles: reg 7 fill 67 hole 0 follow 0 plan 14 pre 74 replay 0 outcome 0 acc 59 xpf 60; candidates held 9, nothing to issue 210
slots 370 us: 500 cycles: reg 8 fill 59 hole 0 follow 118 plan 15 pre 70 replay 0 outcome 59 acc 54 xpf 49; candidates held 27, nothing to issue 41
slots 420 us: 499 cycles: reg 8 fill 58 hole 0 follow 111 plan 12 pre 98 replay 0 outcome 56 acc 29 xpf 22; candidates held 87, nothing to issue 18
```

Until the first translations come back the unit takes the 59.5 packets of
each 10 µs at once. Once fills, outcomes and the completion steps that follow
them run as well, it issues about eight operations for every packet (one
descriptor beat, two follow-on steps, about 1.3 scheduler steps, an outcome,
the packet, its translation prefetch and a quarter of a descriptor address),
so the issue stage issues or waits on a hazard in 88 to 96% of its cycles and
the packets fall behind. The translation cache held back a job in at most 162 of 500 cycles, so
the unit, not the cache, sets the pace. With descriptors after their packets
(rate_minimum_frames) every packet also parks and is replayed, and translation
jobs left at 1.6 to 5.3 M a second, on average 24 to 58 µs after the end of
the packet's frame, against 59.5 packets per 10 µs arriving:

```
flow 350 us: 53 jobs, age at job mean 55 max 67 us; 53 translation requests, 31 responses; 15 descriptor groups filled
flow 390 us: 30 jobs, age at job mean 49 max 56 us; 31 translation requests, 47 responses; 9 descriptor groups filled
```

A packet whose job leaves later than about 44 µs after its frame cannot have
its translation within the 70 µs wait limit, so most become wait losses. The
emulator itself answered every request within 31.1 µs of a 25 µs delay (26.5
µs in rate_minimum_frames), and within 51.8 µs of 45 µs in the posted case.

The overload does not clear. In every minimum-frame case the 48 pool blocks
fill, the cells run out, and the unit then holds cells for good.

* rate_minimum_frames and the posted case end with 576 cells held and
  nothing placed for more than 6 ms after the last frame (16 ms in
  rate_minimum_frames, while the testbench read host memory back). In the
  400 µs variant of rate_minimum_frames, 231 cells and all 48 blocks were
  still held 7 ms after the traffic, while the issue stage took only
  wait-list replays (417 in every 2,500 cycles, nothing else). This is the listed weakness of an
  expired packet without a record that parks again when no block is free, now
  seen to hold the cells without end.
* In rate_one_qp completions stop at msn 1,504, the first msn of the oldest
  pool block. All 48 blocks then hold QP 48's msns 1,504 to 1,887, every
  descriptor present and 276 of them started, and the unit issues no outcome,
  follow-on step or translation job again, only replays and a few scheduler
  steps. Placement stops at 1,780 packets, the base stays, and later frames
  are dropped as out of window (4,020) or by the full port bridges (199).
  549 cells are still held 16 ms after the last frame. The
  step that should complete msn 1,504 was not traced. Its state resembles the
  listed stall of a floor request that finds the floor queue full.

## Fix

None in this work. The RTL is unchanged. The six minimum-frame checks (three
cases in two builds) are listed in tests/known_misses.txt. The per-packet work must fit 8.4 issue
cycles with room for hazards, for example by folding the follow-on steps of a
one-packet message into its outcome and the translation prefetch into the
packet's own lookup, or by a second issue slot. Every packet that passes its
wait limit must be able to leave without a pool entry, so that an overload
ends once the traffic eases.

## Checks of the checks

The line-occupancy check fails on a case with gaps (message_lengths with
`+sender_ppm=100 +rate_settle_us=0`, on the build of 78c220b):

```
FAIL rate: port 0 line occupancy 30.6415%, below 99.9519%
163 passed, 3 failed
```

tools/rate_table.py fails a log cut short (`no figure for latency, result`)
and every minimum-frame log, which has no drain figure.

## Not run or not checked

* Trace capture was off, so the SDRAM figures leave out its 64 MB/s, and no
  PC read host memory during traffic.
* R1 is not covered: the ack queues kept their 256 entries, so no run shows
  that single-entry acks would overflow. Every port's ack entries were
  accounted for in the full-size case.
* No case has a set filled with pending ways (R7).
* The cells-in-use means of the two halves of the window are printed, not
  checked, so a steady state is judged by reading them.
* The probes of the issue stage, the pool blocks and the translation jobs
  were in a scratch build only. The overload was not tried at a lower packet
  rate to find where it starts.
