#!/usr/bin/env python3
"""Compare the message unit's outputs with those of an earlier revision, cycle by cycle."""

# usage: tests/unit/msgunit/lockstep.py REV [--core] [--plant] [--out DIR]
# the other message-unit files come from the working tree for both sides

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SOURCE = "rtl/core/rrs_msgunit.sv"
PLANT = ("assign cr_ok = cr_fill <= 4'd5;", "assign cr_ok = cr_fill <= 4'd1;")

UNIT_FILES = [
    "rtl/core/rrs_pkg.sv", "rtl/core/rrs_msgunit_pkg.sv", "rtl/lib/rrs_secded_enc.sv",
    "rtl/lib/rrs_secded_dec.sv", "rtl/lib/rrs_ecc_ram.sv", "rtl/lib/rrs_fifo_sync.sv",
    "rtl/core/rrs_msgunit_pick.sv", "rtl/core/rrs_msgunit_wait.sv", SOURCE,
    "rtl/wrap/behav/rrs_sram_1r1w.sv",
]


def fail(message):
    print(f"FAIL lockstep: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def reference(rev, plant):
    shown = subprocess.run(["git", "show", f"{rev}:{SOURCE}"], cwd=ROOT, capture_output=True, text=True)
    if shown.returncode != 0:
        fail(f"no {SOURCE} at {rev}: {shown.stderr.strip()}")
    text = shown.stdout
    text, renamed = re.subn(r"^module rrs_msgunit$", "module rrs_msgunit_ref", text, flags=re.M)
    if renamed != 1:
        fail(f"{SOURCE} at {rev} has no line 'module rrs_msgunit'")
    if plant:
        if text.count(PLANT[0]) != 1:
            fail(f"the planted line does not occur once at {rev}: {PLANT[0]}")
        text = text.replace(*PLANT)
    return text


def ports(text):
    header = text[text.index("module rrs_msgunit_ref\n"):]
    header = header[header.index("(\n") + 2:header.index("\n);")]
    found = []
    for line in header.splitlines():
        line = line.strip().rstrip(",")
        if not line:
            continue
        m = re.fullmatch(r"(input|output)\s+(.*?)\s*(\w+)", line)
        if not m:
            fail(f"port line not understood: {line}")
        found.append(m.groups())
    if not found:
        fail("no ports found")
    return found


def checker(port_list):
    lines = ["module msgunit_lockstep", "  import rrs_pkg::*;", "  import rrs_msgunit_pkg::*;", "("]
    lines.append(",\n".join(f"  input {kind} {name}" for _, kind, name in port_list))
    lines.append(");")
    for direction, kind, name in port_list:
        if direction == "output":
            lines.append(f"  {kind} ref_{name};")
    connections = ",\n".join(
        f"    .{name} ({'ref_' + name if direction == 'output' else name})" for direction, _, name in port_list)
    lines.append(f"  rrs_msgunit_ref reference (\n{connections}\n  );")
    lines.append("  int differences = 0;")
    lines.append("  always @(negedge clk)")
    lines.append("    if (rst_n) begin")
    for direction, _, name in port_list:
        if direction == "output":
            lines.append(f"      if ({name} !== ref_{name}) begin")
            lines.append("        differences++;")
            lines.append(f"        if (differences <= 10) $display(\"lockstep %t: {name} %h, reference %h\","
                         f" $time, {name}, ref_{name});")
            lines.append("      end")
    lines.append("    end")
    lines.append("  final $display(\"lockstep differences %0d\", differences);")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind rrs_msgunit msgunit_lockstep lockstep (.*);")
    return "\n".join(lines) + "\n"


def count_differences(log):
    text = log.read_text(errors="replace") if log.exists() else ""
    counts = [int(n) for n in re.findall(r"^lockstep differences (\d+)$", text, re.M)]
    return counts, text


def run_unit(out, extra):
    if not shutil.which("verilator"):
        fail("missing tool: verilator")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-O2", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_msgunit", "-Mdir", str(out / "obj"), *UNIT_FILES, *extra,
         "tests/unit/msgunit/tb_msgunit.sv"], cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"build failed, see {out / 'build.log'}")
    log = out / "run.log"
    with log.open("w") as handle:
        subprocess.run([str(out / "obj" / "Vtb_msgunit"), "+verilator+seed+1"], cwd=ROOT, stdout=handle,
                       stderr=subprocess.STDOUT, timeout=1800)
    counts, text = count_differences(log)
    suite = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    return [("unit", counts, bool(suite) and suite[-1][1] == "0" and "%Error" not in text, log)]


def run_core(out, extra):
    env = dict(os.environ, RRS_OUT=str(out / "core"), RRS_TB_EXTRA=" ".join(extra))
    subprocess.run(["tests/unit/core/run.sh", "behav"], cwd=ROOT, env=env, stdout=subprocess.DEVNULL,
                   stderr=subprocess.STDOUT, timeout=3600)
    results = []
    logs = sorted((out / "core" / "behav").glob("*/run.log"))
    if not logs:
        fail(f"no core case ran, see {out / 'core' / 'behav'}")
    for log in logs:
        counts, text = count_differences(log)
        suite = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
        ok = bool(suite) and suite[-1][1] == "0" and "%Error" not in text
        results.append((log.parent.name, counts, ok, log))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rev")
    parser.add_argument("--core", action="store_true")
    parser.add_argument("--plant", action="store_true")
    parser.add_argument("--out", default=str(ROOT / "build" / "msgunit" / "lockstep"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("obj", "core"):
        shutil.rmtree(out / stale, ignore_errors=True)
    text = reference(args.rev, args.plant)
    (out / "reference.sv").write_text(text)
    (out / "checker.sv").write_text(checker(ports(text)))
    extra = [str(out / "reference.sv"), str(out / "checker.sv")]

    results = run_core(out, extra) if args.core else run_unit(out, extra)
    passed = failed = 0
    for name, counts, ok, log in results:
        if not counts:
            print(f"FAIL {name}: no lockstep result, see {log}")
            failed += 1
        elif args.plant:
            # a planted reference only has to differ somewhere
            print(f"{'differs' if sum(counts) else 'same'} {name}: {sum(counts)} differences")
            passed += 1 if sum(counts) else 0
        elif sum(counts) or not ok:
            print(f"FAIL {name}: {sum(counts)} differences, suite {'passed' if ok else 'failed'}, see {log}")
            failed += 1
        else:
            print(f"pass {name}: no differences")
            passed += 1
    if args.plant:
        caught = passed > 0 and failed == 0
        passed, failed = (1, 0) if caught else (0, 1)
        print("planted reference " + ("caught" if caught else "not caught"))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
