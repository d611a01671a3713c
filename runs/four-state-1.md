# Four-state run of the wired top level

tests/tb/run_icarus.sh behav was run on commit 86a7a0f, the first with every
prototype unit (host emulator, register bus, USB bridge, trace) wired into
rrs_top. yosys elaborates the design without optimization, Icarus Verilog
simulates it with four-state values, and tb_idle checks every control output
and inout of rrs_top from reset release onwards for unknown values.

    tests/tb/run_icarus.sh behav

    4.060 us: PLL locked
    note: 765 changes of control outputs between reset release and PLL lock
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    PASS four-state reset and idle run
    PASS an unknown value planted on eth_mdc is caught
    2 passed, 0 failed

The build took about 10 minutes and the two runs about 1 minute.

Both SDRAM models report one unknown command at 64 ns, before reset release
and before the PLL locks. The check starts at reset release, so this is not
counted, and its cause was not traced.

The ECP5-wrapper build (tests/tb/run_icarus.sh ecp5, same commit) gave the
same four result lines and 2 passed, 0 failed.

Not covered: traffic was not driven, so the run says nothing about unknown values that
only frames or register writes would reach.
