# Two note windows, the held-QP reclaim rule and the lane turns

Two QPs that lost a frame each at line rate (rate_two_lost_frames) held every
payload cell until their hole timeouts, because only one QP at a time could
own the note window and the other QP's expired packets parked with their
cells. Every port then dropped frames, and 74 of the steady QP's 250 messages
were not placed on seed 215 (runs/rates-9-before.md). A QP held by a hole also
took the fetched descriptors of a busy QP through the pool reclaim
(rate_held_reclaim, 55 of QP 41's messages wait losses).

## Changes

- The note memory is 2,048 words of 44 bits: two windows of 1,024 notes, each
  owned by one QP, with an 11-bit count, so every expired packet of a message
  without a record place is noted (design review N1 in part, N3). An
  operation reads the window of its QP at issue, or the one it would take,
  and execute keeps the raw word only when it read the window it uses. The
  sweep that clears a window yields to the note writes of execute.
- The five block RAMs come from the receive frame buffers, halved to 512
  words (runs/receive-frame-buffer.md). The image uses 207 of 208.
- A QP whose next message has not received its first PSN while a later
  message has reclaims nothing (design review N2).
- The message unit passes over a bank whose head packet an exclusive
  operation of its own QP holds back, while another bank's packet can go.

Two forms were tried and taken out again:

| Form | Result | Why it went |
|---|---|---|
| activity flags: a block of a QP with a lane packet in the current or last 8 µs period is not reclaimed | message-unit suite passes; not run at full length | design review R1 and R2: a QP sending a packet every 7 µs keeps all 56 blocks, and a QP idle for 16 µs still loses its blocks to a held QP |
| an exclusive operation issued while a lane packet of its QP heads a bank makes the QP's next one wait for that packet | rate_two_lost_same_bank: 4 of QP 35's messages wait losses, records fall behind | without it every message of QP 35 is placed in the same case |

The lane turns came from a trace of rate_two_lost_frames on e250a8f (a
simulation-only print, not committed): after the hole timeouts the message
unit issued nothing in 757 of 1,750 cycles while packets waited, because the
round robin had picked the bank of a QP whose note-taking replays were in the
pipeline, and a packet of QP 33 was taken 23 µs after its frame.

## Results

| Run | 45c3b0d | f441881 |
|---|---|---|
| rate_two_lost_frames, behavioural, seed 215 | 2991 passed, 72 failed | 3062 passed, 1 failed |
| rate_held_reclaim, behavioural, seed 216 | 1848 passed, 58 failed | 1906 passed, 0 failed |
| drop_no_cell, ports 0 to 3, rate_two_lost_frames | 94, 88, 87, 92 | 0, 0, 0, 0 |
| QP 33 messages placed in full | 176 of 250 | 250 of 250 |
| peak cells, rate_two_lost_frames | 576 of 576 | 393 of 576 |

The one check that rate_two_lost_frames still fails is free_cells 120 µs
after the last frame: 431 of 576 on 74d81f8. Every cell is free 145 µs after
the last frame. A print of the discards on 74d81f8 showed 375 expired packets
of QPs 3 and 90 discarded 86 to 96 µs or more after their frames, against
60 + 12 µs; they are replays that wait behind the completion burst after the
hole timeouts.

Message-unit suite, `tests/unit/msgunit/run.sh`: 32 cases, seeds 1 to 8 in
both builds, and the planted reference error caught, on 74d81f8 (whose RTL
is that of f441881). The revised cases window_owned, note_count and
enable_drops_notes fail on 45c3b0d (3, 2 and 2 errors on seed 1).

A trace of the wait lists on 7c588b0 (a simulation-only count, not
committed) over the 140 µs after the hole timeouts of rate_two_lost_frames
found ageing held back in 60% of the cycles in which a list was due for it,
by the turn rule: with no walk running, ageing waits while a wake is queued,
and the wake's walk waits for the replays to drain. Letting ageing take that
turn (one line, on branch age, not merged) stopped the records for good:

| Run | Result with the change |
|---|---|
| rate_two_lost_frames, behavioural | records stop at 1,792 of 2,000 |
| rate_two_lost_same_bank, behavioural | records stop at 1,558 of 2,000 |
| rate_lost_frame, behavioural | records stop at 1,194 of 1,314 |
| message-unit suite | 9 passed, 7 failed on seed 1, among them orphan_qps and no_descriptors |

The late discards therefore stay a known issue; why the changed turn stops
the records was not traced.

Not run on this RTL: the message unit out of context, place and route, the
netlist smoke case, the four-state run and line coverage. No case has three
QPs losing frames at once (design review W1) or places a note 1,024 msns or
4,096 PSNs past next.
