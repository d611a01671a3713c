# Top-level cases on f441881

`tests/tb/run.sh behav all -j 3` and then `tests/tb/run.sh ecp5 all -j 3`
ran on f441881: the two note windows, the held-QP reclaim rule, the lane
turns, the halved receive frame buffers, the prefetch table and the reported
prefetches. The rate runs and the fresh-clone CI ran beside them.

```
behav: 60 passed, 0 failed
ecp5:  60 passed, 0 failed
```

The 60 cases are the 58 of runs/top-level-all-6.md and the two regression
cases of a prefetch that meets a full set, prefetch_full_set (116 checks)
and prefetch_full_set_pending (106 checks), which failed on 165829b
(runs/prefetch-full-set-before.md). Every case now also prints the most
words held in each receive frame buffer and the longest run of lane_ready
low; these are printed and not compared. No line coverage was taken on this
RTL, and the netlist smoke case and the four-state run were not run on it.
