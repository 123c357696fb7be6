#!/usr/bin/env bash
# Read window testbench runner
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/unit/read_window
mkdir -p "$build"

echo "read_window: building the testbench"
if ! verilator --binary --timing -Wno-fatal --top-module tb_read_window -Mdir "$build/obj" -o tb_read_window \
        "$root/rtl/tag/read_window.v" "$root/tests/unit/read_window/tb_read_window.sv" > "$build/build.log" 2>&1; then
    echo "read_window: build failed, see $build/build.log"
    echo "read_window: 0 passed, 1 failed"
    exit 1
fi
"$build/obj/tb_read_window" | tee "$build/run.log"
grep -q "read_window: [0-9]* passed, 0 failed" "$build/run.log"
