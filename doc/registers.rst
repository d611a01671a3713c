Registers
=========

The PC reaches every register through the USB bridge, which carries the
register bus. Registers are 32 bits wide at byte addresses that are multiples
of 4 in a 24-bit address space. The core occupies the lower megabyte and sees
the low 20 bits of the address. Reserved bits read as zero and ignore writes.
An address without a register answers with the no-register code.

.. table:: Address map

   ========== ======= ============================================= ========
   Base       Size    Block                                         Reset
   ========== ======= ============================================= ========
   0x000000   4 KiB   core global, ports, banks, placement, ECC,    core
                      protection domains
   0x004000   16 KiB  core per-QP table, 0x40 bytes per QP          core
   0x100000   4 KiB   system                                        sys
   0x101000   1 KiB   prototype port registers, 0x100 per port      sys
   0x102000   2 KiB   host emulator                                 sys
   0x103000   256 B   trace                                         sys
   0x104000   16 B    host memory window                            sys
   ========== ======= ============================================= ========

Registers in the core blocks take their reset values whenever the core is
reset. The other blocks are reset only at power-on and on loss of PLL lock,
except link and rx_frames of the prototype port block, which a reset of their
port clears as well.

Access types
------------

.. table:: Access types

   ====== ===================================================================
   Type   Behaviour
   ====== ===================================================================
   RW     read and write
   RO     read only, writes are ignored
   CNT    counter: hardware adds one per event and wraps at 2^32. A write loads
          the written value
   CMD    a write of 1 to a bit starts an action. A read shows its state
   ====== ===================================================================

When a register write and a hardware increment of the same counter fall in one
cycle, the counter takes the written value plus one, so the event is never
lost. A read in the cycle of an increment returns the value before it. Two
events of one counter in one cycle add two. Counters marked RO in the
prototype port block run in rx_clk, cannot be written, and are read through a
Gray-coded crossing, so a test takes differences of two readings.

Core global
-----------

.. table:: Core global registers (0x000000)

   ====== ============ ==== ============ =========================================
   Offset Name         Type Reset        Contents
   ====== ============ ==== ============ =========================================
   0x000  core_id      RO   0x52520100   identifier and version 1.0
   0x004  core_status  RO   0            bit 0 a QP is in error (qp_error
                                         bit 0), bit 1 an uncorrectable error
                                         was counted
   0x008  hole_timeout RW   200          bits 13:0, µs. A value below 10 is
                                         stored as 10
   0x00C  wait_limit   RW   60           bits 6:0, µs. 0 is stored as 1 and a
                                         value above 70 as 70
   0x010  udp_port     RW   4800         bits 15:0, UDP destination port of data
                                         frames and both ports of ack frames
   0x014  cq_base      RW   0            bits 26:6, completion ring address.
                                         A write clears cq_count
   0x018  cq_log2      RW   8            bits 4:0, c from 2 to 23. Other values
                                         are stored as the nearer limit
   0x01C  cq_count     RO   0            records written since cq_base was last
                                         written
   0x020  time_us      RO   0            microsecond counter of the timers
   0x024  free_cells   RO   576          cells on the free list
   0x028  event_drops  CNT  0            trace events dropped in the core
   0x02C  cq_consumer  RW   0            records the host has consumed since
                                         cq_base was last written; a write to
                                         cq_base clears it
   0x030  cq_waits     CNT  0            records that were next to be written
                                         and found the ring full, each counted
                                         once. The records queued behind such
                                         a record are not counted
   ====== ============ ==== ============ =========================================

A write to cq_base or cq_log2 while any QP is enabled is ignored. The next
record goes to ring index cq_count mod 2^c, and its phase bit is the inverse
of bit c of cq_count. The ring is full while cq_count - cq_consumer (mod 2^32)
is 2^c, and a completion then waits until the host writes cq_consumer.

Core ports
----------

Port p has its block at 0x000400 + p x 0x100. A MAC address is held with its
first byte in bits 15:8 of the _hi register and its last byte in bits 7:0 of
the _lo register. An IPv4 address has its first byte in bits 31:24.

.. table:: Core port registers

   ====== ===================== ==== ===== =======================================
   Offset Name                  Type Reset Contents
   ====== ===================== ==== ===== =======================================
   0x00   local_mac_hi          RW   0     bytes 0 and 1 of the port address
   0x04   local_mac_lo          RW   0     bytes 2 to 5
   0x08   local_ip              RW   0     source address of ack frames
   0x0C   peer_mac_hi           RW   0     destination of ack frames
   0x10   peer_mac_lo           RW   0
   0x14   peer_ip               RW   0     destination address of ack frames
   0x40   rx_packets            CNT  0     packets committed by the lane
   0x44   drop_fcs              CNT  0     FCS error, runt, oversize or cut frame
   0x48   drop_header           CNT  0     bad header
   0x4C   drop_qp_disabled      CNT  0     frame for a disabled QP
   0x50   drop_no_cell          CNT  0     no free cell
   0x54   rx_ack_frames         CNT  0     frames with opcode 2
   0x58   ack_entries           CNT  0     ack entries queued
   0x5C   ack_entries_merged    CNT  0     entries merged into a waiting entry
   0x60   ack_entries_dropped   CNT  0     entries dropped on a full queue
   0x64   ack_frames_sent       CNT  0     ack frames handed to the MAC
   ====== ===================== ==== ===== =======================================

Core banks, placement and ECC
-----------------------------

Tracker bank b has its counters at 0x000800 + b x 0x40.

.. table:: Tracker bank counters

   ====== =============== ==== ===== ============================================
   Offset Name            Type Reset Contents
   ====== =============== ==== ===== ============================================
   0x00   stale           CNT  0     stale packets
   0x04   out_of_window   CNT  0     out-of-window packets
   0x08   duplicate       CNT  0     duplicate packets
   0x0C   qp_error_drops  CNT  0     packets dropped because their QP is in error
   0x10   hole_timeouts   CNT  0     hole timeouts that moved a base
   0x14   tail_timeouts   CNT  0     idle-tail timeouts
   0x18   psns_lost       CNT  0     PSNs declared lost
   ====== =============== ==== ===== ============================================

.. table:: Placement and completion counters (0x000900)

   ====== =============== ==== ===== ============================================
   Offset Name            Type Reset Contents
   ====== =============== ==== ===== ============================================
   0x00   placed          CNT  0     packets placed
   0x04   length_errors   CNT  0     packets with outcome length error
   0x08   faults          CNT  0     packets with outcome fault
   0x0C   wait_losses     CNT  0     packets with outcome wait loss
   0x10   data_errors     CNT  0     packets with outcome data error
   0x14   completions     CNT  0     completion records written
   0x18   desc_requests   CNT  0     descriptor-group requests sent
   0x1C   xlat_requests   CNT  0     translation requests sent, bypass included
   0x20   xlat_bypass     CNT  0     bypass requests for a full set
   0x24   pool_reclaims   CNT  0     pool entries reclaimed
   0x28   replays         CNT  0     SDRAM-domain replays
   ====== =============== ==== ===== ============================================

Each memory protected by SECDED has three registers at 0x000A00 + m x 0x10.
The memories are numbered: 0 payload, 1 packet table, 2 to 5 tracker bitmaps of
banks 0 to 3, 6 to 9 tracker state of banks 0 to 3, 10 descriptors, 11
translation cache.

.. table:: ECC registers of memory m

   ====== ============= ==== ===== ==============================================
   Offset Name          Type Reset Contents
   ====== ============= ==== ===== ==============================================
   0x0    corrected     CNT  0     single-error corrections on read, one per
                                   read. An error stays in the word until the
                                   word is written again
   0x4    uncorrectable CNT  0     double errors detected on read
   0x8    inject        CMD  0     bit 0 flips one code bit of the next write to
                                   the memory, bit 1 flips two. A bit reads 1
                                   until that write has happened
   ====== ============= ==== ===== ==============================================

Protection domain d has ``pd_base`` at 0x000C00 + d x 4 (RW, reset 0), bits
26:14, the address of its page directory.

Per-QP table
------------

QP q has its block at 0x004000 + q x 0x40.

.. table:: Per-QP registers

   ====== ========== ==== ===== ==================================================
   Offset Name       Type Reset Contents
   ====== ========== ==== ===== ==================================================
   0x00   enable     RW   0     bit 0. A change from 0 to 1 starts the QP afresh
   0x04   start_psn  RW   0     bits 23:0
   0x08   start_msn  RW   0     bits 15:0
   0x0C   ring_base  RW   0     bits 26:6, descriptor ring address
   0x10   ring_log2  RW   3     bits 3:0, k from 3 to 15. Other values are stored
                                as the nearer limit
   0x14   pd         RW   0     bits 3:0, protection domain
   0x18   producer   RW   0     bits 15:0, doorbell
   0x1C   base       RO   0     bits 23:0, B of the tracker
   0x20   next_msn   RO   0     bits 15:0, msn of the next completion due
   0x24   qp_error   RO   0     bit 0 uncorrectable tracker state or bitmap, bit 1
                                uncorrectable descriptor. Cleared when enable goes
                                from 0 to 1
   ====== ========== ==== ===== ==================================================

Writes to start_psn, start_msn, ring_base, ring_log2 and pd while enable is 1
are ignored. A change of enable from 0 to 1 sets base to start_psn and next_msn
to start_msn, frees every descriptor of the QP on chip, and starts its
descriptor fetch at start_msn. The producer register can be written at any
time.

A QP whose qp_error bit 0 is set drops its packets as QP in error until enable
goes from 0 to 1 again, and the error that set the bit also sets core_status
bit 0. qp_error bit 1 sets neither. The QP keeps running and the descriptor is
used as it was read, va and capacity included, so the writes of its message
can land in any page that the QP's protection domain maps, over other buffers
too, and the record of the message is undefined.

System
------

.. table:: System registers (0x100000)

   ====== ============ ==== ========== =============================================
   Offset Name         Type Reset      Contents
   ====== ============ ==== ========== =============================================
   0x000  sys_id       RO   0x52525001 identifier of the prototype image
   0x004  reset        CMD  0          bits 3:0 port 0 to 3, bit 4 clk_tx, bit 5
                                       core, bit 6 clk_usb. A read shows the
                                       domains now in reset
   0x008  reset_hold   RW   50         bits 15:0, core cycles a register reset is
                                       held. A value below 8 is stored as 8
   0x00C  status       RO   0          bit 0 SDRAM initialized, bits 4:1 link up
                                       (link bit 0) of ports 0 to 3, bit 5 core in
                                       reset
   0x010  mdio_command CMD  0          bits 31:30 operation (1 write, 2 read),
                                       29:25 PHY, 24:20 register, 15:0 write
                                       data. A write starts a clause-22 frame.
                                       Reads the last command started, with
                                       bits 19:16 zero
   0x014  mdio_status  RO   0          bit 16 busy, bits 15:0 data of the last
                                       read
   ====== ============ ==== ========== =============================================

The eight LEDs show link up (link bit 0) on ports 0 to 3, PLL lock, SDRAM
initialized, trace triggered and core_status not zero.

PHY management
~~~~~~~~~~~~~~

A write of mdio_command with operation 1 or 2 while busy is 0 sets busy and
starts one clause-22 frame on eth_mdc and eth_mdio. MDC runs at 2.27 MHz
(clk_core / 22) during the frame and is low between frames. The frame carries
32 preamble ones, the start bits 01, the operation (01 write, 10 read), the
PHY and register addresses, the turnaround and 16 data bits, each field with
its most significant bit first. A write sends 10 as the turnaround. A read
releases MDIO for both turnaround bits and the data. One more MDC period with
MDIO released follows the last data bit, and busy returns to 0 after 65 MDC
periods, 1,430 core cycles (28.6 µs) after the write.

A write of mdio_command while busy is 1 is ignored. It is not queued or
counted, and the running frame and the value read back are unchanged, so
software must wait for busy to return to 0 before it writes the next command.
A write with operation 0 or 3 is ignored in the same way.

During a read frame, bits 15:0 of mdio_status take each data bit as it
arrives, so they hold the new data only once busy is 0. A write frame leaves
them unchanged. A PHY that does not answer leaves MDIO at the level of the
board's pull-up, and the read gives 0xFFFF. The pin timing is given in
Interface, PHY management.

Prototype ports
---------------

Port p has its block at 0x101000 + p x 0x100.

.. table:: Prototype port registers

   ====== ================ ==== ===== ===============================================
   Offset Name             Type Reset Contents
   ====== ================ ==== ===== ===============================================
   0x00   link             RO   0     from in-band status: bit 0 link up, bits 2:1
                                      speed (2 for 1,000 Mb/s), bit 3 full duplex
   0x04   rx_frames        RO   0     frames seen by the MAC, good or bad, wraps
                                      at 2^32
   0x08   drop_overflow    RO   0     frames dropped whole because the receive
                                      bridge was full
   0x0C   drop_core_reset  CNT  0     frames dropped whole while the core was in
                                      reset
   ====== ================ ==== ===== ===============================================

The PHY sends its in-band status on RXD[3:0] between frames. link holds the
nibble of the rising edge of RXC in the last rx_clk cycle with RX_DV and RX_ER
low, so it keeps its value while a frame is received and ignores carrier
extension. A change reaches link, status and the LEDs within five core
cycles.

rx_frames counts every frame that the MAC passes to the receive bridge, which
is every frame with a start-of-frame delimiter and at least five bytes after
it. Frames with a bad FCS, a wrong length or RX_ER count, and so do frames that
the bridge then drops. The count steps when the last word of the frame leaves
the MAC and can be read three core cycles later.

A reset of the port clears link and rx_frames. Both read 0 from the second
core cycle after the write to ``reset`` until the port is seen out of reset,
after which rx_frames counts from 0 and link shows the status of the next idle
cycle. drop_overflow and drop_core_reset are kept, because they count in
clk_core.

Host emulator
-------------

.. table:: Host emulator registers (0x102000)

   ============= ============ ==== ===== ==========================================
   Offset        Name         Type Reset Contents
   ============= ============ ==== ===== ==========================================
   0x000         desc_delay   RW   0     bits 19:0, core cycles
   0x004         xlat_delay   RW   0     bits 19:0, core cycles
   0x008         outstanding  RO   0     bits 8:0, requests held
   0x00C         desc_served  CNT  0     descriptor requests answered
   0x010         xlat_served  CNT  0     translation requests answered
   0x400 + q x 4 extra[q]     RW   0     bits 15:0 desc_extra, bits 31:16
                                         xlat_extra, core cycles, for QP q
   ============= ============ ==== ===== ==========================================

A change of a delay applies to requests that arrive after the write. The extra
delay table is cleared in the 256 core cycles after power-on, and an access in
that time waits until clearing ends.

Trace
-----

.. table:: Trace registers (0x103000)

   ============= ============== ==== ========== ======================================
   Offset        Name           Type Reset      Contents
   ============= ============== ==== ========== ======================================
   0x00          trace_control  CMD  0          bit 0 arm, bit 1 force trigger, bit 2
                                                stop. Reads bit 0 armed, bit 1
                                                triggered, bit 2 stopped
   0x04          trigger        RW   0          bits 7:0 event code, bits 15:8 QP,
                                                bit 16 match the QP as well
   0x08          pretrigger     RW   256        bits 8:0, records kept before the
                                                trigger
   0x0C          post_count     RW   0          records streamed after the trigger,
                                                0 for no limit
   0x10          trace_base     RW   0          bits 26:6, ring address in host
                                                memory
   0x14          trace_log2     RW   20         bits 4:0, ring of 2^t bytes, t from 12
                                                to 26
   0x18          window_count   RO   0          bits 9:0, records held in the window
   0x20          trace_written  CNT  0          records written to host memory since
                                                the trace was armed
   0x24          trace_dropped  CNT  0          records dropped since the trace was
                                                armed
   0x40 + w x 4  event_mask[w]  RW   0xFFFFFFFF bit n enables event code 32 w + n,
                                                w from 0 to 7
   ============= ============== ==== ========== ======================================

The capture rules are given in Trace, Capture.

Host memory window
------------------

.. table:: Host memory window (0x104000)

   ====== ========== ==== ===== ===============================================
   Offset Name       Type Reset Contents
   ====== ========== ==== ===== ===============================================
   0x0    hm_address RW   0     bits 26:3, address of an 8-byte beat
   0x4    hm_data_lo RW   0     bytes 0 to 3 of the beat
   0x8    hm_data_hi RW   0     bytes 4 to 7 of the beat
   ====== ========== ==== ===== ===============================================

A read of hm_data_lo reads the whole beat at hm_address and keeps bytes 4 to 7.
A read of hm_data_hi returns the kept bytes and then adds 8 to hm_address. A
write of hm_data_lo stages bytes 0 to 3, and a write of hm_data_hi writes the
staged bytes and bytes 4 to 7 as one beat and then adds 8 to hm_address. Byte 0
of a beat is the byte at the lowest address and sits in bits 7:0.

USB bridge
----------

The bridge connects to an FT232H-style synchronous FIFO at 60 MHz and carries a
byte stream each way. The PC sends commands and the bridge answers each with a
response. Commands are carried out one at a time in the order received.
Multi-byte fields are sent most significant byte first, except data read from
host memory or the trace window, which is sent in address order.

.. table:: Commands

   ==== ======================== =============================== ====================
   Code Command                  Bytes after the code            Response
   ==== ======================== =============================== ====================
   0x00 no operation             none                            none
   0x01 write                    address (4), data (4)           status
   0x02 read                     address (4)                     status, data (4)
   0x03 burst read host memory   address (4), count (2)          status, 8 x count
                                                                 bytes
   0x04 burst read trace window  index (2), count (2)            status, 18 x count
                                                                 bytes
   ==== ======================== =============================== ====================

A burst read of host memory reads count beats (0 meaning 65,536) from an
8-byte-aligned address. A burst read of the trace window reads count records
(1 to 512) starting at window index, each as 18 bytes with byte 0 holding
record bits 7:0. Data bytes follow only a status of 0x00.

.. table:: Status codes

   ==== =================================================================
   Code Meaning
   ==== =================================================================
   0x00 done
   0x01 no register at the address
   0x02 the address is in the core and the core is in reset. Nothing was
        done
   0x03 no answer within 65,536 core cycles
   0x04 unknown command code. The next byte is read as a new command
   0x05 bad address or count: a host-memory address not 8-byte aligned,
        a burst past 128 MiB, a trace count of 0, or a trace index plus
        count above 512
   ==== =================================================================

The core answers a register access within 16 core cycles. Accesses to the
prototype blocks can take longer, since the host memory window waits for the
SDRAM, which after a clk_tx reset is initialized again before it answers. An
access that is still unanswered after 65,536 core cycles (1.31 ms) gets status
0x03.
