import json
import random

import frame_builder as wire
from host_builder import PAGE, Allocator, HostImage, PageTables

US = 1000
CQ_BASE = 0x0010_0000
RING_BASE = 0x0020_0000
DIRECTORY_BASE = 0x0040_0000
TRAFFIC_START = 20 * US


class Message:
    def __init__(self, queue, msn, first_psn, length, va, capacity, seed):
        self.queue = queue
        self.qp = queue.qp
        self.msn = msn
        self.first_psn = first_psn
        self.length = length
        self.count = wire.packet_count(length)
        self.va = va
        self.capacity = capacity
        self.data = random.Random(seed).randbytes(length)

    def psn(self, index):
        return (self.first_psn + index) & wire.PSN_MASK

    @property
    def last_psn(self):
        return self.psn(self.count - 1)

    def segment(self, index):
        start = index * wire.SEGMENT
        return self.data[start:start + wire.segment_length(self.length, index)]

    def frame(self, position, **overrides):
        fields = dict(qp=self.qp, psn=self.psn(position), msn=self.msn, index=position,
                      length=self.length, payload=self.segment(position))
        for key in list(fields):
            if key in overrides:
                fields[key] = overrides.pop(key)
        return wire.build_frame(**fields, **overrides)


class QueuePair:
    def __init__(self, scenario, qp, start_psn, start_msn, ring_base, ring_log2,
                 pd, desc_extra, xlat_extra):
        self.scenario = scenario
        self.qp = qp
        self.start_psn = start_psn
        self.start_msn = start_msn
        self.ring_base = ring_base
        self.ring_log2 = ring_log2
        self.pd = pd
        self.desc_extra = desc_extra
        self.xlat_extra = xlat_extra
        self.next_psn = start_psn
        self.next_msn = start_msn
        self.posted = start_msn

    def descriptor(self, msn, va, capacity, reserved=0):
        entry = (msn & 0xFFFF) % (1 << self.ring_log2)
        value = (va & 0xFFFFFFFF) | ((capacity & 0x1FFFFF) << 32) | (reserved << 53)
        self.scenario.image.write(self.ring_base + entry * 8, value.to_bytes(8, "little"))

    def message(self, length, va=None, capacity=None, *, map_pages=True):
        """Next message of this QP with its descriptor and, by default, its pages."""
        if va is None:
            va = self.scenario.buffer(length)
        if capacity is None:
            capacity = length
        seed = (self.qp << 32) ^ (self.next_msn << 8) ^ self.scenario.seed
        message = Message(self, self.next_msn, self.next_psn, length, va,
                          capacity, seed)
        self.descriptor(message.msn, va, capacity)
        if map_pages and length:
            self.scenario.tables(self.pd).map_range(va, length)
        self.next_psn = (self.next_psn + message.count) & wire.PSN_MASK
        self.next_msn = (self.next_msn + 1) & 0xFFFF
        self.posted = self.next_msn
        return message

    def skip_message(self, count, va=None, capacity=wire.SEGMENT):
        """A message that is posted but of which no packet is ever sent."""
        return self.message(count * wire.SEGMENT, va, capacity, map_pages=False)


class Scenario:
    def __init__(self, *, hole_timeout_us=200, wait_limit_us=60, cq_log2=8,
                 desc_delay=25, xlat_delay=25, seed=1):
        self.config = {
            "hole_timeout_us": hole_timeout_us,
            "wait_limit_us": wait_limit_us,
            "udp_port": wire.UDP_PORT,
            "cq_base": CQ_BASE,
            "cq_log2": cq_log2,
            "desc_delay": desc_delay,
            "xlat_delay": xlat_delay,
            "local_mac": wire.LOCAL_MAC.hex(),
            "peer_mac": wire.PEER_MAC.hex(),
            "local_ip": wire.LOCAL_IP.hex(),
            "peer_ip": wire.PEER_IP.hex(),
        }
        self.seed = seed
        self.image = HostImage()
        self.allocator = Allocator()
        self.page_tables = {}
        self.queues = {}
        self.frames = []
        self.writes = []
        self.port_free = [0, 0, 0, 0]
        self.last_start = -1
        self.next_va = 0x1000_0000

    @property
    def hole_timeout(self):
        return self.config["hole_timeout_us"] * US

    @property
    def wait_limit(self):
        return min(self.config["wait_limit_us"], 70) * US

    # host tables

    def tables(self, pd):
        if pd not in self.page_tables:
            self.page_tables[pd] = PageTables(self.image, DIRECTORY_BASE + pd * 0x4000,
                                              self.allocator)
        return self.page_tables[pd]

    def buffer(self, length):
        """Fresh virtual range, starting off page alignment by a varying amount."""
        va = self.next_va + 0x123
        self.next_va += ((length + 0x123 + 0xFFFF) // 0x10000 + 1) * 0x10000
        return va

    def queue(self, qp, *, start_psn=0, start_msn=0, ring_log2=6, pd=0,
              desc_extra=0, xlat_extra=0):
        queue = QueuePair(self, qp, start_psn, start_msn, RING_BASE + qp * 0x10000,
                          ring_log2, pd, desc_extra, xlat_extra)
        self.queues[qp] = queue
        self.tables(pd)
        return queue

    # traffic

    def send(self, frame, port=0, time=None, *, fcs_bad=False):
        """Queue a frame on a port. Returns (start, end) of the frame on the wire."""
        if time is None:
            time = max(self.port_free[port], TRAFFIC_START, self.last_start + 100)
        assert time >= self.port_free[port], "frames overlap on one port"
        end = time + wire.wire_time(frame)
        self.port_free[port] = end
        self.last_start = max(self.last_start, time)
        self.frames.append({"port": port, "time": time, "data": frame.hex(),
                            "fcs_bad": fcs_bad})
        return time, end

    def spray(self, message, indices=None, ports=(0, 1, 2, 3), start=None):
        """Send packets in the given order, each on the port that is free first.

        Start times strictly increase, so equal-length frames also end in order.
        Returns the end time of the last frame.
        """
        if indices is None:
            indices = range(message.count)
        if start is not None:
            self.last_start = max(self.last_start, start - 100)
            for port in ports:
                self.port_free[port] = max(self.port_free[port], start)
        last = 0
        for index in indices:
            port = min(ports, key=lambda p: self.port_free[p])
            _, end = self.send(message.frame(index), port)
            last = max(last, end)
        return last

    def idle_until(self, time):
        for port in range(4):
            self.port_free[port] = max(self.port_free[port], time)
        self.last_start = max(self.last_start, time - 100)

    def write(self, time, reg, qp, value):
        self.writes.append({"time": time, "reg": reg, "qp": qp, "value": value})

    def producer(self, queue, time):
        self.write(time, "producer", queue.qp, queue.posted)

    # output

    def to_dict(self, end):
        writes = list(self.writes)

        # every descriptor is posted at 1 us unless the test times the doorbell itself
        for queue in self.queues.values():
            if queue.posted != queue.start_msn and not any(
                    w["reg"] == "producer" and w["qp"] == queue.qp for w in writes):
                writes.append({"time": 1 * US, "reg": "producer", "qp": queue.qp,
                               "value": queue.posted})
        writes.sort(key=lambda w: w["time"])
        qps = [{"qp": q.qp, "start_psn": q.start_psn, "start_msn": q.start_msn,
                "ring_base": q.ring_base, "ring_log2": q.ring_log2, "pd": q.pd,
                "desc_extra": q.desc_extra, "xlat_extra": q.xlat_extra}
               for q in self.queues.values()]
        pds = [{"pd": pd, "base": tables.directory}
               for pd, tables in sorted(self.page_tables.items())]
        frames = sorted(self.frames, key=lambda f: (f["time"], f["port"]))
        return {"config": dict(self.config), "pds": pds, "qps": qps,
                "memory": self.image.entries(), "frames": frames,
                "writes": writes, "end": end}

    def run(self, end):
        import rrsmodel

        scenario = self.to_dict(end)

        # the model must not rely on python objects that a json file cannot carry
        scenario = json.loads(json.dumps(scenario))
        result = rrsmodel.run(scenario)

        # every scenario here keeps its events 20 us from each deadline
        flags = result["flags"] if isinstance(result, dict) else result.flags
        assert not flags, "model reports the scenario undecided: " + "; ".join(flags)
        return result

    # expectations

    def pieces(self, message, index):
        """(pa, bytes) runs of one packet split at 4 KiB, pa None where unmapped."""
        tables = self.tables(message.queue.pd)
        segment = message.segment(index)
        va = message.va + index * wire.SEGMENT
        offset = 0
        while offset < len(segment):
            here = (va + offset) & 0xFFFFFFFF
            take = min(len(segment) - offset, PAGE - (here & (PAGE - 1)))
            yield tables.translate(here), segment[offset:offset + take]
            offset += take

    def placement(self, message, indices=None):
        """Bytes that the given packets must leave in host memory, by address."""
        if indices is None:
            indices = range(message.count)
        expected = {}
        for index in indices:
            for pa, data in self.pieces(message, index):
                assert pa is not None, "test placed a packet on an unmapped page"
                expected[pa] = data
        return expected

    def untouched(self, message, indices=None):
        """Initial bytes under the given packets, for packets that must not be written."""
        if indices is None:
            indices = range(message.count)
        expected = {}
        for index in indices:
            for pa, data in self.pieces(message, index):
                if pa is not None:
                    expected[pa] = self.image.read(pa, len(data))
        return expected

    def prefill(self, message, value=0x5A):
        """Fill the mapped part of the buffer so that a missing write shows."""
        for index in range(message.count):
            for pa, data in self.pieces(message, index):
                if pa is not None:
                    self.image.fill(pa, len(data), value)

    def guard(self, message, size=64, value=0xA5):
        """Fill bytes just outside the buffer so that a stray write shows."""
        tables = self.tables(message.queue.pd)
        expected = {}
        for va in list(range(message.va - size, message.va)) + list(
                range(message.va + message.length, message.va + message.length + size)):
            pa = tables.translate(va & 0xFFFFFFFF)
            if pa is not None:
                self.image.write(pa, bytes([value]))
                expected[pa] = bytes([value])
        return expected


def write_cases(cases, folder, generator):
    """Write each case's scenario as NAME.json in folder, marked with its generator."""
    for name, build in cases.items():
        scenario = {"generated": f"by {generator}", **build()}
        with open(f"{folder}/{name}.json", "w") as handle:
            json.dump(scenario, handle, indent=None, separators=(",", ":"))
            handle.write("\n")
    return 0
