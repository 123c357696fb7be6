#!/usr/bin/env bash
# Line coverage of the RTL by the top-level scenarios
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${COVERAGE_TOP_BUILD:-build/coverage/top}
mkdir -p "$build"

# Run the CI set with line coverage
echo "coverage: running the top-level scenarios with Verilator --coverage-line"
rm -rf "$build/run"
TOP_BUILD=$build TOP_JOBS=${TOP_JOBS:-2} TOP_VERILATOR_FLAGS="--coverage-line" tests/top/run.sh "$@" | tee "$build/run.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || echo "coverage: the top-level run failed (exit $status)"

# Merge the scenarios that passed, since a failed run's lines were not checked
data=()
for folder in "$build"/run/*/; do
    name=$(basename "$folder")
    if [ "$(cat "$folder/result" 2>/dev/null)" != pass ]; then
        echo "coverage: $name did not pass, its coverage is left out"
    elif [ -s "$folder/coverage.dat" ]; then
        data+=("$folder/coverage.dat")
    else
        echo "coverage: $name passed but wrote no coverage (not built by Verilator)"
    fi
done
if [ ${#data[@]} -eq 0 ]; then
    echo "coverage: no coverage data was written"
    exit 1
fi
tests/coverage/merge.sh "$build/coverage.info" "${data[@]}" || exit 1

# Report per file against the exclusions, unless the caller reports the groups together
if [ "${COVERAGE_TOP_REPORT:-1}" = 1 ]; then
    python3 tests/coverage/report.py --exclusions tests/coverage/exclusions.txt top="$build/coverage.info" || exit 1
fi
exit "$status"
