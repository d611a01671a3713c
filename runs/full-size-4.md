# Full-size run with the block RAMs fixed, at 84% of the logic cells

This is the third attempt to route the whole image, after 96%
(runs/full-size-2.md) and 88.5% (runs/full-size-3.md). It combines three
changes: a block-RAM floorplan, smaller tracker banks and a smaller message
unit. The image was synthesized with `flow/synth.ys` and packed with
`make pack`. Every run used the static placer and router2 on two threads,
unless the table says otherwise.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|---|
| 718db5f (runs/full-size-3.md) | 53,395 | 4,280 | 1,503 | 43,177 | 207 | 74,021 (88.5%) |
| b7a4d89 | 52,400 | 4,284 | 1,519 | 43,001 | 207 | 73,138 (87.4%) |
| 650daa7, tracker and message unit cuts, per-group payload registers | 50,420 | 4,237 | 1,344 | 44,536 | 207 | 70,002 (83.7%) |
| 03b58e5, as 650daa7 without the per-group payload registers | 50,445 | 4,237 | 1,344 | 41,901 | 207 | 70,025 (83.7%) |

Against the estimates of 47,600 LUTs and 151 RAMs, 03b58e5 is 6% over in
LUT4 and 37% over in block RAMs. The tracker banks (3,832 logic cells each,
runs/ooc-tracker.md) and the message unit (15,920, runs/ooc-msgunit.md) are
still the units furthest over their shares.

## Block-RAM floorplan

Without a floorplan, the placer has to use 207 of the 208 block-RAM sites, so
each unit's memories end up spread over all four rows. flow/place_dump.py
writes a placement before routing, tools/ebr_floorplan.py gives each block
RAM the site nearest the cells it shares nets with, and flow/ebr_sites.py
fixes the block RAMs at those sites before the next placement starts
(doc/floorplan.rst). The committed table comes from run e2s3 below, which
was itself placed on a table made from run e0. Runs e0 to e3s3 and r1s3
called nextpnr-ecp5 directly with the options of flow/pnr.sh, and their
tables were bound by a script outside the repository that does what
flow/ebr_sites.py does.

| Run | Netlist | Seed | Block RAMs | HPWL after legalisation | Overused wires, router2 iterations 1 to 9 | Lowest |
|---|---|---|---|---|---|---|
| e0 | b7a4d89 | 3 | placer's own sites | 887,892 | 121,954, 88,548, 74,880, 70,529, stopped | |
| e1 | b7a4d89 | 3 | placer's own, `--router2-alt-weights` | 887,892 | 79,751, 76,619, 73,557, 71,317, 70,110, stopped | |
| e2s1 | b7a4d89 | 1 | table from e0 | 706,374 | 111,342, 75,294, 57,294, 49,329, 46,022, 45,530, 46,961, 48,684, 51,124 | 45,530 |
| e2s3 | b7a4d89 | 3 | table from e0 | 699,783 | 110,459, 74,338, 56,158, 47,353, 44,360, 43,373, 44,499, 46,361, 48,792 | 43,373 |
| e3s3 | b7a4d89 | 3 | table from e2s3 (committed) | 693,631 | 110,171, 73,690, 55,264, 46,188, 43,156, 42,236, 42,604, 44,804, stopped | 42,236 |
| r1s3 | b7a4d89 | 3 | as e3s3, router1 | | 159,066 arcs left after 2,207 s, 158,838 after 1,723 s | |

Fixing the block RAMs shortened the placed wire length by 21% and cut the
overuse by a third at every iteration. A second round of the table gained
about 1% more. Router2's alternative weights started lower but fell more
slowly, and matched the default weights by the fifth iteration. Router1 went
faster than in the earlier runs, but still stalled near 159,000 arcs, as it did
there.

## Per-group payload registers

Yosys merges the payload memory's 18 per-group write and read registers into
one set, so a single 137-bit register drives all 72 block RAMs. In ad0f9e1
each group loaded its own copy, with a clock enable of its own, which kept
the copies apart (rrs_payload_ram alone went from 3,952 to 6,587 flip-flops).
Runs f1 to f4 placed 650daa7 with the copies, and runs ab1 to ab4 placed the
same RTL without them, which is 03b58e5. All eight used the committed table.
f1 to f4 and ab2 and ab4 were run with `flow/pnr.sh SEED --router router2
--threads 2` (f1 also with `--router2-heatmap`), and ab1 and ab3 with the same
options and the same table bound by a script outside the repository.

| Run | Netlist | Seed | HPWL after first / second legalisation | Annealer wire length | Overused wires, iterations 1 to 7 | Lowest |
|---|---|---|---|---|---|---|
| f1 | 650daa7 | 1 | 721,448 / 720,560 | | 112,082, 77,574, 60,501, 53,065, 51,168, 51,832, 53,792 | 51,168 |
| f2 | 650daa7 | 2 | 721,825 / 719,357 | | 112,238, 77,413, 60,330, 52,866, stopped | |
| f3 | 650daa7 | 3 | 722,567 / 717,015 | 651,956 | 112,092, 76,910, 59,814, 52,729, 50,635, 51,004, 53,207 | 50,635 |
| f4 | 650daa7 | 4 | 721,961 / 722,094 | | 112,236, 76,633, 59,893, stopped | |
| ab1 | 03b58e5 | 1 | 624,687 / 687,312 | 611,568 | 105,859, 70,323, 51,367, 42,585, 38,728, 37,546, 38,295 | 37,546 |
| ab2 | 03b58e5 | 2 | 624,569 / 680,840 | 609,244 | 105,652, 69,892, 51,107, 42,270, 38,499, 36,880, 37,139 | 36,880 |
| ab3 | 03b58e5 | 3 | 625,126 / 681,008 | 607,882 | 105,350, 69,635, 51,354, 42,080, 38,125, 37,155, 37,884 | 37,155 |
| ab4 | 03b58e5 | 4 | 624,457 / 681,261 | 609,476 | 106,076, 70,400, 52,206, 43,593, 39,741, 38,496 | |

The copies cost about 95,000 tiles of wire length, which is 15% of the
image. By net, router2's heat map of f1 at its fourth iteration charged 22%
of the overuse to the payload, and within it 2,896 to the 1,643 nets from the
copies to the block RAMs. Each group's 155 flip-flops sit in the same rows as
its block RAMs, whose routing channels the read data and the group outputs
already fill. The copies were taken out again (03b58e5), and doc/floorplan.rst
says why.

## Where the overuse is

Router2's heat map of f1 at the fourth iteration, by the unit that names
each net:

| Unit | Overused wire uses | Share |
|---|---|---|
| tracker banks (four) | 26,812 | 23.0% |
| payload memory, allocator and packet table | 25,539 | 21.9% |
| message unit | 22,760 | 19.5% |
| ack builders | 6,791 | 5.8% |
| register block | 6,296 | 5.4% |
| everything else | 28,613 | 24.4% |
| total | 116,811 | |

By wire type, the length-2 wires are the fullest. Of the device's 192,000
V02 wires, 143,773 are in use (75%), and of its 191,008 H02 wires, 137,641
(72%). The H06 wires are at 67% and the V06 wires at 53%. The single nets
with the most overuse are the core reset (875), which reaches 12,854
flip-flops through the fabric in 03b58e5, and the constant-zero net (211).

## Estimates after placement

| Clock | Target | ab1 | ab2 | ab3 | ab4 | f1 | f3 |
|---|---|---|---|---|---|---|---|
| clk_core | 50 MHz | 27.42 | 25.75 | 26.74 | 26.73 | 27.30 | 27.28 |
| clk_tx | 125 MHz | 78.72 | 81.09 | 84.49 | 81.50 | 80.89 | 80.28 |
| eth_rxc[0] | 125 MHz | 167.34 | 160.36 | 167.17 | 168.92 | 105.23 | 102.15 |
| eth_rxc[1] | 125 MHz | 150.20 | 142.25 | 158.78 | 157.53 | 119.56 | 112.87 |
| eth_rxc[2] | 125 MHz | 172.89 | 184.77 | 182.48 | 188.43 | 174.40 | 184.37 |
| eth_rxc[3] | 125 MHz | 163.61 | 165.29 | 170.53 | 174.22 | 155.71 | 157.23 |
| usb_clk | 60 MHz | 90.61 | 85.97 | 86.90 | 94.88 | 84.89 | 70.74 |

clk_core rose from about 21 MHz (runs/full-size-3.md, and 23.7 to 24.9 in
e2s1 to e3s3) to about 27 MHz with the message unit's cut. clk_tx, at about
80 MHz, is set by the SDRAM controller, host emulator and trace, which reach
133 to 143 MHz out of context. With the per-group payload registers, the two
left-edge ports fell to 100 to 120 MHz. These are placement estimates, and
the routed delays are not known.

## Cause and next step

The best run, ab2, came down to 36,880 overused wires at its sixth
iteration, against about 65,000 at 88.5% and without the floorplan. Every
seed then rose again, as in the two earlier attempts. This is the third
well-founded attempt to route the image, and the target stays listed as
missed with this figure. Fixing the block RAMs did more than the cell cuts
did. The cuts took 3,100 logic cells out (4% of the device) and lowered the
best overuse from 42,236 (e3s3) to 36,880.

The cause is the same as before. The wire demand is spread over the whole
device, and the length-2 wires are three quarters full everywhere, so there
is no hot spot that a floorplan could relieve. The tracker banks, the payload
memory and the message unit are each charged with about a fifth of the
overuse. The message unit's execute stage can be split, which is also what its
frequency needs (runs/ooc-msgunit.md). The payload's gated group outputs
could move into the block RAMs' own output registers, which would remove
2,466 flip-flops and the nets between them and the block RAMs. That was not
tried. In the tracker banks, the largest remaining parts are the SECDED
logic of the two RAMs (658 LUT4) and the distributed RAMs (420 logic cells),
and no cut larger than the spread of synthesis was left in the bank's own
logic (runs/ooc-tracker.md).

## Not checked

No seed routed, so there is no routed Fmax, hold figure, Gray-skew check or
bitstream. The placement drawing (full-size-4-placement.png) is ab2's
placement, drawn from the dump written before routing. It shows the message
unit in red across the upper middle, the payload memory in green across the
middle rows, the four tracker banks in blue, orange, purple and cyan along
the bottom, and the translation cache in magenta at the left. ab4 was stopped
after its sixth iteration, and the others after their seventh or earlier.
Router1 was tried on b7a4d89 only (r1s3), and on 650daa7 for 1,378 s, where
237,237 arcs were left. Hold, the Gray-skew check and the bitstream need a
routed image and were not run.
