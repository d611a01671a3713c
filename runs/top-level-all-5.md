# Top-level cases with the block wait lists and credited prefetches

`tests/tb/run.sh ecp5 all -j 3` and the behavioral run of `make coverage`
(`tests/tb/run.sh behav all -j 3` with line coverage) ran side by side on the
tree of dbc2746. Its RTL is that of d8a0244: the block wait lists, the floor
walks limited to the group after the head, the per-QP count of waiting block
lists, the credited prefetches with owed prefetches of u and u + 1, the
reclaim mark, the translation cache's sweep that takes priority only while
behind its pace, and the host emulator's eight kept directory entries.

```
behav: 58 passed, 0 failed
ecp5:  58 passed, 0 failed
```

The 58 cases are those of runs/top-level-all-4.md. No case was added or
generated again. wait_loss_record passes with 727 checks and note_head_try
with 145 in both builds.

Not run on this RTL: the four-state run.
