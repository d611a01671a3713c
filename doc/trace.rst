Trace
=====

The core reports events such as commits, base moves, requests and completions
on its trace port. The trace capture stamps each event with the time, keeps the
most recent records before a trigger in an on-chip window, and after the
trigger streams records into a ring in host memory. The PC reads the window and
the ring through the USB bridge. Trace never stalls the core. A record that
cannot be kept is dropped and counted.

Events
------

Each event source of the core holds one waiting event. The waiting events
leave in round-robin order, one per cycle, on tev_valid, tev_code and tev_data.
An event whose source still holds the previous one is dropped and counted in
``event_drops``. Every event that concerns a QP carries the QP in data bits
7:0.

Codes 0x01, 0x02 and 0x10 have a source per port, and 0x03, 0x04 and the
timeouts 0x05 and 0x06 together have a source per tracker bank. Code 0x0F has
a source per memory. The message unit raises 0x07, 0x08 and its own 0x0C and
0x0D from one source and 0x09 from another. The translation cache has its own
sources for 0x0A and 0x0C, and the outcomes of the translation cache and the
host-write channel share a 0x0D source. Codes 0x0B, 0x0E, 0x11 and 0x12 have a
source each.

.. table:: Event codes

   ==== ===================== ===========================================================
   Code Event                 Data bits
   ==== ===================== ===========================================================
   0x01 lane drop             7:0 qp (0 for a frame shorter than its 58 header bytes),
                              10:8 reason (0 FCS error, 1 bad header, 2 QP disabled, 3
                              no cell, 5 ack frame), 12:11 port
   0x02 packet committed      7:0 qp, 31:8 psn, 47:32 msn, 57:48 index, 67:58 packet,
                              69:68 port
   0x03 tracker drop          7:0 qp, 31:8 psn, 34:32 verdict (1 stale, 2 out of
                              window, 3 duplicate, 4 QP in error), 36:35 port
   0x04 base moved            7:0 qp, 31:8 new B, 55:32 first PSN declared lost, 63:56
                              PSNs declared lost in this event (up to 128)
   0x05 hole timeout          7:0 qp, 31:8 B, 55:32 M
   0x06 idle-tail timeout     7:0 qp, 31:8 B, 55:32 L
   0x07 descriptor request    7:0 qp, 19:8 group, 20 a packet of the QP waits for a
                              descriptor
   0x08 descriptor response   7:0 qp, 19:8 group
   0x09 pool reclaim          7:0 qp that gains the entry, 15:8 qp that loses it, 31:16
                              msn of the reclaimed descriptor
   0x0A translation request   7:0 qp, 27:8 vpn, 38:28 tag, 39 bypass, 40 prefetch
   0x0B translation response  7:0 qp, 27:8 vpn, 42:28 physical page, 43 fault, 44 large
                              mapping, 45 bypass
   0x0C packet parked         7:0 qp, 31:8 psn (0 for a translation), 32 waits for a
                              descriptor, 33 waits for a translation, 43:34 packet
   0x0D packet outcome        7:0 qp, 31:8 psn, 47:32 msn, 50:48 outcome (0 placed, 1
                              length error, 2 fault, 3 wait loss, 4 data error), 60:51
                              packet
   0x0E completion written    7:0 qp, 23:8 msn, 31:24 status, 54:32 ring index
   0x0F ECC error             3:0 memory as numbered in the ECC registers, 4
                              uncorrectable
   0x10 ack frame sent        1:0 port, 5:2 entries
   0x11 SDRAM replay          none
   0x12 register write        19:0 address, 51:20 data
   ==== ===================== ===========================================================

Codes 0x00 and 0x13 to 0xFF are not used. Bits above the fields listed are
zero.

A hole timeout or an idle-tail timeout is raised as it moves the base for the
first time. B is the base before the timeout, and the PSNs below M (or L) that
were not received are declared lost. The moves themselves follow as base-moved
events.

Requests and responses are traced once each. A descriptor request is raised
when the message unit queues it, and a translation request when the
host-write channel takes it from the translation cache, so the requests that
the host-write channel sends again after an SDRAM replay raise no event. The
QP and vpn of a translation response are those of its request. A descriptor
response is raised when its last kept descriptor has been taken.

A pool reclaim takes up to eight entries at once and raises one event per
entry, lowest msn first and one a cycle. The entries still untold when the
next reclaim comes are dropped and counted in ``event_drops``.

Exactly one of bits 32 and 33 of a packet-parked event is set. A packet that
is woken by a descriptor of another message parks again and raises a new
event. The translation cache holds a packet by its number alone, so a packet
that waits for a translation is reported with PSN 0, and its PSN is found from
its packet-committed event.

Each packet outcome raises one event. Outcomes decided in the message unit (a
wait loss while the descriptor is missing, a length error, a zero-length packet
placed) are raised as they are decided. Those of the translation cache and the
host-write channel are raised when the packet's free reads the packet table. A
packet of a message that has completed already is freed without an outcome.

An ECC error is raised in the cycle in which its memory counts it. The
descriptor memory raises one event for a cycle in which more than one of its
reads fails, with bit 4 set if any of them is uncorrectable.

Records
-------

The capture keeps an event as a record when its bit in ``event_mask`` is set,
and always keeps the trigger record.

.. table:: Record (144 bits)

   ======== ===========================================================
   Bits     Field
   ======== ===========================================================
   7:0      event code
   8        trigger record
   9        records were dropped between this record and the previous one
   15:10    zero
   47:16    clk_core cycle count, low 32 bits
   143:48   event data
   ======== ===========================================================

Capture
-------

A write of the arm bit empties the window, clears ``trace_written`` and
``trace_dropped``, and starts capture. While armed, the window keeps the newest
``pretrigger`` records. The window and the records waiting for the stream share
one memory of 512 records, so a window of w records, the trigger record
included, leaves 512 - w places for records on their way to host memory. The trigger is the first event whose code equals the
trigger code and, when the QP match bit is set, whose data bits 7:0 equal the
trigger QP. The mask does not apply to the trigger event. A write of the force
bit makes the next event the trigger. The trigger record is the last record of
the window, so the window then holds up to ``pretrigger`` + 1 records, in order
from index 0, and ``window_count`` gives their number. The window does not
change again until the next arm.

From the trigger record on, records are written to host memory. Record n,
counting the trigger record as 0, takes 32 bytes at
trace_base + (32 n mod 2^t). Bytes 0 to 17 hold the record with bits 7:0 in
byte 0, bytes 20 to 23 hold n, and the other bytes are zero. The ring wraps
over the oldest records. Capture stops after ``post_count`` records following
the trigger record, or at a write of the stop bit.

Records leave for host memory at no more than 64 MB/s, which is one record per
25 core cycles on average with bursts of up to 256 records. A record that
exceeds this rate or finds the stream full is dropped, counted in
``trace_dropped``, and still takes its number n, so its 32 bytes of the ring
keep their old contents. A reset of clk_tx drops the records in the stream in
the same way.
