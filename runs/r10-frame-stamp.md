# Design review R10, wait start at the end of the frame

## Cause

The message unit set a packet's wait start t0 to now_us in the cycle in which
it took the packet from a tracker bank. At line rate the banks' event queues
hold accepted packets back behind placement bursts (runs/r10-line-rate.md), so
the wait of a packet of the QP with nothing posted in unposted_qp_at_line_rate
started up to 17 µs after its frame, and its wait loss came up to 87 µs after
the frame against the 82 µs that the payload budget allows.

## Mend

pkt_t carries an 8-bit stamp, the low byte of now_us in the cycle in which
rrs_port_rx finishes the frame. It passes through the payload commit registers
and the tracker banks' holding registers, job pipeline, lane store and event
queue. rrs_msgunit takes the latest time, not after now_us, with that low
byte as t0. The start is exact while a packet is taken within 255 µs of its
frame. The packet table entry leaves the stamp out and stays at 122 of its 128
data bits, because a replayed packet takes t0 from its wait list. The
engine's own operation clears the stamp, since t0 carries it from there.

The tracker banks still set Th and Ta from now_us when a bank writes the
packet's state. Doing the same for them needs the rebuild in each bank, so
they were left as they were.

The msgunit and hazards testbenches stand in for the tracker banks and now
give every presented packet the current time as its stamp, so their cases
keep the acceptance-time start that their expectations were written for.

## Results

The probe is a scratch copy with prints in rrs_core, from the frame's stamp to
the message unit's acceptance and to the wait loss. The "before" column is the
same tree with t0 taken from now_us at acceptance again.

| Figure, unposted_qp_at_line_rate, behavioural | before | after |
|---|---|---|
| case result | 1001 passed | 1001 passed |
| longest frame end to acceptance | 17 µs | 21 µs |
| longest frame end to wait loss | 87 µs | 77 µs |
| wait losses later than 82 µs, of 260 | 22 | 0 |
| wait losses 70 µs after the frame end | 54 | 232 |

The probe counts whole microseconds at both ends, so each figure can be 1 µs
out. The timed variant of the case (commit e1702c7) was applied uncommitted on
top of 1453a37. The first line below is that case's own run on 80af097.

```
80af097  FAIL  unposted_qp_at_line_rate_timed: 1243 passed, 16 failed (31 s)      behavioural
1453a37  PASS  unposted_qp_at_line_rate_timed: 1259 passed, 0 failed (26 s)       behavioural
1453a37  PASS  unposted_qp_at_line_rate_timed: 1259 passed, 0 failed (53 s)       ECP5
```

Cost, each unit synthesized alone (`synth_ecp5 -nowidelut -nodsp`, not
placed), against 80af097:

| Unit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| rrs_port_rx (x4) | +4 each | 0 | 0 | +8 each | 0 |
| rrs_payload | +13 | 0 | 0 | +48 | 0 |
| rrs_tracker_bank (x4) | +25 each | 0 | +4 each | +104 each | 0 |
| rrs_msgunit | −39 | +8 | +1 | 0 | 0 |
| core total | +90 | +8 | +17 | +496 | 0 |

The message unit's LUT4 count moves with synthesis noise. Counting a CCU2C as
two logic cells and a DPR16X4 as about six, the mend adds about 210 logic
cells, or 250 without the message unit's saving.

## Checks

| Check | Result |
|---|---|
| `tests/unit/msgunit/run.sh build/checks/unit_msgunit` | 18 passed, 0 failed in each build, planted reference error caught |
| `tests/unit/tracker/run.sh quick` | 21 passed, 0 failed |
| `tests/unit/port/run.sh` | 103 passed, 0 failed |
| `tests/unit/hazards/run.sh quick` | 2 passed, 0 failed |
| `tests/unit/core/run.sh all` | 20 passed, 0 failed |
| `tests/tb/run.sh behav all -j 6` | 46 passed, 0 failed |
| `tests/tb/run.sh ecp5 short regress -j 6` | 33 passed, 0 failed |
| `python3 tests/unit/payload/run.py` | 36 passed, 0 failed (with the testbench's table check mended) |
| `tests/unit/place/run.sh` | 152 passed, 0 failed |
| `python3 tests/unit/lib/run.py` | 50 passed, 0 failed |
| `tests/unit/xcache/run.sh` | 16 passed, 0 failed, every planted fault caught |
| `python3 tools/mutate.py run 9` | caught at its new line, 442 |
| `tools/lint.sh`, `tools/check_docs.sh` | clean |

## Wait-list stall found on other seeds

With the stamp taken when a packet was pushed into the msgunit testbench's
bank queue, the case orphan_qps stopped with 167 packets parked. On 80af097
the same case stops in the same way with seeds 2, 3 and 7, so the stall does
not come from the stamp. A floor request waits at the head of the wait-event
queue while the floor queue is full, and the floor walk that is running needs
room in that queue for its replays, so neither moves:

```
WDBG 1293 st 0 age_valid 1 floor_valid 1 ev_out_valid 1 ev_kind 3 ev_live 0 walk_active 1 drained 1 rq 7 rp_valid 1 rp_ready 0 read_room 0
```

Stamped at push, the case pool_reclaim also had two wait losses on seeds 5
and 6, because the backlog in front of the message unit then counts against a
descriptor that the testbench delivers 50 µs after its request. Neither was
mended here.

## Not checked

The core was not synthesized, placed or routed as a whole with the stamp, so
its share of the image and its effect on timing are estimates from the units
alone. The CI checks that need the whole image (synth, pack, io-budget,
crossings and the netlist planted faults) were not run. No case holds a packet in front of the message unit for 256 µs or more,
where its start would alias. The four-state run, the netlist smoke case, the
long cases and the planted-fault table were not run.
