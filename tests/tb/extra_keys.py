#!/usr/bin/env python3
"""usage: extra_keys.py SCENARIO.json OUTDIR, after tools/scenario2tb.py has written OUTDIR"""
import importlib.util
import json
import sys
from pathlib import Path

US = 1000
ROOT = Path(__file__).resolve().parents[2]
OPERATIONS = {"write": 1, "read": 2}


def fail(text):
    sys.exit(f"extra_keys: {text}")


def load_scenario2tb():
    spec = importlib.util.spec_from_file_location("scenario2tb", ROOT / "tools" / "scenario2tb.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def field(entry, name, low, high):
    value = entry.get(name)
    if not isinstance(value, int) or not low <= value <= high:
        fail(f"{name} of {entry} is not from {low} to {high}")
    return value


def resets(stimulus):
    """(time, domain bits) of each reset, and (time, port) of each frame sent as a reset ends."""
    domains, frames = [], []
    for line in stimulus.splitlines():
        words = line.split()
        if words and words[0] == "reset":
            domains.append((int(words[1]), int(words[2], 16)))
        elif words and words[0] == "edge_ack":
            frames.append((domains[-1][0], int(words[1])))
    return domains, frames


def main():
    if len(sys.argv) != 3:
        fail("usage: extra_keys.py SCENARIO.json OUTDIR")
    out = Path(sys.argv[2])
    try:
        scenario = json.loads(Path(sys.argv[1]).read_text())
        stimulus = (out / "stimulus.txt").read_text()
    except (OSError, ValueError) as error:
        fail(str(error))
    registers = load_scenario2tb()
    end = scenario["end"]
    lines = []

    # in-band status, {duplex, speed, link}, from its time on
    for entry in sorted(scenario.get("phy_status", []), key=lambda item: item["time"]):
        port = field(entry, "port", 0, 3)
        nibble = field(entry, "duplex", 0, 1) << 3 | field(entry, "speed", 0, 3) << 1 | field(entry, "link", 0, 1)
        if not 0 <= entry["time"] <= end:
            fail(f"phy status {entry} lies outside the run")
        lines.append(f"phy_status {entry['time']} {port} {nibble:x}")

    # carrier extension, sent in the next idle cycles
    for entry in sorted(scenario.get("phy_extension", []), key=lambda item: item["time"]):
        if not 0 <= entry["time"] <= end:
            fail(f"carrier extension {entry} lies outside the run")
        lines.append(f"phy_extension {entry['time']} {field(entry, 'port', 0, 3)} "
                     f"{field(entry, 'cycles', 1, 1 << 20):x}")

    # register files of the management phys, and the frames a case commands
    for entry in scenario.get("mdio_phys", []):
        lines.append(f"mdio_register {field(entry, 'phy', 0, 31)} {field(entry, 'reg', 0, 31)} "
                     f"{field(entry, 'value', 0, 0xFFFF):x}")
    for entry in scenario.get("mdio_frames", []):
        if entry.get("op") not in OPERATIONS:
            fail(f"mdio frame {entry} is neither a write nor a read")
        lines.append(f"mdio_frame {OPERATIONS[entry['op']]} {field(entry, 'phy', 0, 31)} "
                     f"{field(entry, 'reg', 0, 31)} {field(entry, 'data', 0, 0xFFFF):x}")

    for entry in scenario.get("register_polls", []):
        if not 0 <= entry["time"] <= end:
            fail(f"register poll {entry} lies outside the run")
        mask = entry.get("mask", 0xFFFFFFFF)
        lines.append(f"reg_poll {entry['time']} {registers.register_address(entry):x} "
                     f"{entry['value'] & mask:x} {mask:x} {entry['within']} {registers.register_label(entry)}")

    # a frame sent at the end of a port or core reset is seen by that port's
    # MAC, and a reset of the port clears the count
    domains, edges = resets(stimulus)
    for slot, entry in enumerate(scenario.get("register_differences", [])):
        since, time = entry["since"], entry["time"]
        if not 0 <= since < time <= end:
            fail(f"register difference {entry} needs 0 <= since < time <= end")
        address = registers.register_address(entry)
        low = entry["value"]
        high = entry.get("at_most", low)
        if entry["reg"] == "rx_frames":
            if any(since <= time_reset <= time and bits >> entry["port"] & 1 for time_reset, bits in domains):
                fail(f"register difference {entry} spans a reset of its port, which clears rx_frames")
            extra = sum(1 for reset, port in edges if port == entry["port"] and since < reset < time)
            low, high = low + extra, high + extra
        label = registers.register_label(entry)
        lines.append(f"reg_mark {since} {address:x} {slot} {label}")
        lines.append(f"reg_difference {time} {address:x} {slot} {low:x} {high:x} {label}")

    # a host that keeps the producer of a qp ahead of its records, up to the
    # qp's last message, and writes it at most once in every_us
    for entry in scenario.get("qps", []):
        follow = entry.get("follow")
        if follow is None:
            continue
        ahead = field(follow, "ahead", 1, 1 << 15)
        count = field(follow, "count", 1, 1 << 15)
        every = field(follow, "every_us", 1, 1000) if "every_us" in follow else 1
        start = entry.get("start_msn", 0) % (1 << 16)
        if entry.get("producer", 0) % (1 << 16) != (start + min(ahead, count)) % (1 << 16):
            fail(f"qp {entry['qp']} follows its records, so its producer must start at start_msn + {min(ahead, count)}")
        address = registers.register_address({"reg": "producer", "qp": entry["qp"]})
        lines.append(f"host_follow {entry['qp']} {ahead} {count} {start} {address:x} {every}")

    (out / "extra.txt").write_text("".join(line + "\n" for line in lines) or "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
