#!/usr/bin/env python3
"""Check every clock of an LPF against a nextpnr report and its log."""

import argparse
import json
import os
import re
import sys


def lpf_clocks(text):
    text = re.sub(r"#[^\n]*", "", text)
    clocks = []
    for statement in text.split(";"):
        m = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', statement, re.I)
        if m:
            clocks.append((m.group(2), float(m.group(3))))
    return clocks


def find_fmax(fmax, name):
    """nextpnr renames a promoted clock, e.g. clk_tx to $glbnet$clk_tx."""
    for key, value in fmax.items():
        bare = key[len("$glbnet$"):] if key.startswith("$glbnet$") else key
        if bare == name or bare.startswith(name + "$"):
            return key, value
    return None, None


def clock_sinks(routed, name):
    """Cell types and ports that a clock net drives, from a routed netlist."""
    module = next(iter(routed["modules"].values()))
    bits = set()
    for key, net in module["netnames"].items():
        if key == name or key.startswith(name + "$"):
            bits.update(b for b in net["bits"] if isinstance(b, int))
    sinks = set()
    for cell in module["cells"].values():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and bits.intersection(connected):
                sinks.add((cell["type"], port))
    return sinks


def check_run(clocks, run):
    """Print the clock table of one place-and-route run; return its failures."""
    bitstream = os.path.join(run, "rrs_top.bit")
    if not os.path.isfile(bitstream) or os.path.getsize(bitstream) == 0:
        return [f"no bitstream {bitstream}"]
    try:
        with open(f"{run}/report.json") as f:
            report = json.load(f)
        with open(f"{run}/pnr.log") as f:
            log = f.read()
        routed = None
        try:
            with open(f"{run}/routed.json") as f:
                routed = json.load(f)
        except FileNotFoundError:
            pass
    except (OSError, json.JSONDecodeError) as exc:
        return [f"cannot read the run: {exc}"]

    failures = []
    fmax = report.get("fmax", {})
    print(f"{'clock':<16} {'target MHz':>10} {'Fmax MHz':>10}  result")
    for name, target in clocks:
        key, value = find_fmax(fmax, name)
        if key is None:
            quiet = re.search(r"Clock '(\$glbnet\$)?%s(\$[^']*)?' has no interior paths" % re.escape(name), log)
            sinks = clock_sinks(routed, name) if routed else set()
            if quiet:
                print(f"{name:<16} {target:>10.2f} {'-':>10}  no paths inside the clock")
            elif sinks and all(sink == ("EHXPLLL", "CLKI") for sink in sinks):
                print(f"{name:<16} {target:>10.2f} {'-':>10}  PLL reference only")
            else:
                print(f"{name:<16} {target:>10.2f} {'-':>10}  FAIL, no timing result")
                failures.append(f"{name}: no timing result, the clock drives nothing that is timed")
            continue
        achieved = value.get("achieved", 0.0)
        ok = achieved >= target
        print(f"{name:<16} {target:>10.2f} {achieved:>10.2f}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"{name}: {achieved:.2f} MHz below {target:.2f} MHz")

    for key in fmax:
        if not any(find_fmax({key: None}, name)[0] for name, _ in clocks):
            failures.append(f"{key}: timed clock without a FREQUENCY constraint")

    # hold is only in the log
    counts = [int(n) for n in re.findall(r"(\d+) Hold/min time violations", log)]
    paths = re.findall(r"Hold/min time violation for [^\n]*", log)
    hold = max(counts + [len(paths)])
    print(f"hold violations: {hold}")
    if hold:
        failures.append(f"{hold} hold violations")
        for line in paths[:10]:
            print(f"  {line}")

    for line in re.findall(r"Max delay [^\n]*", log)[-12:]:
        print(f"  {line.strip()}")

    if re.search(r"^ERROR:", log, re.M):
        failures.append("the log contains an error")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+",
                        help="run folders holding rrs_top.bit, report.json, pnr.log and routed.json; the first "
                             "is the committed seed")
    parser.add_argument("--lpf", default="constraints/rrs.lpf")
    args = parser.parse_args()

    try:
        with open(args.lpf) as f:
            clocks = lpf_clocks(f.read())
    except OSError as exc:
        print(f"error: {exc}")
        return 1
    if not clocks:
        print("error: no FREQUENCY constraint in the LPF")
        return 1

    results = []
    unpacked = []
    for run in args.runs:
        print(f"== {run}")
        failures = check_run(clocks, run)
        for line in failures:
            print(f"error: {line}")
        print("FAIL" if failures else "PASS")
        results.append(not failures)
        if failures and failures[0].startswith("no bitstream"):
            unpacked.append(run)

    # the committed seed must pass, and one of the others when there are
    # others; a run that did not pack fails the whole check, whichever it is
    ok = results[0] and (len(results) == 1 or any(results[1:])) and not unpacked
    if len(results) > 1:
        print(f"{sum(results)} of {len(results)} runs pass; "
              f"{'the committed seed and another pass' if ok else 'not closed'}")
    if unpacked:
        print(f"{len(unpacked)} runs without a bitstream: {' '.join(unpacked)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
