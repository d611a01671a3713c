# Netlist smoke run on d8a0244

`make netlist` ran on the tree of dbc2746, whose RTL is that of d8a0244: the
block wait lists, the credited and owed prefetches, the translation cache's
paced sweep and the host emulator's eight kept directory entries. It ran
beside the full-length rate runs and the top-level cases, so its times are
long. Synthesis took 978 s and the Verilator build of the netlist 1,517 s.

    PASS netlist smoke run of message_lengths
    159 passed, 0 failed

Only this one case was run on the netlist, in the two-state Verilator build.
The four-state Icarus run was not repeated on this RTL.
