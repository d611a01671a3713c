# Rate cases with pages in step and late doorbells

## Cases

Three cases were added to the rate generator. In each, the four ports send
minimum frames back to back from senders 100 ppm fast, frame n on port n mod 4
and from the QPs in turn. Every message is one packet of 1 or 2 bytes at a
random offset in a 4 KiB page of its own, and each QP's ring holds every
message of the run. The producer is written once for each aligned group of
eight msns, a fixed time before the first frame of the group. The wait limit is
70 µs and the hole timeout 200 µs.

| Case | QPs | Buffers | desc_delay / xlat_delay | Producer write | Frames a port | Seed |
|---|---|---|---|---|---|---|
| rate_pages_in_step | 3, 32, 61, 90 | from 0x10000000 + qp x 4 MiB, each two pages after the last | 250 / 2,250 cycles | 10 µs ahead | 1,640 | 205 |
| rate_pages_spread | 3, 32, 61, 90 | from the same bases, 2 to 9 pages apart | 250 / 2,250 cycles | 10 µs ahead | 1,640 | 206 |
| rate_one_qp_late | 48 | 2 to 9 pages apart | 1,250 / 1,250 cycles | 2 µs ahead | 1,000 | 207 |

In rate_pages_in_step the i-th pages of the four QPs share va[19:12], so they
fall in the same translation-cache set at the same time, and every descriptor
is on chip about 5 µs before its packet. rate_pages_spread is the control. In
rate_one_qp_late the first packets of a group have their descriptor about
23 µs and their translation about 48 µs after their frames. The
`--seed N` option of the generator replaces the seed of these three cases.

## Completion check

The rate watch now counts the completion records that the core hands to the
host-write channel inside the ring, and the ends of the frames at the PHYs. A
packet has its outcome at most 70 + 10 + 5 = 85 µs after the end of its frame
(Rates and budgets, Buffer and waits). In these cases every message is one
packet, and the records of a QP are written in msn order behind messages whose
frames ended earlier. After the outcome a record waits for a burst of four or
the 1 µs idle timer of the host-write channel (Specification, Completion), and
5 µs are allowed for that and the channel's queue. The bound is therefore the
wait limit plus 20 µs, 90 µs here, and the generator passes it to the watch
with the record count (`+rate_record_us=90 +rate_records=N`).

At every core cycle the records written must be at least the frames that ended
90 µs or more before. After the traffic all N records must have been written,
which the report checks at least 120 µs after the last frame. A run that falls
behind or stops fails with one line each, a run without the two plusargs
fails, and tools/rate_table.py shows the records, the longest lag and the most
records behind, and repeats the two lines under its table. The descriptor and
translation delays of the three cases are within the wait limit, so the wait
limit sets the bound. Passing runs stay 46 to 54 µs behind at most.

The check was run once on a bad input, rate_pages_spread cut to 200 µs of
traffic with `+rate_record_us=30 +rate_records=1193` in place of 90 and 1,192,
followed by the same scenario with the generator's plusargs:

```
FAIL  rate_pages_spread_bad: 2265 passed, 2 failed (82 s)
        FAIL rate: completions fell behind at 302.210 us, 0 records against 1 frames that ended 30 us before; at most 115 behind, at 393.919 us
        FAIL rate: completions stopped at 1192 of 1193 records, the last at 518.712 us, 46.444 us after the last frame ends and 84.278 us before this report
```

The same scenario without the two plusargs fails with
`FAIL rate: completions not checked, +rate_records and +rate_record_us are
needed`. The stall of rate_one_qp_late below is the other bad input. tests/unit/flow
holds four tests of the table's parsing, among them a log without the
completion line, which fails.

## Results on main

The behavioural runs used 03b3421 (main at 75d664a with these cases), those
of rate_pages_spread and rate_one_qp_late before the record count was added
to the sample lines. The ECP5 runs used this branch from c03925b on, with
the RTL of main at 48e0e44, whose change since 75d664a is the MDIO clock. Each ran as
`tests/tb/run_rates.sh behav|ecp5 CASE`, two at a time. The two builds gave
the same figures, to the last digit, in every case.

| Figure | rate_pages_in_step | rate_pages_spread | rate_one_qp_late | rate_full_frames |
|---|---|---|---|---|
| builds run | behav, ecp5 | behav, ecp5 | behav, ecp5 | behav, ecp5 |
| result | 4757 passed, 4431 failed | 11946 passed, 0 failed | 5302 passed, 2053 failed | 8856 passed, 0 failed |
| placed | 2,186 of 6,560 | 6,560 | 1,981 of 4,000 | 500 |
| wait losses | 4,055 | 0 | 551 | 0 |
| frames dropped | 163 no cell, 156 bridge overflow | 0 | 204 bridge overflow (51 a port) | 0 |
| records written | 2,272 of 6,560 | 6,560 | 2,093 of 4,000 | 500 |
| longest record lag behind its frame | 854.66 µs | 49.25 µs | 432.53 µs | 54.00 µs |
| most records behind | 4,552 | 0 | 1,909 | 0 |
| peak pool entries of 384 | 384 | 384 | 384 | 40 |
| translation request to response, mean / longest | 45.67 / 47.74 µs | 45.71 / 46.70 µs | 25.83 / 30.92 µs | 25.55 / 25.96 µs |

```
rate_pages_in_step (ecp5): FAIL rate: completions fell behind at 606.801 us, 1456 records against 1457 frames that ended 90 us before; at most 4552 behind, at 1444.184 us
rate_pages_in_step (ecp5): FAIL rate: completions stopped at 2272 of 6560 records, the last at 1480.488 us, 106.486 us after the last frame ends and 24.341 us before this report
rate_one_qp_late (ecp5): FAIL rate: completions fell behind at 574.297 us, 1397 records against 1398 frames that ended 90 us before; at most 1909 behind, at 1011.401 us
rate_one_qp_late (ecp5): FAIL rate: completions stopped at 2093 of 4000 records, the last at 1033.563 us, 112.182 us after the last frame ends and 15.162 us before this report
```

Both failing cases stop for good. The watch's samples show the same record
count until the testbench ends, 15 ms after the last frame in
rate_pages_in_step and 12 ms in rate_one_qp_late, with every cell free and all
384 pool entries held. In rate_one_qp_late tracker bank 0 also counts 1,264
packets out of window. The control passes, so the layout of the pages, not the
traffic, makes rate_pages_in_step fail. rate_full_frames still passes with the
new check.

rate_pages_in_step was also run on seed 1 in the behavioural build of 75d664a,
with the rate watch as it was before this change: 3,864 wait losses, 105
frames dropped for no cell and 188 by bridge overflow, and cq_count 2,555 of
6,560 at the end. Both seeds that were run fail.

The causes were not traced here. The six checks rates-in-step-*,
rates-one-qp-late-* and rates-spread-* were added to tests/checks.txt, and the
four that fail are listed in tests/known_misses.txt.

## On the mend branches

The cases were run again on scratch merges of this branch with the two mend
branches, with the translation-cache mend alone (xcache-sets at 335fdcc, the
set rate and the double-error mend), with the message-unit mend alone
(msgunit-rate at cd10c13) and with both. Scratch commits 3990669, f259dc2 and
29b6a18 hold the merges.

| Case | Build | Translation cache mend | Message unit mend | Both |
|---|---|---|---|---|
| rate_pages_in_step, seed 205 | behav | pass, 49.54 µs | pass, 50.17 µs | pass, 50.70 µs |
| rate_pages_in_step, seed 205 | ecp5 | not run | not run | pass, 50.70 µs |
| rate_pages_in_step, seed 1 | behav | pass, 50.15 µs | pass, 49.45 µs | not run |
| rate_one_qp_late | behav | fail, records stop at 2,128 of 4,000 | pass, 52.87 µs | pass, 52.85 µs |
| rate_one_qp_late | ecp5 | not run | not run | pass, 52.85 µs |

The time in each passing cell is the longest lag of a record behind its frame.
With both mends rate_pages_in_step places all 6,560 packets with at most 295
cells in use, and rate_one_qp_late all 4,000 with at most 309 cells and 336
pool entries. With the translation-cache mend alone rate_one_qp_late has 1,101
wait losses, 41 frames dropped for no cell and 70 by bridge overflow, and its
records stop for good at 2,128.

## Not run

* The three older minimum-frame cases with the new check, in either build.
  They failed before, and the check adds lines to their logs only.
* Seeds other than 205 and 1 of rate_pages_in_step, and other seeds of the
  other two cases.
* The record count is taken where the core hands a record to the host-write
  channel, not when SDRAM has written it.
