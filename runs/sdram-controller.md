# SDRAM controller

The controller (`rrs_sdram`) was placed and routed alone at 125 MHz, seed 1,
and its unit testbench was run against two device models.

    flow/ooc.sh rrs_sdram build/top/ooc_sdram 125 rtl/fpga/rrs_sdram.sv
    tests/unit/sdram/run.sh

`RRS_OUT` sets the output folder of the unit testbench (build/top/unit_sdram
by default).

## Burst length

A fixed burst of eight beats cannot carry the minimum-frame load of Rates and
budgets. That load is 21.1 M accesses a second, and most of them move one
8-byte beat (payload beats and page-table entries). At eight data cycles each
they need 168 M cycles a second out of 125 M. The mode register therefore
sets bursts of two beats. A 64-byte block is moved by four column commands on
alternate cycles, which leaves the cycles between them for the activate of the
next access, and a single beat costs two data cycles. Every access closes its
row with auto precharge, and block address bits 7:6 select the bank, so
consecutive blocks fall in different banks and a stream of blocks runs at the
full data rate.

## Access rate

The first controller issued requests in the order they were accepted, from
one queue. It passed every functional test, but single-beat accesses at random
addresses ran at 21.2 M/s, no margin over the 21.1 M/s needed, and a stalled
head (its bank still busy) held up everything behind it. A quick cycle-level
estimate of the same rules gave 20.6 M/s for the full minimum-frame mix.

Each client now has its own queue, and the controller takes whichever queue
head can go first, preferring the direction of the last column to save bus
turnarounds. A head passed over 32 times goes first. An entry records which
older entries of other clients use the same block when either writes, and
waits for them, so accesses to one block keep the order in which they were
accepted.

| Test (full length) | One queue | Queue per client |
|---|---|---|
| single beats, 1 write to 2 reads, random addresses | 21.2 M/s | 27.0 M/s |
| minimum-frame mix | not run | 24.3 M/s |
| 64-byte writes, cycles a block | 8.47 | 8.50 |
| 64-byte reads, cycles a block | 8.19 | 8.22 |

The first version of the hazard check kept a 5-bit age per entry, which
wrapped while one entry waited behind many others. Then its occupancy test
sign-extended a 2-bit difference. The random test caught both as wrong read
data. The device model also caught a tRFC violation (an activate 16 ns after a
refresh) when the choice was first moved a cycle earlier, because the early
check did not see a refresh issued in the same cycle.

## Timing

The controller missed 125 MHz at first. The long paths ran from the queue
heads through the choice of head to the schedule and the timers, and through
32-bit arithmetic in the request decode.

| Step | Fmax (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| queue per client, depth 4, one-cycle choice | 63.38 | 3,607 | 150 | 1,870 |
| depth 2, head taken a cycle before its activate | 80.59 | 2,604 | 156 | 1,350 |
| timers held as masks, per-kind figures tabled | 106.64 | 2,777 | 44 | 1,482 |
| whether a head may go worked out a cycle early | 135.46 | 2,741 | 47 | 1,483 |

From the last `pnr.log`:

    Info: Max frequency for clock 'clk': 135.46 MHz (PASS at 125.00 MHz)
    Info: 	          TRELLIS_FF:    1483/  83640     1%
    Info: 	        TRELLIS_COMB:    3109/  83640     3%
    Info: 	        TRELLIS_RAMW:      36/  10455     0%

The controller takes about 2,840 LUTs (2,741 plus 47 carry pairs), over the
2,400 estimated for it. The write buffer is distributed RAM (36 RAM blocks of
16 x 4), not EBR.

## Area

The whole image packed into 96% of the logic cells and did not route, so the
controller was cut without changing what it does at its ports. A gate profile
of the image put most of its logic in the step that writes an activated
access into the column, fetch, tag and acknowledgment schedules. Every entry
was written at an index worked out from the access offset and its pair number,
and each such write became a decoder and a multiplexer on every slot of the
array. The offset and the positions of all entries depend only on the kind of
access (write or read, and its number of column pairs), so the slot that each
entry can land on is now tabled by kind when the design is elaborated. A slot
then picks among the few entries that can reach it, and most slots have no
entry at all.

The column timers, the bank hold time and the last column are tabled by kind
in the same way. They are looked up from the pending access at its activate
instead of being decoded at the queue and carried through it, which took 41
bits out of every queue entry and out of the head and choice multiplexers.
Each client's entry is now decoded once from its multiplexed inputs, and the
write mask is gated per client before the writing client is chosen.

Two timing steps went with the cut. The write buffer takes each beat one cycle
after it is accepted, so the choice of writing client no longer reaches the
distributed RAM inputs. A beat is read at the earliest five cycles after the
last beat of its access is accepted, so the delay is hidden. The queue
updates use a one-hot copy of the choice, and the gate common to all heads
(ready, no activate pending, no refresh pending) is applied after the choice.
The netlists in between met from 121.6 to 132.5 MHz, the last of them limited
by a path from the choice of writing client into the mask of the registered
beat.

| Run | Fmax (MHz) | Logic cells | LUT4 | CCU2C | FF | RAM blocks |
|---|---|---|---|---|---|---|
| before | 135.46 | 3,109 | 2,741 | 47 | 1,483 | 36 |
| after | 142.63 | 2,057 | 1,723 | 38 | 1,233 | 36 |

With `synth_ecp5 -nodsp` and `nextpnr-ecp5 --pack-only`, as in the image, the
controller packs into 2,040 cells against 3,109 before. From the `pnr.log`:

    Info: Max frequency for clock 'clk': 142.63 MHz (PASS at 125.00 MHz)
    Info: 	          TRELLIS_FF:    1233/  83640     1%
    Info: 	        TRELLIS_COMB:    2057/  83640     2%

The quick unit testbench gave the same log, line for line, before and after
the cut. The full-length run gave the same rates as before (8.50 and 8.22
cycles a block, 27.0 and 24.3 M accesses a second), and the controller
with tRCD one cycle short was still caught. Only seed 1 was routed.

A further step tested the column timers once per kind of access and the bank
timers once per bank, so that each head picks a ready bit instead of a timer.
It packed into 1,971 cells, 69 fewer, but routed at 132.59 MHz, below the
135.46 MHz of the controller before the cut, and it was left out. Its longest
path ran through the choice of head, like most of the runs in between, which
differ by placement more than by logic depth.

## Unit testbench

The testbench drives three clients into the controller and its ECP5 I/O
cells, with board delays of the timing budget (3.3 ns out, 1.2 ns back,
clk_sdram 4 ns after clk_tx) and two device models that store data and check
timing. The same testbench built with tRCD one cycle short must fail, and did:

    tb_sdram.device_b.violation: 200875.300 ns: error: tRCD: WRITE 16.0 ns after ACTIVE

The full-length run took 4 min 49 s under Icarus:

    PASS initialization, and a request in its first ready cycle
    PASS write and read back every block
    PASS random traffic on three clients
    PASS full-block throughput
    PASS single-beat access rate
    PASS minimum-frame access mix
    PASS refresh interval
    PASS clk_tx reset in mid-traffic
    PASS final read back of every block
    PASS controller with tRCD one cycle short is caught
    10 passed, 0 failed

## Not checked

The read capture and the command timing rest on the assumed figures of the
timing budget; no board exists. The model's refresh check allows one refresh
of debt in the testbench, stricter than the eight of the device. Reads of a
block written in the same cycle by two clients were tested only through the
random mix.
