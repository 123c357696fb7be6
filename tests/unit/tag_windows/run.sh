#!/usr/bin/env bash
# Tag engine read window tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${TAG_WINDOWS_BUILD:-build/unit/tag_windows}
engine=${TAG_ENGINE:-rtl/tag/tag_engine.v}
window=${READ_WINDOW:-rtl/tag/read_window.v}
mkdir -p "$build"
passed=0
failed=0
missed=0

if ! command -v verilator > /dev/null; then
  echo "tag_windows: verilator not found"
  echo "tag_windows: 0 passed, 1 failed"
  exit 1
fi

# Build against the engine's defaults when it has no time base
defines=""
if ! sed -n '/^module tag_engine/,/);/p' "$engine" | grep -q "lent_units"; then
  echo "tag_windows: $engine has no lent_units port, building without it at 90 cycles per microsecond"
  defines="-DENGINE_WITHOUT_WINDOWS"
fi
if ! sed -n '/^module tag_engine/,/);/p' "$engine" | grep -q "read_room"; then
  echo "tag_windows: $engine has no read_room port, the read_room case will fail"
  defines="$defines -DENGINE_WITHOUT_ROOM"
fi
if ! sed -n '/^module tag_engine/,/);/p' "$engine" | grep -q "lend_wanted"; then
  echo "tag_windows: $engine has no lend_wanted port, the lend cases will fail"
  defines="$defines -DENGINE_WITHOUT_LEND"
fi

echo "tag_windows: building the testbench"
rtl="rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v rtl/common/fifo_bank.v $engine"
for extra in rtl/tag/tag_ram.v $window; do
  [ -e "$extra" ] && rtl="$rtl $extra"
done
if ! verilator --binary --timing -j 3 --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Irtl/include $defines \
     $rtl tests/unit/tag_windows/tb_tag_windows.sv --top-module tb_tag_windows \
     -Mdir "$build/obj" -o tb > "$build/build.log" 2>&1; then
  grep -m5 "%Error" "$build/build.log"
  echo "tag_windows: testbench did not build (see $build/build.log)"
  echo "tag_windows: 0 passed, 1 failed"
  exit 1
fi

tests="${TESTS:-window_arithmetic no_recording read_first read_first_program_older read_first_slack_short
       read_first_late_limit read_first_lent_units late_preempt preempt_at_once preempt_no_budget resume quiesce
       flash_reset core_reset pf_erase_abort_program late_then_lend lend_holds_late lend_race lend_low_limit late_behind_erase
       flash_reset_chain_busy pf_queued_erase late_no_second_read late_keeps_deadline read_first_no_pulse
       late_again index_then_striper early_flush_due flush_at_due early_flush_typical early_flush_late
       early_flush_preempt early_flush_quiesce early_flush_reset early_flush_hold read_room}"

# Known misses, none at present
known_misses="${KNOWN_MISSES-}"
missed_names=""

for name in $tests; do
  echo "tag_windows: running $name"
  if timeout 600 "$build/obj/tb" +test="$name" > "$build/$name.log" 2>&1 \
     && grep -q "^PASS $name" "$build/$name.log"; then
    grep "^tag_windows: $name:" "$build/$name.log" | tail -3
    if [[ " $known_misses " == *" $name "* ]]; then
      echo "tag_windows: $name passes but is listed as a known miss, so the list is out of date"
      failed=$((failed + 1))
    else
      passed=$((passed + 1))
    fi
  else
    grep -m8 "^FAIL\|%Error" "$build/$name.log"
    if [[ " $known_misses " == *" $name "* ]]; then
      echo "tag_windows: $name MISSED, a known miss (see $build/$name.log)"
      missed=$((missed + 1))
      missed_names="$missed_names $name"
    else
      echo "tag_windows: $name FAILED (see $build/$name.log)"
      failed=$((failed + 1))
    fi
  fi
done

echo "tag_windows: $passed passed, $failed failed, $missed known misses${missed_names:+ (}${missed_names# }${missed_names:+)}"
[ "$failed" -eq 0 ]
