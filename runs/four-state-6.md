# Four-state run on 153094b

`make four-state` ran on 153094b, the behavioral build and then the ECP5
build, as in runs/four-state-5.md. Both pass:

    278.227 us: 3 of 3 frames sent, 3 of 3 completion records written
    PASS SDRAM device timing (0 and 0 violations)
    PASS control outputs known after reset (0 bad samples)
    PASS inouts never unknown after reset (0 bad samples)
    PASS four-state run through reset, SDRAM initialization and traffic
    PASS an unknown value planted on eth_mdc is caught
    2 passed, 0 failed

The behavioral run took 272 s and 51 s, the ECP5 run 467 s and 50 s, beside
the coverage run. The note window has no reset and is cleared word by word
after reset. The three frames are placed, so the run writes no note. The traffic case is still the three frames of one QP.
