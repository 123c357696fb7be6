#!/usr/bin/env bash
# Ingest timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/ingest/ooc
mkdir -p "$out"
export TMPDIR=/tmp
status=0

# Word-domain aligner and block hold at 100 MHz, framer at 120 MHz
for pair in ingest_aligner:100 ingest_hold:100 framer:120; do
    top=${pair%%:*}
    freq=${pair##*:}
    echo "ingest ooc: synthesis of $top"
    if ! yosys -q -l "$out/$top.synth.log" -p "read_verilog -I rtl/include rtl/ingest/$top.v; \
            synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat.txt stat"; then
        echo "ingest ooc: synthesis of $top failed"
        status=1
        continue
    fi
    echo "ingest ooc: place and route of $top at $freq MHz"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$top.json" \
        --placer static --freq "$freq" --report "$out/$top.report.json" --log "$out/$top.nextpnr.log" \
        > /dev/null 2>&1 || status=1
    grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|ERROR" "$out/$top.nextpnr.log" | tail -6
done

echo "ingest ooc: exit $status"
exit $status
