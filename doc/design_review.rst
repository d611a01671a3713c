Design review
=============

The plan was reviewed before design work began by reviewers who saw only the
requirements and the plan. Each fault below was shown with a concrete failing
case, and the plan was changed for each. A second review of the specification
found six more, and the fix of each is now part of the specification. A later
change of the translation cache and one of the message unit were reviewed in
the same way and gave five rows each. The faults of the message-unit review
were found after the change and have no fix yet. No requirement was eased. A test that does not exist yet is marked "not yet
written", with what it must show.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Minimum frames from a sender 100 ppm fast arrive at 1,488,244 per
       second on a port, while single-entry acks of minimum size leave at
       1,487,946 per second with clk_tx 100 ppm slow. The ack queue grows by
       298 entries a second until acks or frames are lost.
     - high
     - An ack frame carries up to eight entries, entries of one QP merge while
       they wait, and a frame is sent whenever the transmitter is idle.
     - not yet written: minimum frames at line rate, sender +100 ppm, clk_tx
       -100 ppm, ack queue shrunk so that single acks would overflow. No drop
       and every PSN acknowledged
   * - R2
     - A message of length 0 had an empty PSN range (last PSN one below the
       first), so it completed before its packet or never, and blocked every
       later completion of its QP.
     - high
     - A message has max(1, ceil(length / 1,024)) packets. A zero-length
       packet takes a cell and its descriptor, needs no translation or write,
       and completes when matched. A length above 1 MiB is a bad header.
     - not yet written: model and top-level cases with lengths 0, 1, 1,024,
       1,025, 1,048,576 and 1,048,577
   * - R3
     - With a path dead, the last packet of a message (PSN 107 of 100 to 107)
       lay above every arrival and was never declared lost, so the message
       never completed.
     - high
     - The missing tail of a QP is declared lost once the QP has received
       nothing for a full hole timeout (rule revised by S1).
     - not yet written: request-response traffic whose last packet falls on a
       dead path. The message completes with one hole within two timeouts
   * - R4
     - With one lap bit per bitmap word, a loss burst that empties a word for
       a whole pass leaves its old lap, which matches again two passes later,
       and 128 new packets are dropped as duplicates.
     - high
     - Each word has a valid bit in the QP state, cleared whenever the base
       passes the word by arrival or by loss.
     - not yet written: a loss burst over one whole word, then traffic through
       the same word two passes later
   * - R5
     - A reset of clk_tx returned the read pointer of the SDRAM request FIFO
       to zero but not its write pointer, so a write counted as placed was
       lost or an old write was replayed into a reused buffer, and a
       page-table read in flight leaked its fill entry.
     - high
     - Cells, completions and requests retire only on acknowledgment from the
       SDRAM side. Both ends of each crossing FIFO reset together, the core
       learns of the reset from its own register write, the SDRAM is
       initialized again, and the core then replays everything unacknowledged
       in order.
     - not yet written: clk_tx reset in mid-traffic with writes, completions
       and page-table reads in flight. Results as the model predicts, nothing
       leaked, a request in the first cycle after the reset accepted
   * - R6
     - With eight descriptors per QP and a 10 µs descriptor latency, a QP can
       match only 0.8 M messages a second. Four QPs at 1.488 M messages a
       second each lose 46% of their messages, and one QP at minimum frames
       breaks even only at 1.34 µs.
     - high
     - A shared pool of 448 descriptors matched by (qp, msn) adds to the eight
       slots, and posted descriptors are prefetched from a host ring of any
       depth. 328 descriptors cover one QP at minimum frames with 55 µs of
       latency, and four QPs need 353 entries with their blocks.
     - full-length runs rate_one_qp and rate_minimum_frames (``make rates``):
       minimum frames at line rate on one QP and on four QPs with 50 µs of
       total wait. No drop and no wait loss
   * - R7
     - Sixteen fill entries allow 320 k fills a second at 50 µs, while
       one-segment messages each in a new page need 22.6 in flight at full
       size and 298 at minimum frames. Prefetching the first page of all 2,048
       posted descriptors would also overfill the 1,024-way cache.
     - high
     - Pending fills live in the cache ways and coalesce through the tag
       compare. Pending and unused prefetched ways are not replaced, prefetch
       covers the next two descriptors of each QP, and the emulator holds 384
       requests.
     - full-length runs rate_full_frames and rate_minimum_frames
       (``make rates``): full-size and minimum one-segment messages each in a
       new page at line rate with 50 µs of wait. No drop. Not yet written: a
       set filled with pending ways
   * - R8
     - At minimum frames the emulator reads 142.9 MB/s in 12.65 M reads a
       second, against the 40 MB/s planned, and the SDRAM budget had been
       worked at full size only.
     - high
     - The SDRAM budget is worked at both ends of the frame range. Minimum
       frames need 350 MB/s and 21.1 M row activations a second with refresh,
       met by interleaving the four banks.
     - full-length run rate_minimum_frames (``make rates``), every message in
       a new page, which reports activations, column commands and data beats
       on the SDRAM pins
   * - R9
     - Completions written only in groups of four never write the last one to
       three records of a run, for example a single 4 KiB message on QP 9.
     - high
     - Completions are written in 64-byte bursts when four are pending, and
       otherwise after 1 µs in which the host-write channel had nothing to
       send.
     - not yet written: scenarios ending with one, two and three pending
       completions. All reach host memory
   * - R10
     - A wait limit of 80 µs at minimum frames holds 552 cells, and a sweep of
       the wait lists of 10 to 23 µs adds 60 to 137 more, beyond the 576.
     - medium
     - The wait limit is at most 70 µs, which holds 552 cells with one 10 µs
       sweep, and ages are checked at the list heads.
     - top-level cases unposted_qp_at_line_rate and
       unposted_qp_at_line_rate_timed: wait limit 70 µs, one of four QPs
       with nothing posted, minimum frames on four ports. Every packet of
       that QP is a wait loss within 82 µs of its frame's end, free_cells
       reads 576 and no port drops a frame
   * - R11
     - The tracker state of a QP needs at least 88 bits, more than the 72 of
       one access to two EBRs, and the packet table needs 576 entries of at
       least 83 bits.
     - medium
     - One 128-bit SECDED word of state per QP in four EBRs per bank, eight
       EBRs for the packet table and one for the free list.
     - not yet written: out-of-context run of the tracker bank, and a one-QP
       minimum-frame run at one packet every four cycles per bank

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - S1
     - A 1 MiB message loses PSN 10, with a hole timeout of 1 ms. At the
       timeout the old rule declared lost every missing PSN up to the end of
       the message, about 561 PSNs that the sender had not yet sent.
     - high
     - Only PSNs below the mark (H when the timer started) are declared lost
       at a hole timeout. A missing tail is declared lost only after the QP
       has received nothing for a full timeout.
     - not yet written: a 1 MiB message at line rate with one PSN dropped and
       a 1 ms timeout. One hole reported
   * - S2
     - A window of 1,024 PSNs from base 100 spans nine 128-bit words, and PSN
       1,024 maps to bit 0 of word 0, which still holds bits of the current
       pass, so a new packet is read as a duplicate.
     - high
     - The bitmap is a ring of 16 words per QP with 16 valid and 16 full bits,
       which takes 16 more EBRs.
     - not yet written: a window from base 100 filled up to PSN 1,123 in
       reverse order. No duplicate
   * - S3
     - Prefetched translations of idle QPs fill the four ways of a set, and a
       packet of another QP whose page falls in that set waits past the wait
       limit.
     - high
     - A miss that finds no replaceable way sends its request at once, tagged
       with the packet, and the response goes to that packet without taking a
       way.
     - not yet written: idle QPs whose prefetches fill one set, then traffic
       of another QP into that set. Placed, with the bypass counter raised
   * - S4
     - An idle QP keeps about 330 pool entries of prefetched descriptors, and
       the next busy QP gets only 62 descriptors per 50 µs.
     - high
     - A QP with packets waiting for a descriptor reclaims pool entries that
       hold unused descriptors of QPs without waiting packets, newest first,
       and the owner's fetch pointer moves back.
     - not yet written: one QP prefetched and then idle, another at line rate
       with 50 µs descriptor latency. No wait loss, reclaims counted
   * - S5
     - No ack followed a hole timeout, so a sender that keeps to its window
       waits for an ack that never comes.
     - high
     - The sender stays within 1,024 PSNs of cum_psn. A timeout that moves the
       base queues an ack on every port, and stale, duplicate and
       out-of-window packets are acknowledged.
     - not yet written: a window-limited sender on a path that dies. Sending
       resumes after the timeout ack
   * - S6
     - A Gray pointer from 125 MHz to 50 MHz was allowed one destination
       period (20 ns). A bit routed in 19 ns can still show value n while the
       other bits show n + 2, and the sample is neither.
     - high
     - Every bit of a Gray pointer, and every bundled bit of a handshake,
       arrives within the shorter of the two periods, 8 ns between clk_tx or
       rx_clk and clk_core.
     - not yet written: check of the routed delay of every crossing bit
       against its bound

Protocol model counterexamples
------------------------------

The Murphi models of the transport window and of the core pipeline (``make
model``) found the cases M1 to M9 below. Each is written up as a scenario in
tests/cases with the name given in the last column. Rows M10 to M12 are the
faults that the model of the translation cache's set pipeline catches when
the stall or bypass that prevents them is removed. That model found no fault
in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A hole timeout moves B while the sender is held at the window edge.
       Ta still holds the last arrival, so the idle tail fires at the next
       visit and declares lost the tail that the sender is about to send.
     - high
     - A hole timeout that moves B sets Ta.
     - model case idle_after_timeout; reference model and tracker bank
       follow the rule, and the tracker unit test's reference checks it
   * - M2
     - A message whose frames are all lost, or a lost timeout ack, leaves a
       window-limited sender waiting for ever.
     - high
     - The sender resends its newest packet after one hole_timeout without a
       rise in cum_psn; the receiver acknowledges duplicates.
     - model case sender_probe (sender rule, nothing to test in the RTL)
   * - M3
     - The bitmap word that a loss declaration passes keeps its valid bit and
       aliases two passes later.
     - high
     - A declaration clears the valid bit of every word it passes.
     - model case word_passed_by_loss; tracker unit test
   * - M4
     - A descriptor or fill written in the cycle after a packet's lookup read
       is missed by the read and by a same-cycle wake, so the packet parks on
       an entry that is present.
     - high
     - A parking packet compares its key with every fill written after its
       read. The translation cache instead lets an operation start on a set
       only two cycles behind the last one, taking that operation's word
       from the write stage, and holds it one and three to five cycles
       behind (row X5), and the message unit forwards every slot written since its read, which is
       three cycles because a write reaches the memory a cycle after
       execute.
     - model case fill_before_park; hazard unit tests of the translation
       cache and the message unit (tests/unit/hazards), both pass
   * - M5
     - A lookup reads the set word in the cycle it is written.
     - medium
     - The lookup is held one cycle, and under the two-cycle rule of row X5
       it takes the word of the write from the write stage.
     - model case fill_meets_lookup; hazard unit test of the translation
       cache passes
   * - M6
     - Two misses to one page in consecutive cycles allocate two ways.
     - medium
     - A miss compares with allocations still in the pipeline.
     - model case double_translation_miss; hazard unit test of the
       translation cache passes
   * - M7
     - Cells freed when a burst is issued, not acknowledged, are reused
       before an SDRAM-domain reset replays the burst.
     - high
     - Cells and outcomes are released on acknowledgment only.
     - model case replay_after_free; placement unit test (replay)
   * - M8
     - An outcome reported before the last beat of its packet reaches the
       host-write channel lets the completion overtake the data.
     - high
     - The outcome is sent on the acknowledgment of the packet's last burst.
     - model case completion_before_data; placement unit test
   * - M9
     - A tracker bank that starts a packet every three cycles reads state that
       the previous packet has not written.
     - high
     - One packet every four cycles per bank, or a forward of the state.
     - model case tracker_back_to_back; tracker unit test
   * - M10
     - An operation two cycles behind an allocation on its set reads the set
       before the allocation is written back, allocates the same way for
       another page, and two fills are in flight under one tag.
     - high
     - The operation takes the word of the write stage instead of the
       memory, and one and three to five cycles behind it waits.
     - set pipeline model with forwarding and the stall off (planted);
       translation-cache unit test, planted fault forward
   * - M11
     - A set read with an uncorrectable error loses the wait lists of its
       pending ways. Their packets are never freed, and a new way in that set
       can take the tag of a lost way whose fill is still in flight.
     - high
     - Error epoch. The lost set takes no way until every older fill is in,
       and a pass over the packet records then ends the packets of the old
       epoch that still wait on a way as wait losses.
     - set pipeline model with the pass and the hold off (planted);
       translation-cache unit cases of lost ways; top-level case
       xcache_double_error
   * - M12
     - Nodes appended to a wait list while its scan runs are dropped when the
       unlink empties the list, and their packets stay parked for good.
     - medium
     - An unlink whose list tail has moved since the scan scans again.
     - set pipeline model with the rescan off (planted)

Review of the translation-cache set forwarding and lost ways
------------------------------------------------------------

The translation cache was changed so that one set takes an operation every 2
cycles instead of every 6, and so that the packets on ways lost to an
uncorrectable set-memory error end as wait losses. The change was reviewed by a
reviewer who saw only the requirements and the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - X1
     - A packet that crosses a page parks its two pages in different error
       epochs when a double error in another set is read between its two
       lookups, so the pass drops a page that waits on a healthy way.
     - high
     - No fault in the design as built. The two lookups of a crossing packet
       issue in consecutive cycles, so the epoch can change between them only
       by an error in the first lookup's own set, whose page then waits on a
       bypass request. Stated in the microarchitecture.
     - unit case error_between_pages of the translation cache and the set
       pipeline model (a crossing packet, the error on any operation) pass
   * - X2
     - A second double error, in the lost set or during the pass, flips the
       one-bit epoch back, so the pass never starts or drops healthy pages.
     - medium
     - The epoch does not flip while a round is open, a second lost set
       before the pass holds every set until no fill is outstanding, and the
       pass sees the records in command order.
     - unit cases lost_ways_more and error_during_pass and the set pipeline
       model's part with two errors pass
   * - X3
     - Packets on a lost list wait for every older fill in the cache and
       then a 576-cycle pass. One QP at line rate whose buffers share a page,
       with the error 49 µs into its fill, needs 292 + 298 + 46 = 636 cells
       against 576. A QP staged 1 ms late keeps its set in bypass for 1 ms.
     - medium
     - None. Naming the lost pages by set needs the set in each packet
       record, a fourth record EBR, and the device has one EBR left. Listed
       as a known weakness.
     - not yet written: the one-QP case with a double error 49 µs into the
       first fill, no frame dropped
   * - X4
     - An injected double error is lost when an operation two cycles behind
       takes the forwarded word and writes the set again before any read, and
       no outcome is given where a miss or a fill meets the error read.
     - low
     - A forwarded operation takes the error of the write it forwards from,
       and the Interface document gives both meetings, with the order free
       within six cycles of the error read.
     - unit case injection_chain and its planted fault pass; top-level case
       xcache_double_error passes in both builds
   * - X5
     - Rows M4 and M5 and the block-RAM derivation describe the old rule of
       no operation on a set between its read and its write-back, and a
       49-bit way.
     - low
     - M4, M5 and the Rates document's block-RAM section are brought up to
       date (50-bit ways, 209 of 216 bits).
     - unit cases same_set and pages_in_step of the translation cache and the
       hazard unit tests pass

Review of the message-unit walks, notes and quiet mark
------------------------------------------------------

The message unit was changed so that wake walks stop at their fill's limit, a
base move asks for no try while the head waits for its outcome, prefetches are
made at a fill and may be dropped, and an expired packet without a pool entry
leaves a note. A reviewer who saw only the requirements and the documents
found the faults below. Each row gives its fix, and a row without one is in
the README's known-issues list.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - U1
     - On QP 5 the list holds msns 9 to 15, 16 and 8 in that order (msn 8
       on a skewed path). Group 1 arrives at 26.5 µs and group 2 is staged
       200 µs late. The wake walk stops at msn 16, and msn 8 stays behind it
       with its descriptor and translation on chip until ageing discards it
       as a wait loss at about 82 µs, where the specification gives placed.
     - high
     - Each QP's list keeps its highest parked group and a drop, the number
       of groups (up to seven) by which a packet lies below one ahead of it.
       A wake walk stops at its limit plus the drop and chains the packets
       at or past the limit that it passes, without a replay. A drop of
       seven makes the walk go through the whole list. Under port skew the
       drop lengthens every wake walk (row W1).
     - regression case walk_out_of_order and unit case skewed_park, both
       failing before the mend (runs/case-tests-2.md,
       runs/msgunit-walk-order.md)
   * - U2
     - A frame of a QP at line rate is lost, so its next message waits for
       the hole timeout, and msns 392 to 1,023 past it park without a
       record. Eight take the notes, the rest park again with their cells,
       and from about 164 µs every cell is held until the timeout, so every
       port drops every frame of every QP for want of a cell.
     - high
     - Reporting such a packet among its message's holes would break the
       outcome rule for a wait loss, so it was not adopted. The eight notes
       give way to a note window of 1,024 words of 36 bits (count, low 12
       bits of the first PSN, message length), indexed by msn and owned by
       one QP at a time. It takes two block RAMs, one of them freed by
       threading the loss-run free list of the hole records through their
       link memory. A try of a noted head completes it from the note.
       Packets of a second QP, or past the window's reach, still park with
       their cells (known issue).
     - rate case rate_lost_frame, which failed in both builds before the
       mend (runs/rates-6.md, runs/rates-7.md) and passes after it
       (runs/rates-8.md)
   * - U3
     - A QP with nothing posted and no free pool block: its message 0
       expires and leaves a note, and once the note is written into the
       record nothing tries the head, so the completion waits for the QP's
       next packet.
     - medium
     - None needed. The retire of the message before the head tries the
       head, and a try of a noted head completes it from its note. Message 0 itself always has a direct slot, so the
       case needs a note of a later message that becomes the head after a
       hole timeout.
     - regression case note_head_try, which passes and fails in a copy
       without that try (runs/case-tests-2.md)
   * - U4
     - A prefetch of msn u or u + 1 that finds the prefetch queue full is
       dropped. With an 80 µs translation, the queue state decides whether
       the next packet is placed or a wait loss, and the reference model
       cannot know it.
     - medium
     - Packet and replay operations issue only with room in the prefetch
       request queue, and prefetch operations only with room in the
       prefetch queue, so no prefetch of u or u + 1 is dropped. A fill that
       finds no room marks its QP as owing that prefetch, which a later
       operation makes. A fill below u leaves the translation to the
       packet's own lookup, which the specification's rule for waiting
       packets covers. The translation cache's sweep gives up its slots
       while it is ahead of its pace, and the emulator keeps eight directory
       entries.
     - message-unit case prefetch_burst and rate case
       rate_slow_translations, both failing before the mend
       (runs/prefetch-credits.md, runs/rates-5.md, runs/rates-6.md)
   * - U5
     - The rates document's 368 of 384 pool entries is the mean of the
       four-QP case with late doorbells. With descriptors posted 10 µs ahead
       an entry is held about 58.7 µs, 381 entries, and four producer writes
       together lift the peak to about 396.
     - low
     - The rates document derives the posted case (375 entries) and the
       peak after four writes (about 390), and the pool has 448 entries.
     - full-length rate runs with the pool's peak reported

Review of the pool size, the emulator's lead and the wait-list drop
--------------------------------------------------------------------

The descriptor pool was raised to 448 entries. The host emulator was changed
to start a request's reads up to 2 µs before its deadline, hold each answer
until the deadline and keep the last four directory entries read. The wait
lists were given a mark for a list out of msn order, which a later version
replaced with the drop of row U1. A reviewer who saw only the requirements and
the documents, with the wait lists as they stood before the drop, found the
faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - W1
     - One QP at minimum frames on four ports, port 3's path 2 µs longer,
       the producer written at the first frame of each group, 48.5 µs
       descriptors, 1 µs translations and a 60 µs wait limit. The mark is
       set at almost every group boundary, so every wake walks the whole
       list of about 365 packets. A walk then takes about 19.5 µs, and
       about 11% of packets pass the wait limit.
     - high
     - A packet whose message has a pool entry with its descriptor
       requested waits on the list of that pool block, and the last beat of
       the response hands that list back whole, so a wake passes over no
       packet of a later group whatever the skew. The QP list keeps the
       drop for the packets of the direct slots and those that arrive before
       their descriptor is requested.
     - rate cases rate_one_qp_skewed and rate_path_skew, which require every
       packet placed within the default wait limit and every record within
       65 µs of its frame (runs/rates-5.md before the mend, runs/rates-6.md after it)
   * - W2
     - The highest parked group is kept since the list was last empty, and
       a walk takes the whole list, so a packet that parks during a walk is
       not compared with the packets that the walk puts back. QP 5's msn 15
       parks during group 0's walk and ends unmarked behind msn 16, a wait
       loss with its descriptor on chip.
     - medium
     - None needed as built. A walk that takes the list leaves its highest
       group in place, and a packet of the walked QP that parks during the
       walk is not a fresh park, so it raises the drop against that group.
       The splice at the end of a walk raises the drop for the packets it
       puts back.
     - seen by reading the wait engine; no case runs the order above
   * - E1
     - The hold for descriptor answers was derived from 744 k groups a
       second, but the rate cases' producer writes touch about 1.44 M
       groups a second, 2.9 of the four places on average and about 7 when
       four writes come together, so reads wait for a place.
     - low
     - The rates document derives the hold at the rate cases' producer
       writes. The hold keeps four groups, because a read that waits for a
       place delays its answer but loses nothing, and every rate case met
       the 2 µs bound.
     - full-length rate runs with the response check (runs/rates-3.md)
   * - P1
     - The translation job table gave pool record numbers up to 2,431, and
       row R6 gave 368 entries for four QPs where the rates document derives
       353.
     - low
     - Both corrected.
     - none, documents only

Review of the block wait lists
------------------------------

Packets whose descriptor is on its way to a pool entry were moved to one list
per pool block, and floor walks were limited to the group after the head. A
reviewer who saw only the requirements and the documents found the faults
below, each worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - B1
     - QP 11: msns 5, 9 and 8 park without a record, 6 and 7 are lost. A
       floor walk with limit group 1 leaves 8 and sets the floor to 8, and
       the search for lost messages, which passed a message at the floor,
       declares 6, 7 and 8 lost while the packet of 8 is parked.
     - high
     - The floor is the lowest msn that a packet without a record can have.
       The search declares a message lost only below the floor, a step that
       passes a whole group checks the last msn of the group, and the
       declaration of each lost message checks the floor again, because a
       packet can park without a record between the search and it.
     - none yet beyond the message-unit suite and the top-level cases, which
       pass
   * - B2
     - The documents said that a packet without a record that a floor walk
       hands back and that finds no pool entry is discarded as a wait loss
       at once, about 7 µs after its frame.
     - medium
     - None needed as built. Such a packet parks again without a record
       unless it is past its limit. The microarchitecture now says so.
     - seen by reading the message unit
   * - B3
     - A packet that a walk of its QP list hands back, and whose message now
       has a requested pool entry, parked on the block list behind younger
       packets, so ageing, which looks at list heads, discarded it up to
       about 110 µs after its frame.
     - medium
     - Only packets from the lanes and from block lists park on block
       lists. A packet handed back by its QP list parks there again, ahead
       of the packets that parked during the walk, and the next response
       of its block wakes the QP list too.
     - none yet beyond the message-unit suite
   * - B4
     - After a floor walk that leaves packets without a record nothing was
       said to try the head, so a finished head would wait until the last
       of them ages out.
     - medium
     - None needed as built. The marker that closes a floor walk asks for a
       try of its QP's head. The microarchitecture now says so.
     - seen by reading the message unit
   * - B5
     - With a producer write in the middle of a group, the group is
       requested twice and the first response hands back the packets of the
       second part, which park again. The load of the wait lists against
       8.40 cycles a packet was derived nowhere.
     - low
     - The rates document derives the wait-list work at minimum frames,
       32.8 of 50 cycles a microsecond and an age round of about 9.3 µs,
       and gives the cost of a group requested twice.
     - full-length rate runs (runs/rates-6.md)


Review of the note window
-------------------------

The eight notes were replaced by a note window of 1,024 words owned by one QP
at a time, so that an expired packet without a record place frees its cells
(row U2). A reviewer who saw only the requirements and the documents found
the faults below, each worked by hand. Rows without a fix are in the
README's known-issues list.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - N1
     - Port 3 of four QPs at line rate goes down with descriptors posted
       ahead. Every QP's base stops for about two hole timeouts, the 480
       record places run out after about 81 µs, and only the QP that owns
       the window can note. The other three QPs' expired packets keep their
       cells, which run out at about 233 µs, and frames of every QP are
       dropped on the live ports until the second timeout.
     - high
     - in part. Two note windows, each owned by one QP, replace the one,
       in five block RAMs that the halved receive frame buffers freed, so
       two QPs that lose frames at once free their cells at their limits.
       With four QPs down, as in this case, two still keep their cells
       (row W1). Reporting such packets among their holes, or freeing a
       resolved message's descriptor for a compact record, would need a
       decision on the outcome rule.
     - rate_two_lost_frames fails on 45c3b0d (runs/rates-9-before.md);
       on the windows no frame is dropped, and three checks still fail
       (runs/rates-9.md)
   * - N2
     - rate_lost_frame with QP 10's producer 1,000 ahead: QP 10's reach is
       the whole pool, the reclaim rule takes QP 11's and QP 12's unused
       entries, and QP 11's packets become wait losses although QP 11 lost
       nothing. Expired packets of the owner also took free pool blocks
       ahead of notes.
     - high
     - The owner's expired packets take notes ahead of pool entries, and a
       QP held by a hole (its base at or below its due PSN while a later
       message has packets) reclaims nothing.
     - message-unit suite and rate_lost_frame pass with the first part
       (runs/rates-8.md); rate_held_reclaim fails on 45c3b0d
       (runs/rates-9-before.md) and passes with the second
       (runs/rates-9.md)
   * - N3
     - A message of 15 packets beyond its QP's record reach expires: seven
       packets take the note and eight park again with their cells at the
       head of the QP list. Ageing takes only the eight at the head, so the
       later one-packet messages, which could take notes, are never reached
       and the cells run out before the hole timeout.
     - high
     - A note counts up to 2,047 packets, and a message has at most 1,024,
       so every expired packet of a message without a record place takes
       the note.
     - unit case note_count: ten expired packets of one message are all
       noted and freed at their limit; it fails on 45c3b0d
   * - N4
     - The window's 36-bit words have no check bits, so an upset of a count
       makes a noted message look absent or counts wrong discards, and
       nothing reports it.
     - medium
     - none. The note words are now 44 bits in five block RAMs of 45, and
       SECDED would take a sixth.
     - none
   * - N5
     - The README's status and known-issues list and the block-RAM table of
       the rates document still described eight notes.
     - low
     - brought up to date
     - none


Review of the note windows, the reclaim rule and the receive frame buffers
--------------------------------------------------------------------------

Two note windows replaced the one (rows N1 and N3), a note counts every
expired packet of its message, the reclaim rule was changed (row N2), and the
receive frame buffers were halved to free the block RAMs that the windows
take. A reviewer who saw only the requirements and the documents found the
faults below, each worked by hand. The first form of the reclaim change kept
the blocks of a QP with a packet in the last 8 to 16 µs. Rows R1 and R2 are
faults of that form, and the rule was replaced before it was run at full
length. Rows without a fix are in the README's known-issues list.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - W1
     - Port 3 of four QPs at line rate goes down, as in row N1. Two QPs own
       the windows and note their expired packets, and the other two park
       theirs with their cells, which run out at about 255 µs against
       233 µs with one window. A dead path opens a hole every fourth PSN,
       so the windows never change hands, and the drops come back at every
       timeout period.
     - high
     - none. One block RAM is left. Capping the record places of a QP held
       by a hole, or an outcome rule for unrecorded expired packets, would
       need a decision.
     - none; no rate case has more than two QPs losing frames
   * - W2
     - The block-RAM figures of the rates and floorplan documents and the
       README still gave one window of two block RAMs.
     - medium
     - brought up to date: the note memory is 2,048 words of 44 bits in five
       block RAMs, the message unit 34 and the image 207 of 208
     - none
   * - W3
     - The note words still have no check bits, although the 45-bit block
       RAM width leaves one bit free for parity.
     - low
     - none (row N4 stays open)
     - none
   * - W4
     - The documents did not say that a note taken in leaves its word
       empty, on which a window that changes hands relies.
     - low
     - stated in the microarchitecture
     - unit case window_owned hands a window on
   * - R1
     - With activity flags, a QP that posts 512 descriptors and sends one
       packet every 7 µs keeps all 56 pool blocks, and a QP at line rate
       with 25 µs descriptors runs on its eight slots.
     - high
     - the activity flags were removed; the victim rule is that of row S4
       again
     - message-unit case pool_reclaim
   * - R2
     - rate_lost_frame with QP 10's producer 1,000 ahead and QP 12 idle for
       more than 16 µs before a burst: QP 10, held by its hole, takes QP
       12's blocks, and QP 12's burst becomes wait losses.
     - high
     - a QP held by a hole reclaims nothing (its base at or below its due
       PSN while a later message has packets)
     - rate_held_reclaim; the burst itself is not run
   * - R3
     - A block from the middle of a QP's run, or one whose descriptors are
       still on their way, could be taken.
     - low
     - none needed: only the block that a QP fetched last, with no
       descriptor on its way, is taken; the microarchitecture now says so
     - none
   * - F1
     - Frames of 89 to 93 bytes before the FCS at line rate on four ports:
       the lane takes 46 or 47 cycles for a frame that arrives in 45.2 to
       46.8, so the receive buffer fills by about 0.018 frames per frame and
       a frame is dropped after about 1,190 frames (1.08 ms) with 512 words,
       or 2,440 with 1,024.
     - high as reported
     - none needed: the holds do not add up as in the case. In
       rate_short_frames, 89-byte frames back to back on four ports for
       2.5 ms, a receive frame buffer holds at most 23 words and lane_ready
       is low for at most 2 cycles at a time
     - rate_short_frames (runs/rates-9.md)
   * - F2
     - A tracker bank that stops taking packets fills a receive buffer in
       about 20.8 µs of full-size frames, against 37.5 µs with 1,024 words,
       and no document bounds how long the message unit can refuse events.
     - medium
     - none
     - none


Review of the prefetch table and the lane turns
-----------------------------------------------

A translation prefetch that finds no replaceable way now takes an entry of a
four-entry prefetch table and sends its request at once, a prefetch that
finds the table full is reported and made again by its QP, and the message
unit passes over a bank whose head packet its own QP holds back. A reviewer
who saw only the requirements and the documents found the faults below, each
worked by hand. Rows without a fix are in the README's known-issues list.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix adopted
     - Test or run
   * - P1
     - 24 idle QPs whose first two buffers fall in two sets: four QPs'
       unused prefetches fill the sets, two QPs take the four table
       entries, and the other 36 prefetches are reported. With eight or
       more reports waiting they are released one a cycle, so the retries
       cycle unpaced for about 225 µs, hold the prefetch port and keep the
       sweep behind its pace, past the 12 µs bound.
     - medium
     - none. One pending bit per QP, released four a microsecond by a
       pointer, would bound the rate without refusing a report.
     - none
   * - P2
     - A packet that waits on a table entry is on no wait list, so the sweep
       does not reach it. With an 80 µs translation and a 60 µs limit it is
       discarded when the answer comes, about 19 µs past the 12 µs bound.
     - medium
     - none; it is the rule of a bypass packet, which the known issues
       list
     - none
   * - P3
     - The documents leave out the table's request tag in the xreq_tag row,
       the pf_lost signals, whether table requests count in xlat_bypass,
       whether a page that took an entry joins the recent list, and they
       misstate which packets' rows the table's spill rows meet.
     - low
     - the xreq_tag row gives the table's tag; the rest is open
     - none
   * - P4
     - The reference model serves every later need of a page from the
       request in flight, but a second packet on an entry's page sends its
       own request. A two-packet message in one page, prefetched 60 µs early
       into a full set with 110 µs translations and a 70 µs limit, is placed
       by the model and is a wait loss in the RTL for its second packet.
       Interface has no row for prefetches that meet on the last entry.
     - low
     - the reference model's list of what it does not model names the
       second packet, and Interface has the row
     - none
   * - L1
     - A QP in the tracker bank of a QP held by a hole waits behind that
       QP's packets while its run of note-taking replays after the hole
       timeout holds them back, worked by hand with the steady QP of
       rate_two_lost_frames moved into the bank of QP 3.
     - high as reported
     - none. An alternation of such replays with the lane packets of their
       QP was tried and made QP 35 lose four messages in that case. Without
       it every message of QP 35 is placed there.
     - rate_two_lost_same_bank (runs/rates-9.md)
   * - L2
     - The documents do not define an exclusive operation, the depth of
       the pipeline that the turn rule looks at, or what a bank does when a
       base or drop event is at its head.
     - low
     - stated in the microarchitecture
     - none
