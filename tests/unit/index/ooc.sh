#!/usr/bin/env bash
# Recording index timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/index-area}
sources=${INDEX_RTL:-rtl/index}
seeds=${INDEX_SEEDS:-"1 2"}
mkdir -p "$out"
export TMPDIR=/tmp
status=0

command -v yosys >/dev/null || { echo "index ooc: yosys not found"; exit 1; }
command -v nextpnr-ecp5 >/dev/null || { echo "index ooc: nextpnr-ecp5 not found"; exit 1; }

# Synthesize flat, and once more with the hierarchy kept for the module counts
echo "index ooc: synthesis"
files="$sources/index_ram.v $sources/index_walker.v $sources/recording_index.v $sources/media_number_list.v"
yosys -q -l "$out/synth.log" -p "read_verilog -I rtl/include $files; \
    synth_ecp5 -nowidelut -top recording_index -json $out/recording_index.json; tee -o $out/stat.txt stat" \
    || { echo "index ooc: synthesis failed"; exit 1; }
yosys -q -l "$out/synth_hier.log" -p "read_verilog -I rtl/include $files; \
    synth_ecp5 -nowidelut -noflatten -top recording_index; tee -o $out/stat_hier.txt stat" \
    || { echo "index ooc: hierarchical synthesis failed"; exit 1; }
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" "$out/stat.txt"

# Core clock a third over its 90 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 120)
PY

# Place and route each seed, side by side
pids=()
for seed in $seeds; do
    echo "index ooc: place and route, seed $seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/recording_index.json" \
        --placer static --seed "$seed" --pre-pack "$out/clocks.py" --report "$out/seed$seed.report.json" \
        --log "$out/seed$seed.nextpnr.log" > /dev/null 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done

# Report each seed, and fail one that did not reach the target
for seed in $seeds; do
    log="$out/seed$seed.nextpnr.log"
    line=$(grep "Max frequency for clock 'clk_core'" "$log" 2>/dev/null | tail -1)
    if [ -z "$line" ]; then
        echo "index ooc: seed $seed has no frequency line"
        status=1
        continue
    fi
    echo "index ooc: seed $seed: ${line#Info: }"
    grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD): " "$log" | sed "s/^Info: */    /" | tail -4
    echo "$line" | grep -q "PASS at" || status=1
done

echo "index ooc: exit $status"
exit $status
