# Placement engines and host-write mux out of context

Each module was synthesized alone and placed and routed out of context on the
LFE5U-85F-8BG381 against a 66.7 MHz clock, with Yosys 0.69 and
nextpnr-0.11.1. The engine run covers one of the two instances.

```
flow/ooc.sh rrs_place build/place/ooc_place 66.7 rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_place.sv
flow/ooc.sh rrs_host_mux build/place/ooc_mux 66.7 rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_host_mux.sv
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/place/ooc_<top>/<top>.json \
  --out-of-context --freq 66.7 --placer static --seed N
```

The script runs seed 1. Seeds 2, 3 and 4 were run on the same netlists with
the last command.

## Results

| Module       | LUT4 in all | logic | carry | LUT RAM | FF  | EBR | Fmax seed 1 | seeds 2, 3, 4 (MHz) |
|--------------|-------------|-------|-------|---------|-----|-----|-------------|---------------------|
| rrs_place    | 1,829       | 1,445 | 180   | 204     | 815 | 0   | 93.35 MHz   | 99.13, 95.52, 90.28 |
| rrs_host_mux | 3,597       | 2,421 | 354   | 822     | 771 | 5   | 95.79 MHz   | 98.09, 96.38, 100.45 |

The Fmax figures are those after routing. The two engines and the mux
together take 7,255 LUT4 (5,311 of them logic), 2,401 flip-flops and 5 EBRs.

```
rrs_place     Info: Max frequency for clock 'clk': 93.35 MHz (PASS at 66.70 MHz)
rrs_host_mux  Info: Max frequency for clock 'clk': 95.79 MHz (PASS at 66.70 MHz)
rrs_host_mux  Info:               DP16KD:       5/    208     2%
```

## First engine and the fix

The first engine passed at 68.97 MHz, 3% above the target. Its critical path
ran from the beat address and piece registers through the burst decision
(beats left in the piece and in the 64-byte block, the words the burst needs,
and the compare with the word queue count) into the beat register enables,
about 10 LUT levels with three carry chains. Its four two-entry stage queues
were also mapped to LUT RAM, 154 DPR16X4 for 120 bits of depth.

The builder now keeps counters of beats, words and piece beats left that run
down per beat, so the burst decision is a few narrow compares. The four
queues became two job slots in flip-flops that the table lookup, the payload
reads and the builder pass through in order.

| rrs_place            | First version | Final   |
|----------------------|---------------|---------|
| Fmax after routing   | 68.97 MHz     | 93.35 MHz |
| TRELLIS_COMB         | 2,434         | 1,915   |
| TRELLIS_FF           | 542           | 815     |
| TRELLIS_RAMW         | 154           | 34      |

The critical path of the final engine still ends in the burst decision
(address to the pb_word enable, 10.71 ns). That of the mux runs from the
pending record count through the contiguity check and cr_ready to the enable
of record_base (10.44 ns).

## Against the estimate

The plan gives two engines with page split and completions 4,000 LUTs and
4 RAMs. These modules exceed both. The host-write channel is 128 bits wide
rather than 64, which doubles the aligners and the beat multiplexers, and
the replay after an SDRAM-domain reset adds a second aligner in the mux, an
entry queue of 512 x 137 bits that keeps every completion record until it is
acknowledged (4 EBRs) and a retire queue of 512 x 36 bits (1 EBR).

## Not checked

These runs time each module alone. The paths from the engines into the mux,
from the payload read ports into the engines and across the device to the
payload RAM groups are not covered, and no hold figures are reported out of
context. The two queue memories are plain SRAM without SECDED.

## Area cut

The whole image did not fit the device, and the two engines and the mux
packed into 8,269 logic cells (2 x 1,915 + 4,439), of which three byte
shifters of 128 bits took about 2,700. The cut below brings them to 6,070
cells, 26.6% fewer, with the same eight block RAMs.

The engines now hand over payload word k with beat k on `pb_data`, and the
mux keeps the word before for each engine and for the replay. One shifter
after the source selection lines up every beat. The shift of an engine burst
is the lane of its first byte less its payload offset, the rule the replay
already used. The shifter is written as four steps, widest first, which maps
to 600 gates where the single shift took 784. Lanes outside the mask are no
longer zeroed, so `hw_data` carries stale bytes there. A first version called
the shifter in both arms of the source selection, and yosys kept two copies
(4,605 cells for the mux), so the pair is now selected before the one call.

The replay path was narrowed as well. Both kinds of queue entry now keep the
address of their last beat, and a data entry puts its 38-bit span in the low
bits of the record body, so only those bits pass a multiplexer. A replay item
keeps the 41 bits that the emitter needs instead of the whole 137-bit entry,
and a replayed record goes out straight from the memory output. The output
slots, replay items and previous words stay in flip-flops, because arrays of
two words cost more as distributed RAM. The record counters at offsets 0x44
and 0x48 were removed. The register block forwards only offsets 0x00, 0x10 and
0x28 to the mux, and neither counter is in the Registers document.

```
yosys -q -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/rrs_fifo_sync.sv rtl/core/<top>.sv rtl/wrap/ecp5/*.sv \
  --top <top>; synth_ecp5 -top <top> -nowidelut -nodsp -json <top>.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --out-of-context --json <top>.json --pack-only
flow/ooc.sh <top> build/place/ooc_<top> 66.7 rtl/lib/rrs_fifo_sync.sv rtl/core/<top>.sv
```

| Module       | Version | LUT4  | CCU2C | DPR16X4 | FF    | EBR | TRELLIS_COMB | Fmax seed 1 | seeds 2, 3, 4 (MHz)  |
|--------------|---------|-------|-------|---------|-------|-----|--------------|-------------|----------------------|
| rrs_place    | before  | 1,445 | 90    | 34      | 815   | 0   | 1,915        | 93.35 MHz   | 99.13, 95.52, 90.28  |
| rrs_place    | after   | 535   | 90    | 34      | 695   | 0   | 1,005        | 107.08 MHz  | 103.59, 102.81, 99.69 |
| rrs_host_mux | before  | 2,847 | 196   | 181     | 901   | 8   | 4,439        | not run     | not run              |
| rrs_host_mux | after   | 3,076 | 135   | 104     | 1,587 | 8   | 4,060        | 83.02 MHz   | 86.69, 84.37, 79.07  |

The two engines and the mux take 6,070 cells after the cut, against 8,269
before.

```
rrs_place     Info: Max frequency for clock 'clk': 107.08 MHz (PASS at 66.70 MHz)
rrs_host_mux  Info: Max frequency for clock 'clk': 83.02 MHz (PASS at 66.70 MHz)
rrs_host_mux  Info: 2.91 ns logic, 9.13 ns routing
```

The critical path of the mux now runs from `source` through the engine's
mask, the first-lane encoder and the shift subtraction into the shifter and
`out_slot` (12.05 ns). Out of context the engine outputs are ports, so the
same path from the `pb_mask` and `pb_offset` registers of an engine is not
timed here.

| Run | Result |
|---|---|
| tests/unit/place/run.sh | 150 passed, 0 failed, planted faults and mutants caught |
| tests/unit/core/run.sh all | 19 passed, 0 failed |
| tests/tb/run.sh behav short -j 2 | 5 passed, 0 failed, minimum_frames_tx 425 checks |
| tests/tb/run.sh ecp5 short -j 2 | 5 passed, 0 failed |
| tools/lint.sh | clean |

Not run: the full top-level list, the four-state run and the netlist smoke
test. The shared shifter adds a path from the engine registers into the mux
that only a placement of the whole core will time.

## Second area cut

The full image still packed into 80,381 logic cells, against about 71,000 at
which the full-size place and route converges. The two engines and the mux
took 6,070 of them, and more than 1,000 of those were LUT RAM (172
DPR16X4 at about six cells each). This cut brings the three modules to 5,401
cells, 11.0% fewer, with the same eight block RAMs and port lists.

In the mux, the again registers were loaded in a chain of four branches,
which left two or three levels of multiplexer in front of each of their 172
bits. The emitter, a replayed record and a record burst never load them in
the same cycle, so each bit now has a single 2:1 multiplexer.

The answer memories had two read ports each, one for the flip of a response
and one for the check of the log head or the replay walk, and yosys builds
every read port as a copy of the memory. One port now serves both. The head
and the walk are checked only while no response is on its way to a flip, so
they wait two cycles after a translation response and one after a
descriptor response. A first version passed the translation position from
the block RAM output straight into the answer memories, and the path from
there through the check into the log pointers limited the mux to 68.39 MHz.
The position is now registered once more.

Completion records waiting for their burst now share the replay word memory,
in rows 8 to 11 of its 16 rows, and a record burst passes the again registers
with no shift, as a replayed record does. This removes the 28 DPR16X4 of the
record store and the multiplexer that put a record beat in front of the
shifter. The shared memory has one write port, so `cr_ready` is held low
while a replay runs, and a record burst starts one cycle later than before.

In the engine, only pa[11:4] of the beat address counts up, because no piece
crosses a 4 KiB page. The cells of the packet move along a queue as the beats
cross 256-byte cell boundaries, so `pb_cell` and `pb_next_cell` come from
fixed places instead of two 4:1 selects. One counter of reads in flight and
words queued replaces the sum of two counters, and the last read of a packet
is found from (len - 1) >> 4.

| Step | Module | TRELLIS_COMB |
|---|---|---|
| start | rrs_host_mux | 4,060 |
| again registers loaded in exclusive branches | rrs_host_mux | 3,889 |
| one read port per answer memory | rrs_host_mux | 3,755 |
| records in the replay word memory | rrs_host_mux | 3,578 |
| translation position registered | rrs_host_mux | 3,557 |
| start | rrs_place | 1,005 |
| address, cell queue and read credits | rrs_place | 922 |

Two further changes were measured and not kept. Lane masks of the engine
made at job take gave 920 cells with 22 more flip-flops, and register reads
written as an and-or of one-hot selects gave 3,585 cells for the mux.

```
yosys -q -p "read_slang rtl/core/rrs_pkg.sv rtl/lib/rrs_fifo_sync.sv rtl/core/<top>.sv rtl/wrap/ecp5/*.sv \
  --top <top>; synth_ecp5 -top <top> -nowidelut -nodsp -json <top>.json; stat"
nextpnr-ecp5 --85k --package CABGA381 --out-of-context --json <top>.json --pack-only
flow/ooc.sh <top> build/place/ooc_<top> 66.7 rtl/lib/rrs_fifo_sync.sv rtl/core/<top>.sv
```

| Module       | Version | LUT4  | CCU2C | DPR16X4 | FF    | EBR | TRELLIS_COMB | Fmax seed 1 | seeds 2, 3, 4 (MHz)   |
|--------------|---------|-------|-------|---------|-------|-----|--------------|-------------|-----------------------|
| rrs_place    | before  | 535   | 90    | 34      | 695   | 0   | 1,005        | 107.08 MHz  | 103.59, 102.81, 99.69 |
| rrs_place    | after   | 494   | 73    | 34      | 693   | 0   | 922          | 102.49 MHz  | 100.62, 94.29, 93.27  |
| rrs_host_mux | before  | 3,076 | 135   | 104     | 1,587 | 8   | 4,060        | 83.02 MHz   | 86.69, 84.37, 79.07   |
| rrs_host_mux | after   | 2,837 | 135   | 60      | 1,600 | 8   | 3,557        | 82.30 MHz   | 83.42, 82.67, 75.16   |

```
rrs_place     Info: Max frequency for clock 'clk': 102.49 MHz (PASS at 66.70 MHz)
rrs_host_mux  Info: Max frequency for clock 'clk': 82.30 MHz (PASS at 66.70 MHz)
rrs_host_mux  Info: 3.37 ns logic, 8.78 ns routing
```

The critical path of the mux now runs from the log head through the answer
memories and the check into `head_next` and the replay flag (12.15 ns).

| Run | Result |
|---|---|
| tests/unit/place/run.sh | 150 passed, 0 failed, planted faults and mutants caught |
| tests/unit/core/run.sh all | 19 passed, 0 failed |
| tests/tb/run.sh behav short -j 4 | 5 passed, 0 failed, 5 requests sent again in minimum_frames_tx |
| tests/tb/run.sh ecp5 minimum_frames_tx | 1 passed, 0 failed, 425 checks |
| tools/lint.sh | clean |

The two engines and the mux are still above the 4,000 LUTs that the plan
gives them. Not run: the full top-level list, the four-state run, the netlist
smoke test and a placement of the whole core. It was not measured whether
any case makes a record wait on `cr_ready` during a replay, or a response
fall in the cycles in which the check of the log head waits.
