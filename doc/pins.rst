Pin and bank plan
=================

The prototype uses 169 of the 205 I/O pins of the LFE5U-85F in the CABGA381
package. Bank sizes, pin names and pin functions are those of the Project
Trellis database for that device and package. The PHYs drive 2.5 V, so the
four Ethernet ports sit in banks 6 and 3 on the left and right sides. Every
other bank runs at 3.3 V.

.. table:: Banks

   ==== ====== === ===== ==== ===== ==================================================
   Bank Side   I/O VCCIO Used Spare Use
   ==== ====== === ===== ==== ===== ==================================================
   6    left   33  2.5 V 26   7     Ethernet ports 0 and 1, MDC, MDIO
   3    right  33  2.5 V 24   9     Ethernet ports 2 and 3
   7    left   32  3.3 V 32   0     SDRAM device A data
   0    top    27  3.3 V 26   1     oscillator, SDRAM device A masks and clock, shared
                                    command and address
   1    top    33  3.3 V 33   0     SDRAM device B clock and data
   2    right  34  3.3 V 19   15    SDRAM device B masks, USB FIFO bridge
   8    bottom 13  3.3 V 9    4     reset input, LEDs
   ==== ====== === ===== ==== ===== ==================================================

The SDRAM takes 94 pins (64 data, 8 masks, 13 address, 2 bank address, CKE,
CS#, RAS#, CAS#, WE# and one clock per device), Ethernet 50 (12 per port, MDC
and MDIO) and the USB bridge 15. The 32 spare pins outside bank 8 are in banks
6, 3, 0 and 2.

Clock inputs
------------

Each clock from the board enters on a pin with a dedicated path to the clock
network. The oscillator pin is a reference input of the upper-left PLL, and
nextpnr places the EHXPLLL at that corner (EHXPLL_UL).

.. table:: Clock pins

   ============ ===== ============== ==== =========
   Clock        Pin   Function       Bank Frequency
   ============ ===== ============== ==== =========
   osc_clk      A6    ULC_GPLL1T_IN  0    25 MHz
   eth_rxc[0]   H2    PCLKT6_0       6    125 MHz
   eth_rxc[1]   G2    PCLKT6_1       6    125 MHz
   eth_rxc[2]   L19   PCLKT3_0       3    125 MHz
   eth_rxc[3]   L20   PCLKT3_1       3    125 MHz
   usb_clk      J20   PCLKT2_0       2    60 MHz
   ============ ===== ============== ==== =========

Banks 6 and 3 each have exactly two true PCLK inputs, one for each RXC, so a
third port could not be added to either bank with its clock on a PCLK pin. The
plan of the architecture fits the database as it stands: the bank sizes agree
(27, 33, 34, 33, 33, 32 and 13 pins), each 2.5 V bank has the two PCLK inputs
that its ports need, bank 2 has PCLKT2_0 for CLKOUT and bank 0 has a PLL input
for the oscillator.

I/O types and checks
--------------------

Ethernet pins use LVCMOS25 and every other pin LVCMOS33. The reset input has
the internal pull-up enabled. The LPF gives every port a LOCATE and an IO_TYPE,
a FREQUENCY for every clock, and a BANK statement with the supply of every bank
in use, which nextpnr ignores. The pin check (tools/check_lpf.py) reads the LPF,
the top-level ports of the synthesized netlist and the Trellis database, and
fails when a port bit has no pin or no I/O type, when two ports share a pin,
when one bank mixes supplies or uses 2.5 V outside banks 3 and 6, when a BANK
statement disagrees with the I/O types, or when a clock port is not on a PCLK
or PLL input pin.

Each RGMII receive data and control input passes the fixed input delay of its
I/O cell into the DDR input register of the same cell. Every pin of the USB
bridge is sampled or driven by a register in its I/O cell, the data pins by
an input, an output and a tristate register each. The I/O check
(tools/check_io.py) fails when the synthesized netlist builds a pin otherwise
or when the pack log shows that the packer left its cells outside the I/O
cell.

The LEDs are active high and show, from LED 0 to LED 7, link on ports 0 to 3,
PLL lock, SDRAM initialized, trace triggered and core status not zero.

Pins per bank
-------------

Bank 6
~~~~~~

Ethernet ports 0 and 1 and the PHY management pins. RXC of port 0 enters on
PCLKT6_0 and RXC of port 1 on PCLKT6_1, the only two PCLK inputs of the bank.
Each RX_CTL takes the complement pin of its RXC, and the receive data of each
port sits in the next rows, so that the inputs of a port lie close to its
clock.

.. table:: Bank 6, left side, VCCIO 2.5 V, 26 of 33 pins used

   ==== ============= =============
   Pin  Function      Signal
   ==== ============= =============
   G2   PCLKT6_1      eth_rxc[1]
   F1   PCLKC6_1      eth_rx_ctl[1]
   H2   PCLKT6_0      eth_rxc[0]
   G1   PCLKC6_0      eth_rx_ctl[0]
   J4   GR_PCLK6_0    eth_rxd[0]
   J5                 eth_rxd[1]
   J3   GR_PCLK6_1    eth_rxd[2]
   K3                 eth_rxd[3]
   K2                 eth_rxd[4]
   J1                 eth_rxd[5]
   H1                 eth_rxd[6]
   K1                 eth_rxd[7]
   K4                 eth_txc[0]
   K5   VREF1_6       eth_tx_ctl[0]
   L4                 eth_txd[0]
   L5                 eth_txd[1]
   M5                 eth_txd[2]
   M4                 eth_txd[3]
   N5                 eth_txc[1]
   N4                 eth_tx_ctl[1]
   P5                 eth_txd[4]
   N3                 eth_txd[5]
   M3                 eth_txd[6]
   L3                 eth_txd[7]
   L2                 eth_mdc
   N2                 eth_mdio
   M1                 spare
   L1                 spare
   N1                 spare
   P1                 spare
   P2                 spare
   P3   LLC_GPLL0T_IN spare
   P4   LLC_GPLL0C_IN spare
   ==== ============= =============

Bank 3
~~~~~~

Ethernet ports 2 and 3, laid out as in bank 6, with RXC on PCLKT3_0 and
PCLKT3_1.

.. table:: Bank 3, right side, VCCIO 2.5 V, 24 of 33 pins used

   ==== ============= =============
   Pin  Function      Signal
   ==== ============= =============
   L20  PCLKT3_1      eth_rxc[3]
   M20  PCLKC3_1      eth_rx_ctl[3]
   L19  PCLKT3_0      eth_rxc[2]
   M19  PCLKC3_0      eth_rx_ctl[2]
   L16  GR_PCLK3_0    eth_rxd[8]
   L17                eth_rxd[9]
   L18  GR_PCLK3_1    eth_rxd[10]
   M18                eth_rxd[11]
   N16                eth_rxd[12]
   M17                eth_rxd[13]
   N18                eth_rxd[14]
   P17                eth_rxd[15]
   N17                eth_txc[2]
   P16  VREF1_3       eth_tx_ctl[2]
   R16                eth_txd[8]
   R17                eth_txd[9]
   T16                eth_txd[10]
   N19                eth_txd[11]
   N20                eth_txc[3]
   P19                eth_tx_ctl[3]
   P18                eth_txd[12]
   P20                eth_txd[13]
   R20                eth_txd[14]
   T20                eth_txd[15]
   U20                spare
   T19                spare
   R18                spare
   U19                spare
   T18                spare
   U18                spare
   U17                spare
   U16  LRC_GPLL0T_IN spare
   T17  LRC_GPLL0C_IN spare
   ==== ============= =============

Bank 7
~~~~~~

The 32 data pins of SDRAM device A. The bank is full. A4 and A5 are PLL input
pins, which the design does not need there.

.. table:: Bank 7, left side, VCCIO 3.3 V, 32 of 32 pins used

   ==== ============= ============
   Pin  Function      Signal
   ==== ============= ============
   A4   ULC_GPLL0T_IN sdram_dq[0]
   A5   ULC_GPLL0C_IN sdram_dq[1]
   B5                 sdram_dq[2]
   C5                 sdram_dq[3]
   C4                 sdram_dq[4]
   B4                 sdram_dq[5]
   A3                 sdram_dq[6]
   B3                 sdram_dq[7]
   E4                 sdram_dq[8]
   D5                 sdram_dq[9]
   C3                 sdram_dq[10]
   D3                 sdram_dq[11]
   F4                 sdram_dq[12]
   E3                 sdram_dq[13]
   E5                 sdram_dq[14]
   F5                 sdram_dq[15]
   A2                 sdram_dq[16]
   B1                 sdram_dq[17]
   B2   VREF1_7       sdram_dq[18]
   C2                 sdram_dq[19]
   C1                 sdram_dq[20]
   D1                 sdram_dq[21]
   D2                 sdram_dq[22]
   E1                 sdram_dq[23]
   H4   GR_PCLK7_1    sdram_dq[24]
   G5                 sdram_dq[25]
   H5   GR_PCLK7_0    sdram_dq[26]
   H3                 sdram_dq[27]
   G3   PCLKT7_1      sdram_dq[28]
   F3   PCLKC7_1      sdram_dq[29]
   F2   PCLKT7_0      sdram_dq[30]
   E2   PCLKC7_0      sdram_dq[31]
   ==== ============= ============

Bank 0
~~~~~~

The oscillator enters on A6 (ULC_GPLL1T_IN). B6, the complement of the
oscillator pin, is left unused to keep switching outputs off the reference
input. The bank carries the masks and clock of device A and the shared command
and address bus, placed in column order from the left, so that the bus starts
next to device A and runs towards device B.

.. table:: Bank 0, top side, VCCIO 3.3 V, 26 of 27 pins used

   ==== ============= ============
   Pin  Function      Signal
   ==== ============= ============
   A6   ULC_GPLL1T_IN osc_clk
   B6   ULC_GPLL1C_IN spare
   E6                 sdram_dqm[0]
   D6                 sdram_dqm[1]
   E7                 sdram_dqm[2]
   D7                 sdram_dqm[3]
   C6                 sdram_clk[0]
   C7                 sdram_cke
   E8                 sdram_cs_n
   D8                 sdram_ras_n
   C8                 sdram_cas_n
   B8                 sdram_we_n
   A7                 sdram_ba[0]
   A8                 sdram_ba[1]
   D9                 sdram_a[0]
   E9                 sdram_a[1]
   C9                 sdram_a[2]
   D10                sdram_a[3]
   E10                sdram_a[4]
   B9                 sdram_a[5]
   C10                sdram_a[6]
   A9   GR_PCLK0_1    sdram_a[7]
   B10  GR_PCLK0_0    sdram_a[8]
   A10  PCLKT0_1      sdram_a[9]
   A11  PCLKC0_1      sdram_a[10]
   B11  PCLKT0_0      sdram_a[11]
   C11  PCLKC0_0      sdram_a[12]
   ==== ============= ============

Bank 1
~~~~~~

The clock and the 32 data pins of SDRAM device B. The bank is full. The clock
takes the leftmost pin, next to the end of the command bus in bank 0.

.. table:: Bank 1, top side, VCCIO 3.3 V, 33 of 33 pins used

   ==== ============= ============
   Pin  Function      Signal
   ==== ============= ============
   D11  PCLKT1_1      sdram_clk[1]
   E11  PCLKC1_1      sdram_dq[32]
   B12  PCLKT1_0      sdram_dq[33]
   C12  PCLKC1_0      sdram_dq[34]
   D12  GR_PCLK1_0    sdram_dq[35]
   E12  GR_PCLK1_1    sdram_dq[36]
   A12                sdram_dq[37]
   A13                sdram_dq[38]
   B13                sdram_dq[39]
   C13                sdram_dq[40]
   D13                sdram_dq[41]
   E13                sdram_dq[42]
   A14                sdram_dq[43]
   C14                sdram_dq[44]
   D14                sdram_dq[45]
   E14                sdram_dq[46]
   A15                sdram_dq[47]
   B15                sdram_dq[48]
   C15                sdram_dq[49]
   D15                sdram_dq[50]
   E15                sdram_dq[51]
   A16                sdram_dq[52]
   B16                sdram_dq[53]
   C16                sdram_dq[54]
   D16                sdram_dq[55]
   B17                sdram_dq[56]
   C17                sdram_dq[57]
   A17                sdram_dq[58]
   B18                sdram_dq[59]
   A18                sdram_dq[60]
   B19                sdram_dq[61]
   A19  URC_GPLL1T_IN sdram_dq[62]
   B20  URC_GPLL1C_IN sdram_dq[63]
   ==== ============= ============

Bank 2
~~~~~~

The masks of device B take the four pins nearest bank 1. The USB FIFO bridge
sits at the bottom of the bank around its clock, CLKOUT on PCLKT2_0 (J20).
VREF1_2 (D20) and the rows from 14 to 29 are spare.

.. table:: Bank 2, right side, VCCIO 3.3 V, 19 of 34 pins used

   ==== ============= ============
   Pin  Function      Signal
   ==== ============= ============
   C18  URC_GPLL0T_IN sdram_dqm[4]
   D17  URC_GPLL0C_IN sdram_dqm[5]
   E16                sdram_dqm[6]
   F16                sdram_dqm[7]
   D18                spare
   E17                spare
   E18                spare
   F18                spare
   F17                spare
   G18                spare
   G16                spare
   H16                spare
   H18                spare
   H17                spare
   J17                spare
   J16                spare
   K16                spare
   K17                spare
   C20                usb_siwu_n
   D19                usb_oe_n
   D20  VREF1_2       spare
   E19                usb_wr_n
   E20                usb_rd_n
   F19                usb_txe_n
   F20                usb_rxf_n
   G20                usb_d[7]
   G19  GR_PCLK2_1    usb_d[0]
   H20                usb_d[1]
   J18  GR_PCLK2_0    usb_d[2]
   K18                usb_d[3]
   J19  PCLKT2_1      usb_d[4]
   K19  PCLKC2_1      usb_d[5]
   J20  PCLKT2_0      usb_clk
   K20  PCLKC2_0      usb_d[6]
   ==== ============= ============

Bank 8
~~~~~~

The reset input and the eight LEDs. The bank carries the configuration pins, so
R2 (CSSPIN), W2 (MOSI) and V2 (MISO) are left free for the configuration flash,
and W1 (D3) as well. D2 (Y2) drives an LED, so the flash must be read in single
or dual SPI mode, not quad.

.. table:: Bank 8, bottom side, VCCIO 3.3 V, 9 of 13 pins used

   ==== ======================== =======
   Pin  Function                 Signal
   ==== ======================== =======
   R1   D7/IO7                   led[0]
   T1   D6/IO6                   led[1]
   U1   D5/MISO2/IO5             led[2]
   V1   D4/MOSI2/IO4             led[3]
   W1   D3/IO3                   spare
   Y2   D2/IO2                   led[7]
   V2   D1/MISO/IO1              spare
   W2   D0/MOSI/IO0              spare
   T2   SN/CSN                   led[4]
   U2   CS1N                     led[5]
   R2   HOLDN/DI/BUSY/CSSPIN/CEN spare
   R3   DOUT/CSON                led[6]
   T3   WRITEN                   reset_n
   ==== ======================== =======
