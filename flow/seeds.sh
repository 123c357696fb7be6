#!/usr/bin/env bash
# Committed seed and three others, side by side
set -uo pipefail
cd "$(dirname "$0")/.."
in=${1:-build/synth}
out=${2:-build}
committed=$(cat flow/committed_seed 2>/dev/null)
[[ "$committed" =~ ^[0-9]+$ ]] || { echo "seeds: FAIL, flow/committed_seed holds no seed"; exit 1; }
mkdir -p "$out" || { echo "seeds: cannot make $out"; exit 1; }

# Take the committed seed and the three lowest others
seeds=()
for seed in 1 2 3 4 5; do
  [ "$seed" -ne "$committed" ] && [ "${#seeds[@]}" -lt 3 ] && seeds+=("$seed")
done
seeds+=("$committed")

declare -A pids results
for seed in "${seeds[@]}"; do
  flow/pnr.sh "$in" "$out/pnr-seed$seed" "$seed" > "$out/pnr-seed$seed.out" 2>&1 &
  pids[$seed]=$!
done
for seed in "${seeds[@]}"; do
  wait "${pids[$seed]}"
  results[$seed]=$?
done

# Report all four
for seed in "${seeds[@]}"; do
  echo "seeds: seed $seed exit ${results[$seed]}"
  grep -E "^(pnr: FAIL|report: |clock|hold|crossings|qspi|pins)" "$out/pnr-seed$seed.out" || true
done

# Fail the part on any failure of the committed seed, which the known-miss list never covers
if [ "${results[$committed]}" -ne 0 ] || ! grep -qE "^report: PASS" "$out/pnr-seed$committed.out"; then
  echo "seeds: FAIL, committed seed $committed does not route or misses a clock, hold, crossing or pin"
  exit 1
fi

# Classify only the other seeds against the list
others=0
for seed in "${seeds[@]::3}"; do
  [ "${results[$seed]}" -eq 0 ] && others=$((others + 1))
done
if [ "$others" -gt 0 ]; then
  if python3 tests/known_misses.py listed seeds closure; then
    echo "seeds: every clock closes but closure is listed as a miss, remove it from tests/known_misses.tsv"
    exit 1
  fi
  echo "seeds: committed seed $committed and $others other seeds pass"
  exit 0
fi
echo "seeds: no other seed passes"
listed=1
for seed in "${seeds[@]::3}"; do
  grep -E "FAIL" "$out/pnr-seed$seed.out" | python3 tests/known_misses.py classify seeds closure | sed 's/^known_misses: /seeds: /'
  [ "${PIPESTATUS[1]}" -eq 0 ] || listed=0
done
[ "$listed" -eq 1 ] || { echo "seeds: FAIL, a seed failed in a way the known-miss list does not give"; exit 1; }
echo "seeds: closure missed as listed in tests/known_misses.tsv"
