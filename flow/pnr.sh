#!/usr/bin/env bash
# Place and route on LFE5U-85F-8BG381
set -uo pipefail
cd "$(dirname "$0")/.."
in=${1:-build/synth}
out=${2:-build/pnr}
seed=${3:-$(cat flow/committed_seed)}
mkdir -p "$out"

command -v nextpnr-ecp5 >/dev/null || { echo "pnr: nextpnr-ecp5 not found"; exit 1; }
[ -f "$in/robin_top.json" ] || { echo "pnr: $in/robin_top.json missing"; exit 1; }

# Place and route with the committed seed
echo "pnr: seed $seed into $out, netlist from $(cat "$in/source.txt" 2>/dev/null || echo 'an unrecorded tree')"
start=$(date +%s)
rm -f "$out/report.json" "$out/placement.tsv"
limit=${PNR_LIMIT:-12000}

# Placement regions only when a region table is named
regions=()
if [ -n "${ROBIN_REGIONS:-}" ]; then
  [ -f "$ROBIN_REGIONS" ] || { echo "pnr: region table $ROBIN_REGIONS missing"; exit 1; }
  regions=(--pre-place flow/regions.py)
fi
ROBIN_PNR_OUT="$out" timeout "$limit" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$in/robin_top.json" --lpf constraints/robin_top.lpf \
  --placer static --router "${PNR_ROUTER:-router1}" --seed "$seed" "${regions[@]}" \
  --report "$out/report.json" --textcfg "$out/robin_top.config" \
  --pre-route flow/pre_route.py --post-route flow/post_route.py --log "$out/nextpnr.log" >/dev/null 2>"$out/nextpnr.err"
status=$?
echo "$(( $(date +%s) - start ))" > "$out/seconds"
echo "pnr: nextpnr exit $status after $(cat "$out/seconds") s"

# Report a run stopped at the limit with the router's last count of overused wires.
# Judge the stop by the time as well, because nextpnr can end with its own status under timeout.
if [ "$status" -eq 124 ] || [ "$(cat "$out/seconds")" -ge "$limit" ]; then
  overused=$(grep -oE "overused=[0-9]+|\|\s+[0-9]+\|\s+[0-9.]+\s+[0-9.]+\|$" "$out/nextpnr.log" | tail -1 | grep -oE "[0-9]+" | head -1)
  if [ -n "$overused" ]; then
    echo "pnr: FAIL, stopped at the limit of $limit s while routing, $overused wires overused"
  else
    echo "pnr: FAIL, stopped at the limit of $limit s before routing"
  fi
fi

# Judge timing, crossings and pins from the reports
python3 flow/report.py "$out" --synth "$in"
judged=$?

# Pack the bitstream from the routed design
if [ -f "$out/robin_top.config" ]; then
  ecppack --compress "$out/robin_top.config" --bit "$out/robin_top.bit" && echo "pnr: bitstream packed"
fi
[ "$status" -eq 0 ] && [ "$judged" -eq 0 ]
