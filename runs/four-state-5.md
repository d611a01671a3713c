# Four-state run on 48e0e44

`make four-state` was run on 48e0e44, the behavioral build and then the ECP5
build, as in runs/four-state-4.md. Both pass. The behavioral build:

    278.227 us: 3 of 3 frames sent, 3 of 3 completion records written
    PASS SDRAM device timing (0 and 0 violations)
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    PASS four-state run through reset, SDRAM initialization and traffic (127 s)
    PASS an unknown value planted on eth_mdc is caught (17 s)
    2 passed, 0 failed

The ECP5 build gives the same lines, in 272 s and 39 s.

The traffic case is still the three frames of one QP of runs/four-state-4.md,
so the listed weakness of a short four-state case stands.
