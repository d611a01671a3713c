Clocks and resets
=================

The image has six clocks. One PLL on the 25 MHz oscillator makes the transmit
and SDRAM clock, the core clock and the forwarded SDRAM clock. Each PHY and the
USB bridge supply their own clock. Every pair of clocks is treated as
asynchronous, including the PLL outputs, because nextpnr does not honour false
paths and the crossings must be safe whatever the phase.

Clocks
------

.. table:: Clocks

   ============= =========================== ============ ========== ============================
   Clock         Source                      Frequency    Period     Logic
   ============= =========================== ============ ========== ============================
   osc           oscillator on the PLL input 25 MHz       40 ns      PLL reference only
                 pin A6 (bank 0)
   rx_clk[0..3]  PHY RXC on PCLKT6_0,        125 MHz      8 ns       input cells, MAC receive,
                 PCLKT6_1, PCLKT3_0,         ±100 ppm                receive bridge write side,
                 PCLKT3_1                                            in-band status, frame count
   clk_tx        PLL CLKOP                   125 MHz      8 ns       MAC transmit, transmit bridge
                                                                     read side, SDRAM controller
   clk_sdram     PLL CLKOS2, shifted 4.0 ns  125 MHz      8 ns       SDRAM clock pins only
   clk_core      PLL CLKOS                   50 MHz       20 ns      core, host emulator, register
                                                                     bus, trace, reset control,
                                                                     MDIO master and its pins
   clk_usb       bridge CLKOUT on PCLKT2_0   60 MHz       16.67 ns   USB FIFO interface, command
                                                                     framing
   ============= =========================== ============ ========== ============================

.. table:: EHXPLLL settings

   ============ ===== ===========================================================
   Setting      Value Result
   ============ ===== ===========================================================
   CLKI_DIV     1     25 MHz at the phase detector
   CLKFB_DIV    5     feedback from CLKOP, so CLKOP is 5 x 25 = 125 MHz
   CLKOP_DIV    4     VCO at 4 x 125 = 500 MHz
   CLKOS_DIV    10    clk_core at 50 MHz
   CLKOS2_DIV   4     clk_sdram at 125 MHz
   CLKOS2 phase 180°  two VCO cycles, 4.0 ns after CLKOP
   ============ ===== ===========================================================

The VCO at 500 MHz lies inside the ECP5 range (400 to 800 MHz, assumed). The
phase of CLKOS2 moves in steps of one eighth of a VCO cycle (0.25 ns), and its
window for the SDRAM is derived in Timing budget, SDRAM. The clock pins of the
SDRAM are driven by ODDRX1F cells from clk_sdram, so that the clock leaves the
device through the same kind of cell as the command and data outputs.

The housekeeping phase (clk_core / 2) of the hole-timer and wait-limit
scanners is a clock enable in the FPGA build and a divided clock in the ASIC
build. It is not a separate clock, and its paths to clk_core are ordinary
synchronous paths.

Crossings
---------

Every signal that leaves one clock for another passes through one of the
crossings below. Nothing else crosses. The table is generated from the crossing
table that the checks read (constraints/crossings.json), which also names the
synchronizer and source registers of every path.

.. include:: crossings.inc

The bound is the largest delay, clock-to-Q plus routing, from the source
register of each bit to the first synchronizer flop. Every bit of a Gray-coded
pointer or count, and every bundled bit of a handshake, must arrive within the
shorter of the source and destination periods. Between clk_core and clk_tx or
rx_clk this is 8 ns, and between clk_usb and clk_core 16.67 ns.

The source period is what keeps a pointer intact. A Gray pointer changes one
bit per source cycle. When every bit arrives within one source period, a sample
mixes bits of at most two successive values, which differ in one bit, so the
sample is one of the two. A pointer from clk_tx to clk_core with one bit routed
in 19 ns fails (Design review, row S6). That bit can still show value n while
the others already show n + 2, and the sample is then neither value. A limit of
one destination period (20 ns) would have allowed it. The bound is applied to
both directions of each crossing, so that one limit per pair of clocks covers
the write pointer, the read pointer and the bundled data.

The words of a crossing FIFO are held in distributed RAM and read in the
destination clock. They need no bound of their own, because a word is read
only after the write pointer that covers it has passed two flops of the
reading clock, and the word has not changed since the edge that moved that
pointer.

The reset pin, loss of lock and a register reset of clk_core or a port are
asserted asynchronously and have no bound. Their release leaves the
synchronizer in its own clock, where it is timed as an ordinary path. A
register reset of clk_tx or clk_usb is a request that passes two flops of its
own clock and is bounded like a level. The in-reset status returns through two
flops as a level.

Three checks hold the design to the table. On the synthesized netlist, every
path from a register of one clock to a register of another must match a path
of the table, every synchronizer bit that the table lists must be found, and
each of them must be driven by exactly one register of its source clock. On the
RTL as elaborated, before synthesis can recode a state machine, every bit that
a two-flop synchronizer samples must come from a register or from the inverse
of one. On the routed design, nextpnr reports these paths as unconstrained
crossings, and their routed delays are compared with the bounds above. A
crossing bit that matches no path of the table, or a synchronizer bit of the
table that cannot be found in the routed design, counts as a failure. nextpnr
does not time a write into distributed RAM through to its read port, so the
words of the FIFOs are bounded only where its report shows them.

.. table:: Crossing FIFO depths

   ====================== ============ ===============================================
   FIFO                   Depth        Reason
   ====================== ============ ===============================================
   receive bridge         8 words      the clk_core side takes a word in every cycle
                                       that it is not closing a frame, faster than
                                       the MAC writes one every four rx_clk cycles
   receive frame buffer   512 words    a frame of 1,518 bytes (379 words) in clk_core,
                                       because the lane starts a frame only when it
                                       is complete, and 133 words for a lane that
                                       the core holds (Rates and budgets, Receive
                                       frame buffer)
   transmit bridge        8 words      the clk_tx side takes a word every other
                                       cycle, faster than clk_core writes them
   transmit frame buffer  512 words    a 126-byte ack frame is handed to the MAC
                                       whole, with room for the next while one is
                                       sent
   SDRAM requests         16 entries   in each of the FIFOs of host-write beats,
                                       burst headers and emulator requests, and the
                                       clk_core side waits when one is full
   SDRAM read data        16 beats     the emulator issues a read only when the FIFO
                                       has room for all of its beats, and keeps one
                                       place for the second read of a walk
   trace stream           16 words     the trace side stops taking records while
                                       fewer than five places are free
   burst read             16 entries   of up to 8 bytes each, and the register master
                                       waits when the FIFO is full
   ====================== ============ ===============================================

Reset domains
-------------

The reset pin and a loss of PLL lock assert every reset asynchronously. A write
to the ``reset`` register asserts rst_core_n and rst_rx_n[i] at once as well.
Only clk_core logic reads the registers that the core reset clears, and a port
reset clears the clk_core end of its receive crossing together with the
rx_clk end, so neither changes a register between the edges of a reader that
keeps running, and a port whose rx_clk has stopped still enters reset. The
register resets of clk_tx and clk_usb are asserted at an edge of their own
clock, two or three cycles after the request, because these domains drive pins
and crossing registers whose readers keep running. Every reset is released
through a two-flop synchronizer in its own clock. One reset controller in clk_core
drives all of them, so the clk_core side of every crossing learns of a reset
from the controller in its own clock and never through a synchronizer.

.. table:: Resets

   ============= ========= ================================================ =====================
   Reset         Clock     Logic                                            Asserted by
   ============= ========= ================================================ =====================
   rst_sys_n     clk_core  reset controller, register-bus master, system,   reset pin, PLL lock
                           port and trace registers, MDIO master, host
                           emulator tables and PC path, clk_core sides of
                           all crossings
   rst_core_n    clk_core  ASIC core, host emulator request queues and      rst_sys_n, register
                           delay line
   rst_rx_n[i]   rx_clk[i] MAC receive, write side of the receive bridge    rst_sys_n, register
                           and both ends of its crossing FIFO, in-band
                           status and frame count of the port
   rst_tx_n      clk_tx    MAC transmit, transmit bridge read sides, SDRAM  rst_sys_n, register
                           controller, clk_tx sides of crossings 2 to 10
   rst_usb_n     clk_usb   bridge framing, byte FIFOs                       rst_sys_n, register
   ============= ========= ================================================ =====================

A write to the ``reset`` register starts a reset of each domain whose bit is
set. The reset is held for ``reset_hold`` core cycles and then released. While
a domain is in reset its bit reads as 1. The frame buffers of the receive
bridges, their pointers and the receive counts are in clk_core, and only
rst_sys_n resets them. The crossing FIFO in front of each frame buffer is
cleared at both ends by a port reset or by rst_sys_n, so that neither end sees
a pointer from before the clear.

Power-on
~~~~~~~~

All resets are held while the reset pin is low or the PLL is not locked.
rst_sys_n and rst_core_n are released two clk_core cycles after lock, rst_tx_n
two clk_tx cycles after lock, and each rst_rx_n[i] as soon as its rx_clk runs.
The SDRAM controller then waits 200 µs (assumed power-up time), precharges all
banks, gives eight refresh commands and loads the mode register (CAS latency 3,
burst length 2) before it accepts a request. A loss of lock asserts every reset
again, and the whole sequence repeats.

A board reset is handled as a power-on. The SDRAM gets no refresh while the
reset pin is low and is initialized again after it, so host memory is
undefined after a board reset, as after power-on.

Order of events in a reset of one domain
----------------------------------------

What each reset does at the ports is given in the Reset section of the
specification. The controller produces it in the order below.

Port i (rst_rx_n[i])
   rst_rx_n[i] is asserted in the cycle after the register write. It resets the
   MAC and the write side of the receive bridge, and it clears the bridge's
   crossing FIFO at both ends, so the words in it are lost. The frame buffer
   behind the FIFO, its pointers, the flag that marks a frame as open and the
   receive counts are in clk_core, and only rst_sys_n resets them. Complete
   frames in the buffer therefore still reach the core. Two clk_core cycles
   later the port-running flag (crossing 14) shows the reset, and if a frame is
   open, the clk_core side closes it with one word marked bad, which the core
   counts as an FCS error. A start word that arrives inside an open frame closes
   it in the same way. The MAC then
   ignores the receive pins until RX_CTL has been low for one cycle, so a frame
   whose preamble began during the reset is not received. If rx_clk has
   stopped, the port stays in reset, which the ``reset`` register shows.

   The in-band status and the frame count of the port are cleared in rx_clk
   together with the MAC. In clk_core the port counts as down from the cycle
   after the write until the in-reset status (crossing 14) shows it running
   again. Meanwhile link and its LED and status bit are held at 0 and rx_frames
   reads 0, so a Gray count sampled while the reset clears it is never shown.
   After release rx_frames counts from 0, and link takes the in-band status of
   the first idle cycle.

clk_tx (rst_tx_n)
   In the cycle after the register write the clk_core side stops. The host-write
   path deasserts ready, the host emulator drops every request it holds, the
   transmit bridges stop taking ack frames and the trace stream stops, and the
   counts and levels that come back over crossings 6, 9 and 10 are ignored.
   rst_tx_n is asserted at a clk_tx edge two or three cycles later, so the
   SDRAM and RGMII pins change only at a clk_tx edge, and a command already in
   the pad registers leaves whole. Once the controller sees clk_tx in reset,
   two clk_core cycles later, the clk_core sides of crossings 2 to 9 return to
   their reset values while the clk_tx sides are held, so both ends of every
   crossing FIFO are reset together. They are released two clk_core cycles
   after rst_tx_n, and the clk_core side stops until then. Ack frames in the
   transmit bridges and trace records in the stream
   FIFO are lost, and the lost records are counted as trace drops. A frame on
   the wire is cut. After release the controller waits 16 cycles, precharges
   all banks, gives eight refresh commands and loads the mode register. No
   refresh is given during the reset, so a clk_tx reset must not be held longer
   than 60 µs (3,000 core cycles), which the eight refreshes make up for. The
   SDRAM-initialized level then reaches clk_core through crossing 10, and the
   core gets one ``sdram_replay`` pulse. The core sends again, in their
   original order, every host-write burst that was not acknowledged and every
   descriptor and translation request without a complete response, and the
   emulator starts its delays for them afresh. A request that was still open
   when the 512-entry request log filled was moved behind the newer requests,
   and it is sent again in that place. A burst that was written but
   not acknowledged is written twice with the same data. A PC access to host
   memory in progress is sent again after initialization (Design review,
   row R5).

Core (rst_core_n)
   rst_core_n is asserted in the cycle after the register write. The receive
   bridges drop the rest of a frame that the lane was taking and every frame
   that reaches their read side while the core is in reset, and count each in
   ``drop_core_reset`` of its port. After release they start at the next
   frame. The transmit
   bridges discard a partly written ack frame. The host-write path discards a
   partly written burst. Whole bursts already taken are written, and the
   prototype counts them so that their acknowledgments are not passed to the
   core after the reset ends. Descriptor and translation responses in flight
   are discarded. Register accesses to the core return the core-in-reset code.

clk_usb (rst_usb_n)
   The write that resets clk_usb gets no response, because the register master
   stops answering in the cycle after it takes the write, and rst_usb_n is
   asserted at a clk_usb edge two or three cycles later. Once the controller
   sees clk_usb in reset, the clk_core side of crossing 11 returns its toggles
   to their reset values, and the burst-read FIFO of crossing 12 is cleared at
   both ends. The PC must wait at least 10 µs and purge its FIFO buffers before
   it sends the next command.

No port accepts a transfer in a cycle in which the logic behind it is in
reset, including the cycle in which the reset is asserted. A transfer presented
in the first cycle after a reset ends is accepted and handled as any other.

.. table:: Checks of each reset test

   ============ ===================================================================
   Reset        What the test checks
   ============ ===================================================================
   port i       in mid-traffic: one FCS error at most on port i, no drop on other
                ports, host memory and completions as the model predicts. A frame
                whose preamble starts in the first rx_clk cycle after release is
                received. link and rx_frames of port i read 0 during the reset,
                and rx_frames counts from 0 after it
   clk_tx       in mid-traffic with writes, completions and page-table reads in
                flight: host memory and completions as predicted, no cell or fill
                entry left over. A request in the first clk_core cycle after
                ``sdram_replay`` is accepted
   core         in mid-traffic: whole frames dropped and counted per port, no
                partial write after release, register access in reset answered
                with the core-in-reset code. A frame and a register access in the
                first cycle after release are accepted
   clk_usb      a command cut by the reset leaves no register written twice. A
                command in the first clk_usb cycle after release is answered
   ============ ===================================================================
