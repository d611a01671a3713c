# Netlist smoke run on 9c80974

`RRS_OUT=<folder> make netlist` was run on 9c80974, whose RTL has the
register, message-unit, translation-cache, trace, I/O-cell and reset mends.
Synthesis took 455 s and the Verilator build of the netlist 793 s.

    PASS netlist smoke run of message_lengths
    157 passed, 0 failed

The case gained one check since 08bec61 (runs/netlist-smoke-3.md). The edge
watcher of the top-level testbench names RTL signals and is left out of the
netlist build. Only this one case was run on the netlist, and in the two-state
Verilator build only.

It was run again on 188268f, which adds the translation cache's prefetch drop,
the message unit's skipped empty operations and the shared board and
case-file code of the testbenches. Synthesis took 498 s and the build 677 s:

    PASS netlist smoke run of message_lengths
    157 passed, 0 failed

And on 35be077, with the frame stamp and the crossing-check changes
(synthesis 376 s, build 716 s):

    PASS netlist smoke run of message_lengths
    157 passed, 0 failed
