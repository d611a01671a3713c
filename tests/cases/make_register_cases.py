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


CASES = {
    "frame_length_limit": frame_length_limit,
    "port_reset_mid_frame": port_reset_mid_frame,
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
