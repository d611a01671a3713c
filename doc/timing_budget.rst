Timing budget
=============

Each external interface is budgeted below at the pins of the FPGA and of the
device at the other end. FPGA cell delays are those of the speed-8 timing
database of Project Trellis, which nextpnr uses. Figures of the other devices
are typical of their class and are marked assumed until parts are chosen, as
are board delays. The clock network delay inside the FPGA is not in that
database (nextpnr gives it as zero) and is assumed too, except where the ECP5
data sheet characterizes a whole input interface at the pins. Every margin
must stay positive when an assumed figure is replaced by the real one. The I/O
check (tools/check_io.py) reads the figures and margins in the tables below,
works the margins out again for the cells that the synthesized netlist
contains, and fails when a margin is negative or differs from its table.

.. table:: FPGA cell figures (speed 8)

   ====================================== ================ ============================
   Figure                                 ns               Cell
   ====================================== ================ ============================
   IREG setup, hold                       0.317, 0.258     IOLOGIC, input register
   OREG clock to output                   1.018            IOLOGIC, output register
   TSREG clock to output                  0.763            IOLOGIC, tristate register
   ODDRX1F clock to output                0.739 to 0.743   IOLOGIC, DDR output
   LVCMOS25 pad to core, core to pad      0.826 to 0.876,  PIO
                                          1.736 to 1.766
   LVCMOS25 tristate to pad               1.747 to 1.940   PIO, output enable
   LVCMOS33 pad to core, core to pad      0.921 to 0.970,  PIO
                                          1.819 to 2.193
   LVCMOS33 tristate to pad               2.113 to 2.542   PIO, output enable
   Primary clock network insertion N      1.0 to 2.5       assumed
   ====================================== ================ ============================

RGMII receive
-------------

The PHY adds the clock delay (RGMII version 2.0 with internal delay), so RXC
arrives centered in the data. The receive inputs are built as the generic DDR
interface GDDRX1_RX.SCLK.Centered of the ECP5 and ECP5-5G High-Speed I/O
Interface technical note. RXC enters on a PCLK pin and reaches the IDDRX1F
cells through the primary clock network, and each data and control input
passes a DELAYG in SCLK_CENTERED mode in its own I/O cell. The ECP5 and
ECP5-5G Family Data Sheet (External Switching Characteristics) gives the setup
and hold that this interface needs at the pins, up to 250 Mb/s a pin, which is
the RGMII rate. These figures include the clock network and the delay cell, so
the budget needs neither the clock insertion nor the tap delay. nextpnr writes
the SCLK_CENTERED mode as 39 taps, the value of the mode in the vendor's
simulation model of DELAYG.

The data sheet characterizes generic DDR inputs with LVDS buffers. Here the
clock and the data both pass LVCMOS25 buffers, so the difference between the
two kinds of buffer largely cancels, and what is left is taken as the spread of
the LVCMOS25 pad-to-core delays in the timing database.

.. table:: RGMII receive at 125 MHz DDR

   ============================================== ========= ===================
   Figure                                         ns        Source
   ============================================== ========= ===================
   Data valid before RXC at the FPGA pins         1.0       RGMII v2.0 TsetupR
   Data valid after RXC at the FPGA pins          1.0       RGMII v2.0 TholdR
   Board skew between RXC and data                ±0.10     assumed
   GDDRX1_RX.SCLK.Centered setup at the pins      0.52      data sheet
   GDDRX1_RX.SCLK.Centered hold at the pins       0.52      data sheet
   LVCMOS25 buffers against the characterization  0.05      database spread
   Setup margin                                   0.330
   Hold margin                                    0.330
   ============================================== ========= ===================

Each margin is 1.0 - 0.52 - 0.10 - 0.05. Both edges of RXC capture data, and
each half period of 4 ns holds one 2 ns window, so the duty cycle of 45% to
55% allowed for RXC is already inside the 1.0 ns figures. The margins hold
only for the interface as built. A delay in another mode or with a tap value
of its own, a capture register outside the I/O cell or RXC off its PCLK pin
leaves the data sheet's figures, and the I/O check then fails.

RGMII transmit
--------------

TXC and the data leave through ODDRX1F cells clocked by clk_tx, TXC with its
two inputs tied to 1 and 0, so the clock and the data take the same kind of
path. The PHY's internal delay on TXC (assumed) centers the clock, which
leaves the FPGA to hold its skew within the ±0.5 ns of TskewT.

.. table:: RGMII transmit at 125 MHz DDR

   ============================================== ========= ===================
   Figure                                         ns        Source
   ============================================== ========= ===================
   Allowed skew of data to TXC at the FPGA pins   ±0.50     RGMII TskewT
   Spread of ODDRX1F clock to output              0.004     database
   Spread of the LVCMOS25 output buffers          0.030     database
   Clock skew between I/O cells of one bank       0.15      assumed
   Board skew between TXC and data                0.10      assumed
   Total skew                                     0.284
   Margin                                         0.216
   ============================================== ========= ===================

SDRAM
-----

Commands, addresses and write data leave output registers clocked by clk_tx.
The SDRAM clock leaves an ODDRX1F cell clocked by clk_sdram, the CLKOS2 output
of the PLL, which runs φ after clk_tx. Read data is captured in input
registers on the clk_tx edge two cycles after the SDRAM clock edge that
launches it, CAS latency + 2 cycles after the read command leaves its output
register. Times below are referred to the clk_tx edge at the I/O cells.

.. table:: SDRAM figures

   ============================================== ========= ===================
   Figure                                         ns        Source
   ============================================== ========= ===================
   tIS, input setup to the SDRAM clock            1.5       -7 part, assumed
   tIH, input hold                                0.8       -7 part, assumed
   tAC, clock to data out at CAS latency 3        5.4       -7 part, assumed
   tOH, data out hold                             2.5       -7 part, assumed
   Skew between clk_tx and clk_sdram trees        ±0.2      assumed
   Command and address flight, two loads          0.3 to    assumed
                                                  0.5
   Clock and data flight, one load                0.2 to    assumed
                                                  0.3
   ============================================== ========= ===================

A command reaches the SDRAM between 3.137 and 3.711 ns after its clk_tx edge
(1.018 + 1.819 + 0.3 to 1.018 + 2.193 + 0.5), and holds until 3.137 ns after
the next edge. Write data takes 3.037 to 3.511 ns, but the first beat of a
write also waits for the output enable of its tristate register, which arrives
up to 3.605 ns after the edge (0.763 + 2.542 + 0.3). The SDRAM clock reaches the device between φ + 2.558 and
φ + 3.436 ns. Read data reaches the input registers between φ + 10.106 ns
(latest clock, tAC, flight and input buffer) and φ + 14.179 ns (earliest clock
of the next cycle, tOH, flight and input buffer).

.. table:: Window for φ

   ==================== ================================= ===========
   Path                 Condition                         φ
   ==================== ================================= ===========
   command setup        φ + 2.558 - 3.711 >= 1.5          >= 2.653
   command hold         8 + 3.137 - (φ + 3.436) >= 0.8    <= 6.901
   write data setup     φ + 2.558 - 3.605 >= 1.5          >= 2.547
   write data hold      8 + 3.037 - (φ + 3.436) >= 0.8    <= 6.801
   read setup           16 - 0.317 >= φ + 10.106          <= 5.577
   read hold            16 + 0.258 <= φ + 14.179          >= 2.079
   ==================== ================================= ===========

φ must lie between 2.653 and 5.577 ns. The PLL sets it to 4.0 ns (180°).

.. table:: SDRAM margins at φ = 4.0 ns

   ============== ======== ========
   Path           Setup    Hold
   ============== ======== ========
   command        1.347    2.901
   write data     1.453    2.801
   read data      1.577    1.921
   ============== ======== ========

The PLL moves φ in steps of 0.25 ns, so a board can be trimmed inside the
window without other changes. The controller leaves one idle cycle on the data
bus between a write and a read in either order, so that the FPGA and the SDRAM
never drive sdram_dq together.

USB bridge
----------

CLKOUT of the bridge enters on PCLKT2_0 and clocks all bridge I/O through the
primary clock network. Every bridge pin has its register in its I/O cell.
Inputs are captured on the falling edge of clk_usb by input registers with
their clock inverted, and outputs leave output registers on the rising edge,
the data bus with one tristate register per pin. The logic that reads RD#, OE#
and WR# uses copies of these registers in the fabric.

.. table:: USB bridge figures

   ============================================== ========= ===================
   Figure                                         ns        Source
   ============================================== ========= ===================
   CLKOUT period                                  16.667    60 MHz
   CLKOUT high or low time, minimum               7.5       bridge, assumed
   CLKOUT to RXF#, TXE# and data valid            1.0 to    bridge, assumed
                                                  7.15
   RD#, WR#, OE# and data setup to CLKOUT         8.0       bridge, assumed
   RD#, WR#, OE# and data hold after CLKOUT       0         bridge, assumed
   Board flight each way                          0.2       assumed
   ============================================== ========= ===================

The rising edge of clk_usb reaches the I/O registers between 2.121 and
3.670 ns after CLKOUT rises at the bridge (flight, input buffer and N). Data
from the bridge reaches the input registers between 2.121 and 8.320 ns. A
capture on the rising edge would fail hold by up to 1.807 ns, because new data
can arrive before the late clock. The falling edge comes at least 7.5 ns after
the rising edge, which gives a setup margin of 2.121 + 7.5 - 0.317 - 8.320
and a hold margin of 16.667 + 2.121 - (3.670 + 16.667 - 7.5) - 0.258.

A strobe reaches the bridge between 5.158 and 7.081 ns after CLKOUT rises
there (clock path, 1.018, output buffer, flight), and the data bus, whose
driver is turned on by its tristate register, by 7.175 ns (3.670 + 0.763 +
2.542 + 0.2). The bridge needs both by 16.667 - 8.0 = 8.667 ns, and the
earliest change comes 5.158 ns after the edge, against a hold of 0. The data
setup margin stays positive for any N up to 3.992 ns.

.. table:: USB bridge margins

   ============== ======== ========
   Path           Setup    Hold
   ============== ======== ========
   inputs         0.984    5.693
   strobes        1.586    5.158
   data bus       1.492    5.158
   ============== ======== ========

MDIO
----

MDC, MDIO and the output enable of MDIO leave I/O-cell registers clocked by
clk_core, and MDIO is taken by an I/O-cell register of clk_core, so the paths
below run between I/O cells of one bank and one clock. Times are referred to
the clk_core edge at the I/O cells. The image changes MDIO at the edge that
lowers MDC, 11 core cycles before the edge that raises it, and samples MDIO at
the edge that raises MDC.

.. table:: MDIO figures

   ============================================== ========= ===================
   Figure                                         ns        Source
   ============================================== ========= ===================
   MDC high or low time                           219.978   clk_core / 22, 100 ppm fast
   MDIO setup to MDC at the PHY                   10        IEEE 802.3 22.3.4
   MDIO hold after MDC at the PHY                 10        IEEE 802.3 22.3.4
   MDC to MDIO valid at the PHY                   0 to 300  IEEE 802.3 22.3.4
   Clock skew between I/O cells of one bank       0.15      assumed
   Board flight each way                          0 to 1.0  assumed
   ============================================== ========= ===================

An edge of MDC reaches the PHY between 2.754 ns (1.018 + 1.736, no flight) and
3.934 ns (0.15 + 1.018 + 1.766 + 1.0) after its clk_core edge. MDIO from the
image arrives by 3.934 ns after its edge, because the output register path
(2.784 ns) is slower than the tristate path (0.763 + 1.940), and changes no
earlier than 2.510 ns after it, when the tristate register releases the pin.
With the high and low time h taken at an oscillator 100 ppm fast, the setup
margin of a write is h + 2.754 - 3.934 - 10, and its hold margin
2h + 2.510 - (h + 3.934) - 10. In a read the PHY launches a bit after the
rising edge that precedes it, and the data reaches the input register by
3.934 + 300 + 1.0 + 0.876 ns after the clk_core edge of that rising edge,
2h before the sample. The next bit can start to arrive 2.754 - 0.15 + 0.826
ns after the sampling edge, against the input register's hold of 0.258 ns.

.. table:: MDIO margins

   ============== ======== ========
   Path           Setup    Hold
   ============== ======== ========
   MDIO write     208.798  208.554
   MDIO read      133.829  3.172
   ============== ======== ========

MDC is clk_core / 22 rather than / 20 because the clause-22 minimum period of
400 ns must hold at an oscillator 100 ppm fast, where / 20 gives 399.96 ns.
The period is then at least 439.96 ns, and the high and low times of at least
219.978 ns are well above the clause-22 minimum of 160 ns.

