#!/usr/bin/env bash
# Ethernet MAC and playback unit test
set -u
cd "$(dirname "$0")/../../.."
out=${ETH_UNIT_BUILD:-build/unit/eth}
mkdir -p "$out"
export TMPDIR=/tmp
passed=0
failed=0

for tool in verilator yosys iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        echo "eth: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Check for nets with more than one driver
for top in eth_mac playback; do
    echo "eth: structural check of $top"
    if yosys -q -l "$out/check_$top.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -I rtl/include rtl/common/*.v rtl/eth/*.v; hierarchy -check -top $top; proc; check -assert" >/dev/null 2>&1; then
        echo "  pass: $top has one driver on every net"
        passed=$((passed + 1))
    else
        echo "  FAIL: $top structural check (see $out/check_$top.log)"
        failed=$((failed + 1))
    fi
done

# Lint both units as the design lint does
for top in eth_mac playback; do
    echo "eth: lint of $top"
    if verilator --lint-only -Wall --timescale 1ns/1ps -Irtl/include --top-module $top \
            -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
            flow/lint.vlt sim/prims/IDDRX1F.v sim/prims/ODDRX1F.v sim/prims/DELAYG.v \
            rtl/common/*.v rtl/eth/*.v > "$out/lint_$top.log" 2>&1; then
        echo "  pass: $top lints clean"
        passed=$((passed + 1))
    else
        echo "  FAIL: $top lint (see $out/lint_$top.log)"
        failed=$((failed + 1))
    fi
done

# Look for unknown control outputs after reset in a four-state simulator
echo "eth: four-state reset check with iverilog"
if iverilog -g2012 -Irtl/include -o "$out/xcheck.vvp" tests/unit/eth/tb_eth_xcheck.v rtl/eth/*.v \
        rtl/common/*.v sim/prims/IDDRX1F.v sim/prims/ODDRX1F.v sim/prims/DELAYG.v > "$out/xcheck_build.log" 2>&1 &&
        timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 &&
        grep -q "^1 passed, 0 failed$" "$out/xcheck.log"; then
    grep "pass:" "$out/xcheck.log"
    passed=$((passed + 1))
else
    grep "FAIL" "$out/xcheck.log" 2>/dev/null | head -n 3
    echo "  FAIL: four-state reset check (see $out/xcheck.log)"
    failed=$((failed + 1))
fi

echo "eth: building the testbench with verilator"
if ! verilator --binary --timing -j "${ETH_JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style \
        -Irtl/include -Isim/prims -Itests/unit/eth \
        --top-module tb_eth -Mdir "$out/obj" -o tb_eth \
        tests/unit/eth/tb_eth.sv rtl/eth/*.v rtl/common/*.v \
        sim/prims/IDDRX1F.v sim/prims/ODDRX1F.v sim/prims/DELAYG.v >"$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

echo "eth: running the testbench"
timeout 1200 "$out/obj/tb_eth" | tee "$out/run.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "eth: simulation ended without a summary (exit $status)"
    failed=$((failed + 1))
else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
