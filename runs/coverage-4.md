# Line coverage on 7c7f2e8

`make coverage` ran every top-level case with line coverage in the
behavioral build on 7c7f2e8, in 241 s. All cases pass and the floor is met:

    56 passed, 0 failed
    PASS line coverage 93.3% (7696 of 8247 lines in 50 files), minimum 90%

| File | Lines |
|---|---|
| rtl/core/rrs_msgunit.sv | 96.3% (1,581 of 1,642) |
| rtl/core/rrs_xcache.sv | 97.7% (469 of 480) |
| rtl/fpga/rrs_mdio.sv | 100% (28 of 28) |

The figure was 91.5% on 02834d7 (runs/coverage-3.md). Coverage is of lines
only, in the behavioral build, and the rate runs are not part of it.
