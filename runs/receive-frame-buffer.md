# Receive frame buffers halved to 512 words

## Cause

The image used all 208 block RAMs, and each receive speed bridge kept a frame
buffer of 1,024 words of 36 bits in two of them. The buffer is store and
forward: the lane starts a frame only once its last word is in, and a frame
that finds no room is dropped whole and counted in drop_overflow.

## Analysis

The derivation is in the rates document (Rates and budgets, Receive frame
buffer). The MAC passes at most 379 words of a frame, because it cuts a frame
at 1,518 bytes and keeps back the FCS. Words arrive at 0.6251 a core cycle with
the sender 100 ppm fast and clk_core 100 ppm slow. The port receive logic holds
lane_ready low for at most 1 cycle before each 16-byte payload word from lane
word 26 on (payload write port, four lanes in turn), 7 cycles before word 22
(cell allocation and prefetch refill) and 16 cycles after each last word (cells
settled, last payload words written). With those holds a lane takes a frame
in less time than it takes to arrive (31 cycles against 33.59 for 64 bytes,
356 against 442.31 for 1,086 bytes, 491 against 615.08 for 1,518 bytes), so
the buffer holds at most one complete frame, 379 words, at either depth. That
leaves 133 of 512 words, or 645 of 1,024.

Only the hold at the end of a frame while the lane's previous packet waits for
its tracker bank has no bound in the port. A lane can be held past a complete
frame for 224 cycles (1,518-byte frames), 397 cycles (1,086 bytes) or 1,123
cycles (64 bytes) before a frame is dropped with 512 words, against 1,052,
1,233 and 2,268 cycles with 1,024. The hold begins only once the bank's four
places for the lane and the commit register are full.

## Change

rrs_top sets DEPTH to 512 at the four bridge_rx instances, so each buffer maps
to one block RAM in its 36-bit mode. The floorplan table lost the second block
RAM of each buffer by hand. The freed four block RAMs are not used.

The top-level testbench prints the most words each buffer held and the longest
run of lane_ready low per port in every case. The bridge testbench runs at 512
words with two new line-rate cases (sender and clk_core 200 ppm apart, 22 idle
rx_clk cycles after each frame), in which lane_ready follows the longest holds
above at every frame. The first case also fails now when a frame is dropped,
and a planted fault that leaves room for half the buffer is caught.

| Case | Words held at most | Result |
|---|---|---|
| longest port holds, 248 frames of 15 to 379 words | 379 of 512 | no frame dropped |
| the same and a hold of 200 cycles past every fourth 379-word frame | 498 of 512 | no frame dropped |
| hold of 240 cycles (trial, not committed) | 512 of 512 | 6 of 24 frames dropped, case fails |
| end-of-frame hold of 250 cycles (trial, not committed) | 512 of 512 | 138 of 248 dropped, case fails |

## Runs

```
tests/unit/port/run.sh: 157 passed, 0 failed (tb_speed_bridge 11 of 11 in both builds, 17 faults caught)
tests/unit/proto/run.sh quick: 4 passed, 0 failed
tests/tb/run.sh behav short full_frames: 6 passed, 0 failed
tests/tb/run.sh ecp5 short full_frames: 6 passed, 0 failed
tools/lint.sh: lint clean
```

| Rate case | Build | Result | Words held at most | lane_ready low at most |
|---|---|---|---|---|
| rate_full_frames | behav | 8857 passed, 0 failed | 271 | 2 cycles |
| rate_full_frames | ecp5 | 8857 passed, 0 failed | 271 | 2 cycles |
| rate_minimum_frames | behav | 10048 passed, 0 failed | 15 | 5 cycles |
| rate_one_qp | behav | 10035 passed, 0 failed | 15 | 5 cycles |
| rate_lost_frame | behav | 1438 passed, 0 failed | 15 | 5 cycles |

Every rate result matches the one recorded before the change
(runs/rates-8.md), and every run reads drop_overflow 0 on all four ports. In
the top-level short cases and full_frames the buffers held at most 271 words
and lane_ready was low for at most 5 cycles.

`make synth` and `make pack` on the change, and on the tree before it in the
same tools:

```
DP16KD             204 /    208  98%
TRELLIS_FF       46056 /  83640  55%
TRELLIS_COMB     82368 /  83640  98%
every resource fits the device
```

| Figure | Before | After |
|---|---|---|
| DP16KD | 208 | 204 |
| TRELLIS_COMB | 82,659 | 82,368 |
| TRELLIS_FF | 46,068 | 46,056 |

The drop of 291 logic cells was not traced. Whole-image counts move by a few
hundred cells with the mapping (runs/note-window.md).

## Not run

No place and route was made with the edited floorplan table, so the four sites
left free and the timing of the 36-bit block RAM mode in the receive path are
unchecked. The rate cases other than the five above, the ECP5 build of
rate_minimum_frames, rate_one_qp and rate_lost_frame, the other top-level
cases, the netlist smoke run and the four-state run were not run on the
change. No case holds a lane at its commit in the top-level testbench, so the
hold figures past a complete frame are shown only in the bridge testbench. The
change was not put through a design review.
