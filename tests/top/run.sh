#!/usr/bin/env bash
# Top-level testbench runner
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${TOP_BUILD:-build/top}
jobs=${TOP_JOBS:-14}
# Wall-time limit of a scenario of the CI set, in seconds: about twice the longest scenario, encrypted, in CI
# beside other runs, so that load or coverage counters do not stop it
export scenario_limit=3000
mkdir -p "$build"

# Scenarios of the CI set, with their plusargs
scenarios=(
    "die_model"
    "pll_model"
    "icarus_reset"
    "configure"
    "record_playback +frames=260"
    "pause +frames=40"
    "bit_errors +frames=40"
    "program_fail +frames=260"
    "clock_dropout"
    "drift +frames=40"
    "record_while_playing +frames=300"
    "second_recording +frames=260"
    "reset_word"
    "reset_core"
    "reset_flash"
    "reset_eth_rx"
    "reset_eth_tx"
    "rxc_stop"
    "power_fail +frames=40"
    "erase_fail +frames=40"
    "interrupts +frames=20"
    "read_late +frames=40 +die_trea_ns=20 +die_board_ns=9.5"
    "power_fail_erase +frames=20 +pf_erase_delay_us=50"
    "held_open_stop +frames=20"
    "held_open_power_fail +frames=20"
    "flash_timing_reset"
    "bulk_erase_playing +frames=40"
    "encrypted +frames=88"
    "encrypted_reset +frames=64"
    "encrypted_refused +frames=40"
    "encrypted_leak +sweep_first=0600 +sweep_last=06fc"
    "encrypted_load +frames=16"
    "rate_short +frames=768 +die_time_scale=1.0 +die_timing_corner=0 +timeout_us=150000"
)
# Full-rate runs with real die timings and every recording encrypted, outside CI
rate_frames=${TOP_RATE_FRAMES:-2048}
rate_scenarios=(
    "rate_typical +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=0 +timeout_us=400000"
    "rate_maximum +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +timeout_us=400000"
    "rate_random +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=2 +timeout_us=400000"
    "rate_pause +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +pause_round=2 +pause_quanta=65535 +timeout_us=400000"
    "rate_journal +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +journal_round=2 +timeout_us=400000"
    "rate_power_fail +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +pf_program_start +timeout_us=400000"
    "rate_reset_flash +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +reset_round=2 +timeout_us=400000"
    "rate_clock_loss +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +timeout_us=400000"
    "rate_hold_3600 +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +allocation_hold=3600 +timeout_us=400000"
    "rate_hold_3950 +frames=$rate_frames +die_time_scale=1.0 +die_timing_corner=1 +allocation_hold=3950 +timeout_us=400000"
)

# Full runs outside CI
if [ "${TOP_SET:-ci}" = full ]; then
    scenarios+=("format +frames=20")
elif [ "${TOP_SET:-ci}" = rate ]; then
    scenarios=("${rate_scenarios[@]}")
fi
if [ $# -gt 0 ]; then
    selected=()
    all=("${scenarios[@]}" "format +frames=20" "${rate_scenarios[@]}")
    for name in "$@"; do
        for entry in "${all[@]}"; do
            if [ "${entry%% *}" = "$name" ]; then selected+=("$entry"); break; fi
        done
    done
    scenarios=("${selected[@]}")
fi

sources=(rtl/*/*.v sim/prims/*.v tests/models/nand_die.sv tests/models/qspi_host.sv
         tests/models/lvds_source.sv tests/models/rgmii_peer.sv tests/models/power_fail_driver.sv
         tests/top/tb_top.sv)
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN
       --timescale 1ns/1ps -Irtl/include --top-module tb_top -j "$jobs" ${TOP_VERILATOR_FLAGS:-})

# Build the event trace in only on request, because it names signals deep inside the design
if [ -n "${TOP_TRACE:-}" ]; then
    sources+=(tests/top/trace_monitor.sv tests/top/trace_playback.sv)
    flags+=(-DTOP_TRACE)
fi

# Build a copy of the design with a planted key leak beside the testbench, because it takes as long to build
plant=$build/leak
build_leak() {
    if [ -n "${TOP_REUSE_BUILD:-}" ] && [ -x "$plant/obj/tb_top" ] && [ "$(cat "$plant/build.result" 2>/dev/null)" = 0 ]; then
        return
    fi
    rm -rf "$plant"
    mkdir -p "$plant"
    cp -r rtl "$plant/rtl"
    sed -i -f tests/cases/secrecy/key_leak.sed "$plant/rtl/crypt/xts_engine.v"
    if [ "$(grep -c leaked_ "$plant/rtl/crypt/xts_engine.v")" -ne 6 ]; then
        echo "top: the planted key leak did not apply to rtl/crypt/xts_engine.v" > "$plant/build.log"
        echo 1 > "$plant/build.result"
        return
    fi
    local file leak_sources=("$plant"/rtl/*/*.v)
    for file in "${sources[@]}"; do
        [[ $file == rtl/* ]] || leak_sources+=("$file")
    done
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN --timescale 1ns/1ps \
        -I"$plant/rtl/include" --top-module tb_top -j 2 -Mdir "$plant/obj" -o tb_top "${leak_sources[@]}" \
        > "$plant/build.log" 2>&1
    echo $? > "$plant/build.result"
}
if [[ " ${scenarios[*]} " == *" encrypted_leak"* ]] && command -v verilator > /dev/null; then
    echo "top: building the planted key leak in $plant"
    build_leak &
fi

# Build the testbench once
echo "top: building tb_top with Verilator"
build_ok=1
if ! command -v verilator > /dev/null; then
    echo "top: verilator not found"
    build_ok=0
elif [ -n "${TOP_REUSE_BUILD:-}" ] && [ -x "$build/obj/tb_top" ]; then
    echo "top: reusing $build/obj/tb_top"
elif ! verilator "${flags[@]}" -Mdir "$build/obj" -o tb_top "${sources[@]}" > "$build/build.log" 2>&1; then
    echo "top: build failed, see $build/build.log"
    grep -m 20 "%Error" "$build/build.log"
    build_ok=0
else
    echo "top: build done"
fi

# Run one scenario into its own folder
run_scenario() {
    local entry=$1
    local name=${entry%% *}
    local args=""
    [ "$name" != "$entry" ] && args=${entry#* }
    local out="$build/run/$name"
    rm -rf "$out"
    mkdir -p "$out"
    case "$name" in
        die_model)
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_nand_die \
                -Mdir "$build/die_obj" -o tb_nand_die tests/models/tb_nand_die.sv tests/models/nand_die.sv \
                > "$out/build.log" 2>&1 &&
            timeout 120 "$build/die_obj/tb_nand_die" +verilator+error+limit+1000 > "$out/log.txt" 2>&1 &&
            grep -q "^PASS" "$out/log.txt"
            ;;
        pll_model)
            verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_pll \
                -Mdir "$build/pll_obj" -o tb_pll tests/top/tb_pll.sv sim/prims/EHXPLLL.v > "$out/build.log" 2>&1 &&
            timeout 120 "$build/pll_obj/tb_pll" > "$out/log.txt" 2>&1 &&
            grep -q "tb_pll: PASS" "$out/log.txt"
            ;;
        icarus_reset)
            command -v iverilog > /dev/null &&
            iverilog -g2012 -o "$out/tb_icarus" -I rtl/include -D ICARUS_TOP tests/top/tb_top_x.sv rtl/*/*.v sim/prims/*.v \
                > "$out/build.log" 2>&1 &&
            timeout 900 vvp -n "$out/tb_icarus" > "$out/log.txt" 2>&1 &&
            grep -q "tb_top_x: PASS" "$out/log.txt"
            ;;
        encrypted_leak)
            # Pass only when the checker fails on exactly the two planted key words
            local waited=0
            while [ ! -f "$plant/build.result" ] && [ $waited -lt 3600 ]; do sleep 5; waited=$((waited + 5)); done
            if [ "$(cat "$plant/build.result" 2>/dev/null)" != 0 ]; then
                echo "top: the planted key leak did not build, see $plant/build.log" > "$out/log.txt"
                return 1
            fi
            timeout "${TOP_TIMEOUT:-$scenario_limit}" stdbuf -oL "$plant/obj/tb_top" +scenario="$name" +out="$out" $args \
                ${TOP_PLUSARGS:-} > "$out/log.txt" 2>&1 &&
            grep -q "tb_top: PASS" "$out/log.txt" || return 1
            if python3 tests/top/check_run.py "$out" > "$out/check.txt" 2>&1; then
                echo "check_run: ERROR the checker passed a design that leaks key words" >> "$out/check.txt"
                return 1
            fi
            grep "^check_run: ERROR" "$out/check.txt" | diff - tests/cases/secrecy/expected.txt > "$out/caught.txt"
            ;;
        rate_*|encrypted_reset|encrypted_refused)
            # Check a full-rate run even when the testbench fails, so its figures are always reported, and check
            # the encrypted runs that are known misses, so a failure other than the listed one still shows
            [ "$build_ok" = 1 ] || return 1
            local verdict=0
            timeout "${TOP_TIMEOUT:-10800}" stdbuf -oL "$build/obj/tb_top" +scenario="$name" +out="$out" $args \
                +verilator+coverage+file+"$out/coverage.dat" ${TOP_PLUSARGS:-} > "$out/log.txt" 2>&1
            grep -q "tb_top: PASS" "$out/log.txt" || verdict=1
            python3 tests/top/check_run.py "$out" > "$out/check.txt" 2>&1 || verdict=1
            return $verdict
            ;;
        *)
            [ "$build_ok" = 1 ] &&
            timeout "${TOP_TIMEOUT:-$scenario_limit}" stdbuf -oL "$build/obj/tb_top" +scenario="$name" +out="$out" $args \
                +verilator+coverage+file+"$out/coverage.dat" ${TOP_PLUSARGS:-} \
                > "$out/log.txt" 2>&1 &&
            grep -q "tb_top: PASS" "$out/log.txt" &&
            python3 tests/top/check_run.py "$out" > "$out/check.txt" 2>&1
            ;;
    esac
}
export -f run_scenario
export build build_ok plant

# Start the longest scenarios first: the full-rate runs, then by frame count, then in list order
dispatch_order() {
    local entry frames
    for entry in "$@"; do
        frames=$(grep -oE '[+]frames=[0-9]+' <<< "$entry" | cut -d= -f2)
        case "$entry" in
            rate_*) frames=$(( ${frames:-0} + 1000000 )) ;;
            # The register sweep of encrypted outlasts every recording of the CI set but rate_short's
            "encrypted "*) frames=$(( ${frames:-0} + 500000 )) ;;
        esac
        printf '%s\t%s\n' "${frames:-0}" "$entry"
    done | sort -s -t $'\t' -k1,1nr | cut -f2-
}

# Run the scenarios in parallel, reporting each as it ends
echo "top: running ${#scenarios[@]} scenarios, $jobs at a time, starting with $(dispatch_order "${scenarios[@]}" | head -1 | cut -d' ' -f1)"
start=$(date +%s)
dispatch_order "${scenarios[@]}" | xargs -P "$jobs" -I{} bash -c '
    entry="{}"; name=${entry%% *}
    begin=$(date +%s)
    if run_scenario "$entry"; then result=pass; else result=fail; fi
    echo "$result" > "$build/run/$name/result"
    echo "top: $name $result after $(( $(date +%s) - begin )) s"
'

# Failure lines of a scenario, with a line for a verdict that is missing
failure_lines() {
    local out=$build/run/$1
    grep -hE "^tb_top: FAIL " "$out/log.txt" 2>/dev/null | grep -vE "^tb_top: FAIL $1 with [0-9]+ failures$"
    grep -qE "^tb_top: (PASS|FAIL) $1" "$out/log.txt" 2>/dev/null || echo "no result line from the testbench"
    if [ -f "$out/check.txt" ]; then
        grep -hE "^check_run: ERROR " "$out/check.txt"
        grep -qE "^check_run: (PASS|FAIL with [0-9]+ errors)$" "$out/check.txt" || echo "no verdict from check_run"
    elif grep -q "^tb_top: PASS" "$out/log.txt" 2>/dev/null; then
        echo "no check of the run"
    fi
}

# Tally against the list of known misses
passed=0
failed=0
missed=0
while read -r entry; do
    name=${entry%% *}
    result=$(cat "$build/run/$name/result" 2>/dev/null || echo fail)
    if [ "$result" = pass ]; then
        if python3 tests/known_misses.py listed top "$name"; then
            echo "top: $name passed but is listed as a miss, remove it from tests/known_misses.tsv"
            failed=$((failed + 1))
        else
            passed=$((passed + 1))
        fi
    # Take the classifier's own exit status, because a pipe into sed would report sed's
    elif verdict=$(failure_lines "$name" | python3 tests/known_misses.py classify top "$name"); then
        echo "${verdict//known_misses: top /top: }"
        missed=$((missed + 1))
    else
        echo "${verdict//known_misses: top /top: }"
        echo "top: $name FAILED, see $build/run/$name/"
        tail -n 5 "$build/run/$name/log.txt" 2>/dev/null | sed 's/^/    /'
        [ -f "$build/run/$name/check.txt" ] && tail -n 5 "$build/run/$name/check.txt" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done < <(printf '%s\n' "${scenarios[@]}")

echo "top: $(( $(date +%s) - start )) s for the scenarios, $missed known misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
