#!/usr/bin/env bash
# Ingest timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${INGEST_OOC_BUILD:-build/ingest/ooc}
seeds=${INGEST_OOC_SEEDS:-1 2}
mkdir -p "$out"
export TMPDIR=/tmp
status=0

# Clocks a third above their own: word 75 MHz at 100, core 90 MHz at 120
cat > "$out/ingest_aligner.clocks.py" <<'PY'
ctx.addClock("clk_word", 100)
PY
cat > "$out/ingest_hold.clocks.py" <<'PY'
ctx.addClock("clk_word", 100)
ctx.addClock("clk_core", 120)
PY
cat > "$out/framer.clocks.py" <<'PY'
ctx.addClock("clk_core", 120)
PY

for top in ingest_aligner ingest_hold framer; do
    echo "ingest ooc: synthesis of $top"
    if ! yosys -q -l "$out/$top.synth.log" -p "read_verilog -I rtl/include rtl/ingest/$top.v \
            rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/skid_buffer.v rtl/common/dual_clock_ram.v; \
            synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat.txt stat"; then
        echo "ingest ooc: synthesis of $top failed"
        status=1
        continue
    fi

    # Place and route each seed side by side
    for seed in $seeds; do
        echo "ingest ooc: place and route of $top, seed $seed"
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$top.json" \
            --placer static --seed "$seed" --pre-pack "$out/$top.clocks.py" \
            --report "$out/$top.seed$seed.report.json" \
            --log "$out/$top.seed$seed.nextpnr.log" > /dev/null 2>&1 &
    done
    wait

    # Judge the routed figures only, not the estimate after placement
    for seed in $seeds; do
        log="$out/$top.seed$seed.nextpnr.log"
        if [ ! -s "$log" ] || ! grep -q "Routing complete" "$log"; then
            echo "ingest ooc: $top seed $seed was not routed"
            status=1
            continue
        fi
        sed -n '/Routing complete/,$p' "$log" | grep -E "Max frequency" | sed "s/^/seed $seed: /"
        grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "$log" | tail -3 | sed "s/^/seed $seed: /"
        if sed -n '/Routing complete/,$p' "$log" | grep -q "FAIL at"; then
            echo "ingest ooc: $top seed $seed misses its clocks"
            status=1
        fi
    done
done

echo "ingest ooc: exit $status"
exit $status
