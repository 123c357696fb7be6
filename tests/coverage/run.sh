#!/usr/bin/env bash
# RTL line coverage by the top-level scenarios and the unit suites
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${COVERAGE_BUILD:-$root/build/coverage}
set=${COVERAGE_SET:-all}
export COVERAGE_JOBS=${COVERAGE_JOBS:-2}
mkdir -p "$build"
started=$(date +%s)
problems=()

for tool in verilator verilator_coverage python3 git; do
    command -v "$tool" > /dev/null || { echo "coverage: $tool not found"; exit 1; }
done
echo "coverage: $(verilator --version), line coverage (--coverage-line), $COVERAGE_JOBS jobs"

# Copy the checkout, because the unit suites write into build/unit of their own tree
tree=$build/tree
source=$(git describe --always --dirty)
echo "coverage: copying the checkout at $source into $tree"
rm -rf "$tree"
mkdir -p "$tree"
git ls-files -z --cached --others --exclude-standard | grep -zv '^build' | tar --null -T - -cf - | tar -xf - -C "$tree"
echo "$source" > "$build/source.txt"
groups=()

# Run the top-level scenarios
if [ "$set" = all ] || [ "$set" = top ]; then
    COVERAGE_TOP_BUILD=$build/top COVERAGE_TOP_REPORT=0 TOP_JOBS=$COVERAGE_JOBS "$tree/tests/top/coverage.sh" > "$build/top.log" 2>&1
    status=$?
    grep -E "^top: |^coverage: " "$build/top.log"
    [ "$status" -eq 0 ] || problems+=("the top-level run failed (exit $status), see $build/top.log")
    if [ -s "$build/top/coverage.info" ]; then
        groups+=("top=$build/top/coverage.info")
    else
        problems+=("the top-level run gave no coverage")
    fi
fi

# Run every unit suite that builds RTL, with the coverage wrapper ahead of Verilator
if [ "$set" = all ] || [ "$set" = units ]; then
    wrapper=$build/bin
    mkdir -p "$wrapper"
    cp tests/coverage/verilator "$wrapper/verilator"
    export COVERAGE_VERILATOR
    COVERAGE_VERILATOR=$(command -v verilator)
    data=()
    for suite in "$tree"/tests/unit/*/run.sh; do
        name=$(basename "$(dirname "$suite")")
        if [ "$name" = boot ]; then
            echo "coverage: unit suite boot skipped, it builds no RTL"
            continue
        fi
        rm -rf "$build/units/$name"
        mkdir -p "$build/units/$name"
        echo "coverage: unit suite $name"
        start=$(date +%s)
        COVERAGE_DATA=$build/units/$name PATH="$wrapper:$PATH" timeout 2400 bash "$suite" > "$build/units/$name.log" 2>&1
        status=$?
        line=$(grep -E '^[A-Za-z_]*:? ?[0-9]+ passed, [0-9]+ failed' "$build/units/$name.log" | tail -1)
        echo "coverage: unit suite $name: ${line:-no result line} (exit $status, $(( $(date +%s) - start )) s)"
        if [ "$status" -ne 0 ] || [ -z "$line" ]; then
            problems+=("unit suite $name did not pass, its coverage is left out")
            continue
        fi
        if [ -f "$build/units/$name/uninstrumented.txt" ]; then
            echo "coverage: unit suite $name has $(wc -l < "$build/units/$name/uninstrumented.txt") builds without coverage, see $build/units/$name/uninstrumented.txt"
        fi
        mapfile -t files < <(find "$build/units/$name" -name '*.dat' -size +0)
        if [ ${#files[@]} -eq 0 ]; then
            problems+=("unit suite $name wrote no coverage data")
            continue
        fi
        data+=("${files[@]}")
    done
    if [ ${#data[@]} -gt 0 ] && tests/coverage/merge.sh "$build/units.info" "${data[@]}"; then
        groups+=("units=$build/units.info")
    else
        problems+=("no unit coverage could be merged")
    fi
fi

# Report per file and in total
python3 tests/coverage/report.py --root "$tree" --exclusions tests/coverage/exclusions.txt \
    --markdown "$build/table.md" "${groups[@]}" | tee "$build/report.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || problems+=("the report failed")

# Fail on any run that could not be counted, even when the figure is met
echo "coverage: $(( $(date +%s) - started )) s in all, source $source"
for problem in "${problems[@]}"; do echo "coverage: FAIL, $problem"; done
[ ${#problems[@]} -eq 0 ]
