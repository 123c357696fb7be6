#!/usr/bin/env bash
# Recording index unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/index"
mkdir -p "$build"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

# Check tools and model
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$root/model/robin_model/stripe.py" ] || fail "missing model/robin_model/stripe.py"

# Index sources, from the checkout unless INDEX_RTL_DIR names another folder
rtl="${INDEX_RTL_DIR:-$root/rtl/index}"
sources=("$rtl/index_ram.v" "$rtl/index_walker.v" "$rtl/recording_index.v")
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done
echo "index sources from $rtl"

# Connect the second release's ports in every testbench when the index has all of them
missing=""
for port in encrypt_on key_valid key_busy check_value required media_register media_register_written \
        index_refusal_valid index_refusal_cause generation generation_held media_number \
        media_marked recording_busy framer_closed rec_encrypted rec_check_value; do
    grep -Eq "^[[:space:]]*(input|output)[[:space:]].*\b$port\b" "$rtl/recording_index.v" || missing="$missing $port"
done
defines=()
if [ -z "$missing" ]; then
    defines=(+define+INDEX_SECOND_RELEASE)
    echo "recording_index has the second release's ports"
else
    echo "recording_index lacks the ports$missing, so only the encryption testbench connects them"
fi

# Expected results from the model
echo "writing vectors from the reference model"
python3 "$root/tests/unit/index/make_vectors.py" "$build" || fail "vector generation failed"

# Build the testbench
echo "building index testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_index -GJOURNAL_PAGES=4 -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/obj" -o tb_index \
    "${defines[@]}" "${sources[@]}" \
    "$root/tests/unit/index/tb_index.sv" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; fail "testbench build failed"; }

# Run it
echo "running index testbench"
timeout 1200 "$build/obj/tb_index" +verilator+quiet +vectors="$build" | tee "$build/run.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed, [0-9]+ known misses$' "$build/run.log" | tail -1)
[ "$status" -eq 0 ] || fail "testbench exited with status $status"
[ -n "$summary" ] || fail "no summary line from the testbench"
missed=$(echo "$summary" | awk '{print $5}')

# Build and run the reopen case, and add its counts to the summary
echo "building reopen testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_index_reopen -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/reopen" -o tb_index_reopen \
    "${defines[@]}" "${sources[@]}" \
    "$root/tests/unit/index/tb_index_reopen.sv" \
    > "$build/reopen_build.log" 2>&1 || { tail -30 "$build/reopen_build.log"; fail "reopen testbench build failed"; }
echo "running reopen testbench"
timeout 300 "$build/reopen/tb_index_reopen" +verilator+quiet | tee "$build/reopen.log"
status=${PIPESTATUS[0]}
reopen=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/reopen.log" | tail -1)
[ "$status" -eq 0 ] || fail "reopen testbench exited with status $status"
[ -n "$reopen" ] || fail "no summary line from the reopen testbench"
summary="$(( $(echo "$summary" | awk '{print $1}') + $(echo "$reopen" | awk '{print $1}') )) passed, $(( $(echo "$summary" | awk '{print $3}') + $(echo "$reopen" | awk '{print $3}') )) failed"

# Build and run the directed cases
echo "building directed index testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_index_directed -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/directed" -o tb_index_directed \
    "${defines[@]}" "${sources[@]}" \
    "$root/tests/unit/index/tb_index_directed.sv" \
    > "$build/directed_build.log" 2>&1 || { tail -30 "$build/directed_build.log"; fail "directed testbench build failed"; }
echo "running directed index testbench"
timeout 600 "$build/directed/tb_index_directed" +verilator+quiet | tee "$build/directed.log"
status=${PIPESTATUS[0]}
directed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/directed.log" | tail -1)
[ "$status" -eq 0 ] || fail "directed testbench exited with status $status"
[ -n "$directed" ] || fail "no summary line from the directed testbench"

# Build and run the stop-request cases
echo "building stop-request index testbench"
stop="0 passed, 1 failed"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_index_stop -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/stop" -o tb_index_stop \
        "${defines[@]}" "${sources[@]}" \
        "$root/tests/unit/index/tb_index_stop.sv" \
        > "$build/stop_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/stop_build.log"
    echo "  FAIL  stop-request testbench build, see $build/stop_build.log"
else
    echo "running stop-request index testbench"
    timeout 600 "$build/stop/tb_index_stop" +verilator+quiet | tee "$build/stop.log"
    status=${PIPESTATUS[0]}
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/stop.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
        echo "  FAIL  stop-request testbench exited with status $status"
    else
        stop=$counts
    fi
fi

# Build and run the power-fail command and failed journal erase cases, which need the second release's ports
echo "building power-fail journal index testbench"
power="0 passed, 1 failed"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_index_power_journal +define+INDEX_SECOND_RELEASE -I"$root/rtl/include" -I"$root/tests/unit/index" \
        -Mdir "$build/power" -o tb_index_power_journal "${sources[@]}" "$root/tests/unit/index/tb_index_power_journal.sv" \
        > "$build/power_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/power_build.log"
    echo "  FAIL  power-fail journal testbench build, see $build/power_build.log"
else
    echo "running power-fail journal index testbench"
    timeout 600 "$build/power/tb_index_power_journal" +verilator+quiet | tee "$build/power.log"
    status=${PIPESTATUS[0]}
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/power.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
        echo "  FAIL  power-fail journal testbench exited with status $status"
    else
        power=$counts
    fi
fi

# Build and run the encryption cases, which always need the second release's ports
echo "building encryption index testbench"
crypt="0 passed, 1 failed"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_index_crypt +define+INDEX_SECOND_RELEASE -I"$root/rtl/include" -I"$root/tests/unit/index" \
        -Mdir "$build/crypt" -o tb_index_crypt "${sources[@]}" "$root/tests/unit/index/tb_index_crypt.sv" \
        > "$build/crypt_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/crypt_build.log"
    echo "  FAIL  encryption testbench build, see $build/crypt_build.log"
else
    echo "running encryption index testbench"
    timeout 1200 "$build/crypt/tb_index_crypt" +verilator+quiet +vectors="$build" | tee "$build/crypt.log"
    status=${PIPESTATUS[0]}
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/crypt.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
        echo "  FAIL  encryption testbench exited with status $status"
    else
        crypt=$counts
    fi
fi

# Build and run the bad-pair cases of an index that is not loaded
echo "building bad-pair index testbench"
defects="0 passed, 1 failed"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_index_defects +define+INDEX_SECOND_RELEASE -I"$root/rtl/include" -I"$root/tests/unit/index" \
        -Mdir "$build/defects" -o tb_index_defects "${sources[@]}" "$root/tests/unit/index/tb_index_defects.sv" \
        > "$build/defects_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/defects_build.log"
    echo "  FAIL  bad-pair testbench build, see $build/defects_build.log"
else
    echo "running bad-pair index testbench"
    timeout 600 "$build/defects/tb_index_defects" +verilator+quiet | tee "$build/defects.log"
    status=${PIPESTATUS[0]}
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/defects.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
        echo "  FAIL  bad-pair testbench exited with status $status"
    else
        defects=$counts
    fi
fi

# Build and run the table cases, which need the second release's refusal causes
echo "building table index testbench"
tables="0 passed, 1 failed"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_index_tables +define+INDEX_SECOND_RELEASE -I"$root/rtl/include" -I"$root/tests/unit/index" \
        -Mdir "$build/tables" -o tb_index_tables "${sources[@]}" "$root/tests/unit/index/tb_index_tables.sv" \
        > "$build/tables_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/tables_build.log"
    echo "  FAIL  table testbench build, see $build/tables_build.log"
else
    echo "running table index testbench"
    timeout 900 "$build/tables/tb_index_tables" +verilator+quiet +vectors="$build" | tee "$build/tables.log"
    status=${PIPESTATUS[0]}
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/tables.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
        echo "  FAIL  table testbench exited with status $status"
    else
        tables=$counts
    fi
fi

# Build and run the power-fail and journal erase cases, which need the second release's ports
echo "building power-fail command index testbench"
commands="0 passed, 1 failed"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_index_power -GJOURNAL_PAGES=4 +define+INDEX_SECOND_RELEASE -I"$root/rtl/include" \
        -I"$root/tests/unit/index" -Mdir "$build/commands" -o tb_index_power "${sources[@]}" \
        "$root/tests/unit/index/tb_index_power.sv" \
        > "$build/commands_build.log" 2>&1; then
    grep -m 5 "%Error" "$build/commands_build.log"
    echo "  FAIL  power-fail testbench build, see $build/commands_build.log"
else
    echo "running power-fail command index testbench"
    timeout 900 "$build/commands/tb_index_power" +verilator+quiet | tee "$build/commands.log"
    status=${PIPESTATUS[0]}
    counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/commands.log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$counts" ]; then
        echo "  FAIL  power-fail testbench exited with status $status"
    else
        commands=$counts
    fi
fi

# Sum the counts
passed=$(( $(echo "$summary" | awk '{print $1}') + $(echo "$directed" | awk '{print $1}') + $(echo "$stop" | awk '{print $1}') +
           $(echo "$power" | awk '{print $1}') + $(echo "$crypt" | awk '{print $1}') + $(echo "$defects" | awk '{print $1}') +
           $(echo "$tables" | awk '{print $1}') +
           $(echo "$commands" | awk '{print $1}') ))
failed=$(( $(echo "$summary" | awk '{print $3}') + $(echo "$directed" | awk '{print $3}') + $(echo "$stop" | awk '{print $3}') +
           $(echo "$power" | awk '{print $3}') + $(echo "$crypt" | awk '{print $3}') + $(echo "$defects" | awk '{print $3}') +
           $(echo "$tables" | awk '{print $3}') +
           $(echo "$commands" | awk '{print $3}') ))
# Count the failures of the encryption cases as known misses only when the list allows every one of them
crypt_failed=$(echo "$crypt" | awk '{print $3}')
if [ "$crypt_failed" -gt 0 ] && [ -f "$build/crypt.log" ] &&
    [ "$(grep -cE "^  FAIL  " "$build/crypt.log")" -eq "$crypt_failed" ] &&
    grep -E "^  FAIL  " "$build/crypt.log" | python3 "$root/tests/known_misses.py" classify index "close journal without a generation"; then
    failed=$((failed - crypt_failed))
    missed=$((missed + crypt_failed))
fi
# Count the failures of the power-fail command cases as known misses in the same way
commands_failed=$(echo "$commands" | awk '{print $3}')
commands_missed=0
if [ "$commands_failed" -gt 0 ] && [ -f "$build/commands.log" ] &&
    [ "$(grep -cE "^  FAIL  " "$build/commands.log")" -eq "$commands_failed" ] &&
    grep -E "^  FAIL  " "$build/commands.log" | python3 "$root/tests/known_misses.py" classify index "journal pair erase failed before a core reset"; then
    failed=$((failed - commands_failed))
    missed=$((missed + commands_failed))
    commands_missed=$commands_failed
fi
if [ "$commands_missed" -eq 0 ] && python3 "$root/tests/known_misses.py" listed index "journal pair erase failed before a core reset"; then
    echo "journal pair erase failed before a core reset is listed in tests/known_misses.tsv but did not fail"
    failed=$((failed + 1))
fi
if [ "$((missed - commands_missed))" -eq 0 ] && python3 "$root/tests/known_misses.py" listed index "close journal without a generation"; then
    echo "close journal without a generation is listed in tests/known_misses.tsv but did not fail"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
