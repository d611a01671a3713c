#!/usr/bin/env python3
"""Check the routed delay of every clock-crossing bit against the shorter period."""

import argparse
import json
import re
import sys

import crossings

# flip-flop clock to Q of the speed-8 database, used when the report has no
# figure for the source register itself
DEFAULT_CLOCK_TO_Q = 0.395


def lpf_periods(text):
    text = re.sub(r"#[^\n]*", "", text)
    periods = {}
    for statement in text.split(";"):
        m = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', statement, re.I)
        if m:
            periods[m.group(2)] = 1000.0 / float(m.group(3))
    return periods


def clock_of(event):
    """'posedge $glbnet$clk_tx' gives clk_tx; an unclocked event gives None."""
    m = re.match(r"(posedge|negedge) (.*)", event or "")
    if not m:
        return None
    name = m.group(2)
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return name


def period_of(periods, clock):
    for name, period in periods.items():
        if clock == name or clock.startswith(name + "$"):
            return name, period
    return None, None


def table_clock(clock_nets, clock):
    """The crossing table's name of a clock of the report."""
    for name, nets in clock_nets.items():
        if any(clock == net or clock.startswith(net + "$") for net in nets):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--crossings", help="crossing table: every crossing bit must match a path of "
                                            "it, and every register path must be found in full")
    parser.add_argument("--match", default="", help="regular expression on net names to check")
    parser.add_argument("--expect", type=int, default=1,
                        help="fewest crossing bits that must be found (default 1)")
    args = parser.parse_args()

    table = None
    try:
        with open(args.lpf) as f:
            periods = lpf_periods(f.read())
        with open(args.report) as f:
            report = json.load(f)
        if args.crossings:
            table = crossings.load_table(args.crossings)
    except (OSError, json.JSONDecodeError, crossings.TableError) as exc:
        print(f"error: {exc}")
        return 1
    paths = crossings.paths_of(table) if table else []
    found_bits = {id(item): set() for item in paths}
    unlisted = []

    nets = report.get("detailed_net_timings")
    if nets is None:
        print("error: the report has no net timings; run nextpnr with --detailed-timing-report")
        return 1

    clock_to_q = {}
    for path in report.get("critical_paths", []):
        for step in path.get("path", []):
            if step.get("type") == "clk-to-q":
                clock_to_q[step["from"]["cell"]] = step["delay"]

    failures = []
    found = 0
    resets = 0
    print(f"{'net':<48} {'from':<12} {'to':<12} {'ns':>6} {'bound':>6}  result")
    for net in nets:
        source = clock_of(net.get("event"))
        if source is None or (args.match and not re.search(args.match, net["net"])):
            continue
        for end in net.get("endpoints", []):
            target = clock_of(end.get("event"))
            if target is None or target == source:
                continue
            item = None
            if table:
                source_clock = table_clock(table["clocks"], source)
                target_clock = table_clock(table["clocks"], target)
                item = crossings.match_path(paths, source_clock or source, target_clock or target,
                                            net.get("driver", ""), end["cell"], end.get("port") == "LSR")
                if item is None:
                    unlisted.append(f"{net.get('driver')} ({source}) to {end['cell']} {end.get('port')} "
                                    f"({target}) on {net['net']}")
                else:
                    found_bits[id(item)].add((end["cell"], end.get("port")))
            # asynchronous reset assertion has no bound
            if end.get("port") == "LSR":
                resets += 1
                continue
            found += 1
            source_name, source_period = period_of(periods, source)
            target_name, target_period = period_of(periods, target)
            if source_period is None or target_period is None:
                failures.append(f"{net['net']}: no FREQUENCY for {source} or {target}")
                continue
            bound = min(source_period, target_period)
            delay = clock_to_q.get(net.get("driver"), DEFAULT_CLOCK_TO_Q) + max(end["delay"])
            ok = delay <= bound
            logic_allowed = item is not None and item["kind"] == "data"
            if net.get("port") != "Q" and not logic_allowed:
                ok = False
                failures.append(f"{net['net']}: logic between the source register and {end['cell']}")
            elif not ok:
                failures.append(f"{net['net']} to {end['cell']}: {delay:.3f} ns above {bound:.3f} ns")
            print(f"{net['net'][:48]:<48} {source_name[:12]:<12} {target_name[:12]:<12} "
                  f"{delay:>6.3f} {bound:>6.3f}  {'pass' if ok else 'FAIL'}")

    print(f"{found} crossing bits checked, {resets} reset arcs without a bound")
    if found < args.expect:
        failures.append(f"{found} crossing bits found, at least {args.expect} expected")

    # a register path must be found bit for bit; the words of a FIFO cross
    # through distributed RAM, whose write the report does not time, so a
    # data path is bounded where the report shows it and is not required
    if table:
        print(f"{'no.':>3} {'path':<44} {'kind':<9} {'found':>6} {'table':>6}")
        for item in paths:
            count = len(found_bits[id(item)])
            expected = item["bits"] if item["kind"] == "register" else "-"
            print(f"{item['crossing']:>3} {item['name'][:44]:<44} {item['kind']:<9} {count:>6} {expected:>6}")
            if item["kind"] == "register" and count != item["bits"]:
                failures.append(f"crossing {item['crossing']}, {item['name']}: {count} bits found in the "
                                f"routed design, the table gives {item['bits']}")
        for line in unlisted[:40]:
            failures.append(f"unlisted crossing: {line}")
        if len(unlisted) > 40:
            failures.append(f"{len(unlisted) - 40} more unlisted crossings")
    for line in failures:
        print(f"error: {line}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
