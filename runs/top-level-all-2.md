# Every top-level case on a2b2c1b

`RRS_OUT=<folder> tests/tb/run.sh behav all -j 4` and then the same in the
ECP5 build were run on a2b2c1b, the tree with every mend of this round and the
shared board and case-file code of the two top-level testbenches. All 46 cases
pass in both builds:

    PASS  unposted_qp_at_line_rate: 1001 passed, 0 failed (40 s)
    PASS  ack_queue_all_qps: 881 passed, 0 failed (51 s)
    PASS  core_reset_values_7: 935 passed, 0 failed (20 s)
    PASS  checker_flip: the flipped byte at 0x400400 is reported
    46 passed, 0 failed                       (behavioral)
    46 passed, 0 failed                       (ECP5)

| Set | Cases | 3783563 | a2b2c1b |
|---|---|---|---|
| earlier cases (generated families, resets, planted byte) | 18 | 18 pass | 18 pass |
| register, counter and trace-rule cases | 10 | 10 pass | 10 pass |
| message-unit and translation-cache cases | 12 | 11 pass, unposted_qp_at_line_rate fails | 12 pass |
| reset values | 6 | not in the tree | 6 pass |

Every case runs with the edge watcher of the pads and crossings on. The
cases with +sram_random give arbitrary power-on contents in the behavioral
build only, because the block-RAM model of the ECP5 build starts at zero, so
there they repeat the unseeded case. unposted_qp_at_line_rate reads its
registers once, 85 µs after the last frame, so it does not see the 41 wait
losses that come later than 82 µs after their frame ends
(runs/r10-line-rate.md).

## Again on 8ac5d7c

8ac5d7c adds the frame stamp that starts a packet's wait at the end of its
frame, and the timed variant of the R10 case, which reads wait_losses every
2 µs against the 82 µs bound (runs/r10-frame-stamp.md, runs/r10-timed.md).
All 47 cases pass in both builds:

    PASS  unposted_qp_at_line_rate_timed: 1259 passed, 0 failed
    47 passed, 0 failed                       (behavioral)
    47 passed, 0 failed                       (ECP5)
