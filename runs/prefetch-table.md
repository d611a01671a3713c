# Translation prefetch table

The translation cache dropped a prefetch that found no replaceable way in its
set, so a packet whose translation took longer than its wait limit became a
wait loss although its prefetch had come in time (runs/prefetch-full-set-before.md).
Making the prefetch again later, as the reported prefetches do
(runs/prefetch-lost.md), cannot place such a packet when the set frees too
late. The cache now holds such a prefetch in one of four prefetch-table
entries and sends its request at once, tagged {0, 1, set, entry}. The first
packet that misses on the entry's page waits on it as on a bypass request
and sends no request of its own. The answer goes to that packet through the
node engine's bypass command and takes a replaceable way of the set, used
with a waiter and unused without one, unless the page is in the set already
or no way is replaceable. A prefetch that also finds all four entries held is
reported to the message unit and made again, as before. The request log keeps
the positions of the four new tags in four more rows of its spill table,
because the fill rows that their set and entry bits would index can be open
at the same time.

A packet that misses while its set has a replaceable way waits on the entry
too, since prefetch_full_set cannot pass otherwise. There the four ways are
valid again when the packet comes at 96 µs, and a way taken then would send
a request that comes back at 171 µs, 35 µs past the packet's limit, while
the entry's answer comes at 111 µs. The entry's answer is not a fill of a
way, so fills_open and the discard pass of an error epoch do not count it. An
uncorrectable error of its set does nothing to the entry or its waiter, which
waits as a bypass packet, and the answer takes no way while the set is held.

Before the reported prefetches were merged (94646e8), a prefetch that found
the table full was dropped and counted in a register xlat_pf_dropped, which
went with the merge. The runs on 76500f1 and 80d932c below are of that form.

## Results

| Run | 165829b | 76500f1 to 80d932c | 94646e8 |
|---|---|---|---|
| prefetch_full_set, behavioural | 95 passed, 21 failed | 116 passed, 0 failed | 116 passed, 0 failed |
| prefetch_full_set, ECP5 | 95 passed, 21 failed | 116 passed, 0 failed | 116 passed, 0 failed |
| prefetch_full_set_pending, behavioural | 96 passed, 10 failed | 106 passed, 0 failed | 106 passed, 0 failed |
| prefetch_full_set_pending, ECP5 | 96 passed, 10 failed | 106 passed, 0 failed | 106 passed, 0 failed |
| `tests/tb/run.sh behav regress -j 4` | not run | 42 passed, 0 failed | 42 passed, 0 failed |
| rate_slow_translations, behavioural, seeds 213, 214, 215 | not run | 7523, 7519 and 7519 passed, 0 failed | not run |

    figures: free_cells 576 placed 5 length_errors 0 faults 0 wait_losses 0 data_errors 0 completions 5 desc_requests 3 xlat_requests 5 xlat_bypass 0 xlat_pf_dropped 0 replays 0 outstanding 0 cq_waits 0

Both cases end with five requests, the four fills and the prefetch, and QP
214's packet sends none. In rate_slow_translations every packet is placed on
each seed, with no wait loss, no bypass request and xlat_pf_dropped at 0, so
four entries did not fill there.

| Suite | 76500f1 to 80d932c | 94646e8 |
|---|---|---|
| `tests/unit/xcache/run.sh` | 25 passed, 0 failed | 26 passed, 0 failed |
| `tests/unit/place/run.sh` | 153 passed, 0 failed | 153 passed, 0 failed |
| `tests/unit/hazards/run.sh quick` | 3 passed, 0 failed | 3 passed, 0 failed |
| `tests/unit/hazards/run.sh` | 12 passed, 0 failed | see below |
| `tests/unit/msgunit/run.sh` | 31 passed, 0 failed | 32 passed, 0 failed |
| `tests/unit/core/run.sh all` | 20 passed, 0 failed | 20 passed, 0 failed |
| `tools/lint.sh`, `tools/check_docs.sh` | clean from b6499d4 | clean |

The xcache suite catches four new planted faults: a prefetch into a full set
takes no entry (entry-take), a packet on an entry's page sends its own request
(entry-wait), an answer never takes a way (entry-fill) and an answer takes a
way that is not replaceable (entry-fill-any). The place suite catches a
request log that keys the table's tags as fills (1 passed, 2 failed). The
three new xcache tests are a prefetch into a set whose ways stay pending past
its answer, a prefetch into a set that frees before its answer (with a
waiter, without one and with a fault), and a full table. On the RTL of
45c3b0d they fail with "table request count moved by 0, expected 1" and "the
packet on the entry's page was not placed from the entry's answer", among
others. The test of reported prefetches now fills the table before its
prefetch, and reports that prefetch 17 times until a way frees.

`make synth` and `make pack`:

```
76500f1  TRELLIS_FF: 46207/83640  TRELLIS_COMB: 82884/83640  DP16KD: 208/208
80d932c  TRELLIS_FF: 46207/83640  TRELLIS_COMB: 82984/83640  DP16KD: 208/208
94646e8  TRELLIS_FF: 46194/83640  TRELLIS_COMB: 83368/83640  DP16KD: 208/208
```

| Image | Logic cells | Against 153094b |
|---|---|---|
| 153094b (runs/note-window.md) | 82,659 | |
| reported prefetches alone (runs/prefetch-lost.md) | 82,924 | +265 |
| prefetch table, 76500f1 | 82,884 | +225 |
| prefetch table, 80d932c (only the request log's spill-row function rewritten) | 82,984 | +325 |
| both, 94646e8 | 83,368 (99.7%) | +709 |

76500f1 and 80d932c differ by a lint fix that maps to the same logic, so the
table's own cost lies somewhere in 225 to 325 cells. The merged image is 444
cells above the reported prefetches alone, which is more than the table's
figures on its own, and 272 logic cells of the device are left.

## Not checked

- The set-pipeline model (formal/murphi/xcache_sets.m) has no prefetch table,
  so the table's hazards are argued in the microarchitecture and tested, not
  model-checked. The change was not put through a design review.
- An entry serves one packet. A second packet on its page sends its own
  request, and no top-level case has one. No top-level case fills the table,
  so the report of a prefetch that finds it full is tested in the unit
  testbench only.
- The ECP5 regression selection, the full selections, `make rates`, the rate
  runs on 94646e8 and place and route were not run.
