#!/usr/bin/env python3
# Unit delays, slot holds, buffers and reads from a top-level trace

import argparse
import bisect
import sys
from collections import Counter, defaultdict

# Fields of every event, in the order the monitor writes them
EVENTS = {
    "record": ("state", "enable"),
    "claim": ("slot",),
    "slot_wait": (),
    "alloc": ("unit", "die", "slot", "pair", "page", "full"),
    "first_cw": ("unit", "slot"),
    "fill_end": ("unit", "slot"),
    "submit": ("owner", "op", "die", "tag", "slot", "pair", "page", "first", "count", "unit"),
    "desc": ("die", "op", "tag", "epoch", "slot", "first", "count", "ahead"),
    "take": ("die", "op", "tag", "epoch"),
    "evt": ("die", "kind", "tag", "status", "next"),
    "state": ("die", "class"),
    "preempt": ("die", "level"),
    "slot_free": ("slot",),
    "release": ("slot",),
    "release_done": ("slot",),
    "buffers": ("count",),
    "buffers_low": ("count",),
    "buffers_held": ("slots",),
    "buffer_wait": ("unit", "slot", "codeword", "free"),
    "buffer_wait_end": ("time",),
    "late": ("die", "level", "left", "count"),
    "late_expired": ("die",),
    "window": ("die", "flush", "flush_first", "read", "first"),
    "cpl": ("owner", "die", "tag", "status"),
    "lend": ("slot",),
    "lend_return": ("map",),
    "free": ("count", "map"),
    "framer_gap": (),
    "fifo": ("level",),
    "fifo_peak": ("level",),
    "lost_begin": (),
    "lost_end": ("words",),
    "hold": ("die", "why"),
    "pb_slots": ("count",),
    "owner_stall": ("level",),
    "link": ("mode",),
}
NEEDED = ("record", "claim", "alloc", "first_cw", "fill_end", "submit", "desc", "take", "evt", "state",
          "slot_free", "free", "cpl", "buffers", "buffers_low", "buffers_held")
OPS = ("program", "flush", "read", "erase", "reset", "train", "check")
KINDS = ("data_done", "op_done", "preempted", "aborted")
HOLDERS = ("prog", "read", "poll", "cmd")
CLASSES = (("idle", "event", "p_cmd", "p_data", "p_tail", "p_fill", "p_dbsy", "p_rdy", "r_cmd", "r_data",
            "r_tr", "r_buf", "r_drain", "flush", "erase", "reset", "train")
           + tuple("p_wait_" + h for h in HOLDERS) + tuple("r_wait_" + h for h in HOLDERS))
HOLDS = ("none", "reading", "busy", "quiesce", "order", "waiting", "limit", "due", "chain_window", "chain",
         "window", "ready", "flush_due")
LINKS = ("off", "send", "credit", "starved", "starved_cap")
TEXT_FIELDS = {"op": OPS, "kind": KINDS, "class": CLASSES, "why": HOLDS, "mode": LINKS}
HEX_FIELDS = ("status", "map")
FLOAT_FIELDS = ("time",)
LIST_FIELDS = ("slots",)

# Causes of a slot hold, in report order, with their groups
CAUSES = (
    ("alloc", "filling", "claim to the index's unit answer"),
    ("fill_first", "filling", "unit answer to the first codeword in the slot"),
    ("submit", "descriptor", "first codeword to the engine taking the PROGRAM"),
    ("engine", "descriptor", "die idle, descriptor not yet issued or taken, or event in flight"),
    ("die_prev_unit", "die", "previous PROGRAM of the die (unit or journal page) still on its transfer"),
    ("die_program", "die", "previous PROGRAM of the die not yet at RDY (cache busy, previous array program)"),
    ("die_read", "die", "read on the die, preempt low"),
    ("preempt", "preemption", "read on the die with preempt high"),
    ("die_flush", "die", "FLUSH on the die (waiting for ARDY)"),
    ("die_other", "die", "erase, reset or training on the die"),
    ("die_dbsy", "die", "tDBSY after 11h"),
    ("fill_wait", "fill", "channel waiting for the slot to fill the next codeword"),
    ("bus_program", "bus", "other die's program transfer on the bus"),
    ("bus_read", "bus", "other die's read codeword on the bus"),
    ("bus_poll", "bus", "other die's status poll on the bus"),
    ("bus_command", "bus", "other die's command or address cycles on the bus"),
    ("transfer", "transfer", "own codeword data on the bus"),
    ("transfer_tail", "transfer", "own page tails on the bus"),
    ("transfer_cmd", "transfer", "own 80h/81h, address, 11h on the bus"),
)
CAUSE_NAMES = tuple(name for name, _, _ in CAUSES)
DERIVED_HOLD_US = 910.0
POOL_SLOTS = 16
POOL_BUFFERS = 448
ROUND_UNITS = 16

# Causes of a unit's delay from its due time (first codeword in) to its transfer start and end
DELAYS = (
    ("engine", "die idle, the unit's PROGRAM not yet issued or taken"),
    ("flush_ahead", "FLUSH issued for a read ahead of the due unit"),
    ("flush", "other FLUSH on the die"),
    ("read_first", "read on the die issued ahead of the due unit"),
    ("read", "other read on the die"),
    ("prev_transfer", "die's previous PROGRAM still on its transfer"),
    ("prev_array", "die's previous PROGRAM in the array or cache register (not at RDY)"),
    ("dbsy", "tDBSY after 11h"),
    ("other_op", "erase, reset or training on the die"),
    ("bus_program", "other die's program transfer on the bus"),
    ("bus_read", "other die's read on the bus"),
    ("bus_poll", "other die's status polls on the bus"),
    ("bus_command", "other die's commands on the bus"),
    ("fill_wait", "channel waiting for the next codeword in the pool"),
    ("own", "own commands, data and page tails"),
)
DELAY_NAMES = tuple(name for name, _ in DELAYS)


class TraceError(Exception):
    pass


def parse(path, partial):
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    elif lines:
        if not partial:
            raise TraceError("%s:%d: last line is cut short (use --partial for a trace still being written)"
                             % (path, len(lines)))
        lines.pop()
    events = []
    last_time = 0.0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        where = "%s:%d" % (path, number)
        if len(words) < 2:
            raise TraceError("%s: no event in '%s'" % (where, line))
        try:
            time = float(words[0])
        except ValueError:
            raise TraceError("%s: bad time '%s'" % (where, words[0]))
        if time < last_time:
            raise TraceError("%s: time %.1f goes back from %.1f" % (where, time, last_time))
        last_time = time
        name = words[1]
        if name not in EVENTS:
            raise TraceError("%s: unknown event '%s'" % (where, name))
        fields = {}
        for word in words[2:]:
            key, equals, value = word.partition("=")
            if not equals or key in fields:
                raise TraceError("%s: bad field '%s'" % (where, word))
            fields[key] = value
        if tuple(fields) != EVENTS[name]:
            raise TraceError("%s: %s needs fields %s, has %s" % (where, name, " ".join(EVENTS[name]), " ".join(fields)))
        for key, value in fields.items():
            try:
                if key in TEXT_FIELDS:
                    if value not in TEXT_FIELDS[key]:
                        raise ValueError
                elif key in HEX_FIELDS:
                    fields[key] = int(value, 16)
                elif key in FLOAT_FIELDS:
                    fields[key] = float(value)
                elif key in LIST_FIELDS:
                    fields[key] = [] if value == "none" else [
                        tuple(int(part) for part in pair.split(":", 1)) for pair in value.split(",")]
                    if any(len(pair) != 2 for pair in fields[key]):
                        raise ValueError
                else:
                    fields[key] = int(value)
            except ValueError:
                raise TraceError("%s: bad value %s=%s" % (where, key, value))
        events.append((time, name, fields))
    seen = {name for _, name, _ in events}
    missing = [name for name in NEEDED if name not in seen]
    if missing:
        raise TraceError("%s: no %s events, so the holds cannot be broken down" % (path, ", ".join(missing)))
    return events


class Unit:
    def __init__(self, number, die, slot, claim, alloc):
        self.number = number
        self.die = die
        self.slot = slot
        self.claim = claim
        self.alloc = alloc
        self.first = self.fill_end = self.submit = self.desc = self.take = None
        self.data_done = self.free = self.op_done = self.cpl = None
        self.release_done = None
        self.tag = None
        self.order = None
        self.phase = 0
        self.causes = None
        self.timeline = None


class Read:
    def __init__(self, owner, die, tag, submit, fields):
        self.owner = owner
        self.die = die
        self.tag = tag
        self.submit = submit
        self.pair = fields["pair"]
        self.page = fields["page"]
        self.first = fields["first"]
        self.count = fields["count"]
        self.descs = []
        self.takes = []
        self.ends = []
        self.preemptions = 0
        self.ahead = False
        self.op_done = None
        self.cpl = None


class Timeline:
    """Value of one die's class or preempt level over time."""

    def __init__(self, default):
        self.default = default
        self.times = []
        self.values = []

    def add(self, time, value):
        self.times.append(time)
        self.values.append(value)

    def spans(self, start, end):
        if end <= start:
            return []
        index = bisect.bisect_right(self.times, start) - 1
        result = []
        while True:
            value = self.values[index] if index >= 0 else self.default
            span_end = self.times[index + 1] if index + 1 < len(self.times) else float("inf")
            begin = max(start, self.times[index]) if index >= 0 else start
            finish = min(end, span_end)
            if finish > begin:
                result.append((begin, finish, value))
            if span_end >= end:
                return result
            index += 1

    def at(self, time):
        index = bisect.bisect_right(self.times, time) - 1
        return self.values[index] if index >= 0 else self.default


class Trace:
    def __init__(self, events):
        self.events = events
        self.end = events[-1][0]
        self.units = {}
        self.unit_order = []
        self.reads = []
        self.lends = []
        self.journal_pages = []
        self.dies = defaultdict(lambda: Timeline("idle"))
        self.preempt = defaultdict(lambda: Timeline(0))
        self.free = []
        self.records = []
        self.lost = []
        self.gaps = []
        self.slot_waits = []
        self.flushes = defaultdict(list)
        self.lates = defaultdict(list)
        self.expired = []
        self.windows = defaultdict(list)
        self.buffers = []
        self.buffer_lows = []
        self.buffer_waits = []
        self.fifo_peak = (0, 0.0)
        self.holds = defaultdict(lambda: Timeline("none"))
        self.owner_stall = Timeline(0)
        self.link = Timeline("off")
        self.playback_slots = Timeline(0)
        self.warnings = Counter()
        self.build()

    def warn(self, text):
        self.warnings[text] += 1

    def build(self):
        claim = None
        recording = enabled = 0
        holder = {}
        active = {}
        lost_start = None
        released = {}
        flush_open = {}
        wait_start = None
        for time, name, fields in self.events:
            if name == "record":
                if fields["state"] and not recording:
                    self.records.append([time, None, None])
                elif not fields["state"] and recording:
                    self.records[-1][1] = time
                if not fields["enable"] and self.records and self.records[-1][2] is None:
                    self.records[-1][2] = time
                recording = fields["state"]
                enabled = fields["enable"]
            elif name == "claim":
                claim = (fields["slot"], time)
            elif name == "slot_wait":
                self.slot_waits.append(time)
            elif name == "alloc":
                if claim is None or claim[0] != fields["slot"]:
                    self.warn("alloc without a claim of its slot")
                    continue
                if not fields["full"]:
                    unit = Unit(fields["unit"], fields["die"], fields["slot"], claim[1], time)
                    unit.phase = len(self.records)
                    self.units[unit.number] = unit
                    self.unit_order.append(unit)
                    holder[unit.slot] = unit
                claim = None
            elif name == "first_cw":
                unit = self.units.get(fields["unit"])
                if unit is not None and unit.first is None:
                    unit.first = time
            elif name == "fill_end":
                unit = self.units.get(fields["unit"])
                if unit is not None:
                    unit.fill_end = time
            elif name == "submit":
                key = (fields["die"], fields["tag"])
                if fields["owner"] == 0 and fields["op"] == "program":
                    unit = self.units.get(fields["unit"])
                    if unit is None:
                        self.warn("striper submission of an unknown unit")
                        continue
                    unit.submit = time
                    unit.tag = fields["tag"]
                    active[key] = unit
                elif fields["owner"] == 2 and fields["op"] == "program":
                    page = Unit(-1, fields["die"], fields["slot"], time, time)
                    page.first = page.submit = time
                    page.tag = fields["tag"]
                    self.journal_pages.append(page)
                    active[key] = page
                elif fields["op"] == "read":
                    read = Read(fields["owner"], fields["die"], fields["tag"], time, fields)
                    self.reads.append(read)
                    active[key] = read
                else:
                    active[key] = None
            elif name in ("desc", "take") and fields["op"] == "flush":
                die = fields["die"]
                if name == "desc":
                    flush_open[die] = {"desc": time, "ahead": fields["ahead"], "tag": fields["tag"],
                                       "take": None, "end": None}
                    self.flushes[die].append(flush_open[die])
                elif die in flush_open and flush_open[die]["take"] is None:
                    flush_open[die]["take"] = time
                else:
                    self.warn("FLUSH taken without its descriptor")
            elif name in ("desc", "take"):
                item = active.get((fields["die"], fields["tag"]))
                if name == "desc" and fields["op"] == "read" and isinstance(item, Read) and fields["ahead"]:
                    item.ahead = True
                if fields["op"] == "program" and isinstance(item, Unit):
                    if name == "desc" and item.desc is None:
                        item.desc = time
                    if name == "take" and item.take is None:
                        item.take = time
                elif fields["op"] == "read" and isinstance(item, Read):
                    (item.descs if name == "desc" else item.takes).append(time)
            elif name == "evt":
                flush = flush_open.get(fields["die"])
                if (flush is not None and flush["take"] is not None and flush["tag"] == fields["tag"]
                        and fields["kind"] in ("op_done", "aborted")):
                    flush["end"] = time
                    del flush_open[fields["die"]]
                item = active.get((fields["die"], fields["tag"]))
                if isinstance(item, Unit):
                    if fields["kind"] == "data_done" and item.data_done is None:
                        item.data_done = time
                    elif fields["kind"] == "op_done" and item.op_done is None:
                        item.op_done = time
                elif isinstance(item, Read):
                    if fields["kind"] == "preempted":
                        item.preemptions += 1
                        item.ends.append(time)
                    elif fields["kind"] in ("op_done", "aborted"):
                        item.op_done = time
                        item.ends.append(time)
            elif name == "state":
                self.dies[fields["die"]].add(time, fields["class"])
            elif name == "preempt":
                self.preempt[fields["die"]].add(time, fields["level"])
            elif name == "hold":
                self.holds[fields["die"]].add(time, fields["why"])
            elif name == "owner_stall":
                self.owner_stall.add(time, fields["level"])
            elif name == "link":
                self.link.add(time, fields["mode"])
            elif name == "pb_slots":
                self.playback_slots.add(time, fields["count"])
            elif name == "slot_free":
                item = holder.pop(fields["slot"], None)
                if isinstance(item, Unit):
                    item.free = time
                    released[fields["slot"]] = item
                elif isinstance(item, list):
                    item[1] = time
                    item[2] = "freed by the engine"
                else:
                    self.warn("slot_free of a slot with no holder")
            elif name == "cpl":
                key = (fields["die"], fields["tag"])
                item = active.pop(key, None)
                if isinstance(item, (Unit, Read)):
                    item.cpl = time
            elif name == "lend":
                lend = [time, None, None, fields["slot"]]
                self.lends.append(lend)
                holder[fields["slot"]] = lend
            elif name == "lend_return":
                for slot in range(POOL_SLOTS):
                    if fields["map"] >> slot & 1 and isinstance(holder.get(slot), list):
                        lend = holder.pop(slot)
                        lend[1] = time
                        lend[2] = "returned by the index"
            elif name == "free":
                self.free.append((time, fields["count"], fields["map"]))
            elif name == "release_done":
                item = released.pop(fields["slot"], None)
                if item is not None:
                    item.release_done = time
            elif name == "buffers":
                self.buffers.append((time, fields["count"]))
            elif name == "buffers_low":
                self.buffer_lows.append([time, fields["count"], None])
            elif name == "buffers_held":
                if self.buffer_lows and self.buffer_lows[-1][0] == time:
                    held = {}
                    for slot, count in fields["slots"]:
                        owner = holder.get(slot, released.get(slot))
                        held[slot] = (count, owner)
                    self.buffer_lows[-1][2] = held
            elif name == "buffer_wait":
                wait_start = (time, fields)
            elif name == "buffer_wait_end":
                if wait_start is not None:
                    self.buffer_waits.append((wait_start[0], fields["time"], wait_start[1]))
                wait_start = None
            elif name == "late":
                if fields["level"]:
                    self.lates[fields["die"]].append([time, None, fields["left"], False])
                elif self.lates[fields["die"]] and self.lates[fields["die"]][-1][1] is None:
                    self.lates[fields["die"]][-1][1] = time
            elif name == "window":
                self.windows[fields["die"]].append((time, fields))
            elif name == "late_expired":
                self.expired.append((time, fields["die"]))
                if self.lates[fields["die"]]:
                    self.lates[fields["die"]][-1][3] = True
            elif name == "framer_gap":
                self.gaps.append(time)
            elif name in ("fifo", "fifo_peak"):
                if fields["level"] > self.fifo_peak[0]:
                    self.fifo_peak = (fields["level"], time)
            elif name == "lost_begin":
                lost_start = time
                lost_enabled = enabled
            elif name == "lost_end":
                self.lost.append((lost_start, time, fields["words"], lost_enabled))
                lost_start = None
        if lost_start is not None:
            self.lost.append((lost_start, None, None, lost_enabled))
        self.holder_at_end = holder
        counts = Counter()
        for unit in self.unit_order:
            unit.order = counts[unit.phase]
            counts[unit.phase] += 1

        # Give each journal page the lend of its slot, so its hold starts when the slot was lent
        for lend in self.lends:
            for page in self.journal_pages:
                if page.slot == lend[3] and page.submit >= lend[0] and page.claim == page.submit:
                    page.claim = page.alloc = lend[0]
                    page.free = lend[1]
                    lend.append(page)
                    break

    # Hold segments of one unit, up to its free or to the end of the trace
    def unit_timeline(self, unit):
        if unit.timeline is not None:
            return unit.timeline
        end = unit.free if unit.free is not None else self.end
        marks = [unit.claim, unit.alloc, unit.first, unit.submit, unit.take]
        segments = []

        def cut(begin, finish):
            return max(begin, unit.claim), min(finish, end)

        def add(begin, finish, cause):
            begin, finish = cut(begin, finish)
            if finish > begin:
                segments.append((begin, finish, cause))

        # Filling and the submission, each up to the next known mark
        known = [mark if mark is not None else end for mark in marks] + [end]
        add(known[0], known[1], "alloc")
        add(known[1], known[2], "fill_first")
        add(known[2], known[3], "submit")

        # Descriptor wait, by what the die was doing
        for begin, finish, value in self.dies[unit.die].spans(*cut(known[3], known[4])):
            if value.startswith("r_"):
                for piece_begin, piece_end, level in self.preempt[unit.die].spans(begin, finish):
                    add(piece_begin, piece_end, "preempt" if level else "die_read")
            else:
                add(begin, finish, wait_cause(value))

        # Own descriptor up to the slot's release
        for begin, finish, value in self.dies[unit.die].spans(*cut(known[4], end)):
            add(begin, finish, own_cause(value))
        unit.timeline = segments
        return segments

    # FLUSH and read holding a die at a time
    def flush_at(self, die, time):
        for flush in self.flushes[die]:
            begin = flush["take"] if flush["take"] is not None else flush["desc"]
            if begin <= time < (flush["end"] if flush["end"] is not None else float("inf")):
                return flush
        return None

    def read_at(self, die, time):
        for read in self.reads:
            if read.die != die:
                continue
            for index, begin in enumerate(read.takes):
                finish = read.ends[index] if index < len(read.ends) else float("inf")
                if begin <= time < finish:
                    return read
        return None

    def transfer_start(self, unit):
        if unit.take is None:
            return None
        finish = unit.data_done if unit.data_done is not None else self.end
        for begin, _, value in self.dies[unit.die].spans(unit.take, finish):
            if value in ("p_cmd", "p_data", "p_tail"):
                return begin
        return None

    # Delay segments of one unit from its due time to its DATA_DONE
    def delay_timeline(self, unit):
        if unit.first is None:
            return []
        end = unit.data_done if unit.data_done is not None else self.end
        take = min(unit.take, end) if unit.take is not None else end
        segments = []
        for begin, finish, value in self.dies[unit.die].spans(unit.first, take):
            segments.append((begin, finish, self.die_delay(unit.die, begin, value, False)))
        for begin, finish, value in self.dies[unit.die].spans(take, end):
            segments.append((begin, finish, self.die_delay(unit.die, begin, value, True)))
        return segments

    def die_delay(self, die, time, value, own):
        if value in ("idle", "event"):
            return "engine"
        if value == "flush":
            flush = self.flush_at(die, time)
            return "flush_ahead" if flush is not None and flush["ahead"] else "flush"
        if value.startswith("r_"):
            read = self.read_at(die, time)
            return "read_first" if read is not None and read.ahead else "read"
        if value == "p_rdy":
            return "prev_array"
        if value == "p_dbsy":
            return "dbsy"
        if value.startswith("p_"):
            if not own:
                return "prev_transfer"
            return {"p_fill": "fill_wait", "p_wait_prog": "bus_program", "p_wait_read": "bus_read",
                    "p_wait_poll": "bus_poll", "p_wait_cmd": "bus_command"}.get(value, "own")
        return "other_op"

    def unit_delays(self, unit):
        """Delay to the transfer start and to DATA_DONE, with the causes of each part."""
        start = self.transfer_start(unit)
        before = Counter()
        during = Counter()
        for begin, finish, cause in self.delay_timeline(unit):
            if start is None or begin < start:
                before[cause] += min(finish, start if start is not None else finish) - begin
            if start is not None and finish > start:
                during[cause] += finish - max(begin, start)
        return start, before, during

    def unit_causes(self, unit):
        if unit.causes is None:
            unit.causes = Counter()
            for begin, finish, cause in self.unit_timeline(unit):
                unit.causes[cause] += finish - begin
        return unit.causes

    def cause_at(self, unit, time):
        for begin, finish, cause in self.unit_timeline(unit):
            if begin <= time < finish:
                return cause
        return "released"

    def holders_at(self, time):
        """Slots held at a time, by unit or lend."""
        result = []
        for unit in self.unit_order:
            end = unit.free if unit.free is not None else float("inf")
            if unit.claim <= time < end:
                result.append(unit)
        for lend in self.lends:
            end = lend[1] if lend[1] is not None else float("inf")
            if lend[0] <= time < end:
                result.append(lend)
        return result


def wait_cause(value):
    if value in ("idle", "event"):
        return "engine"
    if value == "p_rdy":
        return "die_program"
    if value.startswith("p_"):
        return "die_prev_unit"
    if value == "flush":
        return "die_flush"
    return "die_other"


def own_cause(value):
    table = {"p_data": "transfer", "p_tail": "transfer_tail", "p_cmd": "transfer_cmd", "p_fill": "fill_wait",
             "p_dbsy": "die_dbsy", "p_rdy": "die_program", "p_wait_prog": "bus_program",
             "p_wait_read": "bus_read", "p_wait_poll": "bus_poll", "p_wait_cmd": "bus_command",
             "idle": "engine", "event": "engine", "flush": "die_flush"}
    return table.get(value, "die_other")


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return 0.0
    index = min(len(ordered) - 1, max(0, int(round(fraction * len(ordered) + 0.5)) - 1))
    return ordered[index]


def us(nanoseconds):
    return nanoseconds / 1000.0


def phase_name(phase):
    return {1: "recording alone", 2: "recording with playback"}.get(phase, "recording %d" % phase)


def describe_unit(trace, unit, time):
    cause = trace.cause_at(unit, time)
    die_class = trace.dies[unit.die].at(time)
    return "unit %d die %d slot %d, claimed %.1f us before, %s (die %s)" % (
        unit.number, unit.die, unit.slot, us(time - unit.claim), cause, die_class)


def report(trace, args):
    print("trace_units: %d events over %.3f ms, %d units, %d reads, %d journal lends"
          % (len(trace.events), trace.end / 1e6, len(trace.unit_order), len(trace.reads), len(trace.lends)))
    for text, count in sorted(trace.warnings.items()):
        print("trace_units: warning: %s (%d times)" % (text, count))
    done = [unit for unit in trace.unit_order if unit.free is not None]
    open_units = [unit for unit in trace.unit_order if unit.free is None]
    if open_units:
        print("trace_units: %d units still hold their slots at the end of the trace" % len(open_units))

    # Per unit
    print()
    print("(a) Slot hold per unit, us")
    header = "%7s %3s %4s %5s %11s %8s  %s" % ("unit", "die", "slot", "rec", "claim_ms", "hold", "causes above 1 us")
    print(header)
    for unit in trace.unit_order:
        causes = trace.unit_causes(unit)
        hold = (unit.free if unit.free is not None else trace.end) - unit.claim
        parts = " ".join("%s=%.1f" % (name, us(causes[name])) for name in CAUSE_NAMES if causes[name] >= 1000.0)
        print("%7d %3d %4d %5d %11.4f %8.1f%s  %s" % (unit.number, unit.die, unit.slot, unit.phase, unit.claim / 1e6,
                                                    us(hold), "" if unit.free is not None else "+", parts))

    # Summary of causes, against the hold at which a unit keeps a slot through five arrivals
    claims = [unit.claim for unit in trace.unit_order]
    steps = sorted(later - earlier for earlier, later in zip(claims, claims[1:]))
    interval = steps[len(steps) // 2] if steps else 0.0
    phases = sorted({unit.phase for unit in done})
    for phase in phases + [None]:
        group = [unit for unit in done if phase is None or unit.phase == phase]
        if not group:
            continue
        holds = [unit.free - unit.claim for unit in group]
        total = sum(holds)
        print()
        title = "all units" if phase is None else phase_name(phase)
        print("(b) Causes over %s: %d units, hold mean %.1f us, p99 %.1f us, max %.1f us, %d above %.0f us, "
              "%d above five unit intervals (%.1f us)"
              % (title, len(group), us(total / len(group)), us(percentile(holds, 0.99)), us(max(holds)),
                 sum(hold > DERIVED_HOLD_US * 1000.0 for hold in holds), DERIVED_HOLD_US,
                 sum(hold > 5 * interval for hold in holds), us(5 * interval)))
        print("%-14s %-11s %9s %9s %9s %7s  %s" % ("cause", "group", "mean_us", "p99_us", "max_us", "share", "meaning"))
        for name, group_name, meaning in CAUSES:
            values = [trace.unit_causes(unit)[name] for unit in group]
            if not any(values):
                continue
            print("%-14s %-11s %9.1f %9.1f %9.1f %6.1f%%  %s" % (
                name, group_name, us(sum(values) / len(values)), us(percentile(values, 0.99)), us(max(values)),
                100.0 * sum(values) / total, meaning))
        groups = Counter()
        for unit in group:
            for name, group_name, _ in CAUSES:
                groups[group_name] += trace.unit_causes(unit)[name]
        print("groups: " + ", ".join("%s %.1f%%" % (name, 100.0 * value / total) for name, value in groups.most_common()))

    # Longest holds
    print()
    print("(c) The %d longest holds" % args.longest)
    ranked = sorted(trace.unit_order, key=lambda unit: -((unit.free or trace.end) - unit.claim))
    for unit in ranked[:args.longest]:
        causes = trace.unit_causes(unit)
        hold = (unit.free or trace.end) - unit.claim
        parts = ", ".join("%s %.1f" % (name, us(value)) for name, value in causes.most_common() if value >= 1000.0)
        print("unit %d die %d slot %d rec %d claimed %.4f ms, hold %.1f us%s: %s" % (
            unit.number, unit.die, unit.slot, unit.phase, unit.claim / 1e6, us(hold),
            "" if unit.free is not None else " (still held)", parts))

    # Reads
    print()
    print("(d) Reads, us (grant from submission, completion from OP_DONE)")
    print("%5s %3s %3s %5s %4s %5s %11s %8s %7s %8s %8s %8s %5s %5s %5s %8s %8s" % (
        "owner", "die", "tag", "pair", "page", "cws", "submit_ms", "grant", "tR", "bus", "bus_wait", "buf_wait",
        "descs", "prmpt", "wins", "cpl_dly", "total"))
    figures = defaultdict(list)
    for read in trace.reads:
        sums = Counter()
        windows = 0
        for index, begin in enumerate(read.takes):
            finish = read.ends[index] if index < len(read.ends) else trace.end
            previous = None
            for span_begin, span_end, value in trace.dies[read.die].spans(begin, finish):
                sums[value] += span_end - span_begin
                if value == "r_data" and previous != "r_data":
                    windows += 1
                previous = value
        grant = read.descs[0] - read.submit if read.descs else None
        bus = sums["r_data"] + sums["r_cmd"]
        bus_wait = sum(sums["r_wait_" + holder] for holder in HOLDERS)
        completion = read.cpl - read.op_done if read.cpl is not None and read.op_done is not None else None
        total = read.cpl - read.submit if read.cpl is not None else None
        for key, value in (("grant", grant), ("tR", sums["r_tr"]), ("bus", bus), ("bus_wait", bus_wait),
                           ("buf_wait", sums["r_buf"]), ("completion", completion), ("total", total),
                           ("preemptions", read.preemptions * 1000.0), ("windows", windows * 1000.0)):
            if value is not None:
                figures[key].append(value)

        def show(value):
            return "%8.1f" % us(value) if value is not None else "%8s" % "-"
        print("%5d %3d %3d %5d %4d %2d+%-2d %11.4f %s %7.1f %8.1f %8.1f %8.1f %5d %5d %5d %s %s" % (
            read.owner, read.die, read.tag, read.pair, read.page, read.first, read.count, read.submit / 1e6,
            show(grant), us(sums["r_tr"]), us(bus), us(bus_wait), us(sums["r_buf"]), len(read.descs),
            read.preemptions, windows, show(completion), show(total)))
    if trace.reads:
        print("read summary over %d reads:" % len(trace.reads))
        for key in ("grant", "tR", "bus", "bus_wait", "buf_wait", "completion", "total", "preemptions", "windows"):
            values = figures[key]
            if values:
                print("  %-11s mean %9.1f  p99 %9.1f  max %9.1f" % (key, us(sum(values) / len(values)),
                                                                   us(percentile(values, 0.99)), us(max(values))))

    # Journal lends
    print()
    print("Journal lends: %d (build is the lend to the page's PROGRAM submission)" % len(trace.lends))
    for lend in trace.lends:
        lent, back, how, slot = lend[:4]
        text = "slot %d lent at %.4f ms, %s" % (slot, lent / 1e6, "held %.1f us, %s" % (us(back - lent), how)
                                                 if back is not None else "still held at the end")
        if len(lend) > 4:
            causes = trace.unit_causes(lend[4])
            text += ", die %d: " % lend[4].die + ", ".join(
                "%s %.1f" % ("build" if name == "fill_first" else name, us(value))
                for name, value in causes.most_common() if value >= 1000.0)
        print(text)

    # Lowest free count
    print()
    lowest = min(count for _, count, _ in trace.free)
    moments = [index for index, entry in enumerate(trace.free) if entry[1] == lowest]
    durations = []
    for index in moments:
        finish = trace.free[index + 1][0] if index + 1 < len(trace.free) else trace.end
        durations.append(finish - trace.free[index][0])
    first_time = trace.free[moments[0]][0]
    print("(e) Lowest free unit slot count %d, first at %.4f ms, reached %d times, %.1f us in all, longest %.1f us"
          % (lowest, first_time / 1e6, len(moments), us(sum(durations)), us(max(durations))))
    starts = [record[0] for record in trace.records] + [float("inf")]
    for phase in range(1, len(trace.records) + 1):
        window = [entry for entry in trace.free if starts[phase - 1] <= entry[0] < starts[phase]]
        if window:
            least = min(window, key=lambda entry: entry[1])
            print("%s: lowest %d, first at %.4f ms" % (phase_name(phase), least[1], least[0] / 1e6))
    for index in moments[:args.moments]:
        time = trace.free[index][0]
        print("at %.4f ms (map %02x):" % (time / 1e6, trace.free[index][2]))
        for item in trace.holders_at(time):
            if isinstance(item, Unit):
                print("  " + describe_unit(trace, item, time))
            else:
                print("  slot %d lent to the index %.1f us before" % (item[3], us(time - item[0])))

    # Lost words
    print()
    print("(f) Lost words: %d runs, %d words, %d of them while recording was enabled, %d framer gaps, %d slot waits"
          % (len(trace.lost), sum(entry[2] or 0 for entry in trace.lost),
             sum(entry[2] or 0 for entry in trace.lost if entry[3]), len(trace.gaps), len(trace.slot_waits)))
    print("ingest FIFO peak %d words at %.4f ms, least room %d of 1024"
          % (trace.fifo_peak[0], trace.fifo_peak[1] / 1e6, 1024 - trace.fifo_peak[0]))
    for begin, finish, words, enabled in trace.lost:
        index = bisect.bisect_right([entry[0] for entry in trace.free], begin) - 1
        count = trace.free[index][1] if index >= 0 else POOL_SLOTS
        waits = [time for time in trace.slot_waits if time <= begin]
        print("lost from %.4f ms to %s, %s words, %s, free slots %d, last slot wait %s" % (
            begin / 1e6, "%.4f ms" % (finish / 1e6) if finish is not None else "the end",
            words if words is not None else "?",
            "recording enabled" if enabled else "after the recording was disabled (closing, not data)", count,
            "%.4f ms" % (waits[-1] / 1e6) if waits else "never"))
        for item in trace.holders_at(begin):
            if isinstance(item, Unit):
                print("  " + describe_unit(trace, item, begin))
            else:
                print("  slot %d lent to the index %.1f us before" % (item[3], us(begin - item[0])))
    for time in trace.gaps:
        print("framer gap taken at %.4f ms" % (time / 1e6))


def round_of(unit):
    return unit.order // ROUND_UNITS


def delay_report(trace, args):
    # Per unit, from the due time
    print()
    print("(g) Delay from the due time (first codeword in) to the transfer start and to DATA_DONE, us")
    print("%7s %3s %4s %3s %5s %11s %8s %8s  %s" % ("unit", "die", "slot", "rec", "round", "due_ms", "to_start",
                                                  "to_done", "causes to the start | causes during the transfer"))
    rounds = defaultdict(list)
    for unit in trace.unit_order:
        if unit.first is None:
            continue
        start, before, during = trace.unit_delays(unit)
        end = unit.data_done
        rounds[(unit.phase, round_of(unit))].append((unit, start, before, during))
        parts = " ".join("%s=%.1f" % (name, us(before[name])) for name in DELAY_NAMES if before[name] >= 1000.0)
        parts += " | " + " ".join("%s=%.1f" % (name, us(during[name])) for name in DELAY_NAMES
                                  if during[name] >= 1000.0 and name != "own")
        print("%7d %3d %4d %3d %5d %11.4f %8s %8s  %s" % (
            unit.number, unit.die, unit.slot, unit.phase, round_of(unit), unit.first / 1e6,
            "%.1f" % us(start - unit.first) if start is not None else "-",
            "%.1f" % us(end - unit.first) if end is not None else "%.1f+" % us(trace.end - unit.first), parts))

    # Per round, to see whether the waits grow
    print()
    print("(h) Per round of %d units: delay to the transfer start and to DATA_DONE (mean / max, us), and the "
          "summed causes of the wait before the start and of the stretch of the transfer (us)" % ROUND_UNITS)
    for key in sorted(rounds):
        group = rounds[key]
        starts = [us((start if start is not None else trace.end) - unit.first) for unit, start, _, _ in group]
        dones = [us((unit.data_done if unit.data_done is not None else trace.end) - unit.first)
                 for unit, _, _, _ in group]
        open_count = sum(unit.data_done is None for unit, _, _, _ in group)
        before = Counter()
        during = Counter()
        for _, _, unit_before, unit_during in group:
            before.update(unit_before)
            during.update(unit_during)
        first_due = min(unit.first for unit, _, _, _ in group)
        print("rec %d round %d (%d units from %.3f ms%s): to start %.1f / %.1f, to done %.1f / %.1f" % (
            key[0], key[1], len(group), first_due / 1e6, ", %d not done" % open_count if open_count else "",
            sum(starts) / len(starts), max(starts), sum(dones) / len(dones), max(dones)))
        print("    before start: " + ", ".join("%s %.1f" % (name, us(before[name])) for name in DELAY_NAMES
                                             if before[name] >= 1000.0))
        print("    stretch:      " + ", ".join("%s %.1f" % (name, us(during[name])) for name in DELAY_NAMES
                                             if during[name] >= 1000.0 and name != "own"))
    print("causes: " + "; ".join("%s = %s" % (name, meaning) for name, meaning in DELAYS))

    # FLUSHes and late periods per die
    print()
    print("(i) FLUSHes and late periods per die")
    for die in sorted(set(trace.flushes) | set(trace.lates)):
        flushes = trace.flushes[die]
        ahead = [flush for flush in flushes if flush["ahead"]]

        def length(flush):
            begin = flush["take"] if flush["take"] is not None else flush["desc"]
            return (flush["end"] if flush["end"] is not None else trace.end) - begin
        lates = trace.lates[die]
        late_time = sum((late[1] if late[1] is not None else trace.end) - late[0] for late in lates)
        print("die %2d: %d FLUSHes (%.1f us), %d ahead of a due unit (%.1f us, longest %.1f); "
              "late %d times (%.1f us), %d expired, deadline left at set %s us" % (
                  die, len(flushes), us(sum(length(flush) for flush in flushes)), len(ahead),
                  us(sum(length(flush) for flush in ahead)), us(max([length(flush) for flush in ahead] or [0])),
                  len(lates), us(late_time), sum(late[3] for late in lates),
                  ",".join(str(late[2]) for late in lates[:6]) + (",..." if len(lates) > 6 else "")))
    # Window flag each FLUSH was issued on, and how soon after the issue it fell
    stale = 0
    checked = 0
    for die in sorted(trace.flushes):
        times = [time for time, _ in trace.windows[die]]
        for flush in trace.flushes[die]:
            key = "flush_first" if flush["ahead"] else "flush"
            index = bisect.bisect_right(times, flush["desc"]) - 1
            flag = trace.windows[die][index][1][key] if index >= 0 else None
            fell = None
            for time, fields in trace.windows[die][index + 1:]:
                if not fields[key]:
                    fell = time
                    break
            flush["flag"] = flag
            flush["fell"] = fell
            if flag is not None:
                checked += 1
                if flag and fell is not None and fell - flush["desc"] < args.stale * 1000.0:
                    stale += 1
    if any(trace.windows.values()):
        print("%d of %d FLUSHes were issued on a window flag that fell within %.1f us after the issue"
              % (stale, checked, args.stale))
    else:
        print("no window events, so the flags behind the FLUSHes are not checked")
    if args.flushes:
        for die in sorted(trace.flushes):
            for flush in trace.flushes[die]:
                print("  die %d FLUSH tag %d desc %.4f ms take %s end %s ahead %d, flag %s, fell %s" % (
                    die, flush["tag"], flush["desc"] / 1e6,
                    "%.4f" % (flush["take"] / 1e6) if flush["take"] is not None else "-",
                    "%.4f" % (flush["end"] / 1e6) if flush["end"] is not None else "-", flush["ahead"],
                    flush.get("flag", "-"),
                    "%.2f us after" % us(flush["fell"] - flush["desc"]) if flush.get("fell") is not None else "-"))


def buffer_report(trace, args):
    print()
    if not trace.buffers:
        print("(j) No buffer counts in the trace")
        return
    lowest = min(count for _, count in trace.buffers)
    first = next(time for time, count in trace.buffers if count == lowest)
    print("(j) Free codeword buffers: lowest %d of %d at %.4f ms, %d striper buffer waits (%.1f us in all)" % (
        lowest, POOL_BUFFERS, first / 1e6, len(trace.buffer_waits),
        us(sum(length for _, length, _ in trace.buffer_waits))))

    # Count and free slots over the rounds, by the due time of each round's first unit
    starts = sorted({(unit.phase, round_of(unit)): unit.first for unit in reversed(trace.unit_order)
                     if unit.first is not None}.items())
    times = [time for time, _ in trace.buffers]
    slot_times = [entry[0] for entry in trace.free]
    for index, (key, begin) in enumerate(starts):
        finish = starts[index + 1][1] if index + 1 < len(starts) else trace.end
        low = bisect.bisect_left(times, begin)
        high = bisect.bisect_left(times, finish)
        window = trace.buffers[low:high]
        previous = trace.buffers[low - 1][1] if low > 0 else POOL_BUFFERS
        least = min([count for _, count in window] + [previous])
        slot_index = bisect.bisect_right(slot_times, begin) - 1
        slot_window = [entry[1] for entry in trace.free[slot_index + 1:bisect.bisect_left(slot_times, finish)]]
        slot_least = min(slot_window + ([trace.free[slot_index][1]] if slot_index >= 0 else [POOL_SLOTS]))
        waits = [wait for wait in trace.buffer_waits if begin <= wait[0] < finish]
        gaps = sum(begin <= time < finish for time in trace.gaps)
        lost = sum(entry[2] or 0 for entry in trace.lost if begin <= entry[0] < finish)
        print("rec %d round %d from %.3f ms: buffers at start %d, lowest %d; free slots lowest %d; "
              "buffer waits %d (%.1f us); framer gaps %d; lost words %d" % (
                  key[0], key[1], begin / 1e6, previous, least, slot_least, len(waits),
                  us(sum(length for _, length, _ in waits)), gaps, lost))

    # Holders at the last new low
    for time, count, held in trace.buffer_lows[-args.moments:]:
        print("at %.4f ms, %d free:" % (time / 1e6, count))
        for slot, (number, owner) in sorted((held or {}).items(), key=lambda item: -item[1][0]):
            if isinstance(owner, Unit):
                start = trace.transfer_start(owner)
                state = trace.dies[owner.die].at(time)
                print("  slot %2d holds %2d buffers: unit %d die %d rec %d round %d, due %.1f us before, %s, die %s" % (
                    slot, number, owner.number, owner.die, owner.phase, round_of(owner),
                    us(time - owner.first) if owner.first is not None else 0.0,
                    "transfer started %.1f us after due" % us(start - owner.first)
                    if start is not None and start <= time else "transfer not started",
                    state))
            elif isinstance(owner, list):
                print("  slot %2d holds %2d buffers: lent to the index %.1f us before" % (
                    slot, number, us(time - owner[0])))
            else:
                print("  slot %2d holds %2d buffers: owner unknown" % (slot, number))


# Causes of a playback read's time from its submission to its completion
READ_CAUSES = (
    ("hold_busy", "die busy with a program or an erase"),
    ("hold_flush", "die busy with a FLUSH"),
    ("hold_order", "an earlier PROGRAM of the die not yet resolved"),
    ("hold_waiting", "the previous read's data not all delivered"),
    ("hold_limit", "READ_LIMIT dies already reading"),
    ("hold_due", "the die's due PROGRAM goes first"),
    ("hold_chain_window", "cache chain kept, its FLUSH held by the window"),
    ("hold_chain", "FLUSH wanted, not yet issued"),
    ("hold_flush_due", "FLUSH at the due time wanted, not yet issued"),
    ("hold_window", "read window closed"),
    ("hold_ready", "ready, job not yet issued"),
    ("hold_other", "queued behind another op, or power fail"),
    ("descriptor", "descriptor issued, not yet taken"),
    ("tr", "page reads (tR) and their polls"),
    ("bus", "own commands and codewords on the bus"),
    ("bus_wait", "waiting for the other die's bus segments"),
    ("buffer_owner", "read buffer full while the owner holds rd_ready low"),
    ("buffer_decoder", "read buffer full, owner ready (decoders busy)"),
    ("drain", "last codeword captured, buffer draining"),
    ("event", "event on its way"),
    ("completion", "OP_DONE or READ_PREEMPTED to the next descriptor or the completion"),
)
READ_CAUSE_NAMES = tuple(name for name, _ in READ_CAUSES)


def read_breakdown(trace, read):
    """Time of one READ from its submission to its completion, by cause."""
    end = read.cpl if read.cpl is not None else trace.end
    causes = Counter()
    marks = []
    for index, desc in enumerate(read.descs):
        take = read.takes[index] if index < len(read.takes) else None
        finish = read.ends[index] if index < len(read.ends) else None
        marks.append((desc, take, finish))
    cursor = read.submit
    for desc, take, finish in marks + [(end, None, None)]:
        # Held before this descriptor
        for begin, stop, why in trace.holds[read.die].spans(cursor, min(desc, end)):
            if why == "busy":
                for piece_begin, piece_end, value in trace.dies[read.die].spans(begin, stop):
                    causes["hold_flush" if value == "flush" else "hold_busy"] += piece_end - piece_begin
            elif "hold_" + why in READ_CAUSE_NAMES:
                causes["hold_" + why] += stop - begin
            elif why == "none" and cursor > read.submit:
                causes["completion"] += stop - begin
            else:
                causes["hold_other"] += stop - begin
        if desc >= end:
            break
        taken = take if take is not None else end
        causes["descriptor"] += min(taken, end) - desc
        if take is None:
            break
        stop_at = min(finish if finish is not None else end, end)
        for begin, stop, value in trace.dies[read.die].spans(take, stop_at):
            if value == "r_tr":
                causes["tr"] += stop - begin
            elif value in ("r_data", "r_cmd"):
                causes["bus"] += stop - begin
            elif value.startswith("r_wait_"):
                causes["bus_wait"] += stop - begin
            elif value == "r_buf":
                for piece_begin, piece_end, level in trace.owner_stall.spans(begin, stop):
                    causes["buffer_owner" if level else "buffer_decoder"] += piece_end - piece_begin
            elif value == "r_drain":
                causes["drain"] += stop - begin
            else:
                causes["event"] += stop - begin
        cursor = stop_at
    return causes


def playback_report(trace, args):
    print()
    reads = [read for read in trace.reads if read.owner == 1]
    if not trace.link.times:
        print("(k) No link events in the trace, so the playback is not broken down")
        return
    start = next((time for time, mode in zip(trace.link.times, trace.link.values) if mode != "off"), None)
    finish = max(time for time, mode in zip(trace.link.times, trace.link.values) if mode != "off")
    finish = trace.end if trace.link.at(trace.end) != "off" else next(
        (time for time, mode in zip(trace.link.times, trace.link.values) if time > start and mode == "off"), trace.end)
    during = [record for record in trace.records if record[1] is not None and record[0] < finish]
    windows = [("whole playback", start, finish)]
    if len(trace.records) >= 2:
        second = trace.records[1]
        windows.append(("during the second recording", max(start, second[0]),
                        min(finish, second[1] if second[1] is not None else trace.end)))
    print("(k) Playback link and reads")
    for title, begin, stop in windows:
        if stop <= begin:
            continue
        link = Counter()
        for piece_begin, piece_end, mode in trace.link.spans(begin, stop):
            link[mode] += piece_end - piece_begin
        slots = Counter()
        for piece_begin, piece_end, count in trace.playback_slots.spans(begin, stop):
            slots[count] += piece_end - piece_begin
        stall = sum(piece_end - piece_begin for piece_begin, piece_end, level in trace.owner_stall.spans(begin, stop)
                    if level)
        length = stop - begin
        print("%s, %.3f to %.3f ms: link " % (title, begin / 1e6, stop / 1e6) + ", ".join(
            "%s %.1f%%" % (mode, 100.0 * link[mode] / length) for mode in LINKS if link[mode]))
        print("  playback slots in flight: " + ", ".join(
            "%d for %.1f%%" % (count, 100.0 * slots[count] / length) for count in sorted(slots)))
        print("  owner holds rd_ready low with a codeword waiting %.1f%% of the time" % (100.0 * stall / length))
        reading = Counter()
        for die in range(16):
            for piece_begin, piece_end, why in trace.holds[die].spans(begin, stop):
                reading[why] += piece_end - piece_begin
        print("  dies with a READ at the head of the queue, summed over dies (die-ms): " + ", ".join(
            "%s %.2f" % (why, reading[why] / 1e6) for why in HOLDS if why != "none" and reading[why]))
    # Reads submitted before the last recording closed, and all of them
    closed = max([record[1] if record[1] is not None else trace.end for record in trace.records] or [trace.end])
    groups = [("submitted before the last recording closed", [read for read in reads if read.submit < closed]),
              ("all", reads)]
    for title, group in groups:
        if not group:
            continue
        print()
        print("Playback reads from submission to completion, %s: %d reads (%d not complete), us per read"
              % (title, len(group), sum(read.cpl is None for read in group)))
        totals = Counter()
        per_read = []
        for read in group:
            causes = read_breakdown(trace, read)
            per_read.append(causes)
            totals.update(causes)
        overall = sum(totals.values())
        print("%-18s %9s %9s %7s  %s" % ("cause", "mean_us", "max_us", "share", "meaning"))
        for name, meaning in READ_CAUSES:
            values = [causes[name] for causes in per_read]
            if not any(values):
                continue
            print("%-18s %9.1f %9.1f %6.1f%%  %s" % (name, us(sum(values) / len(values)), us(max(values)),
                                                     100.0 * totals[name] / overall if overall else 0.0, meaning))
        print("%-18s %9.1f" % ("total", us(overall / len(group))))


def main():
    parser = argparse.ArgumentParser(description="Break slot holds and reads of a trace down into their causes")
    parser.add_argument("trace")
    parser.add_argument("--partial", action="store_true", help="accept a trace still being written")
    parser.add_argument("--longest", type=int, default=20)
    parser.add_argument("--moments", type=int, default=3, help="lowest-count moments to detail")
    parser.add_argument("--flushes", action="store_true", help="list every FLUSH")
    parser.add_argument("--stale", type=float, default=2.0,
                        help="a window flag falling this many us after a FLUSH counts as stale at the issue")
    args = parser.parse_args()
    print("trace_units: reading %s" % args.trace, flush=True)
    try:
        events = parse(args.trace, args.partial)
    except (OSError, TraceError) as error:
        print("trace_units: ERROR %s" % error)
        return 2
    print("trace_units: %d events parsed" % len(events), flush=True)
    trace = Trace(events)
    report(trace, args)
    delay_report(trace, args)
    buffer_report(trace, args)
    playback_report(trace, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
