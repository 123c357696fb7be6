#!/usr/bin/env bash
# Committed seed and three others, side by side
set -uo pipefail
cd "$(dirname "$0")/.."
in=${1:-build/synth}
out=${2:-build}
committed=4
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
closed=1
others=0
for index in 0 1 2 3; do
  [ "$((index + 1))" -eq "$committed" ] && continue
  [ "${results[$index]}" -eq 0 ] && others=$((others + 1))
done
[ "${results[$((committed - 1))]}" -eq 0 ] || { echo "seeds: committed seed $committed fails"; closed=0; }
[ "$others" -gt 0 ] || { echo "seeds: no other seed passes"; closed=0; }

# A closure that the known-miss list gives may pass, and a listed closure that is met must leave the list
if [ "$closed" -eq 1 ]; then
  if python3 tests/known_misses.py listed seeds closure; then
    echo "seeds: every clock closes but closure is listed as a miss, remove it from tests/known_misses.tsv"
    exit 1
  fi
  exit 0
fi
listed=1
for index in 0 1 2 3; do
  [ "${results[$index]}" -eq 0 ] && continue
  grep -E "FAIL" "$out/pnr-seed$((index + 1)).out" | python3 tests/known_misses.py classify seeds closure | sed 's/^known_misses: /seeds: /' || listed=0
done
[ "$listed" -eq 1 ] || { echo "seeds: FAIL, a seed failed in a way the known-miss list does not give"; exit 1; }
echo "seeds: closure missed as listed in tests/known_misses.tsv"
