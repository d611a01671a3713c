# Out-of-context timing of the Ethernet port

The port was placed and routed out of context with `flow/ooc.sh` (yosys `synth_ecp5 -nowidelut`, nextpnr-ecp5 for the LFE5U-85F-8BG381, static placer, seed 1). Every target is a third above the clock that the block runs on: 66.7 MHz for the core blocks on clk_core and 166 MHz for the prototype blocks on rx_clk and clk_tx. The receive path was run as `tests/unit/port/ooc_rx_path.sv`, which joins rrs_mac_rx to rrs_speed_bridge_rx. The transmit path (`tests/unit/port/ooc_tx_path.sv`, rrs_speed_bridge_tx and rrs_mac_tx) was not asked for, but clk_tx is a 125 MHz clock as well, so it was run too.

```
flow/ooc.sh rrs_port_rx build/port/ooc/port_rx 50 rtl/core/rrs_port_rx.sv
flow/ooc.sh rrs_ack_tx  build/port/ooc/ack_tx  50 rtl/lib/rrs_arbiter_rr.sv rtl/core/rrs_ack_tx.sv
flow/ooc.sh ooc_rx_path build/port/ooc/rx_path 125 rtl/lib/rrs_sync2.sv rtl/lib/rrs_fifo_async.sv \
    rtl/fpga/rrs_mac_crc.sv rtl/fpga/rrs_mac_rx.sv rtl/fpga/rrs_speed_bridge_rx.sv tests/unit/port/ooc_rx_path.sv
flow/ooc.sh ooc_tx_path build/port/ooc/tx_path 125 rtl/lib/rrs_sync2.sv rtl/lib/rrs_fifo_async.sv \
    rtl/fpga/rrs_mac_crc.sv rtl/fpga/rrs_mac_tx.sv rtl/fpga/rrs_speed_bridge_tx.sv tests/unit/port/ooc_tx_path.sv
```

## Results

| Block | Clock | Target | Routed Fmax | LUT4 | CCU2C | DPR16X4 | FF | EBR | Placed COMB |
|---|---|---|---|---|---|---|---|---|---|
| rrs_port_rx | clk | 66.7 MHz | 142.88 MHz | 711 | 205 | 0 | 892 | 0 | 1,229 |
| rrs_ack_tx | clk | 66.7 MHz | 85.06 MHz | 673 | 76 | 34 | 503 | 1 | 1,083 |
| rrs_mac_rx + rrs_speed_bridge_rx | rx_clk | 166 MHz | 194.25 MHz | 439 | 67 | 10 | 348 | 2 | 667 |
| (same run, core side) | clk | 66.7 MHz | 127.68 MHz | | | | | | |
| rrs_speed_bridge_tx + rrs_mac_tx | clk_tx | 166 MHz | 181.55 MHz | 248 | 55 | 9 | 252 | 1 | 450 |
| (same run, core side) | clk | 66.7 MHz | 283.45 MHz | | | | | | |

Every block meets its target. The core side of both bridges was constrained to 125 MHz in these runs, because ooc.sh gives one frequency to every clock, so its figure is pessimistic.

```
Info: Max frequency for clock 'clk': 142.88 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock 'clk': 85.06 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock 'rx_clk': 194.25 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_tx': 181.55 MHz (PASS at 125.00 MHz)
```

The worst remaining paths are the index compare of header word 14 in the parser (7.0 ns), the merge decision of the ack queue (11.76 ns, from the QP table's block RAM output through the bypass mux, the slot QP compare and the window check into the slot write), a CRC verdict in rrs_mac_rx (5.15 ns) and the transmit buffer's block RAM output into one LUT (5.51 ns, of which 4.26 ns is the DP16KD clock-to-output).

## Changes that the runs decided

| Block | Clock | Before | After | Change |
|---|---|---|---|---|
| rrs_mac_rx + bridge | rx_clk | 150.65 MHz | 194.25 MHz | length and FCS verdicts kept as flags |
| bridge + rrs_mac_tx | clk_tx | 116.29 MHz (failed at 125) | 181.55 MHz | stage after the crossing, registered room, start and frame-start flags |
| rrs_ack_tx | clk | did not elaborate | 85.06 MHz | declaration order, QP table through the SRAM wrapper |

rrs_mac_rx first reached 150.65 MHz on rx_clk. Its critical path ran from the byte counter through the 11-bit compares against 64 and 1,522 bytes and the FCS residue compare into the enables of the output word. The verdicts are now flags updated one byte ahead (`long_enough`, `at_limit`, `crc_good`), so no compare sits between the counter and the output word.

The transmit path first failed at 125 MHz with 116.29 MHz. The crossing FIFO output fed the write-address mux, a pointer subtract and compare, the commit and the frame counter into the busy flag in one cycle. Three changes brought it to 181.55 MHz. A one-word stage after the crossing takes the buffer logic off the FIFO's pop path, and it still takes a word every other clk_tx cycle (62.5 M words/s), above the 50 M words/s that clk_core can write. The room and too-long flags are now registered from the previous cycle's pointers with two words of slack. The MAC's start flag and the bridge's frame-start pulse are registered, because the DP16KD output alone uses 4.26 ns of the 6 ns period. An intermediate run gave 170.50 MHz and, after unrelated edits, 148.28 MHz on the same seed, so the figures move by about 10% with placement.

rrs_ack_tx first failed to elaborate under read_slang (a signal used before its declaration, which Verilator had accepted). After that fix yosys inferred the 256-entry QP index table into a DP16KD and reached 79.43 MHz. The table is now an explicit `rrs_sram_1r1w` read one stage early, with a one-entry bypass for a slot written in the same cycle, so the block RAM is no longer an inference and the colliding read is never issued. That gave 87.28 MHz, and 85.06 MHz after the inline arbiter was replaced by `rrs_arbiter_rr`.

## Not covered

- The RGMII cells (IDDRX1F, ODDRX1F) sit in I/O logic and were not part of any run. Their timing is the pin interface budget, which needs the LPF and the top-level run.
- Only seed 1 was run, and ooc.sh reports setup only. Hold and the other seeds are left to the top-level runs.
- The routed skew of the Gray-coded pointers in the two crossings was not checked, since the crossings are only meaningful in the placed top level.
- The four blocks together use about 3,430 placed COMB cells per port, 13,700 for four ports, against the estimate of 11,200 LUTs for the unit. The EBR use is four per port (receive buffer 2, transmit buffer 1, QP table 1), which is the budget.

## Area cut

The whole image did not fit the device, so the port blocks were cut for logic cells at unchanged behaviour. Cells were counted after packing (TRELLIS_COMB), with yosys and a pack-only nextpnr run. In the image the register block reads only bit 0 of the lane, ack and frame counters, and the drop counter of the transmit bridge is left open, so yosys removes the rest of those counters. The wrappers `tests/unit/port/area_port_rx.sv`, `area_ack_tx.sv` and `area_tx_path.sv` connect the counters the same way, and `ooc_rx_path` already matches the top level.

```
yosys -q -p "read_slang rtl/core/rrs_pkg.sv rtl/core/rrs_port_rx.sv tests/unit/port/area_port_rx.sv \
    rtl/wrap/ecp5/*.sv --top area_port_rx; synth_ecp5 -top area_port_rx -nowidelut -nodsp -json port_rx.json"
nextpnr-ecp5 --85k --package CABGA381 --out-of-context --json port_rx.json --pack-only -l port_rx.pack.log
```

The other three blocks were measured in the same way with the files of the ooc.sh commands above, adding `area_ack_tx.sv` or `area_tx_path.sv` where a wrapper exists.

| Block | Cells before | Cells after | Change |
|---|---|---|---|
| rrs_port_rx | 1,064 | 846 | -218 |
| rrs_ack_tx | 1,016 | 1,001 | -15 |
| rrs_mac_rx + rrs_speed_bridge_rx | 667 | 564 | -103 |
| rrs_speed_bridge_tx + rrs_mac_tx | 415 | 397 | -18 |
| One port | 3,162 | 2,808 | -354 (11.2%) |
| Four ports | 12,648 | 11,232 | -1,416 |

Block RAM use stays at four per port.

The parser carried 24-bit and 17-bit arithmetic for fields whose upper bits can only fail a check that another check already fails. A message length above 1 MiB is a bad header, so the last packet index is kept in 10 bits and the size of the last segment is prepared when word 13 is taken. An index with any of bits 15:10 set fails the fields check, so the segment check compares 11 bits. The IPv4 checksum now starts from 0xf7ff, which cancels the EtherType 0x0800 in one's complement, so word 3 is summed whole like words 4 to 7. At most eleven words are summed, so the upper nibble of the sum stays below 12 and one fold without carry out decides. The checksum is good when bits 15:4 of the sum are all ones and bits 3:0 are the complement of bits 19:16, which replaces two adders with a compare. The payload byte count is 11 bits, enough for the 1,026 bytes of a good segment, and the UDP and total length compares were narrowed.

In rrs_mac_rx the indexed byte write into the packing word had become a shifter, and a case on the byte count now writes it. A complete word waits in the output register, not yet valid, instead of a separate pending register. The frame counter of rrs_speed_bridge_rx has the pointer width, and its reset drops are added as one small sum. In rrs_ack_tx the frame word is an and-or of its sources, selected by one-hot registers decoded a word ahead, and the pad counter of rrs_mac_tx is 6 bits and saturates.

| Block | Clock | Target | Fmax before | Fmax after | Placed COMB before | Placed COMB after |
|---|---|---|---|---|---|---|
| rrs_port_rx | clk | 66.7 MHz | 142.88 MHz | 133.85 MHz | 1,229 | 1,007 |
| rrs_ack_tx | clk | 66.7 MHz | 85.06 MHz | 84.19 MHz | 1,083 | 1,075 |
| rrs_mac_rx + rrs_speed_bridge_rx | rx_clk | 166 MHz | 194.25 MHz | 176.74 MHz | 667 | 564 |
| (same run, core side) | clk | 66.7 MHz | 127.68 MHz | 128.90 MHz | | |
| rrs_speed_bridge_tx + rrs_mac_tx | clk_tx | 166 MHz | 181.55 MHz | 180.05 MHz | 450 | 437 |
| (same run, core side) | clk | 66.7 MHz | 283.45 MHz | 278.40 MHz | | |

```
Info: Max frequency for clock 'clk': 133.85 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock 'clk': 84.19 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock 'rx_clk': 176.74 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_tx': 180.05 MHz (PASS at 125.00 MHz)
```

These are the same ooc.sh runs on seed 1, and every block still meets its target. The placed counts keep every counter bit, because ooc.sh exposes the counters as outputs.

The aim of a quarter fewer cells was missed, with 11.2% against 25%. Most of what remains sits in logic that the block boundaries fix. The lookup of `qp_enable[qp]` in rrs_port_rx is a 256-to-1 multiplexer of 225 cells per port (measured by tying it to bit 0), and with LUT4 cells and no wide multiplexers it has no smaller form inside the block. The choice of one of the four bank entries (57 bits) in rrs_ack_tx costs 184 cells per port, and all four transmitters choose from the same four entries. A 16-entry ack queue would save 127 cells per port, but the 32-entry depth is already listed among the known issues as too shallow for a timeout sweep. The wide counters of rrs_port_rx and rrs_ack_tx were kept, because yosys removes all but bit 0 of them in the image and the unit tests read them.

After the change the port unit tests (88 checks, every planted fault caught), the core-level cases, the short top-level cases in the behavioral and ecp5 builds, the quick prototype tests and the lint pass. The whole image was not synthesized again, so the saving in it is taken from the wrappers alone, and only seed 1 was placed.
