#!/usr/bin/env python3
# Combinational paths through the units of robin_top

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Device primitives that pass no fabric signal combinationally
PRIMITIVES = {"DP16KD", "IDDRX1F", "IDDRX2F", "ODDRX1F", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
              "DELAYF", "DELAYG", "BB", "IB", "OB", "OFS1P3BX"}
SEQUENTIAL_PREFIXES = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_", "$_ALDFF_",
                       "$_ALDFFE_", "$_DFFSR_", "$_DFFSRE_", "$_SR_")
IGNORED_CELLS = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}


def fail(message):
    print(f"unit_paths: {message}, FAIL")
    sys.exit(1)


def run_yosys(rtl, out):
    if shutil.which("yosys") is None:
        fail("yosys not found")
    sources = sorted(glob.glob(os.path.join(rtl, "*", "*.v")))
    if not sources:
        fail(f"no sources under {rtl}")
    include = os.path.join(rtl, "include")
    netlist = os.path.join(out, "hierarchy.json")
    script = (f"read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; "
              f"read_verilog -DSYNTHESIS -I{include} {' '.join(sources)}; "
              f"hierarchy -check -purge_lib -top robin_top; proc; opt_clean; memory -nomap; opt_clean; "
              f"techmap; opt_clean; write_json {netlist}")
    print(f"unit_paths: yosys on {len(sources)} files, hierarchy kept")
    start = time.time()
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        fail(f"yosys exit {result.returncode}: {result.stderr.strip()[-400:]}")
    print(f"unit_paths: netlist written in {time.time() - start:.0f} s")
    return netlist


def bit_of(connections, pin, index):
    # Give the net bit on a pin, or None where the pin is left open
    bits = connections.get(pin, [])
    return bits[index] if index < len(bits) else None


def port_bits(module):
    inputs, outputs = {}, {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] in ("input", "inout"):
                inputs.setdefault(bit, []).append((name, index, label))
            if port["direction"] in ("output", "inout"):
                outputs.setdefault(bit, []).append((name, index, label))
    return inputs, outputs


def cell_arcs(cell_type, cell, summaries):
    # Give (input pin, bit index) -> [(output pin, bit index)] for one cell, or None if sequential
    if cell_type in summaries:
        return summaries[cell_type]["arcs"]
    if cell_type in PRIMITIVES or cell_type.startswith(SEQUENTIAL_PREFIXES):
        return {}
    if cell_type == "$mem_v2":
        parameters = cell["parameters"]
        ports = int(parameters["RD_PORTS"], 2)
        width = int(parameters["WIDTH"], 2)
        address_bits = int(parameters["ABITS"], 2)
        clocked = parameters["RD_CLK_ENABLE"]
        arcs = {}
        for port in range(ports):
            if clocked[len(clocked) - 1 - port] == "1":
                continue
            outputs = [("RD_DATA", port * width + index) for index in range(width)]
            for index in range(address_bits):
                arcs[("RD_ADDR", port * address_bits + index)] = outputs
        return arcs
    if cell_type in IGNORED_CELLS:
        return {}
    if cell_type.startswith("$_"):
        directions = cell["port_directions"]
        outputs = [(pin, index) for pin, bits in cell["connections"].items()
                   if directions[pin] == "output" for index in range(len(bits))]
        return {(pin, index): outputs for pin, bits in cell["connections"].items()
                if directions[pin] == "input" for index in range(len(bits))}
    return None


def module_base(name):
    # Give a module's own name, without the parameters yosys adds to it
    return name.split("\\")[1] if name.startswith("$paramod") else name


def cell_sinks(cell_type, cell, summaries, memory_name):
    # Give the input pins of one cell that write a watched memory, mapped to the memory's module
    if cell_type in summaries:
        return summaries[cell_type]["sinks"]
    if cell_type == "$mem_v2" and memory_name:
        return {(pin, index): {memory_name} for pin in ("WR_EN", "WR_ADDR", "WR_DATA")
                for index in range(len(cell["connections"].get(pin, [])))}
    return {}


def summarize(name, module, summaries, watched):
    # Find, for every output bit of a module, the input bits it depends on without a register between
    inputs, outputs = port_bits(module)
    driver_edges = {}
    for cell_name, cell in module["cells"].items():
        cell_type = cell["type"]
        arcs = cell_arcs(cell_type, cell, summaries)
        if arcs is None:
            fail(f"{name}: cell {cell_name} of unknown type {cell_type}")
        connections = cell["connections"]
        for (pin, index), targets in arcs.items():
            source = bit_of(connections, pin, index)
            if not isinstance(source, int):
                continue
            for target_pin, target_index in targets:
                target = bit_of(connections, target_pin, target_index)
                if isinstance(target, int):
                    driver_edges.setdefault(target, set()).add(source)
    sink_bits = {}
    memory_name = module_base(name) if module_base(name) in watched else None
    for cell in module["cells"].values():
        for (pin, index), memories in cell_sinks(cell["type"], cell, summaries, memory_name).items():
            bit = bit_of(cell["connections"], pin, index)
            if isinstance(bit, int):
                sink_bits.setdefault(bit, set()).update(memories)
    input_index = set(inputs)
    depends = {}
    visiting = set()

    def resolve(root):
        # Walk backwards without recursion, memoizing each bit's input set
        if root in input_index:
            return {root}
        if root in depends:
            return depends[root]
        visiting.add(root)
        stack = [(root, iter(driver_edges.get(root, ())))]
        while stack:
            bit, sources = stack[-1]
            for source in sources:
                if source in input_index or source in depends:
                    continue
                if source in visiting:
                    fail(f"{name}: combinational loop through bit {source}")
                visiting.add(source)
                stack.append((source, iter(driver_edges.get(source, ()))))
                break
            else:
                stack.pop()
                visiting.discard(bit)
                found = set()
                for source in driver_edges.get(bit, ()):
                    if source in input_index:
                        found.add(source)
                    else:
                        found |= depends[source]
                depends[bit] = frozenset(found)
        return depends[root]

    arcs = {}
    for bit, entries in outputs.items():
        sources = resolve(bit)
        for source in sources:
            for input_entry in inputs[source]:
                key = (input_entry[0], input_entry[1])
                for output_entry in entries:
                    arcs.setdefault(key, []).append((output_entry[0], output_entry[1]))

    # Keep the inputs that reach a memory write without a register between
    sinks = {}
    for bit, memories in sink_bits.items():
        for source in resolve(bit):
            for entry in inputs[source]:
                sinks.setdefault((entry[0], entry[1]), set()).update(memories)
    return {"arcs": arcs, "sinks": sinks}


def order_modules(modules):
    # Put every module after the modules it instantiates
    done, order = set(), []

    def visit(name, depth):
        if name in done:
            return
        if depth > 64:
            fail(f"instance tree deeper than 64 at {name}")
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules and not modules[cell["type"]]["attributes"].get("blackbox"):
                visit(cell["type"], depth + 1)
        done.add(name)
        order.append(name)

    for name in modules:
        if not modules[name]["attributes"].get("blackbox"):
            visit(name, 0)
    return order


def top_chains(top, summaries):
    # Connect the unit arcs through the top level's own wires and gates
    glue = {}
    unit_edges = []
    top_port_bits = set()
    for port in top["ports"].values():
        top_port_bits.update(bit for bit in port["bits"] if isinstance(bit, int))
    instance_module = {}
    memory_inputs = {}
    reset_copies = set()
    for cell_name, cell in top["cells"].items():
        cell_type = cell["type"]
        connections = cell["connections"]
        if module_base(cell_type) == "reset_copies":
            reset_copies.update(bit for bit in connections["reset_out"] if isinstance(bit, int))
        if cell_type in summaries:
            instance_module[cell_name] = cell_type
            for (pin, index), memories in summaries[cell_type]["sinks"].items():
                bit = bit_of(connections, pin, index)
                if isinstance(bit, int):
                    memory_inputs.setdefault(bit, set()).update((cell_name, pin, memory) for memory in memories)
            for (pin, index), targets in summaries[cell_type]["arcs"].items():
                source = bit_of(connections, pin, index)
                if not isinstance(source, int) or source in top_port_bits:
                    continue
                for target_pin, target_index in targets:
                    target = bit_of(connections, target_pin, target_index)
                    if isinstance(target, int):
                        unit_edges.append((source, target, (cell_name, pin, target_pin)))
            continue
        arcs = cell_arcs(cell_type, cell, summaries)
        if arcs is None:
            fail(f"robin_top: cell {cell_name} of unknown type {cell_type}")
        for (pin, index), targets in arcs.items():
            source = bit_of(connections, pin, index)
            if not isinstance(source, int):
                continue
            for target_pin, target_index in targets:
                target = bit_of(connections, target_pin, target_index)
                if isinstance(target, int) and target not in top_port_bits:
                    glue.setdefault(source, set()).add(target)

    starts = {}
    for source, target, label in unit_edges:
        starts.setdefault(source, []).append((target, label))

    def reach(bit):
        seen, stack = {bit}, [bit]
        while stack:
            current = stack.pop()
            for following in glue.get(current, ()):
                if following not in seen:
                    seen.add(following)
                    stack.append(following)
        return seen

    successors = {}
    labels = set()
    reach_cache = {}
    for source, target, label in unit_edges:
        labels.add(label)
        if target not in reach_cache:
            reach_cache[target] = reach(target)
        for bit in reach_cache[target]:
            for _, following in starts.get(bit, ()):
                successors.setdefault(label, set()).add(following)
            successors.setdefault(label, set()).update(memory_inputs.get(bit, ()))

    # Start a chain at every watched memory write that a reset copy reaches without a register
    for bit in reset_copies:
        for reached in reach(bit):
            labels.update(memory_inputs.get(reached, ()))
    return labels, successors, instance_module


def enumerate_chains(labels, successors, limit):
    # List the maximal sequences of unit arcs joined at the top level
    predecessors = {label: set() for label in labels}
    for label, following in successors.items():
        for item in following:
            predecessors.setdefault(item, set()).add(label)
    chains = []

    def walk(path):
        if len(chains) > limit:
            fail(f"more than {limit} chains")
        if len(path) > 32:
            fail(f"chain longer than 32 arcs at {path[-1]}, a loop between units")
        following = sorted(item for item in successors.get(path[-1], ()) if item not in path)
        looped = [item for item in successors.get(path[-1], ()) if item in path]
        if looped:
            fail(f"combinational loop between units through {' > '.join(format_arc(a) for a in path)}")
        if not following:
            chains.append(tuple(path))
            return
        for item in following:
            walk(path + [item])

    for label in sorted(labels):
        if not predecessors[label]:
            walk([label])
    return chains


def format_arc(label):
    instance, source_pin, target_pin = label
    return f"{instance}.{source_pin}->{target_pin}"


def load_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                fail(f"{path}:{number}: expected a chain and a decision separated by one tab")
            known[fields[0].strip()] = fields[1].strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_paths"))
    parser.add_argument("--known", default=os.path.join(ROOT, "flow", "unit_paths.tsv"))
    parser.add_argument("--json", help="reuse a netlist written by an earlier run")
    parser.add_argument("--watch", nargs="*", default=["tag_ram"],
                        help="modules whose memory writes end a chain, by default the tag engine's RAMs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.exists(arguments.known):
        fail(f"{arguments.known} missing")
    known = load_known(arguments.known)

    # Write the netlist with the hierarchy kept
    netlist = arguments.json or run_yosys(arguments.rtl, arguments.out)
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    if "robin_top" not in modules:
        fail("robin_top missing from the netlist")

    # Summarize every module from the leaves up
    summaries = {}
    for name in order_modules(modules):
        if name == "robin_top":
            continue
        summaries[name] = summarize(name, modules[name], summaries, set(arguments.watch))

    # List each instance's arcs by port
    labels, successors, instance_module = top_chains(modules["robin_top"], summaries)
    report = os.path.join(arguments.out, "arcs.txt")
    with open(report, "w") as handle:
        for instance in sorted(instance_module):
            arcs = summaries[instance_module[instance]]["arcs"]
            cell = modules["robin_top"]["cells"][instance]
            width = {pin: len(bits) for pin, bits in cell["connections"].items()}
            grouped = {}
            for (pin, index), targets in arcs.items():
                for target_pin, target_index in targets:
                    grouped.setdefault((pin, target_pin), [set(), set()])
                    grouped[(pin, target_pin)][0].add(index)
                    grouped[(pin, target_pin)][1].add(target_index)
            for (pin, target_pin), (sources, targets) in sorted(grouped.items()):
                handle.write(f"{instance}\t{pin}\t{len(sources)} of {width[pin]} bits\t"
                             f"{target_pin}\t{len(targets)} of {width[target_pin]} bits\n")
    print(f"unit_paths: {len(labels)} arcs at the top level, listed in {report}")

    # Judge every chain against the known list
    chains = enumerate_chains(labels, successors, 20000)
    failures = 0
    seen = set()
    for chain in chains:
        text = " > ".join(format_arc(label) for label in chain)
        seen.add(text)
        if text in known:
            print(f"chain {text}: {known[text]}")
        else:
            print(f"chain {text}: not in the known list, FAIL")
            failures += 1
    for text in sorted(set(known) - seen):
        print(f"chain {text}: listed but no longer found")
    print(f"unit_paths: {len(chains)} chains, {failures} unknown")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
