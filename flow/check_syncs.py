#!/usr/bin/env python3
# Synchronizer inputs in the synthesized netlist

import argparse
import json
import sys

# First flip-flop of each bit synchronizer and the inputs that cross into it
# A sync_reset is left out, because it asserts asynchronously from the OR of its resets by design.
FIRST_STAGE = {"sync_bit": ("sync_meta", ("DI", "M"))}

# Cells whose output counts as a flip-flop or a pin, the tri-state buffer being part of a bidirectional pin
SOURCE_TYPES = ("TRELLIS_FF", "TRELLIS_IO", "IDDRX1F", "IDDRX2F", "EHXPLLL", "$_TBUF_")
LOGIC_TYPES = ("LUT4", "CCU2C", "PFUMX", "L6MUX21")


def module_name(word):
    # \name, $paramod\name\PARAM=value or $paramod$hash\name give name
    parts = word.split("\\")
    return parts[1] if len(parts) > 1 else word


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise ValueError("%d top modules" % len(tops))
        top = tops[0]
        self.cells = top["cells"]
        self.nets = top["netnames"]
        self.names = {}
        for name, net in self.nets.items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, net.get("offset", 0) + index)
                    self.names.setdefault(bit, []).append((net.get("hide_name", 0), len(name), label))
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, port)
        for name, port in top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.drivers.setdefault(bit, ("port " + name, None))

    def bits(self, name):
        return self.nets.get(name, {}).get("bits")

    def net_name(self, bit):
        if not isinstance(bit, int):
            return "constant %s" % bit
        return min(self.names.get(bit, [(1, 0, "bit %d" % bit)]))[2]

    def clock(self, cell_name):
        cell = self.cells.get(cell_name)
        if cell is None or "CLK" not in cell["connections"]:
            return None
        return self.net_name(cell["connections"]["CLK"][0])

    def sources(self, bit, limit=2000):
        # Walk back through logic to the flip-flops, RAMs, pins and constants that feed a bit
        found, seen, queue = set(), set(), [bit]
        while queue and len(seen) < limit:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not isinstance(bit, int):
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                found.add(("undriven", self.net_name(bit)))
                continue
            name, port = driver
            cell = self.cells.get(name)
            if cell is None:
                found.add(("pin", name))
            elif cell["type"] in LOGIC_TYPES:
                for input_port, bits in cell["connections"].items():
                    if cell["port_directions"].get(input_port) == "input":
                        queue.extend(bits)
            else:
                found.add((cell["type"], name))
        return found


def synchronizers(netlist):
    # List the first flip-flop of every synchronizer instance, from the netlist's scope cells
    scopes = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == "$scopeinfo":
            kind = module_name(cell["attributes"].get("module", ""))
            if kind in FIRST_STAGE:
                scopes[name] = kind
    firsts = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        output = netlist.net_name(cell["connections"]["Q"][0])
        scope, _, register = output.rpartition(".")
        if scope in scopes and register == FIRST_STAGE[scopes[scope]][0]:
            firsts.append((scope, scopes[scope], name))
    return scopes, sorted(firsts)


def judge(netlist):
    scopes, firsts = synchronizers(netlist)
    if not scopes or not firsts:
        print("syncs: no synchronizer found in the netlist, FAIL")
        return 1, 0
    found = {scope for scope, _, _ in firsts}
    failures = 0
    for scope in sorted(set(scopes) - found):
        output = netlist.bits(scope + ".q")
        if output and all(bit == "x" for bit in output):
            print("syncs: %s (%s) was removed by synthesis, its output being unused" % (scope, scopes[scope]))
            continue
        print("syncs: %s (%s) has no first flip-flop in the netlist, FAIL" % (scope, scopes[scope]))
        failures += 1

    for scope, kind, name in firsts:
        cell = netlist.cells[name]
        clock = netlist.clock(name)
        for port in FIRST_STAGE[kind][1]:
            bits = cell["connections"].get(port)
            if not bits or not isinstance(bits[0], int):
                continue
            driver = netlist.drivers.get(bits[0])
            driver_cell = netlist.cells.get(driver[0]) if driver else None

            # Pass an input taken straight from a flip-flop or a pin
            if driver is not None and (driver_cell is None or driver_cell["type"] in SOURCE_TYPES):
                continue

            # Name every flip-flop, RAM and pin ahead of the logic
            sources = netlist.sources(bits[0])
            described = set()
            for source_type, source in sources:
                if source_type != "TRELLIS_FF":
                    described.add("%s %s" % (source_type, source))
                    continue
                origin = netlist.cells[source]["attributes"].get("src", "?").split("|")[0]
                origin = origin.partition(":")[0] + ":" + origin.partition(":")[2].split(".")[0]
                described.add("%s at %s (%s)" % (netlist.net_name(netlist.cells[source]["connections"]["Q"][0]),
                                                 origin, netlist.clock(source)))
            described = sorted(described)
            what = driver_cell["type"] if driver_cell else "nothing"
            print("syncs: %s (%s, %s on %s) is fed through %s from %s, FAIL"
                  % (scope, kind, port, clock, what, "; ".join(described[:12])
                     + ("; ..." if len(described) > 12 else "")))
            failures += 1
    return failures, len(firsts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/synth/robin_top.json")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
    except (OSError, ValueError, KeyError) as problem:
        print("syncs: cannot read %s (%s), FAIL" % (arguments.netlist, problem))
        return 1
    failures, count = judge(netlist)
    print("syncs: %d synchronizers, %d fed through logic or missing" % (count, failures))
    print("%d passed, %d failed" % (max(count - failures, 0), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
