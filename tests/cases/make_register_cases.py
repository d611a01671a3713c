#!/usr/bin/env python3
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "../.."))
sys.path.insert(0, os.path.join(root, "tests/model"))
sys.path.insert(0, os.path.join(root, "model"))

import frame_builder as wire  # noqa: E402
from scenario_builder import US, Scenario, write_cases  # noqa: E402

GENERATOR = "tests/cases/make_register_cases.py"


def frame_length_limit():
    """Frames of 1,512 to 1,530 bytes before the FCS for a QP that is not enabled."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queue = scenario.queue(1)
    messages = [queue.message(length) for length in (300, 1024)]
    for message in messages:
        scenario.spray(message, ports=(1, 2))

    # a whole data frame with pad after it, so only the length is wrong
    for length in range(1512, 1531):
        frame = wire.build_frame(qp=9, psn=length, msn=0, index=0, length=1024, payload=bytes(1024))
        frame += bytes(length - len(frame))
        _, last = scenario.send(frame, port=0)
    end = last + 40 * US
    scenario.run(end)
    return scenario.to_dict(end)


def port_reset_mid_frame():
    """A port reset inside a long frame whose rest still carries SFD bytes after the release."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queue = scenario.queue(1)
    before = queue.message(2048)
    after = queue.message(3000)
    scenario.spray(before, ports=(0, 1, 2, 3))

    # every payload byte is 0xD5, so a receiver that looks for the SFD
    # inside the frame finds one at once
    start = scenario.port_free[2] + 4 * US
    frame = wire.build_frame(qp=9, psn=0, msn=0, index=0, length=1024, payload=bytes([0xD5]) * 1024)
    frame += bytes([0xD5]) * (1400 - len(frame))
    _, cut_end = scenario.send(frame, port=2, time=start)
    scenario.write(start + 3 * US, "reset", None, "rx2")

    scenario.idle_until(cut_end + 3 * US)
    scenario.spray(after, ports=(2, 3, 0))
    scenario.run(200 * US)
    return scenario.to_dict(200 * US)


def trace_events():
    """Short traffic that raises the events of the trace table, with one corrected payload error."""
    scenario = Scenario(hole_timeout_us=60, desc_delay=50, xlat_delay=50)
    busy = scenario.queue(1, start_psn=500)
    tail = scenario.queue(2, start_psn=1000)
    late_descriptor = scenario.queue(3, start_psn=77, desc_extra=4000)
    late_translation = scenario.queue(5, start_psn=300, xlat_extra=4000)

    lengths = (64, 700, 1024, 1500, 2048, 64, 300, 1025, 100, 2000, 64, 500, 1024, 0, 3000, 200)
    start = 20 * US
    for length in lengths:
        scenario.spray(busy.message(length), start=start)
        start += 2 * US

    # the last packet of the message is lost, so the idle tail takes it
    lost_tail = tail.message(3000)
    scenario.spray(lost_tail, indices=[0, 1], start=start)
    parked_descriptor = late_descriptor.message(1500)
    scenario.spray(parked_descriptor, start=start + 2 * US)
    parked_translation = late_translation.message(200)
    scenario.spray(parked_translation, start=start + 4 * US)

    scenario.run(170 * US)
    result = scenario.to_dict(170 * US)
    result["register_writes"] = [{"time": 10 * US, "reg": "inject", "memory": 0, "value": 1}]
    result["register_reads"] = [{"time": 150 * US, "reg": "corrected", "memory": 0, "value": 1}]

    # a park is matched by the packet of its commit
    result["trace_expect"] = [
        {"code": 0x06, "mask": (1 << 56) - 1,
         "value": tail.qp | lost_tail.psn(2) << 8 | (lost_tail.psn(2) + 1) << 32,
         "count": 1, "name": "idle tail of qp 2"},
        {"code": 0x0F, "mask": 0x1F, "value": 0, "count": 1, "name": "corrected error in memory 0"},
    ]
    for index in range(parked_descriptor.count):
        psn = parked_descriptor.psn(index)
        result["trace_expect"].append(
            {"code": 0x0C, "mask": 0xFF | 1 << 32, "value": late_descriptor.qp | 1 << 32, "count": 1,
             "commit": {"qp": late_descriptor.qp, "psn": psn},
             "name": f"park of qp 3 psn {psn} for its descriptor"})
    psn = parked_translation.psn(0)
    result["trace_expect"].append(
        {"code": 0x0C, "mask": 0xFF | 3 << 32, "value": late_translation.qp | 2 << 32, "count": 1,
         "commit": {"qp": late_translation.qp, "psn": psn},
         "name": f"park of qp 5 psn {psn} for its translation"})
    return result


# every CNT register of the map, with the key of each instance
COUNTERS = (
    [("event_drops", {}), ("cq_waits", {})]
    + [(name, {"port": port}) for port in range(4)
       for name in ("rx_packets", "drop_fcs", "drop_header", "drop_qp_disabled", "drop_no_cell",
                    "rx_ack_frames", "ack_entries", "ack_entries_merged", "ack_entries_dropped",
                    "ack_frames_sent")]
    + [(name, {"bank": bank}) for bank in range(4)
       for name in ("stale", "out_of_window", "duplicate", "qp_error_drops", "hole_timeouts",
                    "tail_timeouts", "psns_lost")]
    + [(name, {}) for name in ("placed", "length_errors", "faults", "wait_losses", "data_errors",
                               "completions", "desc_requests", "xlat_requests", "xlat_bypass",
                               "pool_reclaims", "replays")]
    + [(name, {"memory": memory}) for memory in range(12) for name in ("corrected", "uncorrectable")]
    + [("drop_core_reset", {"port": port}) for port in range(4)]
    + [("desc_served", {}), ("xlat_served", {}), ("trace_written", {}), ("trace_dropped", {})]
)


def quiet(end):
    """No QP and no traffic, for register rules alone."""
    scenario = Scenario()
    return scenario.to_dict(end)


def counter_writes():
    """Every CNT register loads the value written to it."""
    result = quiet(0)
    writes, reads = [], []
    for number, (name, key) in enumerate(COUNTERS):
        value = (0xD70D4A1B + number * 0x01010101) & 0xFFFFFFFF
        writes.append({"time": 10 * US, "reg": name, **key, "value": value})
        reads.append({"time": 20 * US, "reg": name, **key, "value": value})

    # zero again, for the counter checks at the end of the run
    for name, key in COUNTERS:
        writes.append({"time": 25 * US, "reg": name, **key, "value": 0})
    result["register_writes"] = writes
    result["register_reads"] = reads
    result["end"] = 30 * US
    return result


def reserved_bits():
    """Reserved bits of clamped and plain fields are ignored by writes and read as zero."""
    result = quiet(30 * US)
    cases = [
        ("hole_timeout", {}, 0xFFFFC005, 10),
        ("hole_timeout", {}, 0xFFFFC0C8, 200),
        ("hole_timeout", {}, 0x00004000, 10),
        ("wait_limit", {}, 0xFFFFFF80, 1),
        ("wait_limit", {}, 0xFFFFFF85, 5),
        ("wait_limit", {}, 0xFFFFFFC8, 70),
        ("cq_log2", {}, 0xFFFFFFE5, 5),
        ("cq_log2", {}, 0xFFFFFFE0, 2),
        ("ring_log2", {"qp": 7}, 0xFFFFFFF5, 5),
        ("ring_log2", {"qp": 7}, 0xFFFFFFF0, 3),
        ("udp_port", {}, 0xABCD12C0, 0x12C0),
        ("start_psn", {"qp": 7}, 0xFF123456, 0x123456),
        ("reset_hold", {}, 0xFFFF0004, 8),
        ("reset_hold", {}, 0xABCD0064, 100),
    ]
    writes, reads = [], []
    for number, (name, key, value, stored) in enumerate(cases):
        writes.append({"time": (10 + 2 * number) * US, "reg": name, **key, "value": value})
        reads.append({"time": (11 + 2 * number) * US, "reg": name, **key, "value": stored})
    result["register_writes"] = writes
    result["register_reads"] = reads
    result["end"] = (12 + 2 * len(cases)) * US
    return result


def zero_length_placed():
    """Five zero-length messages count five packets placed."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queue = scenario.queue(4, start_psn=20)
    for _ in range(5):
        scenario.spray(queue.message(0))
    scenario.run(100 * US)
    result = scenario.to_dict(100 * US)
    result["register_reads"] = [
        {"time": 90 * US, "reg": "placed", "value": 5},
        {"time": 90 * US, "reg": "completions", "value": 5},
    ]
    return result


def idle_tail_count():
    """A lost last packet with the rest in order is an idle-tail timeout, not a hole timeout."""
    scenario = Scenario(hole_timeout_us=60, desc_delay=50, xlat_delay=50)
    queue = scenario.queue(6, start_psn=4000)
    message = queue.message(3000)
    scenario.spray(message, indices=[0, 1])
    scenario.run(200 * US)
    result = scenario.to_dict(200 * US)
    bank = queue.qp % 4
    result["register_reads"] = [
        {"time": 180 * US, "reg": "tail_timeouts", "bank": bank, "value": 1},
        {"time": 180 * US, "reg": "hole_timeouts", "bank": bank, "value": 0},
        {"time": 180 * US, "reg": "psns_lost", "bank": bank, "value": 1},
        {"time": 180 * US, "reg": "base", "qp": queue.qp, "value": message.psn(2) + 1},
    ]
    return result


def descriptor_ecc_status():
    """An uncorrectable descriptor error sets qp_error bit 1 and core_status bit 1."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queue = scenario.queue(8, start_psn=0)
    for _ in range(8):
        queue.message(1000)
    scenario.producer(queue, 20 * US)
    result = scenario.to_dict(100 * US)
    result["register_writes"] = [{"time": 10 * US, "reg": "inject", "memory": 10, "value": 2}]
    result["register_reads"] = [
        {"time": 5 * US, "reg": "core_status", "value": 0},
        {"time": 80 * US, "reg": "uncorrectable", "memory": 10, "value": 1},
        {"time": 80 * US, "reg": "qp_error", "qp": queue.qp, "value": 2, "mask": 2},
        {"time": 80 * US, "reg": "core_status", "value": 2, "mask": 2},
    ]
    return result


def ack_merge_count():
    """Sixty one-packet messages of one QP back to back on one port, faster than acks leave."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queue = scenario.queue(10, start_psn=9000)
    for _ in range(60):
        scenario.spray(queue.message(2), ports=(0,))
    scenario.run(150 * US)
    result = scenario.to_dict(150 * US)
    result["ack_accounting"] = True
    result["register_reads"] = [{"time": 140 * US, "reg": "ack_entries", "port": 0, "value": 60}]
    return result


def error_led():
    """LED 7 follows core_status once a double error is read from the payload."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queue = scenario.queue(11, start_psn=60)
    message = queue.message(1000)
    scenario.spray(message, ports=(1,), start=30 * US)
    scenario.run(100 * US)
    result = scenario.to_dict(100 * US)
    written = scenario.placement(message)
    result["data_errors"] = [{"frame": 0, "dont_care": [{"addr": pa, "length": len(data)}
                                                         for pa, data in sorted(written.items())]}]
    result["register_writes"] = [{"time": 10 * US, "reg": "inject", "memory": 0, "value": 2}]
    result["register_reads"] = [
        {"time": 5 * US, "reg": "core_status", "value": 0},
        {"time": 80 * US, "reg": "uncorrectable", "memory": 0, "value": 1},
        {"time": 80 * US, "reg": "data_errors", "value": 1},
        {"time": 80 * US, "reg": "core_status", "value": 2, "mask": 2},
    ]
    result["led_reads"] = [{"time": 5 * US, "led": 7, "value": 0}, {"time": 85 * US, "led": 7, "value": 1}]
    return result


def ack_queue_all_qps():
    """200 QPs hold a hole under the longest timeout, then the timeout drops to 10 us at once."""
    scenario = Scenario(hole_timeout_us=16383, desc_delay=50, xlat_delay=50)

    # the testbench enables the QPs one register write at a time from time
    # zero, so traffic starts once all 200 are enabled
    scenario.idle_until(150 * US)
    for qp in range(200):
        queue = scenario.queue(qp, start_psn=qp * 16, ring_log2=3)
        scenario.spray(queue.message(1024 + 2), indices=[1])
    scenario.write(250 * US, "hole_timeout", None, 10)
    scenario.run(370 * US)
    result = scenario.to_dict(370 * US)
    result["ack_accounting"] = True
    result["register_reads"] = (
        [{"time": 350 * US, "reg": "ack_entries_dropped", "port": port, "value": 0} for port in range(4)]
        + [{"time": 350 * US, "reg": "hole_timeouts", "bank": bank, "value": 50} for bank in range(4)])
    return result


CASES = {
    "frame_length_limit": frame_length_limit,
    "port_reset_mid_frame": port_reset_mid_frame,
    "trace_events": trace_events,
    "counter_writes": counter_writes,
    "reserved_bits": reserved_bits,
    "zero_length_placed": zero_length_placed,
    "idle_tail_count": idle_tail_count,
    "descriptor_ecc_status": descriptor_ecc_status,
    "ack_merge_count": ack_merge_count,
    "error_led": error_led,
    "ack_queue_all_qps": ack_queue_all_qps,
}


def main():
    return write_cases(CASES, here, GENERATOR)


if __name__ == "__main__":
    sys.exit(main())
