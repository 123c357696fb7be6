#!/usr/bin/env bash
# ONFI channel unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/onfi
mkdir -p "$out"

passed=0
failed=0
missed=0
fail() { echo "onfi: $1"; failed=$((failed + 1)); }

for tool in verilator python3; do
    command -v "$tool" >/dev/null || { fail "$tool not found"; echo "$passed passed, $failed failed"; exit 1; }
done
encoder=rtl/bch/bch_encoder.v
for file in tests/models/nand_die.sv tests/cases/bch/generator.txt "$encoder"; do
    [ -f "$file" ] || { fail "$file missing"; echo "$passed passed, $failed failed"; exit 1; }
done

# Build the expected pages from the reference model
echo "onfi: expected pages from the reference model"
python3 tests/unit/onfi/make_cases.py "$out/cases" || { fail "case generator failed"; echo "$passed passed, $failed failed"; exit 1; }

sources="rtl/onfi/onfi_channel.v rtl/onfi/onfi_bus.v rtl/onfi/onfi_pads.v rtl/onfi/onfi_read_buffer.v
 $encoder sim/prims/BB.v sim/prims/DELAYF.v sim/prims/IDDRX1F.v sim/prims/OB.v sim/prims/IB.v sim/prims/OFS1P3BX.v
 tests/models/nand_die.sv tests/unit/onfi/tb_onfi_channel.sv"

# Build and run one corner
run_corner() {
    local name=$1 rea=$2 board=$3 trim=$4 full=$5
    local dir="$out/$name"
    echo "onfi: building corner $name (tREA $rea ns, board flight $board ns each way, window trimmed by $trim ns)"
    rm -rf "$dir"
    # Keep each function whole, because a split inside the long initial block loses a fork variable
    if ! verilator --binary --timing -j 4 --output-split-cfuncs 0 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Irtl/include --top-module tb_onfi_channel -Mdir "$dir" -o tb \
        -GREA_NS="$rea" -GBOARD_NS="$board" -GTRIM_NS="$trim" -GFULL="$full" -GCORNER="\"$name\"" -GCASES="\"$out/cases\"" \
        $sources > "$dir.build.log" 2>&1; then
        fail "corner $name did not build (see $dir.build.log)"
        return
    fi
    echo "onfi: running corner $name"
    timeout 1200 "$dir/tb" > "$dir.log" 2>&1
    local status=$?
    grep -E "^(  (pass|FAIL|miss)|[a-z ]+:|  die|  window)" "$dir.log" | grep -v "event kind" | sed "s/^/[$name] /"
    local line corner_failed
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir.log" | tail -1)
    if [ -z "$line" ]; then
        fail "corner $name ended without a result (exit $status)"
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    corner_failed=$(echo "$line" | cut -d' ' -f3)

    # Count the failures as known misses only when the list allows every one of them
    if [ "$corner_failed" -gt 0 ] &&
        grep -E "^  FAIL: " "$dir.log" | python3 tests/known_misses.py classify onfi "reset per die" | sed "s/^/[$name] /" &&
        [ "$(grep -cE "^  FAIL: " "$dir.log")" -eq "$corner_failed" ]; then
        missed=$((missed + corner_failed))
    else
        failed=$((failed + corner_failed))
    fi
    [ $status -eq 0 ] || [ "$corner_failed" -gt 0 ] || fail "corner $name exited with $status"
}

run_corner nominal 20.0 0.0 0.0 1
run_corner early 6.0 0.0 0.0 0
run_corner late 20.0 3.0 0.0 0
run_corner narrow 20.0 1.0 2.5 0

# Check the training pick against every lowest and highest passing phase and tap
pick="$out/pick"
echo "onfi: building the training pick check"
rm -rf "$pick"
if verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl/include \
    --top-module tb_training_pick -Mdir "$pick" -o tb rtl/onfi/onfi_channel.v rtl/onfi/onfi_bus.v rtl/onfi/onfi_pads.v \
    rtl/onfi/onfi_read_buffer.v "$encoder" sim/prims/BB.v sim/prims/DELAYF.v sim/prims/IDDRX1F.v sim/prims/OB.v \
    sim/prims/IB.v sim/prims/OFS1P3BX.v tests/unit/onfi/tb_training_pick.sv > "$pick.build.log" 2>&1; then
    echo "onfi: running the training pick check"
    timeout 600 "$pick/tb" > "$pick.log" 2>&1
    grep -E "^(  (pass|FAIL)|pick:)" "$pick.log"
    line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$pick.log" | tail -1)
    if [ -z "$line" ]; then
        fail "training pick check ended without a result"
    else
        passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    fi
else
    fail "training pick check did not build (see $pick.build.log)"
fi

# Keep the list honest: a listed miss that no longer fails must leave it
if [ "$missed" -eq 0 ] && python3 tests/known_misses.py listed onfi "reset per die"; then
    fail "reset per die is listed in tests/known_misses.tsv but did not fail"
fi

echo "$passed passed, $failed failed, $missed known misses"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
