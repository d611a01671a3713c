# Netlist smoke run on 48e0e44

`RRS_OUT=<folder> make netlist` was run on 48e0e44, which has the system and
port registers, the MDIO master at clk_core / 22, the message-unit overload
mend and the rate watch. The netlist testbench builds with the MDIO PHY model
and the rate watch in the tree. Synthesis took 409 s and the Verilator build
of the netlist 804 s.

    PASS netlist smoke run of message_lengths
    159 passed, 0 failed

The case gained two checks since 35be077 (runs/netlist-smoke-4.md). Only this
one case was run on the netlist, in the two-state Verilator build.
