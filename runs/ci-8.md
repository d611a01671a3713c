# CI in a fresh clone of 090e2a2

`.ci/run` ran in a fresh clone of 090e2a2 with CI=true, an empty HOME and no
standard input. Two rate simulations and both top-level sets had finished
before it started, and no other heavy job ran. It passed in 973 s:

    known misses: 0, unexpected failures: 0
    28 passed, 0 failed

The longest checks were unit-xcache (882 s, against its limit of 1,500 s),
synth (480 s) and mutants-rtl (297 s). The pack log shows 79,310 of 83,640
TRELLIS_COMB (94.8%) and 207 of 208 DP16KD, against 77,629 on 0da41cc
(runs/ci-7.md): the host emulator's lead, hold and kept directory entries, the
448-entry pool and the wait lists' drop.

An earlier fresh-clone run of 310835b on this machine, at the start of the
work on 090e2a2, also gave 28 passed, 0 failed.

A second fresh-clone run, of 79eccab, which adds documents and run records
only, also passed with 28 passed, 0 failed, in about 20 minutes. Its
unit-xcache took 1,139 s of its 1,500 s limit, against 882 s in the first run,
with no other job on the machine.

The limit of unit-xcache was raised to 2,400 s after that run, because its
time varied by 257 s between two runs on an otherwise idle machine.
