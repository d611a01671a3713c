#!/usr/bin/env python3
"""Clock crossings of the design against the crossing table."""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict

COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "PFUMX": (("ALUT", "BLUT", "C0"), ("Z",)),
    "L6MUX21": (("D0", "D1", "SD"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "DELAYG": (("A",), ("Z",)),
}
PADS = {"TRELLIS_IO", "BB"}
IGNORED = {"$scopeinfo"}
KINDS = {"register", "data", "reset"}


class TableError(Exception):
    pass


def load_table(path):
    """Read and validate the crossing table; raise TableError on any fault."""
    try:
        with open(path) as f:
            table = json.load(f)
    except (OSError, json.JSONDecodeError) as exc:
        raise TableError(f"cannot read {path}: {exc}")
    instances = table.get("instances", {})
    if not isinstance(instances, dict) or not all(isinstance(v, str) for v in instances.values()):
        raise TableError(f"{path}: instances must map source files to instance paths")
    clocks = table.get("clocks")
    crossings = table.get("crossings")
    if not isinstance(clocks, dict) or not clocks or not isinstance(crossings, list) or not crossings:
        raise TableError(f"{path}: no clocks or no crossings")
    for number, crossing in enumerate(crossings, 1):
        for key in ("number", "from", "to", "signals", "method", "bound", "paths"):
            if key not in crossing:
                raise TableError(f"{path}: crossing {number} has no {key}")
        if crossing["number"] != number:
            raise TableError(f"{path}: crossing {crossing['number']} out of order")
        if not crossing["paths"]:
            raise TableError(f"{path}: crossing {number} has no paths")
        for item in crossing["paths"]:
            for key in ("name", "from", "to", "source", "target", "kind"):
                if key not in item:
                    raise TableError(f"{path}: crossing {number}, a path has no {key}")
            if item["kind"] not in KINDS:
                raise TableError(f"{path}: crossing {number}, {item['name']}: kind {item['kind']}")
            if item["kind"] == "register" and not isinstance(item.get("bits"), int):
                raise TableError(f"{path}: crossing {number}, {item['name']}: a register path needs bits")
            for key in ("from", "to", "source", "target"):
                try:
                    re.compile(item[key])
                except re.error as exc:
                    raise TableError(f"{path}: crossing {number}, {item['name']}: {key}: {exc}")
            item["crossing"] = number
    return table


def paths_of(table):
    return [item for crossing in table["crossings"] for item in crossing["paths"]]


GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4)_")


def match_path(paths, source_clock, target_clock, source, target, reset):
    """First path of the table that takes this source and target.

    Paths that name their synchronizer are tried before the data paths, whose
    targets are open, so that a renamed pointer register is still taken by
    its own crossing."""
    ordered = [item for item in paths if item["kind"] != "data"] + \
              [item for item in paths if item["kind"] == "data"]
    for item in ordered:
        if (item["kind"] == "reset") != reset:
            continue
        if not re.fullmatch(item["from"], source_clock) or not re.fullmatch(item["to"], target_clock):
            continue
        if re.search(item["source"], source) and re.search(item["target"], target):
            return item
    return None


class Netlist:
    """Drivers, clocks and combinational cones of a synth_ecp5 netlist."""

    def __init__(self, data, clock_nets):
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
        if len(tops) != 1:
            raise TableError(f"netlist has {len(tops)} top modules")
        self.module = modules[tops[0]]
        self.cells = self.module["cells"]
        self.names = defaultdict(list)
        for name, net in self.module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")

        # clock of each clock bit, by the net names of the table
        self.clock_of_bit = {}
        for clock, nets in clock_nets.items():
            for net in nets:
                bits = self.bits_of(net)
                if not bits:
                    raise TableError(f"clock {clock}: no net {net} in the netlist")
                for bit in bits:
                    self.clock_of_bit[bit] = clock

        self.driver = {}
        for name, port in self.module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("pad", name, port["direction"])
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, port)
        self.memo = {}

        self.instances = {}

    def alias(self, name):
        """Instance path of a register with a generated name, from its source file."""
        if not GENERATED.search(name) or name not in self.cells:
            return None
        sources = self.cells[name].get("attributes", {}).get("src", "").split("|")
        for source in sources:
            path = source.split(":")[0]
            for file, instance in self.instances.items():
                if path == file or path.endswith("/" + file):
                    return f"{instance}.{name.rsplit('.', 1)[-1]}"
        return None

    def bits_of(self, net):
        m = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if net in self.module["netnames"]:
            return self.module["netnames"][net]["bits"]
        if m and m.group(1) in self.module["netnames"]:
            bits = self.module["netnames"][m.group(1)]["bits"]
            index = int(m.group(2))
            return [bits[index]] if index < len(bits) else []
        return []

    def clock(self, cell, port):
        bits = cell["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return self.clock_of_bit.get(bits[0], f"unknown clock net {self.names[bits[0]][:1]}")

    def state_source(self, name, port):
        """Clock of a register output, or None for combinational outputs."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock(cell, "CLK")
        if kind == "DP16KD":
            return self.clock(cell, "CLKA" if port.startswith("DOA") else "CLKB")
        if kind == "IDDRX1F":
            return self.clock(cell, "SCLK")
        if kind == "TRELLIS_DPR16X4":
            return None
        if kind in COMBINATIONAL or kind in PADS or kind == "EHXPLLL":
            return None
        raise TableError(f"cell {name}: type {kind} is not known to the check")

    def inputs(self, name, port):
        """Input bits of the combinational arc to an output port."""
        cell = self.cells[name]
        kind = cell["type"]
        if kind in COMBINATIONAL:
            return [bit for pin in COMBINATIONAL[kind][0] for bit in cell["connections"].get(pin, [])]
        if kind == "TRELLIS_DPR16X4":
            return list(cell["connections"]["RAD"])
        return []

    def clocks(self, bit):
        """Clocks of the registers whose outputs reach this bit through logic."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        active = set()
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            source = self.driver.get(current)
            if source is None or source[0] == "pad":
                self.memo[current] = frozenset()
                continue
            _, name, port = source
            clock = self.state_source(name, port)
            if clock is not None:
                self.memo[current] = frozenset([clock])
                continue
            inputs = [b for b in self.inputs(name, port) if isinstance(b, int)]
            if not expanded:
                if current in active:
                    raise TableError(f"combinational loop through {name}")
                active.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in inputs if b not in self.memo)
                continue
            active.discard(current)
            result = set()
            for b in inputs:
                result |= self.memo[b]
            cell = self.cells[name]
            if cell["type"] == "TRELLIS_DPR16X4":
                wck = self.clock(cell, "WCK")
                if wck:
                    result.add(wck)
            self.memo[current] = frozenset(result)
        return self.memo[bit]

    def sources(self, bit, foreign):
        """Registers of the clocks in foreign that reach bit, and every leaf of its cone."""
        found = {}
        leaves = set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if not isinstance(current, int):
                continue
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or source[0] == "pad":
                leaves.add(("pad", current))
                continue
            _, name, port = source
            clock = self.state_source(name, port)
            if clock is not None:
                leaves.add((name, port))
                if clock in foreign:
                    found[name] = clock
                continue
            cell = self.cells[name]
            if cell["type"] == "TRELLIS_DPR16X4":
                wck = self.clock(cell, "WCK")
                leaves.add((name, "DO"))
                if wck in foreign:
                    found[name] = wck
            for b in self.inputs(name, port):
                if isinstance(b, int) and len(leaves) < 64:
                    stack.append(b)
                elif isinstance(b, int):
                    leaves.add(("more", b))
        return found, leaves

    def endpoints(self):
        """Sampled input bits: (cell, port, bit, clock, asynchronous reset)."""
        for name, cell in self.cells.items():
            kind = cell["type"]
            pins = []
            if kind == "TRELLIS_FF":
                clock = self.clock(cell, "CLK")
                asynchronous = cell["parameters"].get("SRMODE") == "ASYNC"
                for port in ("DI", "CE", "LSR"):
                    pins.append((port, clock, port == "LSR" and asynchronous))
            elif kind == "TRELLIS_DPR16X4":
                clock = self.clock(cell, "WCK")
                for port in ("DI", "WAD", "WRE"):
                    pins.append((port, clock, False))
            elif kind == "DP16KD":
                for port in cell["port_directions"]:
                    if cell["port_directions"][port] != "input" or port in ("CLKA", "CLKB"):
                        continue
                    side = "A" if re.match(r"[A-Z]+A\d*$", port) else "B"
                    pins.append((port, self.clock(cell, "CLK" + side), False))
            elif kind in ("IDDRX1F", "ODDRX1F"):
                clock = self.clock(cell, "SCLK")
                for port in cell["port_directions"]:
                    if cell["port_directions"][port] == "input" and port != "SCLK":
                        pins.append((port, clock, port == "RST"))
            for port, clock, asynchronous in pins:
                if clock is None:
                    continue
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        yield name, port, bit, clock, asynchronous


def check_netlist(table, data, listing=False):
    """Return the failures of the netlist against the table, printing a summary."""
    netlist = Netlist(data, table["clocks"])
    # yosys can name a register after a net of another instance, so a
    # register with a generated name is also tried under the instance of its
    # source file, for the files that the table gives
    netlist.instances = table.get("instances", {})
    paths = paths_of(table)
    counts = defaultdict(int)
    failures = []
    unlisted = defaultdict(int)
    inventory = defaultdict(int)

    for name, port, bit, clock, asynchronous in netlist.endpoints():
        cone = netlist.clocks(bit)
        foreign = cone - {clock}
        if not foreign:
            continue
        found, leaves = netlist.sources(bit, foreign)
        for source, source_clock in sorted(found.items()):
            if listing:
                key = (re.sub(r"\[\d+\]", "[*]", re.sub(r"_TRELLIS_FF.*|\.\d+\.\d+$|_LUT4.*", "", source)),
                       source_clock, re.sub(r"\[\d+\]", "[*]", re.sub(r"_TRELLIS_FF.*|\.\d+\.\d+$", "", name)),
                       "reset" if asynchronous else port, clock)
                inventory[key] += 1
            item = match_path(paths, source_clock, clock, source, name, asynchronous)
            if item is None and netlist.alias(source):
                item = match_path(paths, source_clock, clock, netlist.alias(source), name, asynchronous)
            if item is None:
                unlisted[(source, source_clock, name, port, clock)] += 1
                continue
            counts[id(item)] += 1
            if item["kind"] != "register":
                continue
            if port != "DI" or netlist.cells[name]["type"] != "TRELLIS_FF":
                failures.append(f"crossing {item['crossing']}, {item['name']}: {source} reaches "
                                f"{name} at {port}, not at the data input of a synchronizer")
            elif len(leaves) != 1 or len(found) != 1:
                failures.append(f"crossing {item['crossing']}, {item['name']}: {name} takes a decode "
                                f"of {len(leaves)} signals, among them {source}, not a register of "
                                f"{source_clock}")

    if listing:
        print(f"{'source':<60} {'clock':<10} {'target':<60} {'pin':<5} {'clock':<10} bits")
        for (source, source_clock, target, pin, clock), number in sorted(inventory.items()):
            print(f"{source[:60]:<60} {source_clock:<10} {target[:60]:<60} {pin:<5} {clock:<10} {number}")

    for (source, source_clock, name, port, clock), number in sorted(unlisted.items())[:40]:
        failures.append(f"unlisted crossing: {source} ({source_clock}) to {name} {port} ({clock})")
    if len(unlisted) > 40:
        failures.append(f"{len(unlisted) - 40} more unlisted crossings")

    print(f"{'no.':>3} {'path':<44} {'kind':<9} {'found':>6} {'table':>6}  result")
    for crossing in table["crossings"]:
        for item in crossing["paths"]:
            found = counts[id(item)]
            if item["kind"] == "register":
                ok = found == item["bits"]
                if not ok:
                    failures.append(f"crossing {crossing['number']}, {item['name']}: {found} bits found, "
                                    f"the table gives {item['bits']}")
            else:
                ok = found > 0
                if not ok:
                    failures.append(f"crossing {crossing['number']}, {item['name']}: not found")
            expected = item["bits"] if item["kind"] == "register" else "any"
            print(f"{crossing['number']:>3} {item['name'][:44]:<44} {item['kind']:<9} {found:>6} "
                  f"{expected:>6}  {'pass' if ok else 'FAIL'}")
    return failures


REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
             "$dffsr", "$dffsre"}
BUFFERS = {"$pos"}
INVERTERS = {"$not", "$logic_not"}


def elaborate(synth_script, out):
    """The RTL as read_slang elaborates it, flattened, before any optimization."""
    with open(synth_script) as f:
        reads = [line.strip() for line in f if line.strip().startswith("read_slang")]
    if len(reads) != 1:
        raise TableError(f"{synth_script}: expected one read_slang line, found {len(reads)}")
    script = f"{reads[0]}; hierarchy -top rrs_top; proc; flatten; opt_clean; write_json {out}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise TableError(f"yosys failed: {(result.stdout + result.stderr).strip()[-400:]}")


def check_sources(data):
    """Every bit that a two-flop synchronizer samples leaves a register, or its inverse."""
    modules = data.get("modules", {})
    if len(modules) == 0:
        raise TableError("the RTL netlist has no module")
    top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        raise TableError("the RTL netlist has no top module")
    driver = {}
    for name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        driver[bit] = (name, cell, index)
    nets = top["netnames"]
    synchronizers = sorted(name[:-len(".meta")] for name in nets
                           if name.endswith(".meta") and name[:-len(".meta")] + ".d" in nets
                           and name[:-len(".meta")] + ".q" in nets)
    if not synchronizers:
        raise TableError("no two-flop synchronizer (.d, .meta, .q) in the RTL netlist")

    failures = []
    sampled = 0
    for sync in synchronizers:
        for index, bit in enumerate(nets[sync + ".d"]["bits"]):
            if not isinstance(bit, int):
                continue
            sampled += 1
            source = driver.get(bit)
            # a buffer or an inverter of one register bit is taken as that register
            while source and source[1]["type"] in BUFFERS | INVERTERS:
                inputs = source[1]["connections"]["A"]
                if source[1]["type"] == "$logic_not":
                    if len(inputs) != 1:
                        break
                    position = 0
                else:
                    position = source[2]
                if position >= len(inputs) or not isinstance(inputs[position], int):
                    break
                source = driver.get(inputs[position])
            if source is None:
                failures.append(f"{sync}.d[{index}] has no driver")
            elif source[1]["type"] not in REGISTERS:
                origin = source[1].get("attributes", {}).get("src", "")
                failures.append(f"{sync}.d[{index}] is driven by a {source[1]['type']} cell, not by a register"
                                f"{f' ({origin})' if origin else ''}")
    print(f"{len(synchronizers)} synchronizers, {sampled} sampled bits, "
          f"{len(failures)} not driven by a register")
    return failures


def write_doc(table, out):
    """The crossing table as a reStructuredText table."""
    columns = [("No.", lambda c: str(c["number"])),
               ("From, to", lambda c: f"{c['from']}, {c['to']}"),
               ("Signals", lambda c: c["signals"]),
               ("Method", lambda c: c["method"]),
               ("Bound", lambda c: c["bound"]),
               ("Hold rule", lambda c: c.get("rule", ""))]
    widths = [5, 18, 36, 24, 9, 40]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. generated by tools/crossings.py from {table.get('source', 'constraints/crossings.json')},",
             "   do not edit", "", ".. table:: Clock crossings", "", rule,
             "   " + " ".join(title.ljust(width) for (title, _), width in zip(columns, widths)).rstrip(),
             rule]
    for crossing in table["crossings"]:
        cells = [wrap(value(crossing), width) for (_, value), width in zip(columns, widths)]
        for line in range(max(len(cell) for cell in cells)):
            texts = [cell[line] if line < len(cell) else "" for cell in cells]
            lines.append("   " + " ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip())
    lines.append(rule)
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")


def wrap(text, width):
    words = text.split()
    lines = [""]
    for word in words:
        if len(word) > width:
            raise TableError(f"word {word!r} is wider than its column of {width}")
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("netlist", help="every crossing of a synthesized netlist is in the table, and "
                                           "every register path starts at one register")
    check.add_argument("table")
    check.add_argument("netlist")
    check.add_argument("--list", action="store_true", help="print every crossing found, grouped")
    sources = sub.add_parser("sources", help="every synchronizer of the elaborated RTL samples registers")
    sources.add_argument("rtl", help="flattened RTL netlist in yosys JSON; written first with --elaborate")
    sources.add_argument("--elaborate", metavar="SYNTH_SCRIPT",
                         help="elaborate the RTL with the read_slang line of this yosys script")
    doc = sub.add_parser("doc", help="write the table of the clocks and resets document")
    doc.add_argument("table")
    doc.add_argument("out")
    args = parser.parse_args()

    try:
        if args.command == "sources":
            if args.elaborate:
                elaborate(args.elaborate, args.rtl)
            try:
                with open(args.rtl) as f:
                    data = json.load(f)
            except (OSError, json.JSONDecodeError) as exc:
                raise TableError(f"cannot read {args.rtl}: {exc}")
            failures = check_sources(data)
            for line in failures:
                print(f"error: {line}")
            print("FAIL" if failures else "PASS")
            return 1 if failures else 0
        table = load_table(args.table)
        if args.command == "doc":
            write_doc(table, args.out)
            print(f"wrote {args.out}")
            return 0
        try:
            with open(args.netlist) as f:
                data = json.load(f)
        except (OSError, json.JSONDecodeError) as exc:
            raise TableError(f"cannot read {args.netlist}: {exc}")
        failures = check_netlist(table, data, args.list)
    except TableError as exc:
        print(f"error: {exc}")
        print("FAIL")
        return 1
    for line in failures:
        print(f"error: {line}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
