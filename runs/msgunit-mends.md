# Message unit: wait losses, row list, descriptor walks and start_msn

## Causes and mends

The wake and age lists are rings of 256 rows above the cells in the link and
stamp memories. The refill read address `LIST_BASE + 10'(list_read_index + 8'd1)`
was summed at the width of the cast, so after index 255 it read a row past the
list and the QP pushed at index 0 was lost once in every 256 pushes. The next
read index is now an 8-bit signal of its own. No other ring index in rtl/ is
summed inside a wider cast.

A packet whose message had no slot on chip (an orphan) was parked again when it
expired, because the packet step discarded an expired packet only when a record
counted it. An orphan that ageing or a walk finds past its limit now takes a
pool entry that holds its record alone and is discarded into it, so its message
counts it as received and discarded with wait loss. The same fix brought out
three faults of the wait lists. Packets that parked again after a walk went
behind the packets that arrived during the walk, and ageing looks only at the
head of a list. The floor after a floor walk was next + 8, so a QP with nothing
posted walked its whole list every eight messages. Five floor requests at once
filled the floor queue and stopped the wait lists for good. Packets of a walk
that park again now keep their place, the floor is rebuilt from the packets
that park without a record after a floor request, packets of a floor walk take
record entries as expired ones do, and a blocked floor request no longer stops
the walk that would make room. Walk steps take turns with age visits.

The scheduler's row list (16 entries) refused the push of a pick that popped
its row while all sixteen rows were queued, and the row was lost. The list now
has 17 entries. The wait-event queue had no room reserved for the floor events
of tries from the follow-on queue and from hole answers; both now wait for it.

A doorbell walk dropped the plan of a partly posted group while the QP had
eight descriptors in hand, so the group was fetched only once a packet waited.
The deferral is removed. A write of start_msn now takes a second access, to
the state word, that sets producer to it.

## Results

Unit cases (`tests/unit/msgunit/run.sh`, behavioral build), and the top-level
cases of the regression set, run on this branch with those cases applied:

| Check | Before | After |
|---|---|---|
| registers: producer after start_msn 0xBEEF | 0x1234 | 0xBEEF |
| early_doorbell: requests at the doorbell, wait losses | 2 of 3, 5 | 3 of 3, 0 |
| age_wrap: packets left 80 us after round 0 | 4 | 0 |
| no_descriptors: packets left 80 us after the last arrival | 32 | 0 (longest stay 62.2 us, limit 60 us) |
| orphan_qps: packets left 80 us after the last arrival | 79 | 0 |
| unposted_at_line_rate: packets left 82 us after the last arrival | 7 | 0 (longest stay 71.8 us, limit 70 us) |
| nothing_posted_wait_loss: wait losses of 117, free_cells | 114, 573 | 117, 576 (421 passed, 0 failed) |
| hole_timeout_lowered | 27 failed (next_msn 0 on the QPs with qp[3:0] = 14) | 671 passed, 0 failed |
| doorbell_inside_group: desc_requests | 8 of 11 (51 failed) | 11 (780 passed, 0 failed) |
| start_msn_sets_producer: producer | 0x1234 | 0xBEEF (67 passed, 0 failed) |
| start_msn_posts_nothing | 3 failed | 72 passed, 0 failed |
| unposted_qp_at_line_rate: wait losses of 260, free_cells | 56, 360 | 192, 495 (993 passed, 3 failed) |

The before column of the unit cases is the commit before each mend, with the
new testbench. The top-level cases were run in the behavioral build, on the
base of this branch and on this branch, and in the ECP5 build on this branch
with the same results.

```
FAIL 515.650 us: free_cells at 00000024 reads 000001ef (495) with status 00, expected 00000240 (576)
FAIL 516.200 us: wait_losses at 0000090c reads 000000c0 (192) with status 00, expected 00000104 (260)
FAIL counter cq_count at 0000001c: 1030 (status 00), expected 1040
```

unposted_qp_at_line_rate still fails. Every packet of the QP without
descriptors leaves at most 73 us after the message unit takes it (limit
70 us), but the unit takes the packets late: 61 us after the end of the frame
by msn 240, 58 us on the base of this branch. The accepted-packet source waits
for room in the prefetch request queue in 63% of the cycles that it waits.
That queue drains only as fast as the translation cache takes prefetches, and
the prefetch queue towards the cache had no room in 42% of the cycles between
250 and 430 us. The wait of a packet starts at that acceptance rather than at
the end of its frame.

The message unit out of context, packed (`synth_ecp5 -nowidelut -nodsp`, then
`nextpnr-ecp5 --pack-only`) and routed (`flow/ooc.sh`, seed 1, against
66.7 MHz):

| Build | Logic cells | FF | LUT RAM | EBR | Fmax placed | Fmax routed |
|---|---|---|---|---|---|---|
| base of this branch | 16,044 | 3,648 | 447 | 29 | 27.42 MHz | 33.45 MHz |
| this branch | 16,298 | 3,688 | 448 | 29 | 25.71 MHz | 32.34 MHz |

```
ERROR: Max frequency for clock 'clk': 32.34 MHz (FAIL at 66.70 MHz)
Info: 	        TRELLIS_COMB:   16298/  83640    19%
```

The critical path of this branch starts at the read index of the replay queue
and runs through the candidate choice, the block lookup and the pool address to
the read enable of the pool RAM, the issue-stage path of earlier runs. The
routed figures of one seed move by about 2 MHz between similar builds.

On the final source the unit suite passes in both memory builds with the
planted reference error caught (18 passed, 0 failed each), and so do
`tests/unit/hazards/run.sh quick` (2 passed, 0 failed), `tests/unit/core/run.sh
all` (19 passed, 0 failed), `tools/lint.sh` and the five short top-level cases
in the behavioral build (5 passed, 0 failed).

## Not checked

Only seed 1 was routed, and hold was not checked. The long top-level cases,
the other regression cases of the top-level testbench, the planted-fault table
and the four-state run were not run.
