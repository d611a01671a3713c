# Register, counter, LED, MAC and ack-queue mends

Ten rules of the register map, the specification and the rates document
did not hold in the RTL at 0a1924d. Eight are mended here, each wherever
its pattern occurs. Two are not: idle-tail timeouts still count in
hole_timeouts, and a double error in the descriptor memory still leaves
core_status at 0. The tracker bank gives no timeout kind outside itself,
and the message unit gives its double errors only to its own counter.

## Causes and fixes

The ack queue kept 32 entries in distributed RAM, so a hole-timeout sweep
over 200 QPs dropped timeout entries on every port. Each port's one block
RAM, which held a 256 x 5 QP-to-slot table, now holds 256 slots of two
36-bit words, and the per-QP table (waiting, flag, slot) is a 256 x 10
distributed RAM read in the merge stage. A timeout entry is written as one
word and its ack_psn (cum_psn - 1) is made again as the frame reads it, so a
timeout entry still takes one cycle; a data entry takes two. An entry leaves
the queue when the frame builder reads its slot, the first one in the cycle
in which the frame fixes its count, as before. A QP therefore never owns two
slots, and 256 slots cannot fill with 256 QPs. The table has no reset and is
cleared in the 256 cycles after one, while the bank input registers still
take an entry in the first cycle.

The other causes were each a line or two. led[7] was tied to 0. The
prototype-port block decoded drop_core_reset for reads only, and it now
keeps the counter itself, stepped by the low bit of the bridge's count. The
clamps of hole_timeout and wait_limit tested reserved bits. MAX_FRAME of
the receive MAC was 1,522 instead of 1,518. placed was counted only in the
host mux, which a zero-length packet never reaches. It now also counts the
completion records that say placed in full with length zero. Port counter 7
(ack_entries_merged) had no step. The receive MAC left reset in IDLE and took
a 0xD5 in the rest of a cut frame as an SFD. It now leaves reset in DISCARD
and waits for RX_CTL low on both edges.

## Ack builder out of context

`flow/ooc.sh rrs_ack_tx build/ooc/ack_tx 66.7 rtl/lib/*.sv rtl/core/rrs_ack_tx.sv`:

```
before  Info: Max frequency for clock 'clk': 85.06 MHz (PASS at 66.70 MHz)
        TRELLIS_FF: 539   TRELLIS_COMB: 1011   DP16KD: 1
after   Info: Max frequency for clock 'clk': 77.47 MHz (PASS at 66.70 MHz)
        TRELLIS_FF: 650   TRELLIS_COMB: 1352   DP16KD: 1
```

| Block | Logic cells before | after | DP16KD before | after |
|---|---|---|---|---|
| rrs_ack_tx, one port | 1,011 | 1,352 | 1 | 1 |
| rrs_regs with rrs_core_counters (pack only) | 3,559 | 3,650 | 1 | 1 |

A bare 256 x 10 distributed RAM packs into 439 logic cells, which is most
of the ack builder's growth. Left alone, yosys folds the merge-stage register
into a block-RAM read port for the table (943 cells, 2 DP16KD), so the table
is marked for distributed RAM.

## Tests

| Run | Result |
|---|---|
| tests/unit/port/run.sh | 103 passed, 0 failed (faults merge-disabled and claimed-slot-merged caught) |
| tb_mac_loop, new cases on the old MAC | 5 passed, 2 failed (a 904-byte bad frame after the port reset) |
| tests/unit/core/run.sh all | 19 passed, 0 failed |
| tests/unit/proto/run.sh quick | 4 passed, 0 failed |
| tests/tb/run.sh behav message_lengths header_errors resets | 3 passed, 0 failed |
| tests/tb/run.sh ecp5 message_lengths header_errors resets | 3 passed, 0 failed |
| tools/lint.sh | lint clean |

tb_ack_tx now takes an entry out of its reference queue at the claim, sends
timeout entries with ack_psn = cum_psn - 1, waits in the reset case until
every entry is taken, and runs at depth 256. It also counts the merge pulses.
tb_mac_loop now expects frames above 1,514 bytes before the FCS to be bad,
and it has a case with a port reset inside a frame.

## Not checked

The image was not synthesized, so the logic-cell figure of the whole image
after these changes is an estimate (about +1,400 for the four ack builders).
No place and route was run, and the top-level testbench ran three cases in
each build. The new count of drop_core_reset in rrs_top was not
measured for area. The structure of the ack queue that keeps everything in
the one block RAM was worked out but not built.
