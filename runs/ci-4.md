# CI runs on 73bc43b and 03b58e5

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

`.ci/run` was then run on 03b58e5, which takes the per-group payload
registers out again (runs/full-size-4.md), in another fresh clone with an
empty HOME. It installed its packages and passed 23 of 23 checks in 879 s,
with synthesis at 852 s.

    PASS  core                               233.8 s
    PASS  synth                              851.8 s
    PASS  pack                                16.6 s
    23 passed, 0 failed

The flow tests now include the block-RAM floorplan tests and the placement
drawing from the pre-routing dump. The later commit that lets the table be
left out (RRS_EBR_SITES=none) and adds its flow test came after both runs
and was run only through the flow tests (30 passed).
