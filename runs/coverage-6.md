# Line coverage on d8a0244

The behavioral half of runs/top-level-all-5.md is the case run of
`make coverage`, with `-j 3` in place of `-j 6`, followed by
`tools/line_coverage.py` over every case's coverage file, on the RTL of
d8a0244.

    58 passed, 0 failed
    PASS line coverage 93.6% (7926 of 8470 lines in 50 files), minimum 90%

| File | Lines |
|---|---|
| rtl/core/rrs_msgunit.sv | 94.4% (1,590 of 1,685) |
| rtl/core/rrs_msgunit_wait.sv | 97.0% (579 of 597) |
| rtl/core/rrs_msgunit_pick.sv | 100% (22 of 22) |
| rtl/core/rrs_xcache.sv | 97.7% (472 of 483) |
| rtl/fpga/rrs_host_emu.sv | 94.1% (822 of 874) |

The figure was 93.5% on 01e0ba3 (runs/coverage-5.md). The message unit grew
from 1,642 to 1,685 counted lines and its covered lines from 1,581 to 1,590,
so its share fell from 96.3% to 94.4%. Which of its new lines the top-level
cases miss was not listed. The wait engine's share rose from 92.1% to 97.0%. Coverage is of lines only, in the
behavioral build, and the rate runs are not part of it.
