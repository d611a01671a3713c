#!/usr/bin/env python3
"""usage: tools/rate_table.py SIM.LOG...

Prints the rate figures of full-length runs as one table, a row per log. A log
without one of the figures, or without its result line, fails.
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
    "result": r"^([0-9]+) passed, ([0-9]+) failed$",
}
PORT = rf"^rate: port ([0-3]): {NUMBER} frames in {NUMBER} us, {NUMBER} frames/s, payload {NUMBER} MB/s, " \
       rf"line occupancy {NUMBER}%$"

COLUMNS = ("case", "result", "frames/s (4 ports)", "payload MB/s", "per port frames/s", "placed MB/s",
           "records MB/s", "peak cells", "mean cells (halves)", "drain us", "peak requests desc/xlat/emu",
           "peak pool", "desc us mean/max", "xlat us mean/max", "M act/s", "commands %", "data %", "SDRAM MB/s")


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
    missing = [key for key in FIGURES if key not in found]
    missing += [f"port {port}" for port in range(4) if port not in ports]
    if missing:
        return None, missing
    passed, failed = found["result"]
    rates = [float(ports[port][2]) for port in range(4)]
    row = (Path(path).parent.name,
           f"{passed} passed, {failed} failed",
           f"{float(found['frames'][0]):,.0f}",
           found["frames"][1],
           f"{min(rates):,.0f} to {max(rates):,.0f}",
           found["placed"][0],
           found["placed"][1],
           f"{found['cells'][0]} of {found['cells'][1]}",
           f"{found['cells'][2]}, {found['cells'][3]}",
           found["drain"][0],
           "/".join(found["flight"][:3]),
           f"{found['flight'][3]} of {found['flight'][4]}",
           "/".join(found["latency"][:2]),
           "/".join(found["latency"][2:]),
           found["commands"][1],
           found["use"][0],
           found["use"][1],
           found["use"][2])
    return row, []


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 2
    rows = []
    bad = 0
    for path in paths:
        if not Path(path).exists():
            print(f"FAIL {path}: no log")
            bad += 1
            continue
        row, missing = read(path)
        if row is None:
            print(f"FAIL {path}: no figure for {', '.join(missing)}")
            bad += 1
            continue
        rows.append(row)
    if rows:
        print("| " + " | ".join(COLUMNS) + " |")
        print("|" + "---|" * len(COLUMNS))
        for row in rows:
            print("| " + " | ".join(row) + " |")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
