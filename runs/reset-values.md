# Register reset values after power-on and a core reset

Three top-level scenarios check the reset values of the Registers document
and the core reset of the specification (Reset, reset of one domain alone).
They are written by `tests/cases/make_regression_cases.py` and carry the tag
regress in `tests/tb/cases.txt`. Every access is a `register_writes` or
`register_reads` entry, which the model does not see, so only the third case
has traffic for the model to predict.

The ASIC's SRAMs hold arbitrary contents at power-on, which the behavioural
build models with `+sram_random=SEED`. A register whose state lives in an SRAM
word only shows its reset value if the word is written after reset. Reads
alone do not show every such word, because a register can read 0 while the
unit behind it still holds an older value. The cases therefore also enable
the QPs of the spread (0, 1, 15, 16, 127, 200 and 255) after each reset and
read base and next_msn, which a change of enable from 0 to 1 sets to
start_psn and start_msn.

## Cases

| Case | Rule | Checked |
|---|---|---|
| power_on_reset_values, _5, _6 | Registers, every table; specification, Reset | SRAMs at zero, `+sram_random=5` and `=6`. Every register of the core global, port, bank, placement, ECC (12 memories), pd_base (16 domains) and per-QP blocks of the spread, and of the system, prototype port, host emulator (extra of the spread), trace and window blocks reads its reset value. The spread is enabled and reads base 0, next_msn 0, qp_error 0, then stopped. free_cells, core_status and every core counter are read again 200 µs later |
| core_reset_values, _7 | specification, Reset; Registers, address map | SRAMs at zero and `+sram_random=7`. Non-reset values are written to every writable core register, counters included, and to the system registers that start no action. QPs 1, 16, 127 and 200 are enabled with start_psn 0xABC000 + q and start_msn 0x1200 + q, and 16 and 200 are stopped again. Every value is read back. With reset_hold at 1,000 a write of bit 5 to reset gives reset bit 5 set and core_id answered with status 2. 30 µs later time_us reads below 64, every core register reads its reset value, the system blocks read what was written, and the spread starts at base 0 and next_msn 0 |
| start_psn_after_core_reset | specification, Reset; Registers, per-QP table | QP 60 is stopped, start_psn 0x5A5A5A is written and the QP is enabled (base reads 0x5A5A5A). After a core reset start_psn and base read 0. The core and QP configuration is written again without start_psn, the QP is enabled, and one packet of PSN 0 is placed as the model predicts, with base and next_msn at 1 and no stale or out-of-window count |

## Results on 2c4eacf

The RTL is the same as on main at 9c80974. Times are wall-clock seconds with
two cases side by side.

| Case | behav | ECP5 |
|---|---|---|
| power_on_reset_values | pass, 497 checks passed, 12 s | pass, 21 s |
| power_on_reset_values_5 | pass, 11 s | not run (plusarg) |
| power_on_reset_values_6 | pass, 13 s | not run (plusarg) |
| core_reset_values | pass, 935 checks passed, 16 s | pass, 29 s |
| core_reset_values_7 | pass, 16 s | not run (plusarg) |
| start_psn_after_core_reset | pass, 133 checks passed, 9 s | pass, 15 s |

## Planted faults

Each fault was planted in a scratch copy of the tree and the cases were run in
the behavioural build. Every case fails on at least one of them.

| Fault | Fails |
|---|---|
| QP start values of the register block not written to zero after reset | power_on_reset_values_5 and _6, core_reset_values and _7, start_psn_after_core_reset |
| translation-cache set memory not cleared after reset | power_on_reset_values_5 and _6, core_reset_values_7 |
| udp_port reset to 4801 | core_reset_values and _7, start_psn_after_core_reset |
| reset_hold reset to 51 | power_on_reset_values |

    no start wipe, power_on_reset_values_5:
      FAIL 531.751 us: base[0] at 0000401c reads 00a58d7b (10849659) ... expected 00000000 (0)
    no start wipe, core_reset_values:
      FAIL 1009.756 us: base[0] at 0000401c reads 00abc000 (11255808) ... expected 00000000 (0)
    no start wipe, start_psn_after_core_reset:
      FAIL 282.098 us: base[60] at 00004f1c reads 005a5a5a (5921370) ... expected 00000000 (0)
      FAIL counter bank0_stale at 00000800: 1 (status 00), expected 0
    no set clear, power_on_reset_values_5:
      FAIL 231.077 us: free_cells at 00000024 reads 000000ea (234) ... expected 00000240 (576)
      FAIL 278.481 us: wait_losses at 0000090c reads 00000427 (1063) ... expected 00000000 (0)
      FAIL 298.799 us: uncorrectable[11] at 00000ab4 reads 00000099 (153) ... expected 00000000 (0)
    udp_port 4801, core_reset_values:
      FAIL 732.417 us: udp_port at 00000010 reads 000012c1 (4801) ... expected 000012c0 (4800)

With the start values not wiped, start_psn itself reads 0 after the reset in
every case, and only base shows the old value once the QP is enabled. A
first draft of the power-on and core-reset cases without the enables passed
on that fault.

## Not checked

- Before time zero the testbench writes hole_timeout, wait_limit, udp_port,
  cq_base, cq_log2, the port address registers, desc_delay and xlat_delay.
  The power-on case makes these writes carry the reset values, so it does not
  show their reset values by itself. core_reset_values shows those of the
  core blocks after the core reset, but desc_delay and xlat_delay are
  reset only at power-on and are not shown apart from the write.
- time_us is read at power-on for its status only. The status register is
  checked on bit 5 alone and link for its status only, because their other
  bits show the SDRAM and link state.
- hm_data_lo and hm_data_hi are not read, because a read is a host-memory
  access. inject is read after both resets but not written, because a write
  corrupts the next write to its memory. mdio_command and trace_control are
  not written, because a write starts an MDIO frame or the trace.
- The core reset is made through `register_writes`, so the testbench does
  not restore the configuration after it. A core reset in mid-traffic is
  covered by the existing resets and core_reset_remapped_page cases, not
  here.
