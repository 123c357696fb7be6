#!/usr/bin/env bash
# Committed seed and three others, side by side
set -uo pipefail
cd "$(dirname "$0")/.."
in=${1:-build/synth}
out=${2:-build}
mkdir -p "$out" || { echo "seeds: cannot make $out"; exit 1; }

pids=()
for seed in 1 2 3 4; do
  flow/pnr.sh "$in" "$out/pnr-seed$seed" "$seed" > "$out/pnr-seed$seed.out" 2>&1 &
  pids+=($!)
done
results=()
for index in 0 1 2 3; do
  wait "${pids[$index]}"
  results+=($?)
done

# Report all four
for index in 0 1 2 3; do
  seed=$((index + 1))
  echo "seeds: seed $seed exit ${results[$index]}"
  grep -E "^(clock|hold|crossings|pins)" "$out/pnr-seed$seed.out" || true
done
[ "${results[0]}" -eq 0 ] || { echo "seeds: committed seed fails"; exit 1; }
[ "${results[1]}" -eq 0 ] || [ "${results[2]}" -eq 0 ] || [ "${results[3]}" -eq 0 ] || { echo "seeds: no other seed passes"; exit 1; }
