# Rate runs of two held-QP cases on 45c3b0d, before a mend

rate_two_lost_frames and rate_held_reclaim (design review N1 and N2) were run
on the RTL of 45c3b0d with the cases and testbench of bb67fe7, which check the
held QPs only for what holds whatever the pool and the note window hold
(Rates, Full-length runs). Both fail, as expected, in both builds.
`tests/tb/run_rates.sh behav|ecp5 CASE` ran each case on its default seed,
and the behavioural build ran both on seed 217 as well.

```
FAIL  rate_two_lost_frames: 2991 passed, 72 failed (118 s)          behav, seed 215
FAIL  rate_two_lost_frames: 2991 passed, 72 failed (224 s)          ecp5, seed 215
FAIL  rate_two_lost_frames: 2946 passed, 99 failed (126 s)          behav, seed 217
FAIL  rate_held_reclaim: 1848 passed, 58 failed (76 s)               behav, seed 216
FAIL  rate_held_reclaim: 1848 passed, 58 failed (135 s)              ecp5, seed 216
FAIL  rate_held_reclaim: 1816 passed, 52 failed (88 s)               behav, seed 217
```

In rate_two_lost_frames the cells run out and every port drops frames, so
messages of QP 33 are lost, become wait losses or never complete, as design
review N1 describes for the QP that does not hold the note window. The cells
are all free again 196.7 µs after the last frame (184.4 µs on seed 217).

```
FAIL 723.200 us: drop_no_cell[0] at 00000450 reads 0000005e (94) with status 00, expected 00000000 (0) under mask ffffffff with status 00
rate: cells in use: peak 576 of 576, mean 326.3 in the first half of the window and 565.3 in the second
FAIL qp 33: every one of its 250 messages placed in full (237 records, 176 placed in full)
FAIL rate: completions stopped at 1906 of 2000 records, the last at 1131.713 us, 532.397 us after the last frame ends, and none came in the 2000 us allowed after the traffic
```

In rate_held_reclaim no frame is dropped, but the pool is full, pool_reclaims
reads 94, and 55 of QP 41's 250 messages become wait losses, as design review
N2 describes for a QP held by a hole that reclaims the entries of a QP that
lost nothing. QP 3's own records come about 1.5 a microsecond after its
hole timeout, the last 431 µs after the last frame. They are left out of the
pacing check and come within the 2 ms limit.

```
FAIL qp 41 completion 136: 00000100000000000000000120290088, expected 00000000000000000000000101290088
FAIL qp 41: every one of its 250 messages placed in full (250 records, 195 placed in full)
FAIL placed 650 and wait_losses 663, expected 705 and 608: 250 and 0 predicted, 455 records placed and 608 wait losses of the qps left open
figures: free_cells 576 placed 650 length_errors 0 faults 0 wait_losses 663 data_errors 0 completions 1314 desc_requests 393 xlat_requests 707 pool_reclaims 94 replays 0 outstanding 0 cq_waits 0
```

| Case, seed, build | Frames dropped, ports 0 to 3 | Steady QP: records, placed in full, wait losses | Held QPs: records, placed, wait losses | Peak cells | Peak pool | pool_reclaims |
|---|---|---|---|---|---|---|
| rate_two_lost_frames, 215, behav and ecp5 | 94, 88, 87, 92 | QP 33: 237 of 250, 176, 29 | QP 3: 836 of 875, 249, 470; QP 90: 833 of 875, 239, 474 | 576 of 576 | 448 of 448 | 70 |
| rate_two_lost_frames, 217, behav | 81, 82, 76, 79 | QP 33: 250 of 250, 157, 58 | QP 3: 873 of 875, 255, 478; QP 90: 875 of 875, 239, 493 | 576 of 576 | 448 of 448 | 278 |
| rate_held_reclaim, 216, behav and ecp5 | 0, 0, 0, 0 | QP 41: 250 of 250, 195, 55 | QP 3: 1,064 of 1,064, 455, 608 | 360 of 576 | 448 of 448 | 94 |
| rate_held_reclaim, 217, behav | 0, 0, 0, 0 | QP 41: 250 of 250, 201, 49 | QP 3: 1,064 of 1,064, 455, 608 | 356 of 576 | 448 of 448 | 94 |

The held QPs' records of rate_two_lost_frames also fail, because the dropped
frames leave messages of QPs 3 and 90 lost (status 0x40), which their checks
do not allow. Each of QPs 3 and 90 has 1,064 messages, but the 875 slots of
each end first, so each sends only messages 0 to 874 and never reaches its
lost PSN + 1,024.

On seed 217 rate_two_lost_frames also fails the response check: a
translation came 2.64 µs after its programmed delay and the answers taken
since, against the 2 µs that the rates document allows, with 239 translation
requests in flight. This is a separate failure, of the emulator's response
time under this load or of its measurement, and it was not traced.

The new checks were also seen to fail on doctored inputs, run on the
behavioural image of rate_held_reclaim: a block of QP 3 and a record of QP 3
corrupted in both of their allowed forms, the predicted base of placed off by
one, and `+rate_open_qps=3,300` each failed on their own line, and with the
right base the placed and wait_losses check passed. With the same image
message_lengths passed 162 of 162 and rate_lost_frame 1438 of 1438, with its
figures of runs/rates-8.md.

Not run: the other rate cases with this testbench, and these cases with more
than one packet a message, so the seven-packet limit of a message's note
(design review N3) is not exercised.
