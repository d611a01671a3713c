Rates and budgets
=================

Every rate in the design follows from four gigabit ports at line rate and a
core clock of 50 MHz. The figures below are derived once here and used
everywhere else. A sender clock 100 ppm fast is included where it changes a
result. Frames are counted on the wire with 8 bytes of preamble and 12 bytes of
inter-frame gap.

Packet and cell rates
---------------------

A minimum data frame is 64 bytes and carries 2 payload bytes. A full-size data
frame is 14 + 20 + 8 + 16 + 1,024 + 4 = 1,086 bytes.

.. table:: Line rates

   ====================== ============== ============== ====================
   Figure                 Minimum frames Full size      Derivation
   ====================== ============== ============== ====================
   Wire bytes per frame   84             1,106          frame + 20
   Packets per port       1,488,095/s    113,020/s      10^9 / 8 / wire bytes
   Packets, four ports    5,952,381/s    452,080/s
   Same, sender +100 ppm  5,952,976/s    452,125/s
   Payload, four ports    11.9 MB/s      462.9 MB/s     packets x segment
   Cells per packet       1              4              256-byte cells
   Cell arrivals          5.952 M/s      1.808 M/s
   Core cycles per packet 8.40           110.6          50 MHz / packet rate
   ====================== ============== ============== ====================

With the sender 100 ppm fast and the local oscillator 100 ppm slow, a minimum
packet arrives every 8.398 core cycles.

A frame of n cells carries at least 256 (n - 1) + 1 payload bytes, so two-cell
packets arrive at 2.95 M cells/s and larger ones slower still. Minimum frames
are therefore the worst case for cells, descriptors, translations and
completions, and full-size frames the worst case for bytes.

Core pipeline
-------------

Every tracker bank must take one packet every 4 cycles, because all traffic can
fall on one QP and so on one bank. The need is one packet every 8.40 cycles.
The factor of two covers bursts, since four lanes can commit in the same cycle
and each lane commits at most once per 33.6 cycles. Four packets then take 16
of the 33.6 cycles. The hole-timer scanner visits 64 QPs every 10 µs, one visit
per 7.8 cycles or 1.08 visits per packet interval, and uses the state port in
the remaining cycles.

Each of the two placement engines must finish a minimum packet in 16 cycles.
Two engines then place one packet per 8 cycles against one per 8.40 cycles
arriving, a margin of 5%.

The tracker keeps one 128-bit word of state per QP. The fields fit exactly when
H, L and M are held as offsets from B and the two timestamps as 19-bit
microsecond counts, which wrap after 524 ms.

.. table:: Tracker state word

   ========= ==== ===========================================================
   Field     Bits Range
   ========= ==== ===========================================================
   B         24   PSN
   H - B     11   0 to 1,024
   L - B     11   0 to 2,047
   M - B     11   0 to 1,024
   armed     1
   valid     16   one per bitmap word
   full      16   one per bitmap word
   Th, Ta    38   19 bits each
   ========= ==== ===========================================================

A timestamp must span more than two hole timeouts and two sweeps
(2 x 16,383 + 24 µs), because Ta is read only once B has reached H, which can
take two timeouts after the last arrival. A 15-bit count (32,768 µs) is 22 µs
short, so 16 bits is the least that works.

Receive frame buffer
--------------------

Each receive speed bridge keeps whole frames in a buffer of 512 words of 36
bits in clk_core, and its lane starts a frame only once the last word is in.
The MAC passes at most the 1,514 bytes of a 1,518-byte frame before the FCS,
and cuts a longer frame there and marks it bad, so a frame takes at most 379
words. Words arrive one every four rx_clk cycles, 0.6251 words per core cycle
with the sender 100 ppm fast and clk_core 100 ppm slow, and the FCS, gap and
preamble leave 11.2 core cycles between the last word of one frame and the
first of the next. The crossing FIFO in front of the buffer is emptied in every
cycle, and a frame that finds the buffer full is dropped whole and counted in
drop_overflow.

The lane takes a word in every cycle in which lane_ready is high. The port
receive logic holds it low for the causes below, given with their longest
holds when all four lanes are busy.

.. table:: Lane holds at line rate

   ================ ============== ==============================================
   Cause            Longest hold   Where
   ================ ============== ==============================================
   Payload write    1 cycle        before each lane word from word 26 on that
                                   starts a 16-byte payload word, because the four
                                   lanes take turns at one RAM write a cycle
   Cell allocation  7 cycles       before lane word 22, 3 cycles behind the other
                                   lanes and 4 for the refill of the allocator's
                                   prefetch buffer
   End of frame     16 cycles      after the last word, until the cells are
                                   settled and the last one or two payload words
                                   are written
   Commit           no bound in    after the last word, while the lane's previous
                    the port       packet waits for its tracker bank, or the cells
                                   of a dropped one for the allocator's return
                                   queue
   ================ ============== ==============================================

A lane then takes a frame in at most the time below, which counts a payload
hold at every fourth word up to the last even where the payload ends sooner.

.. table:: Lane time per frame

   =========== ===== =================== ==================
   Frame       Words Cycles between ends Longest lane time
   =========== ===== =================== ==================
   64 bytes    15    33.59               31
   1,086 bytes 271   442.31              356
   1,518 bytes 379   615.08              491
   =========== ===== =================== ==================

Every frame is taken in less time than it takes to arrive, and inside a frame
the lane takes words faster than they arrive, so the buffer holds the most just
as a 1,518-byte frame is complete, 379 words. That leaves 133 words of the 512
(a buffer of 1,024 words would hold the same 379 and leave 645). With the
full-size data frames of the rate cases the most is 271 words.

The commit hold has no bound in the port. It begins when the lane's previous
packet is still waiting at the port, which needs the four places of the bank
for the lane and the commit register to be full. A bank issues one job every
four cycles, shares those slots among packets, continuations, loss walks and
QP starts, and issues nothing while 12 of its events wait for the message unit
or 2 of its ack entries for the ack builder. The table gives how long a lane
can be held past the completion of a frame before a later frame is dropped.

.. table:: Lane hold past a complete frame that drops a frame

   =========== ====================== ======================
   Traffic     512 words              1,024 words
   =========== ====================== ======================
   1,518 bytes 224 cycles (4.5 µs)    1,052 cycles (21.0 µs)
   1,086 bytes 397 cycles (7.9 µs)    1,233 cycles (24.7 µs)
   64 bytes    1,123 cycles (22.5 µs) 2,268 cycles (45.4 µs)
   =========== ====================== ======================

At minimum frames a bank that stops taking a lane's packets holds the lane
only once six of them wait, up to 202 cycles later.

No full-length run comes near these. In rate_minimum_frames, rate_one_qp,
whose four lanes all commit to one bank, and rate_lost_frame, whose loss walk
shares the bank's slots, lane_ready is low for at most 5 cycles at a time and
a buffer holds at most 15 words. In rate_full_frames it is low for at most
2 cycles and a buffer holds at most 271 words.

Host-write channel and payload RAM
----------------------------------

Full-size traffic places 462.9 MB/s of payload, which is 9.26 bytes per core
cycle before completions. A host-write channel of 64-bit beats at clk_core
carries at most 400 MB/s, and the two engines would need 57.9 M beats/s. The
channel therefore needs 128-bit beats (28.9 M beats/s, 58% of cycles) or two
64-bit beats per core cycle. The module interfaces give 64 bits, and that
figure must change before the placement RTL is written.

The payload RAM carries 0.579 words of 128 bits per cycle in each direction at
full size and 0.119 words per cycle at minimum frames (one word per packet).
The four lanes can together write one word per cycle for short bursts, because
each lane moves 32 bits per cycle. The 18 groups of the payload RAM each see an
average of 0.032 writes per cycle.

Buffer and waits
----------------

.. table:: Payload buffer

   ============================== ================ ==============================
   Figure                         Value            Derivation
   ============================== ================ ==============================
   Buffer time, minimum frames    96.8 µs          576 / 5.952 M cells/s
   Buffer time, full size         318.5 µs         576 / 1.808 M cells/s
   Cells held at a 50 µs wait     298 + 46         5.952 M/s x 50 µs, plus 16 in
                                                   the lanes and 30 in the
                                                   pipeline
   Cells held at the wait limit   552              5.952 M/s x 85 µs + 46
   Margin at the wait limit       24 cells (4.2%)  576 - 552
   ============================== ================ ==============================

The wait limit is at most 70 µs. A parked packet is discarded at most one
10 µs sweep after its limit, and 5 µs cover the time from arrival to the wait
list and from discard to the free list. Its cell is therefore held for at most
70 + 10 + 5 = 85 µs, and at minimum frames 5.952 M/s x 85 µs + 46 = 552 cells
are held, 24 fewer than the 576 (Design review, row R10). An 80 µs limit would
hold 552 cells before its sweep and 612 with it. The specification's bound of
12 µs on a late timed event lies within the 10 + 5 µs allowed here.

Holes do not hold cells. A packet is placed as soon as its descriptor and
translation are known, whatever the state of its window.

The wait lists keep pace with minimum frames because a wake hands back the
packets of one pool block and passes over none. Their work at 5.952 M packets/s
with every packet waiting for its descriptor, one request a group, is given
below in cycles of the wait engine per microsecond.

.. table:: Wait-list work at minimum frames

   ============================== ============ ================================
   Work                           Cycles/µs    Derivation
   ============================== ============ ================================
   Parks                          11.9         5.952 parks x 2 cycles
   Hand-backs                     17.9         5.952 x 3 cycles (read, issue,
                                               and the idle turn between)
   Wakes                          3.0          0.744 groups x 4 cycles
   Total                          32.8         of 50
   Age visits                     up to 17.2   the rest, 4 cycles a visit
   ============================== ============ ================================

At a 48 µs wait about 36 groups, and so 36 block lists, hold packets, and up to
four QP lists. With about 4.3 visits a microsecond, every list is visited
within about 9.3 µs, inside the 10 µs sweep above. A group that is requested
twice, because a producer write fell in its middle, hands back its second part
at its first response, and those packets park and are handed back once more
(about 3.5 more cycles each).

Descriptors and translations in flight
--------------------------------------

The 50 µs wait of the requirements runs from a packet's arrival until both its
descriptor and its translation are on chip, with 5 µs added for request and
response pipelines. At minimum frames every packet is a whole message, so
5.952 M messages/s x 55 µs = 328 descriptors are in flight. The pool reclaim
rule of the specification keeps an idle QP from holding entries that a busy
QP needs.

A descriptor holds its entry from its request until its message completes.
With a producer write for each 5 µs of messages, made before the first of
them, a descriptor is requested 2.5 µs ahead of its packet on average, the
emulator answers about 0.2 µs after each of the 25 µs delays of the rate
cases, and 1 µs is allowed for placement. That gives 2.5 + 50.4 + 1 = 53.9 µs
or 321 descriptors. A busy QP's descriptors run far past its eight slots (84
msns for each of four QPs), so all of them sit in the pool, and each QP leaves
about half a block unused at its head and half a block at its fetch pointer.
One QP then needs 321 + 8 = 329 entries and four QPs 321 + 32 = 353.

With the producer written 10 µs ahead and delays of 5 µs for descriptors and
45 µs for translations, the descriptors are on chip before their packets, and
the translation of msn m is prefetched when the packet of m - 2 arrives, about
1.3 µs before its own. An entry is then held 10 µs plus 2.7 µs for the
packet's place in its group, and 44.9 µs from the packet to its placement,
57.6 µs in all. That is 343 descriptors, or 375 entries with the blocks of
four QPs. Four producer writes that come together add about 15 more, so the
peak is about 390.

The pool has 448 entries (56 blocks), a margin of 58 over that peak and 95
over the four QPs with late doorbells. Each microsecond that a response comes
late holds about 6 more entries. The pool RAM has 512 rows in its four block
RAMs. The descriptors and records of a QP lie below its next msn + 456, within
58 groups, so the six low group bits of the block lookup still name one block
(64 groups). Every block adds a tag compare to the message unit's lookup.

Each minimum message in its own page needs one translation, so 328 fills are
pending at once in the 1,024 cache ways. With pages spread at random over the
256 sets (1.28 pending per set, Poisson), 4.1% of sets have all four ways
pending at any time, and a miss in such a set is sent at once as a bypass
request.

The cache takes a lookup for every packet and a prefetch for every message. An
operation may issue two cycles behind the last operation on its set, so one set
takes one operation every 2 cycles, 25 M a second. Buffers that share a page
send every lookup and prefetch of their QP to one set, and QPs whose pages
share va[19:12] add to it. At minimum frames at most a lookup, a prefetch and a
fill per message reach one set, 3 x 5.952 M = 17.9 M operations a second. A
prefetch of one of the last four pages that a prefetch found or allocated is
also dropped at intake, since it would only find its page.

The host emulator holds 384 requests. At minimum frames it has 328 translation
requests and 328 / 8 = 41 descriptor-group requests outstanding, 369 in all.
These figures and the descriptor groups of the table below take the producer
written once for every eight or more messages. A write for each message costs
a 64-byte request for each message (Specification, further rules), which at
minimum frames is 5.952 M requests and about 381 MB/s of SDRAM reads a second,
with about 328 descriptor requests outstanding beside the 328 translations,
more than the emulator's 384.

.. table:: Host emulator service rate

   ========================= ================ ================================
   Figure                    Minimum frames   Full size, 1 KiB messages
   ========================= ================ ================================
   Descriptor groups         744 k/s          56.5 k/s
   Translation requests      5.952 M/s        452 k/s
   SDRAM reads               12.65 M/s        961 k/s
   Core cycles per request   7.47             98
   Core cycles per read      3.95             52
   Bytes read                142.9 MB/s       10.8 MB/s
   ========================= ================ ================================

A translation request reads the directory entry and then the table entry, two
8-byte reads in series. A descriptor request reads one 64-byte group. The
table gives the reads with no directory entry kept. When the pages of each QP
lie in a few 2 MiB regions, as in the rate cases, the four kept entries serve
nearly every translation, and the reads fall to 6.7 M/s at minimum frames.

A response formed in the lead waits in the emulator until its deadline. With
the 2 µs lead, minimum frames keep 5.952 M/s x 2 µs = 12 translations waiting
on average. Descriptor groups depend on the producer writes. A write for every
eight or more aligned messages gives 0.744 M groups/s and 1.5 groups waiting,
but the producer writes of the rate cases come every 5 µs of messages (7.44
messages) and touch about 1.8 groups each, 1.44 M groups/s, so 2.9 groups wait
on average and about 7 when four writes come together. The emulator has places
for 16 translations and four groups, and a read starts only when its response
has a place, so a burst above these depths delays reads but loses nothing.
Reads waited for a place in 1.6% of the cycles of the four-QP minimum-frame
case, and its answers still came within 2 µs of their delays
(runs/emulator-rate.md).

Path acks
---------

An ack frame carries up to eight entries in 122 bytes plus the FCS, so it takes
146 bytes on the wire. With clk_tx 100 ppm slow one frame takes 1,168.1 ns and a
port sends 856,079 frames or 6.85 M entries per second. A port receiving
minimum frames from a sender 100 ppm fast queues 1,488,244 entries per second,
4.6 times less, and 1.74 entries arrive during each ack frame. A single-entry
ack frame of minimum size could be sent only 1,487,946 times per second, 298
fewer than the frames arriving (Design review, row R1).

Entries of one QP merge while they wait, so a queue never holds more than 256
entries. The queue must hold 256, one per QP, because a hole timeout can queue
an entry for every QP on every port within one 10 µs sweep, and a dropped
timeout entry can leave a sender that keeps to its window waiting for an ack
that never comes (Design review, row S5). With 256 entries the drop counter
can only count in a build with a smaller queue.

A port keeps its queue in one EBR as 256 slots of two 36-bit words, and a
per-QP table of 256 x 10 bits in distributed RAM holds whether the QP has a
slot, its flag and the slot number. A timeout entry has ack_psn = cum_psn - 1
and is written as one word, so the queue takes a timeout entry every cycle and
a data entry every two cycles. In a sweep in which every QP times out, the four
scanners bring each port one timeout entry per 1.95 cycles, and its own
packets add one entry per 33.6 cycles.

SDRAM
-----

Host memory is two 512 Mbit x32 SDR devices on one command bus, used as one
64-bit memory of 128 MiB at 125 MHz. Each device has four banks of 8,192 rows
of 512 columns, so a row of one bank holds 4 KiB across both devices. The
timing figures are those of a typical -7 speed grade part and are assumed,
since no part is chosen yet. The -6 grade is faster in each.

.. table:: SDRAM device figures (assumed, -7 grade)

   ========== ======== ============== =========================================
   Parameter  ns       Cycles at 8 ns Use
   ========== ======== ============== =========================================
   tRCD       21       3              activate to read or write
   tRP        21       3              precharge to activate
   tRAS       42       6              activate to precharge
   tRC        63       8              activate to activate, same bank
   tRRD       14       2              activate to activate, other bank
   tWR        14       2              last write data to precharge
   tRFC       63       8              refresh to activate
   tREFI      7,812.5  976            8,192 refreshes in 64 ms
   CL         3        3              7 ns minimum clock at CL 3
   ========== ======== ============== =========================================

The controller serves each request as one access to one 64-byte block. It
activates the row, gives one column command per pair of beats that the request
selects (burst length 2), closes the row with auto-precharge on the last
column, and refreshes every 937 cycles (7.5 µs). Host address bits 7:6 select
the bank, so consecutive blocks fall in the four banks in turn. A one-pair
access holds its bank for 9 cycles, a 64-byte write for 15 and a 64-byte read
for 14. A refresh holds every bank for tRFC, 0.9% of bank time.

.. table:: SDRAM bytes

   ============================= ================== ==============================
   Client                        Full size          Minimum frames
   ============================= ================== ==============================
   Placement payload             500 MB/s           47.6 MB/s, one 8-byte beat
                                                    per packet
   Completion records            7.2 MB/s           95.2 MB/s
   Host emulator                 10.8 MB/s          142.9 MB/s
   Trace                         64 MB/s            64 MB/s
   Sum                           582 MB/s           349.7 MB/s
   Against 700 MB/s              83%                50%
   ============================= ================== ==============================

The full-size column takes the placement figure of the requirements (500 MB/s)
rather than the 462.9 MB/s of payload, and 1 KiB messages each in a new page for
the completion and emulator rows. A PC reading host memory through the bridge
adds at most 60 MB/s (one byte per clk_usb cycle), 642 MB/s in all.

.. table:: SDRAM commands and bank time

   ============================= ================== ==============================
   Figure                        Full size, with PC Minimum frames
   ============================= ================== ==============================
   Row activations               10.8 M/s           21.1 M/s
   Activations, tRRD limit       62.5 M/s           62.5 M/s
   Column commands               40.6 M/s           30.8 M/s
   Commands with refresh         51.5 M/s (41%)     52.0 M/s (42%)
   Bank cycles with refresh      160 M/s (32%)      213 M/s (43%)
   Data beats                    80.3 M/s (64%)     43.7 M/s (35%)
   ============================= ================== ==============================

At minimum frames every packet is counted as its own page: one one-pair access
for its payload beat, two for page-table reads, one 64-byte access per four
packets for a completion burst and one per eight for a descriptor group, with
one 64-byte access per trace burst (1 M/s). That is 21.1 M activations per
second. The command bus then carries 42% of its slots and the banks are busy
43% of the time, while the data bus is busy only 35%, so minimum frames are
limited by commands and banks, not bytes. At full size the data bus is the
limit at 64% with the PC and 58% without, before read-to-write turnarounds,
against the planned 70%.

Block RAM
---------

.. table:: EBRs per memory, as built

   ================================== ======= ========================================
   Memory                             EBRs    Organization
   ================================== ======= ========================================
   Payload                            72      9,216 x 137, 18 groups of 4
   Free list                          1       576 x 10
   Packet table                       8       576 x 137
   Tracker bitmaps                    32      per bank 1,024 x 137 (16 words per QP)
   Tracker state                      16      per bank 64 x 137
   Message unit                       34      direct slots 2,048 x 137 (16), pool
                                              448 x 137 (4), QP state and settings
                                              512 x 137 (4), wait lists (3), base
                                              copy and scheduler shadow (2), note
                                              windows 2,048 x 44 (5)
   Translation cache                  11      set words 256 x 209 (6), packet
                                              records 576 x 54 (3), two link
                                              memories 1,024 x 16 (2)
   Hole lists                         3       lists of lost runs, with the free runs
                                              linked through the run links
   Host-write channel                 8       burst entries (4), retires (1), request
                                              log 512 x 67 (2), translation positions
                                              2,048 x 9 (1)
   Outcome records                    1
   Ack queues                         4       per port 256 entries of two 36-bit
                                              words
   Register counters                  1       counters and start values
   Speed bridges                      8       per port: receive 1, transmit 1
   Host emulator                      4       request queues and delay line
   Trace window                       4       512 x 144
   Total                              207     of 208
   ================================== ======= ========================================

The plan derived 192. The message unit keeps each message record in the slot
of its descriptor, so its slots take 128-bit words and it also holds QP state
and wait lists and the note windows, 34 EBRs against 11. The translation cache keeps its own packet
records and wait links, 11 against 6. The request log that replays descriptor
and translation requests after a clk_tx reset takes 3. The trace window was
halved to 512 records to make room, and the message unit's request table moved
to distributed RAM.

A translation-cache way holds a 16-bit tag, 2 state bits, the error epoch of
its allocation and a 31-bit body (the page number of a valid way, or the
wait-list head, tail, head stamp and prefetch bit of a pending one). Four
50-bit ways and their SECDED code take 209 bits, which fit six EBRs with room
for the page-size bit of the 2 MiB change (4 x 51 + 9 = 213 of 216).

Logic
-----

.. table:: LUT budget per unit

   ================================== ===== ====== ======== ======== ===========
   Unit                               Count LUTs   Each     Device   EBRs (est.)
   ================================== ===== ====== ======== ======== ===========
   Ethernet port                      4     11,200 2,800    13.4%    16
   Sequence tracker bank              4     9,600  2,400    11.5%    24
   Payload banks                      1     4,200  4,200    5.0%     73
   Descriptor state and matcher       1     5,000  5,000    6.0%     8
   Translation cache and miss queue   1     4,200  4,200    5.0%     6
   Placement engine                   2     4,000  2,000    4.8%     4
   Host emulator                      1     3,000  3,000    3.6%     4
   SDRAM controller                   1     2,400  2,400    2.9%     6
   Trace, USB bridge, register bus    1     4,000  4,000    4.8%     10
   Total                                    47,600          56.9%    151
   ================================== ===== ====== ======== ======== ===========

The device has 83,640 LUTs and 208 EBRs. The 2 MiB-page change may grow the
translation cache by 420 LUTs, to 4,620. The EBR column is the estimate of the
requirements. The design as built takes 207, as listed under Block RAM.

Pins and banks
--------------

Bank sizes are those of the Trellis database for the LFE5U-85F in CABGA381.

.. table:: Pins per bank

   ==== ====== ===== ===== ==== ===== =====================================================
   Bank Side   I/O   VCCIO Used Spare Use
   ==== ====== ===== ===== ==== ===== =====================================================
   6    left   33    2.5 V 26   7     Ethernet ports 0 and 1, MDC, MDIO; RXC on PCLKT6_0
                                      (H2) and PCLKT6_1 (G2)
   3    right  33    2.5 V 24   9     Ethernet ports 2 and 3; RXC on PCLKT3_0 (L19) and
                                      PCLKT3_1 (L20)
   7    left   32    3.3 V 32   0     SDRAM device A data
   0    top    27    3.3 V 26   1     SDRAM device A masks (4), command and address (20),
                                      clock A, oscillator
   1    top    33    3.3 V 33   0     SDRAM device B data, clock B
   2    right  34    3.3 V 19   15    SDRAM device B masks (4), USB bridge (15), CLKOUT on
                                      PCLKT2_0 (J20)
   8    bottom 13    3.3 V 9    4     reset input, eight LEDs
   ==== ====== ===== ===== ==== ===== =====================================================

The SDRAM takes 94 pins (64 data, 8 masks, 13 address, 2 bank, chip select,
RAS, CAS, WE, clock enable and two clocks), Ethernet 50 (12 per port, MDC and
MDIO) and the bridge 15 (8 data, RXF#, TXE#, RD#, WR#, OE#, SIWU and CLKOUT).
With the oscillator, the reset input and the LEDs, 169 of the 205 I/O are used.
The 32 spare pins outside bank 8 are in banks 6, 3, 0 and 2.

Full-length runs
----------------

``make rates`` runs nineteen scenarios at line rate in the behavioural and the
ECP5 build. Each sends 1,100 µs of back-to-back frames on all four ports from
senders 100 ppm fast, with the local oscillator 100 ppm slow. Every message is
one packet in a 4 KiB page of its own. A producer write posts the messages of
the next 5 µs of each QP at the first packet among them, and the emulator's
descriptor and translation delays are 1,250 cycles each, so the first message
of each write waits 50 µs for both. In rate_minimum_frames_posted the write
comes 10 µs earlier and the delays are 250 and 2,250 cycles, so every
descriptor is on chip before its packet and the translation takes 45 µs.
rate_pages_in_step and rate_pages_spread use the same timing. In
rate_pages_in_step the buffers of QP k start at 0x10000000 + k x 4 MiB and
each next buffer is two pages on, so the four QPs' pages reach the same
translation-cache sets together, and in rate_pages_spread the buffers are 2 to
9 pages apart. rate_one_qp_late and rate_four_qps_late have 1,250-cycle delays
and a producer write 2 µs before the first frame of each aligned group of
eight messages, with buffers 2 to 9 pages apart. rate_one_qp_skewed writes
the producer at the first frame of each group, has delays of 2,425 and 50
cycles, so that descriptor and translation are on chip 49.9 µs after the
write, and delays every frame of port 3 by 2 µs.

rate_path_skew and rate_producer_after_frame send minimum frames from QP 3
alone, 1,000 a port, with buffers 2 to 9 pages apart, translations of 50
cycles and the default wait limit of 60 µs. In rate_path_skew the producer is
written 2 µs before the first frame of each aligned group of eight, the
descriptor delay is 2,250 cycles and every frame of port 3 is 2 µs late. In
rate_producer_after_frame the producer is written a random 0 to 2 µs after
the first frame of each group starts and the descriptor delay is 1,700
cycles, so the first packets of a group arrive before their descriptors are
posted.

rate_slow_qps_posted and rate_slow_translations add four slow QPs (200, 207,
214 and 221) to the traffic of rate_four_qps_late. Each slow QP sends a
one-packet message of 16 to 64 bytes, in a page of its own, every 30 µs from
150 µs on. Slow QP n sends on port n, in a slot taken from the other QPs, whose
later frames move back by one slot. In rate_slow_qps_posted each slow QP has
60 messages posted at 1 µs and sends about 19 of them, so its unused
descriptors hold pool entries that the other QPs need and must give back by
reclaim. In rate_slow_translations the slow QPs have 85 µs of extra
translation delay in the emulator's delay table, 110 µs in all, and the host
keeps each slow producer 8 messages ahead of its records, so that no slow
descriptor takes a pool entry. A slow page is prefetched when the packet two
before it is accepted, 60 µs ahead of its own packet, so its translation is
on chip about 50 µs after the packet.

rate_lost_frame runs three QPs at a hole timeout of 300 µs, the default wait
limit and delays of 250 and 2,000 cycles, over 2,000 frame slots. QP 10 sends
one-packet messages of 0 to 2 bytes, each in a page of its own, in seven of
every eight slots on the four ports in turn, and its 41st message is lost on
its path. It sends nothing at or past the lost PSN + 1,024 (Specification,
Sender rules), so it stops after 1,064 messages. QP 11 sends a message of 1 or
2 bytes in every eighth slot, which is always on port 3. QP 12 has 30 messages
posted and sends nothing. The host keeps the producer of QP 10 390 messages
ahead of the records it has read and that of QP 11 40 ahead (Reference model,
Scenario). QP 10's records stop at the lost message, so its producer stays at
msn 430, and its 634 later packets become wait losses. After the hole timeout
its records resume with the lost message (message lost, one hole) and the wait
losses (status bit 5, discarded 1). Its descriptors then fill 382 pool
entries, QP 11 32 and QP 12 22, 436 of the 448.

rate_two_lost_frames and rate_held_reclaim keep the timing of rate_lost_frame
with more held descriptors than the pool can take. Every message is one
packet of 0 to 2 bytes in a page of its own, every QP has a protection domain
of its own, and the host writes each producer at most once every 4 µs. The
rings hold 4,096 descriptors, except that of QP 61, which has 64, 30 of them
posted, and sends nothing. Every eighth slot carries the next of 250 messages
of the steady QP, always on port 3. In rate_two_lost_frames QPs 3 and 90 take
the other seven slots in turn, each loses its 41st message, and the host keeps
their producers 390 ahead of the records it has read and that of QP 33 40
ahead. Each of QPs 3 and 90 has 1,064 messages, up to its lost PSN + 1,024,
but its 875 slots run out first, so it sends messages 0 to 874. In
rate_held_reclaim QP 3 alone takes the seven slots, loses its 41st message
and stops after its 1,064th, with its producer 1,000 ahead, and QP 41 sends in
the eighth slot with its producer 100 ahead. rate_two_lost_same_bank is
rate_two_lost_frames with the steady QP moved to QP 35, in the tracker bank
of QP 3.

rate_short_frames sends frames of 89 bytes before the FCS (31-byte segments)
back to back on four ports for 2.5 ms, from QPs 48 to 51 with the timing of
rate_minimum_frames and a completion ring of 16,384 records. 89 bytes is the
size at which the lane's allocation and end-of-frame holds come nearest to
the frame time, and the run is long enough for a lane that falls behind by a
fiftieth of a frame at each frame to fill its receive frame buffer.

The model cannot say which packets of the held QPs are placed and which
become wait losses, because their descriptors exceed the pool (Reference
model, Scenario). For those QPs the testbench checks one record a message in
msn order, the lost message's record exactly, every other record placed in
full or a wait loss of its one packet, every buffer as placed or as before
the run, and placed and wait_losses against those records. The steady QP, the
idle QP and every counter that does not depend on the held QPs are compared
with the model, and completions and every next_msn once all records are
written. No port may drop a frame (drop_no_cell, drop_overflow and
ack_entries_dropped), and every message of the steady QP must be placed in
full. The split between placed packets and wait losses of the held QPs and
pool_reclaims are not checked.

rate_unposted_qp checks design review row R10 with the pool full. It sends
minimum frames from QPs 60 to 63 in turn, with nothing posted on QP 63, delays
of 250 cycles for descriptors and 2,000 cycles for translations, and the 70 µs
wait limit. Each of the other three QPs posts 152 messages at the start, which
requests 19 groups of each at once, and then one group of eight each time the
model has completed eight more. That keeps 144 descriptors of each QP in the
pool, 432 of the 448 entries. A posted QP sends a frame every 0.672 µs, so its
152 descriptors cover 102 µs of its frames, and each is held for the 41 µs
from its packet to its completion. The descriptors are therefore on chip 51 to
57 µs before their packets, which is as far ahead as the pool allows. In whole
blocks the 144 take 19 of the 56 while the QP's head lies inside a group, 57
for the three QPs, so the fetch of one QP waits for a free block at most
times, and QP 63 seldom finds one for a record. Every packet of QP 63 must be
a wait loss with a record of status wait loss and one discarded packet, and
every other packet must be placed. The generator takes --seed, and the case is
run on seeds 210 to 213 in the behavioural build and on seed 210 in the ECP5
build.

.. table:: Rate runs

   ========================== =========================================
   Case                       Traffic
   ========================== =========================================
   rate_minimum_frames        minimum frames from QPs 40 to 43
   rate_minimum_frames_posted minimum frames from QPs 40 to 43
   rate_one_qp                minimum frames from QP 48
   rate_full_frames           1,024-byte segments from QPs 44 to 47
   rate_pages_in_step         minimum frames from QPs 3, 32, 61 and 90
   rate_pages_spread          minimum frames from QPs 3, 32, 61 and 90
   rate_one_qp_late           minimum frames from QP 48, 1,000 a port
   rate_four_qps_late         minimum frames from QPs 3, 32, 61 and 90,
                              1,000 a port
   rate_one_qp_skewed         minimum frames from QP 48, 1,000 a port,
                              port 3 2 µs late
   rate_path_skew             minimum frames from QP 3, 1,000 a port,
                              port 3 2 µs late
   rate_producer_after_frame  minimum frames from QP 3, 1,000 a port
   rate_slow_qps_posted       rate_four_qps_late and one packet every
                              30 µs from QPs 200, 207, 214 and 221
   rate_slow_translations     rate_four_qps_late and one packet every
                              30 µs from QPs 200, 207, 214 and 221
   rate_lost_frame            minimum frames from QPs 10 and 11, 2,000
                              slots, one frame lost
   rate_unposted_qp           minimum frames from QPs 60 to 63, nothing
                              posted on QP 63
   rate_two_lost_frames       minimum frames from QPs 3, 90 and 33,
                              2,000 slots, a frame of QP 3 and one of
                              QP 90 lost
   rate_two_lost_same_bank    minimum frames from QPs 3, 90 and 35,
                              2,000 slots, a frame of QP 3 and one of
                              QP 90 lost
   rate_held_reclaim          minimum frames from QPs 3 and 41, 2,000
                              slots, one frame lost
   rate_short_frames          89-byte frames from QPs 48 to 51, 2.5 ms
   ========================== =========================================

A run passes when host memory, the completion records and the counters match
the reference model, no port drops a frame and no packet is a wait loss
(in rate_lost_frame, none but the 634 that the model predicts, in
rate_unposted_qp none but those of QP 63, and in rate_two_lost_frames,
rate_two_lost_same_bank and rate_held_reclaim none of the steady QP).
Completions
must also keep pace: at every cycle the records written must cover the frames
that ended 90 µs earlier (the 85 µs a packet can wait for its outcome, plus
5 µs for the record timer and the write queue), and every record must be
written within 2 ms of the end of the traffic. A run whose records stop for
good fails with the count at which they stopped. At the default wait limit
the bound is 80 µs. In rate_lost_frame it is 320 µs, the hole timeout plus
the same 20 µs, because QP 10's records wait for the timeout. In
rate_two_lost_frames, rate_two_lost_same_bank and rate_held_reclaim the
frames and records of the held QPs are left out of this count, because their records wait on the pool, and
the bound of the others is 80 µs.

The answers of rate_path_skew and rate_one_qp_skewed come up to 44 µs and
49.5 µs after a packet arrives, nearer the 60 µs limit than the model's 20 µs
guard band. These cases program the default limit and are predicted at 70 µs
(Reference model, Scenario), where every packet is placed. A wait loss in the
RTL then fails the comparison of host memory and records and the read of
wait_losses, and their records must come within 65 µs, the limit plus 5 µs.
rate_producer_after_frame answers within 37 µs and is predicted at its own
limit. rate_slow_qps_posted is predicted with pool reclaim, so the model does
not count the slow QPs' unused descriptors against the pool.

Every descriptor and translation response must come at the core boundary no
earlier than its programmed delay, with the extra delay of its QP, and at most
2 µs after it. The testbench measures from 100 µs after the first frame (one
buffer time at minimum frames) to the start of the last. It fails a port whose
frames are not back to back at the sender's clock, and reports frame and
payload rates, placed bytes, cells in use, requests and pool entries in
flight, request latencies, and the SDRAM commands and data beats on the pins.
rate_lost_frame, rate_two_lost_frames, rate_two_lost_same_bank and
rate_held_reclaim leave frame slots empty, so their ports are not checked for back-to-back frames, and the log
says so for each port.

Figures that disagree
---------------------

Where a figure of the requirements and a figure of the plan disagree, the
figure of the requirements is kept and the difference is shown here.

* Placement writes. The requirements give 500 MB/s. The payload of four ports
  at full size is 4 x 113,020 x 1,024 = 462.9 MB/s. The SDRAM budget uses
  500 MB/s.
* Host traffic. The requirements give 40 MB/s, which holds at full size
  (10.8 MB/s). At minimum frames the emulator reads
  5.952 M x (8 + 16) = 142.9 MB/s, and the budget closes only because payload
  falls to 47.6 MB/s.
* Block RAMs. The requirements estimate 151. The memories as built take 207
  of the device's 208.
* Buffer time. The requirements give about 300 µs at full size. The figure is
  576 / 1.808 M = 318.5 µs.
* Host-write channel. The line rate needs 9.26 bytes per core cycle and the
  module interfaces give 8 (see Host-write channel and payload RAM).
