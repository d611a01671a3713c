# Prototype PC path, host emulator and trace out of context

The four prototype modules of the PC path were placed and routed alone on the
LFE5U-85F-8BG381 with `flow/ooc.sh`, seed 1, from the ECP5 wrappers: the USB
bridge at 80 MHz (clk_usb), the register bus master at 80 MHz, and the host
emulator and trace capture at 66.7 MHz (clk_core). The library modules go in
with each of them.

    lib="rtl/lib/rrs_sync2.sv rtl/lib/rrs_fifo_sync.sv rtl/lib/rrs_fifo_async.sv"
    flow/ooc.sh rrs_usb_bridge build/proto/ooc/usb_bridge 80 $lib rtl/fpga/rrs_usb_bridge.sv
    flow/ooc.sh rrs_regbus build/proto/ooc/regbus 80 $lib rtl/fpga/rrs_regbus.sv
    flow/ooc.sh rrs_host_emu build/proto/ooc/host_emu 66.7 $lib rtl/fpga/rrs_host_emu.sv
    flow/ooc.sh rrs_trace build/proto/ooc/trace 66.7 $lib rtl/fpga/rrs_trace.sv

`flow/ooc.sh` gives every clock the one frequency. The modules with two clocks
were therefore routed again from the same netlists with each clock at its own
target, by a pre-pack script of two lines (`ctx.addClock("clk", 66.7)` and
`ctx.addClock("clk_tx", 125)`, or `clk_usb` at 80 for the register bus):

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
        --seed 1 --json build/proto/ooc/host_emu/rrs_host_emu.json --pre-pack clocks.py

## First runs

The bridge failed at 80 MHz with 78.15 MHz. Its inputs are captured on the
falling edge, and the path from the captured RXF# through the receive-room
compare to the clock enable of RD# had half a period:

    Info: Critical path report for clock 'clk' (negedge -> posedge):
    ERROR: Max frequency for clock 'clk': 78.15 MHz (FAIL at 80.00 MHz)

The room test now uses the registered byte count alone and stops three bytes
short of full instead of two, so the falling-edge inputs reach only the queue
write and the state register.

The host emulator used 4,734 logic cells against its budget of 3,000 LUTs and
met 52.05 MHz at most. Of the cells, 177 distributed RAM blocks (708 cells and
their write ports) held the crossing FIFOs, a staging queue for host-write
bursts, the request and release queues and a read FIFO of 32 beats. The worst
path ran from the request memory through the deadline adders into the write
data of the same memory (19.2 ns). The following changes were made in three
rounds, each placed and routed again (the table below gives each round, and a
last run after unused registers were removed):

* Host-write beats cross to clk_tx as they arrive, and the burst header follows
  in a narrow FIFO of its own, so that the clk_tx side starts a burst only once
  its header is there. The staging queue and its 145-bit mux went.
* The request crossing to clk_tx carries 30-bit headers only. The beat of a PC
  write is taken on the clk_tx side straight from the window registers, which
  hold still until the write is acknowledged.
* The read data FIFO and the context FIFO hold 16 beats. The input and release
  queues are single registers.
* The front end registers the extra delay before it adds the deadline.
* The request memory is two 36-bit columns written apart, so that an extra
  table write needs no read-modify-write.
* The delay registers keep only their microsecond and cycle parts, read back
  by the three shifted adds of the extra table. The divider has one lane.
* A PC burst keeps one address and count and rewinds by the beats in flight
  after a clk_tx reset. The size of its next block is registered.
* The sequencer takes its operations in a fixed order and its generations are
  8 bits wide.

The trace capture met 67.21 MHz with 2,794 cells, which with the register bus
and the bridge came to 4,054 cells against the 4,000 of the three. Its window
output lost one entry of its two-entry queue, the crossing now carries the
record as the four beats the SDRAM takes (so the clk_tx writer holds no copy
of it), the side queue of exact record numbers has two entries, and the
acknowledgment count is decoded a cycle before it is used. That second run
missed 66.7 MHz with 66.07 MHz on a path through two 32-bit carry chains, the
difference of record numbers behind bit 9 and the side queue and then the drop
counter. The difference is now a 6-bit count of records dropped since the last
one kept.

## Results

| Module | Run | clk_core (MHz) | other clock (MHz) | Logic cells | LUT4 | RAM blocks | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| rrs_usb_bridge | first | | 78.15 FAIL (clk_usb) | 169 | | | 62 | 0 |
| rrs_usb_bridge | final | | 152.11 (clk_usb) | 157 | 135 | 5 | 62 | 0 |
| rrs_regbus | final | 134.14 | 163.45 (clk_usb) | 1,100 | 1,022 | 17 | 498 | 0 |
| rrs_trace | first | 67.21 | 139.96 | 2,794 | | | 1,625 | 8 |
| rrs_trace | second | 66.07 FAIL | 123.32 | 2,501 | 2,335 | 24 | | 8 |
| rrs_trace | third | 72.44 | 129.03 (at 125) | 2,338 | 2,180 | 24 | 1,282 | 8 |
| rrs_trace | final | 70.69 | 137.14 (at 125) | 2,336 | 2,178 | 24 | 1,282 | 8 |
| rrs_host_emu | first | 52.05 FAIL | 121.26 | 4,734 | | 177 | 1,296 | 4 |
| rrs_host_emu | second | 66.93 | 140.73 | 3,685 | 3,437 | 77 | 1,441 | 4 |
| rrs_host_emu | third | 66.97 | 130.79 | 3,529 | 3,289 | 77 | 1,330 | 4 |
| rrs_host_emu | fourth | 81.68 | 129.70 (at 125) | 3,441 | 3,205 | 75 | 1,311 | 4 |
| rrs_host_emu | final | 82.14 | 133.39 (at 125) | 3,414 | 3,178 | 75 | 1,311 | 4 |

From the final logs:

    Info: Max frequency for clock    'clk': 82.14 MHz (PASS at 66.70 MHz)
    Info: Max frequency for clock 'clk_tx': 133.39 MHz (PASS at 125.00 MHz)
    Info: 	        TRELLIS_COMB:    3414/  83640     4%
    Info: Max frequency for clock 'clk_tx': 137.14 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock    'clk': 70.69 MHz (PASS at 66.70 MHz)
    Info: 	        TRELLIS_COMB:    2336/  83640     2%

The trace, bridge and register bus take 3,593 cells and 8 block RAMs together,
inside their 4,000 LUTs and 10 block RAMs. The eight blocks are the 1,024
records of 144 bits of the window, whose free part after the trigger also holds
the stream. The host emulator takes its four block RAMs (the request memory of
two columns, the list links and the buckets) but 3,414 cells, 414 over its
3,000. Its FIFOs take 75 distributed RAM blocks (450 LUTs with their write
ports), 36 of them for the 128-bit host-write beats. Synthesized with the
register and PC burst inputs tied off, it comes out about 1,080 LUTs smaller,
which counts the window, the bursts, the delay registers and the deadline
arithmetic that those registers feed.

The longest crossing paths in the routed modules are 1.13 ns between clk_core
and clk_tx, and 9.69 ns from clk_usb to clk_core in the register bus,
where the command fields are held until the acknowledgment toggle returns.
Both are inside the bounds of 8 ns and 16.67 ns.

## Area check for the full-size image

When the full-size image did not route, the PC path modules were packed again
alone from the current sources, with `synth_ecp5 -nowidelut -nodsp` and
`nextpnr-ecp5 --pack-only` as in the image. They were not changed in this
round, and their figures are the baseline for later cuts.

| Module | Logic cells | FF | RAM blocks | DP16KD |
|---|---|---|---|---|
| rrs_host_emu | 3,414 | 1,311 | 75 | 4 |
| rrs_trace | 2,321 | 1,270 | 24 | 4 |
| rrs_regbus | 1,101 | 498 | 17 | 0 |

The trace capture now has a window of 512 records in four block RAMs, and it
packs 15 cells smaller than its routed run above. A gate
profile before LUT mapping puts the largest single groups of the host emulator
in the multiplexer that builds an SDRAM request and its context (398 gates)
and the register read-back, and those of the trace capture in the multiplexer that splits a
record into beats for the crossing (387 gates), the register read multiplexer
(593 gates) and the event mask lookup (255 gates). Each of these is a plain
multiplexer over fields that are all in use, so no cut without a change of
behaviour was found in the time given. The unit testbenches of the four
modules passed on the unchanged sources.

## Not met, not checked

The host emulator is over its LUT budget after three rounds of reduction, with
3,414 cells against 3,000. Only
seed 1 was run, hold timing was not examined, and the runs are out of context,
so the module ports are unconstrained and the routes to the core, the SDRAM
controller and the pins are not in these figures.
