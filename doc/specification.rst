Receive reorder subsystem: specification
=========================================

The receive reorder subsystem (RRS) takes the packets of messages sprayed over
four gigabit Ethernet paths, holds each packet in payload SRAM until the
receive descriptor of its message and the translation of its host page are
known, and writes it into host memory at the offset that its sequence number
gives. The host learns of a message only through its completion record, which
is written after every write of that message and in message order for each
queue pair (QP).

The ASIC core runs on clk_core at 50 MHz. The prototype around it on the
LFE5U-85F-8BG381 supplies four RGMII ports, a host emulator that answers
descriptor and translation requests from tables in host memory, two x32 SDR
SDRAM devices as host memory, event trace, and a USB FIFO bridge that carries
the register bus to a PC.

Numbers in this document are decimal unless written 0x. Multi-byte fields on
the wire are big-endian (network order). Fields in host memory are
little-endian. A PSN is 24 bits and is compared in serial arithmetic: PSN a is
below PSN b when (b - a) mod 2^24 is between 1 and 2^23 - 1.

Transport
---------

Data frame
~~~~~~~~~~

A data frame is an Ethernet II frame with EtherType 0x0800, an IPv4 header of
20 bytes, a UDP header, a 16-byte transport header and a payload segment of 0
to 1,024 bytes, followed by the FCS. Frames shorter than 64 bytes carry pad
after the segment. The payload starts at frame byte 58.

.. table:: Transport header (frame bytes 42 to 57)

   ======== ====== ===============================================
   Bytes    Field  Meaning
   ======== ====== ===============================================
   0 [7:4]  opcode 1 data, 2 ack, others reserved
   0 [3:0]  flags  bit 0 first, bit 1 last, bits 3:2 zero
   1        path   path that the sender chose (not checked)
   2        qp     destination queue pair, 0 to 255
   3 to 5   psn    packet sequence number
   6 to 7   msn    message sequence number within the QP
   8 to 9   index  packet index within the message
   10 to 12 length message length in bytes
   13 to 15 rsvd   zero
   ======== ====== ===============================================

A message of length bytes has n = max(1, ceil(length / 1,024)) packets. Packet
index i carries bytes i * 1,024 to min(length, (i + 1) * 1,024) - 1, so every
segment but the last is 1,024 bytes. The first PSN of the message is
F = psn - index and its last PSN is F + n - 1. Any one received packet
therefore fixes the PSN range of its message. A zero-length message is one
packet with an empty segment.

Header checks
~~~~~~~~~~~~~

A frame is dropped as a bad header, and counted per port, when any of the
following holds. The checks are made in the order given and only the first
failing one is counted.

#. EtherType is not 0x0800, or the IPv4 version is not 4 or IHL is not 5.
#. The IPv4 header checksum is wrong, MF is set, the fragment offset is not
   zero, or the protocol is not 17.
#. The UDP destination port differs from the ``udp_port`` register, or the UDP
   length is not the IPv4 total length minus 20, or the IPv4 total length runs
   past the end of the frame.
#. The opcode is not 1. An ack frame (opcode 2) is counted separately as
   received ack and otherwise ignored.
#. rsvd or flags bits 3:2 are not zero, length exceeds 1,048,576, index is not
   below n, or flag first differs from (index = 0) or flag last differs from
   (index = n - 1).
#. The UDP length minus 24 differs from the segment length that length and
   index give.

The UDP checksum is not checked. A frame for a QP whose ``enable`` bit is clear
is dropped and counted as QP disabled. A frame whose FCS is wrong, or that was
cut by a port reset, is dropped and counted as FCS error whatever its headers.

Acknowledgment frame
~~~~~~~~~~~~~~~~~~~~

Path acks go back on the port that the acknowledged frame arrived on. An ack
frame has the same Ethernet, IPv4 and UDP headers as a data frame, taken from
the port registers, a transport header with opcode 2, path set to the port
number, qp set to the number of valid entries and every other field zero, and
then eight entries of eight bytes. The frame is 122 bytes before the FCS. Its
UDP checksum is zero.

.. table:: Ack frame headers

   ================ ===========================================================
   Field            Value
   ================ ===========================================================
   destination MAC  ``peer_mac`` of the port
   source MAC       ``local_mac`` of the port
   EtherType        0x0800
   IPv4             version 4, IHL 5, DSCP and ECN 0, total length 108,
                    identification 0, flags and fragment offset 0, TTL 64,
                    protocol 17, header checksum, source ``local_ip``,
                    destination ``peer_ip``
   UDP              source and destination port ``udp_port``, length 88,
                    checksum 0
   ================ ===========================================================

.. table:: Ack entry

   ====== ========= ================================================
   Bytes  Field     Meaning
   ====== ========= ================================================
   0      flags     bit 0 valid, bit 1 base moved by timeout
   1      qp        queue pair
   2 to 4 ack_psn   PSN of the packet that caused the entry
   5 to 7 cum_psn   base PSN of the QP after that packet
   ====== ========= ================================================

Entries wait in a queue per port. An entry for a QP that already has an entry
waiting replaces the fields of the waiting entry in place, except that flag bit
1 stays set if either entry had it. A frame takes up to eight waiting entries
in queue order and is started whenever the transmitter is idle and the queue
is not empty. The frame fixes its number of entries as it builds the transport
header and takes its first entry then. Each further entry stays in the queue,
and takes the merges of its QP, until the frame reaches it. The valid entries
come first, in queue order, and unused entries are zero. An entry that finds
the queue full and no entry of its QP waiting is dropped and counted.

An entry is queued for every data packet that reaches its tracker bank,
including stale, duplicate and out-of-window packets, with ack_psn the packet's
PSN and cum_psn the base after the packet. When a hole timeout or an idle
tail moves the base of a QP, an entry with flag bit 1, ack_psn = cum_psn - 1
and the new base is queued on all four ports.

Sender rules
~~~~~~~~~~~~

The sender keeps every PSN it sends below cum_psn + 1,024 of the newest ack it
has for that QP, where the newest ack is the one with the highest cum_psn in
serial order, and a message is at most 1,048,576 bytes. A sender that breaks
the window rule sees its packets dropped and counted as out of window.

An ack can carry a cum_psn beyond the sender's next PSN after an idle tail,
and the sender accepts it. When cum_psn has not risen for one hole_timeout, the
sender sends its newest packet again. The receiver acknowledges it as a
duplicate or stale packet, so a lost timeout ack cannot leave a sender at the
window edge waiting for ever. Packets sent while acks are lost can be declared
lost in flight, and their holes are reported.

Receive sequencing
------------------

Each tracker bank holds 64 QPs, those with qp mod 4 equal to the bank number.
Per QP it keeps the state below.

.. table:: Tracker state per QP

   ======== ==================================================================
   Name     Meaning
   ======== ==================================================================
   B        base, the lowest PSN neither received nor declared lost
   H        one past the highest PSN received, so B <= H <= B + 1,024
   L        tail, one past the last PSN of the newest message with a received
            packet, so H <= L <= B + 2,047
   armed    the hole timer runs
   M        mark, the value of H when the hole timer started
   Th       hole timer start time
   Ta       time of the last accepted packet
   bitmap   one bit per PSN in a ring of 2,048 bits (16 words of 128)
   valid    one bit per word, set when the word holds bits of the current pass
   full     one bit per word, set when all 128 bits of a valid word are set
   ======== ==================================================================

Arrival
~~~~~~~

Writing a QP's ``enable`` bit from 0 to 1 sets B, H and L to its ``start_psn``,
clears armed and every valid bit. A packet with PSN p is then classified with
d = (p - B) mod 2^24.

* d >= 2^23 is stale, and 1,024 <= d < 2^23 is out of window. Both are dropped
  and counted.
* If p's bit is set in a valid word, the packet is a duplicate and is dropped
  and counted.
* Otherwise the packet is accepted. Its bit is set, H becomes max(H, p + 1), L
  becomes max(L, F + n), Ta is set, and when p = B the base moves to the lowest
  PSN above p that is not received.

A word whose valid bit is clear is read as zero, and a write to it stores the
new bit alone and sets valid. When the base passes the last PSN of a word the
word's valid bit is cleared. Dropped packets free their cells.

Hole timer and idle tail
~~~~~~~~~~~~~~~~~~~~~~~~

After an accepted packet, if B differs from H and the timer is not armed, or
the timer is armed and B has reached M, the timer is armed with Th = now and
M = H. If B = H, the timer is disarmed.

A scanner visits every QP of a bank at least once every 10 µs. At a visit:

* If the timer is armed and now - Th >= ``hole_timeout``, every PSN in [B, M)
  that is not received is declared lost and B moves to the lowest PSN at or
  above M that is not received, and Ta is set to now. The timer is then armed
  again with Th = now and M = H if B still differs from H, and disarmed
  otherwise.
* Else, if B = H, B differs from L and now - Ta >= ``hole_timeout``, every PSN
  in [B, L) is declared lost and B, H become L.

A lost PSN at the end of a stream is therefore declared only once its QP has
received nothing for a full timeout, and packets that the sender has not yet
sent are never declared lost while the QP is active. Setting Ta at a hole
timeout gives a sender that the window held back one full timeout to send the
rest of its message. A dead path costs each message about two timeouts.

Every change of B is passed on to the message sequencer in PSN order per QP.

Messages and descriptors
------------------------

Descriptor ring
~~~~~~~~~~~~~~~

Each QP has a ring of 2^k descriptors (k from 3 to 15) at ``ring_base``, which
is 64-byte aligned. The descriptor of message msn m is entry m mod 2^k. The
host posts descriptors by writing them and then advancing the QP's 16-bit
``producer`` register. Message m has a posted descriptor when
(producer - m) mod 2^16 is between 1 and 2^k.

.. table:: Receive descriptor (64 bits, little-endian)

   ======== ======== =======================================
   Bits     Field    Meaning
   ======== ======== =======================================
   31:0     va       virtual address of the buffer, any byte
   52:32    capacity buffer length in bytes
   63:53    rsvd     zero
   ======== ======== =======================================

The subsystem fetches descriptors in aligned groups of eight (one 64-byte
read) ahead of need and holds up to eight per QP plus up to 448 in a shared
pool. A packet whose descriptor is not yet on chip waits for it.

Descriptor fetch and pool
~~~~~~~~~~~~~~~~~~~~~~~~~

Each QP has a fetch pointer, set to ``start_msn`` when the QP is enabled. The
subsystem fetches the posted descriptors of a QP in msn order from its fetch
pointer into the QP's eight slots and then into free pool entries, and a
descriptor stays on chip until its message completes. Of a group whose request
is sent while only part of it is posted, only the entries posted at that time
are kept, and the pointer stops at the first entry not kept. A descriptor is
unused while no packet of its message has been received.

When a packet waits for a descriptor that is posted but not on chip and no
pool entry is free, its QP reclaims pool entries that hold unused descriptors
of QPs with no packet waiting for a descriptor. Entries are taken from the end
of a QP's run of fetched descriptors, the most recently fetched first, and the
fetch pointer of that QP moves back over each one, so those descriptors are
fetched again later. An idle QP therefore cannot keep the pool from a QP that
has packets waiting. A QP held by a hole reclaims nothing: that is a QP whose
next message has not received its first PSN (the base has not passed it)
while a later message has. Its messages keep their entries until the hole
times out, and its packets that pass their wait limit become wait losses, so
it cannot take the descriptors of a QP that lost nothing. A QP that has lost entries in this way fetches into its
eight slots only, and not into the pool, until one of its packets waits for a
descriptor or the QP is enabled again.

Page table
~~~~~~~~~~

Each QP belongs to one of 16 protection domains (``pd`` register), and each
protection domain has a page directory at ``pd_base`` (16 KiB aligned) of
2,048 entries indexed by va[31:21]. Host physical memory is 128 MiB.

.. table:: Page-table entries (64 bits, little-endian)

   ===== ====== =========================================================
   Bits  Field  Meaning
   ===== ====== =========================================================
   0     p      present
   1     large  directory entry only: maps a 2 MiB page
   31:12 pa     physical address of the 4 KiB table or page; of a 2 MiB
                page when large, with bits 20:12 zero
   63:32 rsvd   ignored
   ===== ====== =========================================================

A table holds 512 entries indexed by va[20:12]. A translation faults when the
directory entry or the table entry is not present, when a large entry has
pa[20:12] not zero, or when the resulting page lies at or above 128 MiB.

Translation cache
~~~~~~~~~~~~~~~~~

Translations are kept per 4 KiB page of a protection domain, a page inside a
2 MiB mapping included, in a cache of 256 sets of four ways indexed by
va[19:12]. A miss takes a replaceable way, marks it pending and sends one
translation request. A later miss to the same page waits on the pending way
and sends none. Every packet waiting on a way gets the result of its fill.
Pending ways, and ways filled by prefetch that no packet has used yet, are not
replaceable. The subsystem prefetches the translation of the first page of the
next two descriptors of each QP.

A miss that finds no replaceable way in its set sends its request at once,
tagged with the packet. The response goes to that packet alone and takes no
way, and a second packet missing on the same page sends its own request. A
packet is therefore never held back by the state of a set.

A prefetch that finds no replaceable way in its set also sends its request at
once. The request is held in one of four prefetch-table entries, which keeps
the page until the response comes, and a later prefetch of that page sends
nothing. The first packet that misses on the page while the entry is held
waits for that response and sends no request, also when its set has a
replaceable way by then. Later packets on the page miss as described above.
The response goes to the waiting packet, and takes a replaceable way of the
set unless the page is already in the set or no way is replaceable. The way
counts as used when a packet waited and as filled by prefetch otherwise, and
a fault is kept in it as for any fill. While all four entries are held, a
prefetch that finds no replaceable way sends no request and is made again
later, until it takes a way or an entry or is no longer needed (see Further
rules).

A translation, a fault included, can be used until the next core reset. The
host must not change a page-table entry that may have been read since then.

A set whose SECDED word is read with an uncorrectable error is emptied. Its
translations are fetched again when next needed, and the packets waiting on
its pending ways lose the link to their translation. Each of them becomes a
wait loss once every translation requested for a way before the error has
returned, because the response that comes back can no longer be matched to
them. A packet that also waits on a bypass request ends when that response
comes. Until then the set takes no way and its misses are sent as bypass
requests. If a second set is read with an uncorrectable error in that time,
no set takes a way until no translation requested for a way is outstanding,
and the packets of both sets become wait losses then. A prefetch-table entry
and the packet waiting on it are not affected by the error, since the
response finds them through the entry and not through a way. The response
takes no way while its set takes none.

Placement
~~~~~~~~~

A packet of message m with index i and segment length s is written to virtual
addresses va + i * 1,024 to va + i * 1,024 + s - 1. It is placed in pieces
split at every 4 KiB boundary, each piece at its translated address. A packet
is placed only when every page it touches translates. The outcome of a packet
is one of the following.

.. table:: Packet outcomes

   ============= ===================================================================
   Outcome       Condition
   ============= ===================================================================
   placed        descriptor present, length <= capacity, every page translates
   length error  length of the message exceeds capacity of its descriptor
   fault         a page of the packet faults; nothing of the packet is written
   wait loss     the packet waited longer than ``wait_limit`` for its descriptor or
                 a translation, or waited on a translation-cache way that an
                 uncorrectable error removed, and was discarded
   data error    a double-bit error was read from the packet's payload; the packet
                 is written with the data as read
   ============= ===================================================================

A zero-length packet needs no translation and writes nothing. Writes of one
message can reach host memory in any order. Writes of different messages to
overlapping buffers have no defined order.

Completion
~~~~~~~~~~

Message m of a QP completes when every PSN of its range is below B and every
received packet of it has its outcome. Completions of one QP are written in msn
order, starting at ``start_msn``. Completions of different QPs are interleaved
in any order.

A message none of whose packets was received is known only from its
neighbours. When the next message with a received packet, m', is known and B
has passed its first PSN F', the messages from the next one due up to m' - 1
complete with status message lost. If exactly one message is missing it owns
the PSNs from its expected first PSN up to F' - 1, and its hole count and first
missing PSN say so. If more than one is missing their extents are unknown, and
each reports the first PSN of the gap and a hole count of zero.

.. table:: Completion record (16 bytes, little-endian)

   ======== ============= ==========================================================
   Bytes    Field         Meaning
   ======== ============= ==========================================================
   0 to 1   msn           message
   2        qp            queue pair
   3        status        bit 0 placed in full, bit 1 holes, bit 2 fault, bit 3 data
                          error, bit 4 length error, bit 5 wait loss, bit 6 message
                          lost, bit 7 phase
   4 to 6   length        message length from its packets, zero for message lost
   7        rsvd          zero
   8 to 10  first_missing first PSN of the message that was declared lost, else zero
   11 to 12 holes         PSNs of the message declared lost
   13 to 14 discarded     received packets not placed (length error, fault, wait loss)
   15       rsvd          zero
   ======== ============= ==========================================================

Status bit 0 is set only when every packet was placed and no other status bit
from 1 to 6 is set. Records go to a single completion ring of 2^c records at
``cq_base``. Record k, counted from 0 since ``cq_base`` was last written,
goes to ring index k mod 2^c, and its phase bit is the inverse of bit c of k.
The first pass around the ring therefore writes phase 1 over memory that the
host has cleared. The host
returns ring space by writing ``cq_consumer``. While the ring is full,
completions wait and are counted, and no record is overwritten. Records are
written in 64-byte bursts when four are pending, and otherwise once the
host-write channel has had nothing to send for 1 µs.

Further rules
-------------

The rules below complete the ones above where the reference model and the RTL
must agree.

* A frame is taken once its lane has copied it into cells. The copy starts
  after the end of the FCS and moves one 4-byte word per core cycle, so a frame
  of n bytes before the FCS is taken about n / 4 core cycles after the end of
  its FCS, and at most 8 µs after it. Frames of one QP that end on different
  ports less than 8 µs apart can therefore be taken in either order. A frame
  shorter than 60 or longer than 1,514 bytes before the FCS counts as an FCS
  error.
* The QP-disabled check is made after the six header checks.
* Th, Ta and the start of a packet's wait are the end of its frame.
* A timeout that leaves B = H takes the idle tail at the next visit, not at
  the same one.
* Writing ``start_msn`` also sets ``producer`` to it, so that nothing is posted.
  The descriptor fetch pointer of a QP starts at ``start_msn`` and walks over
  every posted msn. Each producer write or enable makes one request per
  64-byte group that the walk touches, and another when the walk wraps back
  into a group it has touched. A walk stops at the first descriptor that finds
  no free slot, pool entry or request tag, and goes on from there when one is
  freed. While descriptor storage is full the requests of a write therefore
  come later, and their number is not fixed, because they can merge or split.
* Translation prefetch covers the first page of the buffers of msns u and
  u + 1, where u is one past the highest msn of an accepted packet of the QP
  (``start_msn`` before the first). It is made once the descriptor is on
  chip. A packet that waits for its descriptor has the translations of its
  pages asked for once the descriptor is on chip.
* A prefetch that finds no replaceable way in its set (a set that is being
  emptied or held after an uncorrectable error included) while all four
  prefetch-table entries are held sends no request. Its QP prefetches u and
  u + 1 again, as they then stand, after the next microsecond tick, and
  every microsecond after that while the prefetch still finds neither a way
  nor an entry and u has not passed its msn. At most four QPs are retried at
  one tick, and the others wait for later ticks while fewer than eight are
  waiting. A packet that arrives before its prefetch has taken a way or an
  entry sends its own request.
* Translations are kept per 4 KiB page, also inside a 2 MiB entry. The host
  must not change a page-table entry that is in use before the next core
  reset.
* A packet needs every page it touches translated by its wait limit, or it is
  a wait loss. It is then a fault if any of its pages faults, and placed
  otherwise. A table or page at or above 128 MiB faults. Reserved bits of
  descriptors and page-table entries are ignored, and virtual addresses wrap
  at 2^32.
* Status bit 1 is set whenever the holes field is not zero, which includes a
  message-lost record for a single missing message. The holes and discarded
  fields saturate at 65,535.
* A descriptor stays on chip from its request until its message completes.
* A packet past its wait limit is discarded and frees its cells at once when
  its message has a record place or the packet can take a note. The record
  place is the message's descriptor slot, which every message less than eight
  past next_msn has, or a pool entry. Notes keep the wait losses of messages
  without a record place, with every expired packet of a message counted.
  They are kept in two note windows. A window belongs to one QP at a time,
  from its first note until its last note is taken into a record or the QP
  is enabled again, and covers the messages less than 1,024 past next_msn
  whose first PSN lies less than 4,096 past the end of the QP's last
  completed message. A QP that holds a window notes its expired packets
  before it takes pool entries for them. While neither window is its QP's or
  free (a window is cleared for at least 1,027 cycles after a reset or an
  enable of its owner before it is free), a packet past its limit waits with
  its cells until its message has a record place or the packet can take a
  note, and is then discarded. Its
  outcome and its message's record are the same either way.

Timers and limits
-----------------

.. table:: Timing registers

   ============== ======== ================ ====================================
   Register       Unit     Default          Range
   ============== ======== ================ ====================================
   hole_timeout   µs       200              10 to 16,383
   wait_limit     µs       60               1 to 70; larger values are held at 70
   ============== ======== ================ ====================================

Time is kept by a microsecond counter in clk_core. A timed event happens at
most 12 µs after its deadline (one scanner sweep plus pipeline). The reference
model places its scenario events at least 20 µs from every deadline, so that
each outcome is decided.

Host emulator
-------------

The host emulator answers two request types from host memory. A descriptor
request (qp, group) reads the 64 bytes of descriptor group at
ring_base + group * 64. A translation request (pd, va page) reads the
directory entry and, unless it is large or not present, the table entry. The
emulator keeps up to eight directory entries that it has read, and a
translation whose entry is kept reads only the table entry.

Each request has a programmable delay, ``desc_delay`` or ``xlat_delay`` (in
core cycles) plus the per-QP extra delay from the emulator's delay table,
which lets a test stage late arrivals for chosen QPs. The response is given
once the request's own delay has passed, never earlier, whatever the delays
of other requests, so a late QP holds up no other QP. In the rate cases it
comes at most 2 µs after the delay and after the responses of its type that
the core took once that delay had ended, since the response channel carries
one beat a core cycle (eight for a descriptor group). Up to 384 requests are
outstanding.

A request is released, and its reads start, at most a lead time before its
delay ends, and the response is held until the end. The lead is 2 µs, or the
whole microseconds of the shorter of desc_delay and xlat_delay when that is
less, so that no request is already due when it is queued and releases follow
the order of the deadlines. Requests whose delays end in the same microsecond
are released in arrival order, and the responses of one type leave in release
order.

Note that a request sees host memory as it is at its release. A PC write to a
descriptor group or a page-table entry is seen by a request whose delay ends
more than 2 µs after the write reaches SDRAM, and it may or may not be seen
by one whose delay ends sooner. Every PC write to host memory also drops
the kept directory entries.

Reset
-----

Each clock domain has its own reset, released through a two-flop
synchronizer. Power-on reset and loss of PLL lock reset every domain
asynchronously. A register reset of clk_tx or clk_usb is asserted at an edge of
its own clock and the others at once. The ``reset`` register can reset each domain alone, for
``reset_hold`` core cycles.

The host-write channel retires an entry only when the SDRAM side acknowledges
it. A packet's cells are freed, a completion counts as written and a
descriptor or translation request is retired on that acknowledgment or on its
response, never on entry to a crossing FIFO.

.. table:: Reset of one domain alone

   ============ =============================================== ===============================
   Domain       Effect                                          First transfer after the end
   ============ =============================================== ===============================
   rx_clk[i]    port i drops the frame in progress, which the   a frame whose preamble starts
                core sees as an FCS error, and receives nothing after the end is received;
                until the reset ends and the next preamble      complete frames already in the
                starts                                          bridge reach the core
   clk_tx       the SDRAM controller and MAC transmitters stop; the core sends again every
                the core sees the reset at its register write   unacknowledged host-write
                and stops sending; ack frames waiting or in     burst and every request
                progress and trace records in flight are lost   without a complete response,
                                                                in original order, before any
                                                                new one
   clk_core     all core state, counters and QP state return to a frame and a register access
                their reset values; ports drop whole frames and are handled as after power-on,
                count them; register accesses to the core       with every QP disabled
                return an error; writes already handed to the
                SDRAM side complete, a partial burst does not
   clk_usb      the bridge drops a command in progress; the     the next command is answered;
                write that starts the reset gets no response    bytes sent during the reset
                                                                are lost
   ============ =============================================== ===============================

No port accepts a transfer while the logic behind it is in reset, including
the cycle in which the reset is asserted. A transfer presented in the first
cycle after a reset ends is accepted.
