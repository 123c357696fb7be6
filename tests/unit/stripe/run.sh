#!/usr/bin/env bash
# Striper and slot pool unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${STRIPE_BUILD:-$root/build/unit/stripe}"
rtl="${STRIPE_RTL:-rtl/stripe}"
bench_dir="${STRIPE_TB_DIR:-tests/unit/stripe}"
mkdir -p "$build"
cd "$root"

passed=0
failed=0
common=(rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v rtl/common/handshake_bridge.v)

if ! command -v verilator >/dev/null; then
    echo "FAIL verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Lint the modules
for top in slot_pool striper; do
    echo "lint $top"
    if verilator --lint-only -Wall -Wno-SYNCASYNCNET -Irtl/include --top-module "$top" \
            "$rtl/striper.v" "$rtl/slot_pool.v" "${common[@]}" >"$build/lint_$top.log" 2>&1; then
        echo "CHECK PASS lint.$top"
        passed=$((passed + 1))
    else
        sed -n 1,10p "$build/lint_$top.log"
        echo "CHECK FAIL lint.$top"
        failed=$((failed + 1))
    fi
done

# Build and run each testbench
run_bench() {
    local bench=$1
    shift
    echo "build $bench"
    if ! TMPDIR=/tmp timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Irtl/include --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
            "$bench_dir/$bench.sv" "$@" >"$build/$bench.build.log" 2>&1; then
        tail -20 "$build/$bench.build.log"
        echo "CHECK FAIL $bench.build"
        failed=$((failed + 1))
        return
    fi
    echo "run $bench"
    timeout 1200 "$build/$bench/$bench" >"$build/$bench.log" 2>&1
    local status=$?
    grep -v '^- ' "$build/$bench.log"
    local bench_pass bench_fail
    bench_pass=$(grep -c '^CHECK PASS' "$build/$bench.log")
    bench_fail=$(grep -c '^CHECK FAIL' "$build/$bench.log")
    if [ "$status" -ne 0 ] || [ "$bench_pass" -eq 0 ]; then
        echo "CHECK FAIL $bench.run (exit $status)"
        bench_fail=$((bench_fail + 1))
    fi
    passed=$((passed + bench_pass))
    failed=$((failed + bench_fail))
}

run_bench tb_stripe "$rtl/striper.v" "$rtl/slot_pool.v" "${common[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
