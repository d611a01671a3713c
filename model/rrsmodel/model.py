import bisect
import heapq
import itertools
import json

from . import tracker as trk
from .host import BLOCK, PAGE, Memory, walk
from .wire import MSN_MOD, PSN_MOD, frame_time, msn_diff, parse_frame, port_time

US = 1000
CYCLE_NS = 20
GUARD_NS = 20 * US
SCAN_NS = 12 * US
SWEEP_NS = 10 * US
FLUSH_NS = 1 * US
EDGE_NS = 2 * US
PORT_RESET_NS = 1 * US
CORE_RESET_NS = 10 * US
ORDER_NS = 8 * US
FOLLOW_NS = 3 * US
FOLLOW_ROUNDS = 200

CACHE_SAFE = 64
CELLS = 576
CELL_MARGIN = 64
CELL_BYTES = 256
DESC_SLOTS = 8
DESC_POOL = 448
HOST_OUTSTANDING = 384

PORT_REASONS = ("fcs", "header", "qp_disabled", "no_cell", "core_reset", "ack_received")
BANK_REASONS = ("stale", "duplicate", "out_of_window")

PLACED = "placed"
LENGTH_ERROR = "length_error"
FAULT = "fault"
WAIT_LOSS = "wait_loss"

ST_PLACED, ST_HOLES, ST_FAULT, ST_DATA, ST_LENGTH, ST_WAIT, ST_LOST = (1 << bit for bit in range(7))


def clamp(value, low, high):
    return max(low, min(high, value))


class QpConfig:
    def __init__(self, entry):
        self.qp = entry["qp"]
        self.start_psn = entry.get("start_psn", 0) % PSN_MOD
        self.start_msn = entry.get("start_msn", 0) % MSN_MOD
        self.ring_base = entry.get("ring_base", 0)
        self.ring_log2 = clamp(entry.get("ring_log2", 3), 3, 15)
        self.pd = entry.get("pd", 0)
        self.desc_extra = entry.get("desc_extra", 0)
        self.xlat_extra = entry.get("xlat_extra", 0)
        self.producer = entry.get("producer", 0) % MSN_MOD
        self.follow = entry.get("follow")


class Frame:
    def __init__(self, number, entry):
        self.number = number
        self.port = entry["port"]
        self.start = entry["time"]
        self.data = bytes.fromhex(entry["data"])
        self.end = self.start + frame_time(len(self.data))
        self.fcs_bad = bool(entry.get("fcs_bad", False))
        self.cut = False
        self.heard = True


class Scenario:
    def __init__(self, spec):
        config = spec.get("config", {})
        self.hole_timeout = clamp(config.get("hole_timeout_us", 200), 10, 16383) * US
        # a scenario whose answers all come in time, but nearer the register's
        # limit than the guard band, is predicted at a larger limit
        self.wait_limit = clamp(config.get("prediction_wait_limit_us", config.get("wait_limit_us", 60)),
                                1, 70) * US
        self.pool_reclaim = bool(config.get("pool_reclaim", False))
        self.unpredicted = set(spec.get("unpredicted_qps", []))
        self.udp_port = config.get("udp_port", 4800)
        self.cq_base = config.get("cq_base", 0)
        self.cq_log2 = config.get("cq_log2", 8)
        self.desc_delay = config.get("desc_delay", 0)
        self.xlat_delay = config.get("xlat_delay", 0)
        self.pds = {entry["pd"]: entry["base"] for entry in spec.get("pds", [])}
        self.qps = {}
        for entry in spec.get("qps", []):
            qp = QpConfig(entry)
            self.qps[qp.qp] = qp
        self.memory = Memory()
        for entry in spec.get("memory", []):
            self.memory.write(entry["addr"], bytes.fromhex(entry["data"]))
        self.frames = [Frame(number, entry) for number, entry in enumerate(spec.get("frames", []))]
        self.lost_ways = set(spec.get("lost_ways", []))
        self.writes = sorted(spec.get("writes", []), key=lambda write: write["time"])
        self.end = spec["end"]
        self.core_resets = [write["time"] for write in self.writes
                            if write["reg"] == "reset" and write.get("value") == "core"]

    def setting(self, reg, now, default, key=None, core=True):
        """Value of a register at now: its latest write, or default.

        A core register returns to the scenario's value at a core reset, when
        the testbench restores the configuration.
        """
        since = max((reset for reset in self.core_resets if reset <= now), default=None) if core else None
        value = default
        for write in self.writes:
            if write["time"] > now:
                break
            if write["reg"] != reg or (key is not None and write.get("pd") != key):
                continue
            if since is None or write["time"] > since:
                value = write["value"]
        return value

    def hole_timeout_at(self, now):
        return clamp(self.setting("hole_timeout", now, self.hole_timeout // US), 10, 16383) * US

    def desc_delay_at(self, now):
        return self.setting("desc_delay", now, self.desc_delay, core=False) & 0xFFFFF

    def xlat_delay_at(self, now):
        return self.setting("xlat_delay", now, self.xlat_delay, core=False) & 0xFFFFF

    def directory(self, qp, now=0):
        pd = self.qps[qp].pd if qp in self.qps else 0
        return self.setting("pd_base", now, self.pds.get(pd, 0), key=pd)


class Epoch:
    """One QP from an enable to its disable or core reset."""

    def __init__(self, qp, number, start, start_psn, start_msn, era):
        self.qp = qp
        self.number = number
        self.start = start
        self.start_psn = start_psn
        self.start_msn = start_msn
        self.era = era
        self.end = None
        self.version = 0
        self.recent_fire = None
        self.recent_frames = []
        self.tracker = trk.Tracker(start_psn, start_psn, start)

    @property
    def key(self):
        return (self.qp, self.number)


class Arrival:
    __slots__ = ("frame", "time", "epoch", "packet", "psn_abs", "first_abs",
                 "outcome", "outcome_time", "pieces", "cells")

    def __init__(self, frame, epoch, packet, psn_abs):
        self.frame = frame
        self.time = frame.end
        self.epoch = epoch
        self.packet = packet
        self.psn_abs = psn_abs
        self.first_abs = psn_abs - packet.index
        self.outcome = None
        self.outcome_time = None
        self.pieces = []
        self.cells = max(1, -(-packet.seglen // CELL_BYTES))


def new_counters():
    return {"port": [{reason: 0 for reason in PORT_REASONS} for _ in range(4)],
            "bank": [{reason: 0 for reason in BANK_REASONS} for _ in range(4)]}


def region(psn, base):
    offset = (psn - base) % PSN_MOD
    if offset >= PSN_MOD // 2:
        return trk.STALE
    return trk.WINDOW_DROP if offset >= trk.WINDOW else trk.ACCEPT


def window_hazard(psn, before, after):
    """True when a packet's verdict depends on whether the base is before or after."""
    span = (after - before) % PSN_MOD
    offset = (psn - before) % PSN_MOD
    if offset < span:
        return True
    was_out = trk.WINDOW <= offset < PSN_MOD // 2
    now_in = (psn - after) % PSN_MOD < trk.WINDOW
    return was_out and now_in


class Receive:
    """Lanes, parser and tracker banks, with scanner deadlines either at the
    deadline itself (early) or at the latest time that a sweep allows (late)."""

    def __init__(self, scenario, late):
        self.sc = scenario
        self.late = late
        self.counters = new_counters()
        self.flags = []
        self.epochs = []
        self.active = {}
        self.arrivals = []
        self.verdicts = {}
        self.core_resets = []
        self.restores = []
        self.era = 0
        self.core_until = None
        self.start_regs = {qp: [cfg.start_psn, cfg.start_msn] for qp, cfg in scenario.qps.items()}
        self.heap = []
        self.sequence = itertools.count()
        self.planned_resets = sorted(write["time"] for write in scenario.writes
                                     if write["reg"] == "reset" and write.get("value") == "core")

    def flag(self, text):
        if text not in self.flags:
            self.flags.append(text)

    def push(self, time, order, kind, data):
        heapq.heappush(self.heap, (time, order, next(self.sequence), kind, data))

    # qp enable

    def enable(self, qp, now):
        if qp in self.active:
            return
        start_psn, start_msn = self.start_regs.get(qp, [0, 0])
        number = sum(1 for epoch in self.epochs if epoch.qp == qp)
        epoch = Epoch(qp, number, now, start_psn, start_msn, self.era)
        self.epochs.append(epoch)
        self.active[qp] = epoch

    def disable(self, qp, now):
        epoch = self.active.pop(qp, None)
        if epoch is not None:
            epoch.end = now
            epoch.version += 1

    # scanner

    def schedule(self, epoch, now):
        epoch.version += 1
        fire = self.pending_fire(epoch, now)
        if fire is not None:
            self.push(fire, 1, "timer", (epoch, epoch.version))

    def pending_fire(self, epoch, now):
        # a deadline that a lower hole_timeout has already passed falls at
        # the next visit after the write
        deadline = epoch.tracker.deadline(self.sc.hole_timeout_at(now))
        if deadline is None:
            return None
        return max(deadline, now) + (SCAN_NS if self.late else 0)

    def timer(self, now, epoch, version):
        if version != epoch.version or epoch.end is not None:
            return
        tracker = epoch.tracker
        before = tracker.base
        tracker.visit(now, now + (SWEEP_NS if self.late else 0))
        epoch.recent_fire = (now, before, tracker.base)
        self.schedule(epoch, now)

    # lanes

    def prepare_ports(self):
        by_port = [[] for _ in range(4)]
        for frame in self.sc.frames:
            if not 0 <= frame.port < 4:
                self.flag(f"frame {frame.number} on port {frame.port}, which does not exist")
                frame.heard = False
                continue
            by_port[frame.port].append(frame)
        for port, frames in enumerate(by_port):
            frames.sort(key=lambda frame: frame.start)
            for previous, frame in zip(frames, frames[1:]):
                if frame.start < previous.start + port_time(len(previous.data)):
                    self.flag(f"frames {previous.number} and {frame.number} overlap on port {port}")

        for write in self.sc.writes:
            value = write.get("value")
            if write["reg"] != "reset" or not (isinstance(value, str) and value.startswith("rx")):
                continue
            port = int(value[2:])
            begin = write["time"]
            end = begin + PORT_RESET_NS
            for frame in by_port[port]:
                if frame.start < begin < frame.end:
                    frame.cut = True
                if begin <= frame.start < end:
                    frame.heard = False
                near = min(abs(frame.start - begin), abs(frame.end - begin), abs(frame.start - end))
                if near < PORT_RESET_NS:
                    self.flag(f"frame {frame.number} starts or ends within 1 us of the reset of port {port}")

    def frame(self, frame):
        now = frame.end
        port = self.counters["port"][frame.port]
        for reset in self.planned_resets:
            restore = reset + CORE_RESET_NS
            if abs(now - reset) <= EDGE_NS or restore - EDGE_NS <= now <= restore + GUARD_NS:
                self.flag(f"frame {frame.number} ends within the guard band of a core reset")
        if self.core_until is not None and now < self.core_until:
            port["core_reset"] += 1
            self.verdicts[frame.number] = "core_reset"
            return
        if frame.cut or frame.fcs_bad:
            port["fcs"] += 1
            self.verdicts[frame.number] = "fcs"
            return
        kind, packet = parse_frame(frame.data, self.sc.udp_port)
        if kind != "data":
            port["ack_received" if kind == "ack" else kind] += 1
            self.verdicts[frame.number] = kind
            return
        epoch = self.active.get(packet.qp)
        if epoch is None:
            port["qp_disabled"] += 1
            self.verdicts[frame.number] = "qp_disabled"
            return

        tracker = epoch.tracker
        fire = self.pending_fire(epoch, now)
        if fire is not None and fire - now < GUARD_NS:
            if window_hazard(packet.psn, tracker.base, tracker.outcome_of_visit()):
                self.flag(f"qp {packet.qp} psn {packet.psn} arrives at {now} ns, within "
                          f"20 us before a scanner deadline at {fire} ns")
        if epoch.recent_fire is not None:
            fired, before, after = epoch.recent_fire
            if now - fired < GUARD_NS and window_hazard(packet.psn, before, after):
                self.flag(f"qp {packet.qp} psn {packet.psn} arrives at {now} ns, within "
                          f"20 us after a scanner deadline at {fired} ns")

        verdict = tracker.classify(packet.psn)
        self.verdicts[frame.number] = verdict
        before = tracker.base
        if verdict != trk.ACCEPT:
            self.counters["bank"][packet.qp % 4][verdict] += 1
        else:
            psn_abs = tracker.base_abs + tracker.offset(packet.psn)
            tracker.accept(packet.psn, packet.first, packet.count, now)
            self.arrivals.append(Arrival(frame, epoch, packet, psn_abs))
            self.schedule(epoch, now)
        self.frame_order(epoch, (now, frame, packet.psn, verdict, before, tracker.base))

    def frame_order(self, epoch, this):
        """Flag two frames of one QP on different ports whose verdicts depend on their order."""
        now = this[0]
        epoch.recent_frames = [other for other in epoch.recent_frames if now - other[0] < ORDER_NS]
        for other in epoch.recent_frames:
            if other[1].port == this[1].port:
                continue
            for moved, dropped in ((other, this), (this, other)):
                # two copies of one PSN give the same counts in either order
                if moved[3] == trk.ACCEPT and dropped[3] != trk.ACCEPT and moved[2] != dropped[2]:
                    if region(dropped[2], moved[4]) != region(dropped[2], moved[5]):
                        self.flag(f"frames {other[1].number} and {this[1].number} of qp "
                                  f"{this[1].data[44]} end within {ORDER_NS // US} us on two ports and their "
                                  f"verdicts depend on the order")
        epoch.recent_frames.append(this)

    # register writes

    def write(self, now, write):
        reg = write["reg"]
        qp = write.get("qp")
        value = write.get("value")
        if self.core_until is not None and now < self.core_until and reg != "reset":
            self.flag(f"register write {reg} at {now} ns while the core is in reset")
            return
        if reg == "enable":
            if qp not in self.sc.qps:
                self.flag(f"qp {qp} is enabled but has no entry in qps")
            if value:
                self.enable(qp, now)
            else:
                self.disable(qp, now)
        elif reg == "start_psn":
            self.start_regs.setdefault(qp, [0, 0])[0] = value % PSN_MOD
        elif reg == "start_msn":
            self.start_regs.setdefault(qp, [0, 0])[1] = value % MSN_MOD
        elif reg == "hole_timeout":
            # every armed timer and idle tail takes the new value at once
            for epoch in self.active.values():
                tracker = epoch.tracker
                if tracker.deadline(0) is not None and now - tracker.last_accept < GUARD_NS:
                    self.flag(f"qp {epoch.qp} accepts a packet within 20 us before hole_timeout "
                              f"is written at {now} ns")
                self.schedule(epoch, now)
        elif reg in ("desc_delay", "xlat_delay", "pd_base"):
            # read where they are used, through Scenario.setting
            pass
        elif reg == "reset" and value == "core":
            for qp_number in list(self.active):
                self.disable(qp_number, now)
            for port in self.counters["port"]:
                for reason in PORT_REASONS:
                    if reason != "core_reset":
                        port[reason] = 0
            for bank in self.counters["bank"]:
                for reason in BANK_REASONS:
                    bank[reason] = 0
            self.core_resets.append(now)
            self.core_until = now + CORE_RESET_NS
            self.era += 1
            self.push(self.core_until, -1, "restore", None)
        elif reg == "reset" and value in ("rx0", "rx1", "rx2", "rx3", "tx", "usb"):
            pass
        elif reg in ("producer", "desc_extra", "xlat_extra", "cq_consumer"):
            pass
        else:
            self.flag(f"register write {reg}={value!r} is not modelled")

    def restore(self, now):
        self.core_until = None
        self.restores.append(now)
        for qp in sorted(self.sc.qps):
            self.enable(qp, now)

    # run

    def run(self):
        self.prepare_ports()
        for qp in sorted(self.sc.qps):
            self.enable(qp, 0)
        for write in self.sc.writes:
            self.push(write["time"], 0, "write", write)
        for frame in self.sc.frames:
            if frame.heard:
                self.push(frame.end, 2, "frame", frame)
        end = self.sc.end

        while self.heap:
            now, _, _, kind, data = heapq.heappop(self.heap)
            if now > end:
                if kind == "timer" and data[1] == data[0].version and now <= end + GUARD_NS:
                    self.flag(f"qp {data[0].qp} scanner deadline at {now} ns is within 20 us "
                              f"of the end of the run")
                if kind == "frame" and data.end <= end + GUARD_NS:
                    self.flag(f"frame {data.number} ends within 20 us of the end of the run")
                continue
            if kind == "write":
                self.write(now, data)
            elif kind == "restore":
                self.restore(now)
            elif kind == "timer":
                if now > end - GUARD_NS and data[1] == data[0].version and data[0].end is None:
                    self.flag(f"qp {data[0].qp} scanner deadline at {now} ns is within 20 us "
                              f"of the end of the run")
                self.timer(now, *data)
            else:
                if now > end - GUARD_NS:
                    self.flag(f"frame {data.number} ends within 20 us of the end of the run")
                self.frame(data)
        return self


class Fifo:
    """Host emulator delay line of one request type: each request leaves when its own delay ends."""

    def __init__(self, resets):
        self.resets = resets
        self.last = 0
        self.era = 0
        self.previous = None

    def release(self, now, delay, qp, flag, kind):
        era = bisect.bisect_right(self.resets, now)
        if era != self.era:
            self.era = era
            self.last = now
            self.previous = None
        released = now + delay
        if era < len(self.resets) and released >= self.resets[era]:
            return None
        return released


class Model:
    def __init__(self, spec):
        self.sc = Scenario(spec)
        self.flags = []
        self.tolerated = []
        self.dont_care = []
        self.table_reads = set()
        self.requests = []

    def flag(self, text, qp=None):
        """A text about the outcome of a packet of an unpredicted qp is kept apart."""
        kept = self.tolerated if qp in self.sc.unpredicted else self.flags
        if text not in kept:
            kept.append(text)

    # descriptors

    def descriptors(self, receive):
        sc = self.sc
        resets = receive.core_resets
        fifo = Fifo(resets)
        producer = {qp: cfg.producer for qp, cfg in sc.qps.items()}
        extra = {qp: cfg.desc_extra for qp, cfg in sc.qps.items()}
        events = []
        for epoch in receive.epochs:
            events.append((epoch.start, 1, epoch.key, "start", epoch))
        for number, write in enumerate(sc.writes):
            if write["reg"] in ("producer", "desc_extra", "start_msn"):
                events.append((write["time"], 2, number, write["reg"], write))
        for number, reset in enumerate(resets):
            events.append((reset, 0, number, "reset", None))
        events.sort(key=lambda event: event[:3])

        self.desc = {}
        pointers = {}
        active = {}
        for now, _, _, kind, data in events:
            if kind == "reset":
                producer = {qp: 0 for qp in producer}
                active = {}
                continue
            if kind == "start":
                active[data.qp] = data
                pointers[data.key] = data.start_msn
                qp = data.qp
            elif kind == "desc_extra":
                extra[data["qp"]] = data["value"]
                continue
            elif kind == "start_msn":
                # writing start_msn also sets producer, so that nothing is posted
                epoch = active.get(data["qp"])
                if epoch is None or (epoch.end is not None and epoch.end <= now):
                    producer[data["qp"]] = data["value"] % MSN_MOD
                continue
            else:
                qp = data["qp"]
                producer[qp] = data["value"] % MSN_MOD
            epoch = active.get(qp)
            if epoch is None or (epoch.end is not None and epoch.end <= now):
                continue
            self.fetch(epoch, now, producer.get(qp, 0), pointers, extra, fifo)

    def fetch(self, epoch, now, producer, pointers, extra, fifo):
        cfg = self.sc.qps.get(epoch.qp)
        if cfg is None:
            return
        depth = 1 << cfg.ring_log2
        posted = []
        pointer = pointers[epoch.key]
        while 1 <= (producer - pointer) % MSN_MOD <= depth:
            posted.append(pointer)
            pointer = (pointer + 1) % MSN_MOD
        ahead = (producer - pointer) % MSN_MOD
        if depth < ahead < MSN_MOD // 2:
            self.flag(f"qp {epoch.qp} producer {producer} is more than the ring depth ahead "
                      f"of the next descriptor {pointer}")
        pointers[epoch.key] = pointer
        delay = (self.sc.desc_delay_at(now) + extra.get(epoch.qp, 0)) * CYCLE_NS
        group = None
        released = None
        for msn in posted:
            entry = msn % depth
            if entry >> 3 != group:
                group = entry >> 3
                released = fifo.release(now, delay, epoch.qp, self.flag, "descriptor")
                self.requests.append((now, released))
            if released is None or (epoch.end is not None and released >= epoch.end):
                continue
            addr = cfg.ring_base + entry * 8
            self.table_reads.add(addr)
            value = self.sc.memory.word(addr)
            self.desc[(epoch.key, msn)] = (released, value & 0xFFFFFFFF, (value >> 32) & 0x1FFFFF, now)

    # translations and outcomes

    def prefetches(self, receive):
        """First page of each QP's next two descriptors once they are on chip."""
        by_epoch = {}
        for arrival in receive.arrivals:
            by_epoch.setdefault(arrival.epoch.key, []).append(arrival)
        out = []
        for epoch in receive.epochs:
            arrivals = by_epoch.get(epoch.key, [])
            steps_time = []
            steps_value = []
            upper = 0
            for arrival in arrivals:
                rel = (arrival.packet.msn - epoch.start_msn) % MSN_MOD
                if rel < MSN_MOD // 2 and rel + 1 > upper:
                    upper = rel + 1
                    steps_time.append(arrival.time)
                    steps_value.append(upper)
            for (key, msn), (on_chip, va, _, _) in self.desc.items():
                if key != epoch.key:
                    continue
                rel = (msn - epoch.start_msn) % MSN_MOD
                at = bisect.bisect_right(steps_time, on_chip)
                next_up = steps_value[at - 1] if at else 0
                when = None
                if next_up <= rel <= next_up + 1:
                    when = on_chip
                elif rel > next_up + 1:
                    index = bisect.bisect_left(steps_value, rel - 1, lo=at)
                    if index < len(steps_value) and steps_value[index] <= rel:
                        when = steps_time[index]
                if when is not None and (epoch.end is None or when < epoch.end):
                    out.append((when, epoch, va >> 12))
        return out

    def outcomes(self, receive):
        sc = self.sc
        fifo = Fifo(receive.core_resets)
        extra = {qp: cfg.xlat_extra for qp, cfg in sc.qps.items()}
        extra_writes = sorted((write["time"], write["qp"], write["value"])
                              for write in sc.writes if write["reg"] == "xlat_extra")
        extra_at = 0
        cache = {}
        directories = {}
        events = []
        sequence = itertools.count()

        for arrival in receive.arrivals:
            packet = arrival.packet
            wait_end = arrival.time + sc.wait_limit
            found = self.desc.get((arrival.epoch.key, packet.msn))
            on_chip = found[0] if found else None
            if on_chip is not None and abs(on_chip - wait_end) < GUARD_NS:
                self.flag(f"qp {packet.qp} msn {packet.msn} descriptor on chip at {on_chip} ns, "
                          f"within 20 us of the wait limit of psn {packet.psn}", packet.qp)
            if on_chip is None or on_chip > wait_end:
                arrival.outcome, arrival.outcome_time = WAIT_LOSS, wait_end
                continue
            ready = max(arrival.time, on_chip)
            _, va, capacity, _ = found
            if packet.length > capacity:
                arrival.outcome, arrival.outcome_time = LENGTH_ERROR, ready
                continue
            if packet.seglen == 0:
                arrival.outcome, arrival.outcome_time = PLACED, ready
                continue
            events.append((ready, 1, next(sequence), "need", (arrival, segment_pages(va, packet))))

        for when, epoch, vpn in self.prefetches(receive):
            events.append((when, 0, next(sequence), "prefetch", (epoch, vpn)))
        events.sort(key=lambda event: event[:3])

        def request(now, epoch, vpn):
            nonlocal extra_at
            while extra_at < len(extra_writes) and extra_writes[extra_at][0] <= now:
                _, qp, value = extra_writes[extra_at]
                extra[qp] = value
                extra_at += 1
            directory = sc.directory(epoch.qp, now)
            pd = sc.qps[epoch.qp].pd if epoch.qp in sc.qps else 0
            if directories.setdefault((epoch.era, pd), directory) != directory:
                self.flag(f"pd_base of pd {pd} changes at {now} ns while translations of the "
                          f"domain are kept")
            key = (epoch.era, directory, vpn)
            entry = cache.get(key)
            if entry is None:
                delay = (sc.xlat_delay_at(now) + extra.get(epoch.qp, 0)) * CYCLE_NS
                released = fifo.release(now, delay, epoch.qp, self.flag, "translation")
                self.requests.append((now, released))
                page, fault, reads = walk(sc.memory, directory, vpn << 12)
                self.table_reads.update(reads)
                entry = cache[key] = {"time": released, "page": page, "fault": fault,
                                      "used": False, "delay": delay}
            return entry

        for now, _, _, kind, data in events:
            if kind == "prefetch":
                request(now, *data)
                continue
            arrival, pages = data
            wait_end = arrival.time + sc.wait_limit
            ready = now
            reuse = now
            faulted = False
            entries = []
            for here, offset, take in pages:
                entry = request(now, arrival.epoch, here >> 12)
                entries.append(entry)
                if entry["time"] is None:
                    ready = None
                    break
                if entry["used"]:
                    reuse = max(reuse, now + entry["delay"])
                ready = max(ready, entry["time"])
                faulted = faulted or entry["fault"] is not None
            for entry in entries:
                entry["used"] = True
            # the translation comes back to a way that a set error removed
            if arrival.frame.number in sc.lost_ways:
                arrival.outcome = WAIT_LOSS
                arrival.outcome_time = min(ready, wait_end) if ready is not None else wait_end
                continue
            if ready is None or ready > wait_end:
                if ready is not None and ready - wait_end < GUARD_NS:
                    self.flag(f"qp {arrival.packet.qp} psn {arrival.packet.psn} translation ready "
                              f"at {ready} ns, within 20 us of its wait limit", arrival.packet.qp)
                arrival.outcome, arrival.outcome_time = WAIT_LOSS, wait_end
                continue
            if wait_end - ready < GUARD_NS:
                self.flag(f"qp {arrival.packet.qp} psn {arrival.packet.psn} translation ready "
                          f"at {ready} ns, within 20 us of its wait limit", arrival.packet.qp)
            elif wait_end - max(ready, reuse) < GUARD_NS and len(cache) > CACHE_SAFE:
                self.flag(f"qp {arrival.packet.qp} psn {arrival.packet.psn} would pass its wait "
                          f"limit if a translation it reuses were evicted", arrival.packet.qp)
            if faulted:
                arrival.outcome, arrival.outcome_time = FAULT, ready
                continue
            arrival.outcome, arrival.outcome_time = PLACED, ready
            for (here, offset, take), entry in zip(pages, entries):
                pa = entry["page"] | (here & (PAGE - 1))
                arrival.pieces.append((pa, arrival.packet.payload[offset:offset + take]))

    # a host that keeps a qp's producer ahead of its records

    def follow_records(self, receive, late):
        """Adds the producer writes of the qps with a follow entry.

        Each record of such a qp leads to a write of start_msn + min(count,
        records + ahead), FOLLOW_NS after the record completes with either
        scanner timing. The writes and the records depend on each other, so the
        passes are repeated until the writes no longer change.
        """
        sc = self.sc
        follows = {qp: cfg for qp, cfg in sc.qps.items() if cfg.follow}
        if not follows:
            return
        given = list(sc.writes)
        flags = list(self.flags)
        tolerated = list(self.tolerated)
        added = []
        for _ in range(FOLLOW_ROUNDS):
            for arrival in receive.arrivals:
                arrival.outcome = arrival.outcome_time = None
                arrival.pieces = []
            self.requests = []
            self.table_reads = set()
            self.descriptors(receive)
            self.outcomes(receive)
            twins = {arrival.frame.number: arrival for arrival in late.arrivals}
            for arrival in receive.arrivals:
                twin = twins.get(arrival.frame.number)
                if twin is not None:
                    twin.outcome, twin.outcome_time = arrival.outcome, arrival.outcome_time
            records = self.sequence(receive)
            late_records = self.sequence(late)
            self.flags = list(flags)
            self.tolerated = list(tolerated)
            writes = []
            for epoch in receive.epochs:
                cfg = follows.get(epoch.qp)
                if cfg is None:
                    continue
                ahead, count = cfg.follow["ahead"], cfg.follow["count"]
                every = cfg.follow.get("every_us", 1) * US
                posted = min(ahead, count)
                theirs = late_records.get(epoch.key, [])
                last = None
                for number, (when, _) in enumerate(records.get(epoch.key, [])):
                    if number < len(theirs):
                        when = max(when, theirs[number][0])
                    want = min(count, number + 1 + ahead)
                    if want <= posted:
                        continue
                    posted = want
                    value = (epoch.start_msn + want) % MSN_MOD
                    # the host writes a qp's producer at most once in every_us
                    if last is not None and when + FOLLOW_NS < last["time"] + every:
                        last["value"] = value
                        continue
                    last = {"time": max(when + FOLLOW_NS, last["time"] if last else 0), "reg": "producer",
                            "qp": epoch.qp, "value": value}
                    writes.append(last)
            if writes == added:
                break
            added = writes
            sc.writes = sorted(given + added, key=lambda write: write["time"])
        else:
            self.flag(f"the producer writes of the following qps do not settle in {FOLLOW_ROUNDS} rounds")
        for arrival in receive.arrivals:
            arrival.outcome = arrival.outcome_time = None
            arrival.pieces = []
        self.requests = []
        self.table_reads = set()

    # host memory

    def place(self, receive):
        memory = self.sc.memory.copy()
        owners = {}
        resets = receive.core_resets
        ring = (self.sc.cq_base, self.sc.cq_base + 16 * (1 << self.sc.cq_log2))
        placed = sorted((arrival for arrival in receive.arrivals if arrival.pieces),
                        key=lambda arrival: arrival.outcome_time)
        for arrival in receive.arrivals:
            if arrival.epoch.end is not None and arrival.outcome_time >= arrival.epoch.end:
                arrival.outcome = None
        for arrival in placed:
            when = arrival.outcome_time
            owner = (arrival.epoch.key, arrival.packet.msn)
            near_reset = any(abs(when - reset) < GUARD_NS for reset in resets)
            if arrival.outcome is None and not near_reset:
                continue
            if abs(when - self.sc.end) < GUARD_NS:
                self.flag(f"qp {arrival.packet.qp} psn {arrival.packet.psn} is placed within 20 us "
                          f"of the end of the run")
            if when > self.sc.end:
                continue
            for pa, data in arrival.pieces:
                if near_reset:
                    self.dont_care.append((pa, len(data), "write cut by a core reset"))
                    continue
                if pa < ring[1] and pa + len(data) > ring[0]:
                    self.flag(f"qp {arrival.packet.qp} psn {arrival.packet.psn} writes the completion ring")
                for word in range(pa & ~7, pa + len(data), 8):
                    if word in self.table_reads:
                        self.flag(f"qp {arrival.packet.qp} psn {arrival.packet.psn} writes host "
                                  f"tables at 0x{word:x}")
                        break
                for addr in range(pa, pa + len(data)):
                    other = owners.get(addr)
                    if other is not None and other != owner:
                        self.dont_care.append((addr, 1, "buffers of two messages overlap"))
                    owners[addr] = owner
                memory.write(pa, data)
        return memory

    # completions

    def sequence(self, receive):
        by_epoch = {}
        for arrival in receive.arrivals:
            by_epoch.setdefault(arrival.epoch.key, []).append(arrival)
        records = {}
        for epoch in receive.epochs:
            records[epoch.key] = self.sequence_epoch(epoch, by_epoch.get(epoch.key, []))
        return records

    def sequence_epoch(self, epoch, arrivals):
        sc = self.sc
        tracker = epoch.tracker
        lost = {}
        for when, first, count in tracker.lost:
            for psn in range(first, first + count):
                lost[psn] = when
        move_times = [when for when, _ in tracker.base_moves]
        move_bases = [base for _, base in tracker.base_moves]

        def passed(psn_abs):
            index = bisect.bisect_right(move_bases, psn_abs)
            return move_times[index] if index < len(move_times) else None

        known = {}
        for arrival in arrivals:
            packet = arrival.packet
            message = known.get(packet.msn)
            if message is None:
                known[packet.msn] = {"first": arrival.first_abs, "count": packet.count,
                                     "length": packet.length, "known": arrival.time,
                                     "packets": [arrival]}
                continue
            if message["first"] != arrival.first_abs or message["length"] != packet.length:
                self.flag(f"qp {packet.qp} msn {packet.msn} packets disagree on the message "
                          f"range or length")
            message["packets"].append(arrival)

        limit = sc.end if epoch.end is None else min(sc.end, epoch.end)
        due = epoch.start_msn
        expected = epoch.start_psn
        previous = epoch.start
        out = []
        while True:
            message = known.get(due)
            if message is not None:
                first, count = message["first"], message["count"]
                done = passed(first + count - 1)
                outcomes = [arrival.outcome_time for arrival in message["packets"]]
                if done is None or any(arrival.outcome is None for arrival in message["packets"]):
                    break
                when = max([previous, done] + outcomes)
                if when > limit:
                    self.near_end(epoch, due, when)
                    break
                status = 0
                holes = 0
                first_missing = 0
                for psn in range(first, first + count):
                    if psn in lost:
                        if not holes:
                            first_missing = psn % PSN_MOD
                        holes += 1
                kinds = [arrival.outcome for arrival in message["packets"]]
                discarded = sum(1 for kind in kinds if kind != PLACED)
                if holes:
                    status |= ST_HOLES
                if FAULT in kinds:
                    status |= ST_FAULT
                if LENGTH_ERROR in kinds:
                    status |= ST_LENGTH
                if WAIT_LOSS in kinds:
                    status |= ST_WAIT
                if not status and len(kinds) == count:
                    status |= ST_PLACED
                out.append((when, record(due, epoch.qp, status, message["length"], first_missing,
                                         holes, discarded)))
                expected = first + count
                due = (due + 1) % MSN_MOD
                previous = when
                continue

            ahead = [msn for msn in known if 0 < msn_diff(msn, due)]
            if not ahead:
                break
            following = min(ahead, key=lambda msn: msn_diff(msn, due))
            later = known[following]
            done = passed(later["first"])
            if done is None:
                break
            when = max(previous, done, later["known"])
            if when > limit:
                self.near_end(epoch, due, when)
                break
            missing = msn_diff(following, due)
            gap = later["first"] - expected
            for step in range(missing):
                holes = min(max(gap, 0), 0xFFFF) if missing == 1 else 0
                out.append((when, record((due + step) % MSN_MOD, epoch.qp, ST_LOST | (ST_HOLES if holes else 0),
                                         0, expected % PSN_MOD, holes, 0)))
            expected = later["first"]
            due = following
            previous = when

        for msn, message in known.items():
            if msn_diff(msn, epoch.start_msn) < 0:
                self.flag(f"qp {epoch.qp} msn {msn} is behind the start msn of its QP")
        if epoch.end is not None and epoch.end not in self.receive.core_resets:
            if any(msn_diff(msn, due) >= 0 for msn in known):
                self.flag(f"qp {epoch.qp} is disabled with messages in flight")
        return out

    def near_end(self, epoch, msn, when):
        if epoch.end is None and when - self.sc.end < GUARD_NS + FLUSH_NS:
            self.flag(f"qp {epoch.qp} msn {msn} completes within 20 us after the end of the run")

    # qps whose outcomes the scenario leaves open

    def open_outcomes(self, receive, memory):
        """Writes what each packet of an unpredicted qp would place, and returns those ranges.

        Such a packet must end placed or a wait loss, so its bytes hold either
        the image written here or what was there before the run.
        """
        sc = self.sc
        ranges = []
        for arrival in receive.arrivals:
            packet = arrival.packet
            if packet.qp not in sc.unpredicted or arrival.outcome is None:
                continue
            if arrival.outcome not in (PLACED, WAIT_LOSS):
                self.flag(f"qp {packet.qp} psn {packet.psn} of an unpredicted qp has outcome "
                          f"{arrival.outcome}")
                continue
            pieces = arrival.pieces
            if arrival.outcome == WAIT_LOSS and packet.seglen:
                cfg = sc.qps[packet.qp]
                value = sc.memory.word(cfg.ring_base + (packet.msn % (1 << cfg.ring_log2)) * 8)
                directory = sc.directory(packet.qp, arrival.time)
                pieces = []
                for here, offset, take in segment_pages(value & 0xFFFFFFFF, packet):
                    page, fault, _ = walk(sc.memory, directory, here & ~(PAGE - 1))
                    if fault is not None:
                        self.flag(f"qp {packet.qp} psn {packet.psn} of an unpredicted qp faults")
                        pieces = []
                        break
                    pieces.append((page | (here & (PAGE - 1)), packet.payload[offset:offset + take]))
            for pa, data in pieces:
                memory.write(pa, data)
                ranges.append((pa, len(data), "placed or as before"))
        return [{"addr": addr, "length": length} for addr, length, _ in merge_ranges(ranges)]

    # checks that the scenario stays inside what the model assumes

    def capacity(self, receive, completion_times):
        sc = self.sc
        changes = []
        for arrival in receive.arrivals:
            changes.append((arrival.time, arrival.cells))
            finish = arrival.outcome_time if arrival.outcome_time is not None else sc.end
            changes.append((finish, -arrival.cells))
        held = 0
        for when, change in sorted(changes):
            held += change
            if held > CELLS - CELL_MARGIN:
                self.flag(f"payload cells may run out at {when} ns ({held} held)")
                break

        # the pool reclaim rule returns the descriptors of messages that no
        # packet reaches
        used = {(arrival.epoch.key, arrival.packet.msn) for arrival in receive.arrivals}
        changes = []
        for (key, msn), (_, _, _, requested) in self.desc.items():
            if sc.pool_reclaim and (key, msn) not in used:
                continue
            changes.append((requested, key[0], 1))
            done = completion_times.get((key, msn))
            if done is not None:
                changes.append((done, key[0], -1))
        # the unpredicted qps may overrun the pool, and the others must fit alone
        held = {}
        overrun = None
        for when, qp, change in sorted(changes):
            held[qp] = held.get(qp, 0) + change
            pool = sum(max(0, count - DESC_SLOTS) for count in held.values())
            others = sum(max(0, count - DESC_SLOTS) for qp, count in held.items() if qp not in sc.unpredicted)
            if others > DESC_POOL:
                self.flag(f"descriptors on chip exceed {DESC_SLOTS} per QP and the pool at {when} ns")
                break
            if pool > DESC_POOL and overrun is None:
                overrun = when
                self.tolerated.append(f"descriptors of unpredicted qps exceed {DESC_SLOTS} per QP "
                                      f"and the pool from {when} ns")

        changes = []
        for requested, released in self.requests:
            changes.append((requested, 1))
            changes.append((released if released is not None else sc.end, -1))
        outstanding = 0
        for when, change in sorted(changes):
            outstanding += change
            if outstanding > HOST_OUTSTANDING:
                self.flag(f"more than {HOST_OUTSTANDING} host emulator requests at {when} ns")
                break

    # run

    def run(self):
        sc = self.sc
        early = Receive(sc, late=False).run()
        late = Receive(sc, late=True).run()
        self.receive = early
        for text in early.flags + late.flags:
            self.flag(text)
        if early.verdicts != late.verdicts:
            differ = [number for number in early.verdicts
                      if early.verdicts.get(number) != late.verdicts.get(number)]
            self.flag(f"frames {differ[:8]} change verdict with the scanner sweep time")

        self.follow_records(early, late)
        self.descriptors(early)
        self.outcomes(early)
        memory = self.place(early)
        either = self.open_outcomes(early, memory)
        late_by_frame = {arrival.frame.number: arrival for arrival in late.arrivals}
        for arrival in early.arrivals:
            twin = late_by_frame.get(arrival.frame.number)
            if twin is not None:
                twin.outcome, twin.outcome_time = arrival.outcome, arrival.outcome_time

        records = self.sequence(early)
        late_records = self.sequence(late)
        completion_times = {}
        self.completions = {}
        last_restore = early.restores[-1] if early.restores else None
        written = []
        for epoch in early.epochs:
            ours = records.get(epoch.key, [])
            theirs = late_records.get(epoch.key, [])
            if [raw for _, raw in ours] != [raw for _, raw in theirs][:len(ours)] or len(theirs) != len(ours):
                self.flag(f"qp {epoch.qp} completions change with the scanner sweep time")
            for (when, raw), twin in zip(ours, theirs):
                msn = int.from_bytes(raw[0:2], "little")
                completion_times[(epoch.key, msn)] = max(when, twin[0])
                if max(when, twin[0]) + FLUSH_NS > sc.end - GUARD_NS:
                    self.flag(f"qp {epoch.qp} msn {msn} completes within 20 us of the end of the run")
            if last_restore is not None and epoch.start < last_restore:
                continue
            self.completions.setdefault(epoch.qp, []).extend(raw for _, raw in ours)
            written += [(when, epoch.qp, number, raw) for number, (when, raw) in enumerate(ours)]
        for qp in sc.qps:
            self.completions.setdefault(qp, [])
        writers = {qp for _, qp, _, _ in written}
        size = 1 << sc.cq_log2

        # record k waits until the host has consumed k - size + 1 records
        consumed = 0
        for write in sc.writes:
            if write["reg"] == "cq_consumer":
                if write["time"] > sc.end - GUARD_NS:
                    self.flag("cq_consumer is written within 20 us of the end of the run")
                consumed = max(consumed, write["value"])
        allowed = consumed + size
        if len(written) > size and len(writers) > 1:
            self.flag(f"{len(written)} completions of several QPs overrun the completion ring of {size}")
        self.cq_waiting = max(0, len(written) - allowed)

        # records of several QPs interleave in an order that is not decided,
        # so the ring is written in completion order and marked don't-care
        for sequence, (_, _, _, raw) in enumerate(sorted(written, key=lambda item: item[:3])):
            if sequence >= allowed:
                break
            phase = ((sequence >> sc.cq_log2) & 1) ^ 1
            memory.write(sc.cq_base + 16 * (sequence % size), raw[:3] + bytes([raw[3] | phase << 7]) + raw[4:])

        self.capacity(early, completion_times)
        self.counters = early.counters
        if early.counters != late.counters:
            self.flag("counters change with the scanner sweep time")

        blocks = {base: bytes(block) for base, block in memory.blocks.items()}
        dont_care = []
        if len(writers) > 1:
            dont_care.append({"addr": sc.cq_base, "length": 16 * size,
                              "reason": "completion ring order across QPs"})
        for addr, length, reason in merge_ranges(self.dont_care):
            dont_care.append({"addr": addr, "length": length, "reason": reason})
        return Result(blocks, self.completions, self.counters, dont_care, list(self.flags),
                      early.arrivals, either, list(self.tolerated))


def merge_ranges(ranges):
    out = []
    for addr, length, reason in sorted(ranges):
        if out and out[-1][2] == reason and out[-1][0] + out[-1][1] >= addr:
            out[-1][1] = max(out[-1][1], addr + length - out[-1][0])
        else:
            out.append([addr, length, reason])
    return [tuple(item) for item in out]


def record(msn, qp, status, length, first_missing, holes, discarded):
    return ((msn % MSN_MOD).to_bytes(2, "little") + bytes([qp, status & 0x7F])
            + (length & 0xFFFFFF).to_bytes(3, "little") + b"\0"
            + (first_missing % PSN_MOD).to_bytes(3, "little")
            + min(holes, 0xFFFF).to_bytes(2, "little")
            + min(discarded, 0xFFFF).to_bytes(2, "little") + b"\0")


def segment_pages(va, packet):
    """(virtual address, offset in the segment, length) of each page piece of a packet."""
    start = (va + packet.index * 1024) & 0xFFFFFFFF
    pages = []
    offset = 0
    while offset < packet.seglen:
        here = (start + offset) & 0xFFFFFFFF
        take = min(packet.seglen - offset, PAGE - (here & (PAGE - 1)))
        pages.append((here, offset, take))
        offset += take
    return pages


class Result:
    def __init__(self, memory, completions, counters, dont_care, flags, arrivals, either=(),
                 tolerated=()):
        self.memory = memory
        self.completions = completions
        self.counters = counters
        self.dont_care = dont_care
        self.flags = flags
        self.either = list(either)
        self.tolerated = list(tolerated)
        self.packets = [{"frame": arrival.frame.number, "qp": arrival.packet.qp,
                         "psn": arrival.packet.psn, "msn": arrival.packet.msn,
                         "index": arrival.packet.index,
                         "outcome": arrival.outcome or "cut", "time": arrival.outcome_time}
                        for arrival in arrivals]

    @property
    def decided(self):
        return not self.flags

    def read(self, addr, length):
        out = bytearray()
        for a in range(addr, addr + length):
            block = self.memory.get(a & ~(BLOCK - 1))
            out.append(block[a & (BLOCK - 1)] if block is not None else 0)
        return bytes(out)

    def to_json(self):
        runs = []
        for base in sorted(self.memory):
            if runs and runs[-1][0] + len(runs[-1][1]) == base:
                runs[-1][1].extend(self.memory[base])
            else:
                runs.append([base, bytearray(self.memory[base])])
        return {
            "memory": [{"addr": base, "data": bytes(data).hex()} for base, data in runs],
            "completions": {str(qp): [raw.hex() for raw in records]
                            for qp, records in sorted(self.completions.items())},
            "counters": self.counters,
            "dont_care": self.dont_care,
            "either": self.either,
            "flags": self.flags,
            "tolerated": self.tolerated,
            "packets": self.packets,
        }


def run(scenario):
    if isinstance(scenario, (str, bytes)):
        scenario = json.loads(scenario)
    return Model(scenario).run()
