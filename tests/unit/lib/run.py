#!/usr/bin/env python3

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

LIB = sorted(str(p) for p in (ROOT / "rtl/lib").glob("*.sv"))
PRIMS = sorted(str(p) for p in (ROOT / "tests/tb/ecp5_sim").glob("*.sv"))

# testbench, builds, extra run arguments, text the log must contain
TESTS = [
    ("tb_sram", ["behav", "ecp5"], [], None),
    ("tb_sram_collision", ["behav"], ["+verilator+error+limit+10"], "in the same cycle"),
    ("tb_clock", ["behav", "ecp5"], [], None),
    ("tb_secded", ["behav"], [], None),
    ("tb_secded_equiv", ["behav"], [], None),
    ("tb_ecc_ram", ["behav", "ecp5"], [], None),
    ("tb_fifo_sync", ["behav", "ecp5"], [], None),
    ("tb_fifo_async", ["behav", "ecp5"], [], None),
    ("tb_arbiter", ["behav"], [], None),
    ("tb_ecp5_prims", ["ecp5"], [], None),
]

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


def sources(build):
    wrap = sorted(str(p) for p in (ROOT / "rtl/wrap" / build).glob("*.sv"))
    return wrap + LIB + (PRIMS if build == "ecp5" else [])


def run_one(out, name, build, plusargs, needle):
    work = out / build / name
    work.mkdir(parents=True, exist_ok=True)
    log = work / "run.log"
    compile_cmd = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-WIDTH", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
        "--top", name, "-Mdir", str(work / "obj"), "-o", "sim",
        *sources(build), str(HERE / f"{name}.sv"),
    ]
    try:
        built = subprocess.run(compile_cmd, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return name, build, 0, 1, "compile timed out"
    if built.returncode != 0:
        log.write_text(built.stdout + built.stderr)
        return name, build, 0, 1, f"compile failed, see {log}"
    try:
        ran = subprocess.run([str(work / "obj" / "sim"), *plusargs],
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return name, build, 0, 1, "simulation timed out"
    text = ran.stdout + ran.stderr
    log.write_text(text)
    counts = RESULT.findall(text)
    if not counts:
        return name, build, 0, 1, f"no result line, see {log}"
    passed, failed = (int(x) for x in counts[-1])
    if needle is not None and needle not in text:
        failed += 1
    elif ran.returncode != 0 and needle is None:
        failed += 1
    return name, build, passed, failed, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/unit/lib"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    jobs = [(name, build, plusargs, needle)
            for name, builds, plusargs, needle in TESTS
            for build in builds
            if not args.only or name in args.only]
    total_passed = total_failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, build, passed, failed, note in pool.map(lambda j: run_one(out, *j), jobs):
            total_passed += passed
            total_failed += failed
            print(f"{name:20s} {build:6s} {passed} passed, {failed} failed {note}".rstrip())
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed or not jobs else 0


if __name__ == "__main__":
    sys.exit(main())
