# Netlist smoke run on 63a044d

`RRS_OUT=<folder> tests/tb/run_netlist.sh message_lengths` was run on 63a044d,
after the area cuts of this round and the QP enable copies in the port
parsers. Synthesis took 960 s and the Verilator build of the netlist 1,427 s.

    PASS netlist smoke run of message_lengths
    156 passed, 0 failed

The result matches the run on 86a7a0f (runs/netlist-smoke-1.md). Only this one
case was run on the netlist, and in the two-state Verilator build only.
