# CI runs of this round of area cuts

`make ci` was run in the working checkout (build folder kept) on 718db5f, on
63a044d and on 0d81134, each taking about 17 to 20 minutes, most of it in
synthesis. 0d81134 differs from 63a044d only in documents, run records and
the moved line of mutant row 9.

| Commit | Result | Failed check |
|---|---|---|
| 718db5f | 23 passed, 0 failed | |
| 63a044d | 22 passed, 1 failed | mutants-rtl |
| 0d81134 | 23 passed, 0 failed | |

On 63a044d the planted-fault check found row 9 of tests/mutants.csv "gone".
The port parser change moved its line (`else if (opcode == OP_ACK)`) from
line 422 to line 441 of rtl/core/rrs_port_rx.sv without changing it, so the
row now names line 441 and plants the same fault. The check was then run
alone:

    python3 tools/mutate.py run --netlist none --least 2
    mutant   3  caught (exit 1): rtl/core/rrs_payload_alloc.sv:75 and
    mutant   9  caught (exit 1): rtl/core/rrs_port_rx.sv:441 equality
    mutants: 2 caught, 0 missed, 3 equivalent, 0 gone

The other 22 checks of the 63a044d run passed, synthesis among them
(1,025 s). Neither run was made from a clean checkout or with an empty HOME.
