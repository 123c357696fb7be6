#!/usr/bin/env python3
# Netlist preparation for simulation

import argparse
import collections
import json
import re
import sys

# Port names of the sim/prims pad buffers for each TRELLIS_IO direction
PADS = {
    "INPUT": ("IB", {"B": "I", "O": "O"}),
    "OUTPUT": ("OB", {"I": "I", "B": "O"}),
    "BIDIR": ("BB", {"I": "I", "T": "T", "O": "O", "B": "B"}),
}
DIRECTIONS = {"I": "input", "T": "input", "O": "output", "B": "inout"}

# Block RAM settings that sim/prims/DP16KD.v models
RAM_CHOICES = {
    "REGMODE_A": {"NOREG"}, "REGMODE_B": {"NOREG"},
    "RESETMODE": {"SYNC", "ASYNC"}, "ASYNC_RESET_RELEASE": {"SYNC", "ASYNC"},
    "CSDECODE_A": {"0b000"}, "CSDECODE_B": {"0b000"},
    "WRITEMODE_A": {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"},
    "WRITEMODE_B": {"NORMAL", "WRITETHROUGH", "READBEFOREWRITE"},
    "CLKAMUX": {"CLKA", "INV"}, "CLKBMUX": {"CLKB", "INV"},
    "GSR": {"ENABLED", "DISABLED", "AUTO"},
}
RAM_WIDTHS = {1, 2, 4, 9, 18, 36}


def plant(module, net):
    """Invert the INIT of the first LUT4, by name, that drives a net matching net."""
    pattern = re.compile(net)
    wanted = {}
    for name, netname in module["netnames"].items():
        if pattern.search(name):
            for index, bit in enumerate(netname["bits"]):
                wanted.setdefault(bit, f"{name}[{index}]")
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] != "LUT4" or cell["connections"]["Z"][0] not in wanted:
            continue
        init = cell["parameters"]["INIT"]
        inverted = "".join("1" if digit == "0" else "0" for digit in init)
        cell["parameters"]["INIT"] = inverted
        print(f"prepare: planted fault, {name} drives {wanted[cell['connections']['Z'][0]]}, "
              f"INIT {int(init, 2):04x} inverted to {int(inverted, 2):04x}")
        return True
    print(f"prepare: no LUT4 drives a net matching {net}")
    return False


def check_ram(name, cell):
    """Return why the block RAM model cannot stand for this cell, or None."""
    parameters = {key: value.strip() for key, value in cell["parameters"].items()}
    widths = set()
    for port in "AB":
        text = parameters.pop(f"DATA_WIDTH_{port}", "10010")
        widths.add(int(text, 2) if set(text) <= {"0", "1"} else -1)
    if len(widths) != 1 or not widths <= RAM_WIDTHS:
        return f"port widths {sorted(widths)}, only equal widths of {sorted(RAM_WIDTHS)} are modelled"
    width = widths.pop()
    for key, value in parameters.items():
        if key.startswith("INITVAL_"):
            if width < 9 and set(value) - {"0"}:
                return f"initial contents at width {width}, whose bit order is not modelled"
        elif key not in RAM_CHOICES:
            return f"parameter {key} is not modelled"
        elif value not in RAM_CHOICES[key]:
            return f"{key} {value} is not modelled"
    if width == 36 and cell["connections"].get("WEB") != ["0"]:
        return "port B writes in the 36-bit mode"
    return None


def read_table(path):
    """Return the 9-bit words of a $readmemh table file."""
    words = []
    for line in open(path):
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def initial_words(cell):
    """Return the 2,048 words of 9 bits that the INITVAL parameters of a block RAM hold.

    Each INITVAL holds 16 words of 18 bits, one in every 20 bits, and a 9-bit port reads the low half of
    word a / 2 at even addresses a and the high half at odd ones, as sim/prims/DP16KD.v does.
    """
    contents = 0
    for index in range(64):
        text = cell["parameters"].get("INITVAL_%02X" % index, "0")
        contents |= int(text, 2) << (320 * index)
    if not contents:
        return None
    wide = [(contents >> (20 * index)) & 0x3FFFF for index in range(1024)]
    return [(wide[address >> 1] >> (9 if address & 1 else 0)) & 0x1FF for address in range(2048)]


def check_tables(module, tables):
    """Match every block RAM with initial contents to one table and check the count of each."""
    expected = {}
    for entry in tables:
        path, _, count = entry.partition("=")
        expected[path] = (read_table(path), int(count))
    found = collections.Counter()
    problems = 0
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] != "DP16KD":
            continue
        words = initial_words(cell)
        if words is None:
            continue
        if int(cell["parameters"].get("DATA_WIDTH_A", "10010"), 2) != 9:
            print(f"prepare: {name} holds initial contents at a width other than 9, which no table describes")
            problems += 1
            continue
        match = next((path for path, (table, _) in expected.items()
                      if words[:len(table)] == table and not any(words[len(table):])), None)
        if match is None:
            print(f"prepare: {name} holds initial contents that match no table")
            problems += 1
        else:
            found[match] += 1
    for path, (table, count) in expected.items():
        print(f"prepare: {found[path]} DP16KD hold the {len(table)} words of {path}, {count} expected")
        if found[path] != count:
            problems += 1
    return problems == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("output", help="JSON netlist for simulation")
    parser.add_argument("cells", help="cell types and counts, one a line")
    parser.add_argument("--plant", help="invert the LUT that drives a net matching this regular expression")
    parser.add_argument("--table", action="append", default=[],
                        help="FILE=COUNT, a table that exactly COUNT block RAMs must hold as initial contents")
    parser.add_argument("--top", default="robin_top")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][arguments.top]

    if arguments.plant and not plant(module, arguments.plant):
        return 1

    # Check every block RAM against what its model covers
    for name, cell in module["cells"].items():
        if cell["type"] == "DP16KD":
            reason = check_ram(name, cell)
            if reason:
                print(f"prepare: {name}: {reason}")
                return 1

    # Check the initial contents of the block RAMs against the table files
    if arguments.table and not check_tables(module, arguments.table):
        return 1

    # Turn pad cells back into IB, OB and BB, because Verilator rejects the tristate model of TRELLIS_IO on top-level ports
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        direction = cell["parameters"].get("DIR", "INPUT")
        if direction not in PADS:
            print(f"prepare: {name} has pad direction {direction}")
            return 1
        kind, ports = PADS[direction]
        extra = set(cell["connections"]) - set(ports)
        if extra:
            print(f"prepare: {name} ({direction}) uses ports {sorted(extra)} that {kind} lacks")
            return 1
        cell["type"] = kind
        cell["connections"] = {ports[port]: bits for port, bits in cell["connections"].items()}
        cell["port_directions"] = {port: DIRECTIONS[port] if kind != "OB" or port == "I" else "output"
                                   for port in cell["connections"]}
        cell["parameters"] = {}

    counts = collections.Counter(cell["type"] for cell in module["cells"].values())

    with open(arguments.cells, "w") as handle:
        for kind, count in sorted(counts.items()):
            handle.write(f"{kind} {count}\n")
    with open(arguments.output, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
