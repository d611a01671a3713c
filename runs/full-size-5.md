# Full-size placement of c2d45e5 and a new block-RAM table

`make pnr` on c2d45e5 stopped before placement: flow/ebr_sites.py found block
RAMs that constraints/ebr_sites.txt does not name, because the 256-entry ack
queues renamed four block RAMs after the table was made from b7a4d89. The
check did its job, but no full-size run could start from the committed tree.

One seed was then run with the placer choosing the block-RAM sites
(`RRS_EBR_SITES=none`, the options of flow/pnr.sh, router2 on two threads),
and the table was generated again from that placement with
tools/ebr_floorplan.py. It names all 207 block RAMs of the netlist of this
commit, which was checked against the synthesized netlist; the old table
missed four.

| Figure | c2d45e5, seed 1, placer's own sites |
|---|---|
| TRELLIS_COMB after packing | 73,384 (87.7%) |
| HPWL after the first legalisation | 887,446 |
| Overuse, router2 iterations 1 to 5 | 151,482, 102,844, 86,643, 83,354, 85,191 |
| clk_core / clk_tx estimate after placement | 21.44 / 86.30 MHz |

Router2's overuse turned up at the fifth iteration, as in every earlier
attempt, and the run was stopped there. The figures are worse than those of
03b58e5 with a table (runs/full-size-4.md), as expected of a fuller netlist
placed without one.

The core reset reaches 13,849 flip-flops, the system reset 3,304 and the
clk_tx reset 1,401, all through the fabric. A try to carry them on global
networks by inserting DCCA cells into the synthesized netlist was stopped
before routing: nextpnr promoted stray nets together with the three resets,
and its global router gives fabric-driving globals only the networks 0 to 7,
which the eight clocks can take first. It is not known whether resets on
globals would help, and no RTL was changed for it.

Not run: placement with the new table, any routed figure, the other seeds.
