#!/usr/bin/env python3
"""usage: scenario2tb.py SCENARIO.json PREDICTION.json OUTDIR [--add-reset DOMAIN@NS]
                      [--flip-byte] [--no-edges]
"""
import argparse
import json
import struct
import sys
from pathlib import Path

US = 1000
CYCLE_NS = 20
BLOCK = 64
HOST_BYTES = 128 << 20

# register addresses, from the Registers document
HOLE_TIMEOUT = 0x000008
WAIT_LIMIT = 0x00000C
UDP_PORT = 0x000010
CQ_BASE = 0x000014
CQ_LOG2 = 0x000018
CQ_COUNT = 0x00001C
CQ_CONSUMER = 0x00002C
PORT_BLOCK = 0x000400
BANK_BLOCK = 0x000800
PD_BASE = 0x000C00
QP_BLOCK = 0x004000
SYS_RESET = 0x100004
SYS_RESET_HOLD = 0x100008
PROTO_PORT_BLOCK = 0x101000
DESC_DELAY = 0x102000
XLAT_DELAY = 0x102004
EXTRA = 0x102400

QP_REGS = {"enable": 0x00, "start_psn": 0x04, "start_msn": 0x08, "ring_base": 0x0C,
           "ring_log2": 0x10, "pd": 0x14, "producer": 0x18}
PORT_COUNTERS = {"fcs": 0x44, "header": 0x48, "qp_disabled": 0x4C, "no_cell": 0x50,
                 "ack_received": 0x54}
BANK_COUNTERS = {"stale": 0x00, "out_of_window": 0x04, "duplicate": 0x08}
RESET_BITS = {"rx0": 0, "rx1": 1, "rx2": 2, "rx3": 3, "tx": 4, "core": 5, "usb": 6}

# every register of the Registers document by name: block base, the index
# key that picks the instance and its stride, and the offset in the block
BLOCKS = {
    "global": (0x000000, None, 0),
    "port": (0x000400, "port", 0x100),
    "bank": (0x000800, "bank", 0x40),
    "placement": (0x000900, None, 0),
    "ecc": (0x000A00, "memory", 0x10),
    "pd_base": (0x000C00, "pd", 4),
    "qp": (0x004000, "qp", 0x40),
    "system": (0x100000, None, 0),
    "proto_port": (0x101000, "port", 0x100),
    "emulator": (0x102000, None, 0),
    "extra": (0x102400, "qp", 4),
    "trace": (0x103000, None, 0),
    "event_mask": (0x103040, "word", 4),
    "window": (0x104000, None, 0),
}
REGISTERS = {
    "global": {"core_id": 0x00, "core_status": 0x04, "hole_timeout": 0x08, "wait_limit": 0x0C,
               "udp_port": 0x10, "cq_base": 0x14, "cq_log2": 0x18, "cq_count": 0x1C,
               "time_us": 0x20, "free_cells": 0x24, "event_drops": 0x28, "cq_consumer": 0x2C,
               "cq_waits": 0x30},
    "port": {"local_mac_hi": 0x00, "local_mac_lo": 0x04, "local_ip": 0x08, "peer_mac_hi": 0x0C,
             "peer_mac_lo": 0x10, "peer_ip": 0x14, "rx_packets": 0x40, "drop_fcs": 0x44,
             "drop_header": 0x48, "drop_qp_disabled": 0x4C, "drop_no_cell": 0x50,
             "rx_ack_frames": 0x54, "ack_entries": 0x58, "ack_entries_merged": 0x5C,
             "ack_entries_dropped": 0x60, "ack_frames_sent": 0x64},
    "bank": {"stale": 0x00, "out_of_window": 0x04, "duplicate": 0x08, "qp_error_drops": 0x0C,
             "hole_timeouts": 0x10, "tail_timeouts": 0x14, "psns_lost": 0x18},
    "placement": {"placed": 0x00, "length_errors": 0x04, "faults": 0x08, "wait_losses": 0x0C,
                  "data_errors": 0x10, "completions": 0x14, "desc_requests": 0x18,
                  "xlat_requests": 0x1C, "xlat_bypass": 0x20, "pool_reclaims": 0x24,
                  "replays": 0x28},
    "ecc": {"corrected": 0x0, "uncorrectable": 0x4, "inject": 0x8},
    "pd_base": {"pd_base": 0x0},
    "qp": {"enable": 0x00, "start_psn": 0x04, "start_msn": 0x08, "ring_base": 0x0C,
           "ring_log2": 0x10, "pd": 0x14, "producer": 0x18, "base": 0x1C, "next_msn": 0x20,
           "qp_error": 0x24},
    "system": {"sys_id": 0x000, "reset": 0x004, "reset_hold": 0x008, "status": 0x00C,
               "mdio_command": 0x010, "mdio_status": 0x014},
    "proto_port": {"link": 0x0, "rx_frames": 0x4, "drop_overflow": 0x8, "drop_core_reset": 0xC},
    "emulator": {"desc_delay": 0x000, "xlat_delay": 0x004, "outstanding": 0x008,
                 "desc_served": 0x00C, "xlat_served": 0x010},
    "extra": {"extra": 0x0},
    "trace": {"trace_control": 0x00, "trigger": 0x04, "pretrigger": 0x08, "post_count": 0x0C,
              "trace_base": 0x10, "trace_log2": 0x14, "window_count": 0x18,
              "trace_written": 0x20, "trace_dropped": 0x24},
    "event_mask": {"event_mask": 0x0},
    "window": {"hm_address": 0x0, "hm_data_lo": 0x4, "hm_data_hi": 0x8},
}
REGISTER_BLOCK = {name: block for block, names in REGISTERS.items() for name in names}
INSTANCES = {"port": 4, "bank": 4, "memory": 12, "pd": 16, "qp": 256, "word": 8}


def register_address(entry):
    """Address of {reg, and qp, port, bank, memory, pd or word as the block needs}, or of {addr}."""
    if "addr" in entry:
        return int(entry["addr"]) & 0xFFFFFF
    name = entry.get("reg")
    block = REGISTER_BLOCK.get(name)
    if block is None:
        fail(f"no register named {name}")
    base, key, stride = BLOCKS[block]
    address = base + REGISTERS[block][name]
    if key is None:
        return address
    index = entry.get(key)
    if not isinstance(index, int) or not 0 <= index < INSTANCES[key]:
        fail(f"register {name} needs {key} from 0 to {INSTANCES[key] - 1}, not {index}")
    return address + index * stride


def register_label(entry):
    if "addr" in entry:
        return f"{int(entry['addr']) & 0xFFFFFF:06x}"
    block = REGISTER_BLOCK[entry["reg"]]
    key = BLOCKS[block][1]
    return entry["reg"] if key is None else f"{entry['reg']}[{entry[key]}]"


# reset lengths the reference model assumes, in core cycles
RESET_HOLD = {"core": 500}
DEFAULT_HOLD = 50

ACK_FRAME_BYTES = 122
WIRE_OVERHEAD = 8 + 4 + 12

# completion status bits
PLACED_IN_FULL = 0x01
WAIT_LOSS = 0x20
MESSAGE_LOST = 0x40


def fail(text):
    sys.exit(f"scenario2tb: {text}")


def mac(value):
    return bytes.fromhex(str(value).replace(":", "").replace("-", ""))


def ip(value):
    text = str(value)
    if "." in text:
        return bytes(int(part) for part in text.split("."))
    return bytes.fromhex(text)


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def wire_ns(length):
    return (length + WIRE_OVERHEAD) * 8


def le_hex(data):
    """Hex of a byte string with byte 0 as the least significant byte."""
    return bytes(reversed(data)).hex()


class Endpoints:
    def __init__(self, config):
        self.local_mac = mac(config.get("local_mac", "020000000001"))
        self.peer_mac = mac(config.get("peer_mac", "020000000002"))
        self.local_ip = ip(config.get("local_ip", "0a000001"))
        self.peer_ip = ip(config.get("peer_ip", "0a000002"))
        self.udp_port = config.get("udp_port", 4800)

    def ack_frame(self, port):
        """An ack frame as the far end sends it: one entry, so the lane counts it as received ack."""
        transport = bytes([0x20, port, 1]) + bytes(13)
        entries = bytes([1, 0]) + bytes(6) + bytes(56)
        udp = struct.pack(">HHHH", 0xC000 | port, self.udp_port, 8 + 16 + 64, 0)
        header = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + 8 + 16 + 64, 0, 0x4000, 64,
                                       17, 0, self.peer_ip, self.local_ip))
        header[10:12] = ip_checksum(header).to_bytes(2, "big")
        return (self.local_mac + self.peer_mac + b"\x08\x00" + bytes(header) + udp + transport
                + entries)


class Memory:
    """Host memory as the testbench loads it: cleared ranges, then the scenario's bytes."""

    def __init__(self):
        self.zero = []
        self.data = {}

    def clear(self, addr, length):
        start = addr - addr % BLOCK
        end = -(-(addr + length) // BLOCK) * BLOCK
        self.zero.append((start, end - start))

    def write(self, addr, data):
        for offset, value in enumerate(data):
            self.data[addr + offset] = value

    def read(self, addr, length):
        return bytes(self.data.get(addr + i, 0) for i in range(length))

    def beats(self):
        addresses = sorted({addr & ~7 for addr in self.data})
        return [(addr, self.read(addr, 8)) for addr in addresses]

    def ranges(self):
        out = []
        for addr, length in sorted(self.zero):
            if out and out[-1][0] + out[-1][1] >= addr:
                out[-1][1] = max(out[-1][1], addr + length - out[-1][0])
            else:
                out.append([addr, length])
        return out


def completion(msn, qp, status, length, discarded):
    return (msn.to_bytes(2, "little") + bytes([qp, status]) + length.to_bytes(3, "little")
            + bytes(6) + discarded.to_bytes(2, "little") + b"\0")


def open_record(qp, raw):
    """The two records that a message of an unpredicted qp may end with, placed first.

    A message lost on the wire has the one record that the model gives.
    """
    status = raw[3] & 0x7F
    if status & MESSAGE_LOST:
        return raw, raw
    msn = int.from_bytes(raw[0:2], "little")
    length = int.from_bytes(raw[4:7], "little")
    if status not in (PLACED_IN_FULL, WAIT_LOSS) or length > 1024 or raw[8:13] != bytes(5):
        fail(f"qp {qp} msn {msn} is unpredicted, but its record {raw.hex()} is neither placed nor "
             f"a wait loss of a one-packet message")
    return completion(msn, qp, PLACED_IN_FULL, length, 0), completion(msn, qp, WAIT_LOSS, length, 1)


def port_words(ends):
    words = []
    for port in range(4):
        block = PORT_BLOCK + port * 0x100
        words += [
            (block + 0x00, int.from_bytes(ends.local_mac[0:2], "big")),
            (block + 0x04, int.from_bytes(ends.local_mac[2:6], "big")),
            (block + 0x08, int.from_bytes(ends.local_ip, "big")),
            (block + 0x0C, int.from_bytes(ends.peer_mac[0:2], "big")),
            (block + 0x10, int.from_bytes(ends.peer_mac[2:6], "big")),
            (block + 0x14, int.from_bytes(ends.peer_ip, "big")),
        ]
    return words


def core_config(config, pds, ends):
    words = [
        (HOLE_TIMEOUT, config.get("hole_timeout_us", 200)),
        (WAIT_LIMIT, config.get("wait_limit_us", 60)),
        (UDP_PORT, ends.udp_port),
        (CQ_BASE, config.get("cq_base", 0)),
        (CQ_LOG2, config.get("cq_log2", 8)),
    ]
    words += port_words(ends)
    for entry in pds:
        words.append((PD_BASE + 4 * entry["pd"], entry["base"]))
    return words


def qp_words(entry, start_psn, start_msn, producer):
    block = QP_BLOCK + 0x40 * entry["qp"]
    # start_msn also loads the producer, so the producer goes after it
    return [
        (block + QP_REGS["start_psn"], start_psn),
        (block + QP_REGS["start_msn"], start_msn),
        (block + QP_REGS["ring_base"], entry.get("ring_base", 0)),
        (block + QP_REGS["ring_log2"], entry.get("ring_log2", 3)),
        (block + QP_REGS["pd"], entry.get("pd", 0)),
        (block + QP_REGS["producer"], producer),
    ]


def enable_word(qp):
    return (QP_BLOCK + 0x40 * qp + QP_REGS["enable"], 1)


def parse_reset(text):
    domain, _, when = text.partition("@")
    if domain not in ("tx", "usb", "rx0", "rx1", "rx2", "rx3") or not when:
        fail(f"--add-reset takes DOMAIN@NS or DOMAIN@mid with DOMAIN tx, usb or rx0 to rx3, not {text}")
    return domain, when


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    parser.add_argument("prediction")
    parser.add_argument("outdir")
    parser.add_argument("--add-reset", action="append", default=[],
                        help="an extra reset of tx, usb or a quiet port, which leaves the prediction unchanged")
    parser.add_argument("--flip-byte", action="store_true",
                        help="corrupt one expected byte, to show that the checker catches it")
    parser.add_argument("--no-edges", action="store_true",
                        help="leave out the frames sent at the end of port and core resets")
    args = parser.parse_args()

    try:
        scenario = json.loads(Path(args.scenario).read_text())
        prediction = json.loads(Path(args.prediction).read_text())
    except (OSError, ValueError) as error:
        fail(str(error))
    if prediction.get("flags"):
        fail(f"the prediction is undecided: {prediction['flags'][0]}")

    config = scenario.get("config", {})
    ends = Endpoints(config)
    pds = scenario.get("pds", [])
    qps = scenario.get("qps", [])
    frames = scenario.get("frames", [])
    end = scenario["end"]
    cq_base = config.get("cq_base", 0)
    cq_log2 = config.get("cq_log2", 8)
    cq_size = 16 << cq_log2

    # host memory: clear what the image may read, then load the scenario
    memory = Memory()
    directories = [entry["base"] for entry in pds]
    directories += [write["value"] for write in scenario.get("writes", []) if write["reg"] == "pd_base"]
    for base in directories:
        memory.clear(base, 2048 * 8)
    for entry in qps:
        memory.clear(entry.get("ring_base", 0), 8 << entry.get("ring_log2", 3))
    memory.clear(cq_base, cq_size)
    for block in prediction["memory"]:
        memory.clear(block["addr"], len(block["data"]) // 2)
    for entry in scenario.get("memory", []):
        if entry["addr"] + len(entry["data"]) // 2 > HOST_BYTES:
            fail(f"scenario memory at {entry['addr']:#x} lies outside the 128 MiB of host memory")
        memory.write(entry["addr"], bytes.fromhex(entry["data"]))
    for base in directories:
        for index in range(2048):
            raw = int.from_bytes(memory.read(base + 8 * index, 8), "little")
            # a table at or above 128 MiB faults and is never read
            if raw & 1 and not raw & 2 and (raw & 0xFFFFF000) < HOST_BYTES:
                memory.clear(raw & 0xFFFFF000, 4096)

    def port_busy(port, start, stop):
        for frame in frames:
            begin = frame["time"]
            if frame["port"] == port and begin < stop and begin + wire_ns(len(frame["data"]) // 2) > start:
                return True
        return False

    # register writes in time order, with the extra resets
    writes = sorted(scenario.get("writes", []), key=lambda write: write["time"])
    last_frame = max((frame["time"] + wire_ns(len(frame["data"]) // 2) for frame in frames), default=0)
    first_frame = min((frame["time"] for frame in frames), default=0)
    for text in args.add_reset:
        domain, when = parse_reset(text)
        time = (first_frame + last_frame) // 2 if when == "mid" else int(when)
        # a port reset leaves the prediction alone only while its port is quiet
        if domain.startswith("rx") and port_busy(RESET_BITS[domain], time - 2 * US, time + 4 * US):
            fail(f"port {domain[2]} carries a frame near the added reset at {time} ns")
        writes.append({"time": time, "reg": "reset", "qp": None, "value": domain})
    writes.sort(key=lambda write: write["time"])

    extra = {entry["qp"]: [entry.get("desc_extra", 0), entry.get("xlat_extra", 0)] for entry in qps}
    start_regs = {entry["qp"]: [entry.get("start_psn", 0), entry.get("start_msn", 0)] for entry in qps}
    core_resets = [write["time"] for write in writes
                   if write["reg"] == "reset" and write.get("value") == "core"]
    frame_bytes = bytearray()
    stimulus = []
    counters_bump = [0, 0, 0, 0]

    def add_frame_bytes(data):
        offset = len(frame_bytes)
        frame_bytes.extend(data)
        return offset

    def later_core_reset(time):
        return any(reset > time for reset in core_resets)

    stimulus.append(f"end {end}")
    stimulus.append(f"ack_header {ends.local_mac.hex()} {ends.peer_mac.hex()} {ends.local_ip.hex()} "
                    f"{ends.peer_ip.hex()} {ends.udp_port}")
    for addr, length in memory.ranges():
        stimulus.append(f"zero {addr:x} {length:x}")
    beats = memory.beats()
    for addr, data in beats:
        stimulus.append(f"load {addr:x} {le_hex(data)}")

    for addr, value in core_config(config, pds, ends):
        stimulus.append(f"config {addr:x} {value:x}")
    stimulus.append(f"config {DESC_DELAY:x} {config.get('desc_delay', 0):x}")
    stimulus.append(f"config {XLAT_DELAY:x} {config.get('xlat_delay', 0):x}")
    for entry in qps:
        desc, xlat = extra[entry["qp"]]
        stimulus.append(f"config {EXTRA + 4 * entry['qp']:x} {(xlat << 16 | desc) & 0xFFFFFFFF:x}")
    for entry in qps:
        for addr, value in qp_words(entry, entry.get("start_psn", 0), entry.get("start_msn", 0),
                                    entry.get("producer", 0)):
            stimulus.append(f"config {addr:x} {value:x}")
    for entry in qps:
        addr, value = enable_word(entry["qp"])
        stimulus.append(f"start {addr:x} {value:x}")

    for frame in sorted(frames, key=lambda frame: frame["time"]):
        data = bytes.fromhex(frame["data"])
        offset = add_frame_bytes(data)
        stimulus.append(f"frame {frame['port']} {frame['time']} {int(bool(frame.get('fcs_bad')))} "
                        f"{len(data)} {offset}")

    # a beat that the image never writes, read back across a clk_tx reset
    probe = None
    predicted = {}
    for block in prediction["memory"]:
        data = bytes.fromhex(block["data"])
        for offset in range(0, len(data), 8):
            predicted[block["addr"] + offset] = data[offset:offset + 8]
    for addr, data in beats:
        if predicted.get(addr) == data and not cq_base <= addr < cq_base + cq_size:
            probe = (addr, data)
            break

    timed_from = len(stimulus)
    for write in writes:
        time = write["time"]
        reg = write["reg"]
        qp = write.get("qp")
        value = write.get("value")
        if reg == "reset":
            if value not in RESET_BITS:
                fail(f"unknown reset domain {value}")
            hold = RESET_HOLD.get(value, DEFAULT_HOLD)
            stimulus.append(f"reset {time} {1 << RESET_BITS[value]:x} {hold}")
            if value == "core":
                words = core_config(config, pds, ends)
                for entry in qps:
                    psn, msn = start_regs[entry["qp"]]
                    words += qp_words(entry, psn, msn, 0)
                for addr, word in words:
                    stimulus.append(f"restore {addr:x} {word:x}")
                for entry in qps:
                    addr, word = enable_word(entry["qp"])
                    stimulus.append(f"restore {addr:x} {word:x}")
                release = time + RESET_HOLD["core"] * CYCLE_NS
                quiet = [port for port in range(4)
                         if not port_busy(port, release - 10 * US, release + 10 * US)]
                # the frame may arrive before the restore, so the port must
                # still take it with the reset value of udp_port
                if quiet and not args.no_edges and ends.udp_port == 4800:
                    port = quiet[0]
                    data = ends.ack_frame(port)
                    stimulus.append(f"edge_ack {port} {len(data)} {add_frame_bytes(data)}")
                    if not later_core_reset(time):
                        counters_bump[port] += 1
            elif value.startswith("rx") and not args.no_edges and \
                    not port_busy(RESET_BITS[value], time - 2 * US, time + 4 * US):
                port = RESET_BITS[value]
                data = ends.ack_frame(port)
                stimulus.append(f"edge_ack {port} {len(data)} {add_frame_bytes(data)}")
                if not later_core_reset(time):
                    counters_bump[port] += 1
            elif value == "tx" and probe is not None:
                stimulus.append(f"probe_tx {probe[0]:x} {le_hex(probe[1])}")
            continue
        if reg in ("start_psn", "start_msn"):
            start_regs.setdefault(qp, [0, 0])[0 if reg == "start_psn" else 1] = value
        if reg in QP_REGS:
            stimulus.append(f"write {time} {QP_BLOCK + 0x40 * qp + QP_REGS[reg]:x} {value:x}")
        elif reg in ("desc_extra", "xlat_extra"):
            pair = extra.setdefault(qp, [0, 0])
            pair[0 if reg == "desc_extra" else 1] = value
            stimulus.append(f"write {time} {EXTRA + 4 * qp:x} {(pair[1] << 16 | pair[0]) & 0xFFFFFFFF:x}")
        elif reg == "cq_consumer":
            stimulus.append(f"write {time} {CQ_CONSUMER:x} {value:x}")
        elif reg in ("hole_timeout", "wait_limit", "desc_delay", "xlat_delay", "pd_base"):
            stimulus.append(f"write {time} {register_address(write):x} {value:x}")
        else:
            fail(f"register write {reg} has no address")

    # register accesses that the model does not see, checked where the scenario says
    accesses = []
    for entry in scenario.get("register_writes", []):
        accesses.append((entry["time"], 0, f"reg_write {entry['time']} {register_address(entry):x} "
                         f"{entry['value'] & 0xFFFFFFFF:x} {entry.get('status', 0):x} {register_label(entry)}"))
    for entry in scenario.get("register_reads", []):
        value = entry.get("value")
        mask = entry.get("mask", 0xFFFFFFFF) if value is not None else 0
        keyword = "reg_read"
        if entry.get("at_least"):
            if value is None:
                fail(f"register read at {entry['time']} ns is a lower bound without a value")
            keyword = "reg_read_min"
        accesses.append((entry["time"], 1, f"{keyword} {entry['time']} {register_address(entry):x} "
                         f"{(value or 0) & mask & 0xFFFFFFFF:x} {mask & 0xFFFFFFFF:x} "
                         f"{entry.get('status', 0):x} {register_label(entry)}"))
    for time, _, text in accesses:
        if time > end:
            fail(f"register access at {time} ns after the end of the run at {end} ns")
        stimulus.append(text)

    # the testbench takes its actions in file order, so they are merged by
    # time, each reset with the lines that belong to it
    groups = []
    for line in stimulus[timed_from:]:
        keyword, *fields = line.split()
        if keyword in ("write", "reset", "reg_write", "reg_read", "reg_read_min"):
            rank = {"reg_write": 1, "reg_read": 2, "reg_read_min": 2}.get(keyword, 0)
            groups.append((int(fields[0]), rank, [line]))
        else:
            groups[-1][2].append(line)
    groups.sort(key=lambda group: group[:2])
    stimulus[timed_from:] = [line for group in groups for line in group[2]]

    # expectations
    expect = []
    records = {int(qp): [bytes.fromhex(raw) for raw in raws]
               for qp, raws in prediction["completions"].items()}

    # a packet read with a double error is written as read, so its message
    # completes with the data error bit in place of placed in full
    for entry in scenario.get("data_errors", []):
        packet = next((item for item in prediction.get("packets", []) if item["frame"] == entry["frame"]), None)
        if packet is None or packet["outcome"] != "placed":
            fail(f"data error on frame {entry['frame']}, which the model does not place")
        for index, raw in enumerate(records.get(packet["qp"], [])):
            if int.from_bytes(raw[0:2], "little") == packet["msn"]:
                record = bytearray(raw)
                record[3] = (record[3] & ~0x01) | 0x08
                records[packet["qp"]][index] = bytes(record)
                break
        else:
            fail(f"no completion of qp {packet['qp']} msn {packet['msn']} for the data error")

    total = sum(len(raws) for raws in records.values())
    if total > 1 << cq_log2:
        fail(f"{total} completions overrun the ring of {1 << cq_log2}; the checker needs them all in place")
    expect.append(f"cq {cq_base:x} {cq_log2} {total}")
    expect.append(f"counter {CQ_COUNT:x} {total} cq_count")
    unpredicted = set(scenario.get("unpredicted_qps", []))
    for qp in sorted(records):
        for raw in records[qp]:
            placed, lost = open_record(qp, raw) if qp in unpredicted else (raw, raw)
            if placed != lost:
                expect.append(f"record_either {qp} {le_hex(placed)} {le_hex(lost)}")
            else:
                expect.append(f"record {qp} {le_hex(raw)}")

    # placed and wait_losses: the packets of the other qps as predicted, and
    # one packet for each record of an unpredicted qp
    if unpredicted:
        outcomes = [packet["outcome"] for packet in prediction.get("packets", [])
                    if packet["qp"] not in unpredicted]
        expect.append(f"open_counts {outcomes.count('placed')} {outcomes.count('wait_loss')}")
    for qp in scenario.get("placed_qps", []):
        raws = records.get(qp, [])
        if qp in unpredicted or any(raw[3] & 0x7F != PLACED_IN_FULL for raw in raws):
            fail(f"qp {qp} must have every message placed, which the prediction does not give")
        expect.append(f"placed_qp {qp} {len(raws)}")

    cared = []
    ignore = [(item["addr"], item["length"]) for item in prediction["dont_care"]]
    ignore.append((cq_base, cq_size))
    # the packet's blocks stay listed, so that its write is not taken for a stray one
    written_as_read = [(item["addr"], item["length"]) for entry in scenario.get("data_errors", [])
                       for item in entry.get("dont_care", [])]
    ignore += written_as_read
    for block in prediction["memory"]:
        data = bytes.fromhex(block["data"])
        for offset in range(0, len(data), BLOCK):
            addr = block["addr"] + offset
            chunk = bytearray(data[offset:offset + BLOCK])
            mask = 0
            for index in range(len(chunk)):
                byte = addr + index
                if not any(start <= byte < start + length for start, length in ignore):
                    mask |= 1 << index
            if mask or any(start < addr + BLOCK and addr < start + length for start, length in written_as_read):
                cared.append([addr, chunk, mask])

    if args.flip_byte:
        if not cared:
            fail("no expected byte to flip")
        addr, chunk, mask = cared[0]
        index = (mask & -mask).bit_length() - 1
        chunk[index] ^= 0xFF
        print(f"scenario2tb: expected byte at {addr + index:#x} flipped", file=sys.stderr)

    # bytes that an unpredicted qp places, or leaves as they were
    either = {byte for item in prediction.get("either", [])
              for byte in range(item["addr"], item["addr"] + item["length"])}
    for addr, chunk, mask in cared:
        before = bytearray(chunk)
        for index in range(BLOCK):
            if addr + index in either:
                before[index] = memory.read(addr + index, 1)[0]
        if before == chunk:
            expect.append(f"block {addr:x} {le_hex(bytes(chunk))} {mask:x}")
        else:
            expect.append(f"block_either {addr:x} {le_hex(bytes(chunk))} {mask:x} {le_hex(bytes(before))}")

    counters = prediction["counters"]
    for port, group in enumerate(counters["port"]):
        block = PORT_BLOCK + port * 0x100
        for name, offset in PORT_COUNTERS.items():
            value = group[name] + (counters_bump[port] if name == "ack_received" else 0)
            expect.append(f"counter {block + offset:x} {value} port{port}_{name}")
        expect.append(f"counter {PROTO_PORT_BLOCK + port * 0x100 + 0x0C:x} {group['core_reset']} "
                      f"port{port}_core_reset")
    for bank, group in enumerate(counters["bank"]):
        block = BANK_BLOCK + bank * 0x40
        for name, offset in BANK_COUNTERS.items():
            expect.append(f"counter {block + offset:x} {group[name]} bank{bank}_{name}")

    # reads that wait until every record is written
    for entry in scenario.get("final_reads", []):
        expect.append(f"counter {register_address(entry):x} {entry['value']} {register_label(entry)}")

    # every port that had a packet accepted must have sent an ack frame, unless
    # a clk_tx reset near the packet may have cut it
    tx_resets = [write["time"] for write in writes
                 if write["reg"] == "reset" and write.get("value") == "tx"]
    acked = set()
    for packet in prediction.get("packets", []):
        frame = frames[packet["frame"]]
        done = frame["time"] + wire_ns(len(frame["data"]) // 2)
        if all(abs(done - reset) > 20 * US for reset in tx_resets) and done < end - 20 * US:
            acked.add(frame["port"])
    for port in range(4):
        expect.append(f"acks {port} {int(port in acked)}")

    # pins and ack entry counts that a scenario asks for
    for entry in scenario.get("led_reads", []):
        if not 0 <= entry["led"] < 8 or entry["time"] > end:
            fail(f"led read {entry} names no LED or lies after the end")
        expect.append(f"led {entry['time']} {entry['led']} {int(bool(entry['value']))}")
    if scenario.get("ack_accounting"):
        if tx_resets or core_resets:
            fail("ack entry accounting needs a run without clk_tx and core resets")
        expect.append("ack_accounting 1")

    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)
    stimulus.insert(0, f"frame_bytes {len(frame_bytes)}")
    (out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (out / "expect.txt").write_text("\n".join(expect) + "\n")
    (out / "frames.hex").write_text("".join(f"{value:02x}\n" for value in frame_bytes) or "00\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
