# Line coverage on 153094b

`COVERAGE=1 tests/tb/run.sh behav all -j 8` and `tools/line_coverage.py`
over every case's coverage file, the two steps of `make coverage`, ran on
153094b, the RTL of the note window and the hole lists' linked free runs.

    58 passed, 0 failed
    PASS line coverage 93.5% (7948 of 8498 lines in 50 files), minimum 90%

| File | Lines |
|---|---|
| rtl/core/rrs_msgunit.sv | 94.2% (1,615 of 1,714) |
| rtl/core/rrs_msgunit_wait.sv | 97.0% (579 of 597) |
| rtl/core/rrs_core_holes.sv | 87.0% (140 of 161) |
| rtl/core/rrs_xcache.sv | 97.7% (472 of 483) |
| rtl/fpga/rrs_host_emu.sv | 94.1% (822 of 874) |

The figure was 93.6% on d8a0244 (runs/coverage-6.md). The message unit grew
from 1,685 to 1,714 counted lines. Which lines the top-level cases miss was
not listed, so how much of the note window they reach is not known; the
message-unit suite and rate_lost_frame, which exercise it, are not counted
here. Coverage is of lines only, in the behavioral build.
