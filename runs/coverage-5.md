# Line coverage on 01e0ba3

`make coverage` ran every top-level case with line coverage in the
behavioral build on the tree of 01e0ba3, whose RTL is that of the commit that
carries this record. All cases pass and the floor is met:

    58 passed, 0 failed
    PASS line coverage 93.5% (7836 of 8381 lines in 50 files), minimum 90%

| File | Lines |
|---|---|
| rtl/core/rrs_msgunit.sv | 96.3% (1,581 of 1,642) |
| rtl/core/rrs_msgunit_wait.sv | 92.1% (514 of 558) |
| rtl/fpga/rrs_host_emu.sv | 93.0% (809 of 870) |

The figure was 93.3% on 7c7f2e8 (runs/coverage-4.md). The new lines of the
host emulator's hold and kept directory entries and of the wait lists' drop
are counted. Coverage is of lines only, in the behavioral build, and the rate
runs are not part of it.
