#!/usr/bin/env bash
# Striper and buffer pool timing on their own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${STRIPE_OOC_BUILD:-build/stripe/ooc}
seeds=${STRIPE_OOC_SEEDS:-1}
mkdir -p "$out"
export TMPDIR=/tmp
status=0
common="rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v"

# Core at 120 MHz, flash side at 107 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_core", 120)
ctx.addClock("clk_flash", 107)
PY

for top in striper slot_pool; do
    echo "stripe ooc: synthesis of $top"
    if ! yosys -q -l "$out/$top.synth.log" -p "read_verilog -I rtl/include rtl/stripe/$top.v $common; \
            synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat.txt stat"; then
        echo "stripe ooc: synthesis of $top failed"
        status=1
        continue
    fi

    # Place and route each seed side by side
    for seed in $seeds; do
        echo "stripe ooc: place and route of $top, seed $seed"
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$top.json" \
            --placer static --seed "$seed" --pre-pack "$out/clocks.py" \
            --report "$out/$top.seed$seed.report.json" \
            --log "$out/$top.seed$seed.nextpnr.log" > /dev/null 2>&1 &
    done
    wait
    for seed in $seeds; do
        log="$out/$top.seed$seed.nextpnr.log"
        if [ ! -s "$log" ] || ! grep -q "Max frequency" "$log"; then
            echo "stripe ooc: $top seed $seed gave no timing report"
            status=1
            continue
        fi
        # Judge the routed figures only, not the estimate after placement
        grep -q "Routing complete" "$log" || status=1
        sed -n '/Routing complete/,$p' "$log" | grep -q "FAIL at" && status=1
        grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|ERROR" "$log" | tail -7 | sed "s/^/seed $seed: /"
    done
done

echo "stripe ooc: exit $status"
exit $status
