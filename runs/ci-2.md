# CI run of 550fba9

`make ci` was run in a clean checkout of commit 550fba9 with an empty build
folder, on the machine with 15 cores, and took 1,462 s.

```
PASS  flow-tools                           3.3 s
PASS  docs                                 4.2 s
PASS  model-tests                          4.4 s
PASS  model-check                          8.8 s
PASS  unit-sdram                          91.7 s
PASS  unit-lib                            97.3 s
PASS  unit-payload                       121.7 s
PASS  unit-tracker                       187.3 s
PASS  lint                                13.2 s
PASS  unit-proto                         103.0 s
PASS  unit-port                          259.9 s
PASS  unit-hazards                       150.1 s
PASS  unit-msgunit                       182.1 s
PASS  unit-place                         379.4 s
PASS  tb-behav                           137.9 s
PASS  core                               285.6 s
PASS  tb-ecp5                            161.7 s
PASS  tb-tx-reset                        143.6 s
PASS  unit-xcache                        529.7 s
PASS  synth                             1014.4 s
PASS  pack                                19.7 s  (listed as a known miss: cut it from the list)
PASS  mutants                            447.0 s
known misses: 0, unexpected failures: 0
22 passed, 0 failed
```

The pack check, a known miss until this commit, now passes at 96% of the logic
cells, so it left tests/known_misses.txt. The run is over the 20-minute aim
because whole-design synthesis alone takes 1,014 s and the planted-fault
check waits for it. .ci/run itself (with its package installation) was not
run here.

## After the check split, b47c061

The planted-fault check was split so that only the LPF row waits for the
netlist, and the RTL rows run beside synthesis. The first run of that change
(5e9062a) failed tb-behav: the C++ compiler stopped with a bus error because
tb-tx-reset built the behavioral image in the same folder at the same time.
tb-tx-reset now builds under build/tb_tx. A clean-checkout `make ci` of
b47c061, with one nextpnr process running beside it, took 977 s:

```
PASS  flow-tools                           4.0 s
PASS  docs                                 5.2 s
PASS  model-tests                          6.2 s
PASS  model-check                          9.4 s
PASS  unit-lib                           108.0 s
PASS  unit-sdram                         105.5 s
PASS  unit-payload                       135.4 s
PASS  unit-port                          295.3 s
PASS  unit-tracker                       217.5 s
PASS  lint                                15.3 s
PASS  unit-proto                         120.8 s
PASS  mutants-rtl                        441.6 s
PASS  unit-place                         406.4 s
PASS  unit-msgunit                       188.3 s
PASS  unit-hazards                       150.0 s
PASS  tb-behav                           113.2 s
PASS  tb-ecp5                            132.5 s
PASS  unit-xcache                        529.3 s
PASS  tb-tx-reset                        118.0 s
PASS  core                               250.7 s
PASS  synth                              954.2 s
PASS  mutants-lpf                          4.6 s
PASS  pack                                22.8 s
known misses: 0, unexpected failures: 0
23 passed, 0 failed
```

`.ci/run` was then run on acee4c5 in a clean checkout with an empty HOME
(`env -i HOME=<empty folder> PATH=... bash .ci/run`). It updated and installed
its apt and pip packages and ended with `23 passed, 0 failed` and no known
misses after 936 s in all.
