#!/usr/bin/env python3
import json
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "../.."))
sys.path.insert(0, os.path.join(root, "tests/model"))
sys.path.insert(0, os.path.join(root, "model"))

import frame_builder as wire  # noqa: E402
from scenario_builder import US, Scenario  # noqa: E402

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
    late_descriptor = scenario.queue(3, start_psn=77, desc_extra=2000)
    late_translation = scenario.queue(5, start_psn=300, xlat_extra=2000)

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

    fields = (1 << 32) - 1
    result["trace_expect"] = [
        {"code": 0x06, "mask": (1 << 56) - 1,
         "value": tail.qp | lost_tail.psn(2) << 8 | (lost_tail.psn(2) + 1) << 32,
         "count": 1, "name": "idle tail of qp 2"},
        {"code": 0x0F, "mask": 0x1F, "value": 0, "count": 1, "name": "corrected error in memory 0"},
    ]
    for index in range(parked_descriptor.count):
        result["trace_expect"].append(
            {"code": 0x0C, "mask": fields | 1 << 32,
             "value": late_descriptor.qp | parked_descriptor.psn(index) << 8 | 1 << 32,
             "count": 1, "name": f"park of qp 3 psn {parked_descriptor.psn(index)} for its descriptor"})
    result["trace_expect"].append(
        {"code": 0x0C, "mask": fields | 3 << 32,
         "value": late_translation.qp | parked_translation.psn(0) << 8 | 2 << 32,
         "count": 1, "name": f"park of qp 5 psn {parked_translation.psn(0)} for its translation"})
    return result


CASES = {
    "frame_length_limit": frame_length_limit,
    "port_reset_mid_frame": port_reset_mid_frame,
    "trace_events": trace_events,
}


def main():
    for name, build in CASES.items():
        scenario = build()
        scenario = {"generated": f"by {GENERATOR}", **scenario}
        with open(os.path.join(here, f"{name}.json"), "w") as handle:
            json.dump(scenario, handle, indent=None, separators=(",", ":"))
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
