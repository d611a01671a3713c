# Four-state run on f441881

`make four-state` ran on f441881, the behavioral build and then the ECP5
build, beside the rate runs and the coverage run. Both pass:

    PASS SDRAM device timing (0 and 0 violations)
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    PASS four-state run through reset, SDRAM initialization and traffic
    PASS an unknown value planted on eth_mdc is caught
    2 passed, 0 failed

The traffic case is still the three frames of one QP, so neither the note
windows nor the prefetch table is written in it. The note windows have no
reset and are cleared word by word after it; the table's valid bits are
reset with the core.
