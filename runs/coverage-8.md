# Line coverage on f441881

`make coverage` (every top-level case in the behavioral build with line
coverage, then `tools/line_coverage.py`) ran on f441881, beside the rate
runs.

    60 passed, 0 failed
    PASS line coverage 93.7% (8071 of 8616 lines in 50 files), minimum 90%

| File | Lines |
|---|---|
| rtl/core/rrs_msgunit.sv | 94.6% (1,676 of 1,771) |
| rtl/core/rrs_msgunit_wait.sv | 97.2% (580 of 597) |
| rtl/core/rrs_core_holes.sv | 87.0% (140 of 161) |
| rtl/core/rrs_xcache.sv | 98.0% (529 of 540) |
| rtl/fpga/rrs_host_emu.sv | 94.1% (822 of 874) |
| rtl/fpga/rrs_speed_bridge_rx.sv | 98.8% (80 of 81) |

The figure was 93.5% on 153094b (runs/coverage-7.md). The two prefetch cases
added since reach the prefetch table. Which lines are missed was not listed,
and the message-unit suite and the rate runs, which reach the second note
window, are not counted here.
