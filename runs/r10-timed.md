# Design review R10 with timed reads

## Case

unposted_qp_at_line_rate_timed sends the traffic of unposted_qp_at_line_rate
(minimum frames on four ports for QPs 60 to 63 in turn, wait limit 70 µs,
nothing posted on QP 63, 260 packets a QP) and keeps its reads at the end. It
adds 129 pairs of lower-bound reads, one pair every 2 µs from 2 µs after the
first frame end to 85 µs after the last, each with `"at_least": true`:

| Register | Bound at read time t |
|---|---|
| wait_losses | packets of QP 63 whose frame ended at t − 82 µs or earlier |
| free_cells | 576 − 46 − frames that ended after t − 85 µs and up to t + 4 µs |

The first bound is the rule of the specification (further rules, and packet
outcomes) that a packet's wait starts at the end of its frame and that a timed
event happens at most 12 µs after its deadline. The second is the cell budget
of rates (buffer and waits), 85 µs of arrivals and 46 cells in lanes and
pipeline. It counts frames up to 4 µs past the read, because a read can leave
late behind producer writes on the bridge. It is at or near zero while traffic
runs and rises to 520 in the tail, so it checks only the draining of the
buffer.

## Result on 80af097, behavioural build

```
RRS_OUT=build/tb tests/tb/run.sh behav unposted_qp_at_line_rate_timed -j 2
FAIL  unposted_qp_at_line_rate_timed: 1243 passed, 16 failed (31 s)
FAIL 438.727 us: wait_losses at 0000090c reads 0000008f (143) with status 00, expected at least 00000092 (146) under mask ffffffff with status 00
FAIL 476.730 us: wait_losses at 0000090c reads 000000bf (191) with status 00, expected at least 000000ca (202) under mask ffffffff with status 00
FAIL 484.730 us: wait_losses at 0000090c reads 000000d5 (213) with status 00, expected at least 000000d6 (214) under mask ffffffff with status 00
```

Every failure is a wait_losses read. The reads of free_cells and the final
reads (free_cells 576, wait_losses 260, no drop_no_cell or drop_overflow)
pass. Simulation time is 238.151 µs ahead of scenario time.

| Read (scenario µs) | Bound | wait_losses | Short by |
|---|---|---|---|
| 200.6 | 146 | 143 | 3 |
| 202.6 | 149 | 144 | 5 |
| 204.6 | 152 | 147 | 5 |
| 206.6 | 155 | 152 | 3 |
| 208.6 | 157 | 156 | 1 |
| 226.6 | 184 | 183 | 1 |
| 228.6 | 187 | 183 | 4 |
| 230.6 | 190 | 184 | 6 |
| 232.6 | 193 | 185 | 8 |
| 234.6 | 196 | 186 | 10 |
| 236.6 | 199 | 189 | 10 |
| 238.6 | 202 | 191 | 11 |
| 240.6 | 205 | 196 | 9 |
| 242.6 | 208 | 202 | 6 |
| 244.6 | 211 | 207 | 4 |
| 246.6 | 214 | 213 | 1 |

The cause is the one in the line-rate record (runs/r10-line-rate.md). The
message unit starts a packet's wait when it accepts the packet, and at line
rate its job queue holds accepted packets back behind placement bursts, so the
wait of QP 63 starts up to 17 µs after the frame. QP 63 sends one frame every
0.672 µs on port 3, so a shortfall of 11 means that the oldest packet not yet
counted ended about 89 µs before the read. That is later than the 86.9 µs of
the probes. The counter steps when the message unit takes the outcome from the
translation cache, which can trail the discard, and that path was not traced
here.

## Lower-bound reads

Scenarios gained `"at_least": true` in register_reads (reference model,
scenario keys). scenario2tb writes such an entry as a `reg_read_min` line, and
the testbench checks that the bits under the mask read the value or more. The
core unit testbench refuses such an entry, because it checks equality only.

A copy of start_msn_sets_producer with five more reads of producer[9], which
reads 0xbeef, showed the check failing on a wrong bound:

| Bound | Mask | Result |
|---|---|---|
| 0xbeee | 0xffffffff | pass |
| 0xbeef | 0xffffffff | pass |
| 0xbef0 | 0xffffffff | fail |
| 0xbe00 | 0xff00 | pass |
| 0xbf00 | 0xff00 | fail |

```
FAIL 233.277 us: producer[9] at 00004258 reads 0000beef (48879) with status 00, expected at least 0000bef0 (48880) under mask ffffffff with status 00
FAIL 235.277 us: producer[9] at 00004258 reads 0000beef (48879) with status 00, expected at least 0000bf00 (48896) under mask 0000ff00 with status 00
71 passed, 2 failed
```

## Other cases

`RRS_OUT=build/tb tests/tb/run.sh behav short regress -j 6` on 80af097 with
the new case and the lower-bound reads gave `33 passed, 1 failed`. The one
failure is the new case, with the same 16 lines. Every other case passes,
unposted_qp_at_line_rate with the 1,001 checks of its earlier run. Main itself
was not run for a per-case comparison of check counts.

```
PASS  unposted_qp_at_line_rate: 1001 passed, 0 failed (27 s)
PASS  checker_flip: the flipped byte at 0x400400 is reported (159 passed, 1 failed, 11 s)
```

The generator writes unposted_qp_at_line_rate.json byte for byte as before.

## Not checked

The ECP5 build was not run with the new case. No mend was tried here, so the
case has not been seen to pass. The free_cells bound is loose while traffic
runs. The placement of QPs 60 to 62 is not bounded in time by the case, apart
from the final reads.
