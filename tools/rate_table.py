#!/usr/bin/env python3
"""usage: tools/rate_table.py SIM.LOG...

Prints the rate figures of full-length runs as one table, a row per log. A log
without one of the figures, or without its result line, fails, and the figure
shows as a dash. The testbench's failed rate checks follow the table.
"""
import re
import sys
from pathlib import Path

NUMBER = r"([-0-9.]+)"
FIGURES = {
    "frames": rf"^rate: all ports: {NUMBER} frames/s, payload {NUMBER} MB/s$",
    "placed": rf"^rate: placed {NUMBER} MB/s, completion records {NUMBER} MB/s$",
    "cells": rf"^rate: cells in use: peak {NUMBER} of {NUMBER}, mean {NUMBER} in the first half "
             rf"of the window and {NUMBER} in the second$",
    "drain": rf"^rate: every cell free {NUMBER} us after the last frame ends$",
    "flight": rf"^rate: in flight: peak {NUMBER} descriptor requests, {NUMBER} translation requests, "
              rf"{NUMBER} emulator requests, {NUMBER} of {NUMBER} pool entries$",
    "latency": rf"^rate: request to response: descriptors mean {NUMBER} us, longest {NUMBER} us; "
               rf"translations mean {NUMBER} us, longest {NUMBER} us$",
    "commands": rf"^rate: sdram: {NUMBER} cycles, {NUMBER} M activations/s, {NUMBER} M reads/s, "
                rf"{NUMBER} M writes/s, {NUMBER} M precharges/s, {NUMBER} M refreshes/s$",
    "use": rf"^rate: sdram: commands in {NUMBER}% of cycles, data in {NUMBER}% of cycles, "
           rf"{NUMBER} MB/s of {NUMBER}$",
    "records": rf"^rate: completions: {NUMBER} of {NUMBER} records, at most {NUMBER} us after the end of the "
               rf"frame of the same number \(record {NUMBER}\), at most {NUMBER} records behind, bound {NUMBER} us$",
    "resume": rf"^rate: completions after the traffic: {NUMBER} of {NUMBER} records by {NUMBER} us after the last "
              rf"frame ends, the last at {NUMBER} us, limit {NUMBER} us$",
    "result": r"^([0-9]+) passed, ([0-9]+) failed$",
}
PORT = rf"^rate: port ([0-3]): {NUMBER} frames in {NUMBER} us, {NUMBER} frames/s, payload {NUMBER} MB/s, " \
       rf"line occupancy {NUMBER}%$"

COLUMNS = ("case", "result", "frames/s (4 ports)", "payload MB/s", "per port frames/s", "placed MB/s",
           "records MB/s", "peak cells", "mean cells (halves)", "drain us", "peak requests desc/xlat/emu",
           "peak pool", "desc us mean/max", "xlat us mean/max", "records", "record lag us (bound)", "records behind",
           "last record after traffic us (limit)",
           "M act/s", "commands %", "data %", "SDRAM MB/s")


def read(path):
    text = Path(path).read_text(errors="replace").splitlines()
    found = {}
    ports = {}
    for line in text:
        for key, pattern in FIGURES.items():
            match = re.match(pattern, line)
            if match:
                found[key] = match.groups()
        match = re.match(PORT, line)
        if match:
            ports[int(match.group(1))] = match.groups()[1:]
    stalls = [line for line in text if line.startswith("FAIL rate:")]
    missing = [key for key in FIGURES if key not in found]
    missing += [f"port {port}" for port in range(4) if port not in ports]

    # a figure that is missing shows as a dash, and the log fails
    def field(key, text):
        return text(found[key]) if key in found else "-"

    rates = [float(ports[port][2]) for port in sorted(ports)]
    # a log of tests/tb/run.sh lies in BUILD/cases/CASE
    folder = Path(path).parent
    name = folder.name
    if folder.parent.name == "cases":
        name = f"{name} ({folder.parent.parent.name})"
    row = (name,
           field("result", lambda f: f"{f[0]} passed, {f[1]} failed"),
           field("frames", lambda f: f"{float(f[0]):,.0f}"),
           field("frames", lambda f: f[1]),
           f"{min(rates):,.0f} to {max(rates):,.0f}" if len(rates) == 4 else "-",
           field("placed", lambda f: f[0]),
           field("placed", lambda f: f[1]),
           field("cells", lambda f: f"{f[0]} of {f[1]}"),
           field("cells", lambda f: f"{f[2]}, {f[3]}"),
           field("drain", lambda f: f[0]),
           field("flight", lambda f: "/".join(f[:3])),
           field("flight", lambda f: f"{f[3]} of {f[4]}"),
           field("latency", lambda f: "/".join(f[:2])),
           field("latency", lambda f: "/".join(f[2:])),
           field("records", lambda f: f"{f[0]} of {f[1]}"),
           field("records", lambda f: f"{f[2]} ({f[5]})"),
           field("records", lambda f: f[4]),
           field("resume", lambda f: f"{f[3]} ({f[4]})"),
           field("commands", lambda f: f[1]),
           field("use", lambda f: f[0]),
           field("use", lambda f: f[1]),
           field("use", lambda f: f[2]))
    return row, missing, stalls


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    rows = []
    stalls = []
    bad = 0
    for path in paths:
        if not Path(path).exists():
            print(f"FAIL {path}: no log")
            bad += 1
            continue
        row, missing, lines = read(path)
        stalls += [f"{row[0]}: {line}" for line in lines]
        if missing:
            print(f"FAIL {path}: no figure for {', '.join(missing)}")
            bad += 1
        rows.append(row)
    if rows:
        print("| " + " | ".join(COLUMNS) + " |")
        print("|" + "---|" * len(COLUMNS))
        for row in rows:
            print("| " + " | ".join(row) + " |")
    for line in stalls:
        print(line)
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
