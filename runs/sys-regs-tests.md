# System and prototype-port register cases

The top-level testbench could not set the in-band status of a PHY and had
nothing on eth_mdc and eth_mdio, so link, status bits 4:1, the link LEDs,
rx_frames and the MDIO master had no test. The register block of c2d45e5
answers constants for all of them (link 5, rx_frames 0, status and LED link
bits 1111, mdio_status 0, no MDC).

The RGMII PHY model now sends a status nibble between frames, 0xD unless a
case changes it per port (key phy_status), and carrier extension (RX_ER
without RX_DV, RXD 0x0F) for as many idle cycles as a case asks
(phy_extension). A clause-22 PHY model sits on eth_mdc and eth_mdio behind a
pull-up. It keeps a register file for each PHY address that a case presets
(mdio_phys), answers reads 300 ns after the MDC rise with the inverted bit
before that, and reports a preamble under 32 ones, bad start, operation or
write turnaround bits, an MDC period outside 400 ± 0.4 ns inside a frame or
under 399.6 ns anywhere, a high or low time under 160 ns, data that changes
within 10 ns of an MDC rise that samples it, and a station that drives the
line while the PHY answers. Every frame on the bus must match the case's list
(mdio_frames). Two more keys make reads that repeat until a value shows
(register_polls) and counter steps between two reads (register_differences).
tests/tb/extra_keys.py turns the keys into extra.txt beside the files of
tools/scenario2tb.py. The seven cases come from
tests/cases/make_sys_register_cases.py and follow Registers (System, PHY
management and Prototype ports), Interface (PHY management) and Clocks and
resets (Port i) as they read at caa7bbc.

## Model check

tests/tb/mdio_phy_check.sh drives the MDIO model from a behavioral station:
19 passed, 0 failed at 151ec1e. The good frames (write, read, a PHY that does
not answer, MDC high 170 and low 230 ns, data 12 ns before and after the rise)
give no error, and each of these gives at least one: a preamble of 31 ones,
operations 11 and 00, write turnaround 00, MDC period 380 ns, MDC high 150 ns,
a 450 ns period inside a frame, data 8 ns before and 8 ns after the rise, the
station driving the first read turnaround bit or the read data. A station
that samples read data at the falling edge reads 4110 instead of beef.

## Results

Cases at 296dcb1, which carries the RTL of main at 54c004d, and on the merge
40327ce of 296dcb1 with the RTL of the system and prototype-port registers at
caa7bbc, behavioral build. The ECP5 build gives the same counts on both.

| Case | 296dcb1 | 40327ce |
|---|---|---|
| link_status_changes | 92 passed, 24 failed | 116 passed, 0 failed |
| rx_frames_counts | 273 passed, 7 failed | 280 passed, 0 failed |
| mdio_write_read | 79 passed, 21 failed | 100 passed, 0 failed |
| mdio_command_while_busy | 73 passed, 11 failed | 84 passed, 0 failed |
| port_reset_registers | 318 passed, 29 failed | 347 passed, 0 failed |
| core_reset_system_registers | 161 passed, 11 failed | 172 passed, 0 failed |
| tx_usb_reset_system_registers | 235 passed, 17 failed | 252 passed, 0 failed |

Lines from 296dcb1:

```
FAIL 252.162 us: link[0] at 00101000 reads 00000005 (5) with status 00, expected 0000000d (13) under mask ffffffff with status 00
FAIL 368.454 us: rx_frames[0] at 00101004 reads 0, 0 on from 0, with status 00, expected a step of 5 to 5
FAIL 227.577 us: mdio_status at 00100014 reads 00000000 (0) with status 00, expected 00010000 (65536) under mask 00010000 with status 00
FAIL 0 MDIO frames seen, 1 expected, in order
```

With the new testbench the 29 earlier regression cases, message_lengths and
resets pass on both, so `tests/tb/run.sh behav regress` gives 29 passed,
7 failed at 296dcb1 and 36 passed, 0 failed at 40327ce. Before the carrier
extension was added, 151ec1e on c2d45e5 and its merge ccba12d with 94db8d4
gave the same counts, with link_status_changes at 83 passed, 20 failed and
103 passed, 0 failed.

The first merge tried, of 23c395d with 01662f5, failed mdio_write_read,
mdio_command_while_busy and core_reset_system_registers, because the MDIO
model cleared its register files in an initial block that raced the presets
at time 0:

```
FAIL 397.157 us: mdio_status at 00100014 reads 00000000 (0) with status 00, expected 00001140 (4416) under mask ffffffff with status 00
```

The presets now clear a PHY's registers when it first gets one (a9901c4).

## Planted faults

Each fault was put by hand into a copy of the RTL of 60e443f (the merge of
9abf698 with 01662f5) and run against the cases of its block.

| Fault | Case | Result |
|---|---|---|
| MDIO sampled five core cycles after the MDC rise | mdio_write_read | caught, `reads 0000f21e ... expected 00000de1` |
| MDC at clk_core / 18 | mdio_write_read | caught, 448 model errors |
| a command taken while busy | mdio_command_while_busy | caught, `mdio frame 0: write phy 1 register 2 data ffff` |
| write turnaround 11 | mdio_write_read | caught, 2 model errors |
| in-band status taken inside frames | link_status_changes | caught, `link[0] ... reads 0000000c` |
| status bits 4:1 in reverse order | link_status_changes | caught, `status ... reads 00000007 ... expected 00000018` |
| link LEDs held at 1 | link_status_changes | caught, `LED 0 is 1, expected 0` |
| frame count not cleared by a port reset | port_reset_registers | caught, `rx_frames[3] ... reads 00000006 ... expected 00000001` |
| link not forced to 0 while the port is down | port_reset_registers | not caught |
| in-band status taken with RX_ER high (carrier extension), on ab91c62 (7cb265c with 94db8d4) | link_status_changes | caught, `link[1] ... reads 0000000f` |

The last fault changes link only in the first few core cycles of a port
reset, because the reset also clears the in-band status in rx_clk at once. No
register read over USB lands in that window.

## Not checked

- The cases read registers over the USB bridge, so the first access after a
  reset comes about 0.4 µs after a poll of ``reset`` sees the bit clear, not in
  the first core cycle. A read during a port reset is made only with a hold of
  2,000 core cycles on a quiet port.
- Each rx_frames reading needs every port quiet for about 5 µs around it, and
  the frame cut by a port reset is seen only as the count starting again at 0.
  The check that carrier extension does not step rx_frames was not seen to
  fail, because the constant block of 54c004d reads 0 throughout.
- The RGMII model keeps RXC at 125 MHz when it reports another speed or a
  link down.
- The MDIO model launches read data 300 ns after the rise only, never earlier,
  and two drivers are resolved by Verilator, so a station driving 0 while the
  PHY drives 1 goes unseen.
- The netlist smoke case (tests/tb/run_netlist.sh) was not run with the new
  testbench, and no case runs with rx_clk stopped.
