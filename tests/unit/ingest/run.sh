#!/usr/bin/env bash
# Ingest and framer unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/ingest"
mkdir -p "$build"
cd "$root"

passed=0
failed=0
common=(rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v rtl/common/handshake_bridge.v rtl/common/skid_buffer.v
        rtl/common/dual_clock_ram.v)
prims=(sim/prims/DELAYF.v sim/prims/IDDRX2F.v sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v)

if ! command -v verilator >/dev/null; then
    echo "FAIL verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# Lint the modules
for top in ingest_aligner ingest_hold lvds_ingest framer; do
    echo "lint $top"
    if verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-PINCONNECTEMPTY -Irtl/include --top-module "$top" \
            rtl/ingest/*.v "${common[@]}" -y sim/prims -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM -Wno-PROCASSINIT \
            -Wno-ZERODLY -Wno-UNUSEDSIGNAL >"$build/lint_$top.log" 2>&1; then
        echo "CHECK PASS lint.$top"
        passed=$((passed + 1))
    else
        sed -n 1,10p "$build/lint_$top.log"
        echo "CHECK FAIL lint.$top"
        failed=$((failed + 1))
    fi
done

# Check that every synchronizer takes its input from a flip-flop
echo "synchronizer inputs"
if python3 tests/unit/ingest/sync_inputs.py; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# Build and run each testbench
run_bench() {
    local bench=$1
    shift
    echo "build $bench"
    if ! TMPDIR=/tmp timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Irtl/include --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
            "tests/unit/ingest/$bench.sv" "$@" >"$build/$bench.build.log" 2>&1; then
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

# Elaborate in Icarus and check the framer's controls after reset
echo "four-state framer"
if ! command -v iverilog >/dev/null; then
    echo "CHECK FAIL framer.four_state (iverilog not found)"
    failed=$((failed + 1))
elif ! iverilog -g2012 -I rtl/include -s tb_framer_x -o "$build/tb_framer_x" tests/unit/ingest/tb_framer_x.v \
        rtl/ingest/framer.v rtl/common/skid_buffer.v >"$build/tb_framer_x.build.log" 2>&1; then
    sed -n 1,10p "$build/tb_framer_x.build.log"
    echo "CHECK FAIL framer.four_state (Icarus elaboration)"
    failed=$((failed + 1))
else
    timeout 120 vvp -n "$build/tb_framer_x" >"$build/tb_framer_x.log" 2>&1
    cat "$build/tb_framer_x.log"
    if grep -q '^CHECK PASS framer.four_state' "$build/tb_framer_x.log"; then
        passed=$((passed + 1))
    else
        grep -q '^CHECK FAIL' "$build/tb_framer_x.log" || echo "CHECK FAIL framer.four_state (no result)"
        failed=$((failed + 1))
    fi
fi

run_bench tb_framer rtl/ingest/framer.v rtl/common/skid_buffer.v
run_bench tb_lvds_ingest rtl/ingest/lvds_ingest.v rtl/ingest/ingest_aligner.v rtl/ingest/ingest_hold.v \
    "${common[@]}" "${prims[@]}"
run_bench tb_ingest_loss tests/unit/ingest/tb_lvds_ingest.sv rtl/ingest/lvds_ingest.v rtl/ingest/ingest_aligner.v \
    rtl/ingest/ingest_hold.v rtl/ingest/framer.v "${common[@]}" "${prims[@]}"
run_bench tb_ingest_relock tests/unit/ingest/tb_lvds_ingest.sv rtl/ingest/lvds_ingest.v rtl/ingest/ingest_aligner.v \
    rtl/ingest/ingest_hold.v "${common[@]}" "${prims[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
