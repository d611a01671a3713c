#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tools"))
from scenario2tb import register_address  # noqa: E402

CYCLE_NS = 20
PSN_MOD = 1 << 24

QP_REGISTER = {"enable": 0x00, "start_psn": 0x04, "start_msn": 0x08, "producer": 0x18}
GLOBAL_REGISTER = {"cq_consumer": 0x02C}
CORE_SPACE = 0x100000
OUTCOME_CODE = {"placed": 0, "length_error": 1, "fault": 2, "wait_loss": 3, "data_error": 4}


def cycles(ns):
    return int(-(-ns // CYCLE_NS))


def mac_value(text):
    return int(text, 16)


def ip_value(text):
    if "." in text:
        value = 0
        for part in text.split("."):
            value = (value << 8) | int(part)
        return value
    return int(text, 16)


def frame_end(frame):
    return frame["time"] + (8 + len(frame["data"]) // 2 + 4) * 8


def config_writes(scenario):
    config = scenario.get("config", {})
    writes = [
        (0x008, config.get("hole_timeout_us", 200)),
        (0x00C, config.get("wait_limit_us", 60)),
        (0x010, config.get("udp_port", 4800)),
        (0x014, config.get("cq_base", 0)),
        (0x018, config.get("cq_log2", 8)),
    ]
    local_mac = mac_value(config.get("local_mac", "000000000000"))
    peer_mac = mac_value(config.get("peer_mac", "000000000000"))
    local_ip = ip_value(config.get("local_ip", "00000000"))
    peer_ip = ip_value(config.get("peer_ip", "00000000"))
    for port in range(4):
        base = 0x400 + port * 0x100
        writes += [
            (base + 0x00, local_mac >> 32),
            (base + 0x04, local_mac & 0xFFFFFFFF),
            (base + 0x08, local_ip),
            (base + 0x0C, peer_mac >> 32),
            (base + 0x10, peer_mac & 0xFFFFFFFF),
            (base + 0x14, peer_ip),
        ]
    for entry in scenario.get("pds", []):
        writes.append((0xC00 + entry["pd"] * 4, entry["base"]))
    for entry in scenario.get("qps", []):
        base = 0x4000 + entry["qp"] * 0x40
        writes += [
            (base + 0x04, entry.get("start_psn", 0) % PSN_MOD),
            (base + 0x08, entry.get("start_msn", 0) & 0xFFFF),
            (base + 0x0C, entry.get("ring_base", 0)),
            (base + 0x10, entry.get("ring_log2", 3)),
            (base + 0x14, entry.get("pd", 0)),
            (base + 0x00, 1),
            (base + 0x18, entry.get("producer", 0) & 0xFFFF),
        ]
    return writes


def memory_lines(scenario):
    lines = {}
    for entry in scenario.get("memory", []):
        data = bytes.fromhex(entry["data"])
        for offset, value in enumerate(data):
            addr = entry["addr"] + offset
            lines.setdefault(addr >> 4, bytearray(16))[addr & 15] = value
    return lines


def word_hex(data):
    return data[::-1].hex()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    parser.add_argument("out")
    parser.add_argument("--model", default=os.path.join(os.path.dirname(__file__), "../../../model"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.scenario) as handle:
        scenario = json.load(handle)

    prediction_path = os.path.join(args.out, "prediction.json")
    env = dict(os.environ, PYTHONPATH=os.path.abspath(args.model))
    result = subprocess.run([sys.executable, "-m", "rrsmodel", "predict", args.scenario, prediction_path],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stderr, file=sys.stderr)
        print(f"model prediction failed with status {result.returncode}", file=sys.stderr)
        return 1
    with open(prediction_path) as handle:
        prediction = json.load(handle)

    for write in scenario.get("writes", []):
        if write["reg"] not in QP_REGISTER and write["reg"] not in GLOBAL_REGISTER \
                and write["reg"] not in ("desc_extra", "xlat_extra"):
            print(f"register write {write['reg']} is not supported by the core testbench", file=sys.stderr)
            return 2

    config = scenario.get("config", {})
    cq_base = config.get("cq_base", 0)
    cq_log2 = min(23, max(2, config.get("cq_log2", 8)))
    ring_end = cq_base + 16 * (1 << cq_log2)

    # emulator settings and register setup
    with open(os.path.join(args.out, "setup.txt"), "w") as handle:
        handle.write(f"{config.get('desc_delay', 0)} {config.get('xlat_delay', 0)}\n")
        qps = scenario.get("qps", [])
        handle.write(f"{len(qps)}\n")
        for entry in qps:
            handle.write(f"{entry['qp']} {entry.get('desc_extra', 0)} {entry.get('xlat_extra', 0)}\n")
        writes = config_writes(scenario)
        handle.write(f"{len(writes)}\n")
        for addr, value in writes:
            handle.write(f"{addr:x} {value & 0xFFFFFFFF:x}\n")

    # frames in the order the lanes present them
    frames = sorted(enumerate(scenario.get("frames", [])), key=lambda item: (frame_end(item[1]), item[0]))
    with open(os.path.join(args.out, "frames.txt"), "w") as handle, \
            open(os.path.join(args.out, "frames.hex"), "w") as data_handle:
        handle.write(f"{len(frames)}\n")
        offset = 0
        for _, frame in frames:
            data = bytes.fromhex(frame["data"])
            bad = int(bool(frame.get("fcs_bad", False)) or len(data) < 60 or len(data) > 1514)
            handle.write(f"{frame['port']} {cycles(frame_end(frame))} {len(data)} {bad} {offset}\n")
            for value in data:
                data_handle.write(f"{value:02x}\n")
            offset += len(data)
        if offset == 0:
            data_handle.write("00\n")

    # register accesses during the run, model-visible writes first at one time
    accesses = []
    for write in scenario.get("writes", []):
        when = cycles(write["time"])
        value = write["value"] & 0xFFFFFFFF
        if write["reg"] == "desc_extra":
            accesses.append((write["time"], 0, f"{when} 1 {write['qp']:x} {value:x} 0"))
        elif write["reg"] == "xlat_extra":
            accesses.append((write["time"], 0, f"{when} 2 {write['qp']:x} {value:x} 0"))
        elif write["reg"] in GLOBAL_REGISTER:
            accesses.append((write["time"], 0, f"{when} 0 {GLOBAL_REGISTER[write['reg']]:x} {value:x} 0"))
        else:
            addr = 0x4000 + write["qp"] * 0x40 + QP_REGISTER[write["reg"]]
            accesses.append((write["time"], 0, f"{when} 0 {addr:x} {value:x} 0"))
    for order, key in ((1, "register_writes"), (2, "register_reads")):
        for entry in scenario.get(key, []):
            addr = register_address(entry)
            status = entry.get("status", 0)
            if (addr >= CORE_SPACE or status not in (0, 1) or (key == "register_reads" and status)
                    or entry.get("at_least")):
                print(f"{key} entry {entry} lies outside what the core testbench can access", file=sys.stderr)
                return 2
            when = cycles(entry["time"])
            if key == "register_writes":
                kind = 4 if status else 0
                accesses.append((entry["time"], 1, f"{when} {kind} {addr:x} {entry['value'] & 0xFFFFFFFF:x} 0"))
            elif entry.get("value") is not None:
                mask = entry.get("mask", 0xFFFFFFFF)
                accesses.append((entry["time"], 2, f"{when} 3 {addr:x} {entry['value'] & mask:x} {mask:x}"))
    accesses.sort(key=lambda access: (access[0], access[1]))
    with open(os.path.join(args.out, "writes.txt"), "w") as handle:
        handle.write(f"{len(accesses)}\n")
        for _, _, line in accesses:
            handle.write(line + "\n")

    # trace rules: the qps, every accepted packet's outcome and the events
    # that the case was built to raise
    if "trace_expect" in scenario:
        with open(os.path.join(args.out, "trace.txt"), "w") as handle:
            qps = [entry["qp"] for entry in scenario.get("qps", [])]
            handle.write(f"{len(qps)}\n" + "".join(f"{qp}\n" for qp in qps))
            packets = prediction.get("packets", [])
            handle.write(f"{len(packets)}\n")
            for packet in packets:
                handle.write(f"{packet['qp']} {packet['psn']} {packet['msn']} {OUTCOME_CODE[packet['outcome']]}\n")
            expected = scenario["trace_expect"]
            handle.write(f"{len(expected)}\n")
            for entry in expected:
                commit = entry.get("commit", {"qp": -1, "psn": -1})
                handle.write(f"{entry['code']:x} {entry['mask']:x} {entry['value']:x} {entry['count']} "
                             f"{commit['qp']} {commit['psn']} {entry['name'].replace(' ', '_')}\n")

    # host memory before traffic
    lines = memory_lines(scenario)
    with open(os.path.join(args.out, "memory.txt"), "w") as handle:
        handle.write(f"{len(lines)}\n")
        for line in sorted(lines):
            handle.write(f"{line:x} {word_hex(bytes(lines[line]))}\n")

    # expected blocks outside the ring, with the bytes that count
    ignore = [(entry["addr"], entry["addr"] + entry["length"]) for entry in prediction["dont_care"]]
    ignore.append((cq_base, ring_end))
    blocks = {entry["addr"]: bytes.fromhex(entry["data"]) for entry in prediction["memory"]}
    allowed = set()
    for addr, data in blocks.items():
        allowed.update(range(addr & ~63, addr + len(data), 64))
    for low, high in ignore:
        allowed.update(range(low & ~63, high, 64))
    with open(os.path.join(args.out, "allowed.txt"), "w") as handle:
        handle.write(f"{len(allowed)}\n")
        for block in sorted(allowed):
            handle.write(f"{block >> 6:x}\n")

    with open(os.path.join(args.out, "expect_memory.txt"), "w") as handle:
        checked = []
        for addr in sorted(blocks):
            data = blocks[addr]
            for block in range(addr & ~63, addr + len(data), 64):
                mask = 0
                content = bytearray(64)
                for offset in range(64):
                    byte_addr = block + offset
                    if not addr <= byte_addr < addr + len(data):
                        continue
                    if any(low <= byte_addr < high for low, high in ignore):
                        continue
                    mask |= 1 << offset
                    content[offset] = data[byte_addr - addr]
                if mask:
                    checked.append((block, content, mask))
        handle.write(f"{len(checked)}\n")
        for block, content, mask in checked:
            words = " ".join(word_hex(bytes(content[16 * k:16 * k + 16])) for k in range(4))
            handle.write(f"{block:x} {words} {mask:x}\n")

    # completion records per qp, phase bits cleared
    completions = prediction["completions"]
    total = sum(len(records) for records in completions.values())
    if total > (1 << cq_log2):
        print("the scenario writes more records than the ring holds", file=sys.stderr)
        return 2
    with open(os.path.join(args.out, "expect_ring.txt"), "w") as handle:
        handle.write(f"{cq_base:x} {cq_log2} {total} {len(completions)}\n")
        for qp in sorted(completions, key=int):
            records = completions[qp]
            handle.write(f"{int(qp)} {len(records)}\n")
            for record in records:
                handle.write(f"{word_hex(bytes.fromhex(record))}\n")

    # drop counters, read through the register bus at the end
    counters = prediction["counters"]
    reads = []
    for port, values in enumerate(counters["port"]):
        base = 0x400 + port * 0x100
        reads += [
            (base + 0x44, values["fcs"], f"port {port} drop_fcs"),
            (base + 0x48, values["header"], f"port {port} drop_header"),
            (base + 0x4C, values["qp_disabled"], f"port {port} drop_qp_disabled"),
            (base + 0x50, values["no_cell"], f"port {port} drop_no_cell"),
            (base + 0x54, values["ack_received"], f"port {port} rx_ack_frames"),
        ]
    for bank, values in enumerate(counters["bank"]):
        base = 0x800 + bank * 0x40
        reads += [
            (base + 0x00, values["stale"], f"bank {bank} stale"),
            (base + 0x04, values["out_of_window"], f"bank {bank} out_of_window"),
            (base + 0x08, values["duplicate"], f"bank {bank} duplicate"),
        ]
    # state after the run: every cell back on the free list, the ring count
    # and the next message due on each qp
    reads.append((0x000, 0x52520100, "core_id"))
    reads.append((0x024, 576, "free_cells"))
    reads.append((0x01C, total, "cq_count"))
    for entry in scenario.get("qps", []):
        done = len(completions.get(str(entry["qp"]), []))
        reads.append((0x4000 + entry["qp"] * 0x40 + 0x20, (entry.get("start_msn", 0) + done) & 0xFFFF,
                      f"qp {entry['qp']} next_msn"))
    with open(os.path.join(args.out, "expect_counters.txt"), "w") as handle:
        handle.write(f"{len(reads)}\n")
        for addr, value, name in reads:
            handle.write(f"{addr:x} {value:x} {name.replace(' ', '_')}\n")

    with open(os.path.join(args.out, "run.txt"), "w") as handle:
        handle.write(f"{cycles(scenario['end'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
