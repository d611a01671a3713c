# CI in a fresh clone, on the RTL of 153094b

`.ci/run` ran in a fresh clone of 3248e03 with an empty HOME. Its RTL is that
of 153094b (the note window and the hole lists' linked free runs). The full
rate runs (six jobs) and the top-level behavioural run (three jobs) ran on the
same machine at the same time.

    known misses: 0, unexpected failures: 0
    28 passed, 0 failed
    real 30m19.101s

The longest checks were unit-xcache (1,586.8 s), synth (1,078.3 s) and
mutants-rtl (605.2 s); unit-msgunit, with its 31 cases on eight seeds in both
builds, took 519.2 s. The run
misses the 20-minute aim, as on 75fdaa0 (runs/ci-9.md), and with more load
beside it.
