# SECDED encoder and decoder restructured

The SECDED code is unchanged. Data bit d still sits at the d-th Hamming position that is not a power of two, the eight check bits follow the data and the overall parity is bit 136, so the stored words and the error injection are the same as before. Only the logic that computes the code was rewritten.

The old encoder and decoder built every check bit as one wide XOR over the data bits whose position has that bit set, which puts each data bit into about four parity trees. The position now splits into a row (bits 7:4) and a column (bits 3:0). Each data bit goes into one row parity and one column parity, check bits 0 to 3 are sums of column parities and check bits 4 to 7 are sums of row parities. The overall parity is folded onto the same sums, taking the columns of even weight and the rows of odd weight, so the encoder never builds a 136-input tree. The decoder takes its parity from the column parities and the received check bits. It decodes the syndrome in three parts (bits 2:0, bits 5:3, and bits 7:6 together with the parity), so the correction of each data bit is one four-input function. The single and double flags come from the same one-hot signals, which also removes the carry chain of the old `syndrome <= 136` compare.

## Results

Each unit was synthesized alone with `synth_ecp5 -nowidelut -nodsp` and packed with `nextpnr-ecp5 --85k --package CABGA381 --out-of-context --pack-only`. rrs_ecc_ram is at DEPTH 512. Depth is the longest path in cells, from `ltp -noff` on the mapped netlist.

| Unit | Before | After | Change |
|---|---|---|---|
| rrs_ecc_ram, logic cells (TRELLIS_COMB) | 454 | 380 | -16.3% |
| rrs_ecc_ram, LUT4 | 444 | 378 | -66 |
| rrs_ecc_ram, CCU2C | 2 | 0 | |
| rrs_secded_enc, LUT4 | 140 | 102 | |
| rrs_secded_enc, depth | 6 | 4 | |
| rrs_secded_dec, LUT4 | 297 | 270 | |
| rrs_secded_dec, CCU2C | 2 | 0 | |
| rrs_secded_dec, depth | 9 | 7 | |

```
before  Info:          TRELLIS_COMB:     454/  83640     0%
after   Info:          TRELLIS_COMB:     380/  83640     0%
```

The aim of a quarter fewer cells (340 or less) is not met. About 150 of the remaining cells are the correction itself, one LUT per data bit and 19 one-hot decoders, and cannot shrink while every output bit needs its own LUT. The parity trees are close to the count that this row and column scheme allows, about 98 LUTs for the encoder and 106 for the syndrome and parity. Variants that were tried and measured worse or equal in rrs_ecc_ram (378 to 386 LUT4): the correction from two 16-way and 9-way halves with the parity in every bit, the parity folded into the row half, the old compare per bit on the new syndrome, the decoder parity from the syndrome, and the overall parity of the encoder from the check bits. A `keep` on the one-hot signals made the decoder larger.

## Timing

Both units were placed and routed with `flow/ooc.sh` (nextpnr-ecp5, speed 8, static placer, seed 1) against 66.7 MHz, once with the old encoder and decoder and once with the new ones, on the same tracker files.

| Run | Before | After |
|---|---|---|
| rrs_ecc_ram DEPTH 512, Fmax | 90.16 MHz | 92.00 MHz |
| rrs_ecc_ram worst path (EBR to rdata) | 11.09 ns, 5.52 ns logic | 10.87 ns, 5.52 ns logic |
| rrs_tracker_bank, Fmax | 77.35 MHz | 71.89 MHz |
| rrs_tracker_bank, TRELLIS_COMB | 5,033 | 4,928 |

```
flow/ooc.sh rrs_tracker_bank <out> 66.7 rtl/lib/*.sv rtl/core/rrs_tracker_pkg.sv rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv
Info: Max frequency for clock    'clk': 71.89 MHz (PASS at 66.70 MHz)
Info: 2.73 ns logic, 11.18 ns routing
```

In neither tracker run is the decode the worst path. The old run ends at the state RAM read address (lane_read to state_raddr), the new one at b_verdict through the a_d compare, with 11.18 of its 13.91 ns in routing. The drop is placement and not the decode, whose path in rrs_ecc_ram is shorter. The tracker files were being changed at the same time, so these figures hold only for the tree of this run.

## Equivalence

Because the code is the same, the new modules must match the old ones on every word. The encoder is linear, so `tb_secded_equiv` checks it on the zero word and all 128 unit vectors, which covers every input, and on 1,000 random words. For the decoder the testbench compares data and both flags against a decoder written bit by bit from the Hamming positions, on these words:

| Set | Words |
|---|---|
| clean words and every single flip of 137 bits, on 64 data words | 8,832 |
| every pair of the 137 bits on 4 data words, and 200,000 random pairs | 237,264 |
| random 137-bit words (three or more flips in almost every case) | 100,000 |

The same testbench was built once against the old `rrs_secded_enc` and `rrs_secded_dec` and passed, so the reference is the old behaviour. A formal check of the old against the new decoder with `yosys-abc cec` did not finish within 30 minutes and was stopped, so equivalence rests on these sets.

## Tests

| Command | Result |
|---|---|
| `python3 tests/unit/lib/run.py` | 50 passed, 0 failed |
| `tests/unit/tracker/run.sh quick` | 1 passed, 0 failed |
| `tests/unit/core/run.sh all` | 19 passed, 0 failed |
| `tests/unit/payload/run.py` | 36 passed, 0 failed |
| `tools/lint.sh` | clean |

Not run: the top-level testbench, the full-image synthesis and the mutation run. Row 4 of the mutant table names line 43 of rrs_secded_dec.sv, which is gone after the rewrite.

## Decoder recomputes through the encoder

The decoder had its own copy of the row and column masks and parity trees of
the encoder. It now instantiates `rrs_secded_enc` on the data as read and takes
the syndrome as the stored check bits XOR the recomputed ones, and the overall
parity as `code[136] ^ again[136] ^ ^syndrome`, which equals the parity of all
137 bits. The check matrix is then defined once. An `rrs_ecc_ram` of 512 words
packs into 386 logic cells instead of 380 (384 LUT4 instead of 378), and its
longest topological path (`ltp -noff`) is 15 levels instead of 16.
`tb_secded_equiv` and `tb_secded` pass unchanged (4 passed each; the library
run 50 passed, 0 failed). The decoder still carries its own copy of the
`positions()` function, because the two modules share no package.
