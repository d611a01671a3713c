# Full-size run at 88% of the logic cells

The units furthest over their shares were cut again, each against its unit
tests, the core-level testbench and the top-level short cases, and the whole
image was synthesized (`make synth`, 998 s) and packed (`make pack`) on
718db5f, the commit on which `make ci` passed 23 of 23 checks.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|---|
| 18bd93b (runs/full-size-2.md, with the SECDED rewrite) | 59,067 | 4,405 | 1,570 | 42,559 | 207 | 80,381 (96.1%) |
| 718db5f | 53,395 | 4,280 | 1,503 | 43,177 | 207 | 74,021 (88.5%) |

| Unit | Before | After | Record |
|---|---|---|---|
| message unit | 18,370 | 17,349 | runs/ooc-msgunit.md |
| tracker bank (each of four) | 4,939 | 4,161 | runs/ooc-tracker.md |
| placement engines and host-write channel | 6,070 | 5,401 | runs/ooc-place.md |
| ack builders, trace sources, register block (core packed alone) | 66,472 | 65,132 | runs/area-core-glue.md |
| SDRAM controller | 3,109 | 2,040 | runs/sdram-controller.md |

The four port parsers' QP enable copies (63a044d, 782 cells fewer in the
core packed alone) came after this netlist and are not in it.

## Place and route of 718db5f

Four seeds were placed with the static placer. Seeds 2 and 3 were routed with
router2 on two threads. Seeds 1 and 4 started with router1 and were restarted
with router2 on three threads when router1 showed the same stall as in the
previous run.

    flow/pnr.sh 1|4 --router router2 --threads 3
    flow/pnr.sh 2 --router router2 --threads 2 --router2-heatmap build/top/seed2/heat
    flow/pnr.sh 3 --router router2 --threads 2

Estimates after placement:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50 MHz | 20.70 | 21.34 | 21.41 | 18.54 |
| clk_tx | 125 MHz | 52.73 | 62.78 | 58.67 | 66.68 |
| eth_rxc[0] | 125 MHz | 109.79 | 158.28 | 96.64 | 173.61 |
| eth_rxc[1] | 125 MHz | 116.96 | 164.74 | 92.75 | 146.76 |
| eth_rxc[2] | 125 MHz | 160.51 | 193.65 | 175.93 | 173.61 |
| eth_rxc[3] | 125 MHz | 174.58 | 168.58 | 176.30 | 165.81 |
| usb_clk | 60 MHz | 89.70 | 72.65 | 102.21 | 86.81 |

Placement took about 20 to 27 minutes a seed with the machine shared. Router2's
overused wires by iteration (each iteration took five to ten minutes):

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 120,604 | 122,886 | 121,424 | 120,847 |
| 2 | 86,509 | 89,214 | 86,334 | 87,071 |
| 3 | 70,731 | 75,443 | 70,805 | 72,558 |
| 4 | 65,415 | 71,381 | 65,613 | stopped |
| 5 | 65,851 | 72,397 | 66,026 | |
| 6 | 68,639 | 75,829 | 68,727 | |
| 7 | | | 72,959 | |
| 8 | | | 77,793 | |
| 9 | | | 83,128 | |

Every seed reached its lowest overuse at the fourth iteration and then rose
again while the routed wire count grew from 1.44 to 1.61 million, which is
what the 96% run did at its fifth. Router1 on seeds 1 and 4 had 266,815 and
299,982 arcs left after 1,452 s and 982 s before they were restarted. Seed 4
was stopped at its third iteration to free a core for the floorplan
experiment below, and seeds 1 and 2 were stopped after their sixth iteration
to free the machine for the netlist and four-state runs. Seed 3 was stopped
after its ninth.

    Info:     iter=4 wires=1556979 overused=65613 overuse=69210 archfail=NA   (seed 3)
    Info:     iter=7 wires=1609039 overused=72959 overuse=76873 archfail=NA   (seed 3)

## Where the wires go

A placement of seed 3 was written with `--no-route` and its half-perimeter
wire length was summed by the unit that names each net. The tracker banks and
the message unit are large but local, with 4.6 and 4.8 tiles a net. The
payload memory takes a fifth of the wire length with a tenth of the nets:

| Unit | Wire length (tiles) | Share | Nets | Tiles a net |
|---|---|---|---|---|
| tracker banks (four) | 152,164 | 20.9% | 33,054 | 4.6 |
| payload memory, allocator and packet table | 148,217 | 20.3% | 11,981 | 12.4 |
| message unit | 123,037 | 16.9% | 25,474 | 4.8 |
| translation cache | 48,303 | 6.6% | 7,576 | 6.4 |
| core glue between units | 41,218 | 5.7% | 3,866 | 10.7 |
| everything else | 215,753 | 29.6% | 55,649 | 3.9 |
| total | 728,692 | | 137,600 | 5.3 |

Within the payload memory, the registered read data of the 18 groups
(`group_out`, 2,466 nets) and the raw read data (`rdata`, 2,466 nets) take
82,288 tiles, and the 137-bit write bus alone 20,011 (146 tiles a bit). The
device has four rows of 52 block RAMs (Y 22, 46, 70 and 82), and with 207 of
208 in use every unit's block RAMs are spread over all four. The payload's 72
sat 25, 24, 20 and 3 to a row, so its read multiplexer gathers 2,466 bits over
60 rows and the whole width of the device.

The router2 congestion map of seed 2's first iteration shows no hot spot:
every 8 x 8 tile block outside the edges holds 500 to 3,000 overused wire
uses. By wire type the overuse sits on the length-2 and length-6 wires, the
vertical ones most (V02 25,500, H06 17,400, H02 13,600, V06 9,000). The nets
with the most overuse were the core reset (13,622 LSR loads, routed in the
fabric), the constant-zero net and the payload's write address and lane
selects. nextpnr promotes only clock nets to the globals, and in a small test
design with eight clocks a reset driven through a DCCA was left off the
globals as well, because the eight global lines that reach the fabric were
taken by the clocks.

## Experiments

| Run | Change | Router | Result |
|---|---|---|---|
| snapshot, seed 1 | netlist of the cuts in progress (74,541 cells) | router1 | 236,429 of about 358,000 arcs left after 2,262 s, the same pace as at 96% |
| snapshot, seed 2 | the same | router2 | 77,624 overused wires at iteration 3 |
| seed 5 | heap placer, `--placer-heap-beta 0.7` to spread the cells | router2 | 129,970, 100,913, 90,293 overused at iterations 1 to 3, worse than the static placer |
| seed 6 | `--no-tmdriv`, placement by wire length only | router2 | 123,107, 86,495, 71,389, the same as timing-driven placement |
| seed 7 | the payload's 72 block RAMs constrained to a region over the rows at Y 46 and 70 (a `--pre-place` script, not committed) | router2 | 121,787, 88,607, 73,894 and 69,191 overused at iterations 1 to 4, the same as without |
| synthesis | without `-nowidelut` | | 55,264 LUT4, 6,450 PFUMX, 719 L6MUX21, 75,890 logic cells, more than with `-nowidelut` |

The seed 7 run was stopped at its fourth iteration, before it wrote a
placement, so whether the static placer kept the region constraint was not
checked. Its script reported 72 block RAMs constrained.

## Cause and next step

Cutting 6,360 logic cells, from 96% to 88.5%, did not change how the routers
behave. Router2 brings the overuse down to about 65,000 wires by its fourth
iteration and then lengthens routes without reducing it, and router1 stalls at
the same pace. The wire demand is spread over the whole device, so no single
unit is the cause. Two features of the netlist add to it. Every block RAM site
is taken, so each unit's memories are scattered over four rows and its logic
must reach them vertically. And the payload memory's buses, which by design
touch all 72 of its block RAMs, run over most of the device.

The next attempt should combine a floorplan that keeps the payload memory in
two adjacent block-RAM rows and the units' own memories near their logic,
fewer block RAMs in use (the message unit holds 29 against 11 planned), and a
smaller message unit. Its block table's two compares account for at most
about 1,400 of its 17,349 cells (runs/ooc-msgunit.md, Size of the block
table), so the cut has to reach the rest of the unit as well.

## Not checked

No seed routed, so this run gives no routed Fmax, hold figure, Gray-skew check
or bitstream. The placement drawing (full-size-3-placement.png) is seed 3's
`--no-route` placement, which repeats seed 3 of the table above.
