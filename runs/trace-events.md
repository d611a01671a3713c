# Trace event sources

## Cause

The core's trace arbiter had 34 sources, but the fields of most events were
never brought to it. The packet-outcome event took only the outcome code from
the outcome merge, because the merge carries a record number and a code and
nothing else. Translation responses, descriptor responses, pool reclaims,
parks and ECC errors had no source. Hole and idle-tail timeouts were both
raised as 0x05 from the path-ack queue with the new base alone. The lane-drop
event had no QP, the descriptor request no waiting flag and the translation
request no prefetch bit.

The core unit case trace_events (one busy QP with 16 messages, an idle tail,
a late descriptor, a late translation and one injected payload error) failed
38 of 433 checks on 0a1924d:

    FAIL trace: 26 events of codes 0x02 to 0x0E whose bits 7:0 are not a qp of the case
    FAIL trace: 26 outcome or park events whose packet differs from the commit
    FAIL trace: 0 outcome events for qp 1 psn 500 msn 0 outcome 0, expected 1

## Fix

Each unit that decides an event gives a pulse with its fields at the end of
its port list. The tracker banks give the timeouts at their first base move,
with the base before them and M or L. The message unit gives its
execute-stage events (0x07, 0x08, 0x09, descriptor parks and its own
outcomes) on one port with a code, and pulses for descriptor ECC errors. The
translation cache gives the prefetch bit beside its request queue, its parks
and its corrected errors. The host-write channel reads the request of each
retired translation back from its request log, in a cycle that its replay
walk never reads in, so that a response carries the QP and vpn of its
request.

Outcomes of the translation cache and the host-write channel are raised when
their free reads the packet table, which gives the QP, PSN, MSN and packet;
each of these units sends an outcome and its free together, so its outcome
register still holds the code. ECC errors of memories 0 to 9 are seen from
the low bits of their counts. A pool reclaim takes a run of up to eight
entries in one operation, and rrs_core tells them one a cycle from the first
msn and the count that the message unit gives.

The arbiter takes a mask of sources whose code varies and holds their code.
With 44 sources its pick and select made an 18 ns path, so the first held
source is now found with a prefix OR and the drop count leaves a cycle late.

Three fields of the trace document did not exist in the design and the
document was corrected: the ECC word address, the two counts of the SDRAM
replay event, and the PSN of a packet that waits for a translation, which the
translation cache does not hold.

## Results

Events on the trace_events case, behavioral build:

| Code | Event | 0a1924d | After |
|---|---|---|---|
| 0x05 | hole timeout | 1 (the idle tail) | 0 |
| 0x06 | idle-tail timeout | 0 | 1 |
| 0x08 | descriptor response | 0 | 5 |
| 0x0B | translation response | 0 | 19 |
| 0x0C | packet parked | 0 | 6 |
| 0x0D | packet outcome | 26, fields zero | 27, fields set |
| 0x0F | ECC error | 0 | 1 |
| | checks failed | 38 of 433 | 0 of 457 |

The case is trace_events, run before it was merged. An
earlier form of it looked parks up by QP and PSN and failed one check on the
four packets that waited for a translation, which carry PSN 0; it now matches
those by packet number.

rrs_core_trace packed out of context with `flow/ooc.sh` (seed 1, 66.7 MHz)
inside a wrapper that gives it registered inputs of the core's source widths:

| Version | Sources | Logic cells | Flip-flops | Fmax |
|---|---|---|---|---|
| 0a1924d | 34 | 1,176 | 1,162 | 61.10 MHz |
| 44 sources, chained arbiter | 44 | 1,537 | 1,549 | 56.19 MHz |
| 44 sources, prefix-OR pick | 44 | 1,566 | 1,593 | 97.93 MHz |
| with the reclaim source | 45 | 1,582 | 1,628 | 87.90 MHz |

    ERROR: Max frequency for clock 'clk': 61.10 MHz (FAIL at 66.70 MHz)
    Info: Max frequency for clock 'clk': 97.93 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'clk': 87.90 MHz (PASS at 66.70 MHz)

The flip-flops exclude the wrapper's input registers. No block RAM was added.

The two units whose own paths changed were packed, placed and routed the same
way, before (0a1924d) and after:

| Unit | Logic cells | Flip-flops | Fmax routed |
|---|---|---|---|
| rrs_tracker_bank | 3,832 to 3,895 | 3,172 to 3,199 | 70.95 to 72.67 MHz |
| rrs_host_mux | 3,557 to 3,575 | 1,600 to 1,601 | 82.30 to 82.58 MHz |

rrs_core was also synthesized and packed alone (`synth_ecp5 -nowidelut
-nodsp`, `nextpnr-ecp5 --out-of-context --pack-only`, every file of rtl/core,
rtl/lib and rtl/wrap/ecp5), on 0a1924d and after:

| rrs_core | 0a1924d | After |
|---|---|---|
| Logic cells | 57,137 | 57,819 |
| LUT4 | 42,013 | 42,623 |
| Flip-flops | 34,885 | 35,564 |
| Block RAMs | 187 | 187 |

The LUT4 count moved by up to 600 between versions of this work that changed
only the message unit's trace fields (42,095 to 42,698), so about that much
of the figure is abc's spread on the message unit. The flip-flops grow by 679.

## Not checked

The image was not synthesized, placed or routed, so the area is that of the
core packed alone. No core or top-level case makes a pool reclaim; the
per-entry reclaim events were checked by forcing two reclaims into the core
testbench, and the message unit's reclaim fields in its own testbench (72
reclaims of 576 entries). No case raises an uncorrectable ECC event in the
translation cache. The message unit and the translation cache were not placed
and routed out of context after their taps were added.
