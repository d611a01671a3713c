# CI on 2fdc681

`.ci/run` in a fresh clone of 2fdc681 with an empty HOME passed in 462 s: 28 passed, 0 failed, no known miss (io-budget now passes). On the same commit all 54 top-level cases pass in the behavioral build (`tests/tb/run.sh behav all -j 4`). The ECP5 build of all 47 earlier cases passed on 237f3c1. Not run on 2fdc681: the ECP5 full list, four-state, netlist smoke, coverage, rate runs, place and route.
