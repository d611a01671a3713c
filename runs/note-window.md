# Message unit: note window for wait losses without a record place

## Cause

In rate_lost_frame QP 10 loses its 41st message and sends 1,024 PSNs past it,
while the host keeps its producer 390 ahead of the records it has read. The
descriptors of msns 431 and later are not posted when their packets arrive,
the pool is full of QP 10's placed messages, and every such packet expires
without a record place. Eight of them took the eight notes, and the rest
parked again with their cells. From about 164 µs every cell was held until the
hole timeout, and QP 11's frames on port 3 were dropped for want of a cell
(runs/rates-7.md: 1343 passed, 95 failed, 576 of 576 cells).

## Mend

The eight notes in flip-flops give way to a note window of 1,024 words of 36
bits in two block RAMs: a count of discarded packets (1 to 7), the low 12 bits
of the message's first PSN and the message length, one word per msn (msn mod
1,024). One QP at a time owns the window. Every operation reads the word of
the msn it names at issue, with the three most recent writes forwarded as for
the other memories. A packet that starts its message's record takes the note
in, and a try of a noted head starts the record from the note and completes
the head in the same operation. A fill of a message whose packets all have
outcomes, or that has a note, makes no translation prefetch, because nothing
waits for it. A block RAM for the window came from the hole lists, whose free
runs are now linked through their link memory instead of a queue.

Three intermediate steps were run in the behavioural build with
`tests/tb/run_rates.sh behav rate_lost_frame`:

| Step | Result | Peak cells | Longest descriptor answer | Last record after traffic |
|---|---|---|---|---|
| c1b2299 (eight notes, runs/rates-7.md) | 1343 passed, 95 failed | 576 of 576 | | |
| window, note operation after the try | 1435 passed, 3 failed | 340 of 576 | 9.02 µs for 5.00 | 170.68 µs |
| no prefetch for resolved messages | 1436 passed, 2 failed | 340 of 576 | 9.02 µs, within the check | 92.98 µs |
| the try completes a noted head | 1438 passed, 0 failed | 340 of 576 | 9.02 µs, within the check | 55.83 µs |

The second step failed the response check, because the fills of QP 10's late
descriptors asked for about 300 translations that no packet needed, and the
host emulator answered descriptors up to 2.12 µs past their allowance. With
those prefetches left out it answered in time, but QP 10's next_msn read 967
against 1,064 at the case's check, 80 µs after the last frame, because each
noted head took a try to start its record and another to complete it. Taking
the note in within the completing try made the backlog drain at one try a
message.

```
rate_lost_frame (behav): 1438 passed, 0 failed
rate: cells in use: peak 340 of 576, mean 301.0 in the first half of the window and 73.9 in the second
rate: completions: 1314 of 1314 records, at most 272.59 us after the end of the frame of the same number
```

## Unit cases

Five message-unit cases were written from the documents by a verification
engineer who did not write the RTL: many_notes (640 one-packet messages of one
QP, each freed between its wait limit and 12 µs after it, records in order),
window_owned, note_count, note_taken_in and enable_drops_notes. The suite, now
31 cases, passes on seeds 1 to 8 in both builds and catches its planted
reference error:

```
behav seed 1..8: 31 passed, 0 failed
ecp5  seed 1..8: 31 passed, 0 failed
planted reference error caught: 29 passed, 2 failed
```

On the RTL of c1b2299 many_notes fails on every seed in both builds ("no cell
free for 72 us before msn 592, 576 packets open"), and the other four new
cases fail there when run alone (behavioural build, seed 1).

## Review

A reviewer who saw only the requirements and the documents found five faults
(design review, rows N1 to N5). The owner's expired packets now take notes
ahead of pool entries (N2), and the suite and rate_lost_frame were run again
with that change. Several QPs that lose frames at line rate at once (N1), the
reclaim of a lagging QP's pool entries (N2), a message with more than seven
expired packets beyond its QP's record reach (N3) and the window's missing
check bits (N4) are in the README's known-issues list.

## Integrated tree

On 153094b, with the hole lists' free runs linked through their link memory,
`make synth` and `make pack`:

```
Info: 	              DP16KD:     208/    208   100%
Info: 	          TRELLIS_FF:   46068/  83640    55%
Info: 	        TRELLIS_COMB:   82659/  83640    98%
every resource fits the device
```

| Figure | d8a0244 (runs/ci-9.md) | notes alone | 153094b |
|---|---|---|---|
| DP16KD | 207 | 209, does not fit | 208 |
| TRELLIS_COMB | 82,494 | 82,644 | 82,659 |
| TRELLIS_FF | 46,466 | 46,107 | 46,068 |

The hole-list change alone, in the form that was merged, packed into 206
block RAMs and 82,401 logic cells on its own branch. Logically equivalent
forms of it packed into 82,615 to 82,998, so whole-image counts move by a few
hundred cells with the mapping, and the difference from the merged tree was
not traced. `tests/unit/core/run.sh all` on 153094b: 20 passed, 0 failed.

## Not run

No case places a note 1,024 msns or 4,096 PSNs past next, and the clearing of
the window after a reset is not timed by any case. The message unit was not
timed out of context after the change.
