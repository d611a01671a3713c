# CI in a fresh clone, on f441881

`.ci/run` ran in a fresh clone of f441881 with an empty HOME: the two note
windows, the held-QP reclaim rule, the lane turns, the halved receive frame
buffers, the prefetch table and the reported prefetches. The full rate runs
(six jobs) and the top-level runs of both builds (three jobs) ran on the same
machine at the same time.

    known misses: 0, unexpected failures: 0
    28 passed, 0 failed
    exit 0 after 1692 s

The longest checks were unit-xcache (1,588.8 s), synth (811.9 s),
mutants-rtl (425.8 s) and unit-msgunit (416.3 s, 32 cases on eight seeds in
both builds). The run misses the 20-minute aim by about eight minutes, as
the runs of runs/ci-9.md and runs/ci-10.md did; unit-xcache alone takes 26
minutes.

The image packs into the device:

```
DP16KD:          207/   208    99%
TRELLIS_FF:     46244/ 83640    55%
TRELLIS_COMB:   83517/ 83640    99%
```

83,517 logic cells are 99.85% of the device, 858 more than on 153094b
(82,659, runs/note-window.md). The halved receive frame buffers gave back
291 of them (runs/receive-frame-buffer.md); the prefetch table and the
reported prefetches took about 700 (runs/prefetch-table.md). The 123 cells
left are not enough for any further change of size, and no place and route
was tried.

An earlier run of the checks on e250a8f, started by hand with
`python3 tools/run_checks.py ci` and not through `make ci`, failed lint on
two unused tag bits in the request log, mended before f441881, and
model-check, which needs the PYTHONPATH that `make ci` sets.

`.ci/run` ran again in a fresh clone of 97f26d9, whose RTL is that of
f441881 and whose later commits change only documents, run records and the
known-miss list, with nothing else running: 28 passed, 0 failed, no known
miss, in 1,605 s, of which unit-xcache took 1,509.3 s.
