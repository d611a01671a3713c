# Netlist smoke run on 08bec61

`RRS_OUT=<folder> tests/tb/run_netlist.sh message_lengths` was run on
08bec61, whose RTL has this round's tracker bank and message unit cuts and
the SDRAM controller's kind-table fix. Synthesis took 710 s and the
Verilator build of the netlist 1,288 s.

    PASS netlist smoke run of message_lengths
    156 passed, 0 failed

The result matches the runs on 86a7a0f and 63a044d (runs/netlist-smoke-2.md).
Only this one case was run on the netlist, and in the two-state Verilator
build only.
