Reference model
===============

The reference model in ``model/rrsmodel`` predicts, bit for bit, what the
subsystem leaves in host memory, the completion records of every QP and the
drop counters, from a scenario. It follows the rules of the specification at
event level rather than cycle by cycle. Every timed outcome in a generated
scenario is at least 20 µs from its deadline, so the cycle timing of the RTL
cannot change it. The model needs Python 3.11 and nothing outside the standard
library.

.. code-block:: sh

   python3 -m rrsmodel predict SCENARIO.json OUT.json
   python3 -m rrsmodel gen --out tests/cases [--seed N] [--family NAME] [--long]
   python3 -m rrsmodel check [--mutant NAME]

Run the commands from ``model`` or with ``model`` on ``PYTHONPATH``.

Operation
---------

The model runs in four passes.

#. The lanes and tracker banks take the frames in order of their end time.
   Each frame is checked as the specification's header checks give, and each
   data packet is classified against its QP's window, ring and valid bits.
   The hole timer and the idle tail fire at exact deadlines.
#. Producer writes post descriptors. The descriptor of a posted message is on
   chip when the host emulator releases the request that fetched it.
#. Each accepted packet gets its outcome from the time its descriptor and
   translations are on chip, against its wait limit.
#. The message sequencer completes messages per QP in msn order from the base
   moves, the PSNs declared lost and the packet outcomes.

Pass 1 runs twice: once with every scanner visit at its deadline, and once
with every visit 12 µs late, the most that the specification allows. The
verdicts, counters and completions of the two runs must agree, or the scenario
is undecided.

Times are in ns. A frame is taken at its end, which is its start plus
(8 + len(data) + 4) × 8 ns. The core cycle is 20 ns, and the delay registers
are counted in cycles.

Scenario
--------

A scenario is a JSON file. Times are in nanoseconds from the end of the
power-on reset. Byte strings are lowercase hexadecimal. Host memory that the
scenario does not initialize reads as zero, so the testbench must clear host
memory before it loads the scenario's memory list.

.. table:: Scenario keys

   =============== ==============================================================
   Key             Contents
   =============== ==============================================================
   config          hole_timeout_us, wait_limit_us, udp_port, cq_base, cq_log2,
                   desc_delay, xlat_delay (core cycles), local_mac, peer_mac
                   (12 hex digits), local_ip, peer_ip (8 hex digits or dotted),
                   prediction_wait_limit_us, pool_reclaim (see below)
   pds             list of {pd, base}: page directory address of each domain used
   qps             list of {qp, start_psn, start_msn, ring_base, ring_log2, pd,
                   desc_extra, xlat_extra, producer, follow}; each listed QP is
                   enabled at time 0, and producer (default 0) is the producer
                   register's value at that time
   unpredicted_qps list of QPs whose packet outcomes the scenario leaves open
                   (see below)
   memory          list of {addr, data}: host memory before traffic (descriptor
                   rings, page tables, fill patterns)
   frames          list of {port, time, data, fcs_bad}: data is the frame from the
                   destination MAC address to the end of the pad, without FCS;
                   time is the start of its preamble on the wire
   lost_ways       list of frame numbers (positions in frames) whose packets
                   wait on a translation-cache way that an uncorrectable error
                   in the set memory removes; each such packet is a wait loss
   writes          list of {time, reg, qp, value}: register writes during the run
   register_writes list of {time, reg, value, status}: register writes that the
                   model does not see, each checked for its status (default 0)
   register_reads  list of {time, reg, value, mask, status, at_least}: register
                   reads, each checked for its status (default 0) and, unless
                   value is null, for value under mask (default 0xFFFFFFFF);
                   with at_least true the bits under mask must read value or
                   more, as an unsigned number
   end             time at which the run stops and results are read
   =============== ==============================================================

In register_writes and register_reads, reg is a register name of the
Registers document, with the key that picks its instance where the block has
several: qp, port (core or prototype port block), bank, memory (ECC), pd
(pd_base) or word (event_mask). An entry can give addr, a byte address in the
24-bit register space, instead of reg. The testbench makes these accesses in
time order with the writes, and a write of the scenario is made before an
access at the same time. A scenario must not use a register write here that
changes what the model predicts.

Frame times follow the wire: a frame occupies (8 + len(data) + 4 + 12) × 8 ns
of its port, and the frames of one port must not overlap. A missing config key
takes its default: hole_timeout_us 200, wait_limit_us 60, udp_port 4,800,
cq_base 0, cq_log2 8, both delays 0. hole_timeout_us is held to 10 to 16,383
and wait_limit_us to 1 to 70.

Four keys serve scenarios whose outcome is set by a rule of the
specification rather than by the model's timing.

* prediction_wait_limit_us is the wait limit at which the model decides
  outcomes, in place of wait_limit_us, which the testbench still programs. It
  is used where every answer comes in time but nearer the programmed limit
  than the 20 µs guard band. The scenario then expects every packet placed,
  and a wait loss in the RTL fails the comparison.
* pool_reclaim true leaves out of the descriptor capacity check the
  descriptors of messages that no packet reaches, because the pool reclaim
  rule returns them to QPs that wait. The model still takes every descriptor
  on chip at its first fetch, so a scenario with this key must leave each
  packet whose descriptor can be reclaimed a descriptor and a translation delay
  before its wait limit.
* follow {ahead, count, every_us} in a QP entry stands for a host that keeps
  the QP's producer ahead messages beyond the records it has read, up to
  start_msn + count, and writes it at most once in every_us microseconds
  (default 1). The QP's producer must start at start_msn + min(ahead, count).
  The testbench watches the records at the host-write channel and writes the
  producer through the bridge. The model makes each write 3 µs after the
  record completes with the later of its two scanner timings. A record that
  completes less than every_us after the QP's last write joins that write,
  and the model repeats its passes until the writes no longer change.
* unpredicted_qps names QPs whose packets may be placed or become wait losses
  for reasons that the model does not follow, such as descriptors held behind
  a hole that overrun the pool. Flags about the descriptor or translation
  timing of their packets, and the pool check while the other QPs fit the
  pool alone, go to tolerated instead of flags. Every packet of such a QP
  must still be placed or a wait loss in the model. Host memory then holds, in
  the ranges listed in either, what each of their packets would place, and the
  testbench accepts those bytes or the bytes that were there before the run.
  Their records are checked for one record a message in msn order, each
  placed in full or a wait loss of a one-packet message, except a message lost
  on the wire, whose record is compared exactly. placed and wait_losses are
  compared with the model's counts of the other QPs plus one packet for each
  such record. Their lengths must stay within one packet.

.. table:: Register writes

   ============ ============== ================================================
   reg          value          Effect
   ============ ============== ================================================
   producer     0 to 65,535    the QP's producer register
   enable       0 or 1         0 to 1 starts the QP at its start registers, and
                               1 to 0 stops it
   start_psn    PSN            used by the QP's next enable
   start_msn    msn            used by the QP's next enable, and sets producer
                               to the same value while the QP is disabled
   desc_extra   cycles         the emulator's extra descriptor delay for the QP
   xlat_extra   cycles         the emulator's extra translation delay for the QP
   hole_timeout µs             every QP's hole timer and idle tail at once, with
                               qp null
   desc_delay   cycles         requests that arrive after the write, qp null
   xlat_delay   cycles         requests that arrive after the write, qp null
   pd_base      address        the directory of protection domain pd (a key of
                               the write), with qp null
   reset        rx0 to rx3,    reset of one clock domain (see the rules below),
                tx, core, usb  with qp null
   ============ ============== ================================================

A hole timer whose deadline a lower hole_timeout has already passed expires
at the next scanner visit after the write. A core reset returns hole_timeout
and pd_base to their scenario values, and leaves the delays, which live in the
emulator, as they are. pd_base must not change while translations of its
domain are kept, so the model flags a change before the next core reset.

Result
------

``rrsmodel.run(scenario)`` takes the scenario as a dict (or JSON text) and
returns an object with the fields below. ``result.read(addr, length)`` returns
host memory bytes, zero where the model holds nothing, and ``result.decided``
is true when flags is empty.

.. table:: Model result

   ============= =============================================================
   Field         Contents
   ============= =============================================================
   memory        host memory after the run, a dict from 64-byte-aligned
                 address to 64 bytes, for every block that the run wrote or
                 that the scenario initialized
   completions   dict from QP to the list of its 16-byte completion records in
                 msn order, with the phase bit cleared
   counters      ``{"port": [...], "bank": [...]}``, four dicts each (below)
   dont_care     list of {addr, length, reason}: ranges whose final contents
                 the scenario does not decide
   flags         list of texts, one for each event inside a guard band or
                 outside what the model assumes; empty when the scenario is
                 decided
   either        list of {addr, length}: bytes that a packet of an
                 unpredicted QP would place; memory holds them as placed
   tolerated     list of texts like flags, about unpredicted QPs only
   packets       every accepted packet with its frame number, qp, psn, msn,
                 index, outcome and outcome time
   ============= =============================================================

.. table:: Counters

   ======== =================================================================
   Group    Counters
   ======== =================================================================
   port     fcs, header, qp_disabled, no_cell, core_reset, ack_received
   bank     stale, duplicate, out_of_window
   ======== =================================================================

no_cell is always zero in a decided scenario, because the model flags a
scenario that could run out of cells instead of predicting the drop.

The model writes the completion records into the ring in host memory in order
of their completion time, with their phase bits. When the records of more than
one QP are written, their interleaving is not decided, and the ring is listed
in dont_care with the reason "completion ring order across QPs". The testbench
then checks each QP's records in order, checks that the ring holds nothing
else, and checks each phase bit against the record's ring position.

``predict`` writes the same fields as JSON: memory as a list of {addr, data}
runs, completions as a dict from the QP number (as a string) to hex records.
It exits with status 3 when the scenario is undecided, unless
``--allow-undecided`` is given.

Guard bands
-----------

The model flags a scenario, rather than guess, when any of the following
holds.

* A packet arrives within 20 µs of a scanner deadline of its QP and its
  verdict depends on whether the visit comes first.
* The two scanner timings give different verdicts, counters or completions.
* A descriptor or translation is on chip within 20 µs of a packet's wait
  limit, or, once more than 64 pages have been fetched, would pass it if a
  translation that the packet reuses were evicted and fetched again.
* Two frames of one QP end within 8 µs on different ports, and the verdict of
  one depends on whether the other moved the base first. The band covers the
  time that the RTL takes to copy a frame after its FCS (specification,
  further rules).
* A frame ends, a packet is placed, a scanner deadline falls or a message
  completes (plus the 1 µs flush) within 20 µs of the end of the run.
* Two requests of one type reach the emulator within 1 µs from different QPs
  with different delays, so their order is not decided.
* More than 512 payload cells could be held, more descriptors are on chip
  than eight per QP plus the pool of 448, or more than 384 emulator requests
  are outstanding.
* A placement writes a descriptor ring, a page table or the completion ring,
  the records of several QPs overrun the completion ring, or a producer write
  runs more than the ring depth ahead of the next descriptor.
* Frames of one port overlap, a frame ends within 2 µs of the start or end
  of a core reset or within 20 µs after its end, a frame starts or ends
  within 1 µs of a port reset, a QP without an entry in qps is enabled, or a QP is disabled with
  messages in flight.

Rules the model settles
-----------------------

The specification leaves the following open. The model uses these rules, and
the RTL must follow them.

#. A frame is taken at the end of its FCS, which the RTL can follow by up to
   8 µs (see the guard bands). A frame of fewer than 60 or more than 1,514
   bytes before the FCS counts as an FCS error (runt or oversize).
#. The QP-disabled check follows the six header checks. An ack frame counts
   as received ack whatever its QP.
#. The timer start Th and the time of the last accepted packet Ta are the
   packet's frame end.
#. A hole timeout that leaves B = H does not take the idle tail at the same
   visit. The idle tail is taken at the next visit that is at or after
   Ta + hole_timeout.
#. Host memory that the scenario does not initialize reads as zero.
#. Each QP has a fetch pointer, set to start_msn at enable. At a producer
   write or an enable, the pointer walks over every posted msn, and one
   descriptor request is made, at the time of the write, for each 64-byte
   group that the walk touches, and another when the walk wraps back into a
   group it has touched. A descriptor is read from host memory when
   its request is released.
#. The emulator releases each request at its arrival plus its own delay,
   whatever the delays of other requests. The extra delay is
   the one in force for the requesting QP when the request arrives. A core
   reset drops every unreleased request.
#. Translation prefetch covers the first page of the descriptors of msns u
   and u + 1 of each QP, where u is one past the highest msn of an accepted
   packet of that QP (start_msn before the first). The prefetch is made when
   the descriptor is on chip and its msn is in that pair.
#. Translations are fetched and kept per 4 KiB page of a protection domain,
   also inside a 2 MiB entry. A fetched translation, a fault included, is kept
   until a core reset, and a request in flight serves every later need of its
   page.
#. A packet whose descriptor is on chip by its wait limit has a length error
   if the message length exceeds the capacity, and a zero-length packet is
   placed at once. Any other packet needs every page it touches translated by
   its wait limit. It is then faulted if a page faults, and placed otherwise.
   A faulting page does not end the wait for the packet's other pages.
#. A directory entry whose 4 KiB table lies at or above 128 MiB faults.
   Descriptor bits 63:53 and page-table bits 63:32 are ignored. Virtual
   addresses wrap modulo 2^32.
#. Status bit 1 is set whenever the holes field is not zero, which includes a
   message-lost record for a single missing message. "B has passed F'" means
   that F' is below B.
#. The expected first PSN of the first message of a QP is start_psn, and of
   each later message one past the last PSN of the message before it, lost
   messages included.
#. holes and discarded saturate at 65,535.
#. The record with sequence number n (from 0) since cq_base was written goes
   to ring index n mod 2^c with phase bit equal to the inverse of bit c of n,
   so the first pass around the ring writes phase 1.
#. A descriptor is held on chip from its request until its message completes.
#. A port reset (rx0 to rx3) lasts 1 µs. The frame in progress is counted as
   an FCS error, and a frame that starts during the reset is not seen at all.
#. A core reset lasts 10 µs. Frames that end during it count as core_reset on
   their port, and this counter alone survives the reset. Every other counter,
   QP and message state, descriptor and translation is lost, and writes placed
   within 20 µs of the reset are don't-care. At the end of the reset the
   testbench restores the scenario's config, pds and qps at once (start_psn
   and start_msn from the latest writes of those registers, producers at 0)
   and clears the completion ring. completions then holds only the records
   written after the last restore.
#. Resets of tx and usb leave the results unchanged.

Not modelled
------------

The model does not predict ack frames or ack entries dropped at a full queue,
data errors from SECDED, the no-cell drop, descriptor prefetch capacity or pool
reclaim, translation cache capacity or bypass, the trace, register reads, or
the cycle timing of any unit. Scenarios stay inside eight descriptors per QP
plus the pool (with pool_reclaim, counting only the descriptors of messages
that receive a packet, and with unpredicted_qps, counting only the other
QPs), and the guard bands above keep the cache and cell limits from changing
an outcome. The model serves every need of a page from a request in flight,
while a prefetch-table entry of the translation cache serves one packet: a
second packet that misses on the page of an entry sends its own request, so a
scenario in which two packets of one page meet a full set within the
translation time is outside what the model decides.

The model also ignores the scenario keys below, which only the testbenches read.

.. table:: Testbench keys

   ============== ===============================================================
   Key            Contents
   ============== ===============================================================
   generated      the script that wrote the scenario
   led_reads      list of {time, led, value}: the level of an LED pin at a time
   placed_qps     list of QPs every one of whose records the testbench checks
                  for status placed in full and no discarded packet, with the
                  count of records the model predicts
   final_reads    list of {reg, value} with the instance key as in
                  register_reads, read at the end of the run once every record
                  is written (or the rate runs' 2 ms limit has passed)
   ack_accounting true to check, per port at the end of the run, that
                  ack_entries is the sum of ack_entries_merged,
                  ack_entries_dropped and the entries of the ack frames on the
                  wire, and that ack_frames_sent is the number of those frames.
                  The run must have no clk_tx or core reset
   data_errors    list of {frame, dont_care}: a packet that the scenario
                  corrupts with a double payload error. Its message's record is
                  expected with the data error bit in place of placed in full,
                  and the dont_care list of {addr, length} is not compared
   trace_expect   list of {code, mask, value, count, name, commit}: the
                  core-level testbench checks the rules of the trace event
                  table at the core's trace port and that exactly count events
                  of the code have data bits under mask equal to value and,
                  where commit {qp, psn} is given, the packet of that commit
   ============== ===============================================================

Hand-worked cases
-----------------

``python3 -m rrsmodel check`` runs cases whose expected records and counters
were worked out by hand from the specification:

* a zero-length message and the lengths 1, 1,024, 1,025, 1,048,576 and
  1,048,577 (design review R2);
* a dead path that loses two packets of one message and the last packet of the
  next (R3);
* a loss burst that empties a ring word for a whole pass, then traffic through
  the same word two passes later (R4);
* a 1 MiB message with PSN 10 lost, reporting one hole;
* base 100 with PSNs 1,024 to 1,123 arriving, then one missing message;
* two missing messages across an msn wrap;
* length error, fault and wait loss in one QP;
* events inside guard bands, which must be flagged.

``--mutant NAME`` first breaks one rule of the model (no-valid-clear,
eight-words, empty-range, no-idle-tail, timeout-to-tail, lost-holes,
no-guard), and at least one case must then fail.

Generated scenarios
-------------------

``python3 -m rrsmodel gen`` draws scenarios from the families below. It runs the
model on every draw and draws again, up to 40 times, until the model flags
nothing, so every case in tests/cases is decided. The draws depend only on the
seed (default 1). A case stays under 200 KB and the set under 3 MB, and each
case has at most a few hundred frames, so that a top-level simulation of it
runs in seconds. ``--long`` writes ``NAME_long.json`` for full-length runs
outside CI, with about ten times the traffic in the families that have a size,
and adds the 1,048,576-byte message.
The hole timeout of every family is 60 µs, except where the table says
otherwise, and the wait limit is 60 µs.

.. table:: Scenario families

   ================== ==========================================================
   Family             Traffic
   ================== ==========================================================
   spray_skew         four QPs (one starting 7 PSNs below the PSN wrap, one 3
                      msns below the msn wrap) sprayed at random over four ports
                      with skews of 0, 1.5, 4 and 7 µs
   duplicates         three QPs, a fifth of the packets sent again 4 to 150 µs
                      later on another port, some behind a held-back packet
                      so that the copy is a duplicate rather than stale
   drops              three QPs with single drops, a lost last packet, one lost
                      message alone and two lost in a row
   late_translations  one QP whose translations and one whose descriptors arrive
                      about 100 µs late; two packets of each message wait past
                      the limit and two come later and are placed
                      (hole timeout 200 µs)
   faults             directory entry absent, table entry absent, large entry
                      with pa[20:12] set, page above 128 MiB, table above
                      128 MiB, beside good pages and a second domain
   dead_path          path 3 dead: request-response messages whose last packet
                      takes path 3, beside two sprayed QPs that lose every
                      packet on it
   message_lengths    lengths 0, 1, 1,024, 1,025, 0, 2,048, 1,023, a length
                      error, and four packets of a 1,048,577-byte message
   page_crossing      segments crossing 4 KiB pages from offsets 0xFFF, 0xC01,
                      0x801, 0x001, 0xE00, 0x3FF and 0xBFF
   large_pages        buffers inside 2 MiB directory entries, and one running
                      from a 2 MiB page into 4 KiB pages
   minimum_frames     320 minimum frames back to back on four ports, one-packet
                      messages of four QPs, two QPs with a page per message
   full_frames        64 full-size segments back to back on four ports
   loss_burst         a ring word received in pass 0, lost for all of pass 1
                      and received again in pass 2
   window_edge        a hole at each message's first PSN with base + 1,023
                      arriving, and one packet at base + 1,024
   unaligned_window   a base that is not a multiple of 128 with base + 1,023
                      arriving, after one missing message
   header_errors      one frame for each header check, an FCS error, a runt,
                      an ack and a disabled QP
   resets             a core reset with packets waiting for a descriptor and a
                      frame during the reset, then a port reset inside a frame
                      and resets of tx and usb
   ================== ==========================================================

Buffers in 4 KiB pages are mapped onto scattered physical pages, so that a wrong
page split cannot place the right bytes by accident.
