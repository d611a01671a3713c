# Top-level cases with the note window

`tests/tb/run.sh ecp5 all -j 3` and `tests/tb/run.sh behav all -j 3` ran on
153094b: the message unit's note window, the owner's notes ahead of pool
entries, no translation prefetch for messages whose packets all have
outcomes, and the hole lists' free runs linked through their link memory. The
rate runs and the fresh-clone CI ran beside them.

```
behav: 58 passed, 0 failed
ecp5:  58 passed, 0 failed
```

The 58 cases are those of runs/top-level-all-5.md. No case was added or
generated again. wait_loss_record passes with 727 checks, note_head_try with
145 and nothing_posted_wait_loss with 424 in both builds. No line coverage was taken on this RTL, and the netlist
smoke case and the four-state run were not run on it.
