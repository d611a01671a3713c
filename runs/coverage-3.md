# Line coverage of the top-level testbench on 02834d7

`make coverage` was run on 02834d7, the tree with the register, message-unit,
translation-cache, trace and I/O mends and the 22 new top-level cases. Of the
40 cases, 39 passed in the behavioral build with coverage on. The failing case
is unposted_qp_at_line_rate, which fails without coverage too (README, known
issues), so the target exits with an error although the floor is met.

    39 passed, 1 failed
    PASS line coverage 91.5% (7102 of 7762 lines in 48 files), minimum 90%

| File | Lines reached |
|---|---|
| rtl/lib/rrs_secded_enc.sv | 47.6% (20 of 42) |
| rtl/lib/rrs_secded_dec.sv | 61.5% (16 of 26) |
| rtl/fpga/rrs_trace.sv | 62.5% (193 of 309) |
| rtl/core/rrs_xcache_ram.sv | 67.1% (51 of 76) |
| rtl/fpga/rrs_regbus.sv | 79.8% (193 of 242) |
| rtl/fpga/rrs_top.sv | 82.6% (38 of 46) |
| rtl/core/rrs_msgunit_wait.sv | 84.8% (339 of 400) |
| rtl/core/rrs_core_holes.sv | 86.1% (118 of 137) |
| rtl/fpga/rrs_sdram.sv | 87.6% (424 of 484) |
| rtl/fpga/rrs_mac_tx.sv | 87.9% (58 of 66) |
| rtl/fpga/rrs_host_emu.sv | 89.6% (721 of 805) |
| 37 other files | 90% to 100% |

The figure rose from 90.9% on c2fd2e0 (runs/coverage-2.md). The SECDED
encoder and decoder stay low although two cases now inject memory errors,
because most of their lines are per-bit cases of the check-bit tables. The
missed lines were not read one by one. Coverage of the ECP5 build, and toggle
or branch coverage, were not run.
