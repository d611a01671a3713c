# Netlist smoke run on 01e0ba3

`make netlist` ran on the tree of 01e0ba3, whose RTL is that of the commit
that carries this record: the 448-entry descriptor pool, the host emulator's
lead, hold and kept directory entries, and the wait lists' drop. It ran beside
`make coverage`. Synthesis took 513 s and the Verilator build of the netlist
760 s.

    PASS netlist smoke run of message_lengths
    159 passed, 0 failed

Only this one case was run on the netlist, in the two-state Verilator build.
The four-state Icarus run was not repeated on this RTL.
