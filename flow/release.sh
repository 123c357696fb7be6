#!/usr/bin/env bash
# Release run
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
logs=$build/release
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)
commit=$(git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
dirty=$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)
echo "release: commit $commit, $dirty changed files, $(nproc) cores, build $build"

# Install the model checker, which CI does not use
if ! command -v rumur > /dev/null && [ "$(id -u)" = 0 ] && command -v apt-get > /dev/null; then
    echo "release: installing rumur"
    apt-get install -y -q rumur > "$logs/apt.log" 2>&1 || { apt-get update -q && apt-get install -y -q rumur; } >> "$logs/apt.log" 2>&1
fi

# Read the known misses once, so a broken list stops the run before any part
python3 tests/known_misses.py show > "$logs/known_misses.txt" || { echo "release: FAIL, tests/known_misses.tsv does not parse"; exit 1; }

# Run one part into its own log and keep its exit status
part() {
    local name=$1
    shift
    local begin=$(date +%s)
    echo "release: $name started"
    timeout "${RELEASE_PART_TIMEOUT:-10800}" bash -c "$*" < /dev/null > "$logs/$name.log" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$logs/$name.result"
    echo "release: $name ended after $(( $(date +%s) - begin )) s"
}

# CI first, because its synthesis feeds the seeds and the netlist
part ci "BUILD=$build tests/run_ci.sh"

# The models alone, because their five-minute limit is wall time
part model "make -C model/murphi model"

# The other full-size parts side by side
part seeds "flow/seeds.sh $build/synth $build" &
part rate "TOP_SET=rate TOP_BUILD=$build/top-rate TOP_JOBS=${RELEASE_RATE_JOBS:-5} tests/top/run.sh" &
part netlist "NETLIST_JOBS=2 tests/netlist/run.sh $build/synth $build/netlist" &
part coverage "COVERAGE_BUILD=$(realpath -m "$build")/coverage COVERAGE_JOBS=${RELEASE_COVERAGE_JOBS:-3} tests/coverage/run.sh" &
part resources "python3 flow/unit_resources.py $build/resources" &
wait

# Figures of each part for its verdict line
figures() {
    local log=$logs/$1.log
    case "$1" in
        ci) grep -E "^ci: [a-z]+ (passed|FAILED)" "$log" | sed 's/^ci: //' | paste -sd ';' | sed 's/;/; /g' ;;
        seeds) grep -E "^seeds: seed [0-9] exit|^clock " "$log" | sed 's/^seeds: //' | paste -sd ' ' ;;
        model) grep -cE "No error found" "$build/tag/murphi"/*.log 2>/dev/null | awk -F: '{n += $2} END {print n " models with no error found"}' ;;
        rate) grep -E "^check_run: (rate: after the first stripe round|rate: lowest free buffers .* with playback)" "$build"/top-rate/run/rate_*/check.txt 2>/dev/null \
                  | sed -E 's#.*/run/(rate_[a-z_]+)/check.txt:check_run: rate: #\1 #' | paste -sd ';' | sed 's/;/; /g' ;;
        netlist) grep -E "^netlist: .* (passed|FAILED)" "$log" | sed 's/^netlist: //' | paste -sd ';' | sed 's/;/; /g' ;;
        coverage) grep -E "^(total|Total|coverage: .*%)" "$log" | tail -n 3 | paste -sd ';' ;;
        resources) grep -E "^\| (Whole design|Sum of units|LUT equivalents|DP16KD) " "$log" | paste -sd ';' ;;
    esac
}

# One verdict line per part, with the listed misses that each part printed
passed=0
failed=0
missed=0
echo "release: ---- verdicts"
for name in ci seeds model rate netlist coverage resources; do
    if [ -f "$logs/$name.result" ]; then
        read -r status seconds < "$logs/$name.result"
    else
        status=none
        seconds=0
    fi
    listed=$(grep -hE "listed miss \((DR|X)-[0-9]+\)" "$logs/$name.log" 2>/dev/null \
             | sed -E 's/^.*(top|netlist|known_misses): //' | sort -u)
    count=$(printf '%s' "$listed" | grep -c . || true)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        verdict=PASS
        [ "$count" -gt 0 ] && verdict="PASS with $count listed misses"
    else
        failed=$((failed + 1))
        verdict="FAIL (exit $status)"
    fi
    echo "release: $name $verdict after $seconds s: $(figures "$name")"
    [ -n "$listed" ] && printf '%s\n' "$listed" | sed 's/^/release:     /'
    missed=$((missed + count))
done

# Every row of the list must have been met as a listed miss, or the list is out of date
while IFS=$'\t' read -r list_part list_check list_row list_reason; do
    if ! grep -hqE "$list_check listed miss \($list_row\)" "$logs"/*.log 2>/dev/null; then
        echo "release: FAIL, $list_part $list_check ($list_row) is listed but was not met as a listed miss"
        failed=$((failed + 1))
    fi
done < "$logs/known_misses.txt"

echo "release: $(( $(date +%s) - started )) s in all on commit $commit"
echo "$passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
