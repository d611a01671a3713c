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

## Place and route of 550fba9

The netlist of 550fba9 was placed and routed on four seeds side by side with
the static placer. Seeds 1 and 2 used nextpnr's default router (router1), and
seeds 3 and 4 used router2 with two threads each, because router1 had not
converged on the 98% netlist of the first full-size run.

    flow/pnr.sh 1 ; flow/pnr.sh 2
    flow/pnr.sh 3 --router router2 --threads 2 ; flow/pnr.sh 4 --router router2 --threads 2

Placement took about 27 to 33 minutes on each seed. The estimates after
placement:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 21.60 | 22.99 | 22.53 | 20.81 |
| clk_tx | 125 MHz | 83.60 | 57.83 | 70.77 | 70.46 |
| eth_rxc[0] | 125 MHz | 174.22 | 180.25 | 153.75 | 99.62 |
| eth_rxc[1] | 125 MHz | 165.45 | 167.00 | 121.02 | 107.33 |
| eth_rxc[2] | 125 MHz | 178.06 | 171.06 | 151.19 | 172.89 |
| eth_rxc[3] | 125 MHz | 167.00 | 167.34 | 176.12 | 174.22 |
| usb_clk | 60 MHz | 79.85 | 113.58 | 88.62 | 70.13 |

clk_core is set by the message unit, which reaches 28.43 MHz even alone
(runs/ooc-msgunit.md), and on a device 96% full its paths spread further.

Routing had not converged when this record was written, about an hour after
it began. Router1 on seed 1 still had 245,682 of 358,070 arcs to route after
2,259 s, at about 27 arcs a second, and seed 2 had 271,551 after 2,014 s.
Router2 took five to ten minutes an iteration on seeds 3 and 4, and their
overused wires went from 95,271 and 96,347 at the second iteration to 72,165
and 77,322 at the fifth. At these rates neither router finishes within the
session, so this run gives no routed timing, hold figure, Gray-skew check or
bitstream.

    Info:     295000 |    66109     228793 |  351   649 |    245682|      19.59    2259.49|   (seed 1)
    Info:     iter=5 wires=1645940 overused=72165 overuse=76321 archfail=NA                   (seed 3)

Seeds 2, 3 and 4 were then stopped to free the machine: seed 2 with 265,559
arcs left after 2,691 s, and seeds 3 and 4 at the sixth router2 iteration
with 74,796 and 80,335 overused wires, the latter rising again. Seed 1 ran on
and still had 196,162 arcs left after 6,375 s, at about 12 arcs a second, when
the session ended it.

    Info:     538000 |   135141     402306 |  362   638 |    196162|      13.24    6374.96|

A fifth run, seed 1 with `--no-route`, repeated the placement of seed 1 in
1,561 s with the same estimates and wrote the placement drawn in
full-size-2-placement.png (tools/placement_png.py, 4 pixels a tile). The
core (red, 101,926 placed cells) fills the device below a band along the top
edge that holds the host emulator (green), the SDRAM controller (blue), the
trace (purple) and the register bus (cyan), next to the SDRAM banks. The
Ethernet ports sit on the left and right edges at their banks.

## Cause and next step

The device is 96% full in logic cells, so the router must detour around
nearly every full switch box. The previous record shows the same behaviour at
98%. The next run needs the image near 85% of the logic cells, which means
about 9,000 cells fewer. The largest excesses over the plan are the message
unit (18,347 cells against a 5,000-LUT share), the four tracker banks
(4 x 4,928 against 4 x 2,400) and distributed RAM in general, at about seven
logic cells for every DPR16X4. The message unit must also split its execute
stage over two cycles before clk_core can approach 50 MHz.
