# Receive reorder subsystem prototype

ASIC RTL of the receive reorder subsystem (RRS) of an AI NIC, and an
LFE5U-85F-8BG381 image around it. The core runs at 50 MHz, takes the packets
of messages sprayed over four gigabit paths, holds them in 144 KB of payload
SRAM until the receive descriptor and the address translation are known, and
places them in host memory in sequence order. The image adds four RGMII ports,
two x32 SDR SDRAMs as host memory, a host emulator, event trace and a USB FIFO
bridge that carries the register bus.

The design is described in doc/:

| Document | Contents |
|---|---|
| specification.rst | formats, header checks, receive sequencing, descriptors, page table, placement, completion, timers, resets |
| microarchitecture.rst | module boundaries and the signals between them |
| rates.rst | rates and budgets, derived once |
| clocks_resets.rst | clocks, crossings and what a reset of each domain does |
| registers.rst | register map and USB command framing |
| interface.rst | what is seen at the ports and registers, and where requests meet |
| timing_budget.rst | external interface budgets, assumed figures marked |
| pins.rst | pin and bank plan |
| floorplan.rst | placement of the units and block RAMs |
| trace.rst | trace record format |
| design_review.rst | review of the plan and the protocol-model findings |
| reference_model.rst | the bit-exact Python model and its scenario format |

## Test command

```
make ci
```

`.ci/run` installs what the checks need and calls it. `make ci` runs the
checks of group `ci` in tests/checks.txt side by side and ends with a line
`N passed, N failed`. A failure that is listed in tests/known_misses.txt is
reported as a known miss and does not fail the run. The tools yosys (with
read_slang), nextpnr-ecp5, ecppack, Verilator 5.046 and Icarus Verilog 13 come
with the machine image and are not installed by the script; the run fails if
one is missing.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | synthesis, place and route on seeds 1 to 4 side by side with the block RAMs fixed from constraints/ebr_sites.txt, bitstream, timing and crossing checks; it fails if any seed fails or leaves no bitstream |
| `make floorplan` | the block-RAM table, generated again from the placement of the last `make pnr` |
| `make model` | the three Murphi models, the set-pipeline model in eight parts (installs Debian's rumur) |
| `make four-state` | the four-state Icarus run in both builds, through SDRAM initialization and a short traffic case, about 5 minutes a build |
| `make ooc` | out-of-context timing of each core unit |
| `make mutants` | the planted-fault table in tests/mutants.csv |
| `make coverage` | every top-level case with line coverage, against a 90% floor |
| `make netlist` | the top-level smoke case on the synthesized netlist |
| `make rates` | the full-length line-rate runs, each 1,100 µs or more from +100 ppm senders in both builds, two at a time, with their rate figures, a check that completions keep pace and a check of every response time: the nineteen cases of the Rates document, Full-length runs, and rate_unposted_qp on three more seeds |
| `make release` | all of the above from a clean checkout |

## Status

Figures below come from the runs named in runs/, each on the commit that it
names. The RTL of the commit that carries this text is that of f441881. It
adds to 153094b two note windows with a count for every expired packet, a
reclaim rule that a QP held by a hole cannot use, lane turns in the message
unit, receive frame buffers of half the size, the translation cache's
prefetch table and the reported prefetches (runs/two-note-windows.md,
runs/receive-frame-buffer.md, runs/prefetch-table.md, runs/prefetch-lost.md).

### Met

- Specification, register map, interface, rates, clocks and resets, timing
  budgets, pin plan and design-review table are written (doc/).
- The bit-exact reference model predicts host memory, completion records and
  drop counters; 136 model tests written from the specification pass, and the
  model's eight hand-worked cases fail under its seven planted faults.
- The three Murphi models pass, each run within five minutes
  (runs/murphi-transport.md, runs/murphi-pipeline.md, runs/murphi-sets.md),
  and each of eleven planted faults is found. The model of the translation
  cache's set pipeline runs in eight parts, and it found no fault in the
  design as built on 2331efc. It does not model the prefetch table.
- Every unit has a unit testbench that runs in both builds and catches faults
  planted in copies of its RTL. The message-unit suite, 32 cases, passes on
  seeds 1 to 8 in both builds on the RTL of f441881 and catches its planted
  reference error (runs/two-note-windows.md, and in the fresh-clone CI run
  of runs/ci-11.md); its note cases window_owned, note_count and
  enable_drops_notes, revised for two windows, fail on 45c3b0d, and its five
  note-window cases fail on c1b2299, and its cases parked_at_floor and handed_back_ahead fail on
  planted faults of the lost search and of the hand-back order
  (runs/wait-list-cases.md). Seeds 1 to 20 in both builds and 21 to 60 in
  the behavioral build passed on 6b9ae90 (runs/msgunit-floor.md). The core-level testbench drives the four lanes
  from 16 generated scenarios (path skew, duplicates, drops, the lengths of
  review case R2, page crossing, 2 MiB entries, faults, late translations, a
  dead path, a loss burst, the unaligned window, the window edge, header
  errors, minimum and full-size frames at line rate) and matches the
  reference model. `tests/unit/core/run.sh all` runs its 17 cases in the
  behavioral build and the first two in the ECP5 build and catches a planted
  expectation error, 20 of 20 on 153094b (runs/note-window.md). A further core-level
  case checks every event of the trace document's table at the core's trace
  port (runs/trace-events.md).
- The top-level testbench drives the pins of rrs_top (RGMII PHY models with
  clocks drifting within ±100 ppm, two SDRAM models that check their timing,
  the USB FIFO model), configures the image over USB, reads host memory and the
  completion ring back and compares them with the model, and makes timed
  register reads and writes. Every case watches the SDRAM pad registers, the
  transmit pins, the USB control pins and the Gray pointers and counts of the
  crossings, which may change only at an edge of their own clock. All
  60 cases pass in the behavioral and in the ECP5 build on f441881
  (runs/top-level-all-7.md), among them
  minimum_frames_tx with a clk_tx reset in mid-traffic (runs/tx-reset-replay.md)
  and 40 regression cases: the register, counter, message-unit and
  translation-cache rules (runs/regression-cases.md, runs/register-cases.md),
  a wait loss whose message finds the descriptor pool full and packets on a
  translation-cache way lost to a double error (runs/case-tests.md), a packet
  that parks behind the next group's packet and a note that becomes its
  QP's head (runs/case-tests-2.md),
  design-review case R10 at line rate with every wait loss within 82 µs of its
  frame's end (runs/r10-line-rate.md, runs/r10-frame-stamp.md), and every
  register at its reset value after power-on, with and without arbitrary SRAM
  contents, and after a core reset (runs/reset-values.md). Two later
  regression cases, a translation prefetch into a set whose four ways are
  pending (prefetch_full_set, prefetch_full_set_pending), failed in both
  builds on 165829b (runs/prefetch-full-set-before.md) and pass in both
  builds with the prefetch table (runs/prefetch-table.md). CI runs the short
  cases in both builds and the regression cases in the behavioral build.
- `make rates`: 37 of 41 checks pass on f441881, and the other four are
  rate_two_lost_frames and rate_two_lost_same_bank in both builds, known
  misses (runs/rates-9.md). The checks are nineteen cases in both builds and
  rate_unposted_qp on three more seeds. rate_two_lost_frames
  and rate_held_reclaim, written for design review N1 and N2, failed on
  45c3b0d (runs/rates-9-before.md). rate_held_reclaim now passes, and in
  rate_two_lost_frames and rate_two_lost_same_bank no frame is dropped and
  every message of the QP that lost nothing is placed, but they remain known
  misses on the late discards after the hole timeouts (known issues).
  rate_short_frames sends 89-byte frames for 2.5 ms, the size that design
  review F1 worked by hand as overrunning the receive frame buffers, and
  passes with at most 23 of 512 words held. Minimum frames at line rate
  (5,952,976 frames/s, back to
  back from +100 ppm senders, every message in its own page) are all placed,
  with every record within 55.10 µs of its frame and at most 313 of 576 cells
  in use: from four QPs with a producer write at the first message of each
  5 µs (rate_minimum_frames) or 2 µs before each group of eight
  (rate_four_qps_late), with descriptors posted ahead
  (rate_minimum_frames_posted), on one QP (rate_one_qp), with four QPs whose
  pages reach the same translation-cache sets together (rate_pages_in_step)
  or spread (rate_pages_spread), on one QP with late doorbells
  (rate_one_qp_late), with 2 µs of skew on one port at the default 60 µs wait
  limit (rate_one_qp_skewed, rate_path_skew), with each producer write after
  the first frame of its group (rate_producer_after_frame), and beside four
  slow QPs that keep descriptors posted (rate_slow_qps_posted) or whose
  translations take 110 µs (rate_slow_translations). In rate_unposted_qp
  (design review R10 with the pool full) every packet of the QP with nothing
  posted is a wait loss with its record and every other packet is placed,
  with records within 70.68 µs at the 70 µs limit. Every descriptor and
  translation response comes within 1.42 µs of its programmed delay and the
  answers of its kind taken since, and each run fails one that comes before
  it or more than 2 µs after it. The full-size case places 463.12 MB/s with at
  most 84 cells in use. In rate_lost_frame one QP loses a frame at line rate
  while its host posts descriptors only as it reads records; its expired
  packets leave notes and free their cells, at most 340 of 576 cells are in
  use and no frame of the other QP is dropped (design review U2).
- The top-level cases reach 93.7% of the RTL's lines on f441881, against a
  floor of 90% (runs/coverage-8.md), and reached 93.5% on 153094b
  (runs/coverage-7.md).
- The four-state Icarus run of the wired top level (`make four-state`) goes
  through reset, SDRAM initialization and a three-frame traffic case, matches
  the model and shows no unknown control output after reset, in both builds,
  on 3783563, a2b2c1b and 8ac5d7c (runs/four-state-4.md), on 48e0e44
  (runs/four-state-5.md), on 153094b (runs/four-state-6.md) and on f441881
  (runs/four-state-7.md).
- Each external interface is built as its timing budget assumes (the RGMII
  receive inputs as the data sheet's GDDRX1_RX.SCLK.Centered interface, with a
  DELAYG in SCLK_CENTERED mode on each, and I/O-cell registers on every USB
  bridge pin and on MDC and MDIO), and a check on the synthesized and packed
  netlist holds it so. Every budget margin is computed from the budget's
  tables, and all 19 are positive, the RGMII receive setup and hold at
  0.330 ns each (runs/rgmii-receive-budget.md) and the MDIO margins 3.172 ns
  and more (runs/sys-regs.md).
- The system and prototype-port registers are built as the Registers document
  specifies: link from the PHY's in-band status, rx_frames through a
  Gray-coded crossing, status and the link LEDs, and a clause-22 MDIO master whose MDC is clk_core / 22 (440 ns, at least
  439.96 ns with the oscillator 100 ppm fast). The top-level testbench carries in-band status per port and an
  MDIO PHY model that checks MDC and MDIO timing at the PHY, the MDC
  period against the clause-22 minimum with the oscillator 100 ppm fast, itself checked
  against 15 bad station behaviours (check tb-mdio-model). Seven top-level
  cases cover them, and all seven failed on c2d45e5 (runs/sys-regs-tests.md,
  runs/sys-regs.md).
- Every crossing of the crossing table is found in the synthesized netlist,
  each leaves a register of its source clock in the elaborated RTL, and
  nothing else crosses (runs/crossing-check-1.md).
- The top-level smoke case passes on the synthesized netlist, 159 passed and
  0 failed on the RTL of d8a0244 (runs/netlist-smoke-7.md), on 01e0ba3
  (runs/netlist-smoke-6.md), on 48e0e44 (runs/netlist-smoke-5.md), and earlier on 9c80974,
  188268f and 35be077 (runs/netlist-smoke-4.md).
- The block RAMs fit: 207 of 208 (doc/rates.rst, Block RAM).
- `.ci/run` with an empty HOME passes in a fresh clone of f441881, 28 checks
  and no known miss, in 28 minutes beside the rate and top-level runs
  (runs/ci-11.md), and in a fresh clone of 3248e03 (the RTL of 153094b), 28
  checks and no known miss, in 30 minutes beside the rate runs
  (runs/ci-10.md), and in a fresh clone of 75fdaa0 in 29 minutes; a fresh clone of a51db60 failed two test
  checks that had fallen behind the rate watch and the translation cache's
  sweep, mended in 2410612 (runs/ci-9.md). Earlier fresh clones of 090e2a2
  and 79eccab passed in 973 s and about 20 minutes (runs/ci-8.md).
- Out of context, every core unit but the message unit meets its target of
  66.7 MHz (a third above clk_core) on seed 1, and the port's rx_clk and
  clk_tx paths meet 166 MHz. The SDRAM controller, host emulator and trace
  meet 166 MHz at clk_tx alone on seeds 1 to 4, and together, as wired in
  rrs_top, they reach 129.89 MHz (runs/clktx-timing.md).

| Unit | Fmax out of context | Target | Run |
|---|---|---|---|
| tracker bank | 72.67 MHz | 66.7 | runs/trace-events.md |
| payload banks | 77.1 MHz | 66.7 | runs/ooc-payload.md |
| port parser / ack builder | 133.12 / 77.47 MHz | 66.7 | runs/area-core-glue.md, runs/register-mends.md |
| register block | 77.13 MHz | 66.7 | runs/area-core-glue.md |
| translation cache | 79.64 MHz | 66.7 | runs/xcache-sets.md |
| placement engine / host-write channel | 102.49 / 82.58 MHz | 66.7 | runs/ooc-place.md, runs/trace-events.md |
| core trace arbiter | 87.90 MHz | 66.7 | runs/trace-events.md |
| SECDED memory (512 words) | 92.00 MHz | 66.7 | runs/secded.md |
| message unit | 32.99 MHz (seed 1) | 66.7 (missed) | runs/msgunit-block-lists.md |
| RGMII receive MAC and bridge / transmit path | 176.74 / 180.05 MHz | 166 | runs/ooc-port.md |
| SDRAM controller | 177.05 MHz | 166 | runs/clktx-timing.md |
| host emulator (clk_core / clk_tx) | 81.48 / 198.93 MHz | 66.7 / 166 | runs/emulator-rate.md |
| trace (clk_core / clk_tx) | 79.05 / 192.90 MHz | 66.7 / 166 | runs/clktx-timing.md |
| host emulator, trace and SDRAM controller together (clk_tx) | 129.89 MHz | 166 (missed) | runs/clktx-timing.md |

### Open

The image is not closed, and after three attempts it does not route. The
attempts were made on 03b58e5, which packs into 70,025 of the device's 83,640
logic cells (83.7%) and 207 of its 208 block RAMs (runs/full-size-4.md). With every block RAM fixed
at a site chosen from an earlier placement (doc/floorplan.rst), the placed
wire length is a fifth shorter and router2's overuse a third lower than
without. But router2 still reaches its lowest overuse, 36,880 overused
wires, at its sixth iteration and rises after it, and router1 stalls. The same happened at
96% (runs/full-size-2.md) and at 88.5% (runs/full-size-3.md). So no routed
timing, hold figure, crossing check or bitstream exists for the whole image.
The overuse is spread over the device, with the tracker banks, the payload
memory and the message unit charged with about a fifth each, and the
length-2 wires three quarters full. After placement clk_core is estimated at
about 27 MHz against 50, and the message unit, at 32 to 34 MHz alone, still
limits it. On f6702ae, with 256-entry ack queues, a source for every trace
event, the I/O-cell registers and the frame stamp, the image takes 53,204
LUT4, 4,373 carry and 1,442 distributed-RAM cells and packs into 73,730
logic cells (88.2%) and 207 block RAMs (runs/ci-5.md). With the message-unit
and translation-cache mends it packs into 77,629 logic cells (92%) on 0da41cc
(runs/ci-7.md), and with the 448-entry pool, the host emulator's lead and
hold and the wait lists' drop into 79,310 (94.8%) on 090e2a2 (runs/ci-8.md),
and with the block wait lists and credited prefetches into 82,494 (98.6%) on
d8a0244 (runs/ci-9.md), and with the note window into 82,659 (98.8%) and all
208 block RAMs on 153094b (runs/note-window.md), and with the note windows,
the prefetch table and the halved receive frame buffers into 83,517 (99.85%)
and 207 block RAMs on f441881 (runs/ci-11.md). No routing was tried on any
of them.

Minimum frames at line rate are met in every rate case, with 2 µs of skew on
one port, with producer writes after the first frame of a group, beside QPs
that keep descriptors posted or translate slowly, and with a lost frame on a
QP whose host posts descriptors only as it reads records (rate_lost_frame).
There the QP's expired packets leave notes and free their cells, and no frame
of the other QP is dropped. Two QPs that lose frames at once each keep notes
in a window of their own, and no frame is dropped (rate_two_lost_frames). A
third QP that loses frames at the same time still holds cells until a window
is free, and the device has one block RAM left (doc/design_review.rst, W1).
The message unit misses its timing target by about half.

### Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

| Item | Kind | Reason or state |
|---|---|---|
| Message unit at 32.99 MHz out of context (seed 1) against 66.7, and 23,042 logic cells (651 distributed-RAM cells, 29 EBRs) against 5,000 LUTs and 8 EBRs, on d8a0244 (runs/msgunit-block-lists.md) | missed target | the worst path ends at the pool memory's read enable, 30.31 ns with 24.44 ns of routing; earlier the worst path ran from the replay-queue head through the hazard checks, the twelve-source grant and the block lookup to the same enable; the issue and execute stages each need a second cycle (runs/msgunit-timing.md, runs/msgunit-rate.md); the out-of-context check ran past its 7,200 s limit beside other runs, and the figure is from nextpnr's log; the unit was not timed again after the note window of 153094b, nor after the note windows, lane turns and reclaim rule of f441881 |
| Message unit cases pool_reclaim and ecc depend on issue timing | weakness | an injected error can land on a word that is written again before any read, and the idle QP of pool_reclaim fetches its reclaimed descriptors again as soon as room appears; issue one cycle later made both fail (runs/ooc-msgunit.md) |
| Message unit block lookup compares six group bits | weakness | it relies on every MSN from next to fetch being kept, which bounds a QP's blocks to 58 consecutive groups with the 448-entry pool; an elaboration check holds the pool to that bound, and only simulation checks watch the bound at run time |
| The whole image takes 53,204 LUT4, 4,373 carry and 1,442 distributed-RAM cells and 207 block RAMs on f6702ae, against the estimates of 47,600 LUTs and 151 RAMs; it packs into 73,730 logic cells of 83,640 (88.2%), into 79,310 (94.8%) on 090e2a2 (runs/ci-8.md), and into 82,494 (98.6%) on d8a0244 with the block wait lists and credited prefetches (runs/ci-9.md) | missed target | the message unit and tracker banks are over their shares, and the four 256-entry ack queues add about 1,400 cells; each cell of distributed RAM costs about six logic cells (runs/ci-5.md, runs/full-size-4.md); with 56 compares of each block list's owner in place of the per-QP count of d8a0244 the image did not fit (83,824 of 83,640 on e3a442c, runs/ci-9.md); with the note window it packs into 82,659 (98.8%) and all 208 block RAMs on 153094b (runs/note-window.md), and with the two note windows, the prefetch table and the reported prefetches into 83,517 (99.85%) and 207 block RAMs on f441881, so 123 logic cells and one block RAM are left (runs/ci-11.md) |
| Full-size place and route: placed, not routed, so no routed Fmax, hold figure or bitstream | missed target, three attempts | at 96% (runs/full-size-2.md), at 88.5% (runs/full-size-3.md) and at 83.7% with the block RAMs fixed (runs/full-size-4.md) router2 reaches its lowest overuse by its fourth to sixth iteration and then rises, and router1 stalls; best figure 36,880 overused wires at router2's sixth iteration (run ab2 on 03b58e5, runs/full-size-4.md); the length-2 wires are three quarters full over the whole device; the heap placer with a lower density, placement without timing and router2's alternative weights did not help; clk_core about 27 MHz after placement; the image of f6702ae is 4.5 points fuller and was not placed |
| Tracker banks at 3,832 logic cells each against 2,400 LUTs | missed target | SECDED on two memories, the 128-bit stage logic and its first-one search, and queues that carry whole packets (runs/ooc-tracker.md) |
| Port logic 11,232 logic cells for four ports against 11,200 LUTs before the enable copies and the ack-builder cut; placement and host-write channel 5,401 against 4,000; host emulator 4,908 against 3,000 (3,378 before its lead, hold and kept directory entries) | missed target | recorded in the unit run records (runs/area-core-glue.md, runs/ooc-place.md, runs/ooc-proto.md, runs/emulator-rate.md) |
| The MDIO margins rest on an assumed board flight (0 to 1.0 ns) and I/O-cell skew (0.15 ns) | unchecked | no run measures them; the margins are 3.172 ns and more (doc/timing_budget.rst, MDIO) |
| The link register takes a value once two successive clk_core samples agree | weakness (seen by reading) | argued for a PHY that changes its in-band status rarely; not proven for one that changes it on successive rx_clk cycles (crossing 15) |
| System-register cases read over USB, so the first access after a reset comes about 0.4 µs after the reset bit is seen clear, and reads during a port reset use a 2,000-cycle hold on a quiet port | weakness | runs/sys-regs-tests.md |
| A link register that is not held at 0 in the first core cycles of a port reset is not detected | weakness | the in-band status is cleared in rx_clk at once, so only those cycles differ; the planted fault was not caught (runs/sys-regs-tests.md) |
| The RGMII PHY model keeps RXC at 125 MHz when it reports another speed or link down, and launches MDIO read data only 300 ns after MDC rises | weakness | runs/sys-regs-tests.md |
| Host emulator, trace and SDRAM controller together reach 129.89 MHz at clk_tx out of context against 166 (125.88 to 129.92 on seeds 1 to 4) | missed target (known miss ooc-clk-tx) | the worst paths run from one client's request valid through the controller's write priority into another client's ready and pop, and through the controller's block compares into its wait matrix; each unit alone meets 166 MHz; on the RTL of c2d45e5 the same run gave 83.45 MHz (runs/clktx-timing.md) |
| SDRAM controller eligibility is registered a cycle ahead and relies on no take in the cycle after a take | weakness | a simulation check stops any run in which a take picks an empty queue; it was seen to fire with eligibility forced, and the unit and top-level runs pass with it |
| Only seed 1 was run out of context for most units, and no out-of-context run reports hold | unchecked | hold is checked only in the full-size run |
| Crossing check on the routed image | unchecked | tools/gray_skew.py matches every crossing bit with constraints/crossings.json and is shown on a routed test design; the full image has not routed; FIFO words in distributed RAM and bundled bits behind logic that mixes two clocks are bounded only where nextpnr's report shows them (runs/crossing-check-1.md); a register that yosys names after a net of another instance is matched by its source file in the netlist check only, because the routed report carries no source attribute |
| Four-state run, traffic | weakness | it covers three frames of one QP; the SDRAM models' unknown command at 64 ns, before reset release, was not traced (runs/four-state-3.md) |
| Request log: a request moved behind newer ones by a full log is replayed in its new place | weakness | documented in doc/interface.rst; no top-level case fills the 512-entry log, and its unit testbench is not in the tree (runs/tx-reset-replay.md) |
| A clk_tx reset during the eight beats of a descriptor response leaves the message unit's beat count out of step | weakness (seen by reading) | not seen in 16 runs with a mid-traffic reset; the testbench check for requests answered would report it |
| Message unit tables take 16 cycles to clear after reset, the request log 128, the translation-cache set memory 256 and its packet records 576 (so its first placement comes at least 576 cycles after a reset), and the QP start values of the register block 256 | weakness | no operation or request is taken in that time; register requests are held and answered after it, later than the 16 cycles of the register bus |
| Message unit wait lists wait for ready before raising valid on the packet-table port | weakness | the core's table-port glue holds each request so that ready never depends on valid; case tests/cases/descriptor_in_flight.json |
| Message unit counts a completion record as written when the host-write channel takes it, not on acknowledgment | weakness | cq_count can run ahead of SDRAM by the records in flight |
| A translation prefetch that finds no replaceable way while all four prefetch-table entries are held is made again only once a microsecond | weakness | a packet of its page that comes before the prefetch takes a way or an entry sends its own request, and with a translation slower than its wait limit it can be a wait loss where the reference model places it; no top-level case fills the table (runs/prefetch-table.md) |
| A prefetch-table entry serves one packet | weakness | a second packet that misses on the entry's page sends its own request, so with a translation slower than the wait limit it can be a wait loss where the reference model serves it from the prefetch (runs/prefetch-table.md) |
| Reported prefetches are released at once while eight or more wait (design review P1) | weakness (worked by hand, not run) | with many QPs whose prefetches meet full sets and a full table the retries cycle unpaced, hold the prefetch port and keep the translation-cache sweep behind its pace; one pending bit per QP released four a microsecond would bound them |
| A receive frame buffer of 512 words rides out a stall of the lane's commit of 4.5 µs under 1,518-byte frames, against 21 µs with 1,024 (design review F2) | weakness | no document bounds how long the message unit can refuse tracker events; the bridge testbench shows the tolerance (runs/receive-frame-buffer.md) |
| A packet waiting on a bypass response is not freed at its wait limit | weakness | it holds its cells until the responses of all its pages are in and is then judged, a wait loss if late; the sweep sees only way lists (runs/xcache-mends.md); a packet that waits on a prefetch-table entry is held the same way (design review P2) |
| The descriptor pool is allocated and reclaimed in groups of eight, so a group with any used entry cannot be reclaimed, and a reclaimed idle QP fetches again as soon as room appears | weakness | second-review case 4 holds in the unit test (640 entries reclaimed, no wait loss) |
| Ages are checked at wait-list heads only | weakness | a packet queued behind a younger head can exceed the 12 µs bound |
| A fragmented hole on a dead path walks one run per bank turn, about 30 µs for 256 runs | weakness | other QPs' walks wait behind it, beyond the 12 µs bound |
| A check-bit error in a valid tracker bitmap word is corrected and counted at every read and never cleaned | weakness | the bitmap RAM updates its check bits from the packet's column instead of encoding the word again (doc/microarchitecture.rst); error injection flips data bits only, so no test covers it |
| A tracker bank's drops wait behind its older accepted packets and base events in one output queue | weakness | the order within each stream is unchanged; no test objects |
| Completion records wait at cr_ready while the host-write channel replays, and the request log's head waits one or two cycles after a response | weakness | the records share the replay word memory's write port (runs/ooc-place.md); no case was checked for a record waiting during a replay |
| Host-write channel queues have no SECDED; a double error first seen on replay is not reported | weakness | |
| Replay of 384 bursts after an SDRAM-domain reset stalls placement for about 3,000 cycles | weakness | |
| Ack events, resets and SDRAM replay are not checked by the core-level testbench | unchecked | unit tests and the top-level cases cover them; the trace events are checked by the core-level case trace_events |
| A clk_tx reset held longer than about 60 µs loses SDRAM refresh | weakness | |
| Bank 8 carries D2 for an LED, so the board can boot only from single or dual SPI flash | weakness | |
| IDDRX1F, ODDRX1F and DELAYG simulation models follow the documented behaviour without a hardware comparison | unchecked | |
| After an uncorrectable error in the translation-cache set memory, the packets on its lost ways wait until every older fill has returned, and the set sends a bypass request for every miss until then | weakness (design review X3, worked by hand, not run) | one QP at line rate whose buffers share a page can need about 636 cells against 576, and a QP staged 1 ms late can fill the emulator's 384 requests; naming lost pages by set needs a fourth record EBR, and one is left (runs/xcache-sets.md) |
| The translation-cache packet-record and link memories have no SECDED | weakness | against the rule that every memory has SECDED; the discard pass after a lost set also stops placement from the cache for 576 cycles |
| The set-pipeline Murphi model is cut into eight parts and leaves out the node engine's cycles, queue room, the recent-prefetch list, single-bit errors and the clear after reset | unchecked | no single run has all three packets with a late packet, a double error and a slow node engine (runs/murphi-sets.md) |
| Three or more QPs that lose frames at line rate at once (design review N1 and W1) | weakness, high | two note windows let two such QPs free their expired packets' cells at their limits; a third QP's expired packets wait with their cells until a window is free, and worked by hand with port 3 of four line-rate QPs down the cells run out at about 255 µs and frames of every QP are dropped until the second hole timeout; one block RAM is left, and capping the record places of a QP held by a hole or an outcome rule for unrecorded expired packets would need a decision (doc/design_review.rst, W1); no case has three QPs losing frames |
| After the hole timeouts of QPs that lost frames, their expired packets are discarded up to about 36 µs after their limit (known misses rates-two-lost-behav, rates-two-lost-ecp5, rates-same-bank-behav and rates-same-bank-ecp5) | failing test | the replays that discard them wait behind the burst of completions that follows the timeouts, so in rate_two_lost_frames 145 cells are still held 120 µs after the last frame and all are free 145 µs after it; no frame is dropped and every message of the QP that lost nothing is placed; in rate_two_lost_same_bank translation answers also come up to 4.08 µs after their delay against 2 µs (runs/rates-9.md) |
| A QP in the tracker bank of a QP held by a hole can wait behind that QP's note-taking replays after the timeout (design review L1) | weakness (worked by hand, not seen) | the lane turns pass over a bank whose head packet its QP holds back, but the packets behind it in the same bank wait; in rate_two_lost_same_bank every message of the steady QP in that bank is placed; an alternation of the replays with the lane packets was tried and lost four messages there (runs/two-note-windows.md) |
| The note windows have no SECDED (note-window review N4) | weakness | their 44-bit words fill five block RAMs of 45 bits, SECDED would take a sixth, and an upset of a count makes a noted message look absent or miscounts its discards without a report |
| No case places a note 1,024 msns or 4,096 PSNs past next, and the window's clearing after a reset is not timed | unchecked | runs/note-window.md |
| The descriptor pool peaks at 400 of its 448 entries in rate_minimum_frames_posted and 384 in two other rate cases, and is full in rate_slow_qps_posted and rate_unposted_qp | weakness | the rates document derives about 390 for four producer writes that come together; each microsecond that responses come late holds about 6 more entries; in the two full cases the slow QPs' or the posted QPs' descriptors fill it, by design of the case, and the reclaim rule and the wait-loss records keep every packet's outcome (runs/rates-7.md) |
| The rate runs' completion check counts records against frames by number, which holds only for one-packet messages, and counts a record when the host-write channel takes it | weakness | its 90 µs bound is loose against the 46 to 59 µs of the passing runs (runs/rate-tests.md) |
| Rate runs leave out trace capture and PC reads, keep the 256-entry ack queues (R1), have no set filled with pending ways (R7), and have skew between ports only as 2 µs on port 3 (rate_one_qp_skewed, rate_path_skew) | unchecked | the SDRAM totals lack trace's 64 MB/s; the senders sit at exactly +100 ppm with no drift in these runs; no run combines skew with producer writes after the first frame |
| The host emulator starts a request's reads up to 2 µs before its deadline and keeps the last eight directory entries read | weakness | a PC write to host memory less than 2 µs before a deadline may or may not be seen by that request (Specification, Host emulator); every PC write drops the kept entries; the hold queues (16 translations, four descriptor groups) were full in 1.6% of the cycles of rate_minimum_frames, which delays reads and loses nothing (runs/emulator-rate.md) |
| Two exploratory emulator variants, with answers up to 36 µs late, put the message unit into a stall with all 448 pool entries held and no descriptor request open | weakness (seen, not analysed) | not seen with the committed emulator; whether the unit recovers was not traced (runs/emulator-rate.md) |
| A producer write that posts only msns that have completed sent no descriptor request in one case, while message-unit case host_late fetched such descriptors into the pool | weakness (seen by reading) | the Specification's further rules do not say which is meant (runs/case-tests-2.md) |
| Later change: 2 MiB pages in the translation cache | not built | planned in runs/ooc-xcache.md; the set word has room for the page-size bit |
| The USB bridge budget rests on an assumed clock-network insertion, and the RGMII receive budget on the data sheet's figures for GDDRX1_RX.SCLK.Centered | unchecked | nextpnr models the clock network as zero delay and does not time the pads; the data sheet characterizes the interface with LVDS buffers, and the LVCMOS25 difference is taken as the database spread (doc/timing_budget.rst) |
| placed counts a zero-length packet when its completion record is written | weakness | the count can lag the placement (runs/register-mends.md) |
| A doorbell written after its messages complete fetches their descriptors into the pool, where they stay until reclaimed | weakness | seen in the message-unit case host_late, 24 of 384 entries (runs/msgunit-mends.md) |
| Tracker bank event queue and translation-cache resweep queue | weakness (seen by reading) | continuation jobs of the tracker bank skip the credit check (at most 15 of 16 entries by estimate, not proven); the resweep queue can refuse a push, which delays that set to its regular sweep; no test |
| The message-unit expiry case under load has no margin | weakness | with other cases before it, packets were discarded 13 µs after their wait limit on four seeds, against 12 (runs/xcache-mends.md) |
| A trace 0x0F event stands for every uncorrectable read of memory 10 in its cycle | weakness | two or three failing reads in one cycle give one event (runs/trace-events.md) |
| Out-of-context figures of the host-write channel and tracker bank were taken on their own branches before the merge | unchecked | the merged units were not timed again |
| Message unit wake and floor walks share one queue of QPs in arrival order | weakness | a floor walk, which the QP's head message waits for, can wait behind up to 255 wakes; floor walks used to go first; the effect on completion latency was not measured (runs/msgunit-floor.md) |
| The wait-list stall of orphan_qps appeared only on some seeds of the testbench's ready patterns | weakness | the message-unit suite runs seeds 1 to 8 in both builds; no directed case fills the event queue behind a floor request (runs/msgunit-floor.md) |
| A packet's wait start comes from an 8-bit microsecond stamp of its frame's end | weakness (seen by reading) | the start is exact only while the message unit takes the packet within 255 µs of its frame; no case holds a packet that long (runs/r10-frame-stamp.md) |
| Th and Ta are taken when a tracker bank writes the packet's state, not at the end of its frame | weakness | the lag is the bank's input queue and pipeline, and it was not measured |
| A packet without a record more than 64 groups ahead of a walk's limit compares as below it | weakness | the link word keeps seven group bits, so such a packet is handed back and parks again, which costs walk steps; no case measures it |
| The translation-cache hazard trials hold the sweep's pace by force | weakness | the lookups must land on calibrated cycles, so each run keeps the sweep behind (or ahead, with +sweep_ahead) throughout; a change of pace inside a trial is not covered, and the planted faults run only with the sweep behind (runs/ci-9.md) |
| CI takes 29 to 30 minutes against the aim of twenty | missed target | unit-xcache took 1,571 s and synth 855 s in the fresh-clone run of 75fdaa0, against 882 s and 480 s on 090e2a2; the growth was not traced (runs/ci-9.md); 1,587 s and 1,078 s on 3248e03 with the rate runs beside it (runs/ci-10.md); 1,589 s and 812 s in the fresh-clone run of f441881, 1,692 s in all (runs/ci-11.md) |
| A fill of a descriptor below u leaves the translation to the packet's own lookup | weakness | the lookup is made when the packet's wait list hands it back, after the fill; only the prefetches of u and u + 1 are owed when the prefetch queue has no room; the delay was not measured |
