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
judge bad 3
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
