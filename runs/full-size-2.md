# Whole image brought within the device

With every unit wired into rrs_top, the image needed 136% of the device's
logic cells and 212 of its 208 block RAMs (runs/full-size-1.md, Whole image).
The units that were furthest over their shares were cut one by one, each
against its unit tests, the core-level testbench and the top-level short cases,
and the whole image was synthesized (`yosys -s flow/synth.ys`) and packed
(`nextpnr-ecp5 --pack-only`) after each group of changes.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|---|
| before the cuts (runs/full-size-1.md) | 90,007 | 5,598 | 1,538 | 48,440 | 212 | 113,879 (136%) |
| 6c0060d: message unit cut, trace window halved, request log | 66,868 | 5,443 | 1,970 | 42,748 | 207 | 93,102 (111%) |
| 267e156: tracker banks, ports, placement engines | 60,342 | 4,775 | 1,597 | 42,805 | 207 | 82,722 (98.9%) |
| 550fba9: SECDED codec, message unit counters | 58,952 | 4,417 | 1,570 | 42,559 | 207 | 80,306 (96.0%) |

The logic-cell figure is nextpnr's TRELLIS_COMB count after packing. Besides
the LUT4s it holds two cells for every CCU2C and about seven for every
distributed-RAM block, so 1,570 DPR16X4 take about 11,000 of the 80,306.
Synthesis of 550fba9 took 1,007 s.

| Unit | Before | After | Record |
|---|---|---|---|
| message unit | 40,703 cells, 31 EBRs | 18,347 cells, 29 EBRs | runs/ooc-msgunit.md |
| tracker bank (each of four) | 6,871 cells | 4,928 cells | runs/ooc-tracker.md |
| Ethernet port (each of four) | 3,162 cells | 2,808 cells | runs/ooc-port.md |
| two placement engines and host-write channel | 8,269 cells | 6,070 cells | runs/ooc-place.md |
| register block and counters | 4,862 LUT4, 2 EBRs | 2,629 LUT4, 1 EBR | commit 8b78eed |
| translation cache | 12 EBRs | 11 EBRs | runs/ooc-xcache.md |
| SECDED memory of 512 words | 454 cells | 380 cells | runs/secded.md |
| trace window | 1,024 records, 8 EBRs | 512 records, 4 EBRs | doc/trace.rst |

The request log that replays descriptor and translation requests after a
clk_tx reset (runs/tx-reset-replay.md) added 3 block RAMs, paid for by moving
the message unit's request table into distributed RAM.

96% of the logic cells leaves little room for the placer, and the message
unit still reaches only 28.43 MHz alone, so the place and route below was
expected to route slowly and to miss clk_core.
