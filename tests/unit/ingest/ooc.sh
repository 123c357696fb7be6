#!/usr/bin/env bash
# Ingest timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/ingest/ooc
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
            rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/skid_buffer.v; \
            synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat.txt stat"; then
        echo "ingest ooc: synthesis of $top failed"
        status=1
        continue
    fi
    echo "ingest ooc: place and route of $top"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$top.json" \
        --placer static --pre-pack "$out/$top.clocks.py" --report "$out/$top.report.json" \
        --log "$out/$top.nextpnr.log" > /dev/null 2>&1 || status=1
    grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|ERROR" "$out/$top.nextpnr.log" | tail -7
    if ! grep -q "Routing complete" "$out/$top.nextpnr.log" ||
            sed -n '/Routing complete/,$p' "$out/$top.nextpnr.log" | grep -q "FAIL at"; then
        echo "ingest ooc: $top misses its clocks"
        status=1
    fi
done

echo "ingest ooc: exit $status"
exit $status
