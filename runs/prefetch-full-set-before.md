# Translation prefetch into a full set, before a mend

The translation cache drops a prefetch that finds no replaceable way in its
set. The specification (translation cache, further rules) makes the prefetch
of the first page of msns u and u + 1 once the descriptor is on chip, with no
exception for the state of the set, and the reference model (rules the model
settles) lets a request in flight serve every later need of its page. A
packet that arrives less than one translation time after its prefetch, and
whose translation takes longer than the wait limit, is therefore placed by
the model and becomes a wait loss in the RTL.

Two regression cases, written by `tests/cases/make_regression_cases.py` and
tagged regress, were run on 165829b, whose RTL is that of main 45c3b0d, with
`tests/tb/run.sh behav prefetch_full_set prefetch_full_set_pending -j 2` and
the same with `ecp5`. Times below are scenario times. The testbench prints
its own times, 233.7 µs later.

## Cases

wait_limit is 40 µs, desc_delay and xlat_delay 50 cycles. QPs 200 and 207
post two 64-byte messages each at 10 µs, in four pages of set 0x55, so their
prefetches take the four ways of the set at 11 µs. QP 214 posts one message
in a fifth page of set 0x55 at 35 µs, and its prefetch is made at 36 µs.

| Figure | prefetch_full_set | prefetch_full_set_pending |
|---|---|---|
| Four ways of set 0x55 pending | 11 to 61 µs | 11 to 121 µs |
| Packets of QPs 200 and 207 end | 71.1 to 72.2 µs, after their fills | 131.1 to 132.2 µs, after their fills |
| Prefetch of QP 214 msn 0 | 36 µs | 36 µs |
| Its packet ends (lead 60 µs) | 96 µs, 887 bytes | 96 µs, 264 bytes |
| Its translation | 75 µs (xlat_extra 3,700 cycles) | 75 µs |
| Wait limit of the packet | 136 µs | 136 µs |
| Set state at the packet's lookup | four ways filled and used | four ways pending |
| Model | placed at 111 µs, 25 µs before its limit | placed at 111 µs |

Its own request, sent at the packet's lookup, would come back at 171 µs,
35 µs past the limit. The generator checks that each of these events lies at
least 20 µs from the others, and the model leaves both scenarios decided. The
cases read xlat_requests at 66 µs (at least 5, the four fills and the
prefetch), placed and wait_losses at 151 µs, and the same with completions,
free_cells and next_msn at 191 and 192 µs.

## Results

Both cases fail in both builds with the same lines.

    FAIL  prefetch_full_set: 95 passed, 21 failed (12 s)
    FAIL 300.232 us: xlat_requests at 0000091c reads 00000004 (4) with status 00, expected at least 00000005 (5) under mask ffffffff with status 00
    FAIL 385.789 us: wait_losses at 0000090c reads 00000001 (1) with status 00, expected 00000000 (0) under mask ffffffff with status 00
    FAIL qp 214 completion 0: 00000100000000000000037720d60000, expected 00000000000000000000037701d60000

    FAIL  prefetch_full_set_pending: 96 passed, 10 failed (12 s)
    FAIL 300.232 us: xlat_requests at 0000091c reads 00000004 (4) with status 00, expected at least 00000005 (5) under mask ffffffff with status 00
    FAIL 385.239 us: placed at 00000900 reads 00000004 (4) with status 00, expected 00000005 (5) under mask ffffffff with status 00
    FAIL 427.042 us: wait_losses at 0000090c reads 00000001 (1) with status 00, expected 00000000 (0) under mask ffffffff with status 00
    FAIL qp 214 completion 0: 00000100000000000000010820d60000, expected 00000000000000000000010801d60000

    figures: free_cells 576 placed 4 length_errors 0 faults 0 wait_losses 1 data_errors 0 completions 5 desc_requests 3 xlat_requests 5 replays 0 outstanding 0 cq_waits 0

At 66 µs only the four prefetches of QPs 200 and 207 have been sent, so the
prefetch of QP 214 sent no request. The fifth request is the packet's own
miss at 96 µs. QP 214 msn 0 completes with status wait loss and discarded 1
where the model gives placed in full, and its payload is missing from host
memory. In prefetch_full_set the wait loss is counted by 151 µs, as for a
packet that took a way at its lookup. In prefetch_full_set_pending
wait_losses still reads 0 at 151 µs and 1 at 192 µs, as for a packet parked
on a bypass request, which is freed only when its response comes at 171 µs
(known issue on bypass waits).

| Run | prefetch_full_set | prefetch_full_set_pending |
|---|---|---|
| 165829b, behavioural | 95 passed, 21 failed | 96 passed, 10 failed |
| 165829b, ECP5 | 95 passed, 21 failed (27 s) | 96 passed, 10 failed (22 s) |
| scratch scenario, the four filler pages in set 0x56, behavioural | 116 passed, 0 failed | 106 passed, 0 failed |

The scratch scenarios, made by the same generator with only the filler pages
moved to set 0x56 and not kept, pass. The rest of each case therefore agrees
with the RTL, and the failures come from the full set alone.
`python3 -m pytest tests/model -q` gives 142 passed. tb-regress is listed as
a known miss until the drop is mended.

## Not checked

- No mended RTL was run, so neither case has been seen to pass.
- The pending state of the four ways at the prefetch, and their state at the
  packet's lookup, follow from the request counts and delays. No trace was
  captured and the set memory was not read.
- Each case is one stimulus with one seed. The regress and all selections
  were not run on this tree.
- A prefetch that finds all four ways filled by prefetch and unused, which are
  not replaceable either, is not covered, nor a prefetch of msn u + 1 or one
  into a set taken by packet misses.
