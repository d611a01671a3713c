# RGMII receive budget from the data sheet's interface figures

The receive budget of runs/io-and-reset-mends.md built the FPGA side from
parts: the IDDRX1F setup and hold of the timing database, the 39 taps of the
SCLK_CENTERED delay at an assumed 25 ps each, and a clock-network insertion
assumed to lie between 1.0 and 2.5 ns. That range is wider than the RGMII
window leaves, so the hold margin was -0.872 ns and the io-budget check was a
listed known miss.

The inputs are built exactly as the generic DDR interface
GDDRX1_RX.SCLK.Centered of the ECP5 and ECP5-5G High-Speed I/O Interface
technical note: RXC on a PCLK pin through the primary clock network, a DELAYG
in SCLK_CENTERED mode on each data and control input, and an IDDRX1F in the
same I/O cell. The ECP5 and ECP5-5G Family Data Sheet (External Switching
Characteristics) gives that interface's setup and hold at the pins, 0.52 ns
each up to 250 Mb/s a pin. Those figures include the clock network and the
delay cell, so the budget now takes them in place of the three parts. The
figure was read in a public design note that quotes the data sheet's table,
not in the data sheet itself, which the look-up store does not hold.

nextpnr's packer (read in its source, lookup_delay) writes SCLK_CENTERED as 39
taps, which is the value of that mode in the vendor's simulation model of
DELAYG, so the cell is set as the vendor's tools set it. The data sheet
characterizes generic DDR inputs with LVDS buffers. Clock and data both pass
LVCMOS25 buffers here, and the budget counts the database's spread of their
pad-to-core delays, 0.05 ns, for what does not cancel.

tools/check_io.py now applies the data sheet's figures only when every
receive input is built as that interface (a DELAYG in SCLK_CENTERED mode with
no DEL_VALUE, feeding an IDDRX1F alone, clocked by its port's RXC), and with
the pack log it also requires each RXC and the bridge clock to be promoted to
the primary clock network. It fails otherwise, and when the buffer figure is
not the database spread.

| | c2d45e5 | this change |
|---|---|---|
| RGMII receive setup margin | 0.570 ns | 0.330 ns |
| RGMII receive hold margin | -0.872 ns | 0.330 ns |
| io-budget check | 15 margins, 1 failure (known miss) | 15 margins, 0 failures |
| io-cells check with the pack log | 34 pins checked, 0 problems | 34 pins checked, 0 problems, RXC and usb_clk promoted |

Runs, on the netlist and pack log of c2d45e5 (the RTL is unchanged but for a
comment): `make ci` on c2d45e5 (26 passed, io-budget a known miss),
`tools/check_io.py budget` and `cells --pack-log` as above, and
`python3 -m pytest tests/unit/flow` (57 passed). The flow tests show the check
failing on a negative margin, a stated margin that differs, a delay bypassed or
given a tap value, a buffer figure that is not the spread, a missing figure,
and an RXC not promoted in the pack log.

Not checked: the clock insertion and the delay itself, which nextpnr does not
model, and the LVCMOS25 difference, which only a board measurement settles.
