Planted faults
==============

The first draw of three rows (seeds 11, 12 and 13) was committed before any
run. ``python3 tools/mutate.py run`` then caught rows 2 (LPF, a LOCATE moved
from sdram_a[6] to sdram_a[7], found by check_lpf) and 3 (payload allocator,
``&&`` to ``||`` in req_ready, found by the payload unit test), and missed
row 1.

Row 1 changes the start value of the position counter in the SECDED decoder
from 1 to 2. The loop increments p before it skips powers of two, so both
start values give the first data position 3 and the same 128 positions after
it. The fault is equivalent, stays listed as such, and row 4 was drawn in its
place (seed 14, ``<`` to ``<=`` in the decoder's data loop). Row 4 is caught by
the SECDED unit test.

=====  ==========================================  ==========  ===========
Row    Line                                        Operator    Result
=====  ==========================================  ==========  ===========
1      rtl/lib/rrs_secded_dec.sv:12                constant    equivalent
2      constraints/rrs.lpf:138                     constant    caught
3      rtl/core/rrs_payload_alloc.sv:75            and         caught
4      rtl/lib/rrs_secded_dec.sv:43                less        caught
=====  ==========================================  ==========  ===========

Redraw after the SECDED rewrite
-------------------------------

The SECDED decoder was rewritten with the same code, and line 43 of row 4 no
longer exists, so row 4 left the table. Rows were then drawn one at a time
until one was caught:

=====  ==========================================  ==========  ===========
Row    Line                                        Operator    Result
=====  ==========================================  ==========  ===========
5      rtl/lib/rrs_secded_dec.sv:60                less        equivalent
6      rtl/lib/rrs_secded_dec.sv:63                less        equivalent
7      rtl/lib/rrs_secded_dec.sv:10                constant    equivalent
8      rtl/core/rrs_tracker_bank.sv:347            constant    equivalent
9      rtl/core/rrs_port_rx.sv:422                 equality    caught
=====  ==========================================  ==========  ===========

Row 5 lets the loop over the four low syndrome bits reach i = 4, and bit 4 of
a column number below 16 is zero. Row 6 lets the row loop reach u = 9, whose
row parity lies outside the array and reads as zero in the two-state build
and is undefined in synthesis. Row 7 widens a function's local result by one
bit that the return value drops. Row 8 deepens the tracker state RAM to 65
words behind a 6-bit address. None of them changes behaviour.

A first draw in the tracker bank turned the non-blocking assignment
``slot <= 2'd0`` into ``slot < 2'd0``, which does not build, and the tracker
test's failure was reported as a catch. That row left the table, and the
less-equal operator of tools/mutate.py now skips a ``<=`` that follows the
target of a statement (test_mutate_leaves_nonblocking_assignments_alone in
tests/unit/flow). New rows take the id after the highest in the table.

    python3 tools/mutate.py run
    mutant   2  caught (exit 1): constraints/rrs.lpf:138 constant
    mutant   3  caught (exit 1): rtl/core/rrs_payload_alloc.sv:75 and
    mutant   9  caught (exit 1): rtl/core/rrs_port_rx.sv:422 equality

Rows 5 and 6 left the table when the decoder started to take its syndrome from
the encoder, since their lines (the syndrome loops) are gone. Both were
equivalent, so rows 2, 3 and 9 remain the caught rows.

## Row 9 follows its line

The QP enable copies in the port parser (63a044d) moved row 9's line from 422
to 441 with its text unchanged, and the run reported the row as gone. The row
now names line 441, plants the same fault and is caught (runs/ci-3.md).
