#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests/mutants.csv"
FIELDS = ["id", "file", "line", "operator", "before", "after", "check", "state"]

# fixed operator list, tried in this order on a drawn line
OPERATORS = [
    ("equality", r"==", "!="),
    ("inequality", r"!=", "=="),
    ("less", r"(?<![<=])<(?![<=])", "<="),
    ("less-equal", r"<=(?=\s*[\w(])", "<"),
    ("and", r"&&", "||"),
    ("or", r"\|\|", "&&"),
    ("constant", r"(?<![\w'])([1-9][0-9]*)(?![\w'])", None),
    ("io-type", r"LVCMOS25", "LVCMOS33"),
]

# files the draw takes lines from, with the check that must catch a fault there
TARGETS = {
    "rtl/core/rrs_tracker_bank.sv": "tests/unit/tracker/run.sh quick",
    "rtl/core/rrs_port_rx.sv": "tests/unit/port/run.sh",
    "rtl/core/rrs_payload_alloc.sv": "python3 tests/unit/payload/run.py --out build/mutant",
    "rtl/lib/rrs_secded_dec.sv": "python3 tests/unit/lib/run.py --out build/mutant tb_secded",
    "constraints/rrs.lpf": "python3 tools/check_lpf.py constraints/rrs.lpf {root}/build/top/rrs_top.json",
}


def load():
    if not TABLE.exists():
        return []
    with TABLE.open() as f:
        return list(csv.DictReader(f))


def save(rows):
    with TABLE.open("w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_part(text):
    return text.split("//", 1)[0] if not text.lstrip().startswith("#") else ""


def mutate_line(text, operator):
    name, pattern, replacement = operator
    code = code_part(text) if name != "io-type" else text
    match = re.search(pattern, code)
    if not match:
        return None
    # a <= that follows the target of a statement is a non-blocking
    # assignment, not a compare, and changing it would not build
    if name == "less-equal" and re.match(r"\s*[A-Za-z_][\w.]*(\[[^\]]*\])*\s*$", code[:match.start()]):
        return None
    if name == "constant":
        new = str(int(match.group(1)) + 1)
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


def draw(count, seed, files):
    rows = load()
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(seed)
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        path = generator.choice(files)
        lines = (ROOT / path).read_text().splitlines()
        number = generator.randrange(len(lines))
        text = lines[number]
        if (path, str(number + 1)) in taken or not text.strip():
            continue
        if path.endswith(".sv") and (text.strip().startswith("//") or "assert" in text):
            continue
        for operator in OPERATORS:
            if operator[0] == "io-type" and not path.endswith(".lpf"):
                continue
            changed = mutate_line(text, operator)
            if changed is not None and changed != text:
                # a new row takes the next id after the highest in the table
                next_id = max([int(row["id"]) for row in rows] + [0]) + 1
                rows.append({"id": str(next_id), "file": path, "line": str(number + 1),
                             "operator": operator[0], "before": text, "after": changed,
                             "check": TARGETS[path], "state": "drawn"})
                taken.add((path, str(number + 1)))
                added += 1
                break
    save(rows)
    print(f"{added} rows added, {len(rows)} in the table")


def copy_tree(destination):
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    for name in listed:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir(exist_ok=True)


def needs_netlist(row):
    return "rrs_top.json" in row["check"]


def run(selected, timeout, netlist="all", least=3):
    rows = load()
    if not rows:
        sys.exit("no mutant table")
    caught = missed = equivalent = gone = 0
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        # rows checked against the synthesized netlist run after synthesis
        if netlist == "none" and needs_netlist(row) or netlist == "only" and not needs_netlist(row):
            continue
        if row["state"] == "equivalent":
            equivalent += 1
            print(f"mutant {row['id']:>3}  equivalent, listed: {row['file']}:{row['line']}")
            continue
        path = ROOT / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        number = int(row["line"]) - 1
        if number >= len(lines) or lines[number].rstrip("\n") != row["before"]:
            gone += 1
            print(f"MUTANT {row['id']:>3}  line gone from {row['file']}:{row['line']}")
            continue
        with tempfile.TemporaryDirectory(prefix="rrs-mutant-") as scratch:
            copy = Path(scratch)
            copy_tree(copy)
            mutated = copy / row["file"]
            text = mutated.read_text().splitlines(keepends=True)
            text[number] = row["after"] + "\n"
            mutated.write_text("".join(text))
            command = row["check"].format(root=ROOT)
            try:
                result = subprocess.run(command, shell=True, cwd=copy, capture_output=True,
                                        text=True, timeout=timeout)
                failed = result.returncode != 0
                why = f"exit {result.returncode}"
            except subprocess.TimeoutExpired:
                failed = True
                why = "time-out"
        if failed:
            caught += 1
            print(f"mutant {row['id']:>3}  caught ({why}): {row['file']}:{row['line']} {row['operator']}")
        else:
            missed += 1
            print(f"MUTANT {row['id']:>3}  MISSED: {row['file']}:{row['line']} {row['operator']}")
            print(f"             {row['before'].strip()}  ->  {row['after'].strip()}")
    print(f"mutants: {caught} caught, {missed} missed, {equivalent} equivalent, {gone} gone")
    return 0 if missed == 0 and gone == 0 and caught >= least else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="verb", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--file", action="append", choices=sorted(TARGETS))
    r = sub.add_parser("run")
    r.add_argument("ids", nargs="*")
    r.add_argument("--timeout", type=int, default=900)
    r.add_argument("--netlist", choices=("all", "none", "only"), default="all",
                   help="run the rows whose check reads the synthesized netlist, none of them, or only them")
    r.add_argument("--least", type=int, default=3, help="fewest rows that must be caught")
    args = parser.parse_args()
    if args.verb == "draw":
        draw(args.count, args.seed, args.file or sorted(TARGETS))
        return 0
    return run(set(args.ids), args.timeout, args.netlist, args.least)


if __name__ == "__main__":
    sys.exit(main())
