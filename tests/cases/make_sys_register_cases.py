#!/usr/bin/env python3
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.abspath(os.path.join(here, "../.."))
sys.path.insert(0, os.path.join(root, "tests/model"))
sys.path.insert(0, os.path.join(root, "model"))

import frame_builder as wire  # noqa: E402
from scenario_builder import US, Scenario, write_cases  # noqa: E402

GENERATOR = "tests/cases/make_sys_register_cases.py"

# in-band status nibbles, {duplex, speed, link}
UP = {"link": 1, "speed": 2, "duplex": 1}
DOWN = {"link": 0, "speed": 0, "duplex": 0}

MDIO_BUSY = 1 << 16
MDIO_WRITE = 1
MDIO_READ = 2

# settling time after a status change or a frame's end, and the time an
# MDIO command may take from its write to busy low
SETTLE = 5 * US
MDIO_WITHIN = 40 * US


def nibble(status):
    return status["duplex"] << 3 | status["speed"] << 1 | status["link"]


def quiet(end):
    return Scenario().to_dict(end)


def link_reads(time, statuses):
    """link of every port, status bits 4:1 and the link LEDs."""
    reads = [{"time": time, "reg": "link", "port": port, "value": nibble(status)}
             for port, status in enumerate(statuses)]
    up = sum(status["link"] << port for port, status in enumerate(statuses))
    reads.append({"time": time, "reg": "status", "value": up << 1, "mask": 0x1E})
    leds = [{"time": time, "led": port, "value": status["link"]} for port, status in enumerate(statuses)]
    return reads, leds


def link_status_changes():
    """Each port's in-band status changes on its own; link, status bits 4:1 and the LEDs follow, and hold through frames and carrier extension."""
    scenario = Scenario()
    phases = [
        (20 * US, [UP] * 4),
        (40 * US, [DOWN, {"link": 0, "speed": 2, "duplex": 1}, {"link": 1, "speed": 1, "duplex": 0}, UP]),
        (80 * US, [UP, {"link": 1, "speed": 2, "duplex": 0}, UP, DOWN]),
        (120 * US, [UP] * 4),
    ]

    # full-size frames of random bytes run on the ports that are up at
    # 1,000 Mb/s full duplex while link is read, and no two start together
    reads, leds, status = [], [], []
    payload = random.Random(7).randbytes(1400)
    for time, statuses in phases:
        read_at = time + 2 * SETTLE
        offset = 0
        for port, value in enumerate(statuses):
            status.append({"time": time, "port": port, **value})
            if value == UP:
                frame = wire.build_frame(qp=9, psn=port, msn=0, index=0, length=1400, payload=payload)
                scenario.send(frame, port=port, time=read_at - 4 * US + offset)
                offset += 1 * US
        more_reads, more_leds = link_reads(read_at, statuses)
        reads += more_reads
        leds += more_leds
    # carrier extension on ports 1 and 3 while link is read, which is neither
    # status nor a frame
    extended = 150 * US
    more_reads, more_leds = link_reads(extended + 2 * SETTLE, [UP] * 4)
    reads += more_reads
    leds += more_leds
    end = 190 * US
    scenario.run(end)
    result = scenario.to_dict(end)
    result["phy_extension"] = [{"time": extended, "port": port, "cycles": 2500} for port in (1, 3)]
    result["register_differences"] = [
        {"since": extended - SETTLE, "time": extended + 30 * US, "reg": "rx_frames", "port": port, "value": 0}
        for port in (1, 3)]
    result["phy_status"] = status
    result["register_reads"] = reads
    result["led_reads"] = leds
    return result


def send_mix(scenario, queues, port, good, bad, runts, start):
    """Good one-packet messages, FCS errors and runts on one port from start."""
    queue = queues[port]
    scenario.port_free[port] = max(scenario.port_free[port], start)
    for _ in range(good):
        scenario.spray(queue.message(300 + 100 * port), ports=(port,))
    for number in range(bad):
        frame = wire.build_frame(qp=9, psn=number, msn=0, index=0, length=200, payload=bytes(200))
        scenario.send(frame, port=port, fcs_bad=True)
    for number in range(runts):
        frame = wire.build_frame(qp=9, psn=number, msn=0, index=0, length=200, payload=bytes(200))
        scenario.send(frame[:40], port=port)
    return scenario.port_free[port]


def rx_frames_counts():
    """rx_frames of each port counts good frames, FCS errors, runts, oversize and ack frames, as differences."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queues = [scenario.queue(20 + port, start_psn=100 * port) for port in range(4)]
    counts = [0, 0, 0, 0]

    first = []
    for port in range(4):
        first.append(send_mix(scenario, queues, port, good=port + 2, bad=port + 1, runts=1 + port % 2,
                              start=20 * US))
        counts[port] = (port + 2) + (port + 1) + (1 + port % 2)
    for port in (0, 2):
        scenario.send(wire.build_ack([(20 + port, 100 * port, 100 * port)], path=port), port=port)
        counts[port] += 1
    oversize = wire.build_frame(qp=9, psn=7, msn=0, index=0, length=1024, payload=bytes(1024))
    scenario.send(oversize + bytes(1530 - len(oversize)), port=3)
    counts[3] += 1
    middle = max(scenario.port_free) + 10 * US

    second = [3, 1, 0, 2]
    for port in range(4):
        send_mix(scenario, queues, port, good=second[port], bad=1 if port == 1 else 0, runts=0,
                 start=middle + 10 * US)
    last = max(scenario.port_free)
    end = last + 40 * US
    scenario.run(end)
    result = scenario.to_dict(end)
    differences = []
    for port in range(4):
        differences.append({"since": 10 * US, "time": middle, "reg": "rx_frames", "port": port,
                            "value": counts[port]})
        differences.append({"since": middle, "time": last + SETTLE, "reg": "rx_frames", "port": port,
                            "value": second[port] + (1 if port == 1 else 0)})
    result["register_differences"] = differences
    return result


def command(op, phy, number, data=0):
    return op << 30 | phy << 25 | number << 20 | data


def mdio_access(time, op, phy, number, data=0, extra_bits=0):
    """The command write, busy seen at once, and busy polled low."""
    write = {"time": time, "reg": "mdio_command", "value": command(op, phy, number, data) | extra_bits}
    busy = {"time": time, "reg": "mdio_status", "value": MDIO_BUSY, "mask": MDIO_BUSY}
    poll = {"time": time, "reg": "mdio_status", "value": 0, "mask": MDIO_BUSY, "within": MDIO_WITHIN}
    return write, busy, poll


def mdio_write_read():
    """MDIO writes and reads through mdio_command and mdio_status, each with busy polled, and a PHY that does not answer."""
    result = quiet(0)
    result["mdio_phys"] = [
        {"phy": 1, "reg": 4, "value": 0x01E1},
        {"phy": 3, "reg": 0, "value": 0x1140},
        {"phy": 30, "reg": 17, "value": 0x8001},
    ]

    # reserved bits 19:16 of the command are set in the first write, and must not reach the frame
    steps = [
        (MDIO_WRITE, 1, 4, 0x0DE1, 0xF0000, None),
        (MDIO_READ, 1, 4, 0, 0, 0x0DE1),
        (MDIO_READ, 3, 0, 0, 0, 0x1140),
        (MDIO_WRITE, 3, 0, 0x5A3C, 0, 0x1140),
        (MDIO_READ, 3, 0, 0, 0, 0x5A3C),
        (MDIO_READ, 30, 17, 0, 0, 0x8001),
        (MDIO_READ, 9, 1, 0, 0, 0xFFFF),
    ]
    writes, reads, polls, frames = [], [], [], []
    time = 5 * US
    for op, phy, number, data, extra_bits, status in steps:
        write, busy, poll = mdio_access(time, op, phy, number, data, extra_bits)
        writes.append(write)
        reads.append(busy)
        polls.append(poll)
        if status is not None:
            reads.append({"time": time + MDIO_WITHIN + 10 * US, "reg": "mdio_status", "value": status})
        reads.append({"time": time + MDIO_WITHIN + 10 * US, "reg": "mdio_command",
                      "value": command(op, phy, number, data)})
        frames.append({"op": "write" if op == MDIO_WRITE else "read", "phy": phy, "reg": number,
                       "data": data if op == MDIO_WRITE else status})
        time += MDIO_WITHIN + 20 * US
    result["register_writes"] = writes
    result["register_reads"] = reads
    result["register_polls"] = polls
    result["mdio_frames"] = frames
    result["end"] = time
    return result


def mdio_command_while_busy():
    """Commands written while a frame runs, and operations 0 and 3, are ignored."""
    result = quiet(0)
    result["mdio_phys"] = [{"phy": 1, "reg": 2, "value": 0x0141}, {"phy": 1, "reg": 3, "value": 0x0DD1}]
    started = command(MDIO_READ, 1, 2, 0x1234)

    # the accesses are 1 ns apart only to keep their order, each takes a few hundred ns
    time = 5 * US
    writes = [
        {"time": time, "reg": "mdio_command", "value": started | 0x50000},
        {"time": time + 1, "reg": "mdio_command", "value": command(MDIO_WRITE, 1, 2, 0xFFFF)},
        {"time": time + 3, "reg": "mdio_command", "value": command(3, 1, 3, 0xFFFF)},
    ]
    reads = [
        {"time": time, "reg": "mdio_status", "value": MDIO_BUSY, "mask": MDIO_BUSY},
        {"time": time + 2, "reg": "mdio_command", "value": started},
        {"time": time + 4, "reg": "mdio_command", "value": started},
    ]
    polls = [{"time": time + 5, "reg": "mdio_status", "value": 0, "mask": MDIO_BUSY, "within": MDIO_WITHIN}]
    reads.append({"time": time + 6, "reg": "mdio_status", "value": 0x0141})

    # with no frame running
    time += MDIO_WITHIN + 10 * US
    for op in (0, 3):
        writes.append({"time": time, "reg": "mdio_command", "value": command(op, 1, 3, 0xABCD)})
        reads.append({"time": time, "reg": "mdio_status", "value": 0x0141})
        reads.append({"time": time, "reg": "mdio_command", "value": started})
        time += 5 * US

    write, busy, poll = mdio_access(time, MDIO_READ, 1, 3)
    writes.append(write)
    reads.append(busy)
    polls.append(poll)
    reads.append({"time": time + MDIO_WITHIN + 10 * US, "reg": "mdio_status", "value": 0x0DD1})
    result["register_writes"] = writes
    result["register_reads"] = reads
    result["register_polls"] = polls
    result["mdio_frames"] = [{"op": "read", "phy": 1, "reg": 2, "data": 0x0141},
                             {"op": "read", "phy": 1, "reg": 3, "data": 0x0DD1}]
    result["end"] = time + MDIO_WITHIN + 20 * US
    return result


def port_reset_registers():
    """Port resets in mid-traffic and on a quiet port: link and rx_frames are cleared, the other ports go on."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queues = [scenario.queue(40 + port, start_psn=1000 * port) for port in range(4)]
    for port in range(4):
        send_mix(scenario, queues, port, good=3, bad=1, runts=1, start=20 * US)
    before = max(scenario.port_free) + SETTLE

    # a frame of the largest size on port 1 is cut by the reset and runs on
    # for 9 us after it, while ports 0 and 2 carry data frames
    start = before + 10 * US
    frame = wire.build_frame(qp=9, psn=0, msn=0, index=0, length=1024, payload=bytes(1024))
    _, cut_end = scenario.send(frame + bytes(1514 - len(frame)), port=1, time=start)
    reset = start + 3 * US
    scenario.write(reset, "reset", None, "rx1")
    scenario.send(queues[0].message(1000).frame(0), port=0, time=start + 1 * US)
    scenario.send(queues[2].message(900).frame(0), port=2, time=start + 2500)

    # a reset of quiet port 3, which takes the testbench's frame at its release
    quiet_reset = max(scenario.port_free) + 20 * US
    scenario.write(quiet_reset, "reset", None, "rx3")
    after = quiet_reset + 15 * US
    for port in range(4):
        send_mix(scenario, queues, port, good=2, bad=0, runts=1, start=after + 10 * US)
    last = max(scenario.port_free)

    # a long reset of quiet port 0, which the model does not see
    held = last + 2 * SETTLE
    end = held + 100 * US
    scenario.run(end)
    result = scenario.to_dict(end)

    # first accesses after each reset ends; port 1 still carries the rest of the cut frame
    cleared = [UP, {"link": 0, "speed": 0, "duplex": 0}, UP, UP]
    first_reads, _ = link_reads(reset + 1, cleared)
    settled_reads, _ = link_reads(cut_end + SETTLE, [UP] * 4)
    result["register_polls"] = [
        {"time": reset, "reg": "reset", "value": 0, "mask": 0x2, "within": 20 * US},
        {"time": quiet_reset, "reg": "reset", "value": 0, "mask": 0x8, "within": 20 * US},
    ]
    result["register_reads"] = (
        first_reads
        + [{"time": reset + 1, "reg": "rx_frames", "port": 1, "value": 0}]
        + settled_reads
        + [{"time": cut_end + SETTLE, "reg": "rx_frames", "port": 1, "value": 0},
           {"time": quiet_reset + 10 * US, "reg": "link", "port": 3, "value": nibble(UP)},
           {"time": quiet_reset + 10 * US, "reg": "rx_frames", "port": 3, "value": 1}])
    result["led_reads"] = [{"time": reset + 3 * US, "led": 1, "value": 0},
                           {"time": cut_end + SETTLE, "led": 1, "value": 1}]

    # link and rx_frames read 0 while the port is in reset, for 2,000 core cycles
    result["register_writes"] = [
        {"time": held, "reg": "reset_hold", "value": 2000},
        {"time": held + 1, "reg": "reset", "value": 0x1},
    ]
    down = [{"link": 0, "speed": 0, "duplex": 0}, UP, UP, UP]
    during, _ = link_reads(held + 2, down)
    result["register_reads"] += (
        [{"time": held + 2, "reg": "reset", "value": 0x1, "mask": 0x1},
         {"time": held + 2, "reg": "rx_frames", "port": 0, "value": 0}]
        + during
        + [{"time": held + 50 * US, "reg": "link", "port": 0, "value": nibble(UP)},
           {"time": held + 50 * US, "reg": "rx_frames", "port": 0, "value": 0},
           {"time": held + 50 * US, "reg": "status", "value": 0x1E, "mask": 0x1E}])
    result["register_polls"].append({"time": held + 3, "reg": "reset", "value": 0, "mask": 0x1, "within": 60 * US})
    result["led_reads"] += [{"time": held + 20 * US, "led": 0, "value": 0},
                            {"time": held + 60 * US, "led": 0, "value": 1}]

    def frames_between(port, low, high):
        return sum(1 for item in result["frames"] if item["port"] == port and low < item["time"] < high)

    differences = []
    for port in range(4):
        differences.append({"since": 10 * US, "time": before, "reg": "rx_frames", "port": port,
                            "value": frames_between(port, 10 * US, before)})
        differences.append({"since": after, "time": last + SETTLE, "reg": "rx_frames", "port": port,
                            "value": frames_between(port, after, end)})
    for port in (0, 2):
        differences.append({"since": before, "time": after, "reg": "rx_frames", "port": port,
                            "value": frames_between(port, before, after)})
    result["register_differences"] = differences
    return result


def core_reset_system_registers():
    """An MDIO read and frames during a core reset; the system and port registers go on through it."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queues = [scenario.queue(50 + port, start_psn=500 * port) for port in range(4)]
    for port in range(4):
        send_mix(scenario, queues, port, good=2, bad=1, runts=0, start=20 * US)
    reset = max(scenario.port_free) + 20 * US

    # frames that end inside the core reset, which the MAC still sees
    during = wire.build_frame(qp=9, psn=3, msn=0, index=0, length=20, payload=bytes(20))
    scenario.send(during, port=0, time=reset + 4 * US)
    scenario.send(during, port=2, time=reset + 5 * US)
    scenario.write(reset, "reset", None, "core")
    release = reset + 10 * US

    # after the release the restored QPs take traffic again, once the
    # restore writes and the reads after the reset are done
    restart = release + 150 * US
    count_at = restart - 20 * US
    for port in range(4):
        send_mix(scenario, queues, port, good=1, bad=1, runts=1, start=restart)
    last = max(scenario.port_free)
    end = last + 40 * US
    scenario.run(end)
    result = scenario.to_dict(end)

    result["mdio_phys"] = [{"phy": 2, "reg": 1, "value": 0x796D}]
    mdio_start = reset - 3 * US
    write, busy, poll = mdio_access(mdio_start, MDIO_READ, 2, 1)
    poll["time"] = release + 1
    result["register_writes"] = [write]
    result["register_polls"] = [
        {"time": reset, "reg": "reset", "value": 0, "mask": 0x20, "within": 30 * US},
        poll,
    ]
    reads, leds = link_reads(release + 2, [UP] * 4)
    result["register_reads"] = [busy] + reads + [
        {"time": release + 2, "reg": "mdio_status", "value": 0x796D},
    ]
    result["mdio_frames"] = [{"op": "read", "phy": 2, "reg": 1, "data": 0x796D}]

    differences = []
    for port in range(4):
        frames = sum(1 for item in result["frames"] if item["port"] == port and 10 * US < item["time"] < restart)
        differences.append({"since": 10 * US, "time": count_at, "reg": "rx_frames", "port": port,
                            "value": frames})
    result["register_differences"] = differences
    return result


def tx_usb_reset_system_registers():
    """MDIO frames through a clk_usb and a clk_tx reset, with traffic; link and rx_frames go on through both."""
    scenario = Scenario(desc_delay=50, xlat_delay=50)
    queues = [scenario.queue(60 + port, start_psn=700 * port) for port in range(4)]
    for port in range(4):
        send_mix(scenario, queues, port, good=2, bad=1, runts=1, start=20 * US)
    usb_reset = max(scenario.port_free) + 20 * US
    scenario.write(usb_reset, "reset", None, "usb")

    # the clk_tx reset falls in traffic on every port
    tx_reset = usb_reset + 80 * US
    for port in range(4):
        send_mix(scenario, queues, port, good=2, bad=1, runts=0, start=tx_reset - 10 * US)
    scenario.write(tx_reset, "reset", None, "tx")
    quiet = max(scenario.port_free) + SETTLE
    end = quiet + 40 * US
    scenario.run(end)
    result = scenario.to_dict(end)

    result["mdio_phys"] = [{"phy": 4, "reg": 5, "value": 0x3C5A}]
    read, read_busy, read_poll = mdio_access(usb_reset - 3 * US, MDIO_READ, 4, 5)
    write, write_busy, write_poll = mdio_access(tx_reset - 3 * US, MDIO_WRITE, 4, 5, 0xC3A5)
    read_poll["time"] = usb_reset + 1
    write_poll["time"] = tx_reset + 1
    result["register_writes"] = [read, write]
    result["register_polls"] = [read_poll, write_poll]
    after_usb, _ = link_reads(usb_reset + 2, [UP] * 4)
    after_tx, _ = link_reads(tx_reset + 2, [UP] * 4)
    result["register_reads"] = (
        [read_busy, write_busy]
        + after_usb + [{"time": usb_reset + 2, "reg": "mdio_status", "value": 0x3C5A}]
        + after_tx + [{"time": tx_reset + 2, "reg": "mdio_status", "value": 0x3C5A}])
    result["mdio_frames"] = [{"op": "read", "phy": 4, "reg": 5, "data": 0x3C5A},
                             {"op": "write", "phy": 4, "reg": 5, "data": 0xC3A5}]

    differences = []
    for port in range(4):
        frames = sum(1 for item in result["frames"] if item["port"] == port)
        differences.append({"since": 10 * US, "time": quiet, "reg": "rx_frames", "port": port, "value": frames})
    result["register_differences"] = differences
    return result


CASES = {
    "link_status_changes": link_status_changes,
    "rx_frames_counts": rx_frames_counts,
    "mdio_write_read": mdio_write_read,
    "mdio_command_while_busy": mdio_command_while_busy,
    "port_reset_registers": port_reset_registers,
    "core_reset_system_registers": core_reset_system_registers,
    "tx_usb_reset_system_registers": tx_usb_reset_system_registers,
}


def main():
    return write_cases(CASES, here, GENERATOR)


if __name__ == "__main__":
    sys.exit(main())
