# Tracker bank out of context

The tracker bank (rrs_tracker_bank with its scanner, the two SECDED RAMs and
its FIFOs) was placed and routed alone on the LFE5U-85F-8BG381 with the ECP5
wrappers, seed 1 and the static placer. The target is 66.7 MHz, a third above
the 50 MHz core clock. The final run was made with

    flow/ooc.sh rrs_tracker_bank build/tracker/ooc 50 rtl/core/rrs_tracker_pkg.sv \
      rtl/lib/rrs_secded_enc.sv rtl/lib/rrs_secded_dec.sv rtl/lib/rrs_ecc_ram.sv \
      rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv

and reported

    Info: Max frequency for clock    'clk': 75.67 MHz (PASS at 50.00 MHz)
    Info:               DP16KD:      12/    208     5%
    Info:           TRELLIS_FF:    3210/  83640     3%
    Info:         TRELLIS_COMB:    6875/  83640     8%

Yosys maps the bank to 5,117 LUT4, 276 CCU2C, 172 TRELLIS_DPR16X4 (the lane
and output FIFOs), 3,210 flip-flops and 12 DP16KD (8 for the bitmap RAM, 4 for
the state RAM). The two rrs_ecc_ram instances account for about 930 of the
LUT4 (466 each when synthesized alone).

## Runs

| Run | Change | Fmax (MHz) | Worst path | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| 1 | first complete RTL | 57.12 | 17.51 ns, stage a: forwarded state, valid bit of the packet's word, masked word, duplicate bit, verdict, continuation flag | 4,621 | 482 | 2,783 |
| 2 | job masks built a cycle ahead, continuation flag taken off the verdict | 70.33 | 14.22 ns, state RAM SECDED decode | 4,982 | 658 | 3,213 |
| 3 | bit masks built from one-hot groups instead of comparators | 69.84 | 14.32 ns, state RAM SECDED decode | 5,114 | 283 | 3,209 |
| 4 | current library decoder | 69.40 | 14.41 ns, forwarded state, ring skip search, valid bit of the skip target | 5,182 | 275 | 3,209 |
| 5 | valid bit of the skip target looked up in stage b | 71.44 | 14.00 ns, forward select to the registered accept | 5,145 | 278 | 3,208 |
| 6 | duplicate bit and accept computed as a flat and | 74.63 | 13.40 ns, stage b first-zero search to the base offset | 5,139 | 277 | 3,210 |
| 7 | skip target's valid bit written as a masked or (same logic) | 75.67 | 13.22 ns, bitmap RAM SECDED decode | 5,117 | 276 | 3,210 |

Run 1 failed the target because stage a chained every packet check behind the
forwarding mux, and the continuation flag, which decides the next issue, waited
for the full verdict. Routing took 14.1 ns of the 17.5 ns. The one-hot of the
PSN's bit, its word, the bits up to the PSN and the ring window after the word
now come from p1, a cycle ahead of the RAM data. The continuation flag uses
only the base match and a test that the word is full above the PSN, and it is
ANDed with the registered accept at issue. A continuation is therefore issued
whenever the base crosses a word boundary, also into an invalid word, which
costs one turn per 128 PSNs.

Runs 2 and 3 were limited by the SECDED decode inside the state RAM, which
starts at the EBR clock-to-output (4.10 to 4.26 ns) and runs through 12 LUT
levels to the decode register. A timing experiment that registered the raw code
in the fabric before the decoder (built under build/tracker only, with the
wrong latency) moved the worst path into the bank's own verdict logic at
13.68 ns (73.12 MHz). Run 3 removed most carry chains, which cut TRELLIS_COMB
from 8,028 to 6,890 at the same speed.

Runs 1 to 3 used a copy of rrs_secded_dec with its $onehot call written out,
because read_slang did not accept the system function. The decoder has since
been rewritten, and runs 4 to 7 use the library files as they stand. With it the
bank's own logic is critical again. Run 4 was limited by the ring skip search
(the first word after the packet's word that is not valid and full) followed
by a 16-to-1 lookup of that word's valid bit. That lookup is only needed by
loss walks, so it moved to stage b. Run 5 was limited by the verdict, where
the duplicate bit was taken from the word already masked by its valid bit. The
duplicate bit is now the valid bit ANDed with the raw bit, and accept is one
flat AND of the checks. The worst path of run 6 was the first-zero search over
128 bits in stage b followed by the base offset arithmetic:

    Info:   clk-to-q  0.40  0.40 Source b_zero_src_TRELLIS_FF_Q_90.Q
    Info:      setup  0.00  13.40 Source c_db_TRELLIS_FF_Q_3.DI
    Info: 3.73 ns logic, 9.67 ns routing

Run 7 only rewrote the lookup of run 5 so that Icarus accepts it, and its
placement put the bitmap RAM's decode on top, so the two paths are within
0.2 ns of each other:

    Info:   clk-to-q  4.26  4.26 Source bitmap_ram.memory.g_row[0].g_column[1].block.ebr.DOB4
    Info: 6.60 ns logic, 6.61 ns routing

Out of context the housekeeping clock is a separate port. In the FPGA build it
is clk_core with an enable, so the paths between the two are single-cycle
paths there. They are short:

    Info: Max delay posedge clk    -> posedge hk_clk: 5.07 ns
    Info: Max delay posedge hk_clk -> posedge clk   : 4.64 ns

## Not checked

Only seed 1 was run, hold was not examined, and the bank was not placed beside
the other three banks and the rest of the core. The LUT count is well above
the 2,400 LUTs per bank that the unit estimate of the requirements allows
(9,600 for four banks). The SECDED logic of the two RAMs alone takes about 930
LUT4 of it.

## Area rework

At 6,871 logic cells a bank, the four banks were the second largest block of
the core, against 2,400 LUTs a bank in the unit estimate of the requirements.
The bank was reworked for area with its ports and its job pipeline unchanged.
Rerun with the library files as they now stand, run 7 gives the same cell
counts at 76.92 MHz, and that run is the starting point below.

The largest saving is in the lane FIFOs. Each of the four FIFOs took 26
DPR16X4, of which it used four of sixteen words, and a 4:1 multiplexer chose
the lane head at issue. The four lanes now share one 16-word packet RAM with
four words a lane. A holding register per lane feeds its single write port
round robin and counts as one of the four entries of its lane, so in_ready
falls after four packets as before. A lane takes at most one packet every
second cycle, which is still above the issue rate. The QP of each lane head is
kept in a 6-bit queue per lane for the lane pick, and a packet now waits only
while a loss walk of its own QP runs, rather than from the scanner's request
on.

The other changes are smaller:

- Only packet jobs load the packet fields of p1, and init jobs load the PSN.
  A continuation follows its packet by one slot, so it finds them in place.
- A walk job carries the position of the base within its word as well as the
  word. The mask above the base is then made a cycle ahead from the job, like
  the mask of a packet, and one mask generator serves both. The first job of a
  walk now misses its guess when the base is in word 0 but not at its start,
  which costs one turn.
- A pointer steps through the pending walks in place of a 64-bit priority
  encoder, so a request can wait up to 64 cycles more before its walk
  starts. An init no longer clears a pending request of its QP, and the walk
  that follows checks the new state like any other.
- The duplicate bit is again taken from the word already masked by its valid
  bit, as before run 5. That drops a second 128-bit forward select, and the
  verdict path now stays below the decode path. The test that the word is
  full above the PSN uses the zero search source, and the full bit is
  computed in stage c from the word being written.
- A job that leaves the state as it is (a dropped packet, or a walk that is
  not due or missed its guess) gets a zero base offset, so stage c writes back
  the state it read without a separate multiplexer.
- The hole and idle timers share one subtraction, in the bank and in the
  scanner. The words that the base passes are found from the old and the new
  base. The two low QP bits, which equal the bank number, are left out of the
  packet RAM and the drop FIFO.
- A base event leaves the packet bits above its own 65 bits as they are in
  the event FIFO entry, so acc_pkt carries stale bits while base_valid is
  asserted.

The final run was made with

    flow/ooc.sh rrs_tracker_bank build/ooc/tracker 66.7 rtl/lib/*.sv rtl/core/rrs_tracker_pkg.sv \
      rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv

and reported

    Info: Max frequency for clock    'clk': 75.25 MHz (PASS at 66.70 MHz)
    Info:               DP16KD:      12/    208     5%
    Info:           TRELLIS_FF:    3519/  83640     4%
    Info:         TRELLIS_COMB:    5183/  83640     6%

| Figure | Before | After |
|---|---|---|
| LUT4 | 5,117 | 3,967 |
| CCU2C | 276 | 233 |
| TRELLIS_DPR16X4 | 172 | 100 |
| TRELLIS_FF | 3,210 | 3,519 |
| TRELLIS_COMB | 6,871 | 5,183 |
| DP16KD | 12 | 12 |
| Fmax (MHz) | 76.92 | 75.25 |

Of the 5,183 cells, nextpnr counts 3,967 logic LUTs, 466 carry LUTs, 400 RAM
LUTs and 200 RAMW LUTs. The worst path is now the SECDED decode of the state
RAM (13.29 ns), where the starting point was limited by the bank's own issue
logic (13.00 ns, b_valid to b_skip):

    Info:   clk-to-q  4.26  4.26 Source state_ram.memory.g_row[0].g_column[0].block.ebr.DOB7
    Info: 6.62 ns logic, 6.67 ns routing

An earlier placement of nearly the same netlist reached 80.16 MHz with the
same decode on top, so the spread between the two is placement.

The longest path from clk to hk_clk grew from 5.52 ns in the rerun of run 7
to 9.05 ns, because the scanner now selects the timer before its one
subtraction. It is a single-cycle path in the FPGA build and still well
inside 15 ns.

The bank remains more than twice its share of the estimate. About 860 of the
LUT4 are the SECDED encoders and decoders of the two RAMs, 600 cells are
distributed RAM for the packet RAM and the output FIFOs, whose entries carry
whole packets, and 466 are carry cells. The two 128-bit priority encoders and
the 128-bit logic of stage a take most of the rest. Sharing one encoder
between the two searches by slot was tried and mapped to more LUT4, not fewer.

Only seed 1 was run, hold was not examined, and the bank was not placed with
the rest of the core.

## QP start during a loss walk

With the area rework the Icarus job of the full tracker run (behavioral
wrappers, 60 episodes) ended 19 passed, 2 failed:

    error at 5715 us (cycle 285750): random episodes with output backpressure: qp 17 still expects 2 events, 0 drops, 1 acks
    error at 5715 us (cycle 285750): random episodes with output backpressure: bank did not drain

The testbench reference applies a whole loss walk at the walk's first
effective step, and settle() took a QP as settled once the reference had no
hole, no tail and no packet in flight. The next test then started QP 17 again
while the bank still had steps of that walk to run. A QP start sets B, H and L
to start_psn and clears armed and every valid bit (Receive reorder subsystem:
specification, Receive sequencing, Arrival), so the bank ends the walk of the
QP at once rather than apply the remaining steps to the fresh state. The last
two base events and the timeout ack of the walk were therefore never produced.
The Interface document (Where requests meet, Registers and resets) also leaves
the completions of a QP that is enabled again soon after it was disabled
undecided. The RTL was left as it is. settle() now also waits until the bank
has run the last step of the walk of its QP, which the testbench sees from
cs_walk_end, and fails if the walk is still running at its time limit. The
random episodes still start on the reference state alone, so packets still
reach a QP in the middle of its walk. The race showed only after the rework
because walks now start later, when the pointer reaches their QP.

With the new settle() the same Icarus job reports 21 passed, 0 failed.

## Further area cuts

The starting point is the area rework above, measured again with the library
files as they stood for the final run (5,077 logic cells after packing). The following
changes keep the ports and the job pipeline as they are:

- The four ECC counters add their enable as the carry in of the increment,
  which removes the multiplexer behind each adder.
- The rearm test compares the base offset with moff directly instead of with
  moff + 1.
- The packet count of a message is length[20:10] plus one when length[9:0] is
  not zero or the length is zero. That is an 11-bit increment in place of the
  21-bit rounding add, with the same result for every 21-bit length (proved
  with the yosys SAT solver).
- The walk target is moff or loff, and the one that an armed timer adds enters
  the position sum as its carry in. The done test compares {db, 0} with
  {target, armed}, so no separate adder is needed.
- The first-one search works on nibbles and then on groups of four nibbles.
  Alone it maps to 180 LUT4 instead of 199, and the SAT solver shows both
  forms equal on every input.
- The duplicate bit is read from the masked word at the packet's position, and
  the packet's bit is decoded in stage c from the position. The 128-bit one-hot
  no longer runs through stages b and c, which also saves 379 flip-flops.

An init job that carried a zero state down from stage b, in place of the
override in stage c, saved fewer than 10 cells and was not kept.

Counts after packing come from synth_ecp5 -nowidelut -nodsp followed by
nextpnr-ecp5 --pack-only. The final out-of-context run was made with

    flow/ooc.sh rrs_tracker_bank <out> 66.7 rtl/lib/*.sv rtl/core/rrs_tracker_pkg.sv \
      rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv

and reported

    Info: Max frequency for clock    'clk': 71.89 MHz (PASS at 66.70 MHz)
    Info:               DP16KD:      12/    208     5%
    Info:           TRELLIS_FF:    3140/  83640     3%
    Info:         TRELLIS_COMB:    4928/  83640     5%

| Figure | Before | After |
|---|---|---|
| LUT4 | 3,877 | 3,770 |
| CCU2C | 229 | 212 |
| TRELLIS_DPR16X4 | 100 | 100 |
| TRELLIS_FF | 3,519 | 3,140 |
| TRELLIS_COMB | 5,077 | 4,928 |
| DP16KD | 12 | 12 |

The worst path is 13.91 ns, from the state forward select through a_state and
the verdict to b_verdict, with 2.73 ns of logic and 11.18 ns of routing. The
same bank logic with the previous SECDED library files reached 76.27 MHz, with
the bitmap RAM decode on top. The longest path
from clk to hk_clk is 8.35 ns.

The bank is still above the 4,200 cells aimed at. The 100 DPR16X4 are the
shared lane store (25), the event FIFO (26), the drop FIFO (26), the ack FIFO
(15) and the lane QP queues (8). The event FIFO keeps its eight entries,
which the credit check at issue relies on. The drop and event FIFOs carry whole
packets to the ports, and a shared write port for the lanes needs a 4:1
multiplexer of 100 bits in front of it. The SECDED logic of the two RAMs and
the 128-bit logic of stages a and b with the two searches make up most of the
LUT4 that remain.

Only seed 1 was run, hold was not examined, and the bank was not placed with
the rest of the core.

## Lane staging, one event fifo, bitmap check bits and one search

The starting point is the bank as described above, measured again with the
library files as they now stand at 4,939 logic cells after packing. Six more
changes keep the ports as they are.

The holding register that wins the lane store write port is copied into a
staging register of its own lane, and the other three staging registers are
cleared through the synchronous reset of their flip-flops. The packet RAM then
takes the OR of the four staging registers, one LUT a bit in place of a 4:1
multiplexer of 100 bits. The write lands a cycle later than before, which is
still ahead of the earliest pick of that entry, so issue order and in_ready are
unchanged. This adds 400 flip-flops a bank.

Accepted packets, dropped packets and base events now share one event FIFO of
16 entries. An entry holds a base flag, the verdict and the packet without its
two low QP bits, and a zero verdict marks an accepted packet. The drop FIFO and
its 26 DPR16X4 are gone. The credit check at issue allows at most 11 entries,
because at most five pushes can follow it: one from the job two slots ahead
and two each from the job one slot ahead and the job being issued. A dropped
packet now waits behind older accepted packets and base events, and the other
way round, so drop_valid can be held back by acc_ready. The order within each
stream is unchanged.

The 64 pending walk bits sit in a 64 x 1 distributed RAM read at the walk
pointer, which replaces the one-hot pointer and the 64 enable terms. The RAM has
no reset, so the reset sweep clears the bit of each QP as it initializes that
QP, and no walk is found while the sweep runs. The scanner cannot fire during
the sweep because its reads wait for the sweep to end.

The duplicate bit is read as an AND-OR of the word with the one-hot bit and
group of the position, made a cycle ahead, in place of a 128 to 1 multiplexer.

The bitmap RAM is no longer an rrs_ecc_ram. The bank builds it from
rrs_sram_1r1w and the library rrs_secded_dec in the same way, with the same
latency and error injection, but without the encoder. A bitmap word is only
written by an accepted packet, whose bit was clear, so the new code equals the
old code with the data bit and the column of its Hamming position added. The
check and overall bits as read (or as forwarded, or zero when the word is not
valid) travel with the word to stage c, where the position of the packet's bit
is added. The position of data bit d is d plus 3 plus the number of the
thresholds 1, 4, 11, 26, 57 and 120 that d reaches, which matches the encoder
for all 128 bits. A corrected error in a data bit is removed by the next write
as before. An error in a check bit of a valid word is now kept by later
writes, so it is corrected and counted again at each read until the word is
written with its valid bit clear. The error injection flips data bits only, so
the tests do not see this case. A first version of the position function with
comparators mapped the thresholds to carry chains and gave 4,511 cells rather
than 4,439.

Each job now makes one search over one 128-bit source. A loss walk job looks
for the first received PSN above the base and no longer for the end of the
received run that follows it. When the loss run is cut at the mark, or the
word holds no received PSN above the base, the job ends as before. Otherwise it
writes nothing and hands over to a continuation in the same word, flagged by a
new job bit (same), whose mask starts at the first received PSN (the job's
position plus its run) and whose search finds the first missing PSN after it.
That continuation writes the base event, or carries into the next open word
like the carry of a walk job. A walk step with received PSNs after its run
therefore takes two slots instead of one. The base events, acks and lost runs
are those of before. In the quick tracker run the walk continuations went from
164 to 2,602 and the walk jobs from 8,136 to 10,093, with no change in the rate
cases.

Keeping w_state without a reset, so that the zero state of an init or a new
error could use the synchronous reset of the flip-flops, saved 4 cells. Taking
the continuation flag from the stage b search in place of its own OR tree saved
3 cells and put the search on the issue path. Neither was kept.

Counts come from synth_ecp5 -nowidelut -nodsp and nextpnr-ecp5 --pack-only:

| Step | TRELLIS_COMB | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|
| start | 4,939 | 3,781 | 212 | 100 | 3,140 |
| lane staging, one event fifo, pending RAM | 4,496 | 3,460 | 215 | 78 | 3,413 |
| duplicate bit by groups | 4,471 | 3,435 | 215 | 78 | 3,437 |
| bitmap check bits carried | 4,439 | 3,393 | 218 | 78 | 3,481 |
| one search a job | 4,161 | 3,103 | 222 | 78 | 3,358 |

The 78 DPR16X4 are the lane store (25), the event FIFO (26), the ack FIFO (15),
the lane QP queues (8) and the pending bits (4). The out-of-context run was made
with

    flow/ooc.sh rrs_tracker_bank <out> 66.7 rtl/lib/*.sv rtl/core/rrs_tracker_pkg.sv \
      rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv

and reported

    Info: Max frequency for clock    'clk': 70.55 MHz (PASS at 66.70 MHz)
    Info:               DP16KD:      12/    208     5%
    Info:           TRELLIS_FF:    3358/  83640     4%
    Info:         TRELLIS_COMB:    4161/  83640     4%

The worst path is the SECDED decode of the state RAM, 14.18 ns with 6.24 ns of
logic and 7.93 ns of routing:

    Info:   clk-to-q  4.26  4.26 Source state_ram.memory.g_row[0].g_column[2].block.ebr.DOB1

The same run before the search change reached 72.97 MHz, with the decode of
the bitmap RAM on top at 13.70 ns. The longest path from clk to hk_clk is
9.43 ns.

The bank is still above the 3,900 cells aimed at. The SECDED logic of the two
RAMs, the 128-bit logic of stages a and c, the search of stage b and the state
forward select make up most of what remains.

Only seed 1 was run, hold was not examined, and the bank was not placed with
the rest of the core.

## Duplicate test in the search, lane hold and scanner test in stage a

The starting point is the bank as described above, measured again with the
library files as they now stand at 4,156 logic cells after packing and
71.48 MHz. Four changes keep the ports and the job pipeline as they are.

The duplicate test no longer has an AND-OR of its own over the word. A packet
away from the base starts the first-zero search of stage a at its own bit, so
the search stops there unless the bit is set, and stage b takes any other
result as a duplicate. A packet at the base searches above its bit as before,
since B is never a received PSN (Receive reorder subsystem: specification,
Receive sequencing). The testbench asserts that the bit of every packet at the
base is clear, and the assertion fired on two faults planted by hand (the valid
mask removed from the word, and the bit below the packet set with it). The
search mask is made a cycle ahead as eight group flags and sixteen bit flags
instead of 128 bits, the nibble results of the search are registered in place
of b_src, and the group search runs in stage b.

The per-lane QP queues are gone. At issue the head that the pick chose is
compared with the QP of a running loss walk, and a head of that QP is held and
left out of the pick until the walk ends. The testbench asserts that no packet
of the walking QP issues during the walk. The quick run holds 11 heads and
keeps one packet every four cycles in the rate cases. The full tracker run
plants two more faults, a search that never reports a duplicate (mutant-dup)
and a pick that does not hold the head (mutant-hold).

The scanner no longer receives the QP state. Stage a holds no job in slot 0
and sees the state of the slot 1 read there, so its timer and error tests give
the scanner a due flag and the register port its base and error flag. The
testbench asserts that stage a never forwards the state in that slot. The
longest path from clk to hk_clk falls from 9.27 ns to 2.23 ns.

An ack entry now takes the new base as cum_psn for every packet. A dropped
packet moves the base by zero, so this is the base after the packet
(Receive reorder subsystem: specification, Transport, Acknowledgment frame).

Each change was also taken out alone from a copy and packed. Two further edits
were measured the same way. ECC counters that saturate through the carry out
of a 17-bit increment gave 23 cells more than the present compare with all
ones and were not kept. The packet count less the index, formed in stage a,
was kept. With both left out the bank took 3,866 cells, so the two are within
the spread of synthesis, which is about 20 cells.

| Left out of the full set | TRELLIS_COMB |
|---|---|
| nothing | 3,855 |
| lane hold | 3,912 |
| scanner test in stage a | 3,919 |
| cum_psn from the new base | 3,877 |
| counters through the carry | 3,832 |
| packet count less index in stage a | 3,844 |
| both of the last two | 3,866 |

The duplicate test in the search was not taken out alone, because the mask and
search rework depends on it. By difference it saves about 180 cells.

The out-of-context run was made with

    flow/ooc.sh rrs_tracker_bank <out> 66.7 rtl/lib/*.sv rtl/core/rrs_tracker_pkg.sv \
      rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv

and reported

    Info: Max frequency for clock    'clk': 70.95 MHz (PASS at 66.70 MHz)
    Info:               DP16KD:      12/    208     5%
    Info:           TRELLIS_FF:    3172/  83640     3%
    Info:         TRELLIS_COMB:    3832/  83640     4%

| Figure | Before | After |
|---|---|---|
| LUT4 | 3,098 | 2,862 |
| CCU2C | 222 | 206 |
| TRELLIS_DPR16X4 | 78 | 70 |
| TRELLIS_FF | 3,358 | 3,172 |
| TRELLIS_COMB | 4,156 | 3,832 |
| DP16KD | 12 | 12 |
| Fmax, seed 1 (MHz) | 71.48 | 70.95 |
| Fmax, seed 2 (MHz) | 70.97 | 68.49 |

The same netlists were also placed and routed with seed 2 by nextpnr-ecp5
alone, with the options of the script. In all four runs the worst path is a
SECDED decode inside rrs_ecc_ram. After the change it is the bitmap RAM's,
14.09 ns with 6.60 ns of logic and 7.49 ns of routing on seed 1:

    Info:   clk-to-q  4.26  4.26 Source bitmap_ram.memory.g_row[0].g_column[4].block.ebr.DOB7

The 70 DPR16X4 are the lane store (25), the event FIFO (26), the ack FIFO (15)
and the pending bits (4), 420 logic cells in all. The SECDED logic of the two
RAMs maps to 658 LUT4 when synthesized alone (373 for the state RAM with its
encoder, 285 for the bitmap decoder). With the 128-bit logic of stages a and c
these make up most of the bank, which is still above its 2,400 LUTs.

Hold was not examined, and the bank was not placed with the rest of the core.
