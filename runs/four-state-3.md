# Four-state run with the SDRAM kind tables fixed

`tests/tb/run_icarus.sh behav` and `tests/tb/run_icarus.sh ecp5` were run side
by side on b7a4d89 with the edit to rrs_sdram that comes with this record.
Both builds pass.

    4.060 us: PLL locked
    note: 765 changes of control outputs between reset release and PLL lock
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    PASS four-state reset and idle run
    PASS an unknown value planted on eth_mdc is caught
    2 passed, 0 failed

The lines are the same in both builds. Both SDRAM models still report an
unknown command at 64 ns, before reset release.

## Cause of the slow build

The SDRAM controller rewrite in 6716b71 picks the planned column, fetch, tag
and acknowledge entries of each slot by testing bit `kind` of a whole kind
table inside the slot loops. read_slang makes each such select a `$bmux`
whose data input is the full table. The controller's 458 `$bmux` cells take
821,000 data bits in all, against 6,948 after the edit. write_verilog writes
a `$bmux` as a tree of single-bit conditional assigns, about 818,000 of the
874,000 assigns in the unedited head's elaborated rrs_top. That file grew
from 8.1 MB on the parent of 6716b71 to 58 MB, and Icarus needed about 98
minutes for it on 63a044d.

The edit hands each test only the 16-bit row of its own slot (`has_kind`), so
the select is four bits wide. The elaborated rrs_top is back to 8.4 MB. The
record "Four-state run on 63a044d" gives 58 MB for 86a7a0f as well, but
86a7a0f elaborates to 10.4 MB, so that figure was wrong.

The controller was checked against the unedited one before the top-level run.
A yosys equivalence check (equiv_simple and equiv_induct, default parameters,
which rrs_top uses, asynchronous resets modelled as synchronous) proves all
5,074 equivalence points. The SDRAM unit test gives 10 passed, 0 failed in
its quick and full runs, and prints the same cycle counts as the unedited
controller.

## Figures

Build times were taken with the script's commands run one phase at a time,
with up to three such jobs on the machine. The first row is b7a4d89 with
rrs_sdram unedited, built once to confirm the cause.

| Build | Elaborated RTL | Icarus build | Program | Peak memory | Result |
|---|---|---|---|---|---|
| behav, unedited controller | 58 MB | 5,598 s | 512 MB | 7.5 GB | not simulated |
| behav, this run | 8.4 MB | 248 s | 30 MB | 448 MB | 2 passed, 0 failed |
| ecp5, this run | 9.6 MB | 172 s | 39 MB | 526 MB | 2 passed, 0 failed |

Elaboration takes about 12 s and the two simulations under a minute in the
behavioral build and about 1.5 minutes in the ECP5 build. The ECP5 build log
holds 252 warnings from Icarus that the DP16KD model's always_comb block at
lines 202 and 203 is sensitive to the whole of wide_latch. They affect
sensitivity only.

## Not covered

No frames or register writes are driven, so unknown values that only traffic
would reach are not looked for. The cause of the SDRAM models' unknown command
at 64 ns was not traced. Out-of-context synthesis of the controller was not
repeated after the edit, so its cell count and its 142.63 MHz are those of
6716b71.
