#!/usr/bin/env bash
# Routed report checks on planted cases
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/crossings
passed=0
failed=0

# Judge a case and compare its failure count with the expected one
judge() {
    local name=$1 expected=$2 got
    got=$(python3 -c "import sys; sys.path.insert(0, 'flow'); import report; print(report.check_crossings('$cases/$name.tsv', '$cases/hierarchy.il'))" | tee /dev/stderr | tail -n 1)
    if [ "$got" = "$expected" ]; then
        echo "report: $name gives $got crossing failures, as expected"
        passed=$((passed + 1))
    else
        echo "report: FAIL $name gives ${got:-no count} crossing failures, $expected expected"
        failed=$((failed + 1))
    fi
}

judge good 0
judge bad 5

# Judge a planted timing report's pad-to-pad path and compare the verdict with the expected one
qspi_release() {
    local name=$1 expected=$2 got
    got=$(python3 -c "import sys, json; sys.path.insert(0, 'flow'); import report; print(report.check_qspi_release(json.load(open('tests/cases/release/$name.json'))))" | tee /dev/stderr | tail -n 1)
    if [ "$got" = "$expected" ]; then
        echo "report: QSPI release case $name gives $got failures, as expected"
        passed=$((passed + 1))
    else
        echo "report: FAIL QSPI release case $name gives ${got:-no count of} failures, $expected expected"
        failed=$((failed + 1))
    fi
}

qspi_release good 0
qspi_release slow 1
qspi_release missing 1
qspi_release other 1

# Synthesize the planted synchronizer inputs and compare the check's verdict with the expected one
netlist() {
    local top=$1 expected=$2 folder got
    folder=$(mktemp -d)
    if ! yosys -q -p "read_verilog rtl/common/sync_bit.v $cases/syncs.v; synth_ecp5 -nowidelut -top $top -json $folder/$top.json" \
            > "$folder/yosys.log" 2>&1; then
        echo "report: FAIL $top does not synthesize"
        cat "$folder/yosys.log"
        failed=$((failed + 1))
        rm -rf "$folder"
        return
    fi
    python3 flow/check_syncs.py "$folder/$top.json" | tee "$folder/check.txt"
    got=$(grep -oE "^[0-9]+ passed, [0-9]+ failed$" "$folder/check.txt" | grep -oE "[0-9]+ failed" | grep -oE "[0-9]+")
    if [ "$got" = "$expected" ]; then
        echo "report: $top gives $got synchronizers fed through logic, as expected"
        passed=$((passed + 1))
    else
        echo "report: FAIL $top gives ${got:-no count of} synchronizers fed through logic, $expected expected"
        failed=$((failed + 1))
    fi
    rm -rf "$folder"
}

netlist syncs_good 0
netlist syncs_bad 2
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
