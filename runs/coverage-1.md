# Line coverage of the top-level testbench

`make coverage` builds the top-level testbench in the behavioral build with
Verilator line coverage, runs every case of tests/tb/cases.txt, merges the
coverage files and counts the lines of rtl/ that were reached. The run below
used commit 6c0060d.

    COVERAGE=1 RRS_OUT=build/coverage tests/tb/run.sh behav all -j 4
    python3 tools/line_coverage.py --info build/coverage/coverage.info build/coverage/behav/cases/*/coverage.dat

All 18 cases passed, minimum_frames_tx with its clk_tx reset among them
(425 passed, 0 failed), and checker_flip reported its flipped byte.

    PASS line coverage 90.5% (6491 of 7175 lines in 48 files), minimum 90%

| File | Lines reached |
|---|---|
| rtl/lib/rrs_secded_enc.sv | 25.0% (4 of 16) |
| rtl/lib/rrs_secded_dec.sv | 34.6% (9 of 26) |
| rtl/fpga/rrs_trace.sv | 61.2% (189 of 309) |
| rtl/core/rrs_xcache_ram.sv | 67.1% (51 of 76) |
| rtl/fpga/rrs_regbus.sv | 77.7% (188 of 242) |
| rtl/fpga/rrs_top.sv | 80.5% (33 of 41) |
| rtl/core/rrs_regs.sv | 86.0% (307 of 357) |
| rtl/core/rrs_core_holes.sv | 86.1% (118 of 137) |
| rtl/fpga/rrs_mac_tx.sv | 87.9% (58 of 66) |
| rtl/fpga/rrs_host_emu.sv | 88.0% (708 of 805) |
| 38 other files | 91.1% to 100% |

The SECDED files are low because no top-level case injects a memory error,
so the correction and error branches are reached only by the unit tests. The
lines missed in the trace, the register bus and the other files below 90% were
not read one by one. The same check with only message_lengths and
resets gave 83.0%, so the floor is seen to fail.

Not run: coverage of the ECP5 build, toggle or branch coverage, and coverage
of the unit testbenches, which are not counted here.
