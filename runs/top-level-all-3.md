# Top-level cases on 48e0e44 and d26f1b9

`tests/tb/run.sh ecp5 all -j 3` was run on 48e0e44, the first ECP5 run of the
seven system-register cases. 50 of the 54 cases passed. The four that failed
run an MDIO frame:

    FAIL  mdio_command_while_busy: 83 passed, 1 failed
            FAIL MDIO frame format and MDC and MDIO timing at the PHY (62 errors)
    FAIL  mdio_write_read: 99 passed, 1 failed
    FAIL  core_reset_system_registers: 171 passed, 1 failed
    FAIL  tx_usb_reset_system_registers: 251 passed, 1 failed

The MDIO PHY model of that commit still took the MDC period to be exactly
400 ns, while MDC had moved to clk_core / 22 (440 ns) in 9514b50. A fifth
line came from the option `--keep-going`, which the script took for a case
name because it followed `-j 3`.

The model now measures each frame against its own period and requires at
least 400 ns with the oscillator 100 ppm fast. On d26f1b9, which adds the
cases wait_loss_record and xcache_double_error and the message-unit and
translation-cache mends, `tests/tb/run.sh behav all -j 2` and
`tests/tb/run.sh ecp5 all -j 2` each give

    56 passed, 0 failed
