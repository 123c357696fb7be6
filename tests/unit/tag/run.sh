#!/usr/bin/env bash
# Tag engine tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/unit/tag
mkdir -p "$build"
passed=0
failed=0

if ! command -v verilator > /dev/null; then
  echo "tag: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "tag: building the testbench"
rtl="rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v rtl/common/fifo_bank.v rtl/tag/tag_ram.v rtl/tag/read_window.v rtl/tag/tag_engine.v"
if ! verilator --binary --timing -j 8 --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Irtl/include \
     $rtl tests/unit/tag/tb_tag_engine.sv --top-module tb_tag_engine \
     -Mdir "$build/obj" -o tb > "$build/build.log" 2>&1; then
  grep -m5 "%Error" "$build/build.log"
  echo "tag: testbench did not build (see $build/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

tests="${TESTS:-basic failc flush_fail read_in_flight read_after_later_program two_owners_one_die preempt
       erase_after_reads stale_event event_race bitmap_word lane_meet reject registers flash_reset flash_reset_chain flash_reset_codeword flash_reset_submit index_flush read_limit train core_reset
       first_cycle_retire quiesce random}"

for name in $tests; do
  echo "tag: running $name"
  if timeout 300 "$build/obj/tb" +test="$name" > "$build/$name.log" 2>&1 \
     && grep -q "^PASS $name" "$build/$name.log"; then
    grep "^tag: $name:" "$build/$name.log"
    passed=$((passed + 1))
  else
    grep -m8 "FAIL\|Error\|%" "$build/$name.log"
    echo "tag: $name FAILED (see $build/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
