#!/usr/bin/env python3
# Synchronizer inputs of the ingest

import json
import os
import shutil
import subprocess
import sys

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
SYNCHRONIZERS = {"sync_bit": "d", "sync_reset": "reset_in"}

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
build = os.path.join(root, "build", "unit", "ingest")
os.makedirs(build, exist_ok=True)
netlist = os.path.join(build, "sync_inputs.json")

if shutil.which("yosys") is None:
    print("CHECK FAIL sync_inputs (yosys not found)")
    sys.exit(1)

# Elaborate the ingest with the shared crossings and the pads kept as cells
print("sync_inputs: elaborating lvds_ingest")
library = " ".join(["rtl/common/sync_bit.v", "rtl/common/sync_reset.v", "rtl/common/handshake_bridge.v",
                    "rtl/common/dual_clock_ram.v", "sim/prims/DELAYF.v", "sim/prims/IDDRX2F.v"])
script = (f"read_verilog -lib {library}; "
          "read_verilog -I rtl/include rtl/ingest/lvds_ingest.v rtl/ingest/ingest_aligner.v rtl/ingest/ingest_hold.v; "
          f"hierarchy -top lvds_ingest; proc; flatten; opt_clean; write_json {netlist}")
result = subprocess.run(["yosys", "-q", "-p", script], cwd=root, capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(netlist):
    print(result.stdout[-2000:] + result.stderr[-2000:])
    print("CHECK FAIL sync_inputs (yosys elaboration)")
    sys.exit(1)

with open(netlist) as handle:
    module = json.load(handle)["modules"]["lvds_ingest"]

# Map every driven bit to its driver
drivers = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)
for name, cell in module["cells"].items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = (cell["type"], name)

# Every synchronizer input must come straight from a flip-flop or a port of the unit
checked = 0
failures = 0
for name, cell in sorted(module["cells"].items()):
    port = SYNCHRONIZERS.get(cell["type"])
    if port is None:
        continue
    for bit in cell["connections"][port]:
        checked += 1
        kind, driver = drivers.get(bit, ("constant" if isinstance(bit, str) else "undriven", "-"))
        if kind not in FLOPS and kind != "port":
            print(f"sync_inputs: {name}.{port} from {kind} {driver}, not a flip-flop, FAIL")
            failures += 1

print(f"sync_inputs: {checked} synchronizer inputs, {failures} through logic")
if checked == 0 or failures:
    print("CHECK FAIL sync_inputs")
    sys.exit(1)
print("CHECK PASS sync_inputs")
