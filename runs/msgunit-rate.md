# Message unit at minimum frames and line rate

## Cause

At minimum frames the message unit spent its issue cycles on work that did not
move packets, and its wait lists spent theirs on walks that handed back packets
whose descriptors had not arrived. Every descriptor response woke its QP, and
the walk handed back every parked packet of the QP, so with descriptors 25 µs
behind their packets a walk of about 40 packets followed every group of eight.
The issue stage also took a try for each base move while the head only waited
for its outcome, and held packets back while the prefetch queue was full. With
one QP the backlog grew until frames were dropped at the receive bridges (66 on
port 0), which the model does not predict, and msn 1,983 got a message-lost
record (status 0x40) where the model has its packet placed. Whether that frame
was among the dropped ones was not traced.

A packet without a record that passed its wait limit and found no pool entry
left without a record, so its message later read message lost.

## Fix

* A wake carries the group after its fill. Its walk hands back packets up to
  the first one at or past that limit and puts the rest back in one piece
  (the link word holds the next packet's low seven group bits). A wake of the
  QP being walked raises the limit and queues the QP again when the walk ends,
  walk steps take two cycles, and age visits take every fourth turn.
* A base move asks for no try while the QP's head waits for its outcome. A
  base move taken meanwhile asks for its try if the mark is cleared other than
  by a completion (30ea127; before it, pool_reclaim stopped on seed 6 at
  msn 1,969 with the head balanced and no try left).
* A fill prefetches the page of every descriptor below u, so a packet that
  waited for its descriptor has its translation asked for at the fill. The
  prefetch queue holds eight, and a prefetch request that finds it full is
  dropped instead of holding packets.
* A fetch at the end of a group goes on only while posted msns remain.
* An expired packet that finds no entry writes a note (eight entries) and
  leaves. The note is written into the message's record once the message has
  a slot or entry, and holds the head and the lost search meanwhile. The lost
  search now passes packets parked without a record up to the QP's floor.

## Results

Behavioural build, `tests/tb/run_rates.sh behav CASE`. Before is 75d664a
(main), after is fd7c89b (the RTL of the branch head, whose later commits
change comments only).

| Figure | posted, before | posted, after | one_qp, before | one_qp, after | minimum, before | minimum, after |
|---|---|---|---|---|---|---|
| result | 7750 passed, 2289 failed | 10041 passed, 0 failed | 5628 passed, 4404 failed | 10034 passed, 0 failed | 3618 passed, 6427 failed | 7411 passed, 2636 failed |
| placed of 6,548 | 4,310 | 6,548 | 2,222 | 6,548 | 249 | 3,984 |
| completion records | 5,104 | 6,548 | 2,360 | 6,548 | 1,146 | 5,324 |
| wait losses | 2,071 | 0 | 520 | 0 | 6,133 | 1,482 |
| issue / held cycles per packet taken | 6.50 / 0.91 | 5.90 / 0.33 | 8.37 / 0.90 | 7.05 / 0.27 | 4.28 / 0.83 | 7.03 / 1.26 |
| longest record lag behind its frame | | 49.3 µs | | 59.3 µs | | 298.8 µs |
| peak pool entries of 384 | 384 | 384 | 384 | 376 | 384 | 384 |

    rate: message unit per packet taken: 5.90 issue cycles and 0.33 held, of 8.40 cycles, packet 1.00,
    outcome 1.00, try 1.16, prefetch 1.00, fetch 0.40, request 0.23, fill 0.99, register 0.12, replays 0.00

The issue figures include the prefetch operations (0.7 to 1.0 a packet),
which take the lowest priority and never hold a packet, so the work that
packets wait for is 4.9 cycles a packet posted and 6.2 with one QP, where every
packet is also handed back once.

rate_one_qp_late passes on fd7c89b (7355 passed, 0 failed, every record at
most 52.13 µs behind its frame; main stops at 2,093 of 4,000), and so does
rate_pages_in_step without the translation-cache mend (9188 passed, 0 failed;
main places 2,186 of 6,560). In the ECP5 build the posted case,
rate_one_qp_late and rate_pages_in_step pass on 30ea127 with the figures of
the behavioural build.

rate_one_qp holds little margin. It passed on 46bcc4d (pool at most 368 of
384), failed on 30ea127, and passes on fd7c89b (376 of 384). On 30ea127, whose
outcome of the head cleared the quiet mark in an event of its own, the pool
filled at 1,226 µs after descriptor responses of up to 32.6 µs:

    rate: completions: 6548 of 6548 records, at most 145.88 us after the end of the frame of the
    same number (record 5994), at most 333 records behind, bound 90 us
    rate: request to response: descriptors mean 26.04 us, longest 32.60 us; translations mean
    26.79 us, longest 33.60 us

and 229 packets passed their limit. The rates document derives 344 of 384
entries for one QP, and a response 6 µs late costs about 36 more, so the case
has no margin against the spread of the emulator's responses.

## Out of context

`flow/ooc.sh rrs_msgunit build/ooc/msgunit2 66.7 ...` on 30ea127, seed 1 only,
against the same command on 75d664a. fd7c89b removes one event signal from
30ea127 and was not timed.

| Build | Logic cells | FF | LUT RAM cells | EBR | Routed |
|---|---|---|---|---|---|
| 75d664a | 16,622 | 4,222 | 435 | 29 | 36.97 MHz |
| 30ea127 | 18,466 | 4,824 | 469 | 29 | 34.14 MHz |

The worst path is of the same kind as before, from the head of the replay
queue through the hazard checks, the grant among twelve sources and the block
lookup to the pool RAM's read enable, 29.29 ns with 23.78 ns of routing. The
unit is 2.83 MHz slower (7.7%) and 1,844 logic cells larger (11%). The eight
notes take 480 flops. A table of sixteen notes that each kept the PSN and
index took 20,233 logic cells on 1e82cef.

## What still fails

rate_minimum_frames (four QPs, descriptors requested at the first frame of
each 5 µs of messages, 25 µs delays) falls behind after 700 to 900 µs. Probes
in a scratch copy of the testbench (not committed) showed the pool at 352 to
384 entries of 384 from 400 µs on, each QP's fetch pointer 78 to 104 msns past
its head, and fills that came late because the fetch waited for room. The
rates document derives 368 entries for four QPs, a margin of 16. After the
collapse the last messages of each QP have no packet and stay open, as the
specification's rule for lost messages leaves them, so completions stop at
5,324 records (4,949 on 30ea127). The same run with DESC_POOL at 512 (the pool RAM already takes
four block RAMs of 512 rows) and seven group bits in the block compare wrote
all 6,548 records but still had 399 wait losses, all from translations that
came late because the fill found the prefetch queue full and the walk handed
the packet back 9 µs after its fill. That variant is not committed, since it
changes the pool size of the specification.

The message-unit case doorbell_at_frame (four QPs, doorbell at the first frame
of each group) passes with 20 µs descriptors and fails on seed 5 of 8 with
25 µs, for the same reason.

## Unit cases

| Case | Before | After |
|---|---|---|
| doorbell_at_frame | 4,398 wait losses of 4,800 on 75d664a | passes |
| unposted_pool_full | records 16 to 87 of the unposted QP read 0x40 on a532006 | every record 0x20 with one discarded packet |
| overload_drain | expected no record for packets without an entry | every message has its record |
| pool_reclaim, seed 6 | stops at msn 1,969 on the tree of 30ea127 without the remembered base move | passes |

`tests/unit/msgunit/run.sh` on fd7c89b: 21 passed on seeds 1 to 8 in both
builds, seeds 9 to 30 pass in the behavioural build, and the planted reference
error is caught. lockstep.py compares with an earlier revision cycle for cycle
and differs by design now, so it was not run.

## Top level

`tests/tb/run.sh behav all` on 44e2348 gives 50 passed and 4 failed. The four
(mdio_write_read, mdio_command_while_busy, core_reset_system_registers and
tx_usb_reset_system_registers) report an MDC period of 440 ns inside a frame,
which the PHY model of the testbench, still at a 400 ns period, does not
accept since MDC moved to clk_core / 22. They do not involve the message unit.
The design-review R10 cases at line rate pass.

## Not run or not checked

* The ECP5 build of rate_minimum_frames. rate_one_qp passes in the ECP5 build
  on fd7c89b (10034 passed, 0 failed).
* Design review case R10 with descriptors posted 100 µs ahead and translations
  40 µs after their requests was not run at the top level. The unit case
  unposted_pool_full (all messages posted at the start, 40 µs outcomes) shows
  no wait loss on the posted QPs.
* In unposted_pool_full all notes are taken for a while on seeds 1 to 4 (a
  probe with sixteen notes in a scratch copy of the testbench), so packets
  there also park again for want of a note and still end with their records.
  No rate case was probed for notes.
* The notes, the walk limit and the quiet mark have had no design review.
