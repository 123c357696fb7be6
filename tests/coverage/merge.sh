#!/usr/bin/env bash
# Coverage merge
set -u

if [ $# -lt 2 ]; then
    echo "coverage: usage: merge.sh OUTPUT.info DATA.dat..."
    exit 1
fi
output=$1
shift
command -v verilator_coverage > /dev/null || { echo "coverage: verilator_coverage not found"; exit 1; }

# Refuse an empty or missing data file, since its run would silently count as uncovered
for data in "$@"; do
    [ -s "$data" ] || { echo "coverage: $data is missing or empty"; exit 1; }
done

# Merge into one lcov file and check that it holds RTL lines
echo "coverage: merging $# runs into $output"
rm -f "$output"
verilator_coverage --write-info "$output" "$@" > "$output.log" 2>&1 || {
    echo "coverage: verilator_coverage failed, see $output.log"
    exit 1
}
grep -q '^SF:.*rtl/' "$output" || { echo "coverage: $output names no RTL file"; exit 1; }
echo "coverage: $(grep -c '^SF:.*rtl/' "$output") RTL files in $output"
