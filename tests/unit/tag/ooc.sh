#!/usr/bin/env bash
# Tag engine timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${TAG_OOC_BUILD:-build/tag/ooc}
sources=${TAG_RTL:-rtl}
seeds=${TAG_OOC_SEEDS:-"1 2"}
mkdir -p "$out"
export TMPDIR=/tmp
status=0

command -v yosys >/dev/null || { echo "tag ooc: yosys not found"; exit 1; }
command -v nextpnr-ecp5 >/dev/null || { echo "tag ooc: nextpnr-ecp5 not found"; exit 1; }

# Synthesize the engine with its RAMs, windows, FIFOs and synchronizers
echo "tag ooc: synthesis of tag_engine from $sources"
files="$sources/common/sync_bit.v $sources/common/sync_reset.v $sources/common/async_fifo.v $sources/common/fifo_bank.v $sources/tag/tag_ram.v"
files="$files $sources/tag/read_window.v $sources/tag/tag_engine.v"
yosys -q -l "$out/synth.log" -p "read_verilog -I $sources/include $files; \
    synth_ecp5 -nowidelut -top tag_engine -json $out/tag_engine.json; tee -o $out/stat.txt stat" \
    || { echo "tag ooc: synthesis failed"; exit 1; }
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" "$out/stat.txt"

# Count the sinks of each core reset copy, and fail when one copy drives more than half of them
# A copy with most of the engine's reset sinks spans the device again, and nextpnr places it far from most of them.
python3 - "$out/tag_engine.json" <<'PY' || status=1
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["tag_engine"]
copies = {}
for name, port in module["ports"].items():
    if name.startswith("rst_core"):
        for index, bit in enumerate(port["bits"]):
            copies[bit] = f"{name}[{index}]"
if not copies:
    print("tag ooc: no core reset port found")
    sys.exit(1)
sinks = dict.fromkeys(copies, 0)
for cell in module["cells"].values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            for bit in bits:
                if bit in sinks:
                    sinks[bit] += 1
total = sum(sinks.values())
for bit, count in sinks.items():
    print(f"tag ooc: {copies[bit]} drives {count} of {total} core reset sinks")
if max(sinks.values()) * 2 > total:
    print("tag ooc: one core reset copy drives more than half of the engine's reset sinks")
    sys.exit(1)
PY

# Core clock a third over its 90 MHz, the flash side a third over its 80 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 120)
ctx.addClock("clk_flash", 107)
PY

# Place and route each seed, side by side
pids=()
for seed in $seeds; do
    echo "tag ooc: place and route, seed $seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/tag_engine.json" \
        --placer static --seed "$seed" --pre-pack "$out/clocks.py" --report "$out/seed$seed.report.json" \
        --log "$out/seed$seed.nextpnr.log" > /dev/null 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Report each seed with its worst core path, and fail a seed that did not reach the target
for seed in $seeds; do
    log="$out/seed$seed.nextpnr.log"
    if ! grep -q "Routing complete" "$log" 2>/dev/null; then
        echo "tag ooc: seed $seed did not finish routing"
        status=1
        continue
    fi
    routed=$(sed -n '/Routing complete/,$p' "$log")
    line=$(echo "$routed" | grep -E "Max frequency for clock +'clk_core'" | tail -1)
    if [ -z "$line" ]; then
        echo "tag ooc: seed $seed has no frequency line"
        status=1
        continue
    fi
    echo "tag ooc: seed $seed: ${line#*: }"
    echo "$routed" | grep -E "Max frequency for clock +'clk_flash'" | tail -1 | sed "s/^[A-Za-z]*: */    /"
    grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD): " "$log" | sed "s/^Info: */    /" | tail -4
    path=$(echo "$routed" | sed -n "/Critical path report for clock 'clk_core'/,/ns routing/p")
    echo "$path" | grep -E " Source " | head -1 | sed "s/^Info: */    /"
    echo "$path" | grep -E " Sink " | tail -1 | sed "s/^Info: */    /"
    echo "$path" | tail -1 | sed "s/^Info: */    /"
    echo "$line" | grep -q "PASS at" || status=1
    sed -n '/Routing complete/,$p' "$log" | grep -q "FAIL at" && status=1
done

echo "tag ooc: exit $status"
exit $status
