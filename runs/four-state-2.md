# Four-state run on 63a044d

`tests/tb/run_icarus.sh behav` was run on 63a044d (the RTL of 0d81134), after
this round's area cuts. It elaborates rrs_top with yosys, builds it in Icarus
Verilog and checks that no control output or inout is unknown after reset.

    note: 765 changes of control outputs between reset release and PLL lock
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    PASS four-state reset and idle run
    PASS an unknown value planted on eth_mdc is caught
    2 passed, 0 failed

Both SDRAM models report an unknown command at 64 ns, before reset release,
as they did on 86a7a0f. The Icarus build took about 98 minutes and wrote a 512 MB program, against
about 10 minutes and 34 MB on 86a7a0f (runs/four-state-1.md). The elaborated
RTL it reads is 58 MB in both. Which change of this round makes the program
fifteen times larger was not looked for. The ECP5-wrapper build was not run.
