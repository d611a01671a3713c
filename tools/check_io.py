#!/usr/bin/env python3
"""Check that the RGMII receive and USB bridge pins are built as budgeted, and work out every budget's margins."""

import argparse
import json
import re
import sys
from pathlib import Path

RGMII_MODE = "SCLK_CENTERED"
PORTS = 4
USB_INPUTS = ["usb_rxf_n", "usb_txe_n"]
USB_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"]
USB_DATA = "usb_d"
TOLERANCE = 0.0015


class Netlist:
    def __init__(self, path, top):
        data = json.loads(Path(path).read_text())
        modules = data.get("modules", {})
        if top not in modules:
            raise ValueError(f"no module {top} in {path}")
        module = modules[top]
        self.ports = {name: port["bits"] for name, port in module.get("ports", {}).items()}
        self.cells = module.get("cells", {})
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def bit(self, port, index=0):
        if port not in self.ports:
            raise ValueError(f"the netlist has no port {port}")
        bits = self.ports[port]
        if index >= len(bits):
            raise ValueError(f"port {port} has no bit {index}")
        return bits[index]

    def kind(self, name):
        return self.cells[name]["type"]

    def pin(self, name, pin):
        bits = self.cells[name].get("connections", {}).get(pin, [])
        return bits[0] if bits else None

    def parameter(self, name, key):
        return self.cells[name].get("parameters", {}).get(key)

    def io_register(self, name):
        value = self.cells[name].get("attributes", {}).get("syn_useioff")
        return self.kind(name) == "TRELLIS_FF" and value is not None and value.strip("0") != ""


def numeric(value):
    """A parameter that yosys wrote as a number (a string of binary digits)."""
    return isinstance(value, int) or (isinstance(value, str) and re.fullmatch(r"[01]+", value) is not None)


def only_load(netlist, bit):
    loads = netlist.loads.get(bit, [])
    return loads[0] if len(loads) == 1 else None


def check_rgmii(netlist):
    """Problems of each RGMII data and control input; an empty list means the GDDRX1_RX.SCLK.Centered build."""
    problems = []
    for port in range(PORTS):
        clock = netlist.bit("eth_rxc", port)
        for name, index in [("eth_rxd", 4 * port + i) for i in range(4)] + [("eth_rx_ctl", port)]:
            label = f"{name}[{index}]"
            load = only_load(netlist, netlist.bit(name, index))
            if load is None or netlist.kind(load[0]) != "DELAYG" or load[1] != "A":
                problems.append(f"{label}: does not go through a DELAYG alone")
                continue
            delay = load[0]
            mode = netlist.parameter(delay, "DEL_MODE")
            if mode != RGMII_MODE:
                problems.append(f"{label}: delay {delay} is in mode {mode}, the budget takes {RGMII_MODE}")
            if numeric(netlist.parameter(delay, "DEL_VALUE")):
                problems.append(f"{label}: delay {delay} has a DEL_VALUE, which overrides its mode")
            capture = only_load(netlist, netlist.pin(delay, "Z"))
            if capture is None or netlist.kind(capture[0]) != "IDDRX1F" or capture[1] != "D":
                problems.append(f"{label}: delay {delay} does not feed an IDDRX1F alone")
            elif netlist.pin(capture[0], "SCLK") != clock:
                problems.append(f"{label}: {capture[0]} is not clocked by eth_rxc[{port}]")
    return problems


def check_usb(netlist):
    """Problems of each USB bridge pin; an empty list means every pin has its i/o register."""
    problems = []
    clock = netlist.bit("usb_clk")

    def register(name, label, edge):
        if not netlist.io_register(name):
            problems.append(f"{label}: {name} is not an i/o register")
            return
        if netlist.pin(name, "CLK") != clock:
            problems.append(f"{label}: {name} is not clocked by usb_clk")
        if (netlist.parameter(name, "CLKMUX") == "INV") != (edge == "falling"):
            problems.append(f"{label}: {name} is not clocked on the {edge} edge")

    def driven(bit, label):
        driver = netlist.drivers.get(bit)
        if driver is None or driver[1] != "Q":
            problems.append(f"{label}: not driven by a register")
            return
        if netlist.loads.get(bit, []) and not all(netlist.kind(n) == "TRELLIS_IO" for n, _ in netlist.loads[bit]):
            problems.append(f"{label}: {driver[0]} also drives fabric logic")
        register(driver[0], label, "rising")

    def sampled(bit, label):
        load = only_load(netlist, bit)
        if load is None or load[1] != "DI":
            problems.append(f"{label}: not sampled by a register alone")
            return
        register(load[0], label, "falling")

    for name in USB_INPUTS:
        sampled(netlist.bit(name), name)
    for name in USB_OUTPUTS:
        driven(netlist.bit(name), name)
    for index in range(len(netlist.ports.get(USB_DATA, [])) or 1):
        label = f"{USB_DATA}[{index}]"
        bit = netlist.bit(USB_DATA, index)
        pads = [n for n, p in netlist.loads.get(bit, []) if netlist.kind(n) == "TRELLIS_IO" and p == "B"]
        if bit in netlist.drivers and netlist.kind(netlist.drivers[bit][0]) == "TRELLIS_IO":
            pads.append(netlist.drivers[bit][0])
        if len(pads) != 1:
            problems.append(f"{label}: no single bidirectional pad")
            continue
        pad = pads[0]
        driven(netlist.pin(pad, "I"), f"{label} output")
        driven(netlist.pin(pad, "T"), f"{label} tristate")
        sampled(netlist.pin(pad, "O"), f"{label} input")
    return problems


def pack_problems(netlist, log_path):
    """Pins none of whose delay cells or registers the packer placed in an i/o cell, and input clocks
    that the packer did not put on the primary clock network."""
    text = Path(log_path).read_text()
    placed = set(re.findall(r"IOLOGIC component (\S+) connected to PIO Bel", text))
    if not placed:
        return [f"{log_path}: no IOLOGIC component lines"]
    problems = []
    promoted = set(re.findall(r"promoting clock net (\S+?)(?:\$TRELLIS_IO_IN)? to global network", text))
    for clock in [f"eth_rxc[{port}]" for port in range(PORTS)] + ["usb_clk"]:
        if clock not in promoted:
            problems.append(f"{clock}: the packer did not promote it to the primary clock network")
    groups = {}
    for port in range(PORTS):
        for name, index in [("eth_rxd", 4 * port + i) for i in range(4)] + [("eth_rx_ctl", port)]:
            bit = netlist.bit(name, index)
            groups[f"{name}[{index}]"] = [n for n, _ in netlist.loads.get(bit, [])]
    for name in USB_INPUTS:
        groups[name] = [n for n, _ in netlist.loads.get(netlist.bit(name), [])]
    for name in USB_OUTPUTS:
        driver = netlist.drivers.get(netlist.bit(name))
        groups[name] = [driver[0]] if driver else []
    for index in range(len(netlist.ports.get(USB_DATA, []))):
        bit = netlist.bit(USB_DATA, index)
        cells = []
        for pad, _ in netlist.loads.get(bit, []):
            for pin in ("I", "T"):
                driver = netlist.drivers.get(netlist.pin(pad, pin))
                if driver:
                    cells.append(driver[0])
            cells += [n for n, _ in netlist.loads.get(netlist.pin(pad, "O"), [])]
        groups[f"{USB_DATA}[{index}]"] = cells
    for label, cells in groups.items():
        if not placed & set(cells):
            problems.append(f"{label}: the packer placed none of its cells in an i/o cell")
    return problems


def parse_tables(text):
    """The simple tables of an RST document by title, each a list of rows of cell texts."""
    lines = text.splitlines()
    tables = {}
    for number, line in enumerate(lines):
        match = re.match(r"\.\. table:: (.+)", line.strip())
        if not match:
            continue
        borders = []
        row = number + 1
        while row < len(lines) and len(borders) < 3:
            if re.fullmatch(r"\s*=+( +=+)*\s*", lines[row]):
                borders.append(row)
            row += 1
        if len(borders) < 3:
            raise ValueError(f"table {match.group(1)} is not closed")
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
        rows = []
        for body in lines[borders[1] + 1:borders[2]]:
            if not body.strip():
                continue
            cells = []
            for index, (start, end) in enumerate(spans):
                stop = spans[index + 1][0] if index + 1 < len(spans) else len(body)
                cells.append(body[start:stop].strip())
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        tables[match.group(1).strip()] = rows
    return tables


def parse_value(text):
    """A figure as a list of (low, high) ranges: "1.0", "±0.10", "1.0 to 2.5", "0.305, 0.197"."""
    ranges = []
    for part in text.replace("−", "-").split(","):
        part = part.strip().lstrip("±")
        match = re.fullmatch(r"(-?[0-9.]+)(?: to (-?[0-9.]+))?", part)
        if not match:
            raise ValueError(f"cannot read the figure '{text}'")
        low = float(match.group(1))
        ranges.append((low, float(match.group(2)) if match.group(2) else low))
    return ranges


class Budget:
    def __init__(self, text):
        self.tables = parse_tables(text)
        self.text = text

    def rows(self, table):
        if table not in self.tables:
            raise ValueError(f"the budget has no table '{table}'")
        return self.tables[table]

    def figure(self, table, label, item=0):
        for row in self.rows(table):
            if row[0] == label:
                values = parse_value(row[1])
                if item >= len(values):
                    raise ValueError(f"'{label}' in '{table}' has no value {item + 1}")
                return values[item]
        raise ValueError(f"'{label}' is missing from table '{table}'")

    def low(self, table, label, item=0):
        return self.figure(table, label, item)[0]

    def high(self, table, label, item=0):
        return self.figure(table, label, item)[1]

    def stated(self, table, label, column=1):
        for row in self.rows(table):
            if row[0] == label:
                return parse_value(row[column])[0][0]
        raise ValueError(f"'{label}' is missing from table '{table}'")


CELLS = "FPGA cell figures (speed 8)"


def margins(budget, rgmii_built, usb_built):
    """Each margin as (interface, path, computed, stated in the document), and what could not be worked out."""
    found = []
    missing = []

    def add(interface, path, value, table, label, column=1):
        found.append((interface, path, round(value, 3), budget.stated(table, label, column)))

    n_low = budget.low(CELLS, "Primary clock network insertion N")
    n_high = budget.high(CELLS, "Primary clock network insertion N")

    # rgmii receive, with the data sheet's figures at the pins for the interface as built
    table = "RGMII receive at 125 MHz DDR"
    spread = budget.high(CELLS, "LVCMOS25 pad to core, core to pad") - budget.low(CELLS, "LVCMOS25 pad to core, core to pad")
    if abs(spread - budget.low(table, "LVCMOS25 buffers against the characterization")) > TOLERANCE:
        missing.append("the LVCMOS25 buffer figure of the RGMII receive table is not the database spread "
                       f"{spread:.3f} ns")
    losses = budget.low(table, "Board skew between RXC and data") + spread
    if rgmii_built:
        add("RGMII receive", "setup", budget.low(table, "Data valid before RXC at the FPGA pins")
            - budget.low(table, "GDDRX1_RX.SCLK.Centered setup at the pins") - losses, table, "Setup margin")
        add("RGMII receive", "hold", budget.low(table, "Data valid after RXC at the FPGA pins")
            - budget.low(table, "GDDRX1_RX.SCLK.Centered hold at the pins") - losses, table, "Hold margin")
    else:
        missing.append("the RGMII receive inputs are not all built as GDDRX1_RX.SCLK.Centered, so the data "
                       "sheet's figures do not apply to them")

    # rgmii transmit
    table = "RGMII transmit at 125 MHz DDR"
    skew = (budget.high(CELLS, "ODDRX1F clock to output") - budget.low(CELLS, "ODDRX1F clock to output")) \
        + (budget.high(CELLS, "LVCMOS25 pad to core, core to pad", 1) - budget.low(CELLS, "LVCMOS25 pad to core, core to pad", 1)) \
        + budget.low(table, "Clock skew between I/O cells of one bank") + budget.low(table, "Board skew between TXC and data")
    add("RGMII transmit", "skew", budget.low(table, "Allowed skew of data to TXC at the FPGA pins") - skew, table, "Margin")

    # sdram at the phase of the margins table
    table = "SDRAM figures"
    title = next((t for t in budget.tables if t.startswith("SDRAM margins at")), None)
    match = re.search(r"= *([0-9.]+) *ns", title or "")
    if not match:
        raise ValueError("the budget has no table 'SDRAM margins at φ = ... ns'")
    phase = float(match.group(1))
    period = 8.0
    oreg = budget.low(CELLS, "OREG clock to output")
    out_low = budget.low(CELLS, "LVCMOS33 pad to core, core to pad", 1)
    out_high = budget.high(CELLS, "LVCMOS33 pad to core, core to pad", 1)
    in_low = budget.low(CELLS, "LVCMOS33 pad to core, core to pad", 0)
    in_high = budget.high(CELLS, "LVCMOS33 pad to core, core to pad", 0)
    command = budget.figure(table, "Command and address flight, two loads")
    one_load = budget.figure(table, "Clock and data flight, one load")
    tree = budget.low(table, "Skew between clk_tx and clk_sdram trees")
    clock_low = phase + budget.low(CELLS, "ODDRX1F clock to output") + out_low + one_load[0] - tree
    clock_high = phase + budget.high(CELLS, "ODDRX1F clock to output") + out_high + one_load[1] + tree
    t_is = budget.low(table, "tIS, input setup to the SDRAM clock")
    t_ih = budget.low(table, "tIH, input hold")
    write_high = max(oreg + out_high, budget.low(CELLS, "TSREG clock to output") + budget.high(CELLS, "LVCMOS33 tristate to pad")) \
        + one_load[1]
    margin_table = title
    add("SDRAM", "command setup", clock_low - (oreg + out_high + command[1]) - t_is, margin_table, "command", 1)
    add("SDRAM", "command hold", period + oreg + out_low + command[0] - clock_high - t_ih, margin_table, "command", 2)
    add("SDRAM", "write data setup", clock_low - write_high - t_is, margin_table, "write data", 1)
    add("SDRAM", "write data hold", period + oreg + out_low + one_load[0] - clock_high - t_ih, margin_table, "write data", 2)
    read_early = period + clock_low + budget.low(table, "tOH, data out hold") + one_load[0] + in_low
    read_late = clock_high + budget.low(table, "tAC, clock to data out at CAS latency 3") + one_load[1] + in_high
    add("SDRAM", "read setup", 2 * period - budget.low(CELLS, "IREG setup, hold", 0) - read_late, margin_table, "read data", 1)
    add("SDRAM", "read hold", read_early - (2 * period + budget.low(CELLS, "IREG setup, hold", 1)), margin_table, "read data", 2)

    # usb bridge, only with every pin on its i/o register
    if not usb_built:
        missing.append("the USB bridge pins are not all on i/o registers, so its budget does not "
                       "describe the pad paths as built")
        return found, missing
    table = "USB bridge figures"
    margin_table = "USB bridge margins"
    usb_period = budget.low(table, "CLKOUT period")
    flight = budget.low(table, "Board flight each way")
    half = budget.low(table, "CLKOUT high or low time, minimum")
    edge_low = flight + in_low + n_low
    edge_high = flight + in_high + n_high
    data_low = budget.low(table, "CLKOUT to RXF#, TXE# and data valid") + flight + in_low
    data_high = budget.high(table, "CLKOUT to RXF#, TXE# and data valid") + flight + in_high
    add("USB bridge", "input setup", edge_low + half - budget.low(CELLS, "IREG setup, hold", 0) - data_high,
        margin_table, "inputs", 1)
    add("USB bridge", "input hold", usb_period + data_low - (edge_high + usb_period - half)
        - budget.low(CELLS, "IREG setup, hold", 1), margin_table, "inputs", 2)
    need = usb_period - budget.low(table, "RD#, WR#, OE# and data setup to CLKOUT")
    hold_need = budget.low(table, "RD#, WR#, OE# and data hold after CLKOUT")
    strobe_high = edge_high + oreg + out_high + flight
    bus_high = max(strobe_high, edge_high + budget.low(CELLS, "TSREG clock to output")
                   + budget.high(CELLS, "LVCMOS33 tristate to pad") + flight)
    change_low = edge_low + oreg + out_low + flight
    add("USB bridge", "strobe setup", need - strobe_high, margin_table, "strobes", 1)
    add("USB bridge", "strobe hold", change_low - hold_need, margin_table, "strobes", 2)
    add("USB bridge", "data bus setup", need - bus_high, margin_table, "data bus", 1)
    add("USB bridge", "data bus hold", change_low - hold_need, margin_table, "data bus", 2)
    return found, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["cells", "budget"],
                        help="cells: the pins in the netlist; budget: the margins of doc/timing_budget.rst as built")
    parser.add_argument("netlist", help="synthesized netlist, yosys write_json")
    parser.add_argument("--budget", default="doc/timing_budget.rst")
    parser.add_argument("--pack-log", help="nextpnr log of make pack, to confirm that the cells reached the i/o cells")
    parser.add_argument("--top", default="rrs_top")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        rgmii = check_rgmii(netlist)
        usb = check_usb(netlist)
        if args.mode == "cells":
            problems = rgmii + usb
            if args.pack_log:
                problems += pack_problems(netlist, args.pack_log)
            for problem in problems:
                print(f"FAIL {problem}")
            pins = 5 * PORTS + len(USB_INPUTS) + len(USB_OUTPUTS) + len(netlist.ports.get(USB_DATA, []))
            print(f"{pins} pins checked, {len(problems)} problems")
            return 1 if problems else 0
        budget = Budget(Path(args.budget).read_text())
        found, missing = margins(budget, not rgmii, not usb)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    failures = len(missing)
    for problem in missing:
        print(f"FAIL {problem}")
    for interface, path, value, stated in found:
        verdict = "ok"
        if value < 0:
            verdict = "NEGATIVE"
            failures += 1
        if abs(value - stated) > TOLERANCE:
            verdict += f", the budget states {stated:.3f}"
            failures += 1
        print(f"{interface:15s} {path:17s} {value:7.3f} ns  {verdict}")
    print(f"{len(found)} margins, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
