#!/usr/bin/env python3
"""Line coverage of the RTL from the coverage files of testbench runs."""

import argparse
import collections
import os
import shutil
import subprocess
import sys


def read_info(path):
    """lcov records: SF names the file, DA gives line and hit count."""
    lines = collections.defaultdict(dict)
    current = None
    with open(path) as handle:
        for raw in handle:
            raw = raw.strip()
            if raw.startswith("SF:"):
                current = raw[3:]
            elif raw.startswith("DA:") and current is not None:
                fields = raw[3:].split(",")
                if len(fields) < 2:
                    raise ValueError(f"unparsed line in {path}: {raw}")
                line, hits = int(fields[0]), int(fields[1])
                lines[current][line] = max(lines[current].get(line, 0), hits)
            elif raw == "end_of_record":
                current = None
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", help="coverage.dat files written by Verilator")
    parser.add_argument("--under", default="rtl/", help="count only files below this folder")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of lines")
    parser.add_argument("--info", default="coverage.info", help="merged lcov file to write")
    args = parser.parse_args()

    tool = shutil.which("verilator_coverage")
    if tool is None:
        print("missing tool: verilator_coverage")
        return 1
    missing = [path for path in args.data if not os.path.isfile(path)]
    if missing:
        print(f"missing coverage file: {missing[0]}")
        return 1
    result = subprocess.run([tool, "--write-info", args.info, *args.data],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(args.info):
        print(f"verilator_coverage failed: {result.stderr.strip()}")
        return 1

    lines = read_info(args.info)
    under = os.path.normpath(args.under)
    total = hit = 0
    rows = []
    for path, points in sorted(lines.items()):
        relative = os.path.relpath(path) if os.path.isabs(path) else path
        if not os.path.normpath(relative).startswith(under + os.sep):
            continue
        covered = sum(1 for count in points.values() if count > 0)
        rows.append((relative, covered, len(points)))
        total += len(points)
        hit += covered
    if total == 0:
        print(f"no coverage points below {args.under}")
        return 1

    for relative, covered, count in sorted(rows, key=lambda row: row[1] / row[2]):
        print(f"{100.0 * covered / count:6.1f}%  {covered:5d} of {count:5d}  {relative}")
    percent = 100.0 * hit / total
    verdict = "PASS" if percent >= args.minimum else "FAIL"
    print(f"{verdict} line coverage {percent:.1f}% ({hit} of {total} lines in {len(rows)} files), "
          f"minimum {args.minimum:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
