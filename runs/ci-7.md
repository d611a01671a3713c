# CI in a fresh clone of 0da41cc

`.ci/run` ran in a fresh clone of 0da41cc with an empty HOME (`env -i`),
while no other heavy job ran. It passed in 959 s:

    known misses: 0, unexpected failures: 0
    28 passed, 0 failed

The longest checks were unit-xcache (859 s, against its limit of 1,500 s),
synth (486 s) and tb-regress (216 s). The model tests give 136 passed. The
pack log of this run shows 77,629 of 83,640 TRELLIS_COMB (92%) and 207 of 208
DP16KD.

An earlier `make ci` in the working tree of d7b8ec6 failed only in lint
(three unused signals after the message-unit mends), which 1d66889 mended.
