Interface
=========

At its pins the image is four gigabit Ethernet ports, a 64-bit SDR SDRAM that
holds host memory, and a USB FIFO bridge through which a PC reads and writes
registers and host memory. Data frames enter on the Ethernet ports, their
payload leaves on the SDRAM bus, and path acks leave on the Ethernet ports.
Everything that a test can observe is at these pins, in host memory and in the
registers. The formats and rules are those of the specification, and the
registers are listed in Registers.

Pins
----

.. table:: Top-level ports

   ========================= ===== ===== ======= ======== ===================================
   Port                      Dir   Width Bank    Standard Meaning
   ========================= ===== ===== ======= ======== ===================================
   osc_clk                   in    1     0       LVCMOS33 25 MHz oscillator
   reset_n                   in    1     8       LVCMOS33 board reset, low asserted
   led                       out   8     8       LVCMOS33 link 0 to 3, PLL lock, SDRAM
                                                          initialized, trace triggered,
                                                          error
   eth_rxc[p]                in    4     6, 3    LVCMOS25 receive clock of port p
   eth_rx_ctl[p]             in    4     6, 3    LVCMOS25
   eth_rxd[p]                in    4 x 4 6, 3    LVCMOS25
   eth_txc[p]                out   4     6, 3    LVCMOS25 transmit clock, from clk_tx
   eth_tx_ctl[p]             out   4     6, 3    LVCMOS25
   eth_txd[p]                out   4 x 4 6, 3    LVCMOS25
   eth_mdc                   out   1     6       LVCMOS25 management clock, 2.27 MHz
   eth_mdio                  inout 1     6       LVCMOS25 management data
   sdram_clk                 out   2     0, 1    LVCMOS33 clock of device A and B
   sdram_cke                 out   1     0       LVCMOS33
   sdram_cs_n                out   1     0       LVCMOS33
   sdram_ras_n, cas_n, we_n  out   3     0       LVCMOS33
   sdram_ba                  out   2     0       LVCMOS33
   sdram_a                   out   13    0       LVCMOS33
   sdram_dqm                 out   8     0, 2    LVCMOS33 bits 3:0 device A, 7:4 device B
   sdram_dq                  inout 64    7, 1    LVCMOS33 bits 31:0 device A, 63:32
                                                          device B
   usb_clk                   in    1     2       LVCMOS33 60 MHz from the bridge
   usb_d                     inout 8     2       LVCMOS33
   usb_rxf_n, usb_txe_n      in    2     2       LVCMOS33
   usb_rd_n, usb_wr_n,       out   4     2       LVCMOS33
   usb_oe_n, usb_siwu_n
   ========================= ===== ===== ======= ======== ===================================

Ports 0 and 1 are in bank 6 and ports 2 and 3 in bank 3. Every output holds its
inactive level while the logic that drives it is in reset. The two forwarded
clocks, sdram_clk and eth_txc, run from the PLL outputs as soon as the PLL
starts, about 4 µs before it locks. Every other output holds its level until
the PLL has locked.

Ethernet
--------

Each port works at 1,000 Mb/s only. The link bits of the prototype port
registers show the in-band status of the PHY, and frames received at another
speed have no defined outcome. The MAC takes frames of 64 to 1,518 bytes with a
preamble of any length ending in 0xD5 and any gap of at least one idle cycle.
A shorter or longer frame, a frame with a bad FCS and a frame with RX_ER is
counted as an FCS error. Each frame reaches the core whole or not at all, and
is then accepted or counted under exactly one drop reason as the specification
sets out.

The ports send ack frames only. Each has a preamble of seven 0x55 bytes and
0xD5, the FCS, and a gap of at least 12 bytes before the next frame. TX_ER is
never asserted.

Each PHY must be strapped, or set over MDIO before traffic starts, for RGMII
with internal delay on both RXC and TXC (RGMII version 2.0 with internal
delay), so that RXC arrives centered in the receive data and the PHY centers
TXC in the transmit data itself. The image adds no delay to TXC. It passes the
receive data and RX_CTL through the fixed SCLK_CENTERED delay of their input
cells, which is built for a clock that is centered at the pins, so a PHY
strapped without the receive clock delay cannot be used. The receive budget
is given in Timing budget, RGMII receive.

PHY management
--------------

The four PHYs share eth_mdc and eth_mdio and must be strapped to different
PHY addresses. The image is the clause-22 station management master and sends
the frames that mdio_command asks for (Registers, PHY management). MDC is low
between frames. Each bit of a frame takes one MDC period of 22 core cycles
(440 ns), low for 220 ns and then high for 220 ns. The image changes MDIO with
the falling edge of MDC, 220 ns before the rising edge at which the PHY
samples it. In a read it samples MDIO at the clk_core edge that raises MDC,
440 ns after the rising edge that made the PHY drive the bit. MDIO is released
between frames, for both turnaround bits and the data of a read, and for the MDC period that ends
every frame, so the board must pull it up. MDC, MDIO and its output enable
leave I/O-cell registers of clk_core and MDIO is taken by an I/O-cell
register, and the margins against the clause-22 figures are derived in Timing
budget, MDIO.

Host memory
-----------

Host memory is the 128 MiB of the two SDRAM devices. A host byte address pa
maps to the devices as follows.

.. table:: Host address map

   ============ =====================================================
   Bits of pa   Use
   ============ =====================================================
   2:0          byte within the 8-byte beat. Bytes 0 to 3 on device A
                (sdram_dq 31:0), bytes 4 to 7 on device B
   5:3          column bits 2:0, the beat within a 64-byte block
   7:6          bank
   13:8         column bits 8:3
   26:14        row
   ============ =====================================================

Apart from PC writes, the image writes host memory only at the addresses that
the specification gives for payload and completion records, and inside the
trace ring. It reads host memory only for descriptors, page-table entries and
PC reads.

The PC
------

The PC reaches the registers and host memory with the commands of the USB
bridge given in Registers, USB bridge. The bridge pulses usb_siwu_n after
the last byte of each response, so that the bridge chip sends the response at
once.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one
address, table entry or resource. Where the order is free, every outcome listed
is correct, and the reference model either decides the case by keeping events
20 µs apart or marks the affected bytes as undecided.

.. table:: Frames and sequencing

   ========================================== ==============================================
   Requests                                   Outcome
   ========================================== ==============================================
   Same QP and PSN on two ports in one cycle  One packet is accepted and the other is a
                                              duplicate, or stale when the first moved B
                                              past it. Which port wins is free. Each port
                                              queues an ack entry with the same cum_psn. If
                                              the payloads differ, which one is placed is
                                              free.
   Same QP, different PSNs, several ports in  Every packet inside the window is accepted.
   one cycle                                  The order of acceptance is free and does not
                                              change B after the last of them.
   Two lanes need the last free cell          One frame gets it and the other is dropped as
                                              no cell. Which one is free.
   Hole timeout and an arrival of a PSN in    If the arrival is taken first it is accepted,
   [B, M) in one scanner visit                otherwise it is stale and acknowledged. The
                                              order is free.
   Arrival of a PSN already declared lost     Stale, dropped, counted and acknowledged.
   Two ack entries of one QP on one port      They merge into one entry with the newer PSNs.
                                              Flag bit 1 is set if either had it.
   An ack entry and a frame that counts the   The entry merges into the waiting one until
   waiting entry of its QP                    the frame takes it, and otherwise waits for
                                              the next frame. The frame's entry count does
                                              not change.
   Hole-timeout entry queued on all ports     The timeout entry merges with a waiting entry
   and a data entry of the same QP            of the QP on each port like any other entry.
   Write of enable and a frame of that QP     A frame whose header is checked within 1 µs of
                                              the write sees either value.
   ========================================== ==============================================

.. table:: Descriptors and translations

   ========================================== ==============================================
   Requests                                   Outcome
   ========================================== ==============================================
   A doorbell and a prefetch of the same QP   The prefetch uses the producer value before the
   in one cycle                               write. A group fetched while only partly posted
                                              keeps the entries posted when its request was
                                              sent, and the rest are fetched again after a
                                              later doorbell covers them.
   A doorbell and a host write to a ring      The host must not write a ring entry whose
   entry                                      message has not completed. Otherwise the
                                              descriptor used is free.
   Two QPs wait for the last pool entry       One gets it first. The order is free.
   Pool reclaim and a packet for the          The packet waits and the descriptor is fetched
   reclaimed descriptor                       again. It is placed unless the wait passes the
                                              wait limit.
   A fill and a miss for the same page        The miss waits for the pending way and sends no
                                              request. The packet gets the fill's result,
                                              whether the miss came before the fill or in the
                                              same cycle.
   A fill that faults                         Every packet waiting on the way has outcome
                                              fault.
   A bypass request and a fill for the same   Each response goes to its own target. The
   page                                       bypass response allocates no way.
   Two misses in a full set                   Each sends its own bypass request, except a
                                              miss that waits on a prefetch-table entry
                                              (Specification, Translation cache).
   The response of a prefetch-table entry     A miss before the response waits on the entry
   and a miss on its page                     if no packet waits on it yet. A later miss
                                              hits the way that the response took, or sends
                                              its own request if it took none. A response
                                              that took no way because the page was in the
                                              set already leaves a later miss to that way.
   Prefetches of two pages into full sets     The first to reach the set pipeline takes the
   when one table entry is free               entry. The other is reported and made again
                                              later. Which one takes it is free.
   Two prefetches of one page into a full     The first takes an entry and sends the
   set                                        request. The second sends nothing.
   Wait-limit expiry and the arrival of the   The packet is placed or discarded as a wait
   awaited descriptor or fill                 loss. The order is free.
   Packets of three QPs past the wait limit   The first two QPs to take a note get a note
   that need notes                            window each. The third QP's packets wait with
                                              their cells until a window is free
                                              (Specification, Further rules). Which QPs
                                              get them is free.
   A miss and the read of its set with an     A miss that waits on a pending way of the
   uncorrectable error                        set when the error is read is a wait loss. A
                                              later miss is sent as a bypass request.
                                              Within six cycles of the error read the
                                              order is free.
   A fill and the read of its set with an     A fill applied before the error gives its
   uncorrectable error                        packets their outcome. After it, the fill
                                              finds no pending way and its packets are
                                              wait losses. Within six cycles of the error
                                              read the order is free.
   ========================================== ==============================================

.. table:: Host memory

   ========================================== ==============================================
   Requests                                   Outcome
   ========================================== ==============================================
   A completion and the data of its message   Once the record can be read, every write of
                                              the message can be read. The writes of one
                                              message reach host memory in any order.
   Completions of different QPs               Interleaved in any order. Records of one QP
                                              are in msn order.
   Writes of two messages to overlapping      The final contents of the overlap are
   buffers                                    undecided.
   A PC access and a core write to the same   The PC sees the whole 8-byte beat before or
   beat                                       after the core write. A PC write and a core
                                              write leave one of the two values. The order
                                              is free.
   A completion flush and a new record in     The new record goes in the same burst or the
   one cycle                                  next one. The order of records is kept.
   A replay after a clk_tx reset and a new    Replayed writes and requests go first, in their
   host write                                 original order. A request moved behind newer
                                              ones by a full request log keeps its new
                                              place.
   Trace ring and host buffers overlap        The final contents of the overlap are
                                              undecided.
   A PC write to a descriptor group or a      The request sees the write if it is released
   page-table entry and an emulator request   after the write reaches SDRAM (Specification,
   that reads it                              Host emulator). Otherwise the order is free.
   ========================================== ==============================================

.. table:: Registers and resets

   ========================================== ==============================================
   Requests                                   Outcome
   ========================================== ==============================================
   A register write and a hardware increment  The counter takes the written value plus one.
   of one counter in one cycle                A read in that cycle returns the value before
                                              the increment.
   A write of hole_timeout or wait_limit      The new value applies from the next scanner
   while timers run                           visit, to every timer and every parked packet.
   A write of a host emulator delay           The new value applies to requests that arrive
                                              after the write.
   A write of cq_base or cq_log2, or of a     Ignored while any QP, or that QP, is enabled.
   QP's start_psn, start_msn, ring_base,
   ring_log2 or pd
   A write of an ECC inject bit and a write   The flip applies to the first write of the
   of that memory in one cycle                memory after the cycle of the register write.
   A reset and a transfer in one cycle        The transfer is not accepted.
   A transfer in the first cycle after a      Accepted and handled as any other.
   reset ends
   A register access to the core while it is  Answered with status 0x02 and nothing is done.
   in reset
   A write of mdio_command while a frame      Ignored, as Registers, PHY management states.
   runs
   A reset of port i and a read of its link   The read returns 0 once the port is down. The
   or rx_frames                               order is free in the first core cycle after
                                              the write to ``reset``.
   Enabling a QP again less than              The completions of that QP are undecided.
   hole_timeout + wait_limit + 24 µs after    Other QPs are not affected.
   disabling it
   ========================================== ==============================================
