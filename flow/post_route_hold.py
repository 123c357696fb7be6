# Hold timing after routing
# Hold timing of every register-to-register arc within a clock domain
#
# Delays come from the Trellis speed-grade 8 database that nextpnr's chipdb is built from, read
# where it is installed: each entry is a (min, typ, max) triple, and nextpnr takes the first as its
# minimum and the last as its maximum. Pip delays come from nextpnr through getPipDelay. Each arc
# is timed at a fast corner (every minimum) and at a slow corner (every maximum), clock and data
# alike, so the common part of the clock tree cancels; the hold figure is the largest at both.
# Clock pin delays are summed over the routed pips of the clock net, also on the global network,
# where nextpnr's own check takes zero. Wire delays are taken as zero, as nextpnr does for ECP5.
# Arcs between opposite clock edges have half a period of margin and are only counted.
import heapq
import json
import re
import shutil

SPEED = "speed_8"
if os.path.exists(os.path.join(out, "hold.tsv")):
    os.remove(os.path.join(out, "hold.tsv"))


def timing_database():
    # Find the database beside the installed Trellis tools
    root = os.environ.get("TRELLIS_DB")
    if not root:
        tool = shutil.which("ecppack")
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(tool))), "share", "trellis", "database") if tool else ""
    path = os.path.join(root, "ECP5", "timing", SPEED, "cells.json")
    with open(path) as handle:
        return json.load(handle)


def pin_kind(name):
    return re.sub(r"\d+$", "", name)


def cell_figures(entries):
    # Reduce one cell's entries to arcs and hold figures, keyed by pin kind
    arcs, holds = {}, {}
    for entry in entries:
        if entry["type"] == "IOPath":
            key = (pin_kind(entry["from_pin"]), pin_kind(entry["to_pin"]))
            fast = min(entry["rising"][0], entry["falling"][0])
            slow = max(entry["rising"][2], entry["falling"][2])
            old = arcs.get(key, (fast, slow))
            arcs[key] = (min(old[0], fast), max(old[1], slow))
        elif entry["type"] == "SetupHold" and entry["clock"][0] == "posedge":
            key = (entry["clock"][1], pin_kind(entry["pin"]))
            holds[key] = max(holds.get(key, 0), entry["hold"][2])
    return arcs, holds


database = timing_database()
logic_arcs, logic_holds = cell_figures(database["SLOGICB"])
carry_arcs, carry_holds = cell_figures(database["SCCU2C"])
ram_arcs, ram_holds = cell_figures(database["SDPRAME"])
block_arcs, block_holds = cell_figures(database["DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"])


def wire_delays(net, wires, cache, wire):
    # Sum the pips from the net's source to a wire, at both corners
    if wire in cache:
        return cache[wire]
    chain = []
    cursor = wire
    while cursor not in cache:
        entry = wires.get(cursor)
        if entry is None:
            raise RuntimeError(f"hold: wire {cursor} of net {net.name} "
                               f"(driven by {net.driver.cell.type}) is not routed")
        if entry.pip is None:
            cache[cursor] = (0, 0)
            break
        chain.append((cursor, entry.pip))
        cursor = ctx.getPipSrcWire(entry.pip)
    for wire_name, pip in reversed(chain):
        delay = ctx.getPipDelay(pip)
        base = cache[ctx.getPipSrcWire(pip)]
        cache[wire_name] = (base[0] + delay.minDelay(), base[1] + delay.maxDelay())
    return cache[wire]


EDGE_CLOCK_DRIVERS = ("ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS")


def route_delays(net):
    # Give each user of a routed net its delay at both corners
    wires = map_items(net.wires)
    on_global = net.driver.cell.type == "DCCA"
    cache = {}
    found = []
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        # Leave out edge clock pins, which take dedicated routing with no pips in the map
        if net.driver.cell.type in EDGE_CLOCK_DRIVERS:
            skip(f"{net.driver.cell.type} output on dedicated routing, not a fabric arc", user.cell.name)
            continue
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        delays = wire_delays(net, wires, cache, wire)
        # Check the slow sum against nextpnr's own figure, which is zero on the global network
        if not on_global and abs(delays[1] - ctx.getNetinfoRouteDelay(net, user)) > 1:
            raise RuntimeError(f"hold: {net.name} to {user.cell.name}.{user.port} sums to {delays[1]} ps, "
                               f"nextpnr gives {ctx.getNetinfoRouteDelay(net, user)} ps")
        found.append((user, delays))
    return found


def clock_edge(cell, parameter):
    return "negedge" if parameters_of(cell).get(parameter, "") == "INV" else "posedge"


# Collect start points, end points and cell arcs
launches = {}      # output net -> (domain, launch cell, fast, slow)
captures = {}      # (cell, port) -> (domain, hold)
through = {}       # (cell, input port) -> [(output net, fast, slow)]
clock_pins = {}    # (cell, clock port) -> (fast, slow)
skipped = {}


def skip(reason, name):
    count, example = skipped.get(reason, (0, name))
    skipped[reason] = (count + 1, example)


users = {}
for name, net in ctx.nets:
    # Take an undriven clock (a port out of context) as ideal, as nextpnr does
    if net.driver.cell is None:
        for user in net.users:
            if user.cell is not None and user.port in ("CLK", "WCK", "CLKA", "CLKB"):
                clock_pins[(user.cell.name, user.port)] = (0, 0)
                skip("clock pin on an undriven net, taken as ideal", user.cell.name)
        continue
    users[name] = []
    for user, delays in route_delays(net):
        users[name].append((user.cell.name, user.port, delays))
        if user.port in ("CLK", "WCK", "CLKA", "CLKB"):
            clock_pins[(user.cell.name, user.port)] = delays

for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    ports = ports_of(cell)
    connected = {port_name: port.net for port_name, port in ports.items() if port.net is not None}
    if cell.type == "TRELLIS_FF":
        if "CLK" not in connected:
            continue
        domain = (connected["CLK"].name, clock_edge(cell, "CLKMUX"))
        if "Q" in connected:
            launches[connected["Q"].name] = (domain, name, "CLK", logic_arcs[("CLK", "Q")])
        for port_name in ("DI", "M", "CE", "LSR"):
            if port_name in connected:
                captures[(name, port_name)] = (domain, "CLK", logic_holds[("CLK", port_name)])
    elif cell.type == "TRELLIS_COMB":
        mode = parameters_of(cell).get("MODE", "LOGIC")
        arcs = {"CCU2": carry_arcs, "DPRAM": ram_arcs}.get(mode, logic_arcs)
        if mode == "DPRAM" and "WCK" in connected:
            domain = (connected["WCK"].name, clock_edge(cell, "WCKMUX"))
            for port_name in connected:
                kind = pin_kind(port_name)
                if kind in ("WD", "WAD", "WRE"):
                    captures[(name, port_name)] = (domain, "WCK", ram_holds[("WCK", kind)])
            if "F" in connected:
                launches[connected["F"].name] = (domain, name, "WCK", ram_arcs[("WCK", "F")])
        for input_name in connected:
            source = "RAD" if mode == "DPRAM" and input_name in ("A", "B", "C", "D") else pin_kind(input_name)
            for output_name in ("F", "OFX", "FCO"):
                if output_name in connected and (source, output_name) in arcs:
                    fast, slow = arcs[(source, output_name)]
                    through.setdefault((name, input_name), []).append((connected[output_name].name, fast, slow))
    elif cell.type == "TRELLIS_RAMW":
        outputs = [net.name for port_name, net in connected.items() if port_name.startswith(("WDO", "WADO"))]
        for input_name in connected:
            if not input_name.startswith(("WDO", "WADO")):
                through[(name, input_name)] = [(output, 0, 0) for output in outputs]
    elif cell.type == "DP16KD":
        for port_name, net in connected.items():
            kind = pin_kind(port_name)
            side = kind[-1]
            clock_port = "CLK" + side
            if kind.startswith("CLK") or clock_port not in connected:
                continue
            domain = (connected[clock_port].name, clock_edge(cell, clock_port + "MUX"))
            if kind.startswith("DO"):
                launches[net.name] = (domain, name, clock_port, block_arcs[(clock_port, kind)])
            elif (clock_port, kind) in block_holds:
                captures[(name, port_name)] = (domain, clock_port, block_holds[(clock_port, kind)])
    elif cell.type in ("IOLOGIC", "SIOLOGIC"):
        # Use nextpnr's own fixed I/O register figures (0.5 ns out, no hold), since it reads no database for them
        if "CLK" not in connected:
            skip(f"{cell.type} without a fabric clock", name)
            continue
        domain = (connected["CLK"].name, "posedge")
        for port_name, net in connected.items():
            if port_name in ("CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
                continue
            if "OUT" in str(ports[port_name].type):
                launches[net.name] = (domain, name, "CLK", (500, 500))
            else:
                captures[(name, port_name)] = (domain, "CLK", 0)
    elif cell.type not in ("TRELLIS_IO", "DCCA", "EHXPLLL"):
        skip(f"{cell.type} not known to the hold check", name)


def earliest_arrivals(domain, corner):
    # Propagate the earliest arrival from every launch of the domain (Dijkstra over nets)
    arrival, previous, queue = {}, {}, []
    for net_name, (launch_domain, cell_name, clock_port, clock_to_out) in launches.items():
        if launch_domain != domain:
            continue
        start = clock_pins[(cell_name, clock_port)][corner] + clock_to_out[corner]
        arrival[net_name] = start
        previous[net_name] = (None, cell_name)
        heapq.heappush(queue, (start, net_name))
    reached = {}
    while queue:
        time, net_name = heapq.heappop(queue)
        if time > arrival[net_name]:
            continue
        for cell_name, port_name, delays in users.get(net_name, []):
            at_input = time + delays[corner]
            key = (cell_name, port_name)
            if key in captures and captures[key][0] == domain:
                if key not in reached or at_input < reached[key][0]:
                    reached[key] = (at_input, net_name)
            elif key in captures and captures[key][0][0] == domain[0]:
                opposite_edge.add(key)
            for output, fast, slow in through.get(key, []):
                at_output = at_input + (fast, slow)[corner]
                if output not in arrival or at_output < arrival[output]:
                    arrival[output] = at_output
                    previous[output] = (net_name, cell_name)
                    heapq.heappush(queue, (at_output, output))
    return reached, previous


def trace(previous, net_name):
    # Walk back to the launching cell, counting logic levels
    levels = 0
    while True:
        before, cell_name = previous[net_name]
        if before is None:
            return cell_name, levels
        levels += 1
        net_name = before


opposite_edge = set()
domains = sorted({launch[0] for launch in launches.values()} | {capture[0] for capture in captures.values()})
worst = {}
for domain in domains:
    for corner, corner_name in ((0, "fast"), (1, "slow")):
        reached, previous = earliest_arrivals(domain, corner)
        for key, (at_input, net_name) in reached.items():
            _, clock_port, hold = captures[key]
            required = clock_pins[(key[0], clock_port)][corner] + hold
            slack = at_input - required
            if key not in worst or slack < worst[key][0]:
                launch, levels = trace(previous, net_name)
                worst[key] = (slack, corner_name, at_input, required, launch, levels, domain)

for key in sorted(opposite_edge):
    skip("capture reached from the opposite clock edge", key[0])

temporary = os.path.join(out, "hold.tsv.partial")
with open(temporary, "w") as handle:
    for (cell_name, port_name), (slack, corner, at_input, required, launch, levels, domain) in sorted(worst.items()):
        handle.write(f"endpoint\t{domain[0]}\t{domain[1]}\t{corner}\t{slack}\t{at_input}\t{required}"
                     f"\t{launch}\t{cell_name}\t{port_name}\t{levels}\n")
    for reason, (count, example) in sorted(skipped.items()):
        handle.write(f"skipped\t{reason}\t{count}\t{example}\n")
os.replace(temporary, os.path.join(out, "hold.tsv"))
