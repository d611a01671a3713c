# Design review R10 at line rate

## Cause

unposted_qp_at_line_rate sends minimum frames on four ports for QPs 60 to 63,
with nothing posted on QP 63. The buffers of QPs 60 to 62 hold 64 one-packet
messages in each 4 KiB page, and their pages share va[19:12], so every
translation lookup and every prefetch of the three QPs goes to one cache set.
An operation holds its set from issue to write-back, so a set takes one
operation every 6 cycles. The three QPs asked for a lookup and a prefetch every
11.2 cycles, more than the set could take. Prefetches queued, the prefetch
request queue of the message unit filled, and the unit stopped taking packets
from the tracker banks, the packets of QP 63 included. A packet's wait is
counted from the cycle in which the message unit takes it, so each packet of
QP 63 was discarded 70 µs after a start that lay up to 81 µs after the end of
its frame.

Probes in a scratch copy of the base (a 1,000-cycle window at 280 µs) gave:

```
XC 280 us cyc 999 pfv 905 pft 81 jv 374 jt 82 | pf blocked: set 658 room 0 sweep 743 rsp 0 job 81
MU 280 us cyc 999 acc_wait 931 acc_taken 111 | blocked xq 762 xj 0 fr 0 we 0 other 58
```

That is 163 operations on the one set, the set busy in 658 of the 905 cycles
in which a prefetch waited, and the accepted-packet source held back by the
prefetch request queue in 762 cycles.

With that mended the message unit itself was short of pipeline slots. Every
completion asked for a descriptor walk, two slots with the empty cycle behind a
fetch, and every descriptor fill asked for a completion try, although at line
rate the walk had already reached the producer and the filled message was
ahead of the head. Together that was about two slots of the 8.4 cycles that a
message brings.

## Mend

The translation cache keeps the last four pages that a prefetch found or
allocated and drops a prefetch of one of them in the cycle after it arrives.
Such a prefetch would only have found its page (specification, translation
cache, and the reference model's rule that a request in flight serves every
later need of its page). An eviction of the page, or a set read with a double
error, takes it off the list, so a prefetch after an eviction is made again.
The set then sees only the lookups, one every 8.4 cycles against one every 6
(rates, descriptors and translations in flight).

In the message unit a completion asks for the walk only while the fetch
pointer differs from the producer, and a fill asks for a try only when it fills
the head. A message that becomes the head later is still tried by the retire
of the message before it.

## Results

The case in the behavioural build on the base, and in both builds with the
mend:

```
FAIL 518.200 us: free_cells at 00000024 reads 000001ee (494) ..., expected 00000240 (576)
FAIL 518.750 us: wait_losses at 0000090c reads 000000be (190) ..., expected 00000104 (260)
FAIL counter cq_count at 0000001c: 1031 (status 00), expected 1040
PASS  unposted_qp_at_line_rate: 1001 passed, 0 failed (27 s)      behavioural
PASS  unposted_qp_at_line_rate: 1001 passed, 0 failed (56 s)      ECP5
```

The probe figures come from scratch copies with prints from the end of each
frame at its MAC to the message unit's acceptance and to its wait loss.

| Figure | 3783563 | cache mend | both mends |
|---|---|---|---|
| case result | 998 passed, 3 failed | 1001 passed | 1001 passed |
| free_cells, wait_losses at 518 µs | 494, 190 | 576, 260 | 576, 260 |
| longest frame end to acceptance | 81.2 µs | 33.5 µs | 16.9 µs |
| longest frame end to wait loss | 151.2 µs | 103.2 µs | 86.9 µs |
| wait losses later than 82 µs, of 260 | 203 | 122 | 41 |

The 41 late wait losses lie between 82 and 86.9 µs after their frames. The
case changes page every 43 µs per QP while translations take 40 µs, so about
60 packets of each QP wait for each new page and are placed in one burst. The
host-write channel then waits on the SDRAM side in up to 404 of 1,000 cycles,
the placement engines fill, the cache's command queue stays full for up to 577
cycles, and the job queue of the message unit holds back every accepted packet,
those of QP 63 too:

```
HM 460 us pb0 stalled 631 hw stalled 404 hw beats 371 hm_oc stalled 3 mu_oc stalled 111 cr stalled 619
XC 400 us ... | job blocked set 119 room 594 | cmd>=12 577
```

The case checks its registers 85 µs after the last frame, so it passes with
these stays. Two other trials did not help. Raising the accepted packets above
the outcomes and the wait-list replays took the longest acceptance to 12 µs but
delayed the replays, and the longest wait loss rose to 104 µs. Moving only the
scheduler below them gave 84.2 µs. Letting a prefetch issue without command
queue room made the case fail (wait_losses 258, free_cells 574).

The translation cache out of context (`flow/ooc.sh rrs_xcache ... 66.7`,
seed 1):

| Build | Logic cells | FF | EBR | Routed Fmax |
|---|---|---|---|---|
| 3783563 | 4,459 | 2,478 | 11 | 91.27 MHz |
| with the mend | 4,571 | 2,580 | 11 | 90.18 MHz |

The message unit synthesized alone (`synth_ecp5 -nowidelut -nodsp`, not
placed) takes 12,305 LUT4 with the mend against 12,365 on the base, with 3,720
flip-flops, 572 carry cells and 29 EBRs in both.

Checks run on the mended branch:

| Check | Result |
|---|---|
| `tests/tb/run.sh behav all -j 4` | 40 passed, 0 failed |
| `tests/unit/xcache/run.sh` | 16 passed, 0 failed, both new planted faults caught |
| `tests/unit/msgunit/run.sh` | 18 passed, 0 failed in each build, planted reference error caught |
| `tests/unit/hazards/run.sh quick` | 2 passed, 0 failed |
| `tests/unit/core/run.sh all` | 20 passed, 0 failed |
| `tools/lint.sh`, `tools/check_docs.sh` | clean |

The xcache unit testbench has a case with three shared pages in one set and a
lookup and a prefetch every 8 cycles. It fails on the base with the prefetches
taken over 2,360 cycles against 1,528 allowed.

## Not checked

The bound of 82 µs from the end of a frame to its wait loss is not met for 41
packets, and no check reports it, because the case reads its registers once.
The wait starts at acceptance rather than at the end of the frame, which the
specification's further rules require. A frame-end stamp carried with each
packet from its lane would remove the dependence on acceptance time. The
message unit was not placed or routed with its change, and the ECP5 build
ran only this case. The long cases, the four-state run and the planted-fault
table were not run.
