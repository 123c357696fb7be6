#!/usr/bin/env python3
# Place-and-route judgement

import argparse
import json
import os
import re
import struct
import sys
import zlib

TARGETS = {"clk_bit": 150.0, "clk_word": 75.0, "clk_core": 90.0, "clk_flash": 80.0,
           "clk_eth_rx": 125.0, "clk_eth_tx": 125.0, "clk_mgmt": 50.0}
QSPI_RELEASE_LIMIT = 38.0
CROSSING_MODULES = ("async_fifo", "fifo_bank", "handshake_bridge", "sync_bit", "sync_reset", "slot_pool",
                    "dual_clock_ram")


def crossing_instances(hierarchy_path):
    # List every instance path whose module is a synchronizer or crossing
    # Keep each module under its full RTLIL name, so that the variants of a parameterized module stay
    # apart, and judge a cell by the module name alone, which follows $paramod and its hash if present.
    modules = {}
    current = None
    with open(hierarchy_path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("module "):
                current = words[1]
                modules[current] = []
            elif line.startswith("  cell ") and current is not None:
                modules[current].append((words[1], words[2].lstrip("\\")))
    if "\\robin_top" not in modules:
        return None
    found = set()

    def visit(module, prefix):
        for kind, name in modules.get(module, []):
            path = f"{prefix}{name}"
            if module_name(kind) in CROSSING_MODULES:
                found.add(path)
            if kind in modules:
                visit(kind, path + ".")

    visit("\\robin_top", "")
    return found


def module_name(word):
    # \name, $paramod\name\PARAM=value or $paramod$hash\name give name
    parts = word.split("\\")
    return parts[1] if len(parts) > 1 else word


def in_crossing(cell, instances):
    parts = cell.split(".")
    return any(".".join(parts[:length]) in instances for length in range(1, len(parts)))


def crossing_cell(cell, source_file, instances):
    # Judge a cell by the RTL file that defined it, and by its name only when a tool library
    # defined it, because a flip-flop can take its name from a synchronizer port net beside it.
    if source_file and "/share/yosys/" not in source_file:
        return any(source_file.endswith(f"/{name}.v") for name in CROSSING_MODULES)
    return in_crossing(cell, instances)

UNIT_COLOURS = {"tag_engine": (230, 25, 75), "bch_decoder_pool": (255, 225, 25),
                "recording_index": (240, 50, 230), "slot_pool": (245, 130, 48),
                "striper": (170, 110, 40), "framer": (250, 190, 212), "lvds_ingest": (220, 190, 255),
                "playback": (70, 240, 240), "eth_mac": (0, 128, 128), "onfi": (60, 180, 75),
                "xts_engine": (0, 130, 200), "xts_decryptor": (145, 30, 180)}
OTHER_COLOUR = (128, 128, 128)
CHANNEL_COLOURS = [(0, 100, 0), (60, 180, 75), (170, 255, 100), (128, 128, 0),
                   (170, 255, 195), (0, 60, 140), (100, 150, 255), (210, 245, 60)]


ALIASES = {"clk_50m": "clk_mgmt", "rgmii_rxc": "clk_eth_rx"}


def clock_name(net):
    words = re.split(r"[$.\s]+", net)
    for word in words:
        if word in TARGETS:
            return word
        if word in ALIASES:
            return ALIASES[word]
    return None


def check_clocks(report):
    failures = 0
    seen = {}
    for net, figures in report["fmax"].items():
        name = clock_name(net)
        if name is None:
            print(f"clock {net}: not a recorder clock, achieved {figures['achieved']:.1f} MHz")
            failures += 1
            continue
        seen[name] = min(seen.get(name, 1e9), figures["achieved"])
    for name, target in TARGETS.items():
        if name not in seen:
            if name == "clk_bit":
                print(f"clock {name}: no fabric paths (IDDRX2F gearing only), not timed by nextpnr")
                continue
            print(f"clock {name}: missing from the timing report, FAIL")
            failures += 1
            continue
        verdict = "met" if seen[name] >= target else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"clock {name}: {seen[name]:.1f} MHz against {target:.0f} MHz, {verdict}")
    return failures


def check_crossings(path, hierarchy_path):
    if not os.path.exists(path):
        print("crossings: crossings.tsv missing, FAIL")
        return 1
    if not os.path.exists(hierarchy_path):
        print("crossings: hierarchy.il missing, FAIL")
        return 1
    instances = crossing_instances(hierarchy_path)
    if not instances:
        print("crossings: no crossing instance found in hierarchy.il, FAIL")
        return 1
    failures = 0
    count = 0
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                print(f"crossings: unparsed line {line!r}, FAIL")
                return 1
            source, sink, kind, driver, receiver, port, delay, driver_file, receiver_file = fields
            source_name, sink_name = clock_name(source), clock_name(sink)
            if source_name is None or sink_name is None:
                print(f"crossings: unknown clock in {driver} -> {receiver}, FAIL")
                failures += 1
                continue
            count += 1
            bound = 1e6 / max(TARGETS[source_name], TARGETS[sink_name])
            delay = float(delay)
            key = (source_name, sink_name)
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, driver, receiver)
            if delay > bound:
                print(f"crossings: {driver} -> {receiver} {delay / 1000:.2f} ns over {bound / 1000:.2f} ns, FAIL")
                failures += 1
            # Take a synchronizer's first flip-flop only straight from a flip-flop, because logic
            # ahead of it can pass a glitch of its inputs into the receiving domain
            if receiver_file.endswith("/sync_bit.v") and (kind != "direct" or "lutrams_map" in driver_file):
                print(f"crossings: {driver} -> {receiver} ({kind}) reaches a synchronizer through logic or a RAM, FAIL")
                failures += 1
                continue

            # Accept an arc that ends in a synchronizer or crossing, or that leaves a crossing's
            # hold register, since a handshake holds that data stable until it is taken
            receiver_crossing = crossing_cell(receiver, receiver_file, instances)
            driver_crossing = crossing_cell(driver, driver_file, instances)
            if not receiver_crossing and not driver_crossing:
                print(f"crossings: {driver} -> {receiver} ({kind}) is neither from nor into "
                      f"a synchronizer or crossing, FAIL")
                failures += 1
    for (source_name, sink_name), (delay, driver, receiver) in sorted(worst.items()):
        bound = 1e6 / max(TARGETS[source_name], TARGETS[sink_name])
        print(f"crossings: {source_name} -> {sink_name} worst {delay / 1000:.2f} ns of {bound / 1000:.2f} ns ({receiver})")
    print(f"crossings: {count} arcs, {failures} failures")
    return failures


def check_hold(path, log_path):
    if not os.path.exists(path):
        print("hold: hold.tsv missing, FAIL")
        return 1
    if not os.path.exists(log_path):
        print("hold: nextpnr.log missing, FAIL")
        return 1
    failures = 0
    worst = {}
    counts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "skipped" and len(fields) == 4:
                print(f"hold: {fields[2]} skipped, {fields[1]} (such as {fields[3]})")
                continue
            if fields[0] != "endpoint" or len(fields) != 11:
                print(f"hold: unparsed line {line!r}, FAIL")
                return 1
            _, net, edge, corner, slack, arrival, required, launch, capture, port, levels = fields
            name = clock_name(net)
            if name is None:
                print(f"hold: unknown clock {net} at {capture}.{port}, FAIL")
                failures += 1
                continue
            slack = float(slack)
            counts[name] = counts.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, corner, launch, capture, port, int(levels))

    # Print the worst arc of each clock
    for name in TARGETS:
        if name not in worst:
            if name == "clk_bit":
                print(f"hold {name}: no fabric paths (IDDRX2F gearing only), not timed")
            else:
                print(f"hold {name}: no register arcs in hold.tsv, FAIL")
                failures += 1
            continue
        slack, corner, launch, capture, port, levels = worst[name]
        verdict = "met" if slack >= 0 else "FAIL"
        if slack < 0:
            failures += 1
        print(f"hold {name}: worst slack {slack / 1000:.3f} ns at the {corner} corner, {launch} -> {capture}.{port} "
              f"(depth {levels}), {counts[name]} endpoints, {verdict}")

    # Read nextpnr's own check, which prints only violations
    with open(log_path) as handle:
        text = handle.read()
    found = re.findall(r"(\d+) Hold/min time violations", text)
    violations = int(found[-1]) if found else 0
    print(f"hold: nextpnr reports {violations} hold violations")
    if violations:
        failures += 1
    return failures


def check_qspi_release(report):
    # Time CS_N to the QSPI pad enables, the design's only path from pad to pad, against the fabric share
    # of the release budget in LVDS and QSPI timing budgets, section QSPI host port
    paths = [path for path in report.get("critical_paths", []) if path["from"] == "<async>" and path["to"] == "<async>"]
    if not paths or not paths[0]["path"]:
        print("qspi: no pad-to-pad path in the timing report, FAIL")
        return 1
    steps = paths[0]["path"]
    first = steps[0]["from"]["cell"]
    last = steps[-1]["to"]
    if not first.startswith("qspi_cs_n") or not last["cell"].startswith("qspi_io[") or last["port"] != "T":
        print(f"qspi: pad-to-pad path runs from {first} to {last['cell']}.{last['port']}, "
              f"not from CS_N to a qspi_io enable, FAIL")
        return 1
    total = sum(step["delay"] for step in steps)
    verdict = "met" if total <= QSPI_RELEASE_LIMIT else "FAIL"
    print(f"qspi: CS_N to {last['cell']}.T {total:.2f} ns against {QSPI_RELEASE_LIMIT:.0f} ns, {verdict}")
    return 0 if verdict == "met" else 1


def check_pins(synth_json, lpf_path):
    with open(synth_json) as handle:
        netlist = json.load(handle)
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    wanted = set()
    for name, port in top["ports"].items():
        bits = port["bits"]
        if len(bits) == 1:
            wanted.add(name)
        else:
            offset = port.get("offset", 0)
            wanted.update(f"{name}[{offset + index}]" for index in range(len(bits)))
    located, typed = set(), set()
    with open(lpf_path) as handle:
        for line in handle:
            match = re.match(r'\s*LOCATE COMP "([^"]+)" SITE', line)
            if match:
                located.add(match.group(1))
            match = re.match(r'\s*IOBUF PORT "([^"]+)" .*IO_TYPE=', line)
            if match:
                typed.add(match.group(1))
    missing = sorted(wanted - located) + sorted(wanted - typed)
    for name in missing:
        print(f"pins: {name} has no pin or no I/O standard, FAIL")
    print(f"pins: {len(wanted)} ports, {len(missing)} without pin or standard")
    return len(missing)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(pixels[y * width:(y + 1) * width], ())) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name):
    unit = name.split(".")[0].split("[")[0] if "." in name else "top"
    if unit == "onfi":
        unit = "onfi[%s]" % name.split("[")[1].split("]")[0]
    return unit


def write_extents(cells, path):
    """Tabulate where each unit's cells sit: centre and the span of the middle 90 % on each axis."""
    by_unit = {}
    for name, kind, x, y in cells:
        by_unit.setdefault(unit_of(name), []).append((kind, x, y))
    lines = ["unit\tcells\tlogic\tblock_ram\tcentre_x\tcentre_y\tx_from\tx_to\ty_from\ty_to\tram_columns"]
    for unit, members in sorted(by_unit.items(), key=lambda item: -len(item[1])):
        logic = [(x, y) for kind, x, y in members if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")]
        rams = sorted({x for kind, x, y in members if kind == "DP16KD"})
        points = logic or [(x, y) for _, x, y in members]
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        lines.append("\t".join(str(v) for v in (
            unit, len(members), len(logic), sum(1 for kind, _, _ in members if kind == "DP16KD"),
            round(sum(xs) / len(xs)), round(sum(ys) / len(ys)), xs[low], xs[high], ys[low], ys[high],
            ",".join(str(x) for x in rams) or "-")))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"placement: {len(by_unit)} units tabulated into {path}")


def draw_placement(path, picture):
    cells = []
    with open(path) as handle:
        for line in handle:
            name, kind, x, y = line.rstrip("\n").split("\t")
            cells.append((name, kind, int(x), int(y)))
    if not cells:
        print("placement: no placed cells, FAIL")
        return 1
    scale = 4
    columns = max(c[2] for c in cells) + 1
    rows = max(c[3] for c in cells) + 1
    width, height = columns * scale, rows * scale
    pixels = [(24, 24, 24)] * (width * height)
    units = {}
    for name, kind, x, y in cells:
        unit = name.split(".")[0].split("[")[0] if "." in name else "top"
        colour = UNIT_COLOURS.get(unit, OTHER_COLOUR)
        if unit == "onfi":
            channel = int(name.split("[")[1].split("]")[0])
            colour = CHANNEL_COLOURS[channel % len(CHANNEL_COLOURS)]
        units[unit_of(name) if unit == "onfi" else unit] = colour
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                pixels[(y * scale + dy) * width + x * scale + dx] = colour
    write_png(picture, width, height, pixels)
    write_extents(cells, picture.rsplit(".", 1)[0] + ".units.tsv")
    legend = "; ".join(f"{unit} {'#%02x%02x%02x' % colour}" for unit, colour in sorted(units.items()))
    print(f"placement: {len(cells)} cells drawn into {picture}")
    with open(picture + ".legend.txt", "w") as handle:
        handle.write(legend + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--synth", default="build/synth")
    parser.add_argument("--lpf", default="constraints/robin_top.lpf")
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.exists(report_path):
        # Draw the placement of a run that stopped while routing before failing it
        placement_path = os.path.join(arguments.run, "placement.tsv")
        if os.path.exists(placement_path):
            draw_placement(placement_path, os.path.join(arguments.run, "placement.png"))
        print("report: report.json missing, FAIL")
        return 1
    with open(report_path) as handle:
        report = json.load(handle)

    # Print utilization
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "MULT18X18D"):
        figures = report["utilization"].get(kind)
        if figures:
            print(f"use {kind}: {figures['used']} of {figures['available']}")

    failures = check_clocks(report)
    failures += check_crossings(os.path.join(arguments.run, "crossings.tsv"),
                                os.path.join(arguments.synth, "hierarchy.il"))
    failures += check_hold(os.path.join(arguments.run, "hold.tsv"), os.path.join(arguments.run, "nextpnr.log"))
    failures += check_qspi_release(report)
    failures += check_pins(os.path.join(arguments.synth, "robin_top.json"), arguments.lpf)
    failures += draw_placement(os.path.join(arguments.run, "placement.tsv"),
                               os.path.join(arguments.run, "placement.png"))

    # Print the worst path of each clock
    for path in report["critical_paths"]:
        total = sum(step["delay"] for step in path["path"])
        last = path["path"][-1]["to"]["cell"] if path["path"] else "?"
        print(f"path {path['from']} -> {path['to']}: {total:.2f} ns ending at {last}")

    print(f"report: {'PASS' if failures == 0 else 'FAIL'} ({failures} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
