#!/usr/bin/env python3
# Playback reads broken down from the unit trace and the playback trace

import argparse
import bisect
import sys
from collections import Counter, defaultdict

# Time categories of a read, in report order
CATEGORIES = (
    ("read_limit", "queued, READ_LIMIT dies already reading"),
    ("window", "queued, window closed (READS_DEFERRED hold)"),
    ("flush", "FLUSH on the die"),
    ("program", "program on the die (transfer, tDBSY, RDY wait)"),
    ("other_op", "erase, reset or training on the die"),
    ("queued", "queued, die idle, no hold flag (budget, order, engine)"),
    ("tr", "page read tR"),
    ("bus_own", "own read commands and codewords on the bus"),
    ("bus_other", "waiting for the bus (other die)"),
    ("buffer_owner", "read buffer full while the owner port is held"),
    ("buffer_decoder", "read buffer full, owner port open (decoders)"),
    ("drain", "read buffer draining after the last codeword"),
    ("delivery", "OP_DONE to completion (decoder, owner, router)"),
)
NAMES = tuple(name for name, _ in CATEGORIES)


class TraceError(Exception):
    pass


def read_events(path):
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2:
                raise TraceError("%s:%d: line cut short" % (path, number))
            try:
                time = float(words[0])
                fields = dict(word.split("=", 1) for word in words[2:])
            except ValueError:
                raise TraceError("%s:%d: cannot parse %r" % (path, number, line.strip()))
            events.append((time, words[1], fields))
    return events


class Level:
    """A level signal as a sorted list of changes."""

    def __init__(self):
        self.times = []
        self.values = []

    def set(self, time, value):
        if self.values and self.values[-1] == value:
            return
        self.times.append(time)
        self.values.append(value)

    def at(self, time):
        index = bisect.bisect_right(self.times, time) - 1
        return self.values[index] if index >= 0 else None


def classify(die_class, limit, held, owner_held, after_done):
    if after_done:
        return "delivery"
    if die_class in ("r_data", "r_cmd"):
        return "bus_own"
    if die_class == "r_tr":
        return "tr"
    if die_class == "r_buf":
        return "buffer_owner" if owner_held else "buffer_decoder"
    if die_class and die_class.startswith("r_wait"):
        return "bus_other"
    if die_class == "r_drain":
        return "drain"
    if die_class == "flush":
        return "flush"
    if die_class and (die_class.startswith("p_")):
        return "program"
    if die_class in ("erase", "reset", "train"):
        return "other_op"
    if limit:
        return "read_limit"
    if held:
        return "window"
    return "queued"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit_trace")
    parser.add_argument("playback_trace")
    parser.add_argument("--reads", action="store_true", help="list every read")
    args = parser.parse_args()

    print("trace_playback: reading %s and %s" % (args.unit_trace, args.playback_trace), flush=True)
    try:
        unit_events = read_events(args.unit_trace)
        playback_events = read_events(args.playback_trace)
    except (OSError, TraceError) as error:
        print("trace_playback: ERROR %s" % error)
        return 1
    if not unit_events or not playback_events:
        print("trace_playback: ERROR empty trace")
        return 1
    kinds = Counter(name for _, name, _ in playback_events)
    for needed in ("pb_reader", "reading", "late_budget"):
        if kinds[needed] == 0:
            print("trace_playback: ERROR no %s events in the playback trace" % needed)
            return 1
    events = sorted(unit_events + playback_events, key=lambda item: item[0])
    end = events[-1][0]
    print("trace_playback: %d events over %.3f ms" % (len(events), end / 1e6), flush=True)

    # Collect levels and reads
    die_class = [Level() for _ in range(16)]
    limit = [Level() for _ in range(16)]
    held = [Level() for _ in range(16)]
    late = [Level() for _ in range(16)]
    owner_hold = Level()
    reading = Level()
    budget = Level()
    reader = Level()
    record = []
    reads = []
    open_reads = {}
    sent = []
    flushes = defaultdict(list)
    for time, name, fields in events:
        if name == "state":
            die_class[int(fields["die"])].set(time, fields["class"])
        elif name == "read_limit":
            limit[int(fields["die"])].set(time, int(fields["level"]))
        elif name == "read_held":
            held[int(fields["die"])].set(time, int(fields["level"]))
        elif name == "late":
            late[int(fields["die"])].set(time, int(fields["level"]))
        elif name == "pb_hold":
            owner_hold.set(time, int(fields["level"]))
        elif name == "reading":
            reading.set(time, int(fields["count"]))
        elif name == "late_budget":
            budget.set(time, int(fields["level"]))
        elif name == "pb_reader":
            reader.set(time, int(fields["wait"]))
        elif name == "pb_sent" and fields["source"] != "8":
            sent.append(time)
        elif name == "record":
            record.append((time, int(fields["state"]), int(fields["enable"])))
        elif name == "submit" and fields["owner"] == "1":
            entry = {"die": int(fields["die"]), "tag": int(fields["tag"]), "count": int(fields["count"]),
                     "submit": time, "issues": [], "preempted": 0, "done": None, "complete": None, "codewords": 0}
            open_reads[(entry["die"], entry["tag"])] = entry
            reads.append(entry)
        elif name == "desc":
            key = (int(fields["die"]), int(fields["tag"]))
            if fields["op"] == "read" and key in open_reads:
                open_reads[key]["issues"].append((time, int(fields["first"]), int(fields["count"]),
                                                  int(fields["ahead"])))
            elif fields["op"] == "flush":
                flushes[int(fields["die"])].append((time, int(fields["ahead"])))
        elif name == "evt":
            key = (int(fields["die"]), int(fields["tag"]))
            if key in open_reads:
                if fields["kind"] == "preempted":
                    open_reads[key]["preempted"] += 1
                elif fields["kind"] == "op_done":
                    open_reads[key]["done"] = time
        elif name == "pb_cw":
            key = (int(fields["die"]), int(fields["tag"]))
            if key in open_reads:
                open_reads[key]["codewords"] += 1
        elif name == "cpl" and fields["owner"] == "1":
            key = (int(fields["die"]), int(fields["tag"]))
            if key in open_reads:
                open_reads.pop(key)["complete"] = time

    # Window of the second recording
    opens = [time for time, state, enable in record if state == 1 and enable == 1]
    closes = [time for time, state, enable in record if state == 1 and enable == 0]
    if len(opens) < 2:
        print("trace_playback: ERROR the trace holds no second recording")
        return 1
    window_start = opens[1]
    window_end = next((time for time in closes if time > window_start), end)
    print("trace_playback: recording with playback from %.3f to %.3f ms" % (window_start / 1e6, window_end / 1e6))

    # Walk each read through the merged change times of its die
    step_times = defaultdict(list)
    for time, name, fields in events:
        if "die" in fields and name in ("state", "read_limit", "read_held"):
            step_times[int(fields["die"])].append(time)
        elif name == "pb_hold":
            for die in range(16):
                step_times[die].append(time)
    totals = Counter()
    window_totals = Counter()
    for entry in reads:
        die = entry["die"]
        finish = entry["complete"] if entry["complete"] is not None else end
        times = step_times[die]
        begin = bisect.bisect_right(times, entry["submit"])
        points = [entry["submit"]] + [t for t in times[begin:] if t < finish] + [finish]
        if entry["done"] is not None and entry["submit"] < entry["done"] < finish:
            points.append(entry["done"])
            points.sort()
        spent = Counter()
        for left, right in zip(points, points[1:]):
            if right <= left:
                continue
            after_done = entry["done"] is not None and left >= entry["done"]
            owner_held = owner_hold.at(left) == 1
            category = classify(die_class[die].at(left), limit[die].at(left) == 1, held[die].at(left) == 1,
                                owner_held, after_done)
            spent[category] += right - left
            totals[category] += right - left
            overlap = min(right, window_end) - max(left, window_start)
            if overlap > 0:
                window_totals[category] += overlap
        entry["spent"] = spent
        entry["finish"] = finish

    # Per read listing
    if args.reads:
        print()
        print("Reads, us from submission")
        print("%5s %3s %3s %10s %9s %6s %4s %5s  %s" % ("read", "die", "tag", "submit_ms", "to_issue", "total",
                                                     "desc", "preem", "time by category"))
        for number, entry in enumerate(reads):
            first_issue = entry["issues"][0][0] - entry["submit"] if entry["issues"] else None
            print("%5d %3d %3d %10.4f %9s %6.0f %4d %5d  %s" % (
                number, entry["die"], entry["tag"], entry["submit"] / 1e6,
                "%.0f" % (first_issue / 1e3) if first_issue is not None else "-",
                (entry["finish"] - entry["submit"]) / 1e3, len(entry["issues"]), entry["preempted"],
                ", ".join("%s %.0f" % (name, entry["spent"][name] / 1e3) for name in NAMES if entry["spent"][name])))

    # Summary over all reads and over the recording window
    completed = [entry for entry in reads if entry["complete"] is not None]
    print()
    print("Reads: %d submitted, %d completed, %d still open at the end" % (len(reads), len(completed),
                                                                         len(reads) - len(completed)))
    if completed:
        lives = sorted((entry["complete"] - entry["submit"]) / 1e3 for entry in completed)
        to_issue = sorted((entry["issues"][0][0] - entry["submit"]) / 1e3 for entry in completed if entry["issues"])
        descs = [len(entry["issues"]) for entry in completed]
        preempts = [entry["preempted"] for entry in completed]
        print("submission to completion mean %.0f us, max %.0f; submission to first issue mean %.0f, max %.0f; "
              "descriptors per read mean %.2f, max %d; preemptions mean %.2f, max %d"
              % (sum(lives) / len(lives), lives[-1], sum(to_issue) / max(1, len(to_issue)),
                 to_issue[-1] if to_issue else 0, sum(descs) / len(descs), max(descs),
                 sum(preempts) / len(preempts), max(preempts)))
    grand = sum(totals.values())
    window_grand = sum(window_totals.values())
    print()
    print("%-15s %12s %7s %12s %7s  %s" % ("category", "all_us", "share", "window_us", "share", "meaning"))
    for name, meaning in CATEGORIES:
        print("%-15s %12.0f %6.1f%% %12.0f %6.1f%%  %s" % (
            name, totals[name] / 1e3, 100.0 * totals[name] / max(1, grand), window_totals[name] / 1e3,
            100.0 * window_totals[name] / max(1, window_grand), meaning))
    print("read-time in all %.0f us, in the recording window %.0f us (summed over reads in flight)"
          % (grand / 1e3, window_grand / 1e3))

    # Time shares in the recording window
    def share(level, value, begin, finish):
        total = 0.0
        for index, time in enumerate(level.times):
            right = level.times[index + 1] if index + 1 < len(level.times) else end
            if level.values[index] == value:
                total += max(0.0, min(right, finish) - max(time, begin))
        return total / (finish - begin)

    span = window_end - window_start
    print()
    print("In the recording window (%.3f ms):" % (span / 1e6))
    print("  dies reading: " + ", ".join("%d %.1f%%" % (n, 100.0 * share(reading, n, window_start, window_end))
                                          for n in range(0, 5) if share(reading, n, window_start, window_end) > 0))
    print("  owner port held with a codeword waiting %.1f%%" % (100.0 * share(owner_hold, 1, window_start, window_end)))
    print("  playback reader waiting for its next slot %.1f%%, for its die %.1f%%"
          % (100.0 * share(reader, 1, window_start, window_end), 100.0 * share(reader, 2, window_start, window_end)))
    print("  late budget full %.1f%%" % (100.0 * share(budget, 0, window_start, window_end)))
    frames = sum(1 for time in sent if window_start <= time < window_end)
    print("  frames sent %d, %.2f MB/s of frames" % (frames, frames * 2048 / (span / 1e9) / 1e6))
    for die in range(16):
        count = sum(1 for time, _ in flushes[die] if window_start <= time < window_end)
        ahead = sum(1 for time, flag in flushes[die] if window_start <= time < window_end and flag)
        windows = sum(1 for entry in reads for issue in entry["issues"]
                      if entry["die"] == die and window_start <= issue[0] < window_end)
        codewords = sum(issue[2] for entry in reads for issue in entry["issues"]
                        if entry["die"] == die and window_start <= issue[0] < window_end)
        if count or windows:
            print("  die %2d: %d FLUSHes (%d ahead), %d READ descriptors asking %d codewords"
                  % (die, count, ahead, windows, codewords))

    # Frames sent per stripe round of 3.44 ms
    print()
    print("Frames sent per 3.44 ms from the recording start:")
    line = []
    time = window_start
    while time < end:
        count = sum(1 for moment in sent if time <= moment < time + 3.44e6)
        line.append("%d" % count)
        time += 3.44e6
    print("  " + " ".join(line))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError) as error:
        print("trace_playback: ERROR event with a missing or bad field: %r" % (error,))
        sys.exit(1)
