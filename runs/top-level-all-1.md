# All top-level cases in both builds on fde33f9

`tests/tb/run.sh behav all -j 6` and `tests/tb/run.sh ecp5 all -j 6` were
run side by side on fde33f9, whose RTL is that of 03b58e5, with the tracker
bank and message unit cuts of this round. Each build ran its 18 cases in
about ten minutes, Verilator build included. Every case passed in both
builds, the long ones too, which before had run in the behavioral build only
(6c0060d, runs/coverage-1.md).

    behav: 18 passed, 0 failed
    ecp5:  18 passed, 0 failed

| Case | Checks, both builds | Behavioral | ECP5 |
|---|---|---|---|
| message_lengths | 158 | 21 s | 29 s |
| header_errors | 100 | 18 s | 34 s |
| resets | 389 | 25 s | 44 s |
| minimum_frames_tx | 425 | 18 s | 38 s |
| spray_skew | 1,101 | 40 s | 69 s |
| duplicates | 820 | 32 s | 56 s |
| drops | 571 | 29 s | 56 s |
| late_translations | 181 | 39 s | 62 s |
| faults | 593 | 26 s | 45 s |
| dead_path | 509 | 40 s | 52 s |
| page_crossing | 761 | 29 s | 45 s |
| large_pages | 823 | 31 s | 44 s |
| minimum_frames | 424 | 18 s | 28 s |
| full_frames | 1,108 | 34 s | 65 s |
| loss_burst | 443 | 38 s | 52 s |
| window_edge | 575 | 26 s | 46 s |
| unaligned_window | 332 | 25 s | 35 s |
| checker_flip | 157 of 158, the flipped byte reported | 17 s | 23 s |

checker_flip passes when exactly the flipped byte is reported. Line
coverage was not measured in this run, so the 90.5% of runs/coverage-1.md still refers to 6c0060d.
