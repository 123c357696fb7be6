#!/usr/bin/env bash
# Recording stream chain tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/stream"
mkdir -p "$build"
cd "$root"

passed=0
failed=0
bench=tb_stream_chain
sources=(rtl/ingest/framer.v rtl/common/skid_buffer.v
         rtl/crypt/xts_engine.v rtl/crypt/xts_core.v rtl/crypt/aes_round.v rtl/crypt/aes_key_expander.v
         rtl/crypt/aes_table.v
         rtl/stripe/striper.v rtl/stripe/slot_pool.v
         rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/sync_reset.v)

if ! command -v verilator >/dev/null; then
    echo "CHECK FAIL stream.build (verilator not found)"
    echo "0 passed, 1 failed"
    exit 1
fi

# Build the chain of framer, engine, striper and pool
echo "build $bench"
if ! TMPDIR=/tmp timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Irtl/include --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
        "tests/unit/stream/$bench.sv" "${sources[@]}" >"$build/$bench.build.log" 2>&1; then
    tail -20 "$build/$bench.build.log"
    echo "CHECK FAIL stream.build"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run it from the checkout, where the engine reads its S-box tables
echo "run $bench"
timeout 1200 "$build/$bench/$bench" >"$build/$bench.log" 2>&1
status=$?
grep -v '^- ' "$build/$bench.log"
passed=$(grep -c '^CHECK PASS' "$build/$bench.log")
failed=$(grep -c '^CHECK FAIL' "$build/$bench.log")
if [ "$status" -ne 0 ] || [ $((passed + failed)) -eq 0 ]; then
    echo "CHECK FAIL stream.run (exit $status)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
