# Line coverage of the top-level testbench on c2fd2e0

`make coverage` was run again on c2fd2e0, whose RTL has this round's tracker
bank and message unit cuts and the SDRAM controller's kind-table fix. All 18
cases passed in the behavioral build with coverage on.

    18 passed, 0 failed
    PASS line coverage 90.9% (6735 of 7411 lines in 48 files), minimum 90%

| File | Lines reached |
|---|---|
| rtl/lib/rrs_secded_enc.sv | 47.6% (20 of 42) |
| rtl/fpga/rrs_trace.sv | 61.2% (189 of 309) |
| rtl/lib/rrs_secded_dec.sv | 61.5% (16 of 26) |
| rtl/core/rrs_xcache_ram.sv | 67.1% (51 of 76) |
| rtl/fpga/rrs_regbus.sv | 77.7% (188 of 242) |
| rtl/fpga/rrs_top.sv | 80.5% (33 of 41) |
| rtl/core/rrs_core_holes.sv | 86.1% (118 of 137) |
| rtl/core/rrs_regs.sv | 86.5% (320 of 370) |
| rtl/fpga/rrs_sdram.sv | 87.6% (422 of 482) |
| rtl/fpga/rrs_mac_tx.sv | 87.9% (58 of 66) |
| rtl/fpga/rrs_host_emu.sv | 88.0% (708 of 805) |
| 37 other files | 90% to 100% |

The figure rose from 90.5% on 6c0060d (runs/coverage-1.md). The SECDED files
are low because no top-level case injects a memory error. The missed lines were
not read one by one. The floor's failure on a short run was shown in
runs/coverage-1.md and was not repeated. Coverage of the ECP5 build, and
toggle or branch coverage, were not run.
