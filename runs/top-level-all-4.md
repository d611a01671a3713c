# Top-level cases after the pool, emulator and wait-list changes

`tests/tb/run.sh behav all -j 4` and `tests/tb/run.sh ecp5 all -j 4` ran side
by side on the tree of ce3658b. Its RTL is that of the commit that carries this
record: the 448-entry descriptor pool, the host emulator's lead, hold and kept
directory entries, and the wait lists' drop.

```
behav: 58 passed, 0 failed
ecp5:  58 passed, 0 failed
```

The 58 cases are the 56 of runs/top-level-all-3.md and the regression cases
walk_out_of_order (design review U1), which failed on 611d5e4 with msn 8 a
wait loss, and note_head_try (design review U3), which passes on both
(runs/case-tests-2.md). wait_loss_record was generated again for the larger
pool and passes with 727 checks.

Not run: coverage, the netlist smoke case and the four-state run on this RTL.
