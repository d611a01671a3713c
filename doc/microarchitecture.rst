Receive reorder subsystem: microarchitecture
=============================================

This document gives the module boundaries of the ASIC core and of the
prototype, and the signals that cross them. Shared types and sizes are in the
package ``rrs_pkg``. Every handshake is valid/ready: a transfer happens in a
cycle where both are high, valid never waits for ready, and the payload is
stable while valid is high and ready low. Resets are active low and
asynchronous in assertion.

Source tree
-----------

.. table:: Folders

   =============== ===============================================================
   Folder          Contents
   =============== ===============================================================
   rtl/core        ASIC core, no FPGA primitive
   rtl/lib         ASIC library modules used by the core (SECDED, FIFOs, arbiters)
   rtl/wrap/behav  behavioral SRAMs, clock gate and divider (ASIC build)
   rtl/wrap/ecp5   the same modules on DP16KD and clock enables (FPGA build)
   rtl/fpga        prototype: top level, PLL, RGMII MAC, SDRAM controller,
                   host emulator, trace, USB bridge, register bus master
   constraints     LPF pin and clock constraints
   flow            yosys and nextpnr scripts
   model           bit-exact Python reference model and scenario generator
   formal/murphi   protocol models
   tests           testbenches, unit tests, cases and fixtures
   =============== ===============================================================

Technology wrappers
-------------------

Each wrapper has the same name and ports in rtl/wrap/behav and rtl/wrap/ecp5.
A build compiles exactly one of the two folders.

.. table:: rrs_sram_1r1w #(WIDTH, DEPTH)

   ========= ==== ================== ============================================
   Port      Dir  Width              Meaning
   ========= ==== ================== ============================================
   clk       in   1
   we        in   1                  write enable
   waddr     in   $clog2(DEPTH)
   wdata     in   WIDTH
   re        in   1                  read enable
   raddr     in   $clog2(DEPTH)
   rdata     out  WIDTH              data of the address read one cycle earlier;
                                     held while re is low
   ========= ==== ================== ============================================

A read of the address that is written in the same cycle returns undefined data.
The behavioral model returns the old word inverted and raises a simulation
error, so that a missing bypass cannot pass unnoticed. The ECP5 model builds
the memory from DP16KD blocks in 512 x 36 or 1,024 x 18 or 2,048 x 9 mode,
whichever needs the fewest blocks, and adds no output register.

``rrs_ecc_ram #(DEPTH)`` in rtl/lib stores 128-bit words as 137-bit SECDED
codes in one ``rrs_sram_1r1w`` of width 137. Its read data, single-error and
double-error flags arrive two cycles after re: one for the SRAM and one for the
decode register. Inputs ``inject_single`` and ``inject_double`` flip one or two
code bits of the next write, for error injection.
With ``EXTERNAL_CHECK`` set the memory has no encoder. The caller then
supplies the nine check and overall bits with each word in ``wcheck`` and gets
the stored ones back with the read data in ``rcheck``.

.. table:: rrs_clock_gate

   ======= ==== ==================================================================
   Port    Dir  Meaning
   ======= ==== ==================================================================
   clk     in   source clock
   enable  in   gate enable, sampled before each rising edge of clk
   gclk    out  behavioral: clk gated by a latch; ECP5: clk itself
   phase   out  behavioral: 1; ECP5: enable
   ======= ==== ==================================================================

``rrs_clock_div2`` (clk, rst_n, gclk, phase) is a clock gate whose enable
toggles every cycle, giving the housekeeping clock at clk_core / 2. A block on
a gated or divided clock is written as ``always_ff @(posedge gclk) if (phase)``
and so runs cycle for cycle alike in both builds. Signals cross between such a
block and clk_core as ordinary synchronous paths.

Core boundary
-------------

``rrs_core`` is the ASIC top. It has one clock, clk_core, and the reset
rst_core_n.

.. table:: Lane interface, per port p (prototype to core)

   ============== ==== ====== ======================================================
   Signal         Dir  Width  Meaning
   ============== ==== ====== ======================================================
   lane_valid     in   1
   lane_ready     out  1
   lane_data      in   32     frame bytes 4k to 4k + 3, byte 4k in bits 7:0
   lane_sof       in   1      first word of a frame
   lane_eof       in   1      last word of a frame
   lane_bytes     in   2      valid bytes of the eof word, 0 meaning 4
   lane_bad       in   1      with eof: FCS error, runt, oversize or cut by reset
   ============== ==== ====== ======================================================

The lane carries the frame from the destination MAC address up to the last
byte before the FCS. The speed bridge holds whole frames, so a lane never
stalls mid-frame for lack of data.

.. table:: Ack frame interface, per port p (core to prototype)

   ============== ==== ====== ======================================================
   Signal         Dir  Width  Meaning
   ============== ==== ====== ======================================================
   ackf_valid     out  1
   ackf_ready     in   1
   ackf_data      out  32     same byte order as the lane
   ackf_sof       out  1
   ackf_eof       out  1
   ackf_bytes     out  2      valid bytes of the eof word, 0 meaning 4
   ============== ==== ====== ======================================================

The MAC adds preamble, pad and FCS. The core hands a frame to the MAC only when
the whole frame can be sent without a gap.

.. table:: Host interface (core to prototype, clk_core)

   ================= ==== ====== =============================================
   Signal            Dir  Width  Meaning
   ================= ==== ====== =============================================
   dreq_valid/ready  out  1      descriptor group request
   dreq_qp           out  8
   dreq_group        out  12     group of eight ring entries
   dreq_addr         out  27     host address of the group, 64-byte aligned
   dreq_tag          out  6      returned with the response
   drsp_valid/ready  in   1      descriptor response beat, eight per request
   drsp_data         in   64     descriptor, entry order
   drsp_last         in   1
   drsp_tag          in   6
   xreq_valid/ready  out  1      translation request
   xreq_tag          out  12     returned with the response; set and way in
                                 bits 9:0 for a fill, or bit 11 set, the page
                                 in bit 10 and the packet number in bits 9:0
                                 for a bypass request, or bit 10 set, the set
                                 in bits 9:2 and the entry in bits 1:0 for a
                                 request of the prefetch table
   xreq_qp           out  8      selects the emulator's per-QP delay
   xreq_dir          out  27     page directory address of the QP's domain
   xreq_vpn          out  20     va[31:12]
   xrsp_valid/ready  in   1
   xrsp_tag          in   12
   xrsp_fault        in   1
   xrsp_large        in   1
   xrsp_ppn          in   15     pa[26:12]
   hw_valid/ready    out  1      host write beat
   hw_addr           out  23     pa[26:4]
   hw_data           out  128
   hw_mask           out  16     byte enables
   hw_last           out  1      last beat of a burst of at most four beats
                                 that stays inside one 64-byte block
   hw_ack            in   1      one pulse per burst written to SDRAM, in order
   sdram_replay      in   1      pulse: the SDRAM domain was reset; reissue
                                 every unacknowledged burst and request
   ================= ==== ====== =============================================

The host-write channel is 128 bits wide because full-size payload needs
463 MB/s, more than the 400 MB/s of 64 bits at 50 MHz. The emulator answers
each request at its own deadline, so responses come back in any order and
carry the tag of their request. Responses are accepted whenever they arrive
(the core holds ready high except in reset).

.. table:: Register bus slave (clk_core)

   ========== ==== ====== ===================================================
   Signal     Dir  Width  Meaning
   ========== ==== ====== ===================================================
   rb_req     in   1      one-cycle request pulse
   rb_we      in   1
   rb_addr    in   20     byte address of a 32-bit register inside the core
   rb_wdata   in   32
   rb_ack     out  1      one-cycle pulse, at most 16 cycles after rb_req,
                          or after the clears that follow a reset
   rb_rdata   out  32
   rb_err     out  1      with rb_ack: no register at rb_addr
   ========== ==== ====== ===================================================

.. table:: Trace events (core to trace capture)

   ========== ==== ====== ===================================================
   Signal     Dir  Width  Meaning
   ========== ==== ====== ===================================================
   tev_valid  out  1      no backpressure; the capture drops and counts
   tev_code   out  8      event code
   tev_data   out  96     event fields
   ========== ==== ====== ===================================================

Units inside the core
---------------------

.. table:: Core units

   ===================== ========================================================
   Module                Job
   ===================== ========================================================
   rrs_port_rx (x4)      parser: header checks, cell request, payload realigned
                         to 128-bit words, commit or abort at eof
   rrs_payload           cell allocator and free list, payload RAM with four
                         write ports and one read port per placement engine,
                         packet table
   rrs_tracker_bank (x4) PSN windows of 64 QPs, ack entries, loss and base events
   rrs_ack_tx (x4)       ack entry queue with merge, ack frame builder
   rrs_matcher           descriptor slots and pool, prefetch, descriptor waits
   rrs_xcache            translation cache, pending ways, miss queue, fills
   rrs_place (x2)        cell reads, page split, host writes
   rrs_sequencer         message records, completions, completion flush
   rrs_host_mux          request and write ordering, retire on acknowledgment,
                         replay after an SDRAM-domain reset
   rrs_regs              register block and counters
   ===================== ========================================================

Parser to payload
~~~~~~~~~~~~~~~~~

``rrs_payload`` has one set of the ports below for each lane p. Cell numbers
are 10 bits, 0 to 575.

.. table:: Lane ports of rrs_payload

   ============================ ==== ============================================
   Signal                       Dir  Meaning
   ============================ ==== ============================================
   alloc_valid/ready            in   request for alloc_count cells (1 to 4),
                                     made once per frame after its header
   alloc_done                   out  pulse, at most 8 cycles after the request
   alloc_ok                     out  with alloc_done: cells granted, else denied
   alloc_cells[4]               out  with alloc_done: granted cells, first is
                                     the packet number
   pw_valid/ready               in   payload word write
   pw_cell, pw_word, pw_data    in   cell, word 0 to 15 of the cell, 128 bits
   commit_valid/ready           in   packet complete and good
   commit_pkt, commit_cells[4]  in   pkt_t and its cells, written to the packet
                                     table at index commit_pkt.pkt without
                                     the stamp
   abort_valid/ready            in   frame discarded after its cells were granted
   abort_cells[4], abort_count  in   cells to return to the free list
   cmt_valid/ready, cmt_pkt     out  committed packets towards the tracker
                                     crossbar, in commit order per lane
   ============================ ==== ============================================

A lane writes the last payload word of a packet before it commits it, and the
payload RAM write of that word is complete before the packet appears on
cmt. When no cells are granted the frame is dropped as no cell.

The lane sets ``commit_pkt.stamp`` to the low eight bits of ``now_us`` in the
cycle in which it finishes the frame, and the packet's wait for its descriptor
and translations is counted from that time. The stamp travels with the packet
through the tracker banks. ``rrs_msgunit`` rebuilds the 16-bit start as the
latest time, not after ``now_us``, whose low bits equal the stamp. This is
exact while the unit takes the packet within 255 µs of its frame, and a packet
taken later would appear younger by a multiple of 256 µs. The packet table
does not keep the stamp, because a packet read back for a replay takes its
start from its wait list.

.. table:: Read and free ports of rrs_payload

   ============================ ==== ============================================
   Signal                       Dir  Meaning
   ============================ ==== ============================================
   pt_req_valid/ready, pt_pkt   in   packet table read (one port, shared)
   pt_rsp_valid, pt_rsp_pkt,    out  entry, in request order
   pt_rsp_cells[4]
   rd_valid[e]/ready[e]         in   payload read for placement engine e (0, 1)
   rd_cell[e], rd_word[e]       in
   rd_rsp_valid[e], rd_data[e], out  in request order per engine, with SECDED
   rd_single[e], rd_double[e]        flags
   free_valid/ready, free_pkt   in   return every cell of a packet; the payload
                                     reads the cell list from its packet table
   free_count                   out  cells on the free list
   ============================ ==== ============================================

Payload to tracker
~~~~~~~~~~~~~~~~~~

A crossbar routes each committed ``pkt_t`` to bank qp mod 4. Each bank has a
four-entry input FIFO per lane and takes the lanes round robin.

.. table:: rrs_tracker_bank outputs

   ============================== ===============================================
   Stream                         Contents
   ============================== ===============================================
   ack_valid/ready, ack_port,     one entry per packet that reaches the bank;
   ack_all, ack_entry             ack_all sends a timeout entry to every port
   acc_valid/ready, acc_pkt       accepted packets, in acceptance order
   drop_valid/ready, drop_pkt,    stale, out-of-window, duplicate and QP-error
   drop_verdict                   packets, whose cells are freed
   base_valid/ready, base_qp,     every change of a QP's base, with the lost runs
   base_psn, lost_valid,          that it declared (lost_first, lost_count up to
   lost_first, lost_count         128 per event, one word at most)
   timeout_valid, timeout_tail,   a pulse for the trace at the first base move
   timeout_qp, timeout_base,      of a hole or idle-tail timeout, with the base
   timeout_end                    before it and M or L
   ============================== ===============================================

The acc, drop and base streams of one bank leave through one 16-entry queue in
the order the bank produced them, so the sequencer sees a packet before the
base move that passes it, and a dropped packet can wait behind older accepted
packets and base events.

The bank's state RAM is an ``rrs_ecc_ram``. Its bitmap RAM is an
``rrs_ecc_ram`` with ``EXTERNAL_CHECK`` set, because a packet sets one bit of a
word and the new check bits are the old ones plus that bit's column. A word that is not valid is written with the new
bit alone and its own check bits. A check-bit error in a valid bitmap word is
therefore not cleaned by later writes and is corrected and counted at every
read.

Prototype
---------

.. table:: Prototype modules

   ==================== ===========================================================
   Module               Job
   ==================== ===========================================================
   rrs_top              pins, PLL, reset synchronizers, instance of rrs_core
   rrs_rgmii_rx/tx      DDR I/O cells and GMII conversion
   rrs_mac_rx/tx        preamble, SFD, FCS, pad, inter-frame gap
   rrs_speed_bridge     frame FIFOs between rx_clk and clk_core, and clk_core
                        and clk_tx, with Gray-coded pointers
   rrs_port_status      in-band status and frame count of a port, taken in
                        rx_clk and read in clk_core
   rrs_mdio             clause-22 management master on eth_mdc and eth_mdio
   rrs_sdram            two x32 SDR devices as one 64-bit memory, four banks
                        interleaved, refresh
   rrs_host_emu         descriptor and page-table service with delays
   rrs_usb_bridge       FT232H-style synchronous FIFO, command framing
   rrs_regbus           register bus master, clk_usb to clk_core handshake
   rrs_trace            event capture, pre-trigger window, stream to SDRAM
   ==================== ===========================================================

Tracker to message unit
~~~~~~~~~~~~~~~~~~~~~~~

``rrs_msgunit`` holds the descriptor slots and pool, the message records and
the completion logic. It takes the acc and base streams of the four banks. A
message record holds the (qp, msn) tag, first PSN, packet count n, received
count, outcome count, discarded count, status flags and message length, which
is 118 bits and fits one SECDED word. holes is n minus the received count. The
first missing PSN is read from the tracker bitmap by a hole query
(``hq_valid/ready``, ``hq_qp``, ``hq_first``, ``hq_count`` out;
``hq_rsp_valid``, ``hq_rsp_psn``, ``hq_rsp_known`` in), issued only for a
message with holes.

The unit issues one operation a cycle from a fixed order of sources: the
register bus, descriptor fills, hole answers, follow-on operations,
descriptor requests, the scheduler, wait-list replays, outcomes, the packet
streams, prefetch requests and owed prefetches. An exclusive operation (an
enable's start, and a replayed packet that may claim a pool entry) issues
only while no operation of its QP is in the two stages after issue, and no
other operation of its QP issues while it is there. While one waits for its
QP, the QP's other operations wait too, but for fills and register
accesses. The four banks' acc streams
take turns. A bank whose head packet belongs to a QP with an exclusive
operation in those two stages, or at the head of the follow-on or replay
queue, is passed over while another bank has a packet that can go, so a burst of one QP's work, such as the note-taking replays
that follow its hole timeout, does not hold the packets of other banks. The
bank queue carries base and drop events too, and an event at its head goes
by the rules of its own stream. Packets of one bank keep their order.

A packet whose descriptor is on chip and whose message length fits its
capacity goes on as a translation job. A zero-length packet has its outcome at
once. A packet of a message with a length error is discarded at once.

A producer write or an enable walks the posted msns from the QP's fetch pointer
and requests every group that the walk touches at once. A partly posted group
keeps the entries posted when its request is made, and a later doorbell
requests it again for the rest. The walk stops where no direct slot, pool entry
or request tag is free, and goes on when one is freed. A completion frees a
slot but asks for the walk only while posted msns remain beyond the fetch
pointer.

A walk of a QP with packets waiting that finds no free pool block takes the
newest idle block of a QP with no packet waiting, and a rewind operation then
moves that QP's fetch pointer back to the first descriptor the block kept.
Only the block that a QP fetched last can be taken, and only while none of
its descriptors is on its way. The walk reads the QP's base copy and takes
no victim while the base has not passed the due PSN and the QP has seen a
packet of a later message (ahead above 1), because such a QP is held by a
hole and has packets waiting until the hole times out. The
rewind also sets the QP's reclaim mark, one of the flags that only the execute
stage reads and writes. While the mark is set and the QP has no packet
waiting, its walk takes direct slots only and stops at the first msn outside
the direct window without marking the QP starved, so a freed pool entry does
not restart it. A completion asks for the walk again as the window moves. The
park of any packet of the QP and an enable clear the mark.

A packet whose descriptor is not on chip waits on a list. A packet from a lane
or from a block list whose message has a pool entry with its descriptor
requested is parked on the list of that pool block (56 block lists). Every
other such packet is parked on the list of its QP, counted in its message
record when the message has a direct slot or a pool entry, and without a record
otherwise. A packet that a QP list hands back therefore goes back to its QP
list, which keeps every list in order of arrival. The last beat of a
descriptor response wakes the QP list while it holds packets, and then the
list of its block, which is handed back whole (a wake). A QP list is also
walked before the next message of the QP completes while packets without a
record may belong to it (a floor walk). Wakes and floor requests share one
queue of lists that holds each list at most once, and a floor request only
marks the next walk of its QP list as a floor walk. A floor request or wake
for the list being walked puts that list back in the queue when the walk ends.
A floor request is therefore taken at once, and the walks run in the order in
which their lists entered the queue.

At minimum frames almost every waiting packet is on a block list, so a wake
hands back the packets of one group whatever the skew between paths. A group
that is requested twice, because the producer was written in its middle, hands
back the packets of its second part at its first response, and they park on
the block list again. The QP lists hold the packets of the direct slots and
those that arrive before their descriptor is requested. A QP waits, for the
reclaim rule and the block table's owner marks, while its own list or the list
of one of its blocks holds packets, or while one of its lists is being walked.

A wake carries the group after the last descriptor of its response, and a
floor request the group after the head's. A QP list keeps the highest such
limit until its walk starts. A floor walk is a wake walk whose packets may take
a pool entry for a record, closed by a marker that carries its first limit and
asks for a try of the head. The link word of a parked packet holds the next
packet and the low seven group bits of its msn, which span the 58 groups that
a QP's descriptors can cover. A packet without a record more than 64 groups
ahead compares as below a limit, so it is handed back and parks again. The
group of a list head is not kept, so a walk always hands back its first
packet. A wake of the list being walked raises the limit. A walk step takes two
cycles while no event waits, and every fourth turn goes to an age visit.

QP lists keep the order of arrival, which is msn order but for the skew
between paths. Every QP list keeps, in distributed RAM, the highest group
parked since it was last empty and a drop of 0 to 7, and no packet on the list
lies more than drop groups below a packet ahead of it. A packet that parks
below the highest group raises the drop to at least its distance below that
group. A packet of a walk that parks again raises the drop to at least its
distance below the highest packet of the same walk that parked again before
it, and to at least the distance by which it lies above the first packet put
back. A drop of 7 stands for seven groups or more.

A walk of a QP list hands back the packets of groups below the limit and stops
at the first packet at or past the limit plus the drop, since no packet behind
that one can lie below the limit. It puts that packet and the rest of the list
back in one piece. The packets that it passes at or past the limit are linked
into a chain in their order without a replay, and the chain goes back ahead of
the rest. A walk of a list in msn order therefore stops at its limit, and 1 µs
of skew between paths (about six minimum frames of one QP) adds at most one
group to a walk. A walk with a drop of 7 goes through the whole list and sets
the drop to 0 when it takes the list, and the chain and the packets that park
during the walk raise it again.

Ageing visits the lists that hold packets in turn, a list of either kind at a
visit, and takes up to eight packets past their limit from its head. A walk
also marks the packets past their wait limit. Such a packet is discarded as a
wait loss.

A packet without a record that a floor walk hands back, or that ageing or a
walk finds past its limit, first takes a pool entry that holds the record
alone, in the block of its group or in a free block, so that its message
counts it as received. The entry must lie within 456 msns of the QP's next
message. A packet that takes one and is within its limit waits on as a counted
packet, and one past its limit is discarded. When no entry can be taken,
because no block is free, the msn lies 456 or more past next, or another block
of the QP holds the low group bits of its group, a packet within its limit
parks again without a record. A packet past its limit then leaves a note and
is discarded as a wait loss, so that an overload does not hold its cells.

Notes are kept in two note windows, one memory of 2,048 words of 44 bits.
Each window belongs to one QP at a time, the QP of the first note taken while
it is free, and is given up when its last note is taken in. The word of msn m
in a window is word m mod 1,024, so a window holds the msns from its owner's
next message up to 1,023 past it. A word holds a count of discarded packets
(1 to 2,047, while a message has at most 1,024), the low 12 bits of the
message's first PSN and the message length. The first PSN is rebuilt from the
PSN after the QP's last completed message (the state word's due PSN), which
lies at most 4,095 below it. A packet past its limit therefore takes a note
only while its QP owns a window or one is free, its msn lies less than 1,024
past next and its message's first PSN less than 4,096 past the due PSN.
Otherwise it parks again with its cells. A packet of an owner takes a note
ahead of a pool entry, so that a QP held by a hole does not take pool entries
that other QPs need.

Every operation reads, at issue, the note word of its msn in the window of
its QP, or in the window that it would take when its QP owns none. Execute
uses the read word only if it read the window that it uses, and otherwise
takes the word as empty, because a window that its QP took in between was
empty but for the writes that forwarding brings. The three forwarded writes
carry their window, so only those of the same window are used.

A packet that starts its message's record takes in the message's note, adding
its count to the received, outcome and discarded counts and setting the wait
loss, so a started record and a note of one message never meet. A note taken
in leaves its word empty, which a window that changes hands relies on. A try of the
head that finds no started record but a note starts the head's record from
the note in its direct slot or pool entry and completes the head at once when
it can, so a backlog of noted messages drains at one try each. A lost search counts a noted message as received, and no noted
message is declared lost. An enable of the owner drops its notes, and the
window is then cleared word by word before it can be owned again, as both
are after a reset. The clearing writes one word in every cycle in which
execute writes no note, so a window takes at least 1,027 cycles.

A packet whose free block was taken by the operation just ahead of it parks
again and is tried at the next visit. A walk puts the packets that park again ahead of
those that parked while it ran, so each list stays in order of arrival and
ageing looks only at its head. The exception is a packet that a walk hands
back from behind a packet of its chain and that parks again because its
descriptor is still missing (a partly posted group). It goes ahead of the
chain, whose older packets are then discarded late by at most the time between
the two arrivals.

Each QP keeps a floor, the lowest msn that a packet parked without a record
can have. A packet that parks without a record lowers it to its own msn. A
floor request clears it, the packets that park without a record during the
walk set it again, and the marker of the walk lowers it to the first msn of
the walk's first limit group. The head waits for a floor walk while it lies at
or above the floor. The search for lost messages declares a message lost only
while it lies below the floor, and it stops at the first message that does
not, because a packet without a record may belong to it. When the last packet
without a record leaves, the wait lists ask for a try of the QP's head,
because no base move may follow to ask for it.

A base move asks for a try of its QP's head unless the QP is marked quiet. A
try that finds the head started and short of outcomes marks the QP quiet,
because the outcome still to come will try the head, and any other try of the
head, a completion and an enable clear the mark.

.. table:: Translation job (rrs_msgunit to rrs_xcache)

   ============ ====== ====================================================
   Signal       Width  Meaning
   ============ ====== ====================================================
   xj_valid     1      with xj_ready
   xj_pkt       10     packet number (first cell)
   xj_mid       12     message record: 0 to 2,047 direct slots, 2,048 to
                       2,495 pool
   xj_qp        8
   xj_pd        4      protection domain, part of the cache key
   xj_dir       27     page directory of the QP's protection domain
   xj_va        32     descriptor va + index * 1,024
   xj_len       11     segment length, 1 to 1,024
   xj_t0        16     start of the packet's wait in µs (end of its frame)
   ============ ====== ====================================================

``xpf_valid``, ``xpf_qp``, ``xpf_dir`` and ``xpf_vpn`` carry translation
prefetches of the first page of each QP's next two descriptors, and of every
descriptor below u (one past the highest msn of an accepted packet) when it
arrives, so that a packet that waited for its descriptor has its translation
asked for at the fill. A packet or replay operation issues only while the
16-entry prefetch request queue has room for it and the two operations ahead
of it, and a prefetch operation only while the 16-entry prefetch queue has
that room. A prefetch operation frees
its request as it issues and needs no room in the request queue for the
request of msn + 1 that it may leave. A fill never waits for the translation
cache, because the emulator's answers of both kinds leave through one release
queue and a held fill could stop the translation answers that would free the
cache. A fill whose prefetch finds no room marks its QP as owing the prefetch
of u and u + 1 when its msn is one of them, and an owed-prefetch operation,
issued below the prefetch operations, later queues a request for the QP's u
and u + 1 as they then stand. Below u the prefetch is left to the packet's own
lookup, which follows when its list hands it back. While ``xpf_ready`` stays
low the unit stops taking packets once the request queue is full. The cache keeps
the last four pages that a prefetch found or allocated, and drops a prefetch of
one of them in the cycle after it is taken. A page leaves that list when its
way is evicted or its set is read with a double error.

A prefetch that misses and finds no replaceable way takes a free entry of the
four-entry prefetch table and sends its request from there. An entry holds
the protection domain and vpn of its page and at most one waiting packet
(packet number and page). A prefetch that matches an entry ends there. A
lookup that misses and matches an entry with no waiter becomes its waiter and
parks with the page marked as waiting on a bypass, without a request, also
when its set has a replaceable way, because the entry's request has been out
since the prefetch and a way taken now would send a later one. A lookup that
matches an entry with a waiter misses as usual.

The table is read in the compare stage and written in the update stage. Every
operation that changes an entry of a page runs on that page's set, and an
operation on a set issues at least two cycles behind the last one, so a
compare always sees the writes of the operations ahead of it.

A prefetch that misses while its set has no replaceable way (a set emptied or
held after a double error included) and all four table entries are held
sends no request. The cache reports it in its update
cycle on ``pf_lost_valid`` with its QP on ``pf_lost_qp``, and the message
unit marks that QP as owing the prefetch, so the owed-prefetch operation asks
again for u and u + 1 as they then stand. A retry that still finds the set
and the table full is reported again, and the loop ends when the prefetch
takes a way or an entry or u has passed its msn. A prefetch dropped at intake
because its page is on the recent list is not reported, since that page is on
chip or pending, and neither is a prefetch whose page holds an entry.

The reports are paced. Unpaced, a QP whose set and the table stay full goes
round the loop about every 13 cycles, and each round takes three issue slots of the message
unit (the owed-prefetch operation and two prefetch operations) and up to two
slots of the set pipeline. In the set pipeline a prefetch goes below fills,
unlinks, the error pass and jobs, but ahead of the sweep while the sweep is
ahead of its pace, so retries push the sweep behind its pace, where it takes
two of every three slots that jobs and prefetches want. In the
message unit they take only idle issue slots, but they fill the prefetch
request queue, which packet and replay operations need room in. The reports
therefore wait in a 16-entry queue. The entries waiting at a microsecond
tick, at most four of them, are let out one a cycle after it, so a QP whose
set stays full is retried once a microsecond and at most four retries start
in one microsecond. A queue of eight or more entries lets them out without
waiting for a tick, so that it never refuses a report. A report sets its mark
through the write port that the owed-prefetch operation uses to clear the
mark it takes, in a cycle in which that operation does not issue.

.. table:: Placement job (rrs_xcache to rrs_place)

   ============ ====== ====================================================
   Signal       Width  Meaning
   ============ ====== ====================================================
   pj_valid     1      with pj_ready; the job goes to the engine that is free
   pj_pkt       10
   pj_mid       12
   pj_len       11     segment length
   pj_pa0       27     host address of the first byte
   pj_len0      11     bytes before the 4 KiB boundary, pj_len when none
   pj_pa1       27     host address of the first byte after the boundary
   ============ ====== ====================================================

.. table:: Outcome (to rrs_msgunit, one merged stream)

   ============ ====== ====================================================
   Signal       Width  Meaning
   ============ ====== ====================================================
   oc_valid     1      with oc_ready
   oc_mid       12
   oc_code      3      0 placed, 1 data error, 2 fault, 3 wait loss,
                       4 length error
   ============ ====== ====================================================

A discarded packet is freed by the unit that discards it. A placed packet is
freed, and its outcome sent, when the SDRAM side acknowledges its last burst.

The translation cache names each request by its target, so that no tag
stands for two requests in flight.

.. table:: Translation request tags

   ============================ ==================================================
   Tag                          Request
   ============================ ==================================================
   {0, 0, set, way}             fill of a way, which stays pending until the
                                response
   {1, page, packet}            bypass request of one page of a packet, which
                                stays parked until the responses of all its pages
                                are in
   {0, 1, set, entry}           prefetch held in a prefetch-table entry
   ============================ ==================================================

The response of an entry is an operation on its set. It sends its waiter a
bypass response, through the same node-engine command as a bypass, and takes
a replaceable way unless the page is valid or pending in the set or the set
has no replaceable way. The way is written valid with a waiter and unused
without one, holding the result, a fault included. The response then frees
the entry. It is not a fill of a way, so it is not counted in the fills of an
error epoch.

A fill that faults leaves its way valid with the fault
bit set, and a later packet that hits the way faults at once. A packet that
crosses a page boundary still waits for its other page before its outcome is
sent, and is a wait loss if that page comes too late.

The cache has a set pipeline and a node engine. The set pipeline takes
lookups, prefetches, fills, bypass responses, prefetch-table responses and
the sweep, which reads every
set in turn to find a wait-list head past its wait limit. The node engine
keeps a record and two wait-list links per packet number, and places, parks,
walks and discards packets on commands from the set pipeline, in order.

Every operation of the set pipeline reads its set, changes at most one way and
writes the set back six cycles after issue (issue, two read cycles, compare,
update, write). An operation may issue two cycles behind the last operation
on its set, and then takes that operation's output word from the write stage
instead of the memory, which would not yet hold it. When the last operation
on its set is one or three to five cycles ahead, it waits, because its memory
read would miss a write. One set
therefore takes an operation every 2 cycles, which is also the rate of the
job and prefetch ports. A job or prefetch that can issue two cycles behind an
operation on its set goes ahead of the sweep, since its set is closed for the
next four cycles. A fill waits while a sweep of its set is in flight, so that
a scan never starts on a list that the fill has already handed out.

The set memory has no reset. After every reset the cache writes all 256 sets
empty, one a cycle, and issues nothing until it has finished, so a packet job
waits up to 256 cycles after a reset. The node engine clears its 576 packet
records in the same way, so the first placement after a reset comes at least
576 cycles after it.

A set read with a double error counts as empty and is written back so, and
the wait lists of its pending ways are lost with it. The cache keeps an error
epoch, one bit that flips at such an error. Every way holds the epoch of its
allocation, and every packet record the epoch in which the packet parked,
which pages wait on a bypass request, and which pages still wait at all. The
need bits are cleared when a packet leaves, so a record with a page still
needed always belongs to a parked packet. Once every fill of a way allocated
before the error has been applied (a fill that finds its way gone counts as
one of them), a page of the old epoch that still waits on a way can only have
waited on a lost list. The cache then sends the node engine a pass over all
576 records, one a cycle, which drops each such page. A packet with no page
left is discarded as a wait loss, and a packet whose other page waits on a
bypass response is marked expired and ends as a wait loss when that response
comes. Until the pass, the lost set allocates no way, because its old fills
are still in flight under their tags, and its misses go as bypass requests. A
double error in a second set before the pass holds every set in the same way.
The pass then waits until no fill is outstanding at all and drops every page
that still waits on a way, whatever its epoch.

The two lookups of a packet that crosses a page issue in consecutive cycles,
so the epoch can change between its two parks only by an error in the first
lookup's own set, and that page then waits on a bypass request. The epoch does
not flip again until the pass has been sent, and the pass sees the records as
they stand when it starts, because the node engine takes its commands in
order. An injected error is seen by the next operation on its set, also when
that operation takes the word forwarded from the write that carries it.

Host-write channel
~~~~~~~~~~~~~~~~~~

``rrs_host_mux`` takes bursts from the two placement engines and completion
records from the message unit, and drives the hw port of the core boundary. It
keeps every burst until its acknowledgment (up to 384 bursts), frees the
packet's cells and sends its outcome on the acknowledgment of its last burst,
and after ``sdram_replay`` reissues every unacknowledged burst in its original
order, reading the payload again. Completion records are formatted into the
completion ring and written four to a burst, or fewer after 1 µs with nothing
else to send. Records waiting for a burst are held in spare rows of the replay
word memory, which has one write port, so ``cr_ready`` is held low while a
replay runs.

Descriptor and translation requests also pass through ``rrs_host_mux``, which
keeps each one in a 512-entry log in issue order until its response is
complete. A response finds its slot through a position table indexed by tag
and flips an answer bit of the slot, and answered slots leave the log from the
oldest end. Descriptor tags index a 64-entry table. The 2,176 fill and bypass
tags share a block RAM of 2,048 positions, with fills in rows 0 to 1,023, page 0 of
a bypass in row 1,024 plus the packet number and page 1 in row 2,047 minus the
packet number. Page 1 of packets 448 to 575 would meet page 0 of packets 0 to
127 there, so its positions are kept in a 132-entry table in distributed
RAM, whose last four rows hold the prefetch-table tags by entry. An open request at the oldest end of a full log is moved to the
newest end, and after ``sdram_replay`` the open requests are sent again in log
order before any new request.

.. table:: Burst from a placement engine (rrs_place to rrs_host_mux)

   ============ ====== ====================================================
   Signal       Width  Meaning
   ============ ====== ====================================================
   pb_valid     1      with pb_ready, one beat a cycle
   pb_addr      23     pa[26:4] of the beat
   pb_data      128    payload word k of the packet for beat k, as read;
                       rrs_host_mux shifts it to the host address
   pb_mask      16     bytes of the beat to write
   pb_last      1      last beat of the burst
   pb_pkt       10     owning packet
   pb_pkt_last  1      with pb_last: last burst of the packet
   pb_mid       12
   pb_derr      1      a double error was read for this packet
   pb_cell      10     payload source of the burst for a replay, with
   pb_word      4      its first word and byte offset
   pb_offset    4
   ============ ====== ====================================================

Register blocks
~~~~~~~~~~~~~~~

``rrs_regs`` decodes the core's 20-bit register space of the Registers
document and passes each block's accesses to its unit through a local port of
the register-bus form, with the offset inside the block as a 16-bit address.
The prototype's register bus master decodes the rest of the 24-bit space.
