# Area of the register block, trace queue and ack builder

The full image packed into 80,381 of 83,640 logic cells and did not route (the run record "Whole image brought within the device"), so the smaller core blocks were measured alone and cut where their cells were. Each block was synthesized with the image's options and packed out of context. Logic cells are the packed TRELLIS_COMB count, in which a CCU2C counts two and a TRELLIS_DPR16X4 about six.

```
yosys -p "read_slang rtl/core/rrs_pkg.sv <files> rtl/wrap/ecp5/*.sv --top <top>; synth_ecp5 -top <top> -nowidelut -nodsp -json <top>.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --out-of-context --json <top>.json --pack-only
```

rrs_core_trace was measured inside a wrapper that gives it the core's 34 sources with their fixed codes and data widths, because alone it keeps bits that the flat design drops. The whole core was also synthesized and packed the same way (`--top rrs_core`, every file of rtl/core, rtl/lib and rtl/wrap/ecp5), with the other units at the same revision before and after.

## Results

| Block | Before | After | LUT4 | CCU2C | DPR16X4 | EBR |
|---|---|---|---|---|---|---|
| rrs_regs with rrs_core_counters | 4,031 | 3,811 | 2,629 to 2,473 | 498 to 458 | 0 to 4 | 1 |
| rrs_ack_tx, one port | 1,234 | 1,011 | 836 to 631 | 76 to 65 | 32 to 34 | 1 |
| rrs_core_trace, 34 sources | 1,408 | 1,240 | 1,358 to 1,190 | 20 | 0 | 0 |
| rrs_core (all units) | 66,472 | 65,132 | 49,614 to 48,408 | 3,277 to 3,194 | 1,337 to 1,349 | 187 |

With four ack builders the blocks give back 1,280 cells when measured alone and 1,340 in the packed core, where flip-flops fell from 35,366 to 35,335. rrs_core_holes (909), rrs_core_free (136), rrs_core_table (62) and rrs_core_outcome (22) were measured and left as they are. No block RAM was added.

## Ack builder

Flag bit 1 of each queued entry sat in 32 flip-flops, because a merge ORed the new flag into the old one and the slot memory's read port belongs to the frame builder. A merge can only set the flag, so the flag now has a 32 x 1 distributed RAM of its own that is written at the merged slot only when the new entry carries the flag, and at the tail on an append. This removed the write decoders of both slot pointers and the 32-way read mux, and gave 157 of the 223 cells per port.

The IPv4 header checksum was a five-term adder tree and two folds per port. It is now one 17-bit adder that adds a halfword of the addresses each cycle with an end-around carry in a six-cycle loop, so a changed address reaches the header within 13 cycles. The one-hot word selects of the header shift along instead of being decoded from the word count.

## Trace queue and register block

The trace queue held an 8-bit code per source, although every source has a fixed code. The code is now read from the source's input as the event leaves, and the data is an AND-OR on the one-hot grant. The register block read the enable bit of the addressed QP through a 256-way mux on qp_enable. It now reads a copy of qp_enable kept in four DPR16X4 as the request is taken, with a written flag per RAM word because the RAM has no reset. The clamps of hole_timeout and wait_limit compared the whole 32-bit write data with carry chains and now test the upper bits for zero.

Two further changes were measured and dropped. An AND-OR select for the counter sweep saved 101 cells in one version of the register block and cost 271 in another, which is within the spread that abc gives this block, so the mux stays. Decoding the counter index as the request is taken cost 187 cells.

## Timing

flow/ooc.sh at 66.7 MHz, seed 1:

| Block | Before | After |
|---|---|---|
| rrs_regs with rrs_core_counters | 46.86 MHz (failed) | 71.71 MHz |
| rrs_ack_tx | 81.99 MHz | 85.06 MHz |
| rrs_core_trace, 8 sources | 113.21 MHz | 138.12 MHz |

The register block already failed out of context before these changes. ooc.sh synthesizes without -nodsp, and yosys put a MULT18X18D into the counter index, whose block products (x 6, x 10, x 7) feed the counter RAM address and the sweep select in the decode cycle. The products are now written as shifts. The image's own synthesis uses -nodsp, so it never had the multiplier.

```
ERROR: Max frequency for clock 'clk': 46.86 MHz (FAIL at 66.70 MHz)
Info: Max frequency for clock 'clk': 71.71 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'clk': 85.06 MHz (PASS at 66.70 MHz)
```

## Not covered

The cut is short of the 1,500 cells asked of these blocks. The core figure comes from packing rrs_core alone, not the full image, and no place and route was run. The top-level testbench was run in the behavioral build only (short cases), not in the ECP5 build. Each of the four rrs_port_rx lanes also reads qp_enable through a 256-way mux, which the same distributed-RAM copy could replace.

## Enable copies in the parsers

Every rrs_port_rx lane read the enable bit of its packet's QP from the 256-bit qp_enable vector through a 256-way mux, and the register block kept that vector in 256 flip-flops for no other reader. The register block now sends out the row write that already updates its own enable RAM (qp_enable_write, qp_enable_row and qp_enable_data, the whole row after the change). Each parser keeps a 16 x 16 copy in four DPR16X4, with row qp[3:0] and bit qp[7:4], and a written flag per row that reset clears because the RAM has none. The parser reads its copy with the packet's qp in the cycle where it read qp_enable before, so a frame still sees the bit held in the cycle in which its lane word 14 is taken. The register block and the four copies take a write at the same clock edge, so the bit is unchanged for a write in any cycle around the header check and after a reset. No register read used qp_enable, so it was removed.

The figures were taken with the commands above, `rrs_port_rx` and `area_port_rx` (the counters as the image connects them) with rtl/core/rrs_port_rx.sv, and `rrs_regs` with rtl/core/rrs_core_counters.sv.

| Block | Before | After | LUT4 | CCU2C | DPR16X4 | Flip-flops |
|---|---|---|---|---|---|---|
| rrs_port_rx | 1,007 | 871 | 683 to 509 | 122 to 127 | 0 to 4 | 857 to 877 |
| rrs_port_rx in area_port_rx | 846 | 698 | 594 to 412 | 90 to 93 | 0 to 4 | 640 to 660 |
| rrs_regs with rrs_core_counters | 3,811 | 3,559 | 2,473 to 2,221 | 458 | 4 | 2,360 to 2,104 |
| rrs_core (all units) | 60,858 | 60,076 | 44,650 to 43,754 | 3,163 to 3,168 | 1,270 to 1,286 | 36,177 to 36,001 |

Four lanes as the image connects them and the register block give back 844 cells when measured alone, and 782 in the packed core, which was synthesized as in the earlier section with the other units at the same revision before and after. The core figure before is lower than the 65,132 of the earlier section because other units have been cut since.

flow/ooc.sh at 66.7 MHz, seed 1:

| Block | Before | After |
|---|---|---|
| rrs_port_rx | 133.85 MHz | 133.12 MHz |
| rrs_regs with rrs_core_counters | 71.71 MHz | 77.13 MHz |

```
Info: Max frequency for clock 'clk': 133.12 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock 'clk': 77.13 MHz (PASS at 66.70 MHz)
```

The parser testbench now writes the enables through the row port as the register block does. It checks that no QP takes a frame after reset until its row is written, that a write made up to the cycle before lane word 14 is taken reaches the frame and a write in that cycle or the next does not, and it runs 600 random frames while QPs are turned on and off. The same testbench passed against the previous parser with the flip-flop vector rebuilt from the row writes, and a lockstep run of both parsers over its 421,972 cycles found no difference. Removing the written flags, or forwarding a write to the read in its own cycle, or delaying the write by a cycle each failed the testbench.

The port and core unit tests, lint, the short top-level cases in the behavioral build and message_lengths in the ECP5 build passed with the change. The row write now runs from the register block to the RAM write enables of the four parsers, which sit near their ports. That path crosses blocks and is timed only in the image, which was neither packed nor routed with the change.

## Out-of-context synthesis without DSP blocks

flow/ooc.sh now synthesizes with `-nodsp`, as the image's own synthesis does,
so that no unit is timed alone with a multiplier that the image never has.
With it the register block as committed gives the same figures as before, and
the constant multiplies that the shifts replaced cost cells and speed even
without a DSP block:

| Counter index | Logic cells | Fmax, seed 1 |
|---|---|---|
| shifts (as committed), `-nodsp` | 3,559 | 77.13 MHz |
| constant multiplies, `-nodsp` | 3,663 | 62.84 MHz (fails 66.7) |

    flow/ooc.sh rrs_regs <folder> 66.7 rtl/core/rrs_core_counters.sv rtl/core/rrs_regs.sv
