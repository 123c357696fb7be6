#!/usr/bin/env bash
# Shared crossings unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/common"
mkdir -p "$build"
cd "$root"

passed=0
failed=0
sources=(rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v rtl/common/handshake_bridge.v
         rtl/common/skid_buffer.v rtl/common/dual_clock_ram.v rtl/common/fifo_bank.v)

for tool in verilator; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Lint the modules
for top in sync_bit sync_reset async_fifo handshake_bridge skid_buffer dual_clock_ram fifo_bank; do
    echo "lint $top"
    if verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module "$top" "${sources[@]}" >"$build/lint_$top.log" 2>&1; then
        echo "CHECK PASS lint.$top"
        passed=$((passed + 1))
    else
        sed -n 1,10p "$build/lint_$top.log"
        echo "CHECK FAIL lint.$top"
        failed=$((failed + 1))
    fi
done

# Build and run each testbench
for bench in tb_sync tb_async_fifo tb_handshake_bridge tb_skid_buffer tb_dual_clock_ram tb_fifo_bank; do
    echo "build $bench"
    if ! TMPDIR=/tmp timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
            "tests/unit/common/$bench.sv" "${sources[@]}" >"$build/$bench.build.log" 2>&1; then
        tail -20 "$build/$bench.build.log"
        echo "CHECK FAIL $bench.build"
        failed=$((failed + 1))
        continue
    fi
    echo "run $bench"
    timeout 600 "$build/$bench/$bench" >"$build/$bench.log" 2>&1
    status=$?
    grep -v '^- ' "$build/$bench.log"
    bench_pass=$(grep -c '^CHECK PASS' "$build/$bench.log")
    bench_fail=$(grep -c '^CHECK FAIL' "$build/$bench.log")
    if [ "$status" -ne 0 ] || [ "$bench_pass" -eq 0 ]; then
        echo "CHECK FAIL $bench.run (exit $status)"
        bench_fail=$((bench_fail + 1))
    fi
    passed=$((passed + bench_pass))
    failed=$((failed + bench_fail))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
