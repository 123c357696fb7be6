#!/usr/bin/env bash
# Skid buffer timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${COMMON_OOC_BUILD:-build/common/ooc}
seed=${COMMON_OOC_SEED:-1}
mkdir -p "$out"
export TMPDIR=/tmp

# Core clock a third above its 90 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 120)
PY

echo "common ooc: synthesis of skid_buffer, 34 bits wide"
yosys -q -l "$out/skid_buffer.synth.log" -p "read_verilog rtl/common/skid_buffer.v; \
    chparam -set WIDTH 34 skid_buffer; synth_ecp5 -nowidelut -top skid_buffer -json $out/skid_buffer.json" \
    || { echo "common ooc: synthesis failed"; exit 1; }

echo "common ooc: place and route, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/skid_buffer.json" \
    --placer static --seed "$seed" --pre-pack "$out/clocks.py" \
    --log "$out/skid_buffer.nextpnr.log" > /dev/null 2>&1
log="$out/skid_buffer.nextpnr.log"
grep -q "Max frequency" "$log" 2>/dev/null || { echo "common ooc: no timing report"; exit 1; }
grep -E "TRELLIS_COMB:|TRELLIS_FF:" "$log" | tail -2
grep "Max frequency for" "$log" | tail -1
if ! grep -q "Routing complete" "$log" || sed -n '/Routing complete/,$p' "$log" | grep -q "FAIL at"; then
    echo "common ooc: FAIL"
    exit 1
fi
echo "common ooc: PASS"
