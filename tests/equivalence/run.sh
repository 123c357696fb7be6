#!/usr/bin/env bash
# Equivalence of four combinational rewrites made for timing, each against the form it replaced
# Each new form must be proven equal to the old one with yosys miter and sat, and each planted wrong form must fail.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/equivalence
passed=0
failed=0

command -v yosys > /dev/null || { echo "equivalence: yosys not found"; echo "0 passed, 1 failed"; exit 1; }

# Prove one pair and return the exit status of sat -verify
prove() {
    local name=$1 candidate=$2
    yosys -q -p "read_verilog $cases/${name}_old.v $candidate; proc; opt_clean;
        miter -equiv -flatten -make_outputs ${name}_old ${name}_new miter; hierarchy -top miter; flatten; opt;
        sat -verify -prove trigger 0 miter" > /dev/null 2>&1
}

# Prove one form and count it against the outcome it must have, 0 proven or 1 not proven
expect() {
    local name=$1 form=$2 want=$3 good=$4 bad=$5 got=0
    prove "$name" "$cases/${name}_${form}.v" || got=1
    if [ "$got" -eq "$want" ]; then
        echo "  pass  $name: $good"
        passed=$((passed + 1))
    else
        echo "  FAIL  $name: $bad"
        failed=$((failed + 1))
    fi
}

for name in syndrome release gray dropped; do
    for file in "$cases/${name}_old.v" "$cases/${name}_new.v" "$cases/${name}_bad.v"; do
        [ -f "$file" ] || { echo "  FAIL  $file missing"; failed=$((failed + 1)); continue 2; }
    done
    expect "$name" new 0 "new form proven equal to the old" "new form not proven equal to the old"
    expect "$name" bad 1 "planted wrong form rejected" "planted wrong form proven equal"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
