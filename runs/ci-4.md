# CI run on 73bc43b

`make ci` was run on 73bc43b in a fresh clone with an empty build folder and
HOME pointing to a folder that does not exist. It took 765 s, of which
synthesis was 751 s, with four place-and-route runs sharing the machine.
73bc43b holds the tracker bank and message unit cuts, the payload's per-group
registers, the SDRAM controller's kind-table fix and the block-RAM floorplan.

    PASS  flow-tools                          10.8 s
    PASS  unit-tracker                       187.4 s
    PASS  unit-msgunit                       165.5 s
    PASS  tb-behav                            94.6 s
    PASS  tb-ecp5                            124.7 s
    PASS  core                               196.6 s
    PASS  synth                              751.3 s
    PASS  pack                                13.8 s
    23 passed, 0 failed

`.ci/run` itself, with its package installs, was not run on this commit. The
flow tests now include the five block-RAM floorplan tests and the placement
drawing from the pre-routing dump.
